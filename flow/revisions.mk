# =============================================================================
# revisions.mk  Revisions C0 to G0, new tapeouts from B1's sources
# =============================================================================

# A revision's rules are written once for both, with the revision's name as
# the stem (c0-final, d0-final), and its settings are read by name.
REVISIONS := c0 d0 e0 f0 g0

# F1's base layers are F0's as they stood before B1's port mends, so F0 is
# also laid out from its sources with those mends taken out again. That
# layout has no sign-off of its own.
LAYOUT_REVISIONS := $(REVISIONS) f1base

# A0's floorplan, whose pins C0 keeps and whose pin order D0 keeps
A0_PIN_DEF := $(A0_LAYOUT_DIR)/1_floorplan.def

# Folders
$(foreach rev,$(LAYOUT_REVISIONS), \
  $(eval $(rev)_DIR        ?= build/$(rev)) \
  $(eval $(rev)_SRC        := $($(rev)_DIR)/src) \
  $(eval $(rev)_SYNTH_DIR  := $($(rev)_DIR)/synth) \
  $(eval $(rev)_LAYOUT_DIR := $($(rev)_DIR)/layout) \
  $(eval $(rev)_CHECKS_DIR := $($(rev)_DIR)/checks) \
  $(eval $(rev)_EQ_DIR     := $($(rev)_DIR)/eq) \
  $(eval $(rev)_PATCHES    := $(sort $(wildcard $(rev)/*.patch))) \
  $(eval $(rev)_SDC        := constraints/func_$(rev).sdc) \
  $(eval $(rev)_SETTINGS   := flow/settings_$(rev).tcl) \
  $(eval $(rev)_CONFIG     := signoff/kmb_$(rev).toml))

# C0 is patched from B1's copy of the sources, D0 from C0's, E0 from D0's,
# F0 from E0's and G0 from F0's.
c0_BASE := $(B1_SRC)
d0_BASE := $(c0_SRC)
e0_BASE := $(d0_SRC)
f0_BASE := $(e0_SRC)
g0_BASE := $(f0_SRC)
f1base_BASE := $(f0_SRC)
f1base_REVERSE_PATCHES := eco/b1_port_rtl.patch
f1base_SDC := $(f0_SDC)
f1base_SETTINGS := $(f0_SETTINGS)

# F0 holds each bank position's word in two 256x34 SRAMs, low and high half.
# Every make of a revision's synthesis, layout or checks names its SRAM.
f0_SRAM_MASTER := fakeram7_256x34
g0_SRAM_MASTER := fakeram7_256x34
f1base_SRAM_MASTER := fakeram7_256x34
rev_sram = $(if $($(1)_SRAM_MASTER),SRAM_MASTER=$($(1)_SRAM_MASTER))

# D0's floorplan, whose die and pins E0 keeps
D0_PIN_DEF = $(d0_LAYOUT_DIR)/1_floorplan.def

# C0 copies A0's pins. D0 places them for its own outline in A0's order
# along each edge. E0, F0 and G0 copy D0's pins.
c0_PINS := PIN_REFERENCE_DEF=$(A0_PIN_DEF)
d0_PINS := PIN_ORDER_DEF=$(A0_PIN_DEF)
e0_PINS  = PIN_REFERENCE_DEF=$(D0_PIN_DEF)
f0_PINS  = PIN_REFERENCE_DEF=$(D0_PIN_DEF)
g0_PINS  = PIN_REFERENCE_DEF=$(D0_PIN_DEF)
f1base_PINS = $(f0_PINS)
c0_REFERENCE_CHECK := CHECK_REFERENCE_DEF=$(A0_PIN_DEF)
d0_REFERENCE_CHECK := CHECK_PIN_ORDER_DEF=$(A0_PIN_DEF)
e0_REFERENCE_CHECK  = CHECK_REFERENCE_DEF=$(D0_PIN_DEF)
f0_REFERENCE_CHECK  = CHECK_REFERENCE_DEF=$(D0_PIN_DEF)
g0_REFERENCE_CHECK  = CHECK_REFERENCE_DEF=$(D0_PIN_DEF)
c0_REFERENCE_ITEM  := reference-outline
d0_REFERENCE_ITEM  := reference-pin-order
e0_REFERENCE_ITEM  := reference-outline
f0_REFERENCE_ITEM  := reference-outline
g0_REFERENCE_ITEM  := reference-outline

# The floorplan that gives a revision its pins is made first, under a lock,
# so that two revisions never make it at once.
A0_PIN_STEP = mkdir -p $(dir $(A0_PIN_DEF)) && flock $(A0_PIN_DEF).lock $(MAKE) --no-print-directory floorplan LAYOUT_DIR=$(A0_LAYOUT_DIR)
c0_PIN_STEP = $(A0_PIN_STEP)
d0_PIN_STEP = $(A0_PIN_STEP)
e0_PIN_STEP = $(A0_PIN_STEP) && mkdir -p $(dir $(D0_PIN_DEF)) && flock $(D0_PIN_DEF).lock $(MAKE) --no-print-directory d0-floorplan
f0_PIN_STEP = $(e0_PIN_STEP)
g0_PIN_STEP = $(e0_PIN_STEP)
f1base_PIN_STEP = $(e0_PIN_STEP)

# The Makefile sets RTL after this file is read. A revision that adds a
# source file lists its sources in its own design file.
f0_RTL_FILES := $(patsubst build/f0/src/%,%,$(shell python3 -c 'import json; print(" ".join(json.load(open("f0/design_f0.json"))["files"]))' 2>/dev/null))
g0_RTL_FILES := $(patsubst build/g0/src/%,%,$(shell python3 -c 'import json; print(" ".join(json.load(open("g0/design_g0.json"))["files"]))' 2>/dev/null))
f1base_RTL_FILES := $(f0_RTL_FILES)
rev_rtl = $(addprefix $($(1)_SRC)/,$(or $($(1)_RTL_FILES),$(RTL)))

# Each revision keeps no B1 hooks but its revision ties.
rev_synth = SYNTH_DIR=$($(1)_SYNTH_DIR) RTL="$(call rev_rtl,$(1))" SYNTH_SDC=$($(1)_SDC) \
            SDC_FILES="$(sort $($(1)_SDC) constraints/func_c0.sdc) constraints/common.sdc /opt/signoff/sdc.tcl" \
            SYNTH_HOOK_CELLS="u_ring_node/u_revision_tie_*" SYNTH_HOOK_NETS= $(call rev_sram,$(1))
rev_layout = LAYOUT_DIR=$($(1)_LAYOUT_DIR) NETLIST=$($(1)_SYNTH_DIR)/kmb.v \
             NETLIST_RECORD=$($(1)_SYNTH_DIR)/synth.record SDC_FUNC=$($(1)_SDC) \
             LAYOUT_SETTINGS=$($(1)_SETTINGS) $($(1)_PINS) \
             LAYOUT_PICTURE=runs/layout_$(1)_placed.png ROUTED_PICTURE=runs/layout_$(1)_routed.png \
             $(call rev_sram,$(1))

# Targets of each revision
rev_targets = $(foreach rev,$(REVISIONS),$(rev)-$(1))

.PHONY: $(foreach step,sources synth floorplan pdn place cts grt route final picture placed-picture congestion-picture region-report \
          floorplan-check floorplan-check-fails eq early checks signoff views views-check-fails, \
          $(call rev_targets,$(step))) $(addprefix function-,$(REVISIONS)) \
        $(addprefix f1base-,sources synth $(REV_STAGES))

.SECONDEXPANSION:

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------

$(call rev_targets,sources) f1base-sources: %-sources: $$($$*_SRC)/sources.record

$(foreach rev,$(LAYOUT_REVISIONS),$($(rev)_SRC)/inputs.stamp): build/%/src/inputs.stamp: \
    $$($$*_BASE)/sources.record FORCE | build-folder
	@mkdir -p $(@D)
	@{ cat $($*_BASE)/sources.record; \
	   $(if $($*_PATCHES),$(call record,patch,$($*_PATCHES)),echo "patch none"); \
	   $(if $($*_REVERSE_PATCHES),$(call record,reverse,$($*_REVERSE_PATCHES));) \
	 } > $@.$(MAKE_ID)
	$(update_stamp)

# The copy is made afresh, so a patch never lands twice.
$(foreach rev,$(LAYOUT_REVISIONS),$($(rev)_SRC)/sources.record): build/%/src/sources.record: build/%/src/inputs.stamp
	@rm -rf $($*_SRC)/rtl $($*_SRC)/tb $($*_SRC)/model $@
	@echo "$$(date -u +%T) $($*_SRC) sources" >> $(STAGE_LOG)
	@cp -r $($*_BASE)/rtl $($*_BASE)/tb $($*_BASE)/model $($*_SRC)/
	@for patch in $($*_PATCHES); do \
	  echo "$*-sources: applying $$patch"; \
	  patch -p1 --quiet --forward --no-backup-if-mismatch -d $($*_SRC) < $$patch; \
	done
	@for patch in $($*_REVERSE_PATCHES); do \
	  echo "$*-sources: taking out $$patch"; \
	  patch -p1 --quiet --reverse --no-backup-if-mismatch -d $($*_SRC) < $$patch; \
	done
	@cd $($*_SRC) && $(call record,source,$$(find rtl tb model -type f | sort)) > sources.record.$(MAKE_ID)
	@mv $@.$(MAKE_ID) $@
	@echo "$*-sources: $$(wc -l < $@) files in $($*_SRC), $(words $($*_PATCHES)) patches over $($*_BASE)"

# -----------------------------------------------------------------------------
# Synthesis and layout
# -----------------------------------------------------------------------------

# The rule stays out of the synthesis run that it starts.
$(foreach rev,$(filter-out $(patsubst build/%/synth,%,$(SYNTH_DIR)),$(LAYOUT_REVISIONS)),$(rev)-synth): %-synth: %-sources
	@$(MAKE) --no-print-directory synth $(call rev_synth,$*)

# The layout runs keep A0's SYNTH_DIR, so that no stage can take a revision's
# netlist for A0's and synthesize it again. A0's floorplan comes first, since
# it gives the pins, and a lock keeps two revisions from making it at once.
REV_STAGES := floorplan pdn place cts grt route final

$(foreach stage,$(REV_STAGES),$(call rev_targets,$(stage)) f1base-$(stage)): %: $$(firstword $$(subst -, ,$$*))-synth
	@$($(firstword $(subst -, ,$*))_PIN_STEP)
	@$(MAKE) --no-print-directory $(lastword $(subst -, ,$*)) $(call rev_layout,$(firstword $(subst -, ,$*)))

$(call rev_targets,picture): %-picture: %-final
	@$(MAKE) --no-print-directory routed_picture $(call rev_layout,$*)

$(call rev_targets,placed-picture): %-placed-picture: %-place
	@$(MAKE) --no-print-directory layout_picture $(call rev_layout,$*)

# Placed density by region, REGION_STAGE as for make region-report
$(call rev_targets,region-report): %-region-report: %-place
	@$(MAKE) --no-print-directory region-report $(call rev_layout,$*)

$(call rev_targets,congestion-picture): %-congestion-picture: %-cts
	@$(MAKE) --no-print-directory congestion_picture $(call rev_layout,$*) \
	  CONGESTION_PICTURE=runs/layout_$*_congestion.png

# -----------------------------------------------------------------------------
# Checks before routing
# -----------------------------------------------------------------------------

# The floorplan check holds C0 to A0's die, pins and pin order, and D0 to
# A0's pin edges and order.
$(call rev_targets,floorplan-check): %-floorplan-check: %-place
	@$(MAKE) --no-print-directory floorplan_check $(call rev_layout,$*) $($*_REFERENCE_CHECK)

# s_vox_tdata[4] and [5] trade places, which keeps every pin on its edge and
# layer but changes the pin order.
$(call rev_targets,floorplan-check-fails): %-floorplan-check-fails: %-place
	@mkdir -p $($*_CHECKS_DIR)/reference
	@python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  places = {m.group(1): m.group(2) for m in re.finditer(r"- (s_vox_tdata\[[45]\]) .*?\+ PLACED (\( -?\d+ -?\d+ \))", text, re.S)}; \
	  assert len(places) == 2 and places["s_vox_tdata[4]"] != places["s_vox_tdata[5]"]; \
	  swap = lambda m: m.group(0).replace(m.group(2), places["s_vox_tdata[%s]" % ("5" if m.group(1).endswith("[4]") else "4")]); \
	  text = re.sub(r"- (s_vox_tdata\[[45]\]) .*?\+ PLACED (\( -?\d+ -?\d+ \))", swap, text, flags=re.S); \
	  open(sys.argv[2], "w").write(text)' $($*_LAYOUT_DIR)/3_place.def $($*_CHECKS_DIR)/reference/swapped.def
	$(call expect_failure,$($*_CHECKS_DIR)/reference/check.log,env CHECK_DEF=$($*_CHECKS_DIR)/reference/swapped.def \
	  CHECK_FLOORPLAN_DEF=$($*_LAYOUT_DIR)/1_floorplan.def LAYOUT_SETTINGS=$($*_SETTINGS) $($*_REFERENCE_CHECK) \
	  $(CHECK_TOOL) -exit checks/floorplan_check.tcl,^FAIL $($*_REFERENCE_ITEM))

$(call rev_targets,eq): %-eq: %-place
	@$(MAKE) --no-print-directory eq $(call rev_synth,$*) EQ_DIR=$($*_EQ_DIR) \
	  PLACED_NETLIST=$($*_LAYOUT_DIR)/3_place.v

$(call rev_targets,early): %-early: %-place
	signoff run -j $(THREADS) $($*_CONFIG) --early $($*_LAYOUT_DIR)/3_place.def \
	  --out $(SIGNOFF_OUT)/kmb_$*.early

$(addprefix function-,$(REVISIONS)): function-%: %-sources
	signoff run -j $(THREADS) $($*_CONFIG) --only lock,design,bench \
	  --out $(SIGNOFF_OUT)/kmb_$*.function

# -----------------------------------------------------------------------------
# Project checks and sign-off
# -----------------------------------------------------------------------------

# The hooks check reads A0's kept B1 hooks, which the revisions' RTL has
# replaced by the B1 function, so it does not apply here.
rev_checks = CHECKS_DIR=$($(1)_CHECKS_DIR) CHECK_DEF_FILE=$($(1)_LAYOUT_DIR)/6_final.def \
             CHECK_NETLIST=$($(1)_LAYOUT_DIR)/6_final.v CHECK_CTS_ODB=$($(1)_LAYOUT_DIR)/6_final.odb \
             CHECK_SYNTH=$($(1)_LAYOUT_DIR)/6_final.v CHECK_SPEF=$($(1)_LAYOUT_DIR)/6_final.spef \
             CHECK_SDC=$($(1)_SDC) LAYOUT_DIR=$($(1)_LAYOUT_DIR) LAYOUT_SETTINGS=$($(1)_SETTINGS) \
             $($(1)_REFERENCE_CHECK) RTL="$(call rev_rtl,$(1))" $(call rev_sram,$(1))

$(call rev_targets,checks): %-checks: %-final
	@status=0; \
	for check in check-chains check-shift check-reset-x check-vt check-spares check-clocks \
	             check-floorplan check-floorplan-fails; do \
	  $(MAKE) --no-print-directory $$check $(call rev_checks,$*) || status=1; \
	done; \
	exit $$status

# F0's frozen check reads D0's outline and pins from D0's final DEF without
# its SRAMs and nets, because D0's SRAM is not among F0's views.
F0_FROZEN_START := $(f0_DIR)/reference/d0_boundary.def

$(F0_FROZEN_START): $(d0_LAYOUT_DIR)/6_final.def flow/boundary_def.py
	@mkdir -p $(@D)
	python3 flow/boundary_def.py $< $@ --drop-master fakeram_256x64

f0-signoff: $(F0_FROZEN_START)

# G0's frozen check reads F0's outline and pins from F0's final DEF.
g0-signoff: f0-final

$(call rev_targets,signoff): %-signoff: %-final
	@status=0; \
	signoff run -j $(THREADS) $(SIGNOFF_FLAGS) $($*_CONFIG) --out $(SIGNOFF_OUT)/kmb_$* || status=1; \
	$(MAKE) --no-print-directory $*-checks || status=1; \
	exit $$status

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

rev_views = LAYOUT_DIR=$($(1)_LAYOUT_DIR) VIEWS_DIR=$($(1)_LAYOUT_DIR)/views VIEW_SDC_SUFFIX=_$(1) \
            LAYOUT_SETTINGS=$($(1)_SETTINGS)
C0_VIEWS = $(call rev_views,c0)
D0_VIEWS = $(call rev_views,d0)
E0_VIEWS = $(call rev_views,e0)
F0_VIEWS = $(call rev_views,f0)
G0_VIEWS = $(call rev_views,g0)

$(call rev_targets,views): %-views: %-final
	@$(MAKE) --no-print-directory views $(call rev_views,$*)

$(call rev_targets,views-check-fails): %-views-check-fails: %-views
	@$(MAKE) --no-print-directory views-check-fails $(call rev_views,$*)

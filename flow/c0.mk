# =============================================================================
# c0.mk  Revision C0 at 1.2 GHz, a new tapeout from B1's sources
# =============================================================================

C0_DIR        ?= build/c0
C0_SRC        := $(C0_DIR)/src
C0_SYNTH_DIR  := $(C0_DIR)/synth
C0_LAYOUT_DIR := $(C0_DIR)/layout
C0_CHECKS_DIR := $(C0_DIR)/checks
C0_EQ_DIR     := $(C0_DIR)/eq
C0_PATCHES    := $(sort $(wildcard c0/*.patch))
C0_SDC        := constraints/func_c0.sdc
C0_SHIFT_SDC  := constraints/shift_c0.sdc
C0_SETTINGS   := flow/settings_c0.tcl
# A0's floorplan, whose die and pins C0 keeps
C0_REFERENCE  := $(A0_LAYOUT_DIR)/1_floorplan.def

# The Makefile sets RTL after this file is read.
C0_RTL         = $(addprefix $(C0_SRC)/,$(RTL))

.PHONY: c0-views c0-views-check-fails c0-sources c0-synth c0-floorplan c0-pdn c0-place c0-cts c0-grt c0-route c0-final \
        c0-floorplan-check c0-floorplan-check-fails c0-eq c0-early function-c0 c0-checks c0-checks-fails c0-signoff \
        c0-picture

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------

# B1's patched copy, with C0's own patches applied on top of it.
c0-sources: $(C0_SRC)/sources.record

$(C0_SRC)/inputs.stamp: $(B1_SRC)/sources.record FORCE | build-folder
	@mkdir -p $(@D)
	@{ cat $(B1_SRC)/sources.record; \
	   $(if $(C0_PATCHES),$(call record,patch,$(C0_PATCHES)),echo "patch none"); \
	 } > $@.new
	$(update_stamp)

$(C0_SRC)/sources.record: $(C0_SRC)/inputs.stamp
	@rm -rf $(C0_SRC)/rtl $(C0_SRC)/tb $(C0_SRC)/model $@
	@cp -r $(B1_SRC)/rtl $(B1_SRC)/tb $(B1_SRC)/model $(C0_SRC)/
	@for patch in $(C0_PATCHES); do \
	  echo "c0-sources: applying $$patch"; \
	  patch -p1 --quiet --forward --no-backup-if-mismatch -d $(C0_SRC) < $$patch; \
	done
	@cd $(C0_SRC) && $(call record,source,$$(find rtl tb model -type f | sort)) > sources.record.new
	@mv $@.new $@
	@echo "c0-sources: $$(wc -l < $@) files in $(C0_SRC), B1's patches and $(words $(C0_PATCHES)) of C0"

# -----------------------------------------------------------------------------
# Synthesis and layout
# -----------------------------------------------------------------------------

# C0 keeps no B1 hooks but its revision ties.
C0_SYNTH  = SYNTH_DIR=$(C0_SYNTH_DIR) RTL="$(C0_RTL)" SYNTH_SDC=$(C0_SDC) \
            SDC_FILES="$(C0_SDC) constraints/common.sdc /opt/signoff/sdc.tcl" \
            SYNTH_HOOK_CELLS="u_ring_node/u_revision_tie_*" SYNTH_HOOK_NETS=
C0_LAYOUT = LAYOUT_DIR=$(C0_LAYOUT_DIR) NETLIST=$(C0_SYNTH_DIR)/kmb.v \
            NETLIST_RECORD=$(C0_SYNTH_DIR)/synth.record SDC_FUNC=$(C0_SDC) \
            LAYOUT_SETTINGS=$(C0_SETTINGS) PIN_REFERENCE_DEF=$(C0_REFERENCE) \
            LAYOUT_PICTURE=runs/layout_c0_placed.png ROUTED_PICTURE=runs/layout_c0_routed.png

# The rule stays out of the synthesis run that it starts.
ifneq ($(SYNTH_DIR),$(C0_SYNTH_DIR))
c0-synth: c0-sources
	@$(MAKE) --no-print-directory synth $(C0_SYNTH)
endif

# The layout runs keep A0's SYNTH_DIR, so that no stage can take C0's netlist
# for A0's and synthesize it again.
C0_STAGES := floorplan pdn place cts grt route final

# C0 takes its pins from A0's floorplan.
$(addprefix c0-,$(C0_STAGES)): c0-%: c0-synth
	@$(MAKE) --no-print-directory floorplan LAYOUT_DIR=$(A0_LAYOUT_DIR)
	@$(MAKE) --no-print-directory $* $(C0_LAYOUT)

c0-picture: c0-final
	@$(MAKE) --no-print-directory routed_picture $(C0_LAYOUT)

# -----------------------------------------------------------------------------
# Checks before routing
# -----------------------------------------------------------------------------

# The floorplan check holds C0 to A0's die, pin edges, pin order and keep-out.
c0-floorplan-check: c0-place
	@$(MAKE) --no-print-directory floorplan_check $(C0_LAYOUT) CHECK_REFERENCE_DEF=$(C0_REFERENCE)

# s_vox_tdata[4] and [5] trade places, which keeps every pin on its edge and
# layer but changes the pin order.
c0-floorplan-check-fails: c0-place
	@mkdir -p $(C0_CHECKS_DIR)/reference
	@python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  places = {m.group(1): m.group(2) for m in re.finditer(r"- (s_vox_tdata\[[45]\]) .*?\+ PLACED (\( -?\d+ -?\d+ \))", text, re.S)}; \
	  assert len(places) == 2 and places["s_vox_tdata[4]"] != places["s_vox_tdata[5]"]; \
	  swap = lambda m: m.group(0).replace(m.group(2), places["s_vox_tdata[%s]" % ("5" if m.group(1).endswith("[4]") else "4")]); \
	  text = re.sub(r"- (s_vox_tdata\[[45]\]) .*?\+ PLACED (\( -?\d+ -?\d+ \))", swap, text, flags=re.S); \
	  open(sys.argv[2], "w").write(text)' $(C0_LAYOUT_DIR)/3_place.def $(C0_CHECKS_DIR)/reference/swapped.def
	$(call expect_failure,$(C0_CHECKS_DIR)/reference/check.log,env CHECK_DEF=$(C0_CHECKS_DIR)/reference/swapped.def \
	  CHECK_FLOORPLAN_DEF=$(C0_LAYOUT_DIR)/1_floorplan.def LAYOUT_SETTINGS=$(C0_SETTINGS) CHECK_REFERENCE_DEF=$(C0_REFERENCE) \
	  $(CHECK_TOOL) -exit checks/floorplan_check.tcl,^FAIL reference-outline)

c0-eq: c0-place
	@$(MAKE) --no-print-directory eq $(C0_SYNTH) EQ_DIR=$(C0_EQ_DIR) \
	  PLACED_NETLIST=$(C0_LAYOUT_DIR)/3_place.v

c0-early: c0-place
	signoff run -j $(THREADS) signoff/kmb_c0.toml --early $(C0_LAYOUT_DIR)/3_place.def \
	  --out $(SIGNOFF_OUT)/kmb_c0.early

function-c0: c0-sources
	signoff run -j $(THREADS) signoff/kmb_c0.toml --only lock,design,bench \
	  --out $(SIGNOFF_OUT)/kmb_c0.function

# -----------------------------------------------------------------------------
# Project checks and sign-off
# -----------------------------------------------------------------------------

# The hooks check reads A0's kept B1 hooks, which C0's RTL has replaced by
# the B1 function, so it does not apply here.
C0_CHECKS = CHECKS_DIR=$(C0_CHECKS_DIR) CHECK_DEF_FILE=$(C0_LAYOUT_DIR)/6_final.def \
            CHECK_NETLIST=$(C0_LAYOUT_DIR)/6_final.v CHECK_CTS_ODB=$(C0_LAYOUT_DIR)/6_final.odb \
            CHECK_SYNTH=$(C0_LAYOUT_DIR)/6_final.v CHECK_SPEF=$(C0_LAYOUT_DIR)/6_final.spef \
            CHECK_SDC=$(C0_SDC) LAYOUT_DIR=$(C0_LAYOUT_DIR) LAYOUT_SETTINGS=$(C0_SETTINGS) \
            CHECK_REFERENCE_DEF=$(C0_REFERENCE) \
            RTL="$(C0_RTL)"

c0-checks: c0-final
	@status=0; \
	for check in check-chains check-shift check-reset-x check-vt check-spares check-clocks \
	             check-floorplan check-floorplan-fails; do \
	  $(MAKE) --no-print-directory $$check $(C0_CHECKS) || status=1; \
	done; \
	exit $$status

c0-signoff: c0-final
	@status=0; \
	signoff run -j $(THREADS) $(SIGNOFF_FLAGS) signoff/kmb_c0.toml --out $(SIGNOFF_OUT)/kmb_c0 || status=1; \
	$(MAKE) --no-print-directory c0-checks || status=1; \
	exit $$status

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

C0_VIEWS = LAYOUT_DIR=$(C0_LAYOUT_DIR) VIEWS_DIR=$(C0_LAYOUT_DIR)/views VIEW_SDC_SUFFIX=_c0 \
           LAYOUT_SETTINGS=$(C0_SETTINGS)

c0-views: c0-final
	@$(MAKE) --no-print-directory views $(C0_VIEWS)

c0-views-check-fails: c0-views
	@$(MAKE) --no-print-directory views-check-fails $(C0_VIEWS)


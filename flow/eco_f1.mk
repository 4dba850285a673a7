# =============================================================================
# eco_f1.mk  Release F1 as a metal-only ECO of F0's routed base
# =============================================================================

F1_DIR          ?= build/f1
F1_SRC          := $(F1_DIR)/src
F1_SYNTH_DIR    := $(F1_DIR)/synth
F1_LAYOUT_DIR   := $(F1_DIR)/layout
F1_CHECKS_DIR   := $(F1_DIR)/checks
F1_PATCHES      := eco/f1_rtl.patch eco/f1_tb.patch
F1_DESIGN       := eco/design_f1.json
F1_SETTINGS     := $(f0_SETTINGS)
F1_SDC          := $(f0_SDC)

# The Makefile sets RTL after this file is read.
f1_RTL_FILES := $(patsubst build/f1/src/%,%,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(F1_DESIGN)"))["files"]))' 2>/dev/null))
F1_RTL        = $(addprefix $(F1_SRC)/,$(f1_RTL_FILES))

.PHONY: f1-sources f1-synth f1-eco f1-eco-fails f1-gates f1-gates-fails f1-xor f1-xor-fails \
        f1-checks f1-checks-fails f1-signoff f1-views f1-views-check-fails f1-picture function-f1 \
        f1-mark-review f1-mark-review-fails

# -----------------------------------------------------------------------------
# Patched sources
# -----------------------------------------------------------------------------

f1-sources: $(F1_SRC)/sources.record

$(F1_SRC)/inputs.stamp: $(f0_SRC)/sources.record FORCE | build-folder
	@mkdir -p $(@D)
	@{ cat $(f0_SRC)/sources.record; $(call record,patch,$(F1_PATCHES)); } > $@.$(MAKE_ID)
	$(update_stamp)

# The copy is made afresh, so a patch never lands twice.
$(F1_SRC)/sources.record: $(F1_SRC)/inputs.stamp
	@rm -rf $(F1_SRC)/rtl $(F1_SRC)/tb $(F1_SRC)/model $@
	@echo "$$(date -u +%T) $(F1_SRC) sources" >> $(STAGE_LOG)
	@cp -r $(f0_SRC)/rtl $(f0_SRC)/tb $(f0_SRC)/model $(F1_SRC)/
	@for patch in $(F1_PATCHES); do \
	  echo "f1-sources: applying $$patch"; \
	  patch -p1 --quiet --forward --no-backup-if-mismatch -d $(F1_SRC) < $$patch; \
	done
	@cd $(F1_SRC) && $(call record,source,$$(find rtl tb model -type f | sort)) > sources.record.$(MAKE_ID)
	@mv $@.$(MAKE_ID) $@
	@echo "f1-sources: $$(wc -l < $@) files in $(F1_SRC), $(words $(F1_PATCHES)) patches over $(f0_SRC)"

# -----------------------------------------------------------------------------
# Reference netlist
# -----------------------------------------------------------------------------

# Synthesis of the patched RTL serves only as the reference for equivalence.
F1_SYNTH = SYNTH_DIR=$(F1_SYNTH_DIR) RTL="$(F1_RTL)" SYNTH_SDC=$(F1_SDC) \
           SDC_FILES="$(sort $(F1_SDC) constraints/func_c0.sdc) constraints/common.sdc /opt/signoff/sdc.tcl" \
           SYNTH_HOOK_CELLS="u_ring_node/u_revision_tie_*" SYNTH_HOOK_NETS= $(call rev_sram,f0)

f1-synth: $(F1_SYNTH_DIR)/kmb.v

ifneq ($(SYNTH_DIR),$(F1_SYNTH_DIR))
$(F1_SYNTH_DIR)/kmb.v: $(F1_SRC)/sources.record FORCE
	@$(MAKE) --no-print-directory synth $(F1_SYNTH)
endif

# -----------------------------------------------------------------------------
# ECO on F0's routed base
# -----------------------------------------------------------------------------

F1_ECO_ENV = LAYOUT_DIR=$(F1_LAYOUT_DIR) BASE_LAYOUT_DIR=$(f1base_LAYOUT_DIR) \
             NETLIST=$(F1_SYNTH_DIR)/kmb.v NETLIST_RECORD=$(F1_SYNTH_DIR)/synth.record \
             ECO_RTL="$(F1_RTL)" SDC_FUNC=$(F1_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
             LAYOUT_SETTINGS=$(F1_SETTINGS) $(call rev_sram,f0)

f1-eco: $(F1_LAYOUT_DIR)/6_final.gds

$(F1_LAYOUT_DIR)/6_final.inputs: $(f1base_LAYOUT_DIR)/6_final.gds $(F1_SYNTH_DIR)/kmb.v FORCE
	@mkdir -p $(@D)
	@{ $(call record,input,flow/eco_f1.tcl flow/eco_begin.tcl flow/eco_port_mends.tcl flow/eco_finish.tcl flow/stream_gds.py $(LAYOUT_SCRIPTS) $(F1_SETTINGS) \
	     $(f1base_LAYOUT_DIR)/6_final.record $(F1_SYNTH_DIR)/synth.record); \
	   echo "setting sdc=$(F1_SDC)"; } > $@.$(MAKE_ID)
	$(update_stamp)

$(F1_LAYOUT_DIR)/6_final.gds: $(F1_LAYOUT_DIR)/6_final.inputs
	@echo "$$(date -u +%T) $(@D) eco" >> $(STAGE_LOG)
	env $(F1_ECO_ENV) $(PNR_CMD) flow/eco_f1.tcl 2>&1 | tee $(F1_LAYOUT_DIR)/6_final.log; test $${PIPESTATUS[0]} -eq 0

$(F1_LAYOUT_DIR)/6_final.def $(F1_LAYOUT_DIR)/6_final.v $(F1_LAYOUT_DIR)/6_final.odb \
$(F1_LAYOUT_DIR)/6_final.spef $(F1_LAYOUT_DIR)/eco_spares.tsv: $(F1_LAYOUT_DIR)/6_final.gds ;

# The base's own netlist offered with F1's synthesis record is a mixed set, which
# the stage must refuse before it reads the database.
f1-eco-fails: $(F1_SYNTH_DIR)/kmb.v
	@mkdir -p $(F1_DIR)/mixed
	$(call expect_failure,$(F1_DIR)/mixed/eco.log,env $(F1_ECO_ENV) LAYOUT_DIR=$(F1_DIR)/mixed \
	  NETLIST=$(f1base_SYNTH_DIR)/kmb.v $(PNR_CMD) flow/eco_f1.tcl,is not among the inputs recorded)

# -----------------------------------------------------------------------------
# Spare cells and base layers
# -----------------------------------------------------------------------------

f1-gates: $(F1_LAYOUT_DIR)/eco_spares.tsv
	$(call run_check,$(F1_CHECKS_DIR)/gates.log,$(call gate_count,$<))

# The table is padded with copies of its first row to 30 cells.
f1-gates-fails: $(F1_LAYOUT_DIR)/eco_spares.tsv
	@mkdir -p $(F1_CHECKS_DIR)/gates
	@{ cat $<; row=$$(sed -n 2p $<); for i in $$(seq $$(($$(wc -l < $<))) 30); do echo "$$row"; done; } \
	  > $(F1_CHECKS_DIR)/gates/bad.tsv
	$(call expect_failure,$(F1_CHECKS_DIR)/gates/check.log,$(call gate_count,$(F1_CHECKS_DIR)/gates/bad.tsv),^FAIL spare_gates_used)

f1-xor: $(F1_LAYOUT_DIR)/6_final.gds
	$(call run_check,$(F1_CHECKS_DIR)/xor.log,$(PYTHON_EXE) checks/base_layer_xor.py $(XOR_ARGS) \
	  $(f1base_LAYOUT_DIR)/6_final.gds $<)

# One standard cell of the F1 GDS is moved by one site.
f1-xor-fails: $(F1_LAYOUT_DIR)/6_final.gds
	@mkdir -p $(F1_CHECKS_DIR)/xor
	$(PYTHON_EXE) checks/xor_bad_input.py $< $(F1_CHECKS_DIR)/xor/moved.gds
	$(call expect_failure,$(F1_CHECKS_DIR)/xor/check.log,$(PYTHON_EXE) checks/base_layer_xor.py $(XOR_ARGS) \
	  $(f1base_LAYOUT_DIR)/6_final.gds $(F1_CHECKS_DIR)/xor/moved.gds,^FAIL base-layers)

# -----------------------------------------------------------------------------
# Review cases of the tile error mark
# -----------------------------------------------------------------------------

# The review bench runs on F1's sources with the SRAM model whose bits it
# flips. Its last_read case runs twice with one seed: the first run names the
# tile's last searched-set read, and the second flips a bit for that read
# alone. The null_beat and pad_read cases fail on the RTL of the plan as it
# stands (design review, rows F1P-1 and F1P-4).
F1_REVIEW       := $(F1_DIR)/mark_review
F1_REVIEW_CASES := null_beat pad_read margins tokens reset
F1_REVIEW_FILES  = f0/sram_fault_pkg.sv f0/fakeram7_256x34.sv $(CELL_MODEL_DIR)/primitives.v \
                   $(CELL_MODEL_DIR)/cells_R.v

# $(1) folder with rtl/, $(2) case, $(3) log, $(4) plusargs
f1_review_run = $(SIM_RUN) mark_review_tb $(SIM_ZERO_DELAY) $(F1_REVIEW_FILES) $(addprefix $(1)/,$(f1_RTL_FILES)) \
  eco/f1_mark_review_tb.sv +test=$(2) $(4) > $(3) 2>&1 || true

# $(1) folder with rtl/; prints each verdict and fails if one is not a pass
define f1_review_all
	@status=0; \
	for case in $(F1_REVIEW_CASES); do \
	  $(call f1_review_run,$(1),$$case,$(1)/$$case.log,); \
	done; \
	$(call f1_review_run,$(1),last_read,$(1)/last_read_probe.log,+single); \
	args=$$(sed -n 's/.*LAST_READ //p' $(1)/last_read_probe.log); \
	$(call f1_review_run,$(1),last_read,$(1)/last_read.log,+single $$args); \
	for case in $(F1_REVIEW_CASES) last_read_probe last_read; do \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(1)/$$case.log | tail -n 1); \
	  echo "$$case: $${verdict:-no verdict}"; [ "$$verdict" = "BENCH PASS" ] || status=1; \
	done; exit $$status
endef

f1-mark-review: f1-sources $(CELL_MODELS)
	@rm -rf $(F1_REVIEW)/good && mkdir -p $(F1_REVIEW)/good && cp -r $(F1_SRC)/rtl $(F1_REVIEW)/good/
	$(call f1_review_all,$(F1_REVIEW)/good)

# The bench must fail on two copies of F1's sources: the parity event reaching
# the retire stage five cycles late, which misses a one-voxel tile's last
# read, and sort_error_q without its core reset, which marks the first tile
# after a reset. Each change must be found exactly where meant.
F1_REVIEW_LATE     := $(F1_REVIEW)/late_event
F1_REVIEW_NO_RESET := $(F1_REVIEW)/no_sort_reset

f1-mark-review-fails: f1-sources $(CELL_MODELS)
	@rm -rf $(F1_REVIEW_LATE) $(F1_REVIEW_NO_RESET)
	@mkdir -p $(F1_REVIEW_LATE) $(F1_REVIEW_NO_RESET)
	@cp -r $(F1_SRC)/rtl $(F1_REVIEW_LATE)/ && cp -r $(F1_SRC)/rtl $(F1_REVIEW_NO_RESET)/
	@sed -i -e '/^    \.rotate         (rotate),$$/{n;s/(parity_event)/(parity_event_late[4])/}' \
	  -e "s/^  assign parity_event = (parity_error != '0);/&\n  logic [4:0] parity_event_late;\n  always_ff @(posedge clk) parity_event_late <= {parity_event_late[3:0], parity_event};/" \
	  $(F1_REVIEW_LATE)/rtl/kmb.sv
	@test "$$(diff $(F1_SRC)/rtl/kmb.sv $(F1_REVIEW_LATE)/rtl/kmb.sv | grep -c '^> ')" = 3 || \
	  { echo "the parity event's port was not found"; exit 1; }
	@sed -i '/^      sort_error_q <= 1.b0;$$/d' $(F1_REVIEW_NO_RESET)/rtl/search_retire.sv
	@test "$$(diff $(F1_SRC)/rtl/search_retire.sv $(F1_REVIEW_NO_RESET)/rtl/search_retire.sv | grep -c '^< ')" = 1 || \
	  { echo "the reset of sort_error_q was not found"; exit 1; }
	@$(call f1_review_run,$(F1_REVIEW_LATE),last_read,$(F1_REVIEW_LATE)/last_read_probe.log,+single); \
	args=$$(sed -n 's/.*LAST_READ //p' $(F1_REVIEW_LATE)/last_read_probe.log); \
	$(call f1_review_run,$(F1_REVIEW_LATE),last_read,$(F1_REVIEW_LATE)/last_read.log,+single $$args)
	@$(call f1_review_run,$(F1_REVIEW_NO_RESET),reset,$(F1_REVIEW_NO_RESET)/reset.log,)
	@grep -q 'its tlast beat carries no mark' $(F1_REVIEW_LATE)/last_read.log || \
	  { echo "the review bench passed a mark that misses the last read"; exit 1; }
	@echo "the review bench failed on a parity event five cycles late, as it must"
	@grep -q 'after the core reset.*marked with no error' $(F1_REVIEW_NO_RESET)/reset.log || \
	  { echo "the review bench passed a mark that the core reset does not clear"; exit 1; }
	@echo "the review bench failed on sort_error_q without its reset, as it must"

# -----------------------------------------------------------------------------
# Project checks, views and sign-off
# -----------------------------------------------------------------------------

# F0's checks on the routed F1, with its base's floorplan as the reference of
# the floorplan check.
F1_CHECKS = CHECKS_DIR=$(F1_CHECKS_DIR) CHECK_DEF_FILE=$(F1_LAYOUT_DIR)/6_final.def \
            CHECK_NETLIST=$(F1_LAYOUT_DIR)/6_final.v CHECK_CTS_ODB=$(F1_LAYOUT_DIR)/6_final.odb \
            CHECK_SYNTH=$(F1_LAYOUT_DIR)/6_final.v CHECK_SPEF=$(F1_LAYOUT_DIR)/6_final.spef \
            CHECK_SDC=$(F1_SDC) LAYOUT_DIR=$(F1_LAYOUT_DIR) LAYOUT_SETTINGS=$(F1_SETTINGS) \
            CHECK_FLOORPLAN_DEF=$(f1base_LAYOUT_DIR)/1_floorplan.def $(f0_REFERENCE_CHECK) \
            RTL="$(F1_RTL)" $(call rev_sram,f0)

f1-checks: f1-eco f1-sources
	@status=0; \
	for check in check-chains check-shift check-reset-x check-vt check-spares check-clocks check-floorplan; do \
	  $(MAKE) --no-print-directory $$check $(F1_CHECKS) || status=1; \
	done; \
	$(MAKE) --no-print-directory f1-gates || status=1; \
	exit $$status

f1-checks-fails: f1-eco-fails f1-gates-fails f1-xor-fails

F1_VIEWS = LAYOUT_DIR=$(F1_LAYOUT_DIR) VIEWS_DIR=$(F1_LAYOUT_DIR)/views VIEW_SDC_SUFFIX=_f0 \
           LAYOUT_SETTINGS=$(F1_SETTINGS)

f1-views: f1-eco
	@$(MAKE) --no-print-directory views $(F1_VIEWS)

f1-views-check-fails: f1-views
	@$(MAKE) --no-print-directory views-check-fails $(F1_VIEWS)

# The layout rules of a make in F1's folder would take it for a layout of
# their own, so the picture is drawn here.
f1-picture: f1-eco
	LAYOUT_DIR=$(F1_LAYOUT_DIR) LAYOUT_SETTINGS=$(F1_SETTINGS) $(call rev_sram,f0) \
	  LAYOUT_DEF=$(F1_LAYOUT_DIR)/6_final.def LAYOUT_PICTURE=runs/layout_f1_routed.png \
	  QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -exit flow/picture.tcl
	convert runs/layout_f1_routed.png -resize 75% -colors 64 PNG8:runs/layout_f1_routed.png

function-f1: f1-sources
	signoff run -j $(THREADS) signoff/kmb_f1.toml --only lock,design,bench \
	  --out $(SIGNOFF_OUT)/kmb_f1.function

# The command, the project's checks and the XOR all run, and the target
# fails if any of them does.
f1-signoff: f1-eco f1-synth
	@status=0; \
	signoff run -j $(THREADS) $(SIGNOFF_FLAGS) signoff/kmb_f1.toml --out $(SIGNOFF_OUT)/kmb_f1 || status=1; \
	$(MAKE) --no-print-directory f1-checks || status=1; \
	$(MAKE) --no-print-directory f1-xor || status=1; \
	exit $$status

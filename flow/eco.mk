# =============================================================================
# eco.mk  Release B1 as a metal-only ECO of the routed A0
# =============================================================================

A0_LAYOUT_DIR   ?= build/layout
B1_DIR          ?= build/b1
B1_SRC          := $(B1_DIR)/src
B1_SYNTH_DIR    := $(B1_DIR)/synth
B1_LAYOUT_DIR   := $(B1_DIR)/layout
B1_CHECKS_DIR   := $(B1_DIR)/checks
B1_PATCHES      := eco/b1_rtl.patch eco/b1_port_rtl.patch eco/b1_tb.patch eco/b1_port_tb.patch
B1_SOURCES      := $(sort $(shell find rtl tb model -type f))
SPARE_GATES_MAX := 29

# The Makefile sets RTL after this file is read.
B1_RTL           = $(addprefix $(B1_SRC)/,$(RTL))

.PHONY: b1-sources b1-synth b1-eco b1-eco-fails b1-gates b1-gates-fails \
        b1-xor b1-xor-fails b1-checks b1-checks-fails b1-signoff

# -----------------------------------------------------------------------------
# Patched sources
# -----------------------------------------------------------------------------

b1-sources: $(B1_SRC)/sources.record

$(B1_SRC)/inputs.stamp: FORCE | build-folder
	@mkdir -p $(@D)
	@{ $(call record,source,$(B1_SOURCES)); \
	   $(if $(B1_PATCHES),$(call record,patch,$(B1_PATCHES)),echo "patch none"); \
	 } > $@.$(MAKE_ID)
	$(update_stamp)

# The copy is made afresh, so a patch never lands twice.
$(B1_SRC)/sources.record: $(B1_SRC)/inputs.stamp
	@rm -rf $(B1_SRC)/rtl $(B1_SRC)/tb $(B1_SRC)/model $@
	@echo "$$(date -u +%T) $(B1_SRC) sources" >> $(STAGE_LOG)
	@cp -r rtl tb model $(B1_SRC)/
	@for patch in $(B1_PATCHES); do \
	  echo "b1-sources: applying $$patch"; \
	  patch -p1 --quiet --forward --no-backup-if-mismatch -d $(B1_SRC) < $$patch; \
	done
	@cd $(B1_SRC) && $(call record,source,$$(find rtl tb model -type f | sort)) > sources.record.new
	@mv $@.new $@
	@echo "b1-sources: $$(wc -l < $@) files in $(B1_SRC), $(words $(B1_PATCHES)) patches"

# -----------------------------------------------------------------------------
# Reference netlist
# -----------------------------------------------------------------------------

# Synthesis of the patched RTL serves only as the reference for equivalence.
# The rule stays out of the synthesis run that it starts, whose own rule
# makes the same file.
b1-synth: $(B1_SYNTH_DIR)/kmb.v

ifneq ($(SYNTH_DIR),$(B1_SYNTH_DIR))
$(B1_SYNTH_DIR)/kmb.v: $(B1_SRC)/sources.record FORCE
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(B1_SYNTH_DIR) RTL="$(B1_RTL)"
endif

# -----------------------------------------------------------------------------
# ECO on the routed A0
# -----------------------------------------------------------------------------

B1_ECO_ENV = LAYOUT_DIR=$(B1_LAYOUT_DIR) BASE_LAYOUT_DIR=$(A0_LAYOUT_DIR) \
             NETLIST=$(B1_SYNTH_DIR)/kmb.v NETLIST_RECORD=$(B1_SYNTH_DIR)/synth.record \
             ECO_RTL="$(B1_RTL)" SDC_FUNC=$(SDC_FUNC) PLATFORM_DIR=$(PLATFORM_DIR)

b1-eco: $(B1_LAYOUT_DIR)/6_final.gds

# The stage reads A0's routed files and B1's netlist through their records.
$(B1_LAYOUT_DIR)/6_final.inputs: $(A0_LAYOUT_DIR)/6_final.gds $(B1_SYNTH_DIR)/kmb.v FORCE
	@mkdir -p $(@D)
	@{ $(call record,input,flow/eco_b1.tcl flow/eco_begin.tcl flow/eco_port_mends.tcl flow/eco_finish.tcl flow/stream_gds.py $(LAYOUT_SCRIPTS) $(A0_LAYOUT_DIR)/6_final.record \
	     $(B1_SYNTH_DIR)/synth.record); \
	   echo "setting sdc=$(SDC_FUNC)"; } > $@.$(MAKE_ID)
	$(update_stamp)

$(B1_LAYOUT_DIR)/6_final.gds: $(B1_LAYOUT_DIR)/6_final.inputs
	@echo "$$(date -u +%T) $(@D) eco" >> $(STAGE_LOG)
	env $(B1_ECO_ENV) $(PNR_CMD) flow/eco_b1.tcl 2>&1 | tee $(B1_LAYOUT_DIR)/6_final.log; test $${PIPESTATUS[0]} -eq 0

$(B1_LAYOUT_DIR)/6_final.def $(B1_LAYOUT_DIR)/6_final.v $(B1_LAYOUT_DIR)/6_final.odb \
$(B1_LAYOUT_DIR)/6_final.spef $(B1_LAYOUT_DIR)/eco_spares.tsv: $(B1_LAYOUT_DIR)/6_final.gds ;

# A0's netlist offered with B1's synthesis record is a mixed set, which the
# ECO stage must refuse before it reads the database.
b1-eco-fails: $(B1_SYNTH_DIR)/kmb.v
	@mkdir -p $(B1_DIR)/mixed
	$(call expect_failure,$(B1_DIR)/mixed/eco.log,env $(B1_ECO_ENV) LAYOUT_DIR=$(B1_DIR)/mixed \
	  NETLIST=$(SYNTH_DIR)/kmb.v $(PNR_CMD) flow/eco_b1.tcl,is not among the inputs recorded)

# -----------------------------------------------------------------------------
# Spare gates used
# -----------------------------------------------------------------------------

# $(1) spare table of the ECO stage
define gate_count
bash -c 'test -f $(1) || { echo "FAIL spare_gates_used      $(1) is missing"; echo "gate count check: FAIL"; exit 1; }; \
  used=$$(awk -F"\t" "NR > 1 && NF >= 3 { n++ } END { print n + 0 }" $(1)); \
  if [ $$used -gt 0 ] && [ $$used -le $(SPARE_GATES_MAX) ]; then \
    echo "PASS spare_gates_used      $$used spare cells, gates and flops (at most $(SPARE_GATES_MAX))"; echo "gate count check: PASS"; \
  else \
    echo "FAIL spare_gates_used      $$used spare cells, gates and flops (1 to $(SPARE_GATES_MAX))"; echo "gate count check: FAIL"; exit 1; \
  fi'
endef

b1-gates: $(B1_LAYOUT_DIR)/eco_spares.tsv
	$(call run_check,$(B1_CHECKS_DIR)/gates.log,$(call gate_count,$<))

# The table is padded with copies of its first row to 30 cells.
b1-gates-fails: $(B1_LAYOUT_DIR)/eco_spares.tsv
	@mkdir -p $(B1_CHECKS_DIR)/gates
	@{ cat $<; row=$$(sed -n 2p $<); for i in $$(seq $$(($$(wc -l < $<))) 30); do echo "$$row"; done; } \
	  > $(B1_CHECKS_DIR)/gates/bad.tsv
	$(call expect_failure,$(B1_CHECKS_DIR)/gates/check.log,$(call gate_count,$(B1_CHECKS_DIR)/gates/bad.tsv),^FAIL spare_gates_used)

# -----------------------------------------------------------------------------
# Base layers against A0
# -----------------------------------------------------------------------------

XOR_ARGS = --layers $(PLATFORM_DIR)/KLayout/asap7.lyp

b1-xor: $(B1_LAYOUT_DIR)/6_final.gds
	$(call run_check,$(B1_CHECKS_DIR)/xor.log,$(PYTHON_EXE) checks/base_layer_xor.py $(XOR_ARGS) \
	  $(A0_LAYOUT_DIR)/6_final.gds $<)

# One standard cell of the B1 GDS is moved by one site.
b1-xor-fails: $(B1_LAYOUT_DIR)/6_final.gds
	@mkdir -p $(B1_CHECKS_DIR)/xor
	$(PYTHON_EXE) checks/xor_bad_input.py $< $(B1_CHECKS_DIR)/xor/moved.gds
	$(call expect_failure,$(B1_CHECKS_DIR)/xor/check.log,$(PYTHON_EXE) checks/base_layer_xor.py $(XOR_ARGS) \
	  $(A0_LAYOUT_DIR)/6_final.gds $(B1_CHECKS_DIR)/xor/moved.gds,^FAIL base-layers)

# -----------------------------------------------------------------------------
# Project checks and sign-off
# -----------------------------------------------------------------------------

# The hooks check reads A0's revision ties by their masters, which a metal
# change keeps, so it does not apply to B1. The four-state reset check runs on
# the patched RTL and the routed B1 netlist.
B1_CHECKS = CHECKS_DIR=$(B1_CHECKS_DIR) CHECK_DEF_FILE=$(B1_LAYOUT_DIR)/6_final.def \
            CHECK_NETLIST=$(B1_LAYOUT_DIR)/6_final.v CHECK_CTS_ODB=$(B1_LAYOUT_DIR)/6_final.odb \
            CHECK_SYNTH=$(B1_LAYOUT_DIR)/6_final.v CHECK_SPEF=$(B1_LAYOUT_DIR)/6_final.spef \
            CHECK_FLOORPLAN_DEF=$(A0_LAYOUT_DIR)/1_floorplan.def RTL="$(B1_RTL)"

b1-checks: b1-eco b1-sources
	@status=0; \
	for check in check-chains check-shift check-reset-x check-vt check-spares check-clocks check-floorplan; do \
	  $(MAKE) --no-print-directory $$check $(B1_CHECKS) || status=1; \
	done; \
	$(MAKE) --no-print-directory b1-gates || status=1; \
	exit $$status

b1-checks-fails: b1-eco-fails b1-gates-fails b1-xor-fails

# The command, the project's checks and the XOR all run, and the target
# fails if any of them does.
b1-signoff: b1-eco b1-synth
	@status=0; \
	signoff run -j $(THREADS) $(SIGNOFF_FLAGS) signoff/kmb_b1.toml --out $(SIGNOFF_OUT)/kmb_b1 || status=1; \
	$(MAKE) --no-print-directory b1-checks || status=1; \
	$(MAKE) --no-print-directory b1-xor || status=1; \
	exit $$status

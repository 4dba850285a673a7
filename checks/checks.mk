# =============================================================================
# checks.mk  Scan, reset, Vt, spare, clock and flow checks of kmb
# =============================================================================

CHECKS_DIR      ?= build/checks
CHECK_TOOL      ?= openroad
CHECK_TIMEOUT   ?= 600
CHECK_DEF_FILE  ?= $(PLACED_DEF)
CHECK_NETLIST   ?= $(PLACED_NETLIST)
CHECK_CTS_ODB   ?= $(LAYOUT_DIR)/4_cts.odb
CHECK_SYNTH     ?= $(SYNTH_DIR)/kmb.v
CHECK_SDC       ?= constraints/func.sdc

PLATFORM_HOME   ?= $(FLOW_HOME)/platforms/asap7
CELL_MODEL_DIR  := $(CHECKS_DIR)/models
CELL_MODELS     := $(CELL_MODEL_DIR)/primitives.v $(CELL_MODEL_DIR)/cells_R.v \
                   $(CELL_MODEL_DIR)/cells_L.v $(CELL_MODEL_DIR)/cells_SL.v
SRAM_MODEL       = $(PLATFORM_HOME)/verilog/$(SRAM_MASTER).v
SHIFT_CYCLES    := 2000

.PHONY: checks checks-fails check-chains check-chains-fails check-shift check-shift-fails \
        check-reset-x check-reset-x-fails check-vt check-vt-fails check-spares check-spares-fails \
        check-clocks check-clocks-fails check-flow-fails check-hooks check-hooks-fails \
        check-floorplan check-floorplan-fails

checks:       check-chains check-shift check-reset-x check-vt check-spares check-clocks check-hooks
checks-fails: check-chains-fails check-shift-fails check-reset-x-fails check-vt-fails \
              check-spares-fails check-clocks-fails check-flow-fails check-hooks-fails

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

# $(1) log, $(2) command. The verdict lines are shown; a run passes only on
# exit 0 with its closing PASS line, so a crash or time-out fails.
define run_check
	@mkdir -p $(dir $(1))
	@status=0; timeout $(CHECK_TIMEOUT) $(2) > $(1) 2>&1 || status=$$?; \
	  grep -E '^(PASS|FAIL) |check: (PASS|FAIL)' $(1) || tail -n 4 $(1); \
	  if [ $$status -eq 0 ] && grep -qE 'check: PASS$$' $(1); then exit 0; fi; \
	  echo "FAIL run                   exit $$status, log in $(1)"; exit 1
endef

# $(1) log, $(2) command, $(3) pattern. The run must end in exit 1 with the
# pattern in its log.
define expect_failure
	@mkdir -p $(dir $(1))
	@status=0; timeout $(CHECK_TIMEOUT) $(2) > $(1) 2>&1 || status=$$?; \
	  grep -E '^FAIL |check: FAIL|^Error' $(1) | head -n 4 || true; \
	  if [ $$status -eq 1 ] && grep -qE '$(3)' $(1); then \
	    echo "failed on the bad input, as it must ($(1))"; \
	  else \
	    echo "gave exit $$status on the bad input without '$(3)' ($(1))"; exit 1; \
	  fi
endef

$(CELL_MODELS) &: checks/cell_models.tcl
	@mkdir -p $(CELL_MODEL_DIR)
	tclsh checks/cell_models.tcl $(PLATFORM_HOME)/verilog/stdcell $(CELL_MODEL_DIR)

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

check-chains:
	$(call run_check,$(CHECKS_DIR)/chains.log,env CHECK_DEF=$(CHECK_DEF_FILE) $(CHECK_TOOL) -exit checks/scan_chains.tcl)

# One flop's SI takes the QN of the flop two places up its chain. Bad inputs
# are made afresh on every run, so that no layout stage is rebuilt for them.
define scan_bad_input
	@mkdir -p $(CHECKS_DIR)/scan
	CHECK_DEF=$(CHECK_DEF_FILE) BAD_DEF=$(CHECKS_DIR)/scan/bad.def BAD_NETLIST=$(CHECKS_DIR)/scan/bad.v \
	  $(CHECK_TOOL) -exit checks/scan_bad_input.tcl > $(CHECKS_DIR)/scan/bad_input.log 2>&1
	@grep '^bad input' $(CHECKS_DIR)/scan/bad_input.log
endef

check-chains-fails:
	$(scan_bad_input)
	$(call expect_failure,$(CHECKS_DIR)/scan/chains.log,env CHECK_DEF=$(CHECKS_DIR)/scan/bad.def $(CHECK_TOOL) -exit checks/scan_chains.tcl,^FAIL chain-membership)

# -----------------------------------------------------------------------------
# Scan shift
# -----------------------------------------------------------------------------

# $(1) netlist
define shift_run
bash -c '{ test -f $(1) || { echo "FAIL inputs                 $(1) is missing"; exit 1; }; } && $(SIM_RUN) scan_shift_tb $(SIM_ZERO_DELAY) $(CELL_MODELS) $(SRAM_MODEL) \
  $(1) checks/scan_shift_tb.sv +cycles=$(SHIFT_CYCLES) +scan_flops=$$(grep -cE "^\s*SDFH" $(1))'
endef

check-shift: $(CELL_MODELS)
	$(call run_check,$(CHECKS_DIR)/shift.log,$(call shift_run,$(CHECK_NETLIST)))

check-shift-fails: $(CELL_MODELS)
	$(scan_bad_input)
	$(call expect_failure,$(CHECKS_DIR)/scan/shift.log,$(call shift_run,$(CHECKS_DIR)/scan/bad.v),^FAIL scan-flops)

# -----------------------------------------------------------------------------
# Reset to known outputs
# -----------------------------------------------------------------------------

BAD_RESET_RTL := $(CHECKS_DIR)/reset_x/map_writer.sv

check-reset-x: $(CELL_MODELS)
	@echo "RTL"
	$(call run_check,$(CHECKS_DIR)/reset_x/rtl.log,$(SIM_RUN) reset_x_tb $(CELL_MODEL_DIR)/primitives.v \
	  $(CELL_MODEL_DIR)/cells_R.v $(SRAM_MODEL) $(RTL) checks/reset_x_tb.sv)
	@echo "synthesized netlist $(CHECK_SYNTH)"
	$(call run_check,$(CHECKS_DIR)/reset_x/netlist.log,bash -c '{ test -f $(CHECK_SYNTH) || { echo "FAIL inputs                 $(CHECK_SYNTH) is missing"; exit 1; }; } && \
	  $(SIM_RUN) reset_x_tb $(SIM_ZERO_DELAY) $(CELL_MODELS) $(SRAM_MODEL) $(CHECK_SYNTH) checks/reset_x_tb.sv')

# The map writer's last flag loses its reset.
$(BAD_RESET_RTL): rtl/map_writer.sv
	@mkdir -p $(@D)
	@test $$(grep -cx "      out_last_q    <= 1'b0;" $<) -eq 1
	sed "/^      out_last_q    <= 1'b0;$$/d" $< > $@

check-reset-x-fails: $(CELL_MODELS) $(BAD_RESET_RTL)
	$(call expect_failure,$(CHECKS_DIR)/reset_x/bad.log,$(SIM_RUN) reset_x_tb $(CELL_MODEL_DIR)/primitives.v \
	  $(CELL_MODEL_DIR)/cells_R.v $(SRAM_MODEL) $(patsubst rtl/map_writer.sv,$(BAD_RESET_RTL),$(RTL)) \
	  checks/reset_x_tb.sv,^FAIL m_map_tlast)

# -----------------------------------------------------------------------------
# Vt mix
# -----------------------------------------------------------------------------

check-vt:
	$(call run_check,$(CHECKS_DIR)/vt.log,env CHECK_DEF=$(CHECK_DEF_FILE) $(CHECK_TOOL) -exit checks/vt_share.tcl)

# Every other RVT logic cell is renamed to SLVT.
check-vt-fails:
	@mkdir -p $(CHECKS_DIR)/vt
	CHECK_DEF=$(CHECK_DEF_FILE) BAD_NETLIST=$(CHECKS_DIR)/vt/bad.v \
	  $(CHECK_TOOL) -exit checks/vt_bad_input.tcl > $(CHECKS_DIR)/vt/bad_input.log 2>&1
	@grep '^bad input' $(CHECKS_DIR)/vt/bad_input.log
	$(call expect_failure,$(CHECKS_DIR)/vt/vt.log,env CHECK_NETLIST=$(CHECKS_DIR)/vt/bad.v $(CHECK_TOOL) -exit checks/vt_share.tcl,^FAIL slvt-share)

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

check-spares:
	$(call run_check,$(CHECKS_DIR)/spares.log,env CHECK_DEF=$(CHECK_DEF_FILE) $(CHECK_TOOL) -exit checks/spare_cells.tcl)

# The group farthest from its neighbours is removed.
check-spares-fails:
	@mkdir -p $(CHECKS_DIR)/spares
	CHECK_DEF=$(CHECK_DEF_FILE) BAD_DEF=$(CHECKS_DIR)/spares/bad.def \
	  $(CHECK_TOOL) -exit checks/spare_bad_input.tcl > $(CHECKS_DIR)/spares/bad_input.log 2>&1
	@grep '^bad input' $(CHECKS_DIR)/spares/bad_input.log
	$(call expect_failure,$(CHECKS_DIR)/spares/spares.log,env CHECK_DEF=$(CHECKS_DIR)/spares/bad.def $(CHECK_TOOL) -exit checks/spare_cells.tcl,^FAIL spare-reach)

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# One corner a session, slow then fast.
check-clocks:
	$(call run_check,$(CHECKS_DIR)/clocks_slow.log,env CHECK_CORNER=slow CHECK_ODB=$(CHECK_CTS_ODB) \
	  CHECK_SDC=$(CHECK_SDC) PLATFORM_DIR=$(PLATFORM_HOME) $(PNR_CMD) checks/clock_tree.tcl)
	$(call run_check,$(CHECKS_DIR)/clocks_fast.log,env CHECK_CORNER=fast CHECK_ODB=$(CHECK_CTS_ODB) \
	  CHECK_SDC=$(CHECK_SDC) PLATFORM_DIR=$(PLATFORM_HOME) $(PNR_CMD) checks/clock_tree.tcl)

# The map output's valid register gets its clock through two hold buffers.
check-clocks-fails:
	@mkdir -p $(CHECKS_DIR)/clocks
	CHECK_ODB=$(CHECK_CTS_ODB) BAD_ODB=$(CHECKS_DIR)/clocks/bad.odb \
	  $(PNR_CMD) checks/clock_bad_input.tcl > $(CHECKS_DIR)/clocks/bad_input.log 2>&1
	@grep '^bad input' $(CHECKS_DIR)/clocks/bad_input.log
	$(call expect_failure,$(CHECKS_DIR)/clocks/clocks.log,env CHECK_CORNER=slow CHECK_ODB=$(CHECKS_DIR)/clocks/bad.odb \
	  CHECK_SDC=$(CHECK_SDC) PLATFORM_DIR=$(PLATFORM_HOME) $(PNR_CMD) checks/clock_tree.tcl,^FAIL ports m_map)

# -----------------------------------------------------------------------------
# Layout flow on broken inputs
# -----------------------------------------------------------------------------

FLOW_FAILS_DIR := $(CHECKS_DIR)/flow
FLOW_INPUTS     = NETLIST=$(SYNTH_DIR)/kmb.v NETLIST_RECORD=$(SYNTH_DIR)/synth.record THREADS=$(THREADS)
UNCONSTRAINED  := $(FLOW_FAILS_DIR)/unconstrained
MISSING_PORT   := $(FLOW_FAILS_DIR)/missing_port
OVERLAP        := $(FLOW_FAILS_DIR)/overlap
SUPPLY         := $(FLOW_FAILS_DIR)/supply

# An output left without its output delay.
$(UNCONSTRAINED)/func.sdc: constraints/func.sdc constraints/common.sdc
	@mkdir -p $(@D)
	cp constraints/func.sdc $@
	sed 's/get_ports {m_map_tvalid m_map_tdata\[\*\] m_map_tkeep\[\*\] m_map_tlast}/get_ports {m_map_tvalid m_map_tdata[*] m_map_tkeep[*]}/' \
	  constraints/common.sdc > $(@D)/common.sdc
	@! cmp -s constraints/common.sdc $(@D)/common.sdc

# Constraints on a port that the design lacks.
$(MISSING_PORT)/func.sdc: constraints/func.sdc constraints/common.sdc
	@mkdir -p $(@D)
	cp constraints/func.sdc $@
	sed 's/\[get_ports s_vox_tready\]/[get_ports s_vox_ready]/' constraints/common.sdc > $(@D)/common.sdc
	@! cmp -s constraints/common.sdc $(@D)/common.sdc

# An SRAM view more than twice as tall as the kit's, so the two rows overlap.
# The copy of the platform links every other file to the kit.
$(OVERLAP)/platform/lef/fakeram_256x64.lef: $(PLATFORM_HOME)/lef/fakeram_256x64.lef
	@rm -rf $(OVERLAP)/platform
	@mkdir -p $(@D)
	for entry in $(PLATFORM_HOME)/*; do [ "$${entry##*/}" = lef ] || ln -s $$entry $(OVERLAP)/platform/; done
	for entry in $(PLATFORM_HOME)/lef/*; do [ "$${entry##*/}" = fakeram_256x64.lef ] || ln -s $$entry $(@D)/; done
	sed 's/SIZE 16.720 BY 42.000 ;/SIZE 16.720 BY 90.000 ;/' $< > $@
	@! cmp -s $< $@

check-flow-fails: $(UNCONSTRAINED)/func.sdc $(MISSING_PORT)/func.sdc $(OVERLAP)/platform/lef/fakeram_256x64.lef
	@echo "floorplan, unconstrained endpoint"
	$(call expect_failure,$(UNCONSTRAINED)/floorplan.log,env $(FLOW_INPUTS) LAYOUT_DIR=$(UNCONSTRAINED) SDC_FUNC=$(UNCONSTRAINED)/func.sdc PLATFORM_DIR=$(PLATFORM_HOME) $(PNR_CMD) flow/floorplan.tcl,check_setup found gaps)
	@echo "floorplan, constraint that matches nothing"
	$(call expect_failure,$(MISSING_PORT)/floorplan.log,env $(FLOW_INPUTS) LAYOUT_DIR=$(MISSING_PORT) SDC_FUNC=$(MISSING_PORT)/func.sdc PLATFORM_DIR=$(PLATFORM_HOME) $(PNR_CMD) flow/floorplan.tcl,match nothing)
	@echo "floorplan, overlapping SRAMs"
	$(call expect_failure,$(OVERLAP)/floorplan.log,env $(FLOW_INPUTS) LAYOUT_DIR=$(OVERLAP) SDC_FUNC=$(CHECK_SDC) PLATFORM_DIR=$(OVERLAP)/platform $(PNR_CMD) flow/floorplan.tcl,overlap)
	@echo "power grid, unconnected SRAM supply"
	@mkdir -p $(SUPPLY)
	FLOORPLAN_ODB=$(LAYOUT_DIR)/1_floorplan.odb BAD_DIR=$(SUPPLY) $(PNR_CMD) checks/supply_bad_input.tcl > $(SUPPLY)/bad_input.log 2>&1
	@grep '^bad input' $(SUPPLY)/bad_input.log
	@{ $(call record,netlist,$(SYNTH_DIR)/kmb.v); $(call record,sdc,$(CHECK_SDC)); \
	   $(call record,odb,$(SUPPLY)/1_floorplan.odb); } > $(SUPPLY)/1_floorplan.record
	$(call expect_failure,$(SUPPLY)/pdn.log,env $(FLOW_INPUTS) LAYOUT_DIR=$(SUPPLY) SDC_FUNC=$(CHECK_SDC) PLATFORM_DIR=$(PLATFORM_HOME) $(PNR_CMD) flow/pdn.tcl,supply pins are unconnected)

# -----------------------------------------------------------------------------
# Release B1 hooks
# -----------------------------------------------------------------------------

check-hooks:
	$(call run_check,$(CHECKS_DIR)/hooks.log,tclsh checks/hooks.tcl $(CHECK_NETLIST))

# The netlist loses revision tie 0, as placement repair once removed it.
check-hooks-fails:
	@mkdir -p $(CHECKS_DIR)/hooks
	@sed '/u_revision_tie_0 /d' $(CHECK_NETLIST) > $(CHECKS_DIR)/hooks/bad.v
	$(call expect_failure,$(CHECKS_DIR)/hooks/check.log,tclsh checks/hooks.tcl $(CHECKS_DIR)/hooks/bad.v,^FAIL revision-ties)
	@sed 's/\.L(\\u_ring_node\.overflow_flag )/.L(\\u_ring_node.overflow_flag_open )/' $(CHECK_NETLIST) > $(CHECKS_DIR)/hooks/bad_tie.v
	$(call expect_failure,$(CHECKS_DIR)/hooks/tie.log,tclsh checks/hooks.tcl $(CHECKS_DIR)/hooks/bad_tie.v,^FAIL overflow-tie)

# -----------------------------------------------------------------------------
# Floorplan targets on the routed design
# -----------------------------------------------------------------------------

check-floorplan:
	$(call run_check,$(CHECKS_DIR)/floorplan.log,env CHECK_DEF=$(CHECK_DEF_FILE) $(CHECK_TOOL) -exit checks/floorplan_check.tcl)

# One signal segment of the routed DEF moves from M7 to M8.
check-floorplan-fails:
	@mkdir -p $(CHECKS_DIR)/floorplan
	@awk '/^NETS / { nets = 1 } nets && !done && / NEW M7 / { sub(/ NEW M7 /, " NEW M8 "); done = 1 } { print }' \
	  $(CHECK_DEF_FILE) > $(CHECKS_DIR)/floorplan/bad.def
	@grep -q ' NEW M8 ' $(CHECKS_DIR)/floorplan/bad.def
	$(call expect_failure,$(CHECKS_DIR)/floorplan/check.log,env CHECK_DEF=$(CHECKS_DIR)/floorplan/bad.def CHECK_FLOORPLAN_DEF=$(LAYOUT_DIR)/1_floorplan.def $(CHECK_TOOL) -exit checks/floorplan_check.tcl,^FAIL routing-layers)

# =============================================================================
# layout.mk  Floorplan, power grid, placement and picture of kmb
# =============================================================================

LAYOUT_DIR     ?= build/layout
NETLIST        ?= build/synth/kmb.v
NETLIST_RECORD ?= build/synth/synth.record
SDC_FUNC       ?= constraints/func.sdc
PLATFORM_DIR   ?= $(FLOW_HOME)/platforms/asap7
LAYOUT_PICTURE ?= runs/layout_placed.png
PICTURE_TOOL   ?= openroad
CHECK_TOOL     ?= openroad
LAYOUT_SETTINGS ?=
PIN_REFERENCE_DEF ?=
PIN_ORDER_DEF ?=

export LAYOUT_DIR NETLIST NETLIST_RECORD SDC_FUNC PLATFORM_DIR THREADS LAYOUT_SETTINGS PIN_REFERENCE_DEF PIN_ORDER_DEF

LAYOUT_SCRIPTS := flow/common.tcl flow/settings.tcl $(LAYOUT_SETTINGS)

.PHONY: floorplan pdn place layout_picture floorplan_check floorplan_check_fails

floorplan: $(LAYOUT_DIR)/1_floorplan.odb
pdn:       $(LAYOUT_DIR)/2_pdn.odb
place:     $(LAYOUT_DIR)/3_place.odb

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

# Synthesis writes its record with the netlist.
$(NETLIST_RECORD): $(NETLIST) ;

# Each stage is redone when the content of what it reads changes: its
# scripts, the settings named here and the record of the stage before it,
# which holds the checksums of that stage's files. Every stage that runs adds
# a line to the stage log.
STAGE_LOG      ?= build/stages.log
STAGE_SETTINGS  = netlist=$(NETLIST) sdc=$(SDC_FUNC) settings=$(LAYOUT_SETTINGS) pins=$(PIN_REFERENCE_DEF) order=$(PIN_ORDER_DEF)

# A layout folder holds one design. A make that names it with another
# netlist, constraints or settings stops, instead of building that design
# over it.
# $(1) files whose content the stage reads
define stage_inputs
	@mkdir -p $(@D)
	@{ $(call record,input,$(1)); echo "setting $(STAGE_SETTINGS)"; } > $@.$(MAKE_ID)
	@if [ -f $@ ] && ! diff <(grep '^setting ' $@) <(grep '^setting ' $@.$(MAKE_ID)) > /dev/null; then \
	  rm -f $@.$(MAKE_ID); \
	  echo "$(@D) holds a layout of other settings: $$(grep '^setting ' $@)"; \
	  echo "remove the folder to lay out $(STAGE_SETTINGS) in it"; exit 1; \
	fi
	$(update_stamp)
endef

# $(1) script, $(2) log
define run_stage
	@echo "$$(date -u +%T) $(@D) $(notdir $(basename $(2)))" >> $(STAGE_LOG)
	$(PNR_CMD) $(1) 2>&1 | tee $(2); test $${PIPESTATUS[0]} -eq 0
endef

$(LAYOUT_DIR)/1_floorplan.inputs: $(NETLIST_RECORD) $(PIN_REFERENCE_DEF) $(PIN_ORDER_DEF) FORCE | build-folder
	$(call stage_inputs,flow/floorplan.tcl $(LAYOUT_SCRIPTS) $(NETLIST) $(NETLIST_RECORD) $(SDC_FUNC) \
	  constraints/common.sdc $(PIN_REFERENCE_DEF) $(PIN_ORDER_DEF))

$(LAYOUT_DIR)/1_floorplan.odb: $(LAYOUT_DIR)/1_floorplan.inputs
	$(call run_stage,flow/floorplan.tcl,$(LAYOUT_DIR)/1_floorplan.log)

$(LAYOUT_DIR)/2_pdn.inputs: $(LAYOUT_DIR)/1_floorplan.odb FORCE
	$(call stage_inputs,flow/pdn.tcl $(LAYOUT_SCRIPTS) $(LAYOUT_DIR)/1_floorplan.record)

$(LAYOUT_DIR)/2_pdn.odb: $(LAYOUT_DIR)/2_pdn.inputs
	$(call run_stage,flow/pdn.tcl,$(LAYOUT_DIR)/2_pdn.log)

$(LAYOUT_DIR)/3_place.inputs: $(LAYOUT_DIR)/2_pdn.odb FORCE
	$(call stage_inputs,flow/place.tcl $(LAYOUT_SCRIPTS) $(LAYOUT_DIR)/2_pdn.record)

$(LAYOUT_DIR)/3_place.odb: $(LAYOUT_DIR)/3_place.inputs
	$(call run_stage,flow/place.tcl,$(LAYOUT_DIR)/3_place.log)

# -----------------------------------------------------------------------------
# Picture and floorplan check
# -----------------------------------------------------------------------------

layout_picture: $(LAYOUT_DIR)/3_place.odb flow/picture.tcl
	LAYOUT_DEF=$(LAYOUT_DIR)/3_place.def LAYOUT_PICTURE=$(LAYOUT_PICTURE) \
	  QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -exit flow/picture.tcl
	convert $(LAYOUT_PICTURE) -resize 75% -colors 64 PNG8:$(LAYOUT_PICTURE)

floorplan_check: $(LAYOUT_DIR)/3_place.odb
	CHECK_DEF=$(LAYOUT_DIR)/3_place.def $(CHECK_TOOL) -exit checks/floorplan_check.tcl

# Placed density by region, repair buffers and the return bus, of the placed
# layout or, with REGION_STAGE=6_final, the routed one.
REGION_STAGE ?= 3_place
REGION_LEFS   = $(VIEW_TECH_LEF) $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_R_1x_220121a.lef \
                asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef $(SRAM_MASTER).lef)

.PHONY: region-report
region-report:
	python3 flow/region_report.py --def $(LAYOUT_DIR)/$(REGION_STAGE).def --lef $(REGION_LEFS) \
	  --sram $(SRAM_MASTER) --keepout 30 --out $(LAYOUT_DIR)/$(REGION_STAGE)_regions.txt

# The check must fail on a layout with a moved pin and a cell in the keep-out.
floorplan_check_fails: $(LAYOUT_DIR)/3_place.odb
	CHECK_DEF=$(LAYOUT_DIR)/3_place.def BAD_DEF=$(LAYOUT_DIR)/bad_input.def \
	  $(CHECK_TOOL) -exit checks/floorplan_bad_input.tcl
	CHECK_DEF=$(LAYOUT_DIR)/bad_input.def CHECK_FLOORPLAN_DEF=$(LAYOUT_DIR)/1_floorplan.def \
	  $(CHECK_TOOL) -exit checks/floorplan_check.tcl && exit 1 || test $$? -eq 1

# -----------------------------------------------------------------------------
# Clock tree, routing and final views
# -----------------------------------------------------------------------------

ROUTED_PICTURE ?= runs/layout_routed.png

.PHONY: cts grt route final routed_picture

cts:   $(LAYOUT_DIR)/4_cts.odb
grt:   $(LAYOUT_DIR)/5_1_grt.odb
route: $(LAYOUT_DIR)/5_2_route.odb
final: $(LAYOUT_DIR)/6_final.gds

$(LAYOUT_DIR)/4_cts.inputs: $(LAYOUT_DIR)/3_place.odb FORCE
	$(call stage_inputs,flow/cts.tcl $(CTS_HOOK) $(LAYOUT_SCRIPTS) $(LAYOUT_DIR)/3_place.record)

$(LAYOUT_DIR)/4_cts.odb: $(LAYOUT_DIR)/4_cts.inputs
	$(call run_stage,flow/cts.tcl,$(LAYOUT_DIR)/4_cts.log)

$(LAYOUT_DIR)/5_1_grt.inputs: $(LAYOUT_DIR)/4_cts.odb FORCE
	$(call stage_inputs,flow/grt.tcl $(LAYOUT_SCRIPTS) $(LAYOUT_DIR)/4_cts.record)

$(LAYOUT_DIR)/5_1_grt.odb: $(LAYOUT_DIR)/5_1_grt.inputs
	$(call run_stage,flow/grt.tcl,$(LAYOUT_DIR)/5_1_grt.log)

$(LAYOUT_DIR)/5_2_route.inputs: $(LAYOUT_DIR)/5_1_grt.odb FORCE
	$(call stage_inputs,flow/route.tcl $(LAYOUT_SCRIPTS) $(LAYOUT_DIR)/5_1_grt.record)

$(LAYOUT_DIR)/5_2_route.odb: $(LAYOUT_DIR)/5_2_route.inputs
	$(call run_stage,flow/route.tcl,$(LAYOUT_DIR)/5_2_route.log)

$(LAYOUT_DIR)/6_final.inputs: $(LAYOUT_DIR)/5_2_route.odb FORCE
	$(call stage_inputs,flow/final.tcl flow/stream_gds.py $(LAYOUT_SCRIPTS) $(LAYOUT_DIR)/5_2_route.record)

$(LAYOUT_DIR)/6_final.gds: $(LAYOUT_DIR)/6_final.inputs
	$(call run_stage,flow/final.tcl,$(LAYOUT_DIR)/6_final.log)

$(LAYOUT_DIR)/6_final.def: $(LAYOUT_DIR)/6_final.gds ;

# The picture is cut to 64 colours, which keeps it near 100 kB.
routed_picture: $(LAYOUT_DIR)/6_final.def flow/picture.tcl
	LAYOUT_DEF=$(LAYOUT_DIR)/6_final.def LAYOUT_PICTURE=$(ROUTED_PICTURE) \
	  QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -exit flow/picture.tcl
	convert $(ROUTED_PICTURE) -resize 75% -colors 64 PNG8:$(ROUTED_PICTURE)

# Routing congestion of OpenROAD's global route of the clock-tree stage's DEF,
# read as it stands, so that no layout stage is rebuilt.
CONGESTION_PICTURE ?= runs/layout_congestion.png

.PHONY: congestion_picture
congestion_picture: flow/congestion_picture.tcl
	CONGESTION_DEF=$(LAYOUT_DIR)/4_cts.def CONGESTION_PICTURE=$(CONGESTION_PICTURE) \
	  QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -exit flow/congestion_picture.tcl
	convert $(CONGESTION_PICTURE) -resize 75% -colors 64 PNG8:$(CONGESTION_PICTURE)

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

VIEWS_DIR     ?= $(LAYOUT_DIR)/views
VIEW_MODES    := func shift
VIEW_CORNERS  := SS TT FF
VIEW_TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
VIEW_SDC_SUFFIX ?=

# The views are made from the final stage's files as its record lists them.
# Only the record is a prerequisite, so that no layout stage is rebuilt here.
VIEW_INPUTS   := flow/views.tcl $(LAYOUT_SCRIPTS) $(LAYOUT_DIR)/6_final.record
VIEW_SDCS     := $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/kmb_$(mode).sdc)
VIEW_LIBS     := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/kmb_$(mode)_$(corner).lib))
VIEW_COPIES   := $(VIEWS_DIR)/kmb.gds $(VIEWS_DIR)/kmb.v $(VIEWS_DIR)/kmb.spef
VIEW_FILES    := $(VIEWS_DIR)/kmb.lef $(VIEW_SDCS) $(VIEW_LIBS) $(VIEW_COPIES)

export VIEWS_DIR VIEW_SDC_SUFFIX

.PHONY: views views-check views-check-fails

views: $(VIEWS_DIR)/kmb_views.sha256 views-check

# $(1) step, $(2) mode, $(3) corner
view_session = @mkdir -p $(VIEWS_DIR)/work; \
  echo "views: $(1) $(2) $(3), log in $(VIEWS_DIR)/work/kmb_$(2)$(if $(3),_$(3)).log"; \
  VIEW_STEP=$(1) VIEW_MODE=$(2) VIEW_CORNER=$(3) $(PNR_CMD) flow/views.tcl \
    > $(VIEWS_DIR)/work/kmb_$(2)$(if $(3),_$(3)).log 2>&1 \
    || { tail -n 20 $(VIEWS_DIR)/work/kmb_$(2)$(if $(3),_$(3)).log; exit 1; }

# The func run writes the abstracts too.
$(VIEWS_DIR)/kmb_func.sdc $(VIEWS_DIR)/work/kmb_blocked.lef $(VIEWS_DIR)/work/kmb_shapes.lef &: \
    $(VIEW_INPUTS) constraints/func$(VIEW_SDC_SUFFIX).sdc constraints/common.sdc
	$(call view_session,constraints,func)

$(VIEWS_DIR)/kmb_shift.sdc: $(VIEW_INPUTS) constraints/shift$(VIEW_SDC_SUFFIX).sdc constraints/common.sdc
	$(call view_session,constraints,shift)

# One run for each mode and corner, because with several corners loaded every
# timing model gets the slow clock-to-output.
$(VIEWS_DIR)/kmb_func_%.lib: $(VIEWS_DIR)/kmb_func.sdc $(VIEW_INPUTS)
	$(call view_session,model,func,$*)

$(VIEWS_DIR)/kmb_shift_%.lib: $(VIEWS_DIR)/kmb_shift.sdc $(VIEW_INPUTS)
	$(call view_session,model,shift,$*)

$(VIEWS_DIR)/kmb.lef: $(VIEWS_DIR)/work/kmb_blocked.lef $(VIEWS_DIR)/work/kmb_shapes.lef flow/lef_pin_access.py
	python3 flow/lef_pin_access.py --tech $(VIEW_TECH_LEF) --shapes $(VIEWS_DIR)/work/kmb_shapes.lef $< $@

# GDS, netlist and parasitics are the final stage's own files, and each copy
# must match the checksum in that stage's record.
$(VIEWS_DIR)/kmb.%: $(LAYOUT_DIR)/6_final.record
	@mkdir -p $(VIEWS_DIR)
	@final=$(LAYOUT_DIR)/6_final.$*; \
	  sum=$$(awk -v file=$$final '$$3 == file { print $$2 }' $<); \
	  test -n "$$sum" || { echo "views: $$final is not in $<"; exit 1; }; \
	  cp $$final $@; \
	  echo "$$sum  $@" | sha256sum --check --quiet || { rm -f $@; echo "views: $$final differs from $<"; exit 1; }; \
	  echo "views: copied $$final to $@"

$(VIEWS_DIR)/kmb_views.sha256: $(VIEW_FILES)
	cd $(VIEWS_DIR) && sha256sum $(notdir $(VIEW_FILES)) > $(notdir $@)

# -----------------------------------------------------------------------------
# Read-back of the views
# -----------------------------------------------------------------------------

VIEW_CHECK_DIR := $(VIEWS_DIR)/work/check
VIEW_CHECKED   := SS FF

# $(1) log, $(2) mode, $(3) corner, $(4) constraints, $(5) more settings
view_sdc_check = CHECK_MODE=$(2) CHECK_CORNER=$(3) CHECK_SDC=$(4) $(5) \
  CHECK_NETLIST=$(VIEWS_DIR)/kmb.v CHECK_SPEF=$(VIEWS_DIR)/kmb.spef \
  sta -no_init -exit checks/views_sdc.tcl > $(1) 2>&1

# $(1) timing model
view_model_check = CHECK_LIB=$(1) CHECK_NETLIST=$(VIEWS_DIR)/kmb.v CHECK_WORK=$(VIEW_CHECK_DIR)/models \
  sta -no_init -exit checks/views_models.tcl > $(VIEW_CHECK_DIR)/model_$(notdir $(1)).log 2>&1

# $(1) abstract, $(2) folder under the check folder
view_route_trial = TRIAL_LEF=$(1) TRIAL_LIB=$(VIEWS_DIR)/kmb_func_SS.lib TRIAL_DIR=$(VIEW_CHECK_DIR)/$(2) \
  $(PNR_CMD) checks/lef_route_trial.tcl > $(VIEW_CHECK_DIR)/$(2)_trial.log 2>&1

# The verdict lines are shown; a run passes only on exit 0 with its PASS line.
define view_expect_pass
	@status=0; $(2) || status=$$?; \
	  grep -E '^(PASS|FAIL|FIGURE) |^[a-z].*: (PASS|FAIL)' $(1) || tail -n 5 $(1); \
	  test $$status -eq 0 && grep -qE '^[a-z].*: PASS$$' $(1) \
	    || { echo "FAIL run exit $$status, log in $(1)"; exit 1; }
endef

# The run must end in exit 1 with the pattern in its log.
define view_expect_failure
	@status=0; $(2) || status=$$?; \
	  grep -E '^FAIL ' $(1) | head -n 4 || true; \
	  if [ $$status -eq 1 ] && grep -qE '$(3)' $(1); then \
	    echo "failed on the bad input, as it must ($(1))"; \
	  else \
	    echo "gave exit $$status on the bad input without '$(3)' ($(1))"; exit 1; \
	  fi
endef

views-check: $(VIEW_FILES)
	@mkdir -p $(VIEW_CHECK_DIR)
	$(call view_expect_pass,$(VIEW_CHECK_DIR)/lef_pins.log,python3 checks/lef_pins.py --tech $(VIEW_TECH_LEF) \
	  --netlist $(VIEWS_DIR)/kmb.v --shapes $(VIEWS_DIR)/work/kmb_shapes.lef $(VIEWS_DIR)/kmb.lef \
	  > $(VIEW_CHECK_DIR)/lef_pins.log 2>&1)
	$(call view_expect_pass,$(VIEW_CHECK_DIR)/route_trial.log,$(call view_route_trial,$(VIEWS_DIR)/kmb.lef,route))
	@for lib in $(VIEW_LIBS); do \
	  $(MAKE) --no-print-directory view-model-check VIEW_CHECK_LIB=$$lib || exit 1; \
	done
	@for mode in $(VIEW_MODES); do for corner in $(VIEW_CHECKED); do \
	  $(MAKE) --no-print-directory view-sdc-check VIEW_CHECK_MODE=$$mode VIEW_CHECK_CORNER=$$corner || exit 1; \
	done; done

# The mode's own constraints on the same netlist, for comparison. Their port
# delays count from the register nearest the mean clock arrival at that corner
# alone.
.PHONY: views-reference view-sdc-check view-model-check
views-reference: $(VIEW_FILES)
	@for mode in $(VIEW_MODES); do for corner in $(VIEW_CHECKED); do \
	  $(MAKE) --no-print-directory view-sdc-check VIEW_CHECK_MODE=$$mode VIEW_CHECK_CORNER=$$corner \
	    VIEW_CHECK_SDC=constraints/$$mode$(VIEW_SDC_SUFFIX).sdc VIEW_CHECK_NAME=reference VIEW_CHECK_MORE=CHECK_REFERENCE=1 || exit 1; \
	done; done

VIEW_CHECK_NAME ?= sdc
VIEW_CHECK_SDC  ?= $(VIEWS_DIR)/kmb_$(VIEW_CHECK_MODE).sdc
VIEW_CHECK_LOG   = $(VIEW_CHECK_DIR)/$(VIEW_CHECK_NAME)_$(VIEW_CHECK_MODE)_$(VIEW_CHECK_CORNER).log

view-sdc-check:
	@mkdir -p $(VIEW_CHECK_DIR)
	$(call view_expect_pass,$(VIEW_CHECK_LOG),$(call view_sdc_check,$(VIEW_CHECK_LOG),$(VIEW_CHECK_MODE),$(VIEW_CHECK_CORNER),$(VIEW_CHECK_SDC),$(VIEW_CHECK_MORE)))

view-model-check:
	@mkdir -p $(VIEW_CHECK_DIR)
	$(call view_expect_pass,$(VIEW_CHECK_DIR)/model_$(notdir $(VIEW_CHECK_LIB)).log,$(call view_model_check,$(VIEW_CHECK_LIB)))

# Bad inputs: the abstract before its pins were opened, the abstract with an
# obstruction put back over the clk pin, the abstract with its M4 metal bare,
# the abstract opened by the minimum spacing alone, which leaves the router
# short of room at the pins, a timing model with a renamed pin, the func
# constraints without the output delays of m_map_tvalid, and the func
# constraints that source the sign-off command's procedures.
VIEW_BAD_DIR := $(VIEW_CHECK_DIR)/bad

views-check-fails: $(VIEW_FILES)
	@mkdir -p $(VIEW_BAD_DIR)
	$(call view_expect_failure,$(VIEW_BAD_DIR)/lef_blocked.log,python3 checks/lef_pins.py --tech $(VIEW_TECH_LEF) \
	  --netlist $(VIEWS_DIR)/kmb.v $(VIEWS_DIR)/work/kmb_blocked.lef > $(VIEW_BAD_DIR)/lef_blocked.log 2>&1,^FAIL pin access)
	@awk '/^  PIN clk$$/ { pin = 1 } pin && /^ *RECT / && shape == "" { shape = $$0; pin = 0 } { print } \
	  /^  OBS/ { obs = 1 } obs && /^    LAYER M5 ;/ { print shape; obs = 0 }' \
	  $(VIEWS_DIR)/kmb.lef > $(VIEW_BAD_DIR)/clk_covered.lef
	$(call view_expect_failure,$(VIEW_BAD_DIR)/lef_clk_covered.log,python3 checks/lef_pins.py --tech $(VIEW_TECH_LEF) \
	  --netlist $(VIEWS_DIR)/kmb.v $(VIEW_BAD_DIR)/clk_covered.lef > $(VIEW_BAD_DIR)/lef_clk_covered.log 2>&1,clk: an obstruction on M5 overlaps)
	@awk '/^  OBS/ { obs = 1 } obs && /^ *LAYER / { bare = ($$2 == "M4") } !(bare && /^ *RECT /) { print }' \
	  $(VIEWS_DIR)/kmb.lef > $(VIEW_BAD_DIR)/metal_bare.lef
	$(call view_expect_failure,$(VIEW_BAD_DIR)/lef_metal_bare.log,python3 checks/lef_pins.py --tech $(VIEW_TECH_LEF) \
	  --shapes $(VIEWS_DIR)/work/kmb_shapes.lef $(VIEW_BAD_DIR)/metal_bare.lef > $(VIEW_BAD_DIR)/lef_metal_bare.log 2>&1,^FAIL metal covered)
	@python3 flow/lef_pin_access.py --tech $(VIEW_TECH_LEF) --shapes $(VIEWS_DIR)/work/kmb_shapes.lef --margin 0.024 \
	  $(VIEWS_DIR)/work/kmb_blocked.lef $(VIEW_BAD_DIR)/narrow.lef > /dev/null
	$(call view_expect_failure,$(VIEW_BAD_DIR)/narrow_trial.log,$(call view_route_trial,$(VIEW_BAD_DIR)/narrow.lef,bad/narrow),^FAIL router violations)
	@sed 's/pin("ring_out_valid")/pin("ring_out_spare")/' $(VIEWS_DIR)/kmb_func_SS.lib > $(VIEW_BAD_DIR)/renamed_pin.lib
	$(call view_expect_failure,$(VIEW_CHECK_DIR)/model_renamed_pin.lib.log,$(call view_model_check,$(VIEW_BAD_DIR)/renamed_pin.lib),^FAIL ports .*ring_out_valid not found)
	@grep -v '^set_output_delay .*{m_map_tvalid}' $(VIEWS_DIR)/kmb_func.sdc > $(VIEW_BAD_DIR)/unconstrained.sdc
	$(call view_expect_failure,$(VIEW_BAD_DIR)/sdc_unconstrained.log,$(call view_sdc_check,$(VIEW_BAD_DIR)/sdc_unconstrained.log,func,SS,$(VIEW_BAD_DIR)/unconstrained.sdc),^ +m_map_tvalid$$)
	@{ echo 'source /opt/signoff/sdc.tcl'; cat $(VIEWS_DIR)/kmb_func.sdc; } > $(VIEW_BAD_DIR)/sourcing.sdc
	$(call view_expect_failure,$(VIEW_BAD_DIR)/sdc_sourcing.log,$(call view_sdc_check,$(VIEW_BAD_DIR)/sdc_sourcing.log,func,SS,$(VIEW_BAD_DIR)/sourcing.sdc),^FAIL stands alone)

# -----------------------------------------------------------------------------
# Path stages
# -----------------------------------------------------------------------------

STAGES_DIR    ?= build/budget
STAGES_SPEF   ?= $(LAYOUT_DIR)/6_final.spef
STAGES_LABEL  ?= $(LAYOUT_DIR)
STAGES_PERIOD ?= 833

# $(1) report, $(2) more settings
path_stages = STAGES_NETLIST=$(LAYOUT_DIR)/6_final.v STAGES_SPEF=$(STAGES_SPEF) STAGES_SDC=$(SDC_FUNC) \
  STAGES_DEF=$(LAYOUT_DIR)/6_final.def STAGES_LABEL="$(STAGES_LABEL)" STAGES_TARGET_PERIOD=$(STAGES_PERIOD) \
  STAGES_REPORT=$(1) $(2) sta -no_init -exit flow/path_stages.tcl

.PHONY: path-stages path-stages-fails

# The routed files are read as they stand, so that no layout stage is rebuilt.
path-stages: | build-folder
	@mkdir -p $(STAGES_DIR)
	$(call path_stages,$(STAGES_DIR)/path_stages.rpt) > $(STAGES_DIR)/path_stages.log 2>&1 \
	  || { grep -v '^Warning' $(STAGES_DIR)/path_stages.log | tail -n 20; exit 1; }
	@grep '^path stages: ' $(STAGES_DIR)/path_stages.log

# $(1) name, $(2) pattern of the expected message, $(3) more settings
define path_stages_bad
	@status=0; $(call path_stages,$(STAGES_DIR)/bad_input/$(1).rpt,$(3)) \
	  > $(STAGES_DIR)/bad_input/$(1).log 2>&1 || status=$$?; \
	  grep '^path stages: FAIL' $(STAGES_DIR)/bad_input/$(1).log || true; \
	  if [ $$status -eq 1 ] && grep -qE '$(2)' $(STAGES_DIR)/bad_input/$(1).log \
	      && [ ! -e $(STAGES_DIR)/bad_input/$(1).rpt ]; then \
	    echo "path stages failed on the bad input $(1), as it must"; \
	  else echo "path stages gave exit $$status on the bad input $(1), where 1 was due"; exit 1; fi
endef

# Bad inputs: a sort pattern that names no instance of the netlist, and the
# parasitics without their first net, which is the clock's.
path-stages-fails: | build-folder
	@mkdir -p $(STAGES_DIR)/bad_input
	$(call path_stages_bad,sort_pattern,^path stages: FAIL sort: pattern sort \(u_sort\.\*\) matches no register,STAGES_PATTERNS="sort u_sort.*")
	@awk '/^\*D_NET/ && !done { skip = 1 } !skip { print } skip && /^\*END/ { skip = 0; done = 1 }' \
	  $(STAGES_SPEF) > $(STAGES_DIR)/bad_input/one_net_less.spef
	$(call path_stages_bad,one_net_less,^path stages: FAIL 1 loaded drivers have no parasitics,STAGES_SPEF=$(STAGES_DIR)/bad_input/one_net_less.spef)
	@rm -f $(STAGES_DIR)/bad_input/one_net_less.spef

# -----------------------------------------------------------------------------
# Hold from the scan inputs
# -----------------------------------------------------------------------------

HOLD_DIR   ?= build/hold
HOLD_SPEF  ?= $(LAYOUT_DIR)/6_final.spef
HOLD_PORTS ?= scan_in*

# $(1) report, $(2) more settings
port_hold = HOLD_NETLIST=$(LAYOUT_DIR)/6_final.v HOLD_SPEF=$(HOLD_SPEF) HOLD_SDC=$(SDC_FUNC) \
  HOLD_PORTS="$(HOLD_PORTS)" HOLD_REPORT=$(1) $(2) sta -no_init -exit flow/port_hold.tcl

.PHONY: port-hold port-hold-fails

port-hold: | build-folder
	@mkdir -p $(HOLD_DIR)
	@$(call port_hold,$(HOLD_DIR)/port_hold.rpt) > $(HOLD_DIR)/port_hold.log 2>&1 \
	  || { grep -v '^Warning' $(HOLD_DIR)/port_hold.log | tail -n 20; exit 1; }
	@grep '^port hold: ' $(HOLD_DIR)/port_hold.log

# A port pattern that names no port must fail.
port-hold-fails: | build-folder
	@mkdir -p $(HOLD_DIR)/bad_input
	@status=0; $(call port_hold,$(HOLD_DIR)/bad_input/no_port.rpt,HOLD_PORTS=scan_input*) \
	  > $(HOLD_DIR)/bad_input/no_port.log 2>&1 || status=$$?; \
	  if [ $$status -eq 1 ] && grep -q '^port hold: FAIL ports scan_input\* match nothing' $(HOLD_DIR)/bad_input/no_port.log; then \
	    echo "port hold failed on a pattern that names no port, as it must"; \
	  else echo "port hold gave exit $$status on a pattern that names no port, where 1 was due"; exit 1; fi

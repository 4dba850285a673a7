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

export LAYOUT_DIR NETLIST NETLIST_RECORD SDC_FUNC PLATFORM_DIR THREADS

LAYOUT_SCRIPTS := flow/common.tcl flow/settings.tcl

.PHONY: floorplan pdn place layout_picture floorplan_check floorplan_check_fails

floorplan: $(LAYOUT_DIR)/1_floorplan.odb
pdn:       $(LAYOUT_DIR)/2_pdn.odb
place:     $(LAYOUT_DIR)/3_place.odb

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

# Synthesis writes its record with the netlist.
$(NETLIST_RECORD): $(NETLIST) ;

$(LAYOUT_DIR)/1_floorplan.odb: flow/floorplan.tcl $(LAYOUT_SCRIPTS) $(NETLIST) $(NETLIST_RECORD) $(SDC_FUNC)
	@mkdir -p $(LAYOUT_DIR)
	$(PNR_CMD) flow/floorplan.tcl 2>&1 | tee $(LAYOUT_DIR)/1_floorplan.log; test $${PIPESTATUS[0]} -eq 0

$(LAYOUT_DIR)/2_pdn.odb: flow/pdn.tcl $(LAYOUT_SCRIPTS) $(LAYOUT_DIR)/1_floorplan.odb
	$(PNR_CMD) flow/pdn.tcl 2>&1 | tee $(LAYOUT_DIR)/2_pdn.log; test $${PIPESTATUS[0]} -eq 0

$(LAYOUT_DIR)/3_place.odb: flow/place.tcl $(LAYOUT_SCRIPTS) $(LAYOUT_DIR)/2_pdn.odb
	$(PNR_CMD) flow/place.tcl 2>&1 | tee $(LAYOUT_DIR)/3_place.log; test $${PIPESTATUS[0]} -eq 0

# -----------------------------------------------------------------------------
# Picture and floorplan check
# -----------------------------------------------------------------------------

layout_picture: $(LAYOUT_DIR)/3_place.odb flow/picture.tcl
	LAYOUT_DEF=$(LAYOUT_DIR)/3_place.def LAYOUT_PICTURE=$(LAYOUT_PICTURE) \
	  QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -exit flow/picture.tcl

floorplan_check: $(LAYOUT_DIR)/3_place.odb
	CHECK_DEF=$(LAYOUT_DIR)/3_place.def $(CHECK_TOOL) -exit checks/floorplan_check.tcl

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

$(LAYOUT_DIR)/4_cts.odb: flow/cts.tcl $(CTS_HOOK) $(LAYOUT_SCRIPTS) $(LAYOUT_DIR)/3_place.odb
	$(PNR_CMD) flow/cts.tcl 2>&1 | tee $(LAYOUT_DIR)/4_cts.log; test $${PIPESTATUS[0]} -eq 0

$(LAYOUT_DIR)/5_1_grt.odb: flow/grt.tcl $(LAYOUT_SCRIPTS) $(LAYOUT_DIR)/4_cts.odb
	$(PNR_CMD) flow/grt.tcl 2>&1 | tee $(LAYOUT_DIR)/5_1_grt.log; test $${PIPESTATUS[0]} -eq 0

$(LAYOUT_DIR)/5_2_route.odb: flow/route.tcl $(LAYOUT_SCRIPTS) $(LAYOUT_DIR)/5_1_grt.odb
	$(PNR_CMD) flow/route.tcl 2>&1 | tee $(LAYOUT_DIR)/5_2_route.log; test $${PIPESTATUS[0]} -eq 0

$(LAYOUT_DIR)/6_final.gds: flow/final.tcl flow/stream_gds.py $(LAYOUT_SCRIPTS) $(LAYOUT_DIR)/5_2_route.odb
	$(PNR_CMD) flow/final.tcl 2>&1 | tee $(LAYOUT_DIR)/6_final.log; test $${PIPESTATUS[0]} -eq 0

$(LAYOUT_DIR)/6_final.def: $(LAYOUT_DIR)/6_final.gds ;

# The picture is cut to 64 colours, which keeps it near 100 kB.
routed_picture: $(LAYOUT_DIR)/6_final.def flow/picture.tcl
	LAYOUT_DEF=$(LAYOUT_DIR)/6_final.def LAYOUT_PICTURE=$(ROUTED_PICTURE) \
	  QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -exit flow/picture.tcl
	convert $(ROUTED_PICTURE) -resize 75% -colors 64 PNG8:$(ROUTED_PICTURE)

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

VIEWS_DIR   ?= $(LAYOUT_DIR)/views
VIEWS_SDC   ?= constraints/views.sdc
VIEW_INPUTS := flow/views.tcl $(VIEWS_SDC) $(LAYOUT_SCRIPTS) \
               $(LAYOUT_DIR)/6_final.odb $(LAYOUT_DIR)/6_final.spef

.PHONY: views

views: $(VIEWS_DIR)/kmb.lef $(VIEWS_DIR)/kmb_SS.lib $(VIEWS_DIR)/kmb_TT.lib $(VIEWS_DIR)/kmb_FF.lib

# One session for each corner, because with several corners loaded every
# timing model gets the slow clock-to-output.
view_session = mkdir -p $(VIEWS_DIR); \
  VIEW_CORNER=$(1) VIEWS_SDC=$(VIEWS_SDC) $(PNR_CMD) flow/views.tcl 2>&1 | tee $(VIEWS_DIR)/kmb_$(1).log; \
  test $${PIPESTATUS[0]} -eq 0

# The SS session writes the abstract too.
$(VIEWS_DIR)/kmb.lef $(VIEWS_DIR)/kmb_SS.lib &: $(VIEW_INPUTS)
	$(call view_session,SS)

$(VIEWS_DIR)/kmb_TT.lib $(VIEWS_DIR)/kmb_FF.lib: $(VIEWS_DIR)/kmb_%.lib: $(VIEW_INPUTS)
	$(call view_session,$*)

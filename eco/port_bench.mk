# =============================================================================
# port_bench.mk  Input rate and busy runs on every mended revision
# =============================================================================

# The two runs of the locked bench that eco/b1_port_tb.patch adds run in the
# simulator on the sources of B1 and of every revision built from them, at
# the revision's own clock period, with its SRAM model and the kit's cell
# models. A run passes when its last verdict is BENCH PASS and it printed no
# BENCH FAIL.
PORT_BENCH     := build/port_bench
PORT_REVISIONS := b1 c0 d0 e0 f0 f1 g0
PORT_RUNS      := port_rate busy_rotate
PORT_CELLS      = $(CELL_MODEL_DIR)/primitives.v $(CELL_MODEL_DIR)/cells_R.v

# sources, design file and SRAM model of each revision
PORT_SRC_b1    = $(B1_SRC)
PORT_SRC_c0    = $(c0_SRC)
PORT_SRC_d0    = $(d0_SRC)
PORT_SRC_e0    = $(e0_SRC)
PORT_SRC_f0    = $(f0_SRC)
PORT_SRC_f1    = $(F1_SRC)
PORT_SRC_g0    = $(g0_SRC)
PORT_DESIGN_b1 := eco/design_b1.json
PORT_DESIGN_c0 := c0/design_c0.json
PORT_DESIGN_d0 := d0/design_d0.json
PORT_DESIGN_e0 := e0/design_e0.json
PORT_DESIGN_f0 := f0/design_f0.json
PORT_DESIGN_f1 := eco/design_f1.json
PORT_DESIGN_g0 := g0/design_g0.json
$(foreach rev,b1 c0 d0 e0,$(eval PORT_SRAM_$(rev) := eco/fakeram_256x64.sv))
$(foreach rev,f0 f1 g0,$(eval PORT_SRAM_$(rev) := f0/sram_fault_pkg.sv f0/fakeram7_256x34.sv))

# The fault that each run must name on sources without the port mends
PORT_FAULT_port_rate   := s_vox_tready low
PORT_FAULT_busy_rotate := STATUS [0-9a-f]+ read busy 0

# $(1) revision, $(2) folder with rtl/, tb/ and model/, $(3) log folder,
# $(4) run. The run's time in seconds goes beside its log.
define port_run
	@mkdir -p $(3)
	@period=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(PORT_DESIGN_$(1))); \
	begin=$$(date +%s.%N); \
	$(SIM_RUN) kmb_tb $(SIM_ZERO_DELAY) $(PORT_CELLS) $(PORT_SRAM_$(1)) \
	  $(addprefix $(2)/,$(or $($(1)_RTL_FILES),$(RTL))) $(2)/model/kmb_model.sv $(2)/tb/kmb_tb.sv \
	  +test=$(4) +period_ns=$$period > $(3)/$(4).log 2>&1 || true; \
	awk -v begin=$$begin -v end=$$(date +%s.%N) 'BEGIN { printf "%.1f\n", end - begin }' > $(3)/$(4).seconds
endef

.PHONY: port-bench port-bench-fails

port-bench: $(addsuffix -sources,$(PORT_REVISIONS)) $(CELL_MODELS)
	$(foreach rev,$(PORT_REVISIONS),$(foreach run,$(PORT_RUNS),$(call port_run,$(rev),$(PORT_SRC_$(rev)),$(PORT_BENCH)/$(rev)/mended,$(run))$(newline)))
	@status=0; for rev in $(PORT_REVISIONS); do for run in $(PORT_RUNS); do \
	  log=$(PORT_BENCH)/$$rev/mended/$$run.log; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1 || true); \
	  echo "$$rev $$run: $${verdict:-no verdict} ($$(cat $(PORT_BENCH)/$$rev/mended/$$run.seconds) s)"; \
	  if [ "$$verdict" != "BENCH PASS" ] || grep -q '^BENCH FAIL' $$log; then status=1; fi; \
	done; done; exit $$status

# $(1) revision: its sources copied with the port mends taken out again
define port_unmend
	@rm -rf $(PORT_BENCH)/$(1)/unmended && mkdir -p $(PORT_BENCH)/$(1)/unmended/src
	@cp -r $(PORT_SRC_$(1))/rtl $(PORT_SRC_$(1))/tb $(PORT_SRC_$(1))/model $(PORT_BENCH)/$(1)/unmended/src/
	@patch -p1 --quiet --reverse --no-backup-if-mismatch -d $(PORT_BENCH)/$(1)/unmended/src < eco/b1_port_rtl.patch
	@! diff -rq $(PORT_SRC_$(1))/rtl $(PORT_BENCH)/$(1)/unmended/src/rtl > /dev/null || \
	  { echo "$(1): the port mends were not taken out"; exit 1; }
endef

# Both runs must end in BENCH FAIL on each copy, and the first failure of
# each must name its fault.
port-bench-fails: $(addsuffix -sources,$(PORT_REVISIONS)) $(CELL_MODELS)
	$(foreach rev,$(PORT_REVISIONS),$(call port_unmend,$(rev))$(newline))
	$(foreach rev,$(PORT_REVISIONS),$(foreach run,$(PORT_RUNS),$(call port_run,$(rev),$(PORT_BENCH)/$(rev)/unmended/src,$(PORT_BENCH)/$(rev)/unmended,$(run))$(newline)))
	@status=0; for rev in $(PORT_REVISIONS); do \
	  $(foreach run,$(PORT_RUNS),log=$(PORT_BENCH)/$$rev/unmended/$(run).log; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1 || true); \
	  first=$$(grep -m1 '^BENCH FAIL' $$log || true); \
	  if [ "$${verdict#BENCH FAIL}" = "$$verdict" ] || grep -q '^BENCH PASS' $$log; then \
	    echo "$$rev $(run): $${verdict:-no verdict} without the port mends, where it must fail"; status=1; \
	  elif ! echo "$$first" | grep -qE ': $(PORT_FAULT_$(run))'; then \
	    echo "$$rev $(run): failed otherwise than expected, log in $$log"; status=1; \
	  else \
	    echo "$$rev $(run) ($$(cat $(PORT_BENCH)/$$rev/unmended/$(run).seconds) s): $$first"; \
	  fi;) \
	done; exit $$status

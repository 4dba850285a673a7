# =============================================================================
# records.mk  Worst paths, power, gate duty, hold causes and channel mouths
# =============================================================================

SIGNOFF_NAME  ?= kmb
PATHS_SCRIPT  := flow/signoff_paths.py
PATHS_BAD_DIR ?= build/paths/bad

# The files of a sign-off folder that the excerpt reads.
PATHS_INPUTS  := report.json layout/export.log timing/*/*/setup.rpt timing/*/*/hold.rpt

.PHONY: signoff-paths signoff-paths-fails power-d0-record power-e0-record power-f0-record power-by-unit-fails

# -----------------------------------------------------------------------------
# Worst paths
# -----------------------------------------------------------------------------

# The Makefile sets SIGNOFF_OUT after this file is read, so only recipes use it.
signoff-paths:
	python3 $(PATHS_SCRIPT) $(SIGNOFF_OUT)/$(SIGNOFF_NAME) -o $(SIGNOFF_OUT)/$(SIGNOFF_NAME)/paths.rst

# -----------------------------------------------------------------------------
# Bad inputs
# -----------------------------------------------------------------------------

# Each bad input is a fresh copy of the reports with one edit: the worst
# slack of func at SS raised by 10 ps, the arrival line of the first hold path
# at FF cut, or a slack figure of report.json raised by 10 ps or dropped. The
# edits are held in variables because they contain commas.
PATHS_RAISE_SLACK  := python3 -c 'import re, sys; path = sys.argv[1]; text = open(path).read(); \
                        worst = min(re.finditer(r"-?\d+\.\d+(?=\s+slack \()", text), key=lambda match: float(match.group())); \
                        open(path, "w").write(text[:worst.start()] + "%.4f" % (float(worst.group()) + 0.01) + text[worst.end():])' \
                        timing/func/SS/setup.rpt
PATHS_CUT_BLOCK    := sed -i '0,/data arrival time/{//d}' timing/func/FF/hold.rpt
PATHS_RAISE_FIGURE := python3 -c 'import json; report = json.load(open("report.json")); figures = report["figures"]; \
                        figures["setup_slack_shift_SS_ns"] = round(figures["setup_slack_shift_SS_ns"] + 0.01, 6); \
                        json.dump(report, open("report.json", "w"))'
PATHS_DROP_FIGURE  := python3 -c 'import json; report = json.load(open("report.json")); \
                        del report["figures"]["hold_slack_shift_FF_ns"]; json.dump(report, open("report.json", "w"))'

# $(1) case
define paths_copy
	@rm -rf $(PATHS_BAD_DIR)/$(1) && mkdir -p $(PATHS_BAD_DIR)/$(1)
	@cd $(SIGNOFF_OUT)/$(SIGNOFF_NAME) && tar -cf - $(PATHS_INPUTS) | tar -C $(abspath $(PATHS_BAD_DIR)/$(1)) -xf -
endef

# $(1) case, $(2) edit in the copy, $(3) words that the failure must give
define paths_bad_input
	$(call paths_copy,$(1))
	@cd $(PATHS_BAD_DIR)/$(1) && $(2)
	@status=0; python3 $(PATHS_SCRIPT) $(PATHS_BAD_DIR)/$(1) -o $(PATHS_BAD_DIR)/$(1)/paths.rst \
	    > $(PATHS_BAD_DIR)/$(1).log 2>&1 || status=$$?; \
	  sed 's/^/  /' $(PATHS_BAD_DIR)/$(1).log; \
	  if [ $$status -eq 1 ] && grep -qF '$(3)' $(PATHS_BAD_DIR)/$(1).log; then \
	    echo "$(1): failed, as it must"; \
	  else \
	    echo "$(1): exit $$status without '$(3)', where a failure was due"; exit 1; \
	  fi
endef

# The unchanged copy must pass, so that each failure below comes from its edit.
signoff-paths-fails: | build-folder
	$(call paths_copy,unchanged)
	@python3 $(PATHS_SCRIPT) $(PATHS_BAD_DIR)/unchanged -o $(PATHS_BAD_DIR)/unchanged/paths.rst \
	    > $(PATHS_BAD_DIR)/unchanged.log 2>&1 \
	  || { sed 's/^/  /' $(PATHS_BAD_DIR)/unchanged.log; echo "unchanged: the copy failed"; exit 1; }
	@echo "unchanged: passed"
	$(call paths_bad_input,setup_removed,rm timing/func/SS/setup.rpt,no report)
	$(call paths_bad_input,slack_edited,$(PATHS_RAISE_SLACK),is not the difference)
	$(call paths_bad_input,block_cut,$(PATHS_CUT_BLOCK),cannot parse)
	$(call paths_bad_input,figure_edited,$(PATHS_RAISE_FIGURE),disagrees with report.json)
	$(call paths_bad_input,figure_removed,$(PATHS_DROP_FIGURE),has no figure)

# -----------------------------------------------------------------------------
# Power by unit
# -----------------------------------------------------------------------------

POWER_SCRIPT   := flow/power_by_unit.py
POWER_TSV      ?= build/signoff/kmb_d0/power/instances.tsv
POWER_D0_UNITS ?= runs/power_d0_units.rst
POWER_BAD_DIR  ?= build/power/bad

# The report of the same run sits one folder above the table. An empty
# POWER_REPORT leaves the comparison out.
POWER_REPORT   ?= $(dir $(patsubst %/,%,$(dir $(POWER_TSV))))report.json

power-d0-record:
	python3 $(POWER_SCRIPT) $(POWER_TSV) $(if $(POWER_REPORT),--report $(POWER_REPORT)) \
	  --title "Power of D0 by Unit" -o $(POWER_D0_UNITS)

# E0's tables from its own sign-off folder
POWER_E0_DIR   ?= $(SIGNOFF_OUT)/kmb_e0
POWER_E0_UNITS ?= runs/power_e0_units.rst

power-e0-record:
	python3 $(POWER_SCRIPT) $(POWER_E0_DIR)/power/instances.tsv --report $(POWER_E0_DIR)/report.json \
	  --title "Power of E0 by Unit" -o $(POWER_E0_UNITS)

# F0's tables from its own sign-off folder
POWER_F0_DIR   ?= $(SIGNOFF_OUT)/kmb_f0
POWER_F0_UNITS ?= runs/power_f0_units.rst

power-f0-record:
	python3 $(POWER_SCRIPT) $(POWER_F0_DIR)/power/instances.tsv --report $(POWER_F0_DIR)/report.json \
	  --title "Power of F0 by Unit" -o $(POWER_F0_UNITS)

# Each bad input is a copy of the table with one edit: the leakage_w column
# cut, the total_w title renamed, the last field of one line cut, or one
# power figure replaced by text.
POWER_CUT_COLUMN   := cut -f1-4,6 instances.tsv > cut.tsv && mv cut.tsv instances.tsv
POWER_RENAME_TITLE := sed -i '1s/\ttotal_w$$/\ttotal_mw/' instances.tsv
POWER_CUT_LINE     := sed -i '2000s/\t[^\t]*$$//' instances.tsv
POWER_TEXT_FIGURE  := sed -i '3000s/\t[^\t]*$$/\tn.a./' instances.tsv

# $(1) case
define power_copy
	@rm -rf $(POWER_BAD_DIR)/$(1) && mkdir -p $(POWER_BAD_DIR)/$(1)
	@cp $(POWER_TSV) $(POWER_BAD_DIR)/$(1)/instances.tsv
endef

# $(1) case, $(2) edit in the copy, $(3) words that the failure must give
define power_bad_input
	$(call power_copy,$(1))
	@cd $(POWER_BAD_DIR)/$(1) && $(2)
	@status=0; python3 $(POWER_SCRIPT) $(POWER_BAD_DIR)/$(1)/instances.tsv -o $(POWER_BAD_DIR)/$(1)/units.rst \
	    > $(POWER_BAD_DIR)/$(1).log 2>&1 || status=$$?; \
	  sed 's/^/  /' $(POWER_BAD_DIR)/$(1).log; \
	  if [ $$status -eq 1 ] && grep -qF '$(3)' $(POWER_BAD_DIR)/$(1).log && [ ! -e $(POWER_BAD_DIR)/$(1)/units.rst ]; then \
	    echo "$(1): failed, as it must"; \
	  else \
	    echo "$(1): exit $$status without '$(3)', where a failure was due"; exit 1; \
	  fi
endef

# The unchanged copy must pass, so that each failure below comes from its edit.
power-by-unit-fails: | build-folder
	$(call power_copy,unchanged)
	@python3 $(POWER_SCRIPT) $(POWER_BAD_DIR)/unchanged/instances.tsv -o $(POWER_BAD_DIR)/unchanged/units.rst \
	    > $(POWER_BAD_DIR)/unchanged.log 2>&1 \
	  || { sed 's/^/  /' $(POWER_BAD_DIR)/unchanged.log; echo "unchanged: the copy failed"; exit 1; }
	@echo "unchanged: passed"
	$(call power_bad_input,column_missing,$(POWER_CUT_COLUMN),has no column leakage_w)
	$(call power_bad_input,column_renamed,$(POWER_RENAME_TITLE),has no column total_w)
	$(call power_bad_input,line_cut,$(POWER_CUT_LINE),cannot parse the line)
	$(call power_bad_input,figure_text,$(POWER_TEXT_FIGURE),cannot parse total_w)

# -----------------------------------------------------------------------------
# SRAM gate duty by role
# -----------------------------------------------------------------------------

DUTY_SCRIPT  := flow/sram_gate_duty.py
DUTY_RUN     ?= $(SIGNOFF_OUT)/kmb_e0
DUTY_DIR     ?= build/duty
DUTY_BAD_DIR ?= $(DUTY_DIR)/bad
DUTY_INPUTS  := activity/activity.tcl layout/final.v

.PHONY: sram-gate-duty sram-gate-duty-fails
sram-gate-duty: | build-folder
	@mkdir -p $(DUTY_DIR)
	python3 $(DUTY_SCRIPT) $(DUTY_RUN) -o $(DUTY_DIR)/$(notdir $(DUTY_RUN)).txt

# Each bad input is a copy of the run's activity and netlist with one edit:
# the activity removed, a line cut, an SRAM's ce_in left out, a share high
# above 1, or the first SRAM gate made a buffer so that its SRAM's clock
# meets no gate.
DUTY_CUT_LINE    := sed -i '0,/u_ram\.we_in)/{/u_ram\.we_in)/s/ [0-9.e+]*}$$//}' activity/activity.tcl
DUTY_DROP_PIN    := sed -i '0,/u_ram\.ce_in)/{/u_ram\.ce_in)/d}' activity/activity.tcl
DUTY_RAISE_SHARE := sed -i '0,/u_ram\.clk)/{/u_ram\.clk)/s/ [0-9.e+]*}$$/ 1.5}/}' activity/activity.tcl
DUTY_NO_GATE     := sed -i '0,/^ *ICG[A-Za-z0-9_]* .*u_gate/s/^\( *\)ICG[A-Za-z0-9_]* /\1BUFx12_ASAP7_75t_R /' layout/final.v

# $(1) case
define duty_copy
	@rm -rf $(DUTY_BAD_DIR)/$(1) && mkdir -p $(DUTY_BAD_DIR)/$(1)
	@cd $(DUTY_RUN) && tar -cf - $(DUTY_INPUTS) | tar -C $(abspath $(DUTY_BAD_DIR)/$(1)) -xf -
endef

# $(1) case, $(2) edit in the copy, $(3) words that the failure must give
define duty_bad_input
	$(call duty_copy,$(1))
	@cd $(DUTY_BAD_DIR)/$(1) && $(2)
	@! cmp -s $(DUTY_RUN)/activity/activity.tcl $(DUTY_BAD_DIR)/$(1)/activity/activity.tcl \
	  || ! cmp -s $(DUTY_RUN)/layout/final.v $(DUTY_BAD_DIR)/$(1)/layout/final.v \
	  || { echo "$(1): the edit changed nothing"; exit 1; }
	@status=0; python3 $(DUTY_SCRIPT) $(DUTY_BAD_DIR)/$(1) -o $(DUTY_BAD_DIR)/$(1).txt \
	    > $(DUTY_BAD_DIR)/$(1).log 2>&1 || status=$$?; \
	  sed 's/^/  /' $(DUTY_BAD_DIR)/$(1).log | tail -n 2; \
	  if [ $$status -eq 1 ] && grep -qF '$(3)' $(DUTY_BAD_DIR)/$(1).log && [ ! -e $(DUTY_BAD_DIR)/$(1).txt ]; then \
	    echo "$(1): failed, as it must"; \
	  else \
	    echo "$(1): exit $$status without '$(3)', where a failure was due"; exit 1; \
	  fi
endef

# The unchanged copy must pass, so that each failure below comes from its edit.
sram-gate-duty-fails: | build-folder
	$(call duty_copy,unchanged)
	@python3 $(DUTY_SCRIPT) $(DUTY_BAD_DIR)/unchanged -o $(DUTY_BAD_DIR)/unchanged.txt \
	    > $(DUTY_BAD_DIR)/unchanged.log 2>&1 \
	  || { sed 's/^/  /' $(DUTY_BAD_DIR)/unchanged.log; echo "unchanged: the copy failed"; exit 1; }
	@echo "unchanged: passed"
	@rm -rf $(DUTY_BAD_DIR)/activity_missing && mkdir -p $(DUTY_BAD_DIR)/activity_missing/layout
	@cp $(DUTY_RUN)/layout/final.v $(DUTY_BAD_DIR)/activity_missing/layout/
	@status=0; python3 $(DUTY_SCRIPT) $(DUTY_BAD_DIR)/activity_missing > $(DUTY_BAD_DIR)/activity_missing.log 2>&1 \
	  || status=$$?; sed 's/^/  /' $(DUTY_BAD_DIR)/activity_missing.log; \
	  if [ $$status -eq 1 ] && grep -qF 'cannot read' $(DUTY_BAD_DIR)/activity_missing.log; then \
	    echo "activity_missing: failed, as it must"; \
	  else echo "activity_missing: exit $$status without 'cannot read', where a failure was due"; exit 1; fi
	$(call duty_bad_input,line_cut,$(DUTY_CUT_LINE),cannot parse the line)
	$(call duty_bad_input,pin_dropped,$(DUTY_DROP_PIN),the activity has no pin)
	$(call duty_bad_input,share_raised,$(DUTY_RAISE_SHARE),out of range)
	$(call duty_bad_input,gate_removed,$(DUTY_NO_GATE),is reached through no clock gate)

# -----------------------------------------------------------------------------
# Hold violators by cause
# -----------------------------------------------------------------------------

HOLD_REV    ?= e0
HOLD_STAGES ?= cts grt
HOLD_CAUSES ?= build/hold_causes

# A stage's own script runs as a scratch copy that stops at its hold repair,
# with flow/hold_causes.tcl sourced once the tree or the global route is
# built and again after the setup repair. The copy writes nothing into the
# layout folder, whose databases must already be there.
# $(1) stage script, $(2) scratch copy
define hold_scratch
	python3 -c 'import sys; source, target, flow = sys.argv[1:]; \
	  lines = open(source).read().replace("[file dirname [info script]]", flow).split("\n"); \
	  built = [n for n, line in enumerate(lines) if line.startswith("report_corner_slack ") and line.endswith(" before repair\"")]; \
	  hold = [n for n, line in enumerate(lines) if line.startswith("repair_timing -hold")]; \
	  len(built) == 1 and len(hold) == 1 and built[0] < hold[0] or sys.exit("hold causes: FAIL %s has %d lines that report before repair and %d hold repairs, where one of each was due" % (source, len(built), len(hold))); \
	  point = lambda name: ["set hold_causes_point %s" % name, "source %s/hold_causes.tcl" % flow]; \
	  open(target, "w").write("\n".join(lines[:built[0] + 1] + point("built") + lines[built[0] + 1:hold[0]] + point("setup_repaired") + ["exit", ""]))' \
	  $(1) $(2) $(abspath flow)
endef

.PHONY: hold-causes hold-causes-fails
hold-causes: | build-folder
	@for stage in $(HOLD_STAGES); do \
	  dir=$(HOLD_CAUSES)/$(HOLD_REV)/$$stage; rm -rf $$dir && mkdir -p $$dir; \
	  $(call hold_scratch,flow/$$stage.tcl,$$dir/scratch.tcl) || exit 1; \
	  echo "hold causes of $(HOLD_REV) at the $$stage stage, log in $$dir/scratch.log"; \
	  env $(call rev_layout,$(HOLD_REV)) HOLD_CAUSES_DIR=$$dir $(PNR_CMD) $$dir/scratch.tcl > $$dir/scratch.log 2>&1 \
	    || { grep -E 'FAIL|Error|error' $$dir/scratch.log | head -n 5; exit 1; }; \
	  grep -E '^(hold causes|[a-z]+ before repair): ' $$dir/scratch.log; \
	done

# A stage script without its hold repair cannot be cut, so the scratch copy
# must not be made.
hold-causes-fails: | build-folder
	@dir=$(HOLD_CAUSES)/bad_input; rm -rf $$dir && mkdir -p $$dir; \
	sed 's/^repair_timing -hold/repair_timing -setup/' flow/cts.tcl > $$dir/cts.tcl; \
	! cmp -s flow/cts.tcl $$dir/cts.tcl; \
	status=0; { $(call hold_scratch,$$dir/cts.tcl,$$dir/scratch.tcl); } > $$dir/scratch.log 2>&1 || status=$$?; \
	sed 's/^/  /' $$dir/scratch.log; \
	if [ $$status -eq 1 ] && grep -q '^hold causes: FAIL' $$dir/scratch.log && [ ! -e $$dir/scratch.tcl ]; then \
	  echo "hold causes failed on a stage without its hold repair, as it must"; \
	else echo "hold causes gave exit $$status on a stage without its hold repair, where 1 was due"; exit 1; fi

# -----------------------------------------------------------------------------
# SRAM channel mouths at global route
# -----------------------------------------------------------------------------

MOUTH_SCRIPT  := flow/mouth_congestion.tcl
MOUTH_DIR     ?= build/mouths
MOUTH_BAD_DIR ?= $(MOUTH_DIR)/bad

# A revision's own layout folder, unless MOUTH_LAYOUT names another.
mouth_layout = $(or $(MOUTH_LAYOUT),$($(1)_LAYOUT_DIR))

# $(1) revision, $(2) database, $(3) congestion report, $(4) output
mouth_congestion = env LAYOUT_SETTINGS=$($(1)_SETTINGS) MOUTH_ODB=$(2) MOUTH_CONGESTION=$(3) MOUTH_REPORT=$(4) \
  $(PNR_CMD) $(MOUTH_SCRIPT)

.PHONY: $(call rev_targets,mouth-congestion) $(call rev_targets,mouth-congestion-fails)

# A revision's global route is read as it stands, so that no layout stage is
# rebuilt.
$(call rev_targets,mouth-congestion): %-mouth-congestion: | build-folder
	@mkdir -p $(MOUTH_DIR)
	@$(call mouth_congestion,$*,$(call mouth_layout,$*)/5_1_grt.odb,$(call mouth_layout,$*)/5_1_grt_congestion.rpt,$(MOUTH_DIR)/$*_mouths.txt) \
	    > $(MOUTH_DIR)/$*_mouths.log 2>&1 \
	  || { grep 'FAIL\|Error' $(MOUTH_DIR)/$*_mouths.log | head -n 5; exit 1; }
	@grep '^mouth congestion: ' $(MOUTH_DIR)/$*_mouths.log

# The copy of the report has its first edge moved one gcell east, where the
# database holds no edge over capacity. A report without an edge gets a
# made-up one of 0.57 um in the middle of the band, which the database then
# holds within capacity.
MOUTH_MOVE_EDGE := python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
                     edge = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text); \
                     made_up = "violation type: Horizontal congestion\n\tsrcs: net:made_up\n\tcomment: capacity:1 usage:2 congestion:1\n\tbbox = (91.2000, 61.5600) - (91.7700, 62.1300) on Layer -\n"; \
                     x0, y0, x1, y1 = (float(value) for value in edge.groups()) if edge else (0, 0, 0, 0); \
                     moved = "bbox = (%.4f, %.4f) - (%.4f, %.4f)" % (x1, y0, 2 * x1 - x0, y1); \
                     open(sys.argv[2], "w").write(text[:edge.start()] + moved + text[edge.end():] if edge else text + made_up)'

# $(1) revision, $(2) case, $(3) database, $(4) congestion report, $(5) words that the failure must give
define mouth_bad_input
	@status=0; $(call mouth_congestion,$(1),$(3),$(4),$(MOUTH_BAD_DIR)/$(1)/$(2).txt) > $(MOUTH_BAD_DIR)/$(1)/$(2).log 2>&1 \
	  || status=$$?; \
	  grep '^mouth congestion: FAIL' $(MOUTH_BAD_DIR)/$(1)/$(2).log | sed 's/^/  /'; \
	  if [ $$status -eq 1 ] && grep -qF '$(5)' $(MOUTH_BAD_DIR)/$(1)/$(2).log && [ ! -e $(MOUTH_BAD_DIR)/$(1)/$(2).txt ]; then \
	    echo "$(2): failed, as it must"; \
	  else \
	    echo "$(2): exit $$status without '$(5)', where a failure was due"; exit 1; \
	  fi
endef

$(call rev_targets,mouth-congestion-fails): %-mouth-congestion-fails: | build-folder
	@rm -rf $(MOUTH_BAD_DIR)/$* && mkdir -p $(MOUTH_BAD_DIR)/$*
	$(call mouth_bad_input,$*,report_missing,$(call mouth_layout,$*)/5_1_grt.odb,$(MOUTH_BAD_DIR)/$*/5_1_grt_congestion.rpt,5_1_grt_congestion.rpt is missing)
	$(call mouth_bad_input,$*,database_missing,$(MOUTH_BAD_DIR)/$*/5_1_grt.odb,$(call mouth_layout,$*)/5_1_grt_congestion.rpt,5_1_grt.odb is missing)
	@$(MOUTH_MOVE_EDGE) $(call mouth_layout,$*)/5_1_grt_congestion.rpt $(MOUTH_BAD_DIR)/$*/edge_outside.rpt
	@! cmp -s $(call mouth_layout,$*)/5_1_grt_congestion.rpt $(MOUTH_BAD_DIR)/$*/edge_outside.rpt \
	  || { echo "edge_outside: the edit changed nothing"; exit 1; }
	$(call mouth_bad_input,$*,edge_outside,$(call mouth_layout,$*)/5_1_grt.odb,$(MOUTH_BAD_DIR)/$*/edge_outside.rpt,which the database holds within capacity)

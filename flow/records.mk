# =============================================================================
# records.mk  Worst paths and power tables of sign-off runs
# =============================================================================

SIGNOFF_NAME  ?= kmb
PATHS_SCRIPT  := flow/signoff_paths.py
PATHS_BAD_DIR ?= build/paths/bad

# The files of a sign-off folder that the excerpt reads.
PATHS_INPUTS  := report.json layout/export.log timing/*/*/setup.rpt timing/*/*/hold.rpt

.PHONY: signoff-paths signoff-paths-fails power-d0-record power-e0-record power-by-unit-fails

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

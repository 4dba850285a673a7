# =============================================================================
# Makefile  Synthesis, layout, checks and sign-off of kmb
# =============================================================================

SHELL         := bash
.SHELLFLAGS   := -eu -o pipefail -c
.DEFAULT_GOAL := synth

NUM_CONTEXTS  ?= 24
FLOW_HOME     ?= /opt/orfs/flow

include tools/tools.mk
-include flow/layout.mk
-include checks/checks.mk
-include flow/eco.mk
-include flow/revisions.mk
-include flow/eco_f1.mk
-include flow/records.mk
-include g0/review.mk
-include g0/bench.mk
-include eco/port_bench.mk

# -----------------------------------------------------------------------------
# Sources, libraries and folders
# -----------------------------------------------------------------------------

RTL           := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_SDC     := constraints/func.sdc
SDC_FILES     := constraints/func.sdc constraints/common.sdc /opt/signoff/sdc.tcl

PLATFORM_HOME := $(FLOW_HOME)/platforms/asap7
LIB_HOME      := $(PLATFORM_HOME)/lib/NLDM
LEF_HOME      := $(PLATFORM_HOME)/lef

# The first library sets the units. Flops come from RVT alone, and the SRAM's
# view is the only one it has (typical). A revision may name another SRAM.
SRAM_MASTER   := fakeram_256x64
CELL_LIBS     := $(LIB_HOME)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
                 $(foreach vt,RVT LVT SLVT, \
                   $(LIB_HOME)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                   $(LIB_HOME)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                   $(LIB_HOME)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                   $(LIB_HOME)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)
SRAM_LIB      := $(LIB_HOME)/$(SRAM_MASTER).lib
SYNTH_LIBS    := $(CELL_LIBS) $(SRAM_LIB)

SYNTH_LEFS    := $(LEF_HOME)/asap7_tech_1x_201209.lef \
                 $(LEF_HOME)/asap7sc7p5t_28_R_1x_220121a.lef \
                 $(LEF_HOME)/asap7sc7p5t_28_L_1x_220121a.lef \
                 $(LEF_HOME)/asap7sc7p5t_28_SL_1x_220121a.lef \
                 $(LEF_HOME)/$(SRAM_MASTER).lef

# The layout may size flops into any Vt, and taps carry no logic.
EQ_LIBS       := $(SYNTH_LIBS) \
                 $(foreach vt,LVT SLVT,$(LIB_HOME)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
EQ_IGNORED    := TAPCELL_ASAP7_75t_R

SYNTH_DIR     := build/synth
EQ_DIR        := build/eq
CI_DIR        := build/ci
SIGNOFF_OUT   := build/signoff

# Cells and nets that synthesis must keep: the instantiated clock gates and
# the hooks of release B1.
SYNTH_KEEP_CELLS := u_icg
# The overflow_event net of vox_in is the output of the kept overflow_q, whose
# name it takes in the netlist.
SYNTH_HOOK_CELLS := u_retire/lb_valid_q* u_ring_node/snapshot_overflow_q* \
                    u_ring_node/u_revision_tie_* u_ring_node/u_overflow_flag_tie \
                    u_vox_in/overflow_q*
SYNTH_HOOK_NETS  := status_clear

# The layout flow's last netlist and DEF before routing.
LAYOUT_DIR     ?= build/layout
PLACED_NETLIST ?= $(LAYOUT_DIR)/3_place.v
PLACED_DEF     ?= $(LAYOUT_DIR)/3_place.def

export SYNTH_DIR SYNTH_SDC SYNTH_LIBS SYNTH_LEFS NUM_CONTEXTS
export SYNTH_KEEP_CELLS SYNTH_HOOK_CELLS SYNTH_HOOK_NETS EQ_LIBS
export EQ_IGNORED_CELLS := $(EQ_IGNORED)
export SYNTH_RTL := $(RTL)

# -----------------------------------------------------------------------------
# Records of content
# -----------------------------------------------------------------------------

# One line a file: KIND SHA256 PATH. A later stage compares these checksums
# with the files it reads ("Reading the Netlist", sections 3 to 5).
record = sha256sum $(2) | awk '{ print "$(1)", $$1, $$2 }'

# A stamp is rewritten only when its content changes, so a stage is redone
# when the content of its inputs changes and not when their dates do. The
# new stamp's name holds the number of the make that writes it, so that makes
# side by side can check one stamp at once.
MAKE_ID := $(shell echo $$PPID)

define update_stamp
@if cmp -s $@.$(MAKE_ID) $@; then rm $@.$(MAKE_ID); else mv $@.$(MAKE_ID) $@; fi
endef

.PHONY: FORCE build-folder commands
commands:
	@echo $(firstword $(SYNTH_CMD)) $(firstword $(PNR_CMD)) $(firstword $(SIM_CMD)) $(firstword $(EQ_CMD)) sta signoff sby yosys yices-smt2 patch flock

.SECONDARY:
.DELETE_ON_ERROR:
FORCE:

build-folder:
	@mkdir -p "$$(readlink -f build)"

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

.PHONY: synth
synth: $(SYNTH_DIR)/kmb.v

$(SYNTH_DIR)/inputs.stamp: FORCE | build-folder
	@mkdir -p $(@D)
	@{ $(call record,rtl,$(RTL)); \
	   $(call record,sdc,$(SDC_FILES)); \
	   $(call record,lib,$(SYNTH_LIBS)); \
	   $(call record,lef,$(SYNTH_LEFS)); \
	   $(call record,script,$(SYNTH_SCRIPT)); \
	   echo "setting NUM_CONTEXTS=$(NUM_CONTEXTS) keep=$(SYNTH_KEEP_CELLS) hooks=$(SYNTH_HOOK_CELLS) $(SYNTH_HOOK_NETS)"; \
	 } > $@.$(MAKE_ID)
	$(update_stamp)

$(SYNTH_DIR)/kmb.v: $(SYNTH_DIR)/inputs.stamp
	@echo "synthesis of kmb, NUM_CONTEXTS=$(NUM_CONTEXTS), log in $(SYNTH_DIR)/synth.log"
	@echo "$$(date -u +%T) $(SYNTH_DIR) synthesis" >> $(STAGE_LOG)
	@rm -f $@ $(SYNTH_DIR)/synth.record
	@$(SYNTH_CMD) $(SYNTH_SCRIPT) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	@{ grep -E '^(rtl|sdc|lib|lef) ' $<; $(call record,netlist,$@); } > $(SYNTH_DIR)/synth.record
	@cat $(SYNTH_DIR)/cells_by_unit.txt

# -----------------------------------------------------------------------------
# Constraints on the synthesized netlist
# -----------------------------------------------------------------------------

# Synthesis warns of a constraint that it could not apply; the timer then
# checks each mode for unconstrained endpoints and names that match nothing.
.PHONY: check-sdc
check-sdc: $(SYNTH_DIR)/kmb.v
	@! grep -F '[SDC-' $(SYNTH_DIR)/synth.log
	@for mode in func shift; do \
	  CHECK_MODE=$$mode CHECK_NETLIST=$< CHECK_LIBS="$(SYNTH_LIBS)" \
	    sta -no_init -exit constraints/check_setup.tcl > $(SYNTH_DIR)/check_setup_$$mode.log 2>&1 \
	    || { grep -v '^Warning 1212' $(SYNTH_DIR)/check_setup_$$mode.log | tail -n 30; exit 1; }; \
	  tail -n 2 $(SYNTH_DIR)/check_setup_$$mode.log; \
	done

# The check must fail on constraints that name a port the design lacks.
.PHONY: check-sdc-fails
check-sdc-fails: $(SYNTH_DIR)/kmb.v
	@mkdir -p $(SYNTH_DIR)/bad_sdc
	@cp constraints/func.sdc $(SYNTH_DIR)/bad_sdc/
	@sed 's/get_ports rst_n]/get_ports rst_in]/' constraints/common.sdc > $(SYNTH_DIR)/bad_sdc/common.sdc
	@status=0; CHECK_MODE=func CHECK_SDC=$(SYNTH_DIR)/bad_sdc/func.sdc CHECK_NETLIST=$< CHECK_LIBS="$(SYNTH_LIBS)" \
	    sta -no_init -exit constraints/check_setup.tcl > $(SYNTH_DIR)/bad_sdc/check.log 2>&1 || status=$$?; \
	  grep -A3 '^reading' $(SYNTH_DIR)/bad_sdc/check.log || true; \
	  if [ $$status -eq 1 ]; then echo "check_setup failed on the changed constraints, as it must"; \
	  else echo "check_setup gave exit $$status on the changed constraints, where 1 was due"; exit 1; fi

# -----------------------------------------------------------------------------
# Equivalence of a netlist with the RTL
# -----------------------------------------------------------------------------

.PHONY: eq eq-synth
eq: $(EQ_DIR)/placed/pass
eq-synth: $(EQ_DIR)/synth/pass

$(EQ_DIR)/%/inputs.stamp: FORCE | build-folder
	@mkdir -p $(@D)
	@test -f "$(EQ_NETLIST)" || { echo "no netlist $(EQ_NETLIST)"; exit 1; }
	@{ $(call record,netlist,$(EQ_NETLIST)); \
	   $(call record,rtl,$(RTL)); \
	   $(call record,script,$(EQ_SCRIPT) $(SYNTH_DIR)/synth.record); \
	 } > $@.$(MAKE_ID)
	$(update_stamp)

$(EQ_DIR)/placed/inputs.stamp: EQ_NETLIST = $(PLACED_NETLIST)
$(EQ_DIR)/synth/inputs.stamp: EQ_NETLIST = $(SYNTH_DIR)/kmb.v
$(EQ_DIR)/synth/inputs.stamp: $(SYNTH_DIR)/kmb.v

$(EQ_DIR)/%/pass: $(EQ_DIR)/%/inputs.stamp
	@rm -f $@
	@$(EQ_SCRIPT) $$(awk '$$1 == "netlist" { print $$3 }' $<) $(EQ_DIR)/$*/run
	@cp $< $@

# The check must fail on a netlist with one AND gate turned into an OR gate.
.PHONY: eq-fails
eq-fails: $(SYNTH_DIR)/kmb.v
	@mkdir -p $(EQ_DIR)/bad
	@python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  text, count = re.subn(r"\bAND2x2_ASAP7_75t_R\b", "OR2x2_ASAP7_75t_R", text, count=1); \
	  assert count == 1; open(sys.argv[2], "w").write(text)' $< $(EQ_DIR)/bad/kmb.v
	@status=0; $(EQ_SCRIPT) $(EQ_DIR)/bad/kmb.v $(EQ_DIR)/bad/run || status=$$?; \
	  if [ $$status -eq 1 ]; then echo "equivalence failed on the changed netlist, as it must"; \
	  else echo "equivalence gave exit $$status on the changed netlist, where 1 was due"; exit 1; fi

# -----------------------------------------------------------------------------
# Proofs
# -----------------------------------------------------------------------------

PROOF_DIR := build/proof

.PHONY: proofs proof-vox-in proof-vox-in-fails proof-b1-flag proof-b1-flag-fails proof-bank-arb proof-bank-arb-fails \
        proof-bank-arb-lowest-fails proof-bank-arb-e0 proof-sram-gate proof-sram-gate-fails proof-sram-gate-mutant-fails \
        proof-bank-arb-f0 proof-sram-gate-f0 proof-sram-gate-f0-fails proof-sram-gate-f0-mutant-fails proof-parity-flag proof-parity-flag-fails \
        sram-gate-swap-fails sram-gate-swap-f0-fails sram-clock-wiring-e0 sram-clock-wiring-f0 \
        sram-clock-wiring-e0-fails sram-clock-wiring-f0-fails proof-sort-roles-f0 proof-sort-roles-f0-fails \
        proof-sram-gate-f0-mutant98-fails proof-vox-in-f0-mutant109
proofs: proof-vox-in proof-vox-in-fails proof-b1-flag proof-b1-flag-fails proof-bank-arb proof-bank-arb-fails \
        proof-bank-arb-lowest-fails proof-bank-arb-e0 proof-sram-gate proof-sram-gate-fails proof-sram-gate-mutant-fails \
        proof-bank-arb-f0 proof-sram-gate-f0 proof-sram-gate-f0-fails proof-sram-gate-f0-mutant-fails proof-parity-flag proof-parity-flag-fails \
        sram-gate-swap-fails sram-gate-swap-f0-fails sram-clock-wiring-e0 sram-clock-wiring-f0 \
        sram-clock-wiring-e0-fails sram-clock-wiring-f0-fails proof-sort-roles-f0 proof-sort-roles-f0-fails \
        proof-sram-gate-f0-mutant98-fails proof-vox-in-f0-mutant109

# F0's proofs and the SRAM clock wiring check on release F1's sources, each
# with its failing input, and the proofs that meet F1's surviving mutants
PROOFS_F1 := proof-bank-arb-f1 proof-sram-gate-f1 proof-sram-gate-f1-fails proof-sram-gate-f1-mutant-fails \
             proof-parity-flag-f1 proof-parity-flag-f1-fails sram-clock-wiring-f1 sram-clock-wiring-f1-fails \
             proof-sram-gate-f1-mutant98-fails proof-sort-roles-f1 proof-sort-roles-f1-fails \
             proof-vox-in-f1-mutant109
.PHONY: proofs-f1 $(PROOFS_F1)
proofs-f1: $(PROOFS_F1)

# F0's proofs and the SRAM clock wiring check on revision G0's sources, each
# with its failing input
PROOFS_G0 := proof-bank-arb-g0 proof-sram-gate-g0 proof-sram-gate-g0-fails proof-sram-gate-g0-mutant-fails \
             proof-parity-flag-g0 proof-parity-flag-g0-fails sram-clock-wiring-g0 sram-clock-wiring-g0-fails \
             proof-sram-gate-g0-mutant98-fails proof-bank-arb-g0-mutant27-fails proof-vox-in-g0-mutant109 \
             proof-sort-roles-g0 proof-sort-roles-g0-fails
.PHONY: proofs-g0 $(PROOFS_G0)
proofs-g0: $(PROOFS_G0)

proof-vox-in: | build-folder
	@mkdir -p $(PROOF_DIR)
	cd tb && sby -f vox_in_proof.sby -d $(abspath $(PROOF_DIR))/vox_in

# The proof must fail on a voxel input that stays open after tlast.
proof-vox-in-fails: | build-folder
	@rm -rf $(PROOF_DIR)/vox_in_bad && mkdir -p $(PROOF_DIR)/vox_in_bad/rtl $(PROOF_DIR)/vox_in_bad/tb
	@cp rtl/kmb_pkg.sv $(PROOF_DIR)/vox_in_bad/rtl/
	@cp tb/vox_in_proof.sv tb/vox_in_proof.sby $(PROOF_DIR)/vox_in_bad/tb/
	@sed 's/ & ~closed_next & load_ready;/ \& load_ready;/' rtl/vox_in.sv > $(PROOF_DIR)/vox_in_bad/rtl/vox_in.sv
	@! cmp -s rtl/vox_in.sv $(PROOF_DIR)/vox_in_bad/rtl/vox_in.sv
	@cd $(PROOF_DIR)/vox_in_bad/tb && if sby -f vox_in_proof.sby -d ../run > ../sby.log 2>&1; then \
	  echo "the proof passed on the open voxel input, where it must fail"; exit 1; \
	else grep -m1 -E 'BMC failed|Assert failed|DONE \(FAIL' ../sby.log || { echo "no assertion failed"; exit 1; }; echo "the proof failed on the open voxel input, as it must"; fi

proof-b1-flag: b1-sources
	@mkdir -p $(PROOF_DIR)
	rm -rf $(PROOF_DIR)/b1_flag_*
	cd $(B1_SRC)/tb && sby -f overflow_flag_proof.sby --prefix $(abspath $(PROOF_DIR))/b1_flag prove cover

# The proof must fail on a flag whose clear comes before its set.
proof-b1-flag-fails: b1-sources
	@rm -rf $(PROOF_DIR)/flag_bad_b1 && mkdir -p $(PROOF_DIR)/flag_bad_b1
	@cp -r $(B1_SRC)/rtl $(B1_SRC)/tb $(PROOF_DIR)/flag_bad_b1/
	@python3 -c 'import re, sys; p = sys.argv[1]; t = open(p).read(); \
	  new, n = re.subn(r"end else if \(overflow_event\) begin(\s+overflow_flag_q <= 1.b1;\s+)end else if \(status_clear_q\) begin(\s+overflow_flag_q <= 1.b0;)", \
	    r"end else if (status_clear_q) begin\2\n    end else if (overflow_event) begin\1", t); \
	  assert n == 1, "flag priority not found"; open(p, "w").write(new)' $(PROOF_DIR)/flag_bad_b1/rtl/ring_node.sv
	@cd $(PROOF_DIR)/flag_bad_b1/tb && if sby -f overflow_flag_proof.sby -d ../run prove > ../sby.log 2>&1; then \
	  echo "the proof passed with the clear first, where it must fail"; exit 1; \
	else grep -m1 -E 'BMC failed|Assert failed|DONE \(FAIL' ../sby.log || { echo "no assertion failed"; exit 1; }; echo "the proof failed with the clear first, as it must"; fi

proof-bank-arb: | build-folder
	@rm -rf $(PROOF_DIR)/bank_arb && mkdir -p $(PROOF_DIR)/bank_arb
	cd tb && sby -f bank_arb_proof.sby -d $(abspath $(PROOF_DIR))/bank_arb/prove prove
	cd tb && sby -f bank_arb_proof.sby -d $(abspath $(PROOF_DIR))/bank_arb/cover cover

# The proof must fail on sign-off's mutant 6, bit 0 of bank 2's round-robin
# mask held at 0 in the subtraction that picks the first context after the
# last grant.
proof-bank-arb-fails: | build-folder
	@rm -rf $(PROOF_DIR)/bank_arb_bad && mkdir -p $(PROOF_DIR)/bank_arb_bad/rtl $(PROOF_DIR)/bank_arb_bad/tb
	@cp rtl/kmb_pkg.sv rtl/sram_256x64.sv $(PROOF_DIR)/bank_arb_bad/rtl/
	@cp tb/bank_arb_proof.sv tb/bank_arb_proof.sby $(PROOF_DIR)/bank_arb_bad/tb/
	@sed "s/~(eligible_after - 1.b1)/~(((BANK == 2) ? {eligible_after[NUM_CONTEXTS-1:1], 1'b0} : eligible_after) - 1'b1)/" \
	  rtl/bank_slice.sv > $(PROOF_DIR)/bank_arb_bad/rtl/bank_slice.sv
	@test "$$(diff rtl/bank_slice.sv $(PROOF_DIR)/bank_arb_bad/rtl/bank_slice.sv | grep -c '^> .*BANK == 2')" = 1 || \
	  { echo "the mask subtraction was not found"; exit 1; }
	@cd $(PROOF_DIR)/bank_arb_bad/tb && if sby -f bank_arb_proof.sby -d ../run prove > ../sby.log 2>&1; then \
	  echo "the proof passed on mutant 6, where it must fail"; exit 1; \
	else grep -m1 'Assert failed' ../sby.log || { echo "no assertion failed"; exit 1; }; echo "the proof failed on mutant 6, as it must"; fi

# The waiting bound (b) must fail on an arbiter that always grants the lowest
# context. Such an arbiter breaks the induction aids first, so they are left
# out, and a bounded check runs past the bound.
BANK_ARB_LOWEST := $(PROOF_DIR)/bank_arb_lowest

proof-bank-arb-lowest-fails: | build-folder
	@rm -rf $(BANK_ARB_LOWEST) && mkdir -p $(BANK_ARB_LOWEST)/rtl $(BANK_ARB_LOWEST)/tb
	@cp rtl/kmb_pkg.sv rtl/sram_256x64.sv $(BANK_ARB_LOWEST)/rtl/
	@sed "s/grant = (eligible_after != '0) ? first_after : first_any;/grant = first_any;/" \
	  rtl/bank_slice.sv > $(BANK_ARB_LOWEST)/rtl/bank_slice.sv
	@! cmp -s rtl/bank_slice.sv $(BANK_ARB_LOWEST)/rtl/bank_slice.sv
	@python3 -c 'import sys; text = open(sys.argv[1]).read(); \
	  start = text.index("  // Induction aids."); end = text.index("endmodule", start); \
	  open(sys.argv[2], "w").write(text[:start] + text[end:])' tb/bank_arb_proof.sv $(BANK_ARB_LOWEST)/tb/bank_arb_proof.sv
	@sed -e 's/^prove: mode prove/prove: mode bmc/' -e 's/^prove: depth 4/prove: depth 52/' \
	  tb/bank_arb_proof.sby > $(BANK_ARB_LOWEST)/tb/bank_arb_proof.sby
	@grep -q '^prove: depth 52' $(BANK_ARB_LOWEST)/tb/bank_arb_proof.sby
	@line=$$(grep -n 'assert (grant\[c\]);' $(BANK_ARB_LOWEST)/tb/bank_arb_proof.sv | cut -d: -f1); \
	test -n "$$line" || { echo "assertion (b) not found"; exit 1; }; \
	cd $(BANK_ARB_LOWEST)/tb && if sby -f bank_arb_proof.sby -d ../run prove > ../sby.log 2>&1; then \
	  echo "the proof passed on the lowest-first arbiter, where it must fail"; exit 1; \
	else grep -m1 "Assert failed.*bank_arb_proof.sv:$$line\." ../sby.log || { echo "assertion (b) did not fail"; exit 1; }; \
	  echo "assertion (b) failed on the lowest-first arbiter, as it must"; fi

# E0's bank slice under the arbiter proof as it stands
proof-bank-arb-e0: e0-sources
	@rm -rf $(PROOF_DIR)/bank_arb_e0 && mkdir -p $(PROOF_DIR)/bank_arb_e0
	cd $(e0_SRC)/tb && sby -f bank_arb_proof.sby -d $(abspath $(PROOF_DIR))/bank_arb_e0/prove prove
	cd $(e0_SRC)/tb && sby -f bank_arb_proof.sby -d $(abspath $(PROOF_DIR))/bank_arb_e0/cover cover

# E0's SRAM clock enables, on a copy of its sources
SRAM_GATE := $(PROOF_DIR)/sram_gate

proof-sram-gate: e0-sources
	@rm -rf $(SRAM_GATE) && mkdir -p $(SRAM_GATE)/tb
	@cp -r $(e0_SRC)/rtl $(SRAM_GATE)/
	@cp e0/sram_gate_proof.sv e0/sram_gate_proof.sby $(SRAM_GATE)/tb/
	cd $(SRAM_GATE)/tb && sby -f sram_gate_proof.sby --prefix ../run prove cover

# The proof must fail on a searched set's enable without the claim.
proof-sram-gate-fails: e0-sources
	@rm -rf $(SRAM_GATE)_bad && mkdir -p $(SRAM_GATE)_bad/tb
	@cp -r $(e0_SRC)/rtl $(SRAM_GATE)_bad/
	@cp e0/sram_gate_proof.sv e0/sram_gate_proof.sby $(SRAM_GATE)_bad/tb/
	@sed -i "s/assign search_request = claim_here || (req_valid != '0);/assign search_request = (req_valid != '0);/" \
	  $(SRAM_GATE)_bad/rtl/bank_slice.sv
	@! cmp -s $(e0_SRC)/rtl/bank_slice.sv $(SRAM_GATE)_bad/rtl/bank_slice.sv
	@cd $(SRAM_GATE)_bad/tb && if sby -f sram_gate_proof.sby -d ../run prove > ../sby.log 2>&1; then \
	  echo "the proof passed on the enable without the claim, where it must fail"; exit 1; \
	else grep -m1 'Assert failed' ../sby.log || { echo "no assertion failed"; exit 1; }; \
	  echo "the proof failed on the enable without the claim, as it must"; fi

# Rule (b) must fail on E0's mutant 5, which the bench cannot see: bit 1 of
# the sort's read set stuck at 0 where set 0's enable compares it, so that set
# 0 also runs while set 2 is read.
proof-sram-gate-mutant-fails: e0-sources
	@rm -rf $(SRAM_GATE)_mutant && mkdir -p $(SRAM_GATE)_mutant/tb
	@cp -r $(e0_SRC)/rtl $(SRAM_GATE)_mutant/
	@cp e0/sram_gate_proof.sv e0/sram_gate_proof.sby $(SRAM_GATE)_mutant/tb/
	@sed -i "s/|| (sort_rd_en \&\& (sort_rd_set == 2'(s)));/|| (sort_rd_en \&\& (((s == 0) ? {1'b0, sort_rd_set[0]} : sort_rd_set) == 2'(s)));/" \
	  $(SRAM_GATE)_mutant/rtl/bank_slice.sv
	@! cmp -s $(e0_SRC)/rtl/bank_slice.sv $(SRAM_GATE)_mutant/rtl/bank_slice.sv
	@line=$$(grep -n 'assert (!set_active\[s\]);' $(SRAM_GATE)_mutant/tb/sram_gate_proof.sv | cut -d: -f1); \
	test -n "$$line" || { echo "rule (b) not found"; exit 1; }; \
	cd $(SRAM_GATE)_mutant/tb && if sby -f sram_gate_proof.sby -d ../run prove > ../sby.log 2>&1; then \
	  echo "the proof passed on mutant 5, where it must fail"; exit 1; \
	else grep -m1 "Assert failed.*sram_gate_proof.sv:$$line\." ../sby.log || { echo "rule (b) did not fail"; exit 1; }; \
	  echo "rule (b) failed on mutant 5, as it must"; fi

# F0's proofs below also run on the sources of release F1, with F0's proof
# files, because F1's patch changes neither the bank slice nor the parity
# flag. Each rule copies the sources of the revision that its stem or target
# names, into a folder of that revision's own.
f1_SRC := $(F1_SRC)

# F0's bank slice under the arbiter proof. The proof's properties and
# assumptions are the locked file's, copied unchanged. Only the run-time copy
# of its script differs, reading F0's SRAM pair and an empty model of the
# 256x34 SRAM where the locked one reads sram_256x64.sv.
BANK_ARB_REV = $(PROOF_DIR)/bank_arb_$*

proof-bank-arb-f0 proof-bank-arb-f1 proof-bank-arb-g0: proof-bank-arb-%: %-sources
	@rm -rf $(BANK_ARB_REV) && mkdir -p $(BANK_ARB_REV)/rtl $(BANK_ARB_REV)/tb
	@cp $($*_SRC)/rtl/kmb_pkg.sv $($*_SRC)/rtl/bank_slice.sv $($*_SRC)/rtl/sram_pair.sv $(BANK_ARB_REV)/rtl/
	@cp tb/bank_arb_proof.sv f0/fakeram7_256x34_empty.sv $(BANK_ARB_REV)/tb/
	@sed -e 's/ sram_256x64\.sv / sram_pair.sv fakeram7_256x34_empty.sv /' \
	  -e 's|^\.\./rtl/sram_256x64\.sv$$|../rtl/sram_pair.sv\nfakeram7_256x34_empty.sv|' \
	  tb/bank_arb_proof.sby > $(BANK_ARB_REV)/tb/bank_arb_proof.sby
	@test "$$(grep -c 'sram_pair\.sv\|fakeram7_256x34_empty\.sv' $(BANK_ARB_REV)/tb/bank_arb_proof.sby)" = 3 || \
	  { echo "the SRAM files of the arbiter proof's script were not found"; exit 1; }
	@diff <(grep -v sram_256x64 tb/bank_arb_proof.sby) \
	  <(grep -v 'sram_pair\.sv\|fakeram7_256x34_empty\.sv' $(BANK_ARB_REV)/tb/bank_arb_proof.sby)
	cd $(BANK_ARB_REV)/tb && sby -f bank_arb_proof.sby -d ../prove prove
	cd $(BANK_ARB_REV)/tb && sby -f bank_arb_proof.sby -d ../cover cover

# F0's parity flag, on a copy of its sources. F0's targets carry no
# revision in their names, so each target sets its revision and folder.
proof-parity-flag proof-parity-flag-fails:       PARITY_REV  := f0
proof-parity-flag proof-parity-flag-fails:       PARITY_FLAG := $(PROOF_DIR)/parity_flag
proof-parity-flag-f1 proof-parity-flag-f1-fails: PARITY_REV  := f1
proof-parity-flag-f1 proof-parity-flag-f1-fails: PARITY_FLAG := $(PROOF_DIR)/parity_flag_f1
proof-parity-flag-g0 proof-parity-flag-g0-fails: PARITY_REV  := g0
proof-parity-flag-g0 proof-parity-flag-g0-fails: PARITY_FLAG := $(PROOF_DIR)/parity_flag_g0
proof-parity-flag proof-parity-flag-fails:       f0-sources
proof-parity-flag-f1 proof-parity-flag-f1-fails: f1-sources
proof-parity-flag-g0 proof-parity-flag-g0-fails: g0-sources

proof-parity-flag proof-parity-flag-f1 proof-parity-flag-g0:
	@rm -rf $(PARITY_FLAG) && mkdir -p $(PARITY_FLAG)/tb
	@cp -r $($(PARITY_REV)_SRC)/rtl $(PARITY_FLAG)/
	@cp f0/parity_flag_proof.sv f0/parity_flag_proof.sby $(PARITY_FLAG)/tb/
	cd $(PARITY_FLAG)/tb && sby -f parity_flag_proof.sby --prefix ../run prove cover

# The proof must fail on a flag whose clear comes before its set.
proof-parity-flag-fails proof-parity-flag-f1-fails proof-parity-flag-g0-fails:
	@rm -rf $(PARITY_FLAG)_bad && mkdir -p $(PARITY_FLAG)_bad/tb
	@cp -r $($(PARITY_REV)_SRC)/rtl $(PARITY_FLAG)_bad/
	@cp f0/parity_flag_proof.sv f0/parity_flag_proof.sby $(PARITY_FLAG)_bad/tb/
	@python3 -c 'import re, sys; p = sys.argv[1]; t = open(p).read(); \
	  new, n = re.subn(r"end else if \(parity_event\) begin(\s+parity_flag_q <= 1.b1;\s+)end else if \(status_clear_q\) begin(\s+parity_flag_q <= 1.b0;)", \
	    r"end else if (status_clear_q) begin\2\n    end else if (parity_event) begin\1", t); \
	  assert n == 1, "flag priority not found"; open(p, "w").write(new)' $(PARITY_FLAG)_bad/rtl/ring_node.sv
	@cd $(PARITY_FLAG)_bad/tb && if sby -f parity_flag_proof.sby -d ../run prove > ../sby.log 2>&1; then \
	  echo "the proof passed with the clear first, where it must fail"; exit 1; \
	else grep -m1 -E 'Assert failed' ../sby.log || { echo "no assertion failed"; exit 1; }; echo "the proof failed with the clear first, as it must"; fi

# F0's SRAM clock enables, six a bank slice, on a copy of its sources
SRAM_GATE_REV       = $(PROOF_DIR)/sram_gate_$*
SRAM_GATE_F0_FILES := f0/sram_gate_proof.sv f0/sram_gate_proof.sby f0/fakeram7_256x34_empty.sv

proof-sram-gate-f0 proof-sram-gate-f1 proof-sram-gate-g0: proof-sram-gate-%: %-sources
	@rm -rf $(SRAM_GATE_REV) && mkdir -p $(SRAM_GATE_REV)/tb
	@cp -r $($*_SRC)/rtl $(SRAM_GATE_REV)/
	@cp $(SRAM_GATE_F0_FILES) $(SRAM_GATE_REV)/tb/
	cd $(SRAM_GATE_REV)/tb && sby -f sram_gate_proof.sby --prefix ../run prove cover

# Rules (a) and (b) must each fail on a bank slice whose high search half is
# enabled by the requests for the low half. Each run leaves the other rule
# out, so that the failure it names is its own rule's.
proof-sram-gate-f0-fails proof-sram-gate-f1-fails proof-sram-gate-g0-fails: proof-sram-gate-%-fails: %-sources
	@rm -rf $(SRAM_GATE_REV)_bad && mkdir -p $(SRAM_GATE_REV)_bad
	@cp -r $($*_SRC)/rtl $(SRAM_GATE_REV)_bad/
	@sed -i 's/search_request\[1\] = search_request\[1\] | (eligible\[c\] & req_high\[c\]);/search_request[1] = search_request[1] | (eligible[c] \& !req_high[c]);/' \
	  $(SRAM_GATE_REV)_bad/rtl/bank_slice.sv
	@! cmp -s $($*_SRC)/rtl/bank_slice.sv $(SRAM_GATE_REV)_bad/rtl/bank_slice.sv
	@for rule in a b; do \
	  if [ $$rule = a ]; then keep='assert (set_active[s][h]);'; drop='assert (!set_active[s][h]);'; \
	  else keep='assert (!set_active[s][h]);'; drop='assert (set_active[s][h]);'; fi; \
	  mkdir -p $(SRAM_GATE_REV)_bad/tb_$$rule && cp $(SRAM_GATE_F0_FILES) $(SRAM_GATE_REV)_bad/tb_$$rule/; \
	  grep -v -F "$$drop" f0/sram_gate_proof.sv > $(SRAM_GATE_REV)_bad/tb_$$rule/sram_gate_proof.sv; \
	  line=$$(grep -n -F "$$keep" $(SRAM_GATE_REV)_bad/tb_$$rule/sram_gate_proof.sv | cut -d: -f1); \
	  test -n "$$line" || { echo "rule ($$rule) not found"; exit 1; }; \
	  if (cd $(SRAM_GATE_REV)_bad/tb_$$rule && sby -f sram_gate_proof.sby -d ../run_$$rule prove > ../sby_$$rule.log 2>&1); then \
	    echo "the proof passed on the high enable taken from low requests, where rule ($$rule) must fail"; exit 1; \
	  fi; \
	  grep -m1 "Assert failed.*sram_gate_proof.sv:$$line\." $(SRAM_GATE_REV)_bad/sby_$$rule.log || \
	    { echo "rule ($$rule) did not fail"; exit 1; }; \
	  echo "rule ($$rule) failed on the high enable taken from low requests, as it must"; \
	done

# Sign-off's control mutant 96 of F0 holds bank 1's word-on-the-bus term of
# the arbiter's eligibility at 1, so that bank grants a word already on its
# return bus again, and survives the locked bench, where it only costs reads.
# Rule (b) must fail on a copy of F0 with that change in bank 1 alone, since
# the searched set's gate then runs for a request that no rule needs.
proof-sram-gate-f0-mutant-fails proof-sram-gate-f1-mutant-fails proof-sram-gate-g0-mutant-fails: proof-sram-gate-%-mutant-fails: %-sources
	@rm -rf $(SRAM_GATE_REV)_mutant && mkdir -p $(SRAM_GATE_REV)_mutant/tb
	@cp -r $($*_SRC)/rtl $(SRAM_GATE_REV)_mutant/
	@cp $(SRAM_GATE_F0_FILES) $(SRAM_GATE_REV)_mutant/tb/
	@sed -i 's/eligible\[c\] = req_valid\[c\] \&\& !(ret_valid_q \&\& (req_addr\[c\] == ret_addr_q));/eligible[c] = req_valid[c] \&\& ((BANK == 1) || !(ret_valid_q \&\& (req_addr[c] == ret_addr_q)));/' \
	  $(SRAM_GATE_REV)_mutant/rtl/bank_slice.sv
	@! cmp -s $($*_SRC)/rtl/bank_slice.sv $(SRAM_GATE_REV)_mutant/rtl/bank_slice.sv
	@line=$$(grep -n -F 'assert (!set_active[s][h]);' $(SRAM_GATE_REV)_mutant/tb/sram_gate_proof.sv | cut -d: -f1); \
	test -n "$$line" || { echo "rule (b) not found"; exit 1; }; \
	cd $(SRAM_GATE_REV)_mutant/tb && if sby -f sram_gate_proof.sby -d ../run prove > ../sby.log 2>&1; then \
	  echo "the proof passed on mutant 96, where it must fail"; exit 1; \
	else grep -m1 "Assert failed.*sram_gate_proof.sv:$$line\." ../sby.log || { echo "rule (b) did not fail"; exit 1; }; \
	  echo "rule (b) failed on mutant 96, as it must"; fi

# -----------------------------------------------------------------------------
# F1's surviving mutants
# -----------------------------------------------------------------------------

# Sign-off's control mutant 98 of F0, F1 and G0 holds one term of bank 0's low-half
# search request at 1, so that the searched set's low SRAM in bank 0 is
# clocked in every cycle. Its ce is unchanged, so only power changes. The
# copy sets every term of that OR in bank 0, which gives the same request.
# Rule (b) must fail on it.
SRAM_GATE_M98 = $(PROOF_DIR)/sram_gate_$*_mutant98

proof-sram-gate-f0-mutant98-fails proof-sram-gate-f1-mutant98-fails proof-sram-gate-g0-mutant98-fails: proof-sram-gate-%-mutant98-fails: %-sources
	@rm -rf $(SRAM_GATE_M98) && mkdir -p $(SRAM_GATE_M98)/tb
	@cp -r $($*_SRC)/rtl $(SRAM_GATE_M98)/
	@cp $(SRAM_GATE_F0_FILES) $(SRAM_GATE_M98)/tb/
	@sed -i 's/search_request\[0\] = search_request\[0\] | (eligible\[c\] & !req_high\[c\]);/search_request[0] = search_request[0] | ((BANK == 0) || (eligible[c] \& !req_high[c]));/' \
	  $(SRAM_GATE_M98)/rtl/bank_slice.sv
	@test "$$(diff $($*_SRC)/rtl/bank_slice.sv $(SRAM_GATE_M98)/rtl/bank_slice.sv | grep -c '^[<>] ')" = 2 && \
	  test "$$(diff $($*_SRC)/rtl/bank_slice.sv $(SRAM_GATE_M98)/rtl/bank_slice.sv | grep -c '^> .*search_request\[0\] | ((BANK == 0) ||')" = 1 || \
	  { echo "the low-half search request was not found"; exit 1; }
	@line=$$(grep -n -F 'assert (!set_active[s][h]);' $(SRAM_GATE_M98)/tb/sram_gate_proof.sv | cut -d: -f1); \
	test -n "$$line" || { echo "rule (b) not found"; exit 1; }; \
	cd $(SRAM_GATE_M98)/tb && if sby -f sram_gate_proof.sby -d ../run prove > ../sby.log 2>&1; then \
	  echo "the proof passed on mutant 98, where it must fail"; exit 1; \
	else grep -m1 "Assert failed.*sram_gate_proof.sv:$$line\." ../sby.log || { echo "rule (b) did not fail"; exit 1; }; \
	  echo "rule (b) failed on mutant 98, as it must"; fi

# Sign-off's control mutant 27 of G0 holds bit 0 of bank 2's round-robin mask
# at 0 in the subtraction that picks the first context after the last grant,
# as mutant 6 of A0 did (proof-bank-arb-fails), and survives the benches. The
# arbiter proof must fail on a copy of G0's slice with that change.
BANK_ARB_M27 := $(PROOF_DIR)/bank_arb_g0_mutant27

proof-bank-arb-g0-mutant27-fails: g0-sources
	@rm -rf $(BANK_ARB_M27) && mkdir -p $(BANK_ARB_M27)/rtl $(BANK_ARB_M27)/tb
	@cp $(g0_SRC)/rtl/kmb_pkg.sv $(g0_SRC)/rtl/sram_pair.sv $(BANK_ARB_M27)/rtl/
	@cp tb/bank_arb_proof.sv f0/fakeram7_256x34_empty.sv $(BANK_ARB_M27)/tb/
	@sed -e 's/ sram_256x64\.sv / sram_pair.sv fakeram7_256x34_empty.sv /' \
	  -e 's|^\.\./rtl/sram_256x64\.sv$$|../rtl/sram_pair.sv\nfakeram7_256x34_empty.sv|' \
	  tb/bank_arb_proof.sby > $(BANK_ARB_M27)/tb/bank_arb_proof.sby
	@sed "s/~(eligible_after - 1.b1)/~(((BANK == 2) ? {eligible_after[NUM_CONTEXTS-1:1], 1'b0} : eligible_after) - 1'b1)/" \
	  $(g0_SRC)/rtl/bank_slice.sv > $(BANK_ARB_M27)/rtl/bank_slice.sv
	@test "$$(diff $(g0_SRC)/rtl/bank_slice.sv $(BANK_ARB_M27)/rtl/bank_slice.sv | grep -c '^> .*BANK == 2')" = 1 || \
	  { echo "the mask subtraction was not found"; exit 1; }
	@cd $(BANK_ARB_M27)/tb && if sby -f bank_arb_proof.sby -d ../run prove > ../sby.log 2>&1; then \
	  echo "the proof passed on mutant 27, where it must fail"; exit 1; \
	else grep -m1 'Assert failed' ../sby.log || { echo "no assertion failed"; exit 1; }; echo "the proof failed on mutant 27, as it must"; fi

# The sort's set roles and load handshake, on a copy of F1's sources. Rule (a)
# keeps every read and write of the sort on sets 0 to 2. Sign-off's mutant 19
# of F1 changes bank 0's compare with set 1 only for a read of set 3, so it
# cannot act. Rule (b) is the model of load_ready that the voxel input's
# proof takes.
SORT_ROLES_DIR = $(PROOF_DIR)/sort_roles_$*
sort_roles_src = $(if $(filter f1,$*),$(F1_SRC),$($*_SRC))

# G0's mutant 20 and F0's mutant 19 are F1's mutant 19 drawn again, in bank 0.
proof-sort-roles-f0 proof-sort-roles-f1 proof-sort-roles-g0: proof-sort-roles-%: %-sources
	@rm -rf $(SORT_ROLES_DIR) && mkdir -p $(SORT_ROLES_DIR)/tb
	@cp -r $(sort_roles_src)/rtl $(SORT_ROLES_DIR)/
	@cp eco/f1_sort_roles_proof.sv eco/f1_sort_roles_proof.sby $(SORT_ROLES_DIR)/tb/
	cd $(SORT_ROLES_DIR)/tb && sby -f f1_sort_roles_proof.sby --prefix ../run prove cover

# Rule (a) must fail on a sort whose read set resets to 3, and rule (b) on one
# whose load_ready stays 1 after the tile's last word.
proof-sort-roles-f0-fails proof-sort-roles-f1-fails proof-sort-roles-g0-fails: proof-sort-roles-%-fails: %-sources
	@rm -rf $(SORT_ROLES_DIR)_bad && mkdir -p $(SORT_ROLES_DIR)_bad/read_set $(SORT_ROLES_DIR)_bad/ready
	@for copy in read_set ready; do \
	  cp -r $(sort_roles_src)/rtl $(SORT_ROLES_DIR)_bad/$$copy/ && mkdir -p $(SORT_ROLES_DIR)_bad/$$copy/tb && \
	  cp eco/f1_sort_roles_proof.sv eco/f1_sort_roles_proof.sby $(SORT_ROLES_DIR)_bad/$$copy/tb/; \
	done
	@sed -i "s/read_set_q      <= 2'd0;/read_set_q      <= 2'd3;/" $(SORT_ROLES_DIR)_bad/read_set/rtl/radix_sort.sv
	@sed -i "/^ *load_ready_q <= 1'b0;$$/d" $(SORT_ROLES_DIR)_bad/ready/rtl/radix_sort.sv
	@test "$$(diff $(sort_roles_src)/rtl/radix_sort.sv $(SORT_ROLES_DIR)_bad/read_set/rtl/radix_sort.sv | grep -c '^> ')" = 1 || \
	  { echo "the read set's reset was not found"; exit 1; }
	@test "$$(diff $(sort_roles_src)/rtl/radix_sort.sv $(SORT_ROLES_DIR)_bad/ready/rtl/radix_sort.sv | grep -c '^[<>] ')" = 1 || \
	  { echo "the fall of load_ready was not found"; exit 1; }
	@for copy in read_set ready; do \
	  if [ $$copy = read_set ]; then rule=a; keep='assert (read_set_q != 2'"'"'d3);'; \
	  else rule=b; keep='assert (load_ready_q == !last_word_q);'; fi; \
	  line=$$(grep -n -F "$$keep" eco/f1_sort_roles_proof.sv | cut -d: -f1); \
	  test -n "$$line" || { echo "rule ($$rule) not found"; exit 1; }; \
	  if (cd $(SORT_ROLES_DIR)_bad/$$copy/tb && sby -f f1_sort_roles_proof.sby -d ../run prove > ../sby.log 2>&1); then \
	    echo "the proof passed on the $$copy copy, where rule ($$rule) must fail"; exit 1; \
	  fi; \
	  grep -m1 "Assert failed.*f1_sort_roles_proof.sv:$$line\." $(SORT_ROLES_DIR)_bad/$$copy/sby.log || \
	    { echo "rule ($$rule) did not fail"; exit 1; }; \
	  echo "rule ($$rule) failed on the $$copy copy, as it must"; \
	done

# Sign-off's control mutant 109 of F0, F1 and G0 is A0's mutant 107 drawn again, with
# out_valid_q inverted in out_free, which changes out_free only while
# load_ready is 0. The voxel input's proof must pass on a copy of F1's voxel
# input with that change, and fail on a copy whose out_free ignores
# load_ready, a change of the same line that does act.
VOX_IN_M109 = $(PROOF_DIR)/vox_in_$*_mutant109

proof-vox-in-f0-mutant109 proof-vox-in-f1-mutant109 proof-vox-in-g0-mutant109: proof-vox-in-%-mutant109: %-sources
	@rm -rf $(VOX_IN_M109) && mkdir -p $(VOX_IN_M109)
	@for copy in mutant acting; do \
	  mkdir -p $(VOX_IN_M109)/$$copy/rtl $(VOX_IN_M109)/$$copy/tb && \
	  cp $($*_SRC)/rtl/kmb_pkg.sv $(VOX_IN_M109)/$$copy/rtl/ && \
	  cp $($*_SRC)/tb/vox_in_proof.sv $($*_SRC)/tb/vox_in_proof.sby $(VOX_IN_M109)/$$copy/tb/; \
	done
	@sed 's/assign out_free = ~out_valid_q | load_ready;/assign out_free = out_valid_q | load_ready;/' \
	  $($*_SRC)/rtl/vox_in.sv > $(VOX_IN_M109)/mutant/rtl/vox_in.sv
	@sed 's/assign out_free = ~out_valid_q | load_ready;/assign out_free = ~out_valid_q;/' \
	  $($*_SRC)/rtl/vox_in.sv > $(VOX_IN_M109)/acting/rtl/vox_in.sv
	@for copy in mutant acting; do \
	  test "$$(diff $($*_SRC)/rtl/vox_in.sv $(VOX_IN_M109)/$$copy/rtl/vox_in.sv | grep -c '^[<>] .*assign out_free')" = 2 && \
	  test "$$(diff $($*_SRC)/rtl/vox_in.sv $(VOX_IN_M109)/$$copy/rtl/vox_in.sv | grep -c '^[<>] ')" = 2 || \
	    { echo "out_free of the $$copy copy was not found"; exit 1; }; \
	done
	cd $(VOX_IN_M109)/mutant/tb && sby -f vox_in_proof.sby -d ../run > ../sby.log 2>&1 || \
	  { grep -m1 -E 'Assert failed|DONE' ../sby.log; echo "the hold proof failed on mutant 109"; exit 1; }
	@grep -m1 'DONE (PASS' $(VOX_IN_M109)/mutant/sby.log
	@echo "the hold proof passed on mutant 109, which cannot act"
	@line=$$(grep -n -F 'assert (!out_valid_q && !flush_q && !head_valid);' $(VOX_IN_M109)/acting/tb/vox_in_proof.sv | cut -d: -f1); \
	test -n "$$line" || { echo "the hold's assertion not found"; exit 1; }; \
	cd $(VOX_IN_M109)/acting/tb && if sby -f vox_in_proof.sby -d ../run > ../sby.log 2>&1; then \
	  echo "the hold proof passed with out_free ignoring load_ready, where it must fail"; exit 1; \
	else grep -m1 "Assert failed.*vox_in_proof.sv:$$line\." ../sby.log || { echo "the hold's assertion did not fail"; exit 1; }; \
	  echo "the hold proof failed with out_free ignoring load_ready, as it must"; fi

# The wiring of each SRAM's enable to its own clock gate in kmb is left to the
# bench, which must fail on a copy of a revision's sources with two enables
# swapped at the gates. A revision names its gate's enable line and the line
# that swaps two of them. E0 swaps bank 0's sets 0 and 1. F0's gates are per
# set and half, and it sets f0_GATE_ENABLE and f0_GATE_SWAP to match its own
# enable line in kmb.sv. F1 keeps F0's line, and only its wiring check below
# takes the swap.
SWAP_REV       ?= e0
e0_GATE_ENABLE := .enable      (set_active[b][s]),
e0_GATE_SWAP   := .enable      (set_active[b][((b == 0) && (s < 2)) ? 1 - s : s]),
f0_GATE_ENABLE := .enable      (set_active[b][s][h]),
f0_GATE_SWAP   := .enable      (set_active[b][((b == 0) && (s < 2)) ? 1 - s : s][h]),
f1_GATE_ENABLE := $(f0_GATE_ENABLE)
f1_GATE_SWAP   := $(f0_GATE_SWAP)
g0_GATE_ENABLE := $(f0_GATE_ENABLE)
g0_GATE_SWAP   := $(f0_GATE_SWAP)
SWAP_DIR        = build/$(SWAP_REV)/swap
SWAP_ENABLES    = python3 -c 'import sys; path, old, new = sys.argv[1:]; text = open(path).read(); \
                    text.count(old) == 1 or sys.exit("%s has no single line with %s" % (path, old)); \
                    open(path, "w").write(text.replace(old, new))'

sram-gate-swap-fails: $(SWAP_REV)-sources
	@test -n '$($(SWAP_REV)_GATE_ENABLE)' && test -n '$($(SWAP_REV)_GATE_SWAP)' \
	  || { echo "no gate enable swap is named for $(SWAP_REV) ($(SWAP_REV)_GATE_ENABLE, $(SWAP_REV)_GATE_SWAP)"; exit 1; }
	@rm -rf $(SWAP_DIR) && mkdir -p $(SWAP_DIR)/src
	@cp -r $($(SWAP_REV)_SRC)/rtl $($(SWAP_REV)_SRC)/tb $($(SWAP_REV)_SRC)/model $(SWAP_DIR)/src/
	@$(SWAP_ENABLES) $(SWAP_DIR)/src/rtl/kmb.sv '$($(SWAP_REV)_GATE_ENABLE)' '$($(SWAP_REV)_GATE_SWAP)'
	@! cmp -s $($(SWAP_REV)_SRC)/rtl/kmb.sv $(SWAP_DIR)/src/rtl/kmb.sv || { echo "the enables were not swapped"; exit 1; }
	@diff $($(SWAP_REV)_SRC)/rtl/kmb.sv $(SWAP_DIR)/src/rtl/kmb.sv | grep '^[<>]' || true
	@sed 's|"build/$(SWAP_REV)/src/|"$(SWAP_DIR)/src/|g' $(SWAP_REV)/design_$(SWAP_REV).json > $(SWAP_DIR)/design.json
	@! grep -q '"build/$(SWAP_REV)/src/' $(SWAP_DIR)/design.json
	@sed 's|^design *=.*|design  = "$(SWAP_DIR)/design.json"|' $($(SWAP_REV)_CONFIG) > $(SWAP_DIR)/kmb_$(SWAP_REV)_swap.toml
	@grep -q '^design  = "$(SWAP_DIR)/design.json"' $(SWAP_DIR)/kmb_$(SWAP_REV)_swap.toml
	@status=0; signoff run -j $(THREADS) $(SWAP_DIR)/kmb_$(SWAP_REV)_swap.toml --only design,bench \
	  --out $(SIGNOFF_OUT)/kmb_$(SWAP_REV).swap > $(SWAP_DIR)/signoff.log 2>&1 || status=$$?; \
	grep -E '^ *(PASS|FAIL)|BENCH FAIL|^SIGNOFF' $(SWAP_DIR)/signoff.log | head -n 8; \
	if [ $$status -eq 1 ] && grep -qE '^ *PASS +design' $(SWAP_DIR)/signoff.log \
	    && grep -qE '^ *FAIL +bench' $(SWAP_DIR)/signoff.log; then \
	  echo "the bench failed on $(SWAP_REV) with two SRAM gate enables swapped, as it must"; \
	else echo "sign-off gave exit $$status on $(SWAP_REV) with two SRAM gate enables swapped, where a bench failure was due"; exit 1; fi

sram-gate-swap-f0-fails:
	@$(MAKE) --no-print-directory sram-gate-swap-fails SWAP_REV=f0

# The same wiring, every SRAM of E0, F0 and F1, read from the RTL elaborated
# flat (checks/sram_clock_wiring.py): each SRAM on a gate of its own, enabled
# by its bank slice's enable for its set and half, with its bank's chip
# enable. It must fail on the copy with two enables swapped at the gates.
e0_DESIGN        := e0/design_e0.json
f0_DESIGN        := f0/design_f0.json
f1_DESIGN        := $(F1_DESIGN)
g0_DESIGN        := g0/design_g0.json
e0_WIRING_HALVES := 1
f0_WIRING_HALVES := 2
f1_WIRING_HALVES := 2
g0_WIRING_HALVES := 2
e0_SRAM_EMPTY    := e0/fakeram_256x64_empty.sv
f0_SRAM_EMPTY    := f0/fakeram7_256x34_empty.sv
f1_SRAM_EMPTY    := $(f0_SRAM_EMPTY)
g0_SRAM_EMPTY    := $(f0_SRAM_EMPTY)
WIRING_RUN        = python3 checks/sram_clock_wiring.py --primitives $(CELL_MODEL_DIR)/primitives.v \
                    --cells $(CELL_MODEL_DIR)/cells_R.v

sram-clock-wiring-e0 sram-clock-wiring-f0 sram-clock-wiring-f1 sram-clock-wiring-g0: sram-clock-wiring-%: %-sources $(CELL_MODELS)
	$(WIRING_RUN) --design $($*_DESIGN) --sram-model $($*_SRAM_EMPTY) \
	  --halves $($*_WIRING_HALVES) --work build/$*/wiring

sram-clock-wiring-e0-fails sram-clock-wiring-f0-fails sram-clock-wiring-f1-fails sram-clock-wiring-g0-fails: sram-clock-wiring-%-fails: \
    %-sources $(CELL_MODELS)
	@rm -rf build/$*/wiring_bad && mkdir -p build/$*/wiring_bad/src
	@cp -r $($*_SRC)/rtl build/$*/wiring_bad/src/
	@$(SWAP_ENABLES) build/$*/wiring_bad/src/rtl/kmb.sv '$($*_GATE_ENABLE)' '$($*_GATE_SWAP)'
	@! cmp -s $($*_SRC)/rtl/kmb.sv build/$*/wiring_bad/src/rtl/kmb.sv || { echo "the enables were not swapped"; exit 1; }
	@sed 's|"build/$*/src/rtl/|"build/$*/wiring_bad/src/rtl/|g' $($*_DESIGN) > build/$*/wiring_bad/design.json
	@! grep -q '"build/$*/src/rtl/' build/$*/wiring_bad/design.json
	@if $(WIRING_RUN) --design build/$*/wiring_bad/design.json --sram-model $($*_SRAM_EMPTY) \
	    --halves $($*_WIRING_HALVES) --work build/$*/wiring_bad/work > build/$*/wiring_bad/check.log 2>&1; then \
	  cat build/$*/wiring_bad/check.log; echo "the wiring check passed on $* with two enables swapped, where it must fail"; exit 1; fi
	@grep -m1 -o "FAIL sram-clock-wiring .*not enabled by set_active\[[0-9]*\] of bank 0 or rst" build/$*/wiring_bad/check.log \
	  || { cat build/$*/wiring_bad/check.log; echo "the wiring check did not fail on the swapped enables"; exit 1; }
	@echo "the wiring check failed on $* with two SRAM gate enables swapped, as it must"

# -----------------------------------------------------------------------------
# Fault bench of revision F0
# -----------------------------------------------------------------------------

# The bench that flips stored SRAM bits runs in the simulator on F0's sources,
# with the SRAM model whose bits it flips and the kit's cell models. Sign-off
# runs it too, as an extra bench.
PARITY_BENCH       := build/f0/parity_bench
PARITY_BENCH_FILES  = f0/sram_fault_pkg.sv f0/fakeram7_256x34.sv $(CELL_MODEL_DIR)/primitives.v \
                      $(CELL_MODEL_DIR)/cells_R.v

# $(1) folder, $(2) run. A run passes when its last verdict is BENCH PASS.
define parity_bench_run
	@mkdir -p $(1)
	@$(SIM_RUN) parity_fault_tb $(SIM_ZERO_DELAY) $(PARITY_BENCH_FILES) $(addprefix $(1)/,$(f0_RTL_FILES)) \
	  f0/parity_fault_tb.sv +test=$(2) > $(1)/$(2).log 2>&1 || true
endef

# $(1) folder, $(2) run, $(3) what is wrong, $(4) pattern of the failure
define parity_bench_must_fail
	$(call parity_bench_run,$(1),$(2))
	@if ! grep -q '^BENCH FAIL' $(1)/$(2).log || grep -q '^BENCH PASS' $(1)/$(2).log; then \
	  echo "the fault bench passed its $(2) run with $(3), where it must fail"; exit 1; fi
	@grep -m1 -E '$(4)' $(1)/$(2).log || { echo "the $(2) run failed otherwise than expected, log in $(1)/$(2).log"; exit 1; }
	@echo "the fault bench failed its $(2) run with $(3), as it must"
endef

.PHONY: parity-bench parity-bench-fails
parity-bench: f0-sources $(CELL_MODELS)
	@rm -rf $(PARITY_BENCH)/good && mkdir -p $(PARITY_BENCH)/good && cp -r $(f0_SRC)/rtl $(PARITY_BENCH)/good/
	$(call parity_bench_run,$(PARITY_BENCH)/good,search)
	$(call parity_bench_run,$(PARITY_BENCH)/good,sort)
	@status=0; for run in search sort; do \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(PARITY_BENCH)/good/$$run.log | tail -n 1); \
	  echo "$$run: $${verdict:-no verdict}"; [ "$$verdict" = "BENCH PASS" ] || status=1; \
	done; exit $$status

# The bench must fail on three copies of F0's sources: the flag never set, no
# check of the high SRAMs, and a search that reads and checks both halves of
# a word where it needs one. Each change must be found exactly where meant.
PARITY_NO_SET     := $(PARITY_BENCH)/no_set
PARITY_NO_HIGH    := $(PARITY_BENCH)/no_high_check
PARITY_BOTH_HALVES := $(PARITY_BENCH)/both_halves

parity-bench-fails: f0-sources $(CELL_MODELS)
	@rm -rf $(PARITY_NO_SET) $(PARITY_NO_HIGH) $(PARITY_BOTH_HALVES)
	@mkdir -p $(PARITY_NO_SET) $(PARITY_NO_HIGH) $(PARITY_BOTH_HALVES)
	@cp -r $(f0_SRC)/rtl $(PARITY_NO_SET)/ && cp -r $(f0_SRC)/rtl $(PARITY_NO_HIGH)/ && cp -r $(f0_SRC)/rtl $(PARITY_BOTH_HALVES)/
	@sed -i '/end else if (parity_event) begin/{N;s/.*\n      parity_flag_q <= 1.b1;/    end else if (1'"'"'b0) begin/}' \
	  $(PARITY_NO_SET)/rtl/ring_node.sv
	@test "$$(diff $(f0_SRC)/rtl/ring_node.sv $(PARITY_NO_SET)/rtl/ring_node.sv | grep -c '^> ')" = 1 || \
	  { echo "the flag's set was not found"; exit 1; }
	$(call parity_bench_must_fail,$(PARITY_NO_SET),sort,the flag never set,after the read: STATUS .*expected parity 1)
	@sed -i 's/parity_fail\[s\]\[h\] = read_strobe_q\[s\]\[h\]/parity_fail[s][h] = (h == 0) \&\& read_strobe_q[s][h]/' \
	  $(PARITY_NO_HIGH)/rtl/bank_slice.sv
	@test "$$(diff $(f0_SRC)/rtl/bank_slice.sv $(PARITY_NO_HIGH)/rtl/bank_slice.sv | grep -c '^> ')" = 1 || \
	  { echo "the check was not found"; exit 1; }
	$(call parity_bench_must_fail,$(PARITY_NO_HIGH),search,no check of the high SRAMs,after the read: STATUS .*expected parity 1)
	@sed -i -e "s/ram_ce\[s\]   = search_half;/ram_ce[s]   = {2{search_half != 2'b00}};/" \
	  -e "s/set_active\[s\]\[h\] = search_request\[h\];/set_active[s][h] = (search_request != 2'b00);/" \
	  $(PARITY_BOTH_HALVES)/rtl/bank_slice.sv
	@test "$$(diff $(f0_SRC)/rtl/bank_slice.sv $(PARITY_BOTH_HALVES)/rtl/bank_slice.sv | grep -c '^> ')" = 2 || \
	  { echo "the search enables were not found"; exit 1; }
	$(call parity_bench_must_fail,$(PARITY_BOTH_HALVES),search,both halves read in the search,entries 127 and 255 of tile 5 were read|entry 318 was read)

# -----------------------------------------------------------------------------
# Fault bench of release F1
# -----------------------------------------------------------------------------

# F1's bench of the tile error mark runs in the simulator on F1's sources,
# with F0's SRAM model and the kit's cell models. A run is named by its test
# and seed, and passes when its last verdict is BENCH PASS and it has made
# the check of the searched set's reads, which needs the RTL's retire stage.
MARK_BENCH      := $(F1_DIR)/mark_bench
MARK_BENCH_RUNS := search-1 search-2 sort-1 sort-2 clean-1

define newline


endef

# $(1) folder, $(2) run
define mark_bench_run
	@mkdir -p $(1)
	@$(SIM_RUN) mark_fault_tb $(SIM_ZERO_DELAY) $(PARITY_BENCH_FILES) $(addprefix $(1)/,$(f1_RTL_FILES)) \
	  eco/f1_mark_fault_tb.sv +test=$(word 1,$(subst -, ,$(2))) +seed=$(word 2,$(subst -, ,$(2))) \
	  > $(1)/$(2).log 2>&1 || true
endef

# $(1) folder, $(2) run, $(3) what is wrong, $(4) pattern of the failure
define mark_bench_must_fail
	$(call mark_bench_run,$(1),$(2))
	@if ! grep -q '^BENCH FAIL' $(1)/$(2).log || grep -q '^BENCH PASS' $(1)/$(2).log; then \
	  echo "the mark bench passed its $(2) run with $(3), where it must fail"; exit 1; fi
	@grep -m1 -E '$(4)' $(1)/$(2).log || { echo "the $(2) run failed otherwise than expected, log in $(1)/$(2).log"; exit 1; }
	@echo "the mark bench failed its $(2) run with $(3), as it must"
endef

.PHONY: mark-bench mark-bench-fails
mark-bench: f1-sources $(CELL_MODELS)
	@rm -rf $(MARK_BENCH)/good && mkdir -p $(MARK_BENCH)/good && cp -r $(F1_SRC)/rtl $(MARK_BENCH)/good/
	$(foreach run,$(MARK_BENCH_RUNS),$(call mark_bench_run,$(MARK_BENCH)/good,$(run))$(newline))
	@status=0; for run in $(MARK_BENCH_RUNS); do \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(MARK_BENCH)/good/$$run.log | tail -n 1); \
	  echo "$$run: $${verdict:-no verdict}"; [ "$$verdict" = "BENCH PASS" ] || status=1; \
	  grep -q 'no SRAM of the searched set read' $(MARK_BENCH)/good/$$run.log || \
	    { echo "$$run: the check of the searched set's reads was not made"; status=1; }; \
	done; exit $$status

# The bench must fail on three copies of F1's sources: a mark that drops the
# events once the probe generator is done, and so misses the tile's last
# read; an end token that takes the next window's state, so that a sort
# fault marks the tile before its own; and a sort window that a core reset
# leaves set. A fourth copy sends the end token before the contexts are
# free, which the bench's check of the searched set's reads must catch.
# Each change must be found exactly where meant.
MARK_LAST_READ := $(MARK_BENCH)/last_read
MARK_WRONG     := $(MARK_BENCH)/wrong_packet
MARK_NO_RESET  := $(MARK_BENCH)/no_reset
MARK_EARLY_END := $(MARK_BENCH)/early_end

mark-bench-fails: f1-sources $(CELL_MODELS)
	@rm -rf $(MARK_LAST_READ) $(MARK_WRONG) $(MARK_NO_RESET) $(MARK_EARLY_END)
	@mkdir -p $(MARK_LAST_READ) $(MARK_WRONG) $(MARK_NO_RESET) $(MARK_EARLY_END)
	@for copy in $(MARK_LAST_READ) $(MARK_WRONG) $(MARK_NO_RESET) $(MARK_EARLY_END); do cp -r $(F1_SRC)/rtl $$copy/; done
	@sed -i 's/tile_error_q <= parity_event || (rotate/tile_error_q <= (parity_event \&\& !gen_done) || (rotate/' \
	  $(MARK_LAST_READ)/rtl/search_retire.sv
	@test "$$(diff $(F1_SRC)/rtl/search_retire.sv $(MARK_LAST_READ)/rtl/search_retire.sv | grep -c '^> ')" = 1 || \
	  { echo "the tile window's event was not found"; exit 1; }
	$(call mark_bench_must_fail,$(MARK_LAST_READ),search-1,the events after the generator dropped,fault in its last read.: not marked)
	@sed -i 's/end_q ? tile_error_q : offset_q\[0\]/end_q ? sort_error_q : offset_q[0]/' $(MARK_WRONG)/rtl/search_retire.sv
	@test "$$(diff $(F1_SRC)/rtl/search_retire.sv $(MARK_WRONG)/rtl/search_retire.sv | grep -c '^> ')" = 1 || \
	  { echo "the end token's mark was not found"; exit 1; }
	$(call mark_bench_must_fail,$(MARK_WRONG),sort-1,the next window's state on the end token,pass 0 read during a search.: not marked)
	@sed -i '/if (rst) begin/{N;/\n      sort_error_q <= 1.b0;/s/\n.*//}' $(MARK_NO_RESET)/rtl/search_retire.sv
	@test "$$(diff $(F1_SRC)/rtl/search_retire.sv $(MARK_NO_RESET)/rtl/search_retire.sv | grep -c '^< ')" = 1 || \
	  { echo "the sort window's reset was not found"; exit 1; }
	$(call mark_bench_must_fail,$(MARK_NO_RESET),sort-1,the sort window kept over a core reset,first after the reset.: marked with no fault)
	@sed -i "s/drained_q <= !rotate \&\& gen_done \&\& top_empty \&\& (ctx_free == '1);/drained_q <= !rotate \&\& gen_done \&\& top_empty;/" \
	  $(MARK_EARLY_END)/rtl/search_retire.sv
	@test "$$(diff $(F1_SRC)/rtl/search_retire.sv $(MARK_EARLY_END)/rtl/search_retire.sv | grep -c '^> ')" = 1 || \
	  { echo "the drained flag was not found"; exit 1; }
	$(call mark_bench_must_fail,$(MARK_EARLY_END),search-1,an end token before the contexts are free,searched set [0-2] is read (within two cycles before|at edge [0-9]+. after) the end token)

# -----------------------------------------------------------------------------
# Constraints before routing
# -----------------------------------------------------------------------------

.PHONY: early early-synth
early:
	signoff run -j $(THREADS) signoff/kmb.toml --early $(PLACED_DEF) --out $(SIGNOFF_OUT)/kmb.early

early-synth: $(SYNTH_DIR)/kmb.v
	signoff run -j $(THREADS) signoff/kmb.toml --early $(SYNTH_DIR)/kmb.v --out $(SIGNOFF_OUT)/kmb.early-synth

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

.PHONY: function function-b1 mutants ci
function:
	signoff run -j $(THREADS) signoff/kmb.toml --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/kmb.function

# The B1 bench on the patched copy of the sources.
function-b1: b1-sources
	signoff run -j $(THREADS) signoff/kmb_b1.toml --only lock,design,bench --out $(SIGNOFF_OUT)/kmb_b1.function

mutants:
	signoff run -j $(THREADS) signoff/kmb.toml --only mutants --out $(SIGNOFF_OUT)/kmb.mutants

# Lanes run side by side, each one step at a time. The first word of a lane
# is its share of the machine in fifteenths, and each lane gets that share of
# the cores that nproc counts when CI starts, at least one, as THREADS for
# every step. No more lanes run at once than there are cores, so the threads
# never outnumber them. C0's and D0's layout steps are left to make signoff,
# but for D0's floorplan, whose pins E0 and F0 take.
CI_LANE_1 := 4 function proofs e0-eq e0-floorplan-check f0-eq f0-floorplan-check
CI_LANE_2 := 4 mutants function-e0 function-f0 function-f1 function-g0
CI_LANE_3 := 4 b1-sources c0-sources d0-sources e0-sources f0-sources f1-sources g0-sources function-b1 function-c0 \
               function-d0 mark-bench mark-bench-fails g0-mark-bench g0-mark-bench-fails g0-review port-bench \
               port-bench-fails
CI_LANE_4 := 2 synth place early check-sdc eq floorplan_check check-chains check-shift \
               check-vt check-spares check-reset-x check-hooks check-hooks-fails check-flow-fails \
               f0-synth f0-place f0-early g0-synth g0-place g0-early
CI_LANE_5 := 1 d0-synth d0-floorplan e0-synth e0-place e0-early proofs-f1 g0-eq g0-floorplan-check proofs-g0
CI_LANES  := 1 2 3 4 5

CI_CORES  ?= $(shell nproc)
CI_JOBS   := $(shell lanes=$(words $(CI_LANES)); echo $$(( lanes < $(CI_CORES) ? lanes : $(CI_CORES) )))
ci_lane_cores = $(shell cores=$$(( $(firstword $(CI_LANE_$(1))) * $(CI_CORES) / 15 )); echo $$(( cores < 1 ? 1 : cores )))

ci_steps_of = $(wordlist 2,$(words $(CI_LANE_$(1))),$(CI_LANE_$(1)))
ci_cores_of = $(strip $(foreach lane,$(CI_LANES),$(if $(filter $(1),$(call ci_steps_of,$(lane))),$(call ci_lane_cores,$(lane)))))
CI_STEPS    := $(foreach lane,$(CI_LANES),$(call ci_steps_of,$(lane)))

# Each step of a lane waits for the one before it.
ci_chain = $(if $(word 2,$(1)),$(eval ci-$(word 2,$(1)): | ci-$(word 1,$(1)))$(call ci_chain,$(wordlist 2,$(words $(1)),$(1))))
$(foreach lane,$(CI_LANES),$(call ci_chain,$(call ci_steps_of,$(lane))))

# A step that reads what another made waits for it. D0's floorplan takes A0's
# pin order and E0's, F0's and G0's take D0's pins, and their floorplan checks
# compare with them.
ci-function-b1 ci-c0-sources: ci-b1-sources
ci-proofs: ci-b1-sources ci-e0-sources ci-f0-sources
ci-place ci-check-sdc ci-check-reset-x: ci-synth
$(addprefix ci-,early eq floorplan_check check-chains check-shift check-vt check-spares check-hooks \
  check-hooks-fails check-flow-fails d0-floorplan): ci-place
ci-d0-sources: ci-c0-sources
ci-e0-sources: ci-d0-sources
ci-function-c0: ci-c0-sources
ci-function-d0 ci-d0-synth: ci-d0-sources
ci-function-e0 ci-e0-synth: ci-e0-sources
ci-e0-early ci-e0-eq ci-e0-floorplan-check: ci-e0-place
ci-f0-sources: ci-e0-sources
ci-function-f0 ci-f0-synth: ci-f0-sources
ci-f1-sources: ci-f0-sources
ci-function-f1 ci-proofs-f1 ci-mark-bench ci-mark-bench-fails: ci-f1-sources
ci-f0-place: ci-d0-floorplan
ci-f0-early ci-f0-eq ci-f0-floorplan-check: ci-f0-place
ci-g0-sources: ci-f0-sources
ci-function-g0 ci-g0-synth ci-proofs-g0 ci-g0-mark-bench ci-g0-mark-bench-fails ci-g0-review: ci-g0-sources
ci-g0-place: ci-d0-floorplan
ci-g0-early ci-g0-eq ci-g0-floorplan-check: ci-g0-place
ci-port-bench ci-port-bench-fails: $(addprefix ci-,$(addsuffix -sources,$(PORT_REVISIONS)))

# A step's make takes the steps that it waits for as done (make -o), so that
# it does not check their stamps again while another lane may be writing
# them. A0's synthesis and placement are reached through their files, which
# -o on a step's name does not cover, so A0's steps share one lane with the
# revisions' placements, which make A0's floorplan first.
#
# A step after a failed one is counted as failed without a run. The make of
# a step runs one target at a time (-j1), or it would take the lanes' job
# slots. PNR_CMD is taken out of its environment, because the exported
# command holds the thread count of the make above. The checks get a folder
# each, so that no two steps write one folder.
.PHONY: $(addprefix ci-,$(CI_STEPS))
$(addprefix ci-,$(CI_STEPS)): ci-%: | build-folder
	@begin=$$(date +%s); status=$(CI_DIR)/$*.status; \
	failed=$$(for step in $(patsubst ci-%,%,$^); do grep -qs '^PASS ' $(CI_DIR)/$$step.status || echo $$step; done); \
	if [ -n "$$failed" ]; then \
	  echo "FAIL  $* (not run: $$(echo $$failed) failed)" > $$status; \
	elif env -u PNR_CMD $(MAKE) --no-print-directory -j1 $* THREADS=$(call ci_cores_of,$*) CHECKS_DIR=$(CI_DIR)/$* \
	    $(addprefix -o ,$(patsubst ci-%,%,$^)) > $(CI_DIR)/$*.log 2>&1; then \
	  echo "PASS  $* ($$(( $$(date +%s) - begin )) s)" > $$status; \
	else \
	  { echo "FAIL  $* ($$(( $$(date +%s) - begin )) s, $(CI_DIR)/$*.log)"; \
	    tail -n 15 $(CI_DIR)/$*.log | sed 's/^/      /'; } > $$status; \
	fi
	@cat $(CI_DIR)/$*.status

.PHONY: ci-steps
ci-steps: $(addprefix ci-,$(CI_STEPS))

ci: | build-folder
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR)
	@echo "ci: $(CI_CORES) cores, $(CI_JOBS) lanes at once of $(foreach lane,$(CI_LANES),$(call ci_lane_cores,$(lane))) cores"
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory --output-sync=target -j $(CI_JOBS) ci-steps CI_CORES=$(CI_CORES) || true; \
	passed=$$(cat $(addprefix $(CI_DIR)/,$(addsuffix .status,$(CI_STEPS))) 2>/dev/null | grep -c '^PASS ' || true); \
	echo "ci took $$(( $$(date +%s) - start )) s"; \
	echo "$$passed passed, $$(( $(words $(CI_STEPS)) - passed )) failed"; \
	[ $$passed -eq $(words $(CI_STEPS)) ]

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

.PHONY: signoff final-checks

# The project's own checks on the routed design.
FINAL_CHECKS := CHECK_DEF_FILE=$(LAYOUT_DIR)/6_final.def CHECK_NETLIST=$(LAYOUT_DIR)/6_final.v \
                CHECK_CTS_ODB=$(LAYOUT_DIR)/6_final.odb CHECK_SPEF=$(LAYOUT_DIR)/6_final.spef

final-checks: final
	$(MAKE) --no-print-directory checks check-floorplan check-floorplan-fails $(FINAL_CHECKS)

# A0 to GDS, B1 from it by the ECO, C0 to F0 and G0 to GDS, F1 by the ECO
# from F0 laid out without the port mends, the sign-off command on all eight, and then for each release the
# project's own checks with their failing inputs, the worst-path excerpt of
# its sign-off and its hand-off views with their read-back and failing
# inputs; for B1 and F1 also the base-layer XOR. Every step runs even when an
# earlier one fails, and the target fails if any does. SIGNOFF_FLAGS takes
# --record or --release.
SIGNOFF_FLAGS ?=
export SIGNOFF_FLAGS

# The sign-off runs go side by side, each on SIGNOFF_JOBS jobs, with their
# logs beside their folders. At most SIGNOFF_AT_ONCE run at a time, the five
# that the machine's memory held in release 1.3, and each of the others
# starts as one ends.
SIGNOFF_JOBS    ?= 3
SIGNOFF_AT_ONCE ?= 5
SIGNOFF_NAMES := kmb kmb_b1 kmb_c0 kmb_d0 kmb_e0 kmb_f0 kmb_f1 kmb_g0

# Files that each sign-off run judges, which the checks after it must find
# unchanged
JUDGED_FILES := $(foreach dir,$(A0_LAYOUT_DIR) $(B1_LAYOUT_DIR) $(c0_LAYOUT_DIR) $(d0_LAYOUT_DIR) $(e0_LAYOUT_DIR) \
                  $(f0_LAYOUT_DIR) $(f1base_LAYOUT_DIR) $(F1_LAYOUT_DIR) $(g0_LAYOUT_DIR),$(addprefix $(dir)/6_final.,def gds odb v spef)) \
                $(SYNTH_DIR)/kmb.v $(B1_SYNTH_DIR)/kmb.v $(c0_SYNTH_DIR)/kmb.v $(d0_SYNTH_DIR)/kmb.v \
                $(e0_SYNTH_DIR)/kmb.v $(f0_SYNTH_DIR)/kmb.v $(F1_SYNTH_DIR)/kmb.v $(g0_SYNTH_DIR)/kmb.v

.PHONY: signoff-builds

# A0 with B1, and C0 to F0 with F1 and G0, are built side by side, each on
# THREADS. A0's synthesis and floorplan and B1's sources come first, because
# both read them. The stage log gets a line before the builds, so that the stages of
# this run can be told from earlier ones.
signoff-builds: | build-folder
	@echo "$$(date -u +%T) make signoff" >> $(STAGE_LOG)
	@$(MAKE) --no-print-directory floorplan b1-sources
	@mkdir -p $(SIGNOFF_OUT); status=0; \
	$(MAKE) --no-print-directory final b1-eco b1-synth > $(SIGNOFF_OUT)/build_a0_b1.log 2>&1 & a0=$$!; \
	$(MAKE) --no-print-directory c0-final d0-final e0-final f0-final f1base-final f1-eco f1-synth g0-final > $(SIGNOFF_OUT)/build_c0_to_g0.log 2>&1 & c0=$$!; \
	wait $$a0 || { status=1; tail -n 20 $(SIGNOFF_OUT)/build_a0_b1.log; }; \
	wait $$c0 || { status=1; tail -n 20 $(SIGNOFF_OUT)/build_c0_to_g0.log; }; \
	$(MAKE) --no-print-directory $(F0_FROZEN_START) || status=1; \
	exit $$status

signoff: signoff-builds
	@mkdir -p $(SIGNOFF_OUT); status=0; pids=""; \
	sha256sum $(JUDGED_FILES) > $(SIGNOFF_OUT)/judged.sha256; \
	printf '%s\n' $(SIGNOFF_NAMES) | xargs -P $(SIGNOFF_AT_ONCE) -I '{}' sh -c \
	  'signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) signoff/{}.toml --out $(SIGNOFF_OUT)/{} > $(SIGNOFF_OUT)/{}.log 2>&1' \
	  || status=1; \
	for name in $(SIGNOFF_NAMES); do \
	  cat $(SIGNOFF_OUT)/$$name.log; \
	  $(MAKE) --no-print-directory signoff-paths SIGNOFF_NAME=$$name || status=1; \
	done; \
	pids=""; \
	for name in $(SIGNOFF_NAMES); do \
	  env -u PNR_CMD $(MAKE) --no-print-directory release-checks-$$name THREADS=$(RELEASE_CHECK_THREADS) \
	    > $(SIGNOFF_OUT)/$$name.checks.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for name in $(SIGNOFF_NAMES); do cat $(SIGNOFF_OUT)/$$name.checks.log; done; \
	if sha256sum --check --quiet $(SIGNOFF_OUT)/judged.sha256; then \
	  echo "signoff: the checks read the $(words $(JUDGED_FILES)) files that sign-off judged"; \
	else echo "signoff: FAIL files changed after sign-off"; status=1; fi; \
	$(MAKE) --no-print-directory stages-of-run || status=1; \
	exit $$status

# The stages since the last make signoff, each of which must have run once.
.PHONY: stages-of-run
stages-of-run:
	@awk '$$2 == "make" && $$3 == "signoff" { n = 0; delete seen; dup = "" } \
	  $$2 != "make" { n++; line[n] = $$0; if (seen[$$2 " " $$3]++) dup = dup " " $$2 "/" $$3 } \
	  END { for (i = 1; i <= n; i++) print "stage ran: " line[i]; \
	        if (dup != "") { print "stages: FAIL ran more than once:" dup; exit 1 } \
	        print "stages: " n " ran, each once" }' $(STAGE_LOG)

# After sign-off the releases are checked side by side, each on
# RELEASE_CHECK_THREADS, with their logs beside the sign-off folders. Their
# makes take the layouts as built (make -o), so that no two of them rewrite
# a stamp of the sources or of synthesis at once.
RELEASE_CHECK_THREADS ?= 3

.PHONY: $(addprefix release-checks-,$(SIGNOFF_NAMES))

release-checks-kmb:
	@status=0; \
	$(MAKE) --no-print-directory -o final final-checks || status=1; \
	$(MAKE) --no-print-directory views $(A0_VIEWS) || status=1; \
	$(MAKE) --no-print-directory views-check-fails $(A0_VIEWS) || status=1; \
	exit $$status

release-checks-kmb_b1:
	@status=0; \
	$(MAKE) --no-print-directory -o b1-eco -o b1-sources -o $(B1_SYNTH_DIR)/kmb.v \
	  b1-checks b1-checks-fails b1-xor || status=1; \
	$(MAKE) --no-print-directory views $(B1_VIEWS) || status=1; \
	$(MAKE) --no-print-directory views-check-fails $(B1_VIEWS) || status=1; \
	exit $$status

release-checks-kmb_f1:
	@status=0; \
	$(MAKE) --no-print-directory -o f1-eco -o f1-sources -o $(F1_SYNTH_DIR)/kmb.v \
	  f1-checks f1-checks-fails f1-xor || status=1; \
	$(MAKE) --no-print-directory -o f1-eco f1-views-check-fails || status=1; \
	exit $$status

release-checks-kmb_c0 release-checks-kmb_d0 release-checks-kmb_e0 release-checks-kmb_f0 release-checks-kmb_g0: release-checks-kmb_%:
	@status=0; \
	$(MAKE) --no-print-directory -o $*-final $*-checks || status=1; \
	$(MAKE) --no-print-directory views $(call rev_views,$*) || status=1; \
	$(MAKE) --no-print-directory views-check-fails $(call rev_views,$*) || status=1; \
	exit $$status

# Layout and views folders of each release
A0_VIEWS = VIEWS_DIR=$(LAYOUT_DIR)/views
B1_VIEWS = LAYOUT_DIR=$(B1_LAYOUT_DIR) VIEWS_DIR=$(B1_LAYOUT_DIR)/views

# LEF, Liberty of both modes at SS, TT and FF, SDC, netlist, SPEF and GDS of
# each release, with their read-back checks.
.PHONY: handoff
handoff: final b1-eco c0-final d0-final e0-final f0-final f1base-final f1-eco g0-final
	$(MAKE) --no-print-directory views $(A0_VIEWS)
	$(MAKE) --no-print-directory views $(B1_VIEWS)
	$(MAKE) --no-print-directory views $(C0_VIEWS)
	$(MAKE) --no-print-directory views $(D0_VIEWS)
	$(MAKE) --no-print-directory views $(E0_VIEWS)
	$(MAKE) --no-print-directory views $(F0_VIEWS)
	$(MAKE) --no-print-directory views $(F1_VIEWS)
	$(MAKE) --no-print-directory views $(G0_VIEWS)

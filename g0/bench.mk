# =============================================================================
# bench.mk  Fault bench of the exact tile error mark of G0
# =============================================================================

# G0's fault bench runs in the simulator on G0's sources, with F0's SRAM
# model and the kit's cell models. A run is named by its test and seed. It
# passes when its last verdict is BENCH PASS and it has made the checks of
# the reads before end tokens and rotations, which need the RTL's retire
# stage.
G0_MARK_BENCH      := build/g0/mark_bench
G0_MARK_BENCH_RUNS := search-1 search-2 sort-1 sort-2 clean-1 clean-2 null_beat-1 null_beat-2 pad_read-1 pad_read-2
G0_MARK_CHECKS     := 'no SRAM of the searched set read' 'no SRAM read at a rotation'

# $(1) folder with rtl/, $(2) run
define g0_mark_run
	@mkdir -p $(1)
	@$(SIM_RUN) g0_mark_fault_tb $(SIM_ZERO_DELAY) $(PARITY_BENCH_FILES) $(addprefix $(1)/,$(g0_RTL_FILES)) \
	  g0/mark_fault_tb.sv +test=$(word 1,$(subst -, ,$(2))) +seed=$(word 2,$(subst -, ,$(2))) \
	  > $(1)/$(2).log 2>&1 || true
endef

# $(1) folder, $(2) run, $(3) what is wrong, $(4) pattern of the failure
define g0_mark_must_fail
	$(call g0_mark_run,$(1),$(2))
	@if ! grep -q '^BENCH FAIL' $(1)/$(2).log || grep -q '^BENCH PASS' $(1)/$(2).log; then \
	  echo "the G0 mark bench passed its $(2) run with $(3), where it must fail"; exit 1; fi
	@grep -m1 -E '$(4)' $(1)/$(2).log || { echo "the $(2) run failed otherwise than expected, log in $(1)/$(2).log"; exit 1; }
	@echo "the G0 mark bench failed its $(2) run with $(3), as it must"
endef

# $(1) file under rtl/, $(2) copy, $(3) lines changed, $(4) what was looked for
define g0_mark_changed
	@test "$$(diff $(g0_SRC)/rtl/$(1) $(2)/rtl/$(1) | grep -c '^[<>] ')" = $(3) || \
	  { echo "$(4) was not found in $(1)"; exit 1; }
endef

.PHONY: g0-mark-bench g0-mark-bench-fails
g0-mark-bench: g0-sources $(CELL_MODELS)
	@rm -rf $(G0_MARK_BENCH)/good && mkdir -p $(G0_MARK_BENCH)/good && cp -r $(g0_SRC)/rtl $(G0_MARK_BENCH)/good/
	$(foreach run,$(G0_MARK_BENCH_RUNS),$(call g0_mark_run,$(G0_MARK_BENCH)/good,$(run))$(newline))
	@status=0; for run in $(G0_MARK_BENCH_RUNS); do \
	  log=$(G0_MARK_BENCH)/good/$$run.log; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1); \
	  echo "$$run: $${verdict:-no verdict}"; [ "$$verdict" = "BENCH PASS" ] || status=1; \
	  for check in $(G0_MARK_CHECKS); do \
	    grep -q "$$check" $$log || { echo "$$run: the check '$$check' was not made"; status=1; }; \
	  done; \
	done; exit $$status

# The bench must fail on bad copies of G0's sources: a tile window that also
# takes the sort events, and so marks the tile searched beside a sort fault;
# a lost tile sent as the plain null beat; a tile window blind once the
# probe generator is done, which misses the tile's last read; a sort window
# that a core reset leaves set; a mark register that a core reset leaves
# set; the padding half of an odd tile's last claim kept in the tile window;
# that half's exception taken in every bank, which drops a step read beside
# the claim; and an end token sent before the contexts are free, which the
# checks of the reads before end tokens and rotations must both catch. Each
# change must be found exactly where meant.
G0_MARK_COPIES := in_flight null_lost last_read no_sort_reset no_mark_reset pad_kept pad_every_bank early_end

g0-mark-bench-fails: g0-sources $(CELL_MODELS)
	@for copy in $(G0_MARK_COPIES); do \
	  rm -rf $(G0_MARK_BENCH)/$$copy && mkdir -p $(G0_MARK_BENCH)/$$copy && cp -r $(g0_SRC)/rtl $(G0_MARK_BENCH)/$$copy/; \
	done
	@sed -i 's/tile_error_q <= tile_error_q || search_event;/tile_error_q <= tile_error_q || search_event || sort_event;/' \
	  $(G0_MARK_BENCH)/in_flight/rtl/search_retire.sv
	$(call g0_mark_changed,search_retire.sv,$(G0_MARK_BENCH)/in_flight,2,the tile window)
	$(call g0_mark_must_fail,$(G0_MARK_BENCH)/in_flight,sort-1,sort events in the tile window,searched during a sort fault.: marked with no fault in its own reads)
	@sed -i "s/assign m_map_tkeep  = {4'd0, out_keep_q || out_mark_q, {3{out_keep_q}}};/assign m_map_tkeep  = {4'd0, {4{out_keep_q}}};/" \
	  $(G0_MARK_BENCH)/null_lost/rtl/map_writer.sv
	$(call g0_mark_changed,map_writer.sv,$(G0_MARK_BENCH)/null_lost,2,the output's tkeep)
	$(call g0_mark_must_fail,$(G0_MARK_BENCH)/null_lost,null_beat-1,a lost tile sent as the null beat,valid flag flipped.: null beat 0000000080000000)
	@sed -i 's/tile_error_q <= tile_error_q || search_event;/tile_error_q <= tile_error_q || (search_event \&\& !gen_done);/' \
	  $(G0_MARK_BENCH)/last_read/rtl/search_retire.sv
	$(call g0_mark_changed,search_retire.sv,$(G0_MARK_BENCH)/last_read,2,the tile window)
	$(call g0_mark_must_fail,$(G0_MARK_BENCH)/last_read,search-1,the search events after the generator dropped,fault in its last read.: not marked)
	@sed -i '/if (rst) begin/{N;/\n      sort_error_q <= 1.b0;/s/\n.*//}' $(G0_MARK_BENCH)/no_sort_reset/rtl/search_retire.sv
	$(call g0_mark_changed,search_retire.sv,$(G0_MARK_BENCH)/no_sort_reset,1,the sort window's reset)
	$(call g0_mark_must_fail,$(G0_MARK_BENCH)/no_sort_reset,sort-1,the sort window kept over a core reset,first after the reset.: marked with no fault)
	@sed -i '/^      out_mark_q    <= 1.b0;$$/d' $(G0_MARK_BENCH)/no_mark_reset/rtl/map_writer.sv
	$(call g0_mark_changed,map_writer.sv,$(G0_MARK_BENCH)/no_mark_reset,1,the mark register's reset)
	$(call g0_mark_must_fail,$(G0_MARK_BENCH)/no_mark_reset,null_beat-1,the mark kept over a core reset,edges into a core reset: m_map_tdata.31. 1)
	@sed -i 's/ && !(h == 1 && read_pad_q);/;/' $(G0_MARK_BENCH)/pad_kept/rtl/bank_slice.sv
	$(call g0_mark_changed,bank_slice.sv,$(G0_MARK_BENCH)/pad_kept,2,the padding half's exception)
	$(call g0_mark_must_fail,$(G0_MARK_BENCH)/pad_kept,pad_read-1,the padding half in the tile window,padding entry 255 flipped.: marked with no fault in its own reads)
	@sed -i 's/read_pad_q <= claim_here \&\& claim_pad;/read_pad_q <= claim_pad;/' $(G0_MARK_BENCH)/pad_every_bank/rtl/bank_slice.sv
	$(call g0_mark_changed,bank_slice.sv,$(G0_MARK_BENCH)/pad_every_bank,2,the padding claim's bank)
	$(call g0_mark_must_fail,$(G0_MARK_BENCH)/pad_every_bank,pad_read-1,the padding exception in every bank,step fault beside its last claim.: not marked)
	@sed -i "s/drained_q <= !rotate \&\& gen_done \&\& top_empty \&\& (ctx_free == '1);/drained_q <= !rotate \&\& gen_done \&\& top_empty;/" \
	  $(G0_MARK_BENCH)/early_end/rtl/search_retire.sv
	$(call g0_mark_changed,search_retire.sv,$(G0_MARK_BENCH)/early_end,2,the drained flag)
	$(call g0_mark_must_fail,$(G0_MARK_BENCH)/early_end,search-1,an end token before the contexts are free,searched set [0-2] is read (within two cycles before|at edge [0-9]+. after) the end token)
	@grep -m1 'within two edges before the rotation' $(G0_MARK_BENCH)/early_end/search-1.log || \
	  { echo "the check of the reads before each rotation passed the early end token"; exit 1; }

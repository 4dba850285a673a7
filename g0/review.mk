# =============================================================================
# review.mk  Review cases of revision G0's tile error mark
# =============================================================================

# The bench runs on F0's sources with G0's patches and F0's SRAM model,
# whose bits it flips. Three cases must fail (design review, rows G0P-1,
# G0P-3 and G0P-4): pad_share on a copy without the fix of row G0P-1, the
# margins check with the window first written in section 19.5, and F1's
# sink on G0's lost-tile beat.
G0_REVIEW         := build/g0/review
G0_REVIEW_SRC     := $(G0_REVIEW)/src
G0_REVIEW_UNFIXED := $(G0_REVIEW)/unfixed
G0_REVIEW_PASS    := lost_tile pad_read other_tile margins reset
G0_REVIEW_MISSES  := pad_share_unfixed margins_as_written f1_sink_lost_tile
G0_SHARE_SEED    := 4

# $(1) folder with rtl/, $(2) bench file, $(3) bench top, $(4) case, $(5) log, $(6) plusargs
g0_review_run = $(SIM_RUN) $(3) $(SIM_ZERO_DELAY) $(PARITY_BENCH_FILES) \
  $(addprefix $(1)/,$(f0_RTL_FILES)) $(2) +test=$(4) $(6) > $(5) 2>&1 || true

g0_run = $(call g0_review_run,$(G0_REVIEW_SRC),g0/review_tb.sv,g0_review_tb,$(1),$(G0_REVIEW)/$(2).log,$(3))

# $(1) folder with rtl/, $(2) log name; the second run flips the claim that
# the first run names
define g0_share_runs
	@$(call g0_review_run,$(1),g0/review_tb.sv,g0_review_tb,pad_share,$(G0_REVIEW)/$(2)_probe.log,+seed=$(G0_SHARE_SEED))
	@args=$$(sed -n 's/.*PAD_SHARE //p' $(G0_REVIEW)/$(2)_probe.log); \
	$(call g0_review_run,$(1),g0/review_tb.sv,g0_review_tb,pad_share,$(G0_REVIEW)/$(2).log,+seed=$(G0_SHARE_SEED) $$args)
endef

.PHONY: g0-review-sources g0-review

g0-review-sources: f0-sources
	@rm -rf $(G0_REVIEW_SRC) $(G0_REVIEW_UNFIXED) && mkdir -p $(G0_REVIEW_SRC) $(G0_REVIEW_UNFIXED)
	@cp -r $(f0_SRC)/rtl $(f0_SRC)/tb $(f0_SRC)/model $(G0_REVIEW_SRC)/
	@for patch in g0/rtl.patch g0/tb.patch; do \
	  patch -p1 --quiet --forward --no-backup-if-mismatch -d $(G0_REVIEW_SRC) < $$patch; \
	done
	@cp -r $(G0_REVIEW_SRC)/rtl $(G0_REVIEW_UNFIXED)/
	@sed -i "s/^      ret_half_q  <= search_half \& ~{claim_here \&\& claim_pad, 1'b0};$$/      ret_half_q  <= search_half;/" \
	  $(G0_REVIEW_UNFIXED)/rtl/bank_slice.sv
	@test "$$(diff $(G0_REVIEW_SRC)/rtl/bank_slice.sv $(G0_REVIEW_UNFIXED)/rtl/bank_slice.sv | grep -c '^> ')" = 1 || \
	  { echo "the return bus's halves were not found"; exit 1; }

# The target fails if a case meant to pass fails, or if a case meant to fail passes.
g0-review: g0-review-sources $(CELL_MODELS)
	@for case in $(G0_REVIEW_PASS); do $(call g0_run,$$case,$$case,); done
	@$(call g0_run,pad_search,pad_search,)
	@$(call g0_run,pad_search,pad_search_wide,+wide)
	@$(call g0_run,pad_search,pad_search_corner,+corner)
	@$(call g0_run,margins,margins_as_written,+as_written)
	@$(call g0_review_run,$(G0_REVIEW_SRC),eco/f1_mark_review_tb.sv,mark_review_tb,null_beat,$(G0_REVIEW)/f1_sink_lost_tile.log,)
	@$(call g0_run,last_read,last_read_probe,+single)
	@args=$$(sed -n 's/.*LAST_READ //p' $(G0_REVIEW)/last_read_probe.log); \
	$(call g0_run,last_read,last_read,+single $$args)
	$(call g0_share_runs,$(G0_REVIEW_UNFIXED),pad_share_unfixed)
	@args=$$(sed -n 's/.*PAD_SHARE //p' $(G0_REVIEW)/pad_share_unfixed_probe.log); \
	$(call g0_review_run,$(G0_REVIEW_SRC),g0/review_tb.sv,g0_review_tb,pad_share,$(G0_REVIEW)/pad_share.log,+seed=$(G0_SHARE_SEED) $$args)
	@status=0; \
	for case in $(G0_REVIEW_PASS) pad_search pad_search_wide pad_search_corner last_read_probe last_read \
	            pad_share_unfixed_probe pad_share; do \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(G0_REVIEW)/$$case.log | tail -n 1); \
	  echo "$$case: $${verdict:-no verdict}"; [ "$$verdict" = "BENCH PASS" ] || status=1; \
	done; \
	for case in $(G0_REVIEW_MISSES); do \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(G0_REVIEW)/$$case.log | tail -n 1); \
	  echo "$$case: $${verdict:-no verdict} (must fail)"; \
	  case "$$verdict" in "BENCH FAIL"*) ;; *) status=1;; esac; \
	done; exit $$status

# ============================================================================
# bench.mk  -  patched copy of the locked testbench
# ============================================================================

# The released bench under tb/ is locked. Its changes since then are one
# patch, applied to a fresh copy so that a half-applied copy never survives
# a failed run. Every bench run, sign-off included, reads the copy.
BENCH_PATCH    := bench/bench.patch
BENCH_SOURCE   := $(BUILD)/bench
BENCH_STAMP    := $(BENCH_SOURCE)/patched.sha256
BENCH_TB_FILES := $(wildcard tb/*.sv tb/models/*.sv)

.PHONY: bench-source

$(BENCH_STAMP): $(BENCH_PATCH) $(BENCH_TB_FILES)
	@rm -rf $(BENCH_SOURCE)
	@mkdir -p $(BENCH_SOURCE)
	@cp -r tb $(BENCH_SOURCE)/
	@patch -p1 -s --no-backup-if-mismatch -d $(BENCH_SOURCE) < $(BENCH_PATCH) \
	    || { rm -rf $(BENCH_SOURCE); echo "bench: $(BENCH_PATCH) does not apply to tb/"; exit 1; }
	@cd $(BENCH_SOURCE) && find tb -type f | sort | xargs sha256sum > patched.sha256
	@echo "bench: $(BENCH_PATCH) applied to a copy in $(BENCH_SOURCE)"

$(BENCH_SOURCE)/tb/%.sv: $(BENCH_STAMP)
	@test -f $@

bench-source: $(BENCH_STAMP)

# MUTANTS THAT THE BENCH MUST KILL
# Each folder in tests/cases/bench_kills holds a one-line fault of the RTL as a patch, the bench
# run that must catch it (run.txt) and the lines that the run must print (expected.txt). The
# patch is applied to a copy of rtl/, the design's bench is built on the copy, and the check
# passes only when that run fails with every expected line. A patch that no longer applies fails.
BENCH_KILL_CASES := tests/cases/bench_kills
BENCH_KILL_WORK := $(BUILD)/bench_kills
BENCH_KILLS := $(notdir $(patsubst %/,%,$(sort $(dir $(wildcard $(BENCH_KILL_CASES)/*/rtl.patch)))))

.PHONY: check-bench-kills $(addprefix bench-kill-,$(BENCH_KILLS))

check-bench-kills: $(addprefix bench-kill-,$(BENCH_KILLS))
	@test -n "$(BENCH_KILLS)" || { echo "no case in $(BENCH_KILL_CASES)"; exit 1; }

$(addprefix bench-kill-,$(BENCH_KILLS)): bench-kill-%:
	@rm -rf $(BENCH_KILL_WORK)/$* && mkdir -p $(BENCH_KILL_WORK)/$*/copy
	@cp -r rtl $(BENCH_KILL_WORK)/$*/copy/
	@patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(BENCH_KILL_WORK)/$*/copy < $(BENCH_KILL_CASES)/$*/rtl.patch \
	  > $(BENCH_KILL_WORK)/$*/patch.log 2>&1 || { cat $(BENCH_KILL_WORK)/$*/patch.log; exit 1; }
	@if diff -rq rtl $(BENCH_KILL_WORK)/$*/copy/rtl > /dev/null; then echo "$* changes nothing in rtl/"; exit 1; fi
	@BENCH_RTL=$(BENCH_KILL_WORK)/$*/copy/rtl BENCH_BUILD=$(BENCH_KILL_WORK)/$*/bench \
	  bash tb/run_bench.sh "$$(cat $(BENCH_KILL_CASES)/$*/run.txt)" > $(BENCH_KILL_WORK)/$*/check.log 2>&1; \
	  status=$$?; \
	  if ! ls $(BENCH_KILL_WORK)/$*/bench/run.*.log > /dev/null 2>&1; then \
	    cat $(BENCH_KILL_WORK)/$*/check.log; echo "$*: the bench did not run"; exit 1; fi; \
	  cat $(BENCH_KILL_WORK)/$*/bench/run.*.log >> $(BENCH_KILL_WORK)/$*/check.log; \
	  $(call expect_failure,$(BENCH_KILL_WORK)/$*/check.log,$(BENCH_KILL_CASES)/$*)

# Directed case of release 1.6: a burst's header taken at the decoder port behind a rejected burst. The case runs
# first in a host run of the bench, and +r16_case_only ends that run after the case, so that it runs here alone.

# Sources and runs of the bench on release 1.6's copy, and on a copy with release 1.5's dispatch
r16_case_DIR ?= build/r16_case
r16_case_DESIGN := designs/baraboo_16.json
r16_case_GOOD_DIR := $(r16_case_DIR)/runs/r16
r16_case_BAD_DIR := $(r16_case_DIR)/runs/dispatch
r16_case_COPY := $(r16_case_DIR)/bad/dispatch
r16_case_design = $(shell python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); print($(1))' \
	$(r16_case_DESIGN))
r16_case_FILES := $(call r16_case_design," ".join(design["files"] + design["bench"]["files"]))
r16_case_PERIOD := $(call r16_case_design,design["clocks"][0]["period_ns"])
r16_case_THREADS ?= 2

# Host run of the case, which the design's bench must list: sign-off runs the case in it
r16_case_HOST := reject
r16_case_PLUSARGS := $(call r16_case_design," ".join(design["bench"]["plusargs"]))
r16_case_UNLISTED := $(filter-out $(r16_case_PLUSARGS),+test=$(r16_case_HOST))

# Error of the case's own that the run on release 1.5's dispatch must end with
r16_case_MESSAGE := ^ERROR .*busy header case: .*IDLE set while B was work of the block

# Case on release 1.6's copy, with a clean summary
r16-case: $(r16_case_GOOD_DIR)/busy_header.log
	test -z "$(r16_case_UNLISTED)" || { echo "r16-case: $(r16_case_DESIGN) lists no run $(r16_case_UNLISTED)"; exit 1; }
	python3 scripts/bench_verdict.py $^ | tee $(r16_case_DIR)/runs/verdict.txt
	grep -H 'busy header case: [0-9]* steps, 40 offsets of the clear, .* 0 errors$$' $< \
		|| { echo "r16-case: no clean summary of the busy header case"; exit 1; }
	@echo "r16-case: the busy header case passes on release 1.6's copy"

# Case on the copy with release 1.5's dispatch, which must fail with the case's own error
r16-case-bad: $(r16_case_BAD_DIR)/busy_header.log
	grep -H '^BENCH FAIL\|^exit ' $< || true
	grep -q '^BENCH FAIL' $< || { echo "r16-case-bad: the bench did not fail in $<"; exit 1; }
	grep -H -m 2 '$(r16_case_MESSAGE)' $< || { echo "r16-case-bad: no error of the case's own in $<"; exit 1; }
	@echo "r16-case-bad: the busy header case fails on release 1.5's dispatch, as it must"
.PHONY: r16-case r16-case-bad

# Copy release 1.6's sources and take release 1.5's dispatch back; no other file may differ
$(r16_case_COPY)/undone.diff: $(r16_SRC)/patched $(r15_SRC)/patched
	rm -rf $(r16_case_COPY) && mkdir -p $(r16_case_COPY)
	cp -r $(r16_SRC)/rtl $(r16_SRC)/tb $(r16_case_COPY)/
	cp $(r15_SRC)/rtl/dispatch.sv $(r16_case_COPY)/rtl/
	diff -r $(r16_SRC)/rtl $(r16_case_COPY)/rtl > $@.part; test $$? -eq 1
	test "$$(diff -rq $(r16_SRC)/rtl $(r16_case_COPY)/rtl | wc -l)" = 1 \
		|| { echo "r16-case-bad: the copy differs from release 1.6's in other files"; exit 1; }
	mv $@.part $@

# Write the source lists: release 1.6's copy, and the copy with release 1.5's dispatch
$(r16_case_GOOD_DIR)/bench.f: $(r16_case_DESIGN) $(r16_SRC)/patched
	mkdir -p $(dir $@)
	printf '%s\n' --timescale 1ns/1ps $(KIT_MODELS) $(r16_case_FILES) > $@

$(r16_case_BAD_DIR)/bench.f: $(r16_case_DESIGN) $(r16_case_COPY)/undone.diff
	mkdir -p $(dir $@)
	printf '%s\n' --timescale 1ns/1ps $(KIT_MODELS) $(subst $(r16_SRC)/,$(r16_case_COPY)/,$(r16_case_FILES)) > $@

# Run the case alone in its host run, keeping the log of a failed run with its exit
define r16_case_simulate
	printf '%s\n' '-f $<' '+test=$(r16_case_HOST)' '+r16_case_only' '+period_ns=$(r16_case_RUN_PERIOD)' \
		> $(basename $@).f
	@echo "r16 case: run the busy header case alone in test $(r16_case_HOST) at $(r16_case_RUN_PERIOD) ns on $(dir $@)"
	start=$$(date +%s); $(call simulate,$(basename $@).f,baraboo_tb,$@.part); status=$$?; \
		echo "exit $$status, $$(( $$(date +%s) - start )) s" >> $@.part; mv $@.part $@
endef

# Threads and clk period of each run
$(r16_case_DIR)/runs/%.log: SIM_THREADS = $(r16_case_THREADS)
$(r16_case_DIR)/runs/%.log: r16_case_RUN_PERIOD = $(r16_case_PERIOD)

$(r16_case_GOOD_DIR)/%.log: $(r16_case_GOOD_DIR)/bench.f
	$(r16_case_simulate)

$(r16_case_BAD_DIR)/%.log: $(r16_case_BAD_DIR)/bench.f
	$(r16_case_simulate)

# CI: the case on release 1.6's copy and on the copy with release 1.5's dispatch, side by side
ci-r16-case:
	$(MAKE) --no-print-directory -j 2 r16-case r16-case-bad r16_case_DIR=$(ci_DIR)/r16_case
.PHONY: ci-r16-case

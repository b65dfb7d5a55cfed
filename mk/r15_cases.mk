# Directed cases of release 1.5, one for each fault that its RTL patch mends. Each case runs first in a host run of
# the bench, and +r15_case_only ends that run after the case, so that the case runs here alone.

# Sources and runs of the bench on release 1.5's copy, and on copies with one mend undone each
r15_cases_DIR ?= build/r15_cases
r15_cases_DESIGN := designs/baraboo_15.json
r15_cases_GOOD_DIR := $(r15_cases_DIR)/runs/r15
r15_cases_SLOW_DIR := $(r15_cases_DIR)/runs/r15_slow
r15_cases_design = $(shell python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); print($(1))' \
	$(r15_cases_DESIGN))
r15_cases_FILES := $(call r15_cases_design," ".join(design["files"] + design["bench"]["files"]))
r15_cases_PERIOD := $(call r15_cases_design,design["clocks"][0]["period_ns"])
r15_cases_RUNS := preset_held enable_clear apb_reset_write
r15_cases_THREADS ?= 2

# Host run of each case
r15_cases_HOST_preset_held := reset_core
r15_cases_HOST_enable_clear := overlap
r15_cases_HOST_apb_reset_write := reset_apb

# Host runs that the design's bench leaves out, which must be none: sign-off runs each case in its host run
r15_cases_PLUSARGS := $(call r15_cases_design," ".join(design["bench"]["plusargs"]))
r15_cases_UNLISTED := $(filter-out $(r15_cases_PLUSARGS),$(foreach run,$(r15_cases_RUNS),+test=$(r15_cases_HOST_$(run))))

# The APB reset case also runs with clk at the base grade's 8.5 ns. At 8.0 ns the core performs a write that an
# APB reset drops before the pclk edge at which a bridge that is open in the reset takes the master's new address,
# so the case cannot see that fault there.
r15_cases_SLOW_PERIOD := 8.5
r15_cases_SLOW_RUNS := apb_reset_write

# Each fault's copy: release 1.5's copy with release 1.4's files that the mend changed, its case, and the case's
# own error that the run must end with
r15_cases_FAULTS := register_file dispatch apb_bridge
r15_cases_UNDO_register_file := register_file.sv
r15_cases_UNDO_dispatch := dispatch.sv baraboo.sv
r15_cases_UNDO_apb_bridge := apb_bridge.sv
r15_cases_CASE_register_file := preset_held
r15_cases_CASE_dispatch := enable_clear
r15_cases_CASE_apb_bridge := apb_reset_write
r15_cases_MESSAGE_register_file := ^ERROR .*preset held case: the write of [0-9a-f]* to HEAD ended without apb_slverr
r15_cases_MESSAGE_dispatch := ^ERROR .*enable clear case: .* waited [0-9]* cycles at the port with ENABLE clear
r15_cases_MESSAGE_apb_bridge := ^ERROR .*APB reset write case: CODE reads 0000ae84
r15_cases_BAD_LOGS := $(foreach fault,$(r15_cases_FAULTS),$(r15_cases_DIR)/runs/$(fault)/$(r15_cases_CASE_$(fault)).log)

# Cases on release 1.5's copy, each with a clean summary of its own
r15-cases: $(foreach run,$(r15_cases_RUNS),$(r15_cases_GOOD_DIR)/$(run).log) \
		$(foreach run,$(r15_cases_SLOW_RUNS),$(r15_cases_SLOW_DIR)/$(run)_slow.log)
	test -z "$(r15_cases_UNLISTED)" || { echo "r15-cases: $(r15_cases_DESIGN) lists no run $(r15_cases_UNLISTED)"; exit 1; }
	python3 scripts/bench_verdict.py $^ | tee $(r15_cases_DIR)/runs/verdict.txt
	grep -H 'preset held case: the burst completed once, .* 0 errors' $(filter %/preset_held.log,$^) \
		|| { echo "r15-cases: no clean summary of the preset held case"; exit 1; }
	grep -H 'enable clear case: [0-9]* steps, .* 0 errors' $(filter %/enable_clear.log,$^) \
		|| { echo "r15-cases: no clean summary of the enable clear case"; exit 1; }
	for log in $(filter %/apb_reset_write.log %/apb_reset_write_slow.log,$^); do grep -H 'APB reset write case: [0-9]* resets, .* 0 errors$$' $$log \
		|| { echo "r15-cases: no clean summary of the APB reset write case in $$log"; exit 1; }; done
	@echo "r15-cases: the three cases pass on release 1.5's copy"

# Each case on the copy with its fault's mend undone, which must fail with the case's own error
define r15_cases_bad_check
	grep -H '^BENCH FAIL\|^exit ' $(1) || true
	grep -q '^BENCH FAIL' $(1) || { echo "r15-cases-bad: the bench did not fail in $(1)"; exit 1; }
	grep -H -m 2 '$(2)' $(1) || { echo "r15-cases-bad: no error of the case's own in $(1)"; exit 1; }

endef

r15-cases-bad: $(r15_cases_BAD_LOGS)
	$(foreach fault,$(r15_cases_FAULTS),$(call r15_cases_bad_check,$(r15_cases_DIR)/runs/$(fault)/$(r15_cases_CASE_$(fault)).log,$(r15_cases_MESSAGE_$(fault))))
	@echo "r15-cases-bad: each case fails on the copy with its fault's mend undone, as it must"
.PHONY: r15-cases r15-cases-bad

# Copy release 1.5's sources and take release 1.4's files back for one fault; no other file may differ
$(r15_cases_DIR)/bad/%/undone.diff: $(r15_SRC)/patched $(r14_SRC)/patched
	test -n "$(r15_cases_UNDO_$*)" || { echo "r15-cases-bad: no fault $*"; exit 1; }
	rm -rf $(r15_cases_DIR)/bad/$* && mkdir -p $(r15_cases_DIR)/bad/$*
	cp -r $(r15_SRC)/rtl $(r15_SRC)/tb $(r15_cases_DIR)/bad/$*/
	cp $(addprefix $(r14_SRC)/rtl/,$(r15_cases_UNDO_$*)) $(r15_cases_DIR)/bad/$*/rtl/
	diff -r $(r15_SRC)/rtl $(r15_cases_DIR)/bad/$*/rtl > $@.part; test $$? -eq 1
	test "$$(diff -rq $(r15_SRC)/rtl $(r15_cases_DIR)/bad/$*/rtl | wc -l)" = "$(words $(r15_cases_UNDO_$*))" \
		|| { echo "r15-cases-bad: the copy for $* differs from release 1.5's in other files"; exit 1; }
	mv $@.part $@

.SECONDARY: $(foreach fault,$(r15_cases_FAULTS),$(r15_cases_DIR)/bad/$(fault)/undone.diff)

# Write the source lists: release 1.5's copy, and each fault's copy
$(r15_cases_GOOD_DIR)/bench.f $(r15_cases_SLOW_DIR)/bench.f: $(r15_cases_DESIGN) $(r15_SRC)/patched
	mkdir -p $(dir $@)
	printf '%s\n' --timescale 1ns/1ps $(KIT_MODELS) $(r15_cases_FILES) > $@

$(r15_cases_DIR)/runs/%/bench.f: $(r15_cases_DESIGN) $(r15_cases_DIR)/bad/%/undone.diff
	mkdir -p $(dir $@)
	printf '%s\n' --timescale 1ns/1ps $(KIT_MODELS) $(subst $(r15_SRC)/,$(r15_cases_DIR)/bad/$*/,$(r15_cases_FILES)) > $@

# Run one case alone in its host run, keeping the log of a failed run with its exit
define r15_cases_simulate
	test -n "$(r15_cases_HOST_$*)" || { echo "r15 cases: no host run for $*"; exit 1; }
	printf '%s\n' '-f $<' '+test=$(r15_cases_HOST_$*)' '+r15_case_only' '+period_ns=$(r15_cases_RUN_PERIOD)' \
		> $(basename $@).f
	@echo "r15 cases: run $* alone in test $(r15_cases_HOST_$*) at $(r15_cases_RUN_PERIOD) ns on $(dir $@)"
	start=$$(date +%s); $(call simulate,$(basename $@).f,baraboo_tb,$@.part); status=$$?; \
		echo "exit $$status, $$(( $$(date +%s) - start )) s" >> $@.part; mv $@.part $@
endef

# Threads and clk period of each run; the bridge's fault shows only at the slower clk (see above)
$(r15_cases_DIR)/runs/%.log: SIM_THREADS = $(r15_cases_THREADS)
$(r15_cases_DIR)/runs/%.log: r15_cases_RUN_PERIOD = $(r15_cases_PERIOD)
$(r15_cases_SLOW_DIR)/%.log: r15_cases_RUN_PERIOD = $(r15_cases_SLOW_PERIOD)
$(r15_cases_DIR)/runs/apb_bridge/%.log: r15_cases_RUN_PERIOD = $(r15_cases_SLOW_PERIOD)

$(r15_cases_GOOD_DIR)/%.log: $(r15_cases_GOOD_DIR)/bench.f
	$(r15_cases_simulate)

$(r15_cases_SLOW_DIR)/%_slow.log: $(r15_cases_SLOW_DIR)/bench.f
	$(r15_cases_simulate)

$(r15_cases_DIR)/runs/register_file/%.log: $(r15_cases_DIR)/runs/register_file/bench.f
	$(r15_cases_simulate)

$(r15_cases_DIR)/runs/dispatch/%.log: $(r15_cases_DIR)/runs/dispatch/bench.f
	$(r15_cases_simulate)

$(r15_cases_DIR)/runs/apb_bridge/%.log: $(r15_cases_DIR)/runs/apb_bridge/bench.f
	$(r15_cases_simulate)

# CI: the cases on release 1.5's copy and on each fault's copy, three runs at a time
ci-r15-cases:
	$(MAKE) --no-print-directory -j 3 r15-cases r15-cases-bad r15_cases_DIR=$(ci_DIR)/r15_cases
.PHONY: ci-r15-cases

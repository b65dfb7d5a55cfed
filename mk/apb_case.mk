# Directed APB case of release 1.3

# Sources and run of the release 1.3 bench
apb_case_DIR ?= build/apb_case
apb_case_DESIGN := designs/baraboo_13.json
apb_case_BAD_SRC := $(apb_case_DIR)/bad
apb_case_GOOD_DIR := $(apb_case_DIR)/runs/patched
apb_case_BAD_DIR := $(apb_case_DIR)/runs/answered_at_once
apb_case_design = $(shell python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); print($(1))' $(apb_case_DESIGN))
apb_case_FILES := $(call apb_case_design," ".join(design["files"] + design["bench"]["files"]))
apb_case_PERIOD := $(call apb_case_design,design["clocks"][0]["period_ns"])
# The case runs after the power-on reset of every test, and the plusarg ends the run there
apb_case_PLUSARGS := +test=workload +apb_drain_only

# The bridge's pending flag, as the released RTL sets it for a setup phase that meets the drain, and the same
# setup answered at once instead. Never setting the flag would not do: the bridge's take-up of a missed setup phase
# starts the same access at the same edge, so no APB master that keeps to the protocol could see the difference.
apb_case_RULE := pending_q <= 1'b1;
apb_case_BAD_RULE := ready_q <= 1'b1;
apb_case_MESSAGE := ERROR .*APB drain case: the

# Case on the patched copy
r13-apb-check: $(apb_case_GOOD_DIR)/apb_drain.log
	python3 scripts/bench_verdict.py $^ | tee $(apb_case_GOOD_DIR)/verdict.txt
	grep -H 'APB drain case: [0-9]* accesses, [1-9][0-9]* of them at once after the last, 0 errors' $^ \
		|| { echo "r13-apb-check: no clean summary of the case in $^"; exit 1; }
	@echo "r13-apb-check: the APB drain case passes on the patched copy"

# Case on the copy whose bridge answers the setup at once
r13-apb-bad: $(apb_case_BAD_DIR)/apb_drain.log
	grep -H '^BENCH FAIL\|^exit ' $^ || true
	grep -q '^BENCH FAIL' $^ || { echo "r13-apb-bad: the bench did not fail on the broken copy"; exit 1; }
	grep -H -m 2 '$(apb_case_MESSAGE)' $^
	@echo "r13-apb-bad: the APB drain case fails on the copy whose bridge answers the setup at once, as it must"
.PHONY: r13-apb-check r13-apb-bad

# Copy the patched sources and answer the setup phase that meets the drain at once
$(apb_case_BAD_SRC)/answered_at_once.diff: $(r13_SRC)/patched
	test "$$(grep -cF "$(apb_case_RULE)" $(r13_SRC)/rtl/apb_bridge.sv)" = 1 \
		|| { echo "r13-apb-bad: the pending flag's update in apb_bridge.sv was not found once"; exit 1; }
	rm -rf $(apb_case_BAD_SRC) && mkdir -p $(dir $(apb_case_BAD_SRC))
	cp -r $(r13_SRC) $(apb_case_BAD_SRC)
	sed -i -e "s@$(apb_case_RULE)@$(apb_case_BAD_RULE)@" $(apb_case_BAD_SRC)/rtl/apb_bridge.sv
	! grep -qF "$(apb_case_RULE)" $(apb_case_BAD_SRC)/rtl/apb_bridge.sv \
		|| { echo "r13-apb-bad: the pending flag's update is still in the copy"; exit 1; }
	diff $(r13_SRC)/rtl/apb_bridge.sv $(apb_case_BAD_SRC)/rtl/apb_bridge.sv > $@.part; test $$? -eq 1
	test "$$(grep -c '^[<>]' $@.part)" = 2 || { echo "r13-apb-bad: the copy differs in more than one line"; exit 1; }
	mv $@.part $@
	cat $@

# Write the source lists of both copies
$(apb_case_GOOD_DIR)/bench.f: $(apb_case_DESIGN) $(r13_SRC)/patched
	mkdir -p $(dir $@)
	printf '%s\n' --timescale 1ns/1ps $(KIT_MODELS) $(apb_case_FILES) > $@

$(apb_case_BAD_DIR)/bench.f: $(apb_case_DESIGN) $(apb_case_BAD_SRC)/answered_at_once.diff
	mkdir -p $(dir $@)
	printf '%s\n' --timescale 1ns/1ps $(KIT_MODELS) $(subst $(r13_SRC)/,$(apb_case_BAD_SRC)/,$(apb_case_FILES)) > $@

# Run the case alone, keeping the log of a failed run with its exit
define apb_case_simulate
	printf '%s\n' '-f $<' $(apb_case_PLUSARGS) '+period_ns=$(apb_case_PERIOD)' > $(basename $@).f
	@echo "APB drain case: run on $(dir $@)"
	start=$$(date +%s); $(call simulate,$(basename $@).f,baraboo_tb,$@.part); status=$$?; \
		echo "exit $$status, $$(( $$(date +%s) - start )) s" >> $@.part; mv $@.part $@
endef

$(apb_case_DIR)/runs/%/apb_drain.log: SIM_THREADS = 1

$(apb_case_GOOD_DIR)/apb_drain.log: $(apb_case_GOOD_DIR)/bench.f
	$(apb_case_simulate)

$(apb_case_BAD_DIR)/apb_drain.log: $(apb_case_BAD_DIR)/bench.f
	$(apb_case_simulate)

# CI: the case on the patched copy and on the copy whose bridge answers the setup at once
ci-apb-case:
	$(MAKE) --no-print-directory -j 2 r13-apb-check r13-apb-bad apb_case_DIR=$(ci_DIR)/apb_case
.PHONY: ci-apb-case

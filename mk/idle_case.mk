# Directed IDLE case of release 1.4

# Sources and run of the release 1.4 bench
idle_case_DIR ?= build/idle_case
idle_case_DESIGN := designs/baraboo_14.json
idle_case_CHECK := eco/idle_check.sv
idle_case_BAD_SRC := $(idle_case_DIR)/bad
idle_case_GOOD_DIR := $(idle_case_DIR)/runs/patched
idle_case_BAD_DIR := $(idle_case_DIR)/runs/idle_at_start
idle_case_design = $(shell python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); print($(1))' \
	$(idle_case_DESIGN))
idle_case_FILES := $(call idle_case_design," ".join(design["files"] + design["bench"]["files"]))
idle_case_PERIOD := $(call idle_case_design,design["clocks"][0]["period_ns"])
# The case runs after the power-on reset of the workload run, and the plusarg ends the run there
idle_case_PLUSARGS := +test=workload +idle_case_only

# The drain's event as the RTL patch writes it, and the faulty copy's event when work starts instead
idle_case_RULE := assign events = {busy_last_q & ~busy,
idle_case_BAD_RULE := assign events = {~busy_last_q & busy,
idle_case_MESSAGE := ERROR .*IRQ_STATUS reads [0-9a-f]*: IDLE 1, the bench expects 0

# Case on release 1.4's copy, with the register file's IDLE check bound in to count the drains that met a clear
r14-idle-case: $(idle_case_GOOD_DIR)/idle_case.log
	python3 scripts/bench_verdict.py $^ | tee $(idle_case_GOOD_DIR)/verdict.txt
	grep -H 'IDLE case: [0-9]* drains .* 0 errors' $^ || { echo "r14-idle-case: no clean summary of the case in $^"; exit 1; }
	grep -H -E 'idle check: ([2-9]|[1-9][0-9]+) coincident drain and clear cycles' $^ \
		|| { echo "r14-idle-case: the IDLE check saw fewer than two drains meet a clear in $^"; exit 1; }
	@echo "r14-idle-case: the IDLE case passes on release 1.4's copy"

# Case on the copy that sets IDLE when work starts
r14-idle-case-bad: $(idle_case_BAD_DIR)/idle_case.log
	grep -H '^BENCH FAIL\|^exit ' $^ || true
	grep -q '^BENCH FAIL' $^ || { echo "r14-idle-case-bad: the bench did not fail on the faulty copy"; exit 1; }
	grep -H -m 2 '$(idle_case_MESSAGE)' $^
	@echo "r14-idle-case-bad: the IDLE case fails on the copy that sets IDLE when work starts, as it must"
.PHONY: r14-idle-case r14-idle-case-bad

# Copy release 1.4's sources and set IDLE where busy rises instead of where it falls
$(idle_case_BAD_SRC)/idle_at_start.diff: $(r14_SRC)/patched
	test "$$(grep -cF '$(idle_case_RULE)' $(r14_SRC)/rtl/register_file.sv)" = 1 \
		|| { echo "r14-idle-case-bad: the drain's event in register_file.sv was not found once"; exit 1; }
	rm -rf $(idle_case_BAD_SRC) && mkdir -p $(dir $(idle_case_BAD_SRC))
	cp -r $(r14_SRC) $(idle_case_BAD_SRC)
	sed -i -e 's@$(idle_case_RULE)@$(subst &,\&,$(idle_case_BAD_RULE))@' $(idle_case_BAD_SRC)/rtl/register_file.sv
	grep -qF '$(idle_case_BAD_RULE)' $(idle_case_BAD_SRC)/rtl/register_file.sv \
		&& ! grep -qF '$(idle_case_RULE)' $(idle_case_BAD_SRC)/rtl/register_file.sv \
		|| { echo "r14-idle-case-bad: the copy's register_file.sv does not set IDLE when work starts"; exit 1; }
	diff $(r14_SRC)/rtl/register_file.sv $(idle_case_BAD_SRC)/rtl/register_file.sv > $@.part; test $$? -eq 1
	test "$$(grep -c '^[<>]' $@.part)" = 2 || { echo "r14-idle-case-bad: the copy differs in more than one line"; exit 1; }
	mv $@.part $@
	cat $@

# Write the source lists of both copies, the check bound in on release 1.4's alone, so that the bench's own
# errors fail the faulty copy
$(idle_case_GOOD_DIR)/bench.f: $(idle_case_DESIGN) $(r14_SRC)/patched $(idle_case_CHECK)
	mkdir -p $(dir $@)
	printf '%s\n' --timescale 1ns/1ps $(KIT_MODELS) $(idle_case_FILES) $(idle_case_CHECK) > $@

$(idle_case_BAD_DIR)/bench.f: $(idle_case_DESIGN) $(idle_case_BAD_SRC)/idle_at_start.diff
	mkdir -p $(dir $@)
	printf '%s\n' --timescale 1ns/1ps $(KIT_MODELS) $(subst $(r14_SRC)/,$(idle_case_BAD_SRC)/,$(idle_case_FILES)) > $@

# Run the case alone, keeping the log of a failed run with its exit
define idle_case_simulate
	printf '%s\n' '-f $<' $(idle_case_PLUSARGS) '+period_ns=$(idle_case_PERIOD)' > $(basename $@).f
	@echo "IDLE case: run on $(dir $@)"
	start=$$(date +%s); $(call simulate,$(basename $@).f,baraboo_tb,$@.part); status=$$?; \
		echo "exit $$status, $$(( $$(date +%s) - start )) s" >> $@.part; mv $@.part $@
endef

$(idle_case_DIR)/runs/%/idle_case.log: SIM_THREADS = 1

$(idle_case_GOOD_DIR)/idle_case.log: $(idle_case_GOOD_DIR)/bench.f
	$(idle_case_simulate)

$(idle_case_BAD_DIR)/idle_case.log: $(idle_case_BAD_DIR)/bench.f
	$(idle_case_simulate)

# CI: the case on release 1.4's copy and on the copy that sets IDLE when work starts
ci-idle-case:
	$(MAKE) --no-print-directory -j 2 r14-idle-case r14-idle-case-bad idle_case_DIR=$(ci_DIR)/idle_case
.PHONY: ci-idle-case

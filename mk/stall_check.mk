# STALLED rule of release 1.1

# Sources and runs of the release 1.1 bench
stall_DIR ?= build/stall_check
stall_DESIGN := designs/baraboo_eco1.json
stall_CHECK := eco/stalled_check.sv
stall_BAD_SRC := $(stall_DIR)/bad
stall_PATCHED_DIR := $(stall_DIR)/runs/patched
stall_CLEAR_WINS_DIR := $(stall_DIR)/runs/clear_wins
stall_design = $(shell python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); print($(1))' $(stall_DESIGN))
stall_FILES := $(call stall_design," ".join(design["files"]))
stall_BENCH := $(filter-out $(stall_CHECK),$(call stall_design," ".join(design["bench"]["files"])))
stall_PERIOD := $(call stall_design,design["clocks"][0]["period_ns"])
stall_RUNS ?= $(call stall_design," ".join(entry.split("="$(comma) 1)[1] for entry in design["bench"]["plusargs"]))
# Only the backpressure run's directed stall meets clears of STALLED, so the copy with the clear winning runs it alone
stall_BAD_RUNS ?= backpressure

# The register's update, as the patch writes it and with the clear winning for bit 3
stall_RULE := (irq_status_q & ~cleared) | events;
stall_BAD_RULE := {(irq_status_q[3] | events[3]) \& ~cleared[3], (irq_status_q[2:0] \& ~cleared[2:0]) | events[2:0]};
stall_MESSAGE := after a stall event met a clear of bit 3

# Check on the patched copy
eco1-stall-check: $(foreach run,$(stall_RUNS),$(stall_PATCHED_DIR)/$(run).log)
	python3 scripts/bench_verdict.py $^ | tee $(stall_PATCHED_DIR)/verdict.txt
	for log in $^; do grep -H '^stalled check: ' $$log || { echo "eco1-stall-check: no count of the check in $$log"; exit 1; }; done
	@echo "eco1-stall-check: the STALLED check passes in every run on the patched copy"

# Check on the copy with the clear winning
eco1-stall-bad: $(foreach run,$(stall_BAD_RUNS),$(stall_CLEAR_WINS_DIR)/$(run).log)
	for log in $^; do grep -H '^stalled check: \|^exit ' $$log || true; done
	grep -H -m 2 '$(stall_MESSAGE)' $^
	@echo "eco1-stall-bad: the STALLED check fails on the copy with the clear winning, as it must"
.PHONY: eco1-stall-check eco1-stall-bad

# Copy the patched sources and let the clear win over the event for bit 3
$(stall_BAD_SRC)/clear_wins.diff: $(eco1_SRC)/patched
	rm -rf $(stall_BAD_SRC) && mkdir -p $(dir $(stall_BAD_SRC))
	cp -r $(eco1_SRC) $(stall_BAD_SRC)
	sed -i -e 's@$(stall_RULE)@$(stall_BAD_RULE)@' $(stall_BAD_SRC)/rtl/register_file.sv
	grep -qF '(irq_status_q[3] | events[3]) & ~cleared[3]' $(stall_BAD_SRC)/rtl/register_file.sv \
		&& ! grep -qF '$(stall_RULE)' $(stall_BAD_SRC)/rtl/register_file.sv \
		|| { echo "eco1-stall-bad: the update of irq_status_q in register_file.sv was not found"; exit 1; }
	diff $(eco1_SRC)/rtl/register_file.sv $(stall_BAD_SRC)/rtl/register_file.sv > $@.part; test $$? -eq 1
	mv $@.part $@
	cat $@

# Write the source lists of both copies, with the check bound in
$(stall_PATCHED_DIR)/bench.f: $(stall_DESIGN) $(eco1_SRC)/patched
	mkdir -p $(dir $@)
	printf '%s\n' --timescale 1ns/1ps $(KIT_MODELS) $(stall_FILES) $(stall_BENCH) $(stall_CHECK) > $@

$(stall_CLEAR_WINS_DIR)/bench.f: $(stall_DESIGN) $(stall_BAD_SRC)/clear_wins.diff
	mkdir -p $(dir $@)
	printf '%s\n' --timescale 1ns/1ps $(KIT_MODELS) $(subst $(eco1_SRC)/,$(stall_BAD_SRC)/,$(stall_FILES) $(stall_BENCH)) \
		$(stall_CHECK) > $@

# Run one test on one thread, so that make -j sets the load
# Keep the log of a failed run with its exit, as the gate runs do
define stall_simulate
	printf '%s\n' '-f $<' '+test=$*' '+period_ns=$(stall_PERIOD)' > $(basename $@).f
	@echo "stalled check: run $* on $(dir $@)"
	start=$$(date +%s); $(call simulate,$(basename $@).f,baraboo_tb,$@.part); status=$$?; \
		echo "exit $$status, $$(( $$(date +%s) - start )) s" >> $@.part; mv $@.part $@
endef

$(stall_DIR)/runs/%.log: SIM_THREADS = 1

$(stall_PATCHED_DIR)/%.log: $(stall_PATCHED_DIR)/bench.f $(stall_CHECK)
	$(stall_simulate)

$(stall_CLEAR_WINS_DIR)/%.log: $(stall_CLEAR_WINS_DIR)/bench.f $(stall_CHECK)
	$(stall_simulate)

# CI: the check on the patched copy and on the copy with the clear winning
ci-stall:
	$(MAKE) --no-print-directory -j 4 eco1-stall-check eco1-stall-bad stall_DIR=$(ci_DIR)/stall_check
.PHONY: ci-stall

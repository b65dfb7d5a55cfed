# IDLE rule of release 1.4

# Sources and runs of the release 1.4 bench
idle_check_DIR ?= build/idle_check
idle_check_DESIGN := designs/baraboo_14.json
idle_check_CHECK := eco/idle_check.sv
idle_check_BAD_SRC := $(idle_check_DIR)/bad
idle_check_PATCHED_DIR := $(idle_check_DIR)/runs/patched
idle_check_CLEAR_WINS_DIR := $(idle_check_DIR)/runs/clear_wins
idle_check_design = $(shell python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); print($(1))' \
	$(idle_check_DESIGN))
idle_check_FILES := $(call idle_check_design," ".join(design["files"]))
idle_check_BENCH := $(call idle_check_design," ".join(design["bench"]["files"]))
idle_check_PERIOD := $(call idle_check_design,design["clocks"][0]["period_ns"])
idle_check_RUNS ?= $(call idle_check_design," ".join(entry.split("="$(comma) 1)[1] for entry in design["bench"]["plusargs"]))
# Only the workload run holds the directed IDLE case, whose sweep meets clears of IDLE at drains, so the copy with
# the clear winning runs it alone
idle_check_BAD_RUNS ?= workload

# The register's update, as the patch writes it and with the clear winning for bit 4
idle_check_RULE := (irq_status_q & ~cleared) | events;
idle_check_BAD_RULE := {(irq_status_q[4] | events[4]) \& ~cleared[4], (irq_status_q[3:0] \& ~cleared[3:0]) | events[3:0]};
idle_check_MESSAGE := idle check: IDLE is 0 after a drain met a clear of bit 4

# Check on release 1.4's copy
r14-idle-check: $(foreach run,$(idle_check_RUNS),$(idle_check_PATCHED_DIR)/$(run).log)
	for log in $^; do grep -H '^idle check: [0-9]' $$log || { echo "r14-idle-check: no count of the check in $$log"; exit 1; }; done
	if grep -H -m 2 '^ERROR.*idle check: ' $^; then echo "r14-idle-check: the IDLE check fails"; exit 1; fi
	python3 scripts/bench_verdict.py $^ | tee $(idle_check_PATCHED_DIR)/verdict.txt
	@echo "r14-idle-check: the IDLE check passes in every run on release 1.4's copy"

# Check on the copy with the clear winning
r14-idle-bad: $(foreach run,$(idle_check_BAD_RUNS),$(idle_check_CLEAR_WINS_DIR)/$(run).log)
	for log in $^; do grep -H '^idle check: [0-9]\|^exit ' $$log || true; done
	grep -H -m 2 '$(idle_check_MESSAGE)' $^
	@echo "r14-idle-bad: the IDLE check fails on the copy with the clear winning, as it must"
.PHONY: r14-idle-check r14-idle-bad

# Copy release 1.4's sources and let the clear win over the drain for bit 4
$(idle_check_BAD_SRC)/clear_wins.diff: $(r14_SRC)/patched
	test "$$(grep -cF '$(idle_check_RULE)' $(r14_SRC)/rtl/register_file.sv)" = 1 \
		|| { echo "r14-idle-bad: the update of irq_status_q in register_file.sv was not found once"; exit 1; }
	rm -rf $(idle_check_BAD_SRC) && mkdir -p $(dir $(idle_check_BAD_SRC))
	cp -r $(r14_SRC) $(idle_check_BAD_SRC)
	sed -i -e 's@$(idle_check_RULE)@$(idle_check_BAD_RULE)@' $(idle_check_BAD_SRC)/rtl/register_file.sv
	grep -qF '(irq_status_q[4] | events[4]) & ~cleared[4]' $(idle_check_BAD_SRC)/rtl/register_file.sv \
		&& ! grep -qF '$(idle_check_RULE)' $(idle_check_BAD_SRC)/rtl/register_file.sv \
		|| { echo "r14-idle-bad: the clear does not win in the copy's register_file.sv"; exit 1; }
	diff $(r14_SRC)/rtl/register_file.sv $(idle_check_BAD_SRC)/rtl/register_file.sv > $@.part; test $$? -eq 1
	test "$$(grep -c '^[<>]' $@.part)" = 2 || { echo "r14-idle-bad: the copy differs in more than one line"; exit 1; }
	mv $@.part $@
	cat $@

# Write the source lists of both copies, with the check bound in
$(idle_check_PATCHED_DIR)/bench.f: $(idle_check_DESIGN) $(r14_SRC)/patched
	mkdir -p $(dir $@)
	printf '%s\n' --timescale 1ns/1ps $(KIT_MODELS) $(idle_check_FILES) $(idle_check_BENCH) $(idle_check_CHECK) > $@

$(idle_check_CLEAR_WINS_DIR)/bench.f: $(idle_check_DESIGN) $(idle_check_BAD_SRC)/clear_wins.diff
	mkdir -p $(dir $@)
	printf '%s\n' --timescale 1ns/1ps $(KIT_MODELS) \
		$(subst $(r14_SRC)/,$(idle_check_BAD_SRC)/,$(idle_check_FILES) $(idle_check_BENCH)) $(idle_check_CHECK) > $@

# Run one test on one thread, so that make -j sets the load, and keep the log of a failed run with its exit
define idle_check_simulate
	printf '%s\n' '-f $<' '+test=$*' '+period_ns=$(idle_check_PERIOD)' > $(basename $@).f
	@echo "idle check: run $* on $(dir $@)"
	start=$$(date +%s); $(call simulate,$(basename $@).f,baraboo_tb,$@.part); status=$$?; \
		echo "exit $$status, $$(( $$(date +%s) - start )) s" >> $@.part; mv $@.part $@
endef

$(idle_check_DIR)/runs/%.log: SIM_THREADS = 1

$(idle_check_PATCHED_DIR)/%.log: $(idle_check_PATCHED_DIR)/bench.f $(idle_check_CHECK)
	$(idle_check_simulate)

$(idle_check_CLEAR_WINS_DIR)/%.log: $(idle_check_CLEAR_WINS_DIR)/bench.f $(idle_check_CHECK)
	$(idle_check_simulate)

# Proof of the same rule on the register file alone by k-induction, and on the copy with the clear winning,
# where the base case must find a trace. Only a decided proof passes.
idle_check_PROOF := eco/idle_proof.sv
idle_check_PROOF_CELLS := tools/mutant_proofs/formal/cells.sv
idle_check_PROOF_SOURCES = $(addprefix $(CURDIR)/,$(1)/rtl/register_file.sv $(1)/rtl/ihp/synchronizer.sv \
	$(1)/rtl/ihp/clock_gate.sv $(1)/rtl/ihp/revision_cells.sv $(idle_check_PROOF_CELLS) $(idle_check_PROOF))
define idle_check_job
	mkdir -p $(dir $@)
	printf '%s\n' '[options]' 'mode prove' 'depth 8' 'multiclock on' 'timeout 600' '' '[engines]' 'smtbmc yices' '' \
		'[script]' 'read_slang --top idle_proof $(notdir $(call idle_check_PROOF_SOURCES,$(1)))' \
		'hierarchy -top idle_proof' 'proc' 'flatten' 'opt_clean' 'setundef -undriven -anyseq' 'prep -top idle_proof' \
		'' '[files]' $(call idle_check_PROOF_SOURCES,$(1)) > $@
endef

r14-idle-proof: $(idle_check_DIR)/proof/patched/idle.sby
	cd $(dir $<) && sby -f idle.sby 2>&1 | tee sby.log
	grep -q 'successful proof by k-induction' $(dir $<)sby.log && grep -q 'DONE (PASS, rc=0)' $(dir $<)sby.log \
		|| { echo "r14-idle-proof: the proof did not pass"; exit 1; }
	@echo "r14-idle-proof: the IDLE rule is proved on the register file of release 1.4's copy"

r14-idle-proof-bad: $(idle_check_DIR)/proof/clear_wins/idle.sby
	cd $(dir $<) && ! sby -f idle.sby 2>&1 | tee sby.log
	grep -q 'returned FAIL for basecase' $(dir $<)sby.log \
		|| { echo "r14-idle-proof-bad: the base case found no trace on the copy with the clear winning"; exit 1; }
	grep 'failed assertion idle_proof.drain_wins' $(dir $<)sby.log
	@echo "r14-idle-proof-bad: the proof fails on the copy with the clear winning, as it must"
.PHONY: r14-idle-proof r14-idle-proof-bad

$(idle_check_DIR)/proof/patched/idle.sby: $(r14_SRC)/patched $(idle_check_PROOF) $(idle_check_PROOF_CELLS)
	$(call idle_check_job,$(r14_SRC))

$(idle_check_DIR)/proof/clear_wins/idle.sby: $(idle_check_BAD_SRC)/clear_wins.diff $(idle_check_PROOF) \
		$(idle_check_PROOF_CELLS)
	$(call idle_check_job,$(idle_check_BAD_SRC))

# CI: the check on release 1.4's copy and on the copy with the clear winning
ci-idle-check:
	$(MAKE) --no-print-directory -j 4 r14-idle-check r14-idle-bad idle_check_DIR=$(ci_DIR)/idle_check
.PHONY: ci-idle-check

# Busy proof of release 1.6

# Proof that the dispatch's busy flag spans every burst from the transfer of its header on dec_sym until the
# dispatch finishes it, by k-induction on release 1.6's copy, and on release 1.5's copy, where the base case must
# find a trace. Only a decided proof passes.
r16_busy_proof_DIR ?= build/r16_busy_proof
r16_busy_proof_PROOF := eco/busy_proof.sv
r16_busy_proof_CELLS := tools/mutant_proofs/formal/cells.sv
r16_busy_proof_RTL := receive_queue.sv dispatch.sv estimate_merge.sv ihp/clock_gate.sv
r16_busy_proof_SOURCES = $(abspath $(addprefix $(1)/,$(notdir $(r16_busy_proof_RTL))) $(r16_busy_proof_CELLS) \
	$(r16_busy_proof_PROOF))

# Steps of the global clock, two to a cycle of clk: the induction closes in a few, and the base case reaches a
# rejected burst that ends with the next header in the port's queue
r16_busy_proof_DEPTH ?= 40
r16_busy_proof_TIMEOUT ?= 600

# Lines of a concurrent check, the only ones that the copy may lack
r16_busy_proof_CHECK_FORMS := property [a-z_]*;\|@(posedge clk) .*\|endproperty\|[a-z_]*: assert property ([a-z_]*);
r16_busy_proof_CHECK_LINES := ^< *\($(r16_busy_proof_CHECK_FORMS)\)$$

# Copy the RTL that the proof reads without its concurrent checks, which the reader cannot take
define r16_busy_proof_copy
	rm -rf $(dir $@) && mkdir -p $(dir $@)
	for file in $(r16_busy_proof_RTL); do \
		sed -e '/^ *property [a-z_]*;$$/,/^ *endproperty$$/d' -e '/^ *[a-z_]*: assert property ([a-z_]*);$$/d' \
			$(1)/rtl/$$file > $(dir $@)$$(basename $$file) || exit 1; \
		diff $(1)/rtl/$$file $(dir $@)$$(basename $$file) >> $@.part; \
	done; true
	! grep '^[<>]' $@.part | grep -v '$(r16_busy_proof_CHECK_LINES)' \
		|| { echo "r16 busy proof: the copy of $(1) differs in more than its concurrent checks"; exit 1; }
	! grep -n 'property' $(dir $@)*.sv \
		|| { echo "r16 busy proof: a concurrent check is left in the copy of $(1)"; exit 1; }
	mv $@.part $@
	@echo "r16 busy proof: $$(grep -c '^< .*: assert property' $@) concurrent checks left out of the copy of $(1)"
endef

# Write the job on one copy's sources
define r16_busy_proof_job
	mkdir -p $(dir $@)
	printf '%s\n' '[options]' 'mode prove' 'depth $(r16_busy_proof_DEPTH)' 'multiclock on' \
		'timeout $(r16_busy_proof_TIMEOUT)' '' '[engines]' 'smtbmc yices' '' \
		'[script]' 'read_slang --top busy_proof $(notdir $(call r16_busy_proof_SOURCES,$(1)))' \
		'hierarchy -top busy_proof' 'proc' 'flatten' 'opt_clean' 'setundef -undriven -anyseq' 'prep -top busy_proof' \
		'' '[files]' $(call r16_busy_proof_SOURCES,$(1)) > $@
endef

# Run the base case and then the induction, one process at a time
r16-busy-proof: $(r16_busy_proof_DIR)/r16/busy.sby
	@echo "r16 busy proof: prove on $(dir $<)"
	cd $(dir $<) && sby -f -j 1 busy.sby 2>&1 | tee sby.log
	grep -q 'successful proof by k-induction' $(dir $<)sby.log && grep -q 'DONE (PASS, rc=0)' $(dir $<)sby.log \
		|| { echo "r16-busy-proof: the proof did not pass"; exit 1; }
	@echo "r16-busy-proof: the dispatch's busy flag spans every burst on release 1.6's copy"

r16-busy-proof-bad: $(r16_busy_proof_DIR)/r15/busy.sby
	@echo "r16 busy proof: prove on $(dir $<), where it must fail"
	cd $(dir $<) && ! sby -f -j 1 busy.sby 2>&1 | tee sby.log
	grep -q 'returned FAIL for basecase' $(dir $<)sby.log \
		|| { echo "r16-busy-proof-bad: the base case found no trace on release 1.5's copy"; exit 1; }
	grep 'failed assertion busy_proof.burst_busy' $(dir $<)sby.log \
		|| { echo "r16-busy-proof-bad: the trace fails no busy assertion"; exit 1; }
	@echo "r16-busy-proof-bad: the proof fails on release 1.5's copy, as it must"
.PHONY: r16-busy-proof r16-busy-proof-bad

$(r16_busy_proof_DIR)/r16/src/checks.diff: $(r16_SRC)/patched
	$(call r16_busy_proof_copy,$(r16_SRC))

$(r16_busy_proof_DIR)/r15/src/checks.diff: $(r15_SRC)/patched
	$(call r16_busy_proof_copy,$(r15_SRC))

$(r16_busy_proof_DIR)/%/busy.sby: $(r16_busy_proof_DIR)/%/src/checks.diff $(r16_busy_proof_PROOF) \
		$(r16_busy_proof_CELLS)
	$(call r16_busy_proof_job,$(r16_busy_proof_DIR)/$*/src)

# CI: the proof on release 1.6's copy and then on release 1.5's copy
ci-r16-busy-proof:
	$(MAKE) --no-print-directory -j 1 r16-busy-proof r16-busy-proof-bad r16_busy_proof_DIR=$(ci_DIR)/r16_busy_proof
.PHONY: ci-r16-busy-proof

# Release 1.6 on sky130

# The RTL copy of release 1.6 with the sky130 revision cells, synthesized by the reference's script and constraints
baraboo_sky130_16_DIR ?= build/baraboo_sky130_16
baraboo_sky130_16_DESIGN := designs/baraboo_sky130_16.json
baraboo_sky130_16_BENCH := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' \
	$(baraboo_sky130_16_DESIGN))
baraboo_sky130_16_RUNS ?= $(shell python3 -c 'import json, sys; \
	print(" ".join(entry.split("=", 1)[1] for entry in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	$(baraboo_sky130_16_DESIGN))
baraboo_sky130_16_GATES := $(baraboo_sky130_16_DIR)/gates

synth-sky130-16: $(baraboo_sky130_16_DIR)/1_synth.v $(baraboo_sky130_16_DIR)/1_synth.mapped
database-sky130-16: $(baraboo_sky130_16_DIR)/1_synth.odb
.PHONY: synth-sky130-16 database-sky130-16

$(baraboo_sky130_16_DIR)/1_synth.v: SYNTH_KIT := $(baraboo_sky130_KIT)
$(baraboo_sky130_16_DIR)/1_synth.v: $(r16_RTL_SRC)/baraboo_sky130.f $(r16_RTL_SRC)/patched $(baraboo_sky130_SDC) \
		tools/synth.tcl $(baraboo_sky130_KIT)
	$(call synthesize,$(baraboo_sky130_TOP),$<,$(baraboo_sky130_SDC),,$@)
	python3 scripts/cell_count.py $@ | tee $(baraboo_sky130_16_DIR)/1_synth.count

# Check that every instance is a kit cell or a memory macro
$(baraboo_sky130_16_DIR)/1_synth.mapped: $(baraboo_sky130_16_DIR)/1_synth.v scripts/check_mapped.py \
		$(baraboo_sky130_KIT)
	python3 scripts/check_mapped.py --top $(baraboo_sky130_TOP) $(addprefix --liberty ,$(baraboo_sky130_LIBERTY)) $< \
		| tee $@.log
	mv $@.log $@

$(baraboo_sky130_16_DIR)/1_synth.odb: $(baraboo_sky130_16_DIR)/1_synth.v $(baraboo_sky130_16_DIR)/1_synth.mapped \
		scripts/linked_database.tcl $(baraboo_sky130_KIT)
	$(call link_database,$(baraboo_sky130_KIT),$(baraboo_sky130_TOP),$<,$@)

# Source list of the gate runs: the reference's, with the copy's netlist and the 1.6 bench
# The released list names the reference netlist by its default path; the rule fails if that line is gone.
baraboo_sky130_16_GATES_FROM ?= flow/baraboo_sky130/gates.f
$(baraboo_sky130_16_DIR)/gates.f: $(baraboo_sky130_16_GATES_FROM) $(baraboo_sky130_16_DESIGN) $(r16_SRC)/patched
	mkdir -p $(dir $@)
	grep -qx 'build/baraboo_sky130/1_synth.v' $< || { echo "gates: no reference netlist line in $<"; exit 1; }
	grep -v '^tb/' $< | sed -e 's|^build/baraboo_sky130/1_synth.v$$|$(baraboo_sky130_16_DIR)/1_synth.v|' > $@.part
	printf '%s\n' $(baraboo_sky130_16_BENCH) >> $@.part
	mv $@.part $@

# Gate-level runs of the 1.6 bench on the copy's netlist, one for each run that the design lists
gates-sky130-16: $(foreach run,$(baraboo_sky130_16_RUNS),$(baraboo_sky130_16_GATES)/$(run).log)
	python3 scripts/bench_verdict.py $^ | tee $(baraboo_sky130_16_GATES)/verdict.txt
.PHONY: gates-sky130-16

# Keep the log of a failed run and record its exit, so that the verdict lists it as a miss
$(baraboo_sky130_16_GATES)/%.log: $(baraboo_sky130_16_DIR)/1_synth.v $(baraboo_sky130_16_DIR)/1_synth.mapped \
		$(baraboo_sky130_16_DIR)/gates.f $(r16_SRC)/patched
	mkdir -p $(dir $@)
	printf '%s\n' '-f $(baraboo_sky130_16_DIR)/gates.f' '+test=$*' '+period_ns=$(baraboo_sky130_PERIOD)' > $(basename $@).f
	start=$$(date +%s); $(call simulate,$(basename $@).f,baraboo_tb,$@.part); status=$$?; \
		echo "exit $$status, $$(( $$(date +%s) - start )) s" >> $@.part; mv $@.part $@

# CI: the reference's constraints on the synthesized netlist of release 1.6
ci-early-sky130-16:
	rm -rf $(ci_DIR)/baraboo_sky130_16
	$(MAKE) --no-print-directory synth-sky130-16 baraboo_sky130_16_DIR=$(ci_DIR)/baraboo_sky130_16 SYNTH_THREADS=4
	signoff run signoff/baraboo_sky130_16.toml -j 4 --early $(ci_DIR)/baraboo_sky130_16/1_synth.v \
		--out $(ci_DIR)/early_sky130_16
.PHONY: ci-early-sky130-16

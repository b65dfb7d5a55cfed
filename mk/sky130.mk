# Synthesized sky130 reference: linked database and release 1.1

# Linked netlist database: $(call link_database,KIT,TOP,NETLIST,DATABASE)
# The reference has no layout by the specification, so the sign-off checks of the final netlist read the
# synthesized netlist linked with the kit's views. OpenROAD writes it, since it cannot read the layout tool's.
DATABASE_THREADS ?= 4
link_database = DATABASE_KIT=$(1) DATABASE_TOP=$(2) DATABASE_NETLIST=$(3) DATABASE_ODB=$(4) \
	openroad -no_init -threads $(DATABASE_THREADS) -exit scripts/linked_database.tcl 2>&1 | tee $(basename $(4)).odb.log

database-sky130: $(baraboo_sky130_DIR)/1_synth.odb
.PHONY: database-sky130

$(baraboo_sky130_DIR)/1_synth.odb: $(baraboo_sky130_DIR)/1_synth.v $(baraboo_sky130_DIR)/1_synth.mapped \
		scripts/linked_database.tcl $(baraboo_sky130_KIT)
	$(call link_database,$(baraboo_sky130_KIT),$(baraboo_sky130_TOP),$<,$@)

# Release 1.1 on sky130: the patched copy, synthesized by the reference's script and constraints
baraboo_sky130_eco1_DIR ?= build/baraboo_sky130_eco1
baraboo_sky130_eco1_DESIGN := designs/baraboo_eco1.json
baraboo_sky130_eco1_BENCH := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' \
	$(baraboo_sky130_eco1_DESIGN))
baraboo_sky130_eco1_RUNS ?= $(shell python3 -c 'import json, sys; \
	print(" ".join(entry.split("=", 1)[1] for entry in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	$(baraboo_sky130_eco1_DESIGN))
baraboo_sky130_eco1_GATES := $(baraboo_sky130_eco1_DIR)/gates

synth-sky130-eco1: $(baraboo_sky130_eco1_DIR)/1_synth.v $(baraboo_sky130_eco1_DIR)/1_synth.mapped
database-sky130-eco1: $(baraboo_sky130_eco1_DIR)/1_synth.odb
.PHONY: synth-sky130-eco1 database-sky130-eco1

$(baraboo_sky130_eco1_DIR)/1_synth.v: SYNTH_KIT := $(baraboo_sky130_KIT)
$(baraboo_sky130_eco1_DIR)/1_synth.v: $(eco1_SRC)/baraboo_sky130.f $(eco1_SRC)/patched $(baraboo_sky130_SDC) \
		tools/synth.tcl $(baraboo_sky130_KIT)
	$(call synthesize,$(baraboo_sky130_TOP),$<,$(baraboo_sky130_SDC),,$@)
	python3 scripts/cell_count.py $@ | tee $(baraboo_sky130_eco1_DIR)/1_synth.count

# Check that every instance is a kit cell or a memory macro
$(baraboo_sky130_eco1_DIR)/1_synth.mapped: $(baraboo_sky130_eco1_DIR)/1_synth.v scripts/check_mapped.py \
		$(baraboo_sky130_KIT)
	python3 scripts/check_mapped.py --top $(baraboo_sky130_TOP) $(addprefix --liberty ,$(baraboo_sky130_LIBERTY)) $< \
		| tee $@.log
	mv $@.log $@

$(baraboo_sky130_eco1_DIR)/1_synth.odb: $(baraboo_sky130_eco1_DIR)/1_synth.v $(baraboo_sky130_eco1_DIR)/1_synth.mapped \
		scripts/linked_database.tcl $(baraboo_sky130_KIT)
	$(call link_database,$(baraboo_sky130_KIT),$(baraboo_sky130_TOP),$<,$@)

# Source list of the gate runs: the reference's, with the patched netlist and the patched bench
# The released list names the reference netlist by its default path; the rule fails if that line is gone.
baraboo_sky130_eco1_GATES_FROM ?= flow/baraboo_sky130/gates.f
$(baraboo_sky130_eco1_DIR)/gates.f: $(baraboo_sky130_eco1_GATES_FROM) $(baraboo_sky130_eco1_DESIGN) $(eco1_SRC)/patched
	mkdir -p $(dir $@)
	grep -qx 'build/baraboo_sky130/1_synth.v' $< || { echo "gates: no reference netlist line in $<"; exit 1; }
	grep -v '^tb/' $< | sed -e 's|^build/baraboo_sky130/1_synth.v$$|$(baraboo_sky130_eco1_DIR)/1_synth.v|' > $@.part
	printf '%s\n' $(baraboo_sky130_eco1_BENCH) >> $@.part
	mv $@.part $@

# Gate-level runs of the patched bench on the patched netlist, one for each run that the design lists
gates-sky130-eco1: $(foreach run,$(baraboo_sky130_eco1_RUNS),$(baraboo_sky130_eco1_GATES)/$(run).log)
	python3 scripts/bench_verdict.py $^ | tee $(baraboo_sky130_eco1_GATES)/verdict.txt
.PHONY: gates-sky130-eco1

# Keep the log of a failed run and record its exit, so that the verdict lists it as a miss
$(baraboo_sky130_eco1_GATES)/%.log: $(baraboo_sky130_eco1_DIR)/1_synth.v $(baraboo_sky130_eco1_DIR)/1_synth.mapped \
		$(baraboo_sky130_eco1_DIR)/gates.f $(eco1_SRC)/patched
	mkdir -p $(dir $@)
	printf '%s\n' '-f $(baraboo_sky130_eco1_DIR)/gates.f' '+test=$*' '+period_ns=$(baraboo_sky130_PERIOD)' > $(basename $@).f
	start=$$(date +%s); $(call simulate,$(basename $@).f,baraboo_tb,$@.part); status=$$?; \
		echo "exit $$status, $$(( $$(date +%s) - start )) s" >> $@.part; mv $@.part $@

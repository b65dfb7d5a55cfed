# Tools of the flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

SYNTHESIS := gatesyn
LAYOUT := laypnr
SIMULATOR := poppy
EQUIVALENCE := eqcheck

SYNTH_THREADS ?= 8
SYNTH_PARAMETERS ?=
SIM_SEED ?= 1
# Threads of one simulation, and of its build; empty leaves the simulator its own choice
SIM_THREADS ?=
sim_threads = $(if $(SIM_THREADS),--threads $(SIM_THREADS) --build-threads $(SIM_THREADS))

# Options of the layout tool's own, which the flow's scripts add to OpenROAD's commands
# The tree builder spends skew on timing unless a limit bounds it, and the top's 0.6 ns of skew leaves a
# partition about a third of it.
export CLOCK_TREE_OPTIONS := -max_skew 0.2

# Repair on the routed wires, by the layout tool's own command, which routes and extracts again itself
export ROUTED_REPAIR := $(CURDIR)/tools/hooks/routed_repair.tcl

# Layer range of single nets, by the layout tool's own rule, which the grade's global route gives its long late nets
export NET_LAYERS := $(CURDIR)/tools/hooks/net_layers.tcl

# Synthesis of a level: $(call synthesize,TOP,SOURCES,SDC,BLOCKS,NETLIST)
# SYNTH_KIT names the kit description that the script reads; a level on another kit sets it for its netlist.
SYNTH_KIT ?= flow/kit.tcl
define synthesize
	mkdir -p $(dir $(5))
	SYNTH_TOP=$(1) SYNTH_SOURCES=$(2) SYNTH_SDC=$(3) SYNTH_BLOCKS="$(4)" SYNTH_NETLIST=$(5) SYNTH_KIT=$(SYNTH_KIT) \
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" $(SYNTHESIS) tools/synth.tcl 2>&1 | tee $(basename $(5)).log
endef

# One layout stage: $(call layout,SCRIPT,BUILD_DIR,LOG)
# scripts/run_stage.tcl runs the script, and follows a one-line stage file to the released script that it names.
layout = BLOCK_DIR=$(2) STAGE_SCRIPT=$(1) $(LAYOUT) -exit scripts/run_stage.tcl 2>&1 | tee $(3)

# Flat timing of the top with the lanes as logic, one mode and corner a session: $(call flat_timing,MODE,CORNER,LOG)
# The inputs are the FLAT_* variables of the environment that scripts/flat_timing.tcl reads.
FLAT_THREADS ?= 4
flat_timing = FLAT_MODE=$(1) FLAT_CORNER=$(2) $(LAYOUT) -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl 2>&1 | tee $(3)

# Verdict over the flat timing sessions: $(call flat_timing_summary,LOG)
flat_timing_summary = FLAT_SUMMARY=1 $(LAYOUT) -exit scripts/flat_timing.tcl 2>&1 | tee $(1)

# Simulation of a testbench: $(call simulate,FILE_LIST,TOP,LOG)
define simulate
	$(SIMULATOR) sim -f $(1) --top $(2) --seed $(SIM_SEED) $(sim_threads) +define+FUNCTIONAL 2>&1 | tee $(3)
endef

# Simulation of a gate netlist from an unknown start, with the cells' timing checks off:
# $(call simulate_gates,FILE_LIST,TOP,LOG)
define simulate_gates
	$(SIMULATOR) sim -f $(1) --top $(2) --seed $(SIM_SEED) $(sim_threads) -nospecify +define+FUNCTIONAL 2>&1 | tee $(3)
endef

# Lint of sources against the kit's models: $(call lint,FILE_LIST)
define lint
	$(SIMULATOR) sim -f $(1) --lint-only +define+FUNCTIONAL
endef

# Slow corner's Liberty files, as the flow reads them
KIT_SLOW_LIBERTY := $(shell echo 'source flow/kit.tcl; puts [kit_liberty slow]' | tclsh)

# Equivalence of a netlist against the RTL: $(call prove,TOP,SOURCES,BLOCKS,NETLIST,STAGES,DIR)
# The checker refuses inputs in its working folder and paths through links, so it runs in the real
# folder with its inputs one folder below.
define prove
	test -n "$(KIT_SLOW_LIBERTY)" || { echo "equivalence: no Liberty files from flow/kit.tcl"; exit 1; }
	rm -rf $(6)/eq && mkdir -p $(6)/eq
	$(SYNTHESIS) ref --top $(1) $(addprefix --lib ,$(KIT_SLOW_LIBERTY)) $(addprefix --blackbox ,$(3)) \
		-o $(6)/eq/reference.v $(addprefix $(CURDIR)/,$(shell grep -v '^#' $(2)))
	cp $(4) $(6)/eq/netlist.v
	cp -r $(5) $(6)/eq/stages
	printf '%s\n' "input_paths:" \
		"  - ['eq/reference.v', 'eq/reference.v.boxes']" "  - ['eq/netlist.v', 'eq/reference.v.boxes']" \
		"verilog_design1_top: '$(1)'" "verilog_design2_top: '$(1)'" \
		"liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach file,$(KIT_SLOW_LIBERTY),'$(file)'))]" \
		"mode: replace" "golden_x: free" "coarse_cells: true" "clock: ['clk']" \
		"hints: ['eq/stages']" "budget_wall_s: 1800" "report_json: eq/report.json" > $(6)/eq/job.yaml
	cd $(realpath $(6)) && $(EQUIVALENCE) --config eq/job.yaml 2>&1 | tee eq/equivalence.log
endef
comma := ,

# Stages of one level: $(call block_stages,NAME)
# NAME_TOP, NAME_SOURCES (a file list), NAME_SDC, NAME_BLOCKS, NAME_DIR and NAME_FLOW (its scripts) must be set;
# NAME_ENV gives the layout scripts more variables and NAME_VIEWS the partitions' views that the floorplan reads.
define block_stages
synth-$(1): $$($(1)_DIR)/1_synth.v
floorplan-$(1): $$($(1)_DIR)/2_floorplan.odb
place-$(1): $$($(1)_DIR)/3_place.odb
clock-$(1): $$($(1)_DIR)/4_clock.odb
global-$(1): $$($(1)_DIR)/5_1_global.odb
route-$(1): $$($(1)_DIR)/6_final.odb
.PHONY: synth-$(1) floorplan-$(1) place-$(1) clock-$(1) global-$(1) route-$(1) views-$(1) equiv-$(1)

equiv-$(1): $$($(1)_DIR)/1_synth.v
	$$(call prove,$$($(1)_TOP),$$($(1)_SOURCES),$$($(1)_BLOCKS),$$<,$$($(1)_DIR)/1_synth_stages,$$($(1)_DIR))

$$($(1)_DIR)/1_synth.v: $$($(1)_SOURCES) $$(shell cat $$($(1)_SOURCES) 2>/dev/null | grep -v '^#') $$($(1)_SDC) \
		tools/synth.tcl flow/kit.tcl
	$$(call synthesize,$$($(1)_TOP),$$($(1)_SOURCES),$$($(1)_SDC),$$($(1)_BLOCKS),$$@)
	python3 scripts/cell_count.py $$(addprefix --block ,$$($(1)_BLOCKS)) $$@ | tee $$($(1)_DIR)/1_synth.count

$$($(1)_DIR)/2_floorplan.odb: $$($(1)_DIR)/1_synth.v $$($(1)_FLOW)/setup.tcl $$($(1)_FLOW)/floorplan.tcl \
		$$($(1)_FLOW)/pdn.tcl $$(wildcard flow/lib/*.tcl) flow/kit.tcl $$($(1)_VIEWS)
	$$($(1)_ENV) $$(call layout,$$($(1)_FLOW)/floorplan.tcl,$$($(1)_DIR),$$($(1)_DIR)/2_floorplan.log)

$$($(1)_DIR)/3_place.odb: $$($(1)_DIR)/2_floorplan.odb $$($(1)_FLOW)/place.tcl
	$$($(1)_ENV) $$(call layout,$$($(1)_FLOW)/place.tcl,$$($(1)_DIR),$$($(1)_DIR)/3_place.log)

$$($(1)_DIR)/4_clock.odb: $$($(1)_DIR)/3_place.odb $$($(1)_FLOW)/clock.tcl
	$$($(1)_ENV) $$(call layout,$$($(1)_FLOW)/clock.tcl,$$($(1)_DIR),$$($(1)_DIR)/4_clock.log)

# The routing stages check their results after saving them, so a failed check removes the database
$$($(1)_DIR)/5_1_global.odb: $$($(1)_DIR)/4_clock.odb $$($(1)_FLOW)/global_route.tcl
	$$($(1)_ENV) $$(call layout,$$($(1)_FLOW)/global_route.tcl,$$($(1)_DIR),$$($(1)_DIR)/5_1_global.log) \
		|| { rm -f $$@; exit 1; }

$$($(1)_DIR)/5_2_route.odb: $$($(1)_DIR)/5_1_global.odb $$($(1)_FLOW)/route.tcl
	$$($(1)_ENV) $$(call layout,$$($(1)_FLOW)/route.tcl,$$($(1)_DIR),$$($(1)_DIR)/5_2_route.log) \
		|| { rm -f $$@; exit 1; }

$$($(1)_DIR)/6_final.odb: $$($(1)_DIR)/5_2_route.odb $$($(1)_FLOW)/finish.tcl
	$$($(1)_ENV) $$(call layout,$$($(1)_FLOW)/finish.tcl,$$($(1)_DIR),$$($(1)_DIR)/6_final.log) \
		|| { rm -f $$@; exit 1; }

# Timing views and LEF abstract of the routed partition, one corner a session, named after its top module
views-$(1): $$($(1)_DIR)/$$($(1)_TOP)_slow.lib $$($(1)_DIR)/$$($(1)_TOP)_typ.lib $$($(1)_DIR)/$$($(1)_TOP)_fast.lib

$$($(1)_DIR)/$$($(1)_TOP)_%.lib: $$($(1)_DIR)/6_final.odb $$($(1)_FLOW)/abstract.tcl
	ABSTRACT_FROM=6_final ABSTRACT_CORNER=$$* $$($(1)_ENV) \
		$$(call layout,$$($(1)_FLOW)/abstract.tcl,$$($(1)_DIR),$$($(1)_DIR)/views_$$*.log)

# Views of a partition for its parent, from the stage named by NAME_VIEWS_FROM
abstract-$(1): $$($(1)_DIR)/$$($(1)_VIEWS_FROM).odb $$($(1)_FLOW)/abstract.tcl
	ABSTRACT_FROM=$$($(1)_VIEWS_FROM) ABSTRACT_CORNER=slow $$($(1)_ENV) $$(call layout,$$($(1)_FLOW)/abstract.tcl,$$($(1)_DIR),$$($(1)_DIR)/abstract_slow.log)
	ABSTRACT_FROM=$$($(1)_VIEWS_FROM) ABSTRACT_CORNER=typ $$($(1)_ENV) $$(call layout,$$($(1)_FLOW)/abstract.tcl,$$($(1)_DIR),$$($(1)_DIR)/abstract_typ.log)
	ABSTRACT_FROM=$$($(1)_VIEWS_FROM) ABSTRACT_CORNER=fast $$($(1)_ENV) $$(call layout,$$($(1)_FLOW)/abstract.tcl,$$($(1)_DIR),$$($(1)_DIR)/abstract_fast.log)
.PHONY: abstract-$(1)
endef

# Proofs that the mutants which survive the benches change no output of their unit: $(call prove_mutants,DIR)
# The equivalence checker takes the mutants that it decides, a miter under sby the others, with the invariants in
# tools/mutant_proofs/invariants/. Each script also runs bad inputs, which must come out different.
define prove_mutants
	mkdir -p $(1)
	python3 tools/mutant_proofs/prove.py --out $(1) --jobs 2 --budget 1800 2>&1 | tee $(1)/prove.log
	python3 tools/mutant_proofs/miter.py --out $(1) --jobs 3 --timeout 1800 2>&1 | tee $(1)/miter.log
endef

# Baraboo-SIC build

include tools/tools.mk

# Lane partition
lane_TOP := lane
lane_SOURCES ?= flow/lane/sources.f
lane_SDC := constraints/lane_func.sdc
lane_BLOCKS :=
lane_DIR ?= build/lane
lane_FLOW := flow/lane
lane_VIEWS_FROM ?= 4_clock
$(eval $(call block_stages,lane))

# GDS of the routed lane, with the kit's layouts of the cells and memories merged in
KIT_LEF = $(shell echo 'source flow/kit.tcl; puts [kit_lef]' | tclsh)
KIT_GDS = $(shell echo 'source flow/kit.tcl; puts [kit_gds]' | tclsh)
KIT_LAYOUT_TECH = $(shell echo 'source flow/kit.tcl; puts $$kit_layout_tech' | tclsh)

gds-lane: $(lane_DIR)/6_final.gds
.PHONY: gds-lane

$(lane_DIR)/6_final.gds: $(lane_DIR)/6_final.odb scripts/merge_gds.py flow/kit.tcl
	klayout -zz -r scripts/merge_gds.py -rd def=$(lane_DIR)/6_final.def -rd gds=$@ -rd tech=$(KIT_LAYOUT_TECH) \
		-rd lefs="$(KIT_LEF)" -rd cells="$(KIT_GDS)" 2>&1 | tee $(lane_DIR)/6_final.gds.log

# Lane cell counts at other filter lengths, for the choice of TAPS
taps_DIR ?= build/taps
TAPS_CHOICES ?= 12 16 24
taps-lane: $(foreach taps,$(TAPS_CHOICES),$(taps_DIR)/$(taps)/1_synth.count)
	for taps in $(TAPS_CHOICES); do echo "TAPS $$taps: $$(tail -1 $(taps_DIR)/$$taps/1_synth.count)"; done
.PHONY: taps-lane

$(taps_DIR)/%/1_synth.count: SYNTH_PARAMETERS = TAPS=$*
$(taps_DIR)/%/1_synth.count: $(lane_SOURCES) $(shell cat $(lane_SOURCES) 2>/dev/null | grep -v '^#') $(lane_SDC) \
		tools/synth.tcl flow/kit.tcl
	$(call synthesize,$(lane_TOP),$(lane_SOURCES),$(lane_SDC),,$(taps_DIR)/$*/1_synth.v)
	python3 scripts/cell_count.py $(taps_DIR)/$*/1_synth.v | tee $@

# Top, with the lanes as hardened partitions
baraboo_TOP := baraboo
baraboo_SOURCES ?= flow/baraboo/sources.f
baraboo_SDC := constraints/baraboo_func.sdc
baraboo_BLOCKS := lane
baraboo_DIR ?= build/baraboo
baraboo_FLOW := flow/baraboo
baraboo_ENV := LANE_DIR=$(lane_DIR)
baraboo_VIEWS := $(lane_DIR)/lane.lef $(lane_DIR)/lane_slow.lib $(lane_DIR)/lane_typ.lib $(lane_DIR)/lane_fast.lib

# The lane's LEF abstract comes with its slow timing view
$(lane_DIR)/lane.lef: $(lane_DIR)/lane_slow.lib
$(eval $(call block_stages,baraboo))

# GDS of the routed top, with the kit's layouts and the routed lanes' GDS merged in
gds-baraboo: $(baraboo_DIR)/6_eco.gds
.PHONY: gds-baraboo

# Change order on the routed top, with the last repairs; its database is the top's final one
eco-baraboo: $(baraboo_DIR)/6_eco.odb
.PHONY: eco-baraboo

$(baraboo_DIR)/6_eco.odb: $(baraboo_DIR)/6_final.odb flow/baraboo/eco.tcl
	$(baraboo_ENV) $(call layout,flow/baraboo/eco.tcl,$(baraboo_DIR),$(baraboo_DIR)/6_eco.log) || { rm -f $@; exit 1; }

$(baraboo_DIR)/6_eco.gds: $(baraboo_DIR)/6_eco.odb $(lane_DIR)/6_final.gds scripts/merge_gds.py flow/kit.tcl
	klayout -zz -r scripts/merge_gds.py -rd def=$(baraboo_DIR)/6_eco.def -rd gds=$@ -rd tech=$(KIT_LAYOUT_TECH) \
		-rd lefs="$(KIT_LEF) $(lane_DIR)/lane.lef" -rd cells="$(KIT_GDS) $(lane_DIR)/6_final.gds" 2>&1 \
		| tee $(baraboo_DIR)/6_eco.gds.log

# Flat timing of the routed top with the routed lanes as logic, on parasitics of the sign-off runs
flat_DIR ?= build/flat_timing
FLAT_TOP_NETLIST ?= $(baraboo_DIR)/6_eco.v
FLAT_LANE_NETLIST ?= $(lane_DIR)/6_final.v
FLAT_TOP_PARASITICS ?= build/signoff/baraboo/parasitics
FLAT_LANE_PARASITICS ?= build/signoff/lane/parasitics
FLAT_MODES ?= func shift
FLAT_CORNERS ?= slow fast
flat_inputs = FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_LANE_NETLIST=$(FLAT_LANE_NETLIST) \
	FLAT_TOP_PARASITICS=$(FLAT_TOP_PARASITICS) FLAT_LANE_PARASITICS=$(FLAT_LANE_PARASITICS)
# The constraints of a level and mode are FLAT_CONSTRAINTS_MODE.sdc; a grade names its own stem
FLAT_CONSTRAINTS ?= $(CURDIR)/constraints/baraboo
flat_ENV = FLAT_OUT=$(flat_DIR) $(flat_inputs) FLAT_MODES="$(FLAT_MODES)" FLAT_CORNERS="$(FLAT_CORNERS)" \
	FLAT_CONSTRAINTS=$(FLAT_CONSTRAINTS)

# Every session runs, and the summary fails on any that missed or left no results
flat-timing: $(FLAT_TOP_NETLIST) $(FLAT_LANE_NETLIST) scripts/flat_timing.tcl
	mkdir -p $(flat_DIR)
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
		$(flat_ENV) $(call flat_timing,$$mode,$$corner,$(flat_DIR)/$${mode}_$${corner}.log) || true; done; done
	$(flat_ENV) $(call flat_timing_summary,$(flat_DIR)/summary.log)
.PHONY: flat-timing

# Clock insertion and skew of the flat top, from its pin to every register and memory clock pin of both levels
clock_DIR ?= build/clock_report
CLOCK_CORNER ?= slow
CLOCK_SDC_DIR ?= constraints
CLOCK_SDC_LEVEL ?= baraboo
clock-report-baraboo: $(FLAT_TOP_NETLIST) $(FLAT_LANE_NETLIST) scripts/clock_report.tcl scripts/flat_design.tcl
	mkdir -p $(clock_DIR)
	$(flat_inputs) CLOCK_CORNER=$(CLOCK_CORNER) CLOCK_SDC_DIR=$(CLOCK_SDC_DIR) CLOCK_SDC_LEVEL=$(CLOCK_SDC_LEVEL) \
		$(LAYOUT) -threads $(FLAT_THREADS) -exit scripts/clock_report.tcl 2>&1 | tee $(clock_DIR)/clock_report.log
.PHONY: clock-report-baraboo

# Slew on both clocks' trees of the flat top against the constraints' clock-path limit, one mode and corner a session
slew_DIR ?= build/clock_slew
SLEW_MODES ?= func shift
SLEW_CORNERS ?= slow typ fast
slew_ENV = SLEW_OUT=$(slew_DIR) $(flat_inputs) SLEW_MODES="$(SLEW_MODES)" SLEW_CORNERS="$(SLEW_CORNERS)" \
	CLOCK_SDC_DIR=$(CLOCK_SDC_DIR) CLOCK_SDC_LEVEL=$(CLOCK_SDC_LEVEL)
clock-slew: $(FLAT_TOP_NETLIST) $(FLAT_LANE_NETLIST) scripts/clock_slew.tcl scripts/flat_design.tcl
	mkdir -p $(slew_DIR)
	for mode in $(SLEW_MODES); do for corner in $(SLEW_CORNERS); do \
		$(slew_ENV) SLEW_MODE=$$mode SLEW_CORNER=$$corner $(LAYOUT) -threads $(FLAT_THREADS) -exit scripts/clock_slew.tcl \
			2>&1 | tee $(slew_DIR)/$${mode}_$${corner}.log || true; done; done
	$(slew_ENV) SLEW_SUMMARY=1 tclsh scripts/clock_slew.tcl 2>&1 | tee $(slew_DIR)/summary.log
.PHONY: clock-slew

# Static drop of lane and top together, and current density of both supply grids, from their sign-off runs
power_DIR ?= build/power_check
POWER_LANE_RUN ?= build/signoff/lane
POWER_TOP_RUN ?= build/signoff/baraboo
power-check: scripts/power_check.py
	mkdir -p $(power_DIR)
	python3 scripts/power_check.py --lane $(POWER_LANE_RUN) --top $(POWER_TOP_RUN) \
		$(addprefix --lef ,$(KIT_LEF) $(lane_DIR)/lane.lef) 2>&1 | tee $(power_DIR)/power_check.log
.PHONY: power-check

# Wrappers against the kit's models
lint-wrappers:
	$(call lint,flow/wrappers.f)
	$(call lint,flow/wrappers_sky130.f)
.PHONY: lint-wrappers

# Flat reference on sky130, the lanes synthesized in place
baraboo_sky130_TOP := baraboo
baraboo_sky130_SOURCES := flow/baraboo_sky130/sources.f
baraboo_sky130_SDC := constraints/baraboo_sky130.sdc
baraboo_sky130_KIT := flow/baraboo_sky130/kit.tcl
baraboo_sky130_DIR ?= build/baraboo_sky130
baraboo_sky130_LIBERTY = $(shell echo 'source $(baraboo_sky130_KIT); puts [kit_liberty slow]' | tclsh)

synth-sky130: $(baraboo_sky130_DIR)/1_synth.v $(baraboo_sky130_DIR)/1_synth.mapped
.PHONY: synth-sky130

$(baraboo_sky130_DIR)/1_synth.v: SYNTH_KIT := $(baraboo_sky130_KIT)
$(baraboo_sky130_DIR)/1_synth.v: $(baraboo_sky130_SOURCES) $(shell grep -v '^#' $(baraboo_sky130_SOURCES)) \
		$(baraboo_sky130_SDC) tools/synth.tcl $(baraboo_sky130_KIT)
	$(call synthesize,$(baraboo_sky130_TOP),$(baraboo_sky130_SOURCES),$(baraboo_sky130_SDC),,$@)
	python3 scripts/cell_count.py $@ | tee $(baraboo_sky130_DIR)/1_synth.count

# Check that every instance is a kit cell or a memory macro
$(baraboo_sky130_DIR)/1_synth.mapped: $(baraboo_sky130_DIR)/1_synth.v scripts/check_mapped.py $(baraboo_sky130_KIT)
	python3 scripts/check_mapped.py --top $(baraboo_sky130_TOP) $(addprefix --liberty ,$(baraboo_sky130_LIBERTY)) $< \
		| tee $@.log
	mv $@.log $@

# Gate-level runs of the top testbench on the reference netlist, one for each run that the design lists
baraboo_sky130_DESIGN := designs/baraboo_sky130.json
baraboo_sky130_BENCH := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' \
	$(baraboo_sky130_DESIGN))
baraboo_sky130_RUNS ?= $(shell python3 -c 'import json, sys; \
	print(" ".join(entry.split("=", 1)[1] for entry in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	$(baraboo_sky130_DESIGN))
baraboo_sky130_PERIOD := 12.5
baraboo_sky130_GATES := $(baraboo_sky130_DIR)/gates

gates-sky130: $(foreach run,$(baraboo_sky130_RUNS),$(baraboo_sky130_GATES)/$(run).log)
	python3 scripts/bench_verdict.py $^ | tee $(baraboo_sky130_GATES)/verdict.txt
.PHONY: gates-sky130

# Keep the log of a failed run and record its exit, so that the verdict lists it as a miss
$(baraboo_sky130_GATES)/%.log: $(baraboo_sky130_DIR)/1_synth.v $(baraboo_sky130_DIR)/1_synth.mapped \
		flow/baraboo_sky130/gates.f $(baraboo_sky130_BENCH)
	mkdir -p $(dir $@)
	printf '%s\n' '-f flow/baraboo_sky130/gates.f' '+test=$*' '+period_ns=$(baraboo_sky130_PERIOD)' > $(basename $@).f
	start=$$(date +%s); $(call simulate,$(basename $@).f,baraboo_tb,$@.part); status=$$?; \
		echo "exit $$status, $$(( $$(date +%s) - start )) s" >> $@.part; mv $@.part $@

# Pictures of the placed levels for the documents, reduced to a palette to keep them small
doc/layout_lane.png: $(lane_DIR)/3_place.def scripts/layout_picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$(lane_DIR)/layout.png PICTURE_RESOLUTION=1.2 QT_QPA_PLATFORM=offscreen \
		openroad -exit scripts/layout_picture.tcl
	convert $(lane_DIR)/layout.png -colors 32 -set comment "Generated by scripts/layout_picture.tcl from $<" $@

# The top is drawn from its merged GDS, so that the lanes show as routed
doc/layout_top.png: $(baraboo_DIR)/6_eco.gds scripts/gds_picture.py
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/gds_picture.py -rd gds_file=$< -rd png_file=$(baraboo_DIR)/layout.png \
		-rd layer_file=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp -rd picture_width=1400
	convert $(baraboo_DIR)/layout.png -colors 64 -set comment "Generated by scripts/gds_picture.py from $<" $@

pictures: doc/layout_lane.png doc/layout_top.png doc/eco1_area.png
.PHONY: pictures

# Continuous integration, each step in its own build folder
ci_DIR ?= build/ci
ci:
	scripts/ci.sh $(ci_DIR)
.PHONY: ci

# Full sign-off of release 1.6: its levels rebuilt to GDS with the tops whose die and pins it keeps, the sign-off
# command on each, and the project's own checks
signoff:
	scripts/signoff.sh
.PHONY: signoff

# Sign-off of releases 1.0 to 1.3 and of the sky130 references of releases 1.0 to 1.5, kept out of make signoff
# so that its run stays within a few hours (runs/, release 1.6)
signoff-releases:
	scripts/signoff_releases.sh
.PHONY: signoff-releases

# Floorplan and scan check of a placed level
check-floorplan-lane: $(lane_DIR)/3_place.odb
	CHECK_DB=$< $(LAYOUT) -exit scripts/check_floorplan.tcl
check-floorplan-baraboo: $(baraboo_DIR)/3_place.odb
	CHECK_DB=$< $(LAYOUT) -exit scripts/check_floorplan.tcl
.PHONY: check-floorplan-lane check-floorplan-baraboo

# Design rules, testbench and mutants of the top, by the sign-off command; the mutants are CI's longest step, so
# they take ten cores, most of which the other steps have left by the time the mutated model is built
ci-design:
	signoff run signoff/baraboo.toml -j 10 --only lock,design,bench,mutants --out $(ci_DIR)/signoff_design

# Line and branch coverage of the testbench's runs, on the top and on the lane
ci-coverage-top:
	signoff run signoff/baraboo.toml -j 4 --only coverage --out $(ci_DIR)/coverage_top

ci-coverage-lane:
	signoff run signoff/lane.toml -j 4 --only coverage --out $(ci_DIR)/coverage_lane

# Lane from a clean folder through placement, with the flow's checks of constraints, macros and supplies
ci-lane:
	rm -rf $(ci_DIR)/lane
	$(MAKE) place-lane lane_DIR=$(ci_DIR)/lane SYNTH_THREADS=4

ci-equiv-lane:
	$(MAKE) equiv-lane lane_DIR=$(ci_DIR)/lane

ci-early-lane:
	signoff run signoff/lane.toml -j 4 --early $(ci_DIR)/lane/3_place.def --out $(ci_DIR)/early_lane

# Top through placement on the placed lane's views
ci-top:
	rm -rf $(ci_DIR)/baraboo
	$(MAKE) abstract-lane lane_DIR=$(ci_DIR)/lane lane_VIEWS_FROM=3_place
	$(MAKE) place-baraboo lane_DIR=$(ci_DIR)/lane baraboo_DIR=$(ci_DIR)/baraboo SYNTH_THREADS=4

# The top's constraints on its netlist, since its placed layout needs the lane's views where sign-off looks
ci-early-top:
	signoff run signoff/baraboo.toml -j 4 --early $(ci_DIR)/baraboo/1_synth.v --out $(ci_DIR)/early_top

# The sky130 reference's constraints on its synthesized netlist
ci-early-sky130:
	rm -rf $(ci_DIR)/baraboo_sky130
	$(MAKE) synth-sky130 baraboo_sky130_DIR=$(ci_DIR)/baraboo_sky130 SYNTH_THREADS=4
	signoff run signoff/baraboo_sky130.toml -j 4 --early $(ci_DIR)/baraboo_sky130/1_synth.v --out $(ci_DIR)/early_sky130

ci-floorplan:
	CHECK_DB=$(ci_DIR)/lane/3_place.odb $(LAYOUT) -exit scripts/check_floorplan.tcl
	CHECK_DB=$(ci_DIR)/baraboo/3_place.odb $(LAYOUT) -exit scripts/check_floorplan.tcl
.PHONY: ci-design ci-coverage-top ci-coverage-lane ci-lane ci-equiv-lane ci-early-lane ci-top ci-early-top ci-early-sky130 ci-floorplan

# Reference model, its tables and test cases
rtl-tables:
	python3 model/taps.py

cases:
	python3 model/gen_cases.py

model-check:
	python3 model/taps.py --check
	python3 model/gen_cases.py --check
	python3 model/baraboo_model.py tests/cases/*/
	python3 model/measure.py ranges
	python3 model/measure.py bound
	python3 model/measure.py change

# Protocol models, outside CI (Debian package rumur)
model:
	bash model/murphi/run.sh
.PHONY: rtl-tables cases model-check model

# Four-state check after reset, on the RTL and on the synthesized netlists
xcheck_DIR ?= build/xcheck
KIT_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
DESIGN_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

xcheck:
	mkdir -p $(xcheck_DIR)
	printf '%s\n' --timescale 1ns/1ps -I rtl $(KIT_MODELS) $(DESIGN_FILES) tests/xcheck/xcheck_tb.sv > $(xcheck_DIR)/rtl.f
	$(call simulate,$(xcheck_DIR)/rtl.f,xcheck_tb,$(xcheck_DIR)/rtl.log)

XCHECK_NETLISTS ?= $(baraboo_DIR)/1_synth.v $(lane_DIR)/1_synth.v
xcheck-netlist: $(XCHECK_NETLISTS)
	mkdir -p $(xcheck_DIR)
	printf '%s\n' --timescale 1ns/1ps $(KIT_MODELS) $^ tests/xcheck/xcheck_tb.sv > $(xcheck_DIR)/netlist.f
	$(call simulate_gates,$(xcheck_DIR)/netlist.f,xcheck_tb,$(xcheck_DIR)/netlist.log)
.PHONY: xcheck xcheck-netlist

# Scan shift of the gate netlists: each chain traced from scan_in to scan_out, then flushed in simulation
scan_DIR ?= build/scan
SCAN_LANE_NETLIST ?= $(lane_DIR)/6_final.v
SCAN_TOP_NETLIST ?= $(baraboo_DIR)/6_eco.v
SCAN_CELLS = $(filter-out %_core_behavioral_bm_bist.v %_udp.v,$(KIT_MODELS))

# Shift of one level: $(call scan_shift,TOP,NETLISTS,PORTS,DIR)
define scan_shift
	rm -rf $(4) && mkdir -p $(4)
	python3 scripts/scan_chains.py --top $(1) $(3) $(addprefix --cells ,$(SCAN_CELLS)) --out $(4) $(2) \
		| tee $(4)/scan_chains.log
	printf '%s\n' --timescale 1ns/1ps $(KIT_MODELS) $(2) $(4)/scan_chains_pkg.sv $(4)/scan_harness.sv \
		tests/scan/scan_tb.sv > $(4)/scan.f
	start=$$(date +%s); $(call simulate_gates,$(4)/scan.f,scan_tb,$(4)/scan.log); \
		status=$$?; echo "exit $$status, $$(( $$(date +%s) - start )) s" | tee -a $(4)/scan.log; exit $$status
	grep '^SCAN PASS' $(4)/scan.log
endef

scan-lane:
	$(call scan_shift,lane,$(SCAN_LANE_NETLIST),--clock clk --reset rst_n,$(scan_DIR)/lane)

scan-baraboo:
	$(call scan_shift,baraboo,$(SCAN_TOP_NETLIST) $(SCAN_LANE_NETLIST),--clock clk --clock pclk \
		--reset rst_n --reset presetn,$(scan_DIR)/baraboo)
.PHONY: scan-lane scan-baraboo

# Hand-off views
# Every view comes from the signed-off layouts, which these rules only read. The layouts stand in
# inputs.sha256 and never as prerequisites, so that no rule here rebuilds a signed-off database; the stamp
# changes, and the views are built again, when a layout's content does.
HANDOFF_DIR ?= build/handoff
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
HANDOFF_THREADS ?= 4
# The top's views are release 1.1's, from the change order's database; HANDOFF_RELEASE=1.0 gives the released
# top's. The lane is the same in both. HANDOFF_RELEASE=1.2 gives the 125 MHz grade's top and lane, each with
# its own layout, flow and constraints, and HANDOFF_RELEASE=1.3 release 1.3's, with each level's spare-cell list.
# HANDOFF_RELEASE=1.5 and 1.6 give that release's top with release 1.3's lane and its own sky130 reference.
# Flows and constraints stand in prerequisites, which make expands while it reads them and so before the grade's
# settings are included. The grade's flows and constraints are therefore named here, its folders by its settings.
HANDOFF_RELEASE ?= 1.1
ifeq ($(HANDOFF_RELEASE),1.0)
HANDOFF_TOP_DIR ?= $(baraboo_DIR)
HANDOFF_TOP_STAGE ?= 6_eco
HANDOFF_SIGNOFF_TOP ?= build/signoff/baraboo/parasitics
else ifeq ($(HANDOFF_RELEASE),1.2)
HANDOFF_TOP_DIR ?= $(baraboo_125_DIR)
HANDOFF_TOP_STAGE ?= 6_eco
HANDOFF_SIGNOFF_TOP ?= $(grade_SIGNOFF_TOP)/parasitics
HANDOFF_TOP_FLOW ?= flow/baraboo_125
HANDOFF_TOP_SDC ?= constraints/baraboo_125
HANDOFF_LANE_DIR ?= $(lane_125_DIR)
HANDOFF_SIGNOFF_LANE ?= $(grade_SIGNOFF_LANE)/parasitics
HANDOFF_LANE_FLOW ?= flow/lane_125
HANDOFF_LANE_SDC ?= constraints/lane_125
else ifeq ($(HANDOFF_RELEASE),1.3)
HANDOFF_TOP_DIR ?= $(baraboo_13_DIR)
HANDOFF_TOP_STAGE ?= 6_eco
HANDOFF_SIGNOFF_TOP ?= $(r13_SIGNOFF_TOP)/parasitics
HANDOFF_TOP_FLOW ?= flow/baraboo_13
HANDOFF_TOP_SDC ?= constraints/baraboo_125
HANDOFF_LANE_DIR ?= $(lane_13_DIR)
HANDOFF_SIGNOFF_LANE ?= $(r13_SIGNOFF_LANE)/parasitics
HANDOFF_LANE_FLOW ?= flow/lane_13
HANDOFF_LANE_SDC ?= constraints/lane_125
HANDOFF_SPARES := 1
else ifeq ($(HANDOFF_RELEASE),1.5)
HANDOFF_TOP_DIR ?= build/baraboo_15
HANDOFF_TOP_STAGE ?= 6_eco
HANDOFF_SIGNOFF_TOP ?= build/signoff/baraboo_15/parasitics
HANDOFF_TOP_FLOW ?= flow/baraboo_13
HANDOFF_TOP_SDC ?= constraints/baraboo_125
HANDOFF_LANE_DIR ?= build/lane_13
HANDOFF_SIGNOFF_LANE ?= build/signoff/lane_13/parasitics
HANDOFF_LANE_FLOW ?= flow/lane_13
HANDOFF_LANE_SDC ?= constraints/lane_125
HANDOFF_SKY130_DIR ?= build/baraboo_sky130_15
HANDOFF_SPARES := 1
HANDOFF_REVISION := 2
else ifeq ($(HANDOFF_RELEASE),1.6)
HANDOFF_TOP_DIR ?= build/baraboo_16
HANDOFF_TOP_STAGE ?= 6_eco
HANDOFF_SIGNOFF_TOP ?= build/signoff/baraboo_16/parasitics
HANDOFF_TOP_FLOW ?= flow/baraboo_13
HANDOFF_TOP_SDC ?= constraints/baraboo_125
HANDOFF_LANE_DIR ?= build/lane_13
HANDOFF_SIGNOFF_LANE ?= build/signoff/lane_13/parasitics
HANDOFF_LANE_FLOW ?= flow/lane_13
HANDOFF_LANE_SDC ?= constraints/lane_125
HANDOFF_SKY130_DIR ?= build/baraboo_sky130_16
HANDOFF_SPARES := 1
HANDOFF_REVISION := 2
else
HANDOFF_TOP_DIR ?= build/baraboo_eco1
HANDOFF_TOP_STAGE ?= 6_eco1
HANDOFF_SIGNOFF_TOP ?= build/signoff/baraboo_eco1/parasitics
endif

# Flows and constraints of releases 1.0 and 1.1, their lane and the released sky130 reference
HANDOFF_SKY130_DIR ?= $(baraboo_sky130_DIR)
HANDOFF_REVISION ?= 1
HANDOFF_TOP_FLOW ?= flow/baraboo
HANDOFF_TOP_SDC ?= constraints/baraboo
HANDOFF_LANE_DIR ?= $(lane_DIR)
HANDOFF_SIGNOFF_LANE ?= build/signoff/lane/parasitics
HANDOFF_LANE_FLOW ?= flow/lane
HANDOFF_LANE_SDC ?= constraints/lane

handoff_checks = $(HANDOFF_DIR)/checks
handoff_stamp = $(handoff_checks)/inputs.sha256
handoff_inputs = $(HANDOFF_TOP_DIR)/$(HANDOFF_TOP_STAGE).odb $(HANDOFF_TOP_DIR)/$(HANDOFF_TOP_STAGE).gds \
	$(HANDOFF_LANE_DIR)/6_final.odb $(HANDOFF_LANE_DIR)/6_final.gds $(HANDOFF_LANE_DIR)/lane.lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LANE_DIR)/lane_$(corner).lib $(HANDOFF_LANE_DIR)/views_$(corner).log) \
	$(HANDOFF_SKY130_DIR)/1_synth.v $(HANDOFF_SKY130_DIR)/1_synth.timing.rpt $(HANDOFF_SKY130_DIR)/1_synth.cells.rpt \
	$(wildcard $(HANDOFF_SIGNOFF_TOP)/*.spef $(HANDOFF_SIGNOFF_LANE)/*.spef)

# Views by level, kind, corner and mode: LEVEL:KIND:CORNER:MODE:FILE
handoff_views = baraboo:gds:-:-:baraboo.gds baraboo:lef:-:-:baraboo.lef \
	$(foreach corner,$(HANDOFF_CORNERS),baraboo:liberty:$(corner):func:baraboo_$(corner).lib) \
	baraboo:netlist:-:-:baraboo.v baraboo:netlist_pg:-:-:baraboo_pg.v \
	$(foreach corner,$(HANDOFF_CORNERS),baraboo:spef:$(corner):-:baraboo_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),baraboo:sdc:-:$(mode):baraboo_$(mode).sdc) \
	lane:gds:-:-:lane.gds lane:lef:-:-:lane.lef \
	$(foreach corner,$(HANDOFF_CORNERS),lane:liberty:$(corner):func:lane_$(corner).lib) \
	lane:netlist:-:-:lane.v lane:netlist_pg:-:-:lane_pg.v \
	$(foreach corner,$(HANDOFF_CORNERS),lane:spef:$(corner):-:lane_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),lane:sdc:-:$(mode):lane_$(mode).sdc) \
	baraboo_sky130:netlist:-:-:baraboo_sky130.v baraboo_sky130:sdc:-:func:baraboo_sky130_func.sdc \
	baraboo_sky130:timing_report:slow:func:baraboo_sky130_timing.rpt baraboo_sky130:area_report:-:-:baraboo_sky130_area.rpt
# Release 1.3 adds each level's list of spare and revision cells
ifeq ($(HANDOFF_SPARES),1)
handoff_views += baraboo:spares:-:-:baraboo_spares.csv lane:spares:-:-:lane_spares.csv \
	baraboo:revision:-:-:baraboo_revision.csv
handoff_inputs += $(HANDOFF_TOP_DIR)/$(HANDOFF_TOP_STAGE).def $(HANDOFF_LANE_DIR)/6_final.def
endif
handoff_view_files = $(foreach view,$(handoff_views),$(HANDOFF_DIR)/$(lastword $(subst :, ,$(view))))
handoff_reports = baraboo:check:-:func:checks/arcs.rpt baraboo:inputs:-:-:checks/inputs.sha256

# Environment of the layout sessions of each level; the top reads the lane's views from the hand-off
handoff_env_baraboo = BLOCK_DIR=$(HANDOFF_TOP_DIR) LANE_DIR=$(HANDOFF_DIR) HANDOFF_LEVEL=baraboo HANDOFF_STAGE=$(HANDOFF_TOP_STAGE) \
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_FLOW=$(HANDOFF_TOP_FLOW)
handoff_env_lane = BLOCK_DIR=$(HANDOFF_LANE_DIR) HANDOFF_LEVEL=lane HANDOFF_STAGE=6_final HANDOFF_DIR=$(HANDOFF_DIR) \
	HANDOFF_FLOW=$(HANDOFF_LANE_FLOW)
handoff_lane_views = $(HANDOFF_DIR)/lane.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/lane_$(corner).lib)

# One session of the layout tool: $(call handoff_session,SCRIPT,LOG)
handoff_session = $(LAYOUT) -threads $(HANDOFF_THREADS) -exit $(1) 2>&1 | tee $(2)

handoff: $(HANDOFF_DIR)/MANIFEST.csv
	grep '^arcs: ' $(handoff_checks)/arcs.rpt
	test $$(grep -c '^arcs: PASS' $(handoff_checks)/arcs.rpt) -eq 2
.PHONY: handoff

# Stamp of the inputs, rewritten only when a checksum changes
$(handoff_stamp): handoff-inputs
	mkdir -p $(handoff_checks)
	sha256sum $(handoff_inputs) > $@.part
	if cmp -s $@.part $@; then rm $@.part; else mv $@.part $@; fi
handoff-inputs:
.PHONY: handoff-inputs

# Layouts, as signed off
$(HANDOFF_DIR)/baraboo.gds: $(handoff_stamp)
	cp $(HANDOFF_TOP_DIR)/$(HANDOFF_TOP_STAGE).gds $@
$(HANDOFF_DIR)/lane.gds: $(handoff_stamp)
	cp $(HANDOFF_LANE_DIR)/6_final.gds $@

# Lane views, copied from the flow where its log shows that they come from the final database
# abstract-lane writes the same files from an earlier stage, and only views-lane from 6_final.
# The lane's flow folder names its block, so a grade's lane asks for its own views target.
handoff_lane_block = $(notdir $(HANDOFF_LANE_FLOW))
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/lane_$(corner).lib): $(HANDOFF_DIR)/lane_%.lib: $(handoff_stamp)
	grep -q 'lane_$*.lib from 6_final$$' $(HANDOFF_LANE_DIR)/views_$*.log && test ! $(HANDOFF_LANE_DIR)/views_$*.log -ot $(HANDOFF_LANE_DIR)/lane_$*.lib \
		&& test ! $(HANDOFF_LANE_DIR)/lane_$*.lib -ot $(HANDOFF_LANE_DIR)/6_final.odb \
		|| { echo "handoff: $(HANDOFF_LANE_DIR)/lane_$*.lib is not the view of 6_final, run make views-$(handoff_lane_block)"; exit 1; }
	cp $(HANDOFF_LANE_DIR)/lane_$*.lib $@
$(HANDOFF_DIR)/lane.lef: $(handoff_stamp)
	grep -q 'lane.lef from 6_final$$' $(HANDOFF_LANE_DIR)/views_slow.log && test ! $(HANDOFF_LANE_DIR)/views_slow.log -ot $(HANDOFF_LANE_DIR)/lane.lef \
		&& test ! $(HANDOFF_LANE_DIR)/lane.lef -ot $(HANDOFF_LANE_DIR)/6_final.odb \
		|| { echo "handoff: $(HANDOFF_LANE_DIR)/lane.lef is not the abstract of 6_final, run make views-$(handoff_lane_block)"; exit 1; }
	cp $(HANDOFF_LANE_DIR)/lane.lef $@

# Netlists of each level, and the top's abstract
$(HANDOFF_DIR)/baraboo.v $(HANDOFF_DIR)/baraboo_pg.v $(HANDOFF_DIR)/baraboo.lef &: $(handoff_stamp) $(handoff_lane_views) \
		scripts/handoff_layout.tcl $(HANDOFF_TOP_FLOW)/setup.tcl
	$(handoff_env_baraboo) HANDOFF_LEF=1 $(call handoff_session,scripts/handoff_layout.tcl,$(handoff_checks)/layout_baraboo.log)
$(HANDOFF_DIR)/lane.v $(HANDOFF_DIR)/lane_pg.v &: $(handoff_stamp) scripts/handoff_layout.tcl $(HANDOFF_LANE_FLOW)/setup.tcl
	$(handoff_env_lane) $(call handoff_session,scripts/handoff_layout.tcl,$(handoff_checks)/layout_lane.log)

# Parasitics of each level as sign-off extracts them, one corner a session
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/baraboo_$(corner).spef): $(HANDOFF_DIR)/baraboo_%.spef: $(handoff_stamp) \
		$(handoff_lane_views) scripts/handoff_parasitics.tcl $(HANDOFF_TOP_FLOW)/setup.tcl $(wildcard flow/lib/*.tcl)
	$(handoff_env_baraboo) HANDOFF_CORNER=$* $(call handoff_session,scripts/handoff_parasitics.tcl,$(handoff_checks)/spef_baraboo_$*.log)
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/lane_$(corner).spef): $(HANDOFF_DIR)/lane_%.spef: $(handoff_stamp) \
		scripts/handoff_parasitics.tcl $(HANDOFF_LANE_FLOW)/setup.tcl $(wildcard flow/lib/*.tcl)
	$(handoff_env_lane) HANDOFF_CORNER=$* $(call handoff_session,scripts/handoff_parasitics.tcl,$(handoff_checks)/spef_lane_$*.log)

# Timing views of the top in the functional mode, one corner a session, with the lanes by their views
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/baraboo_$(corner).lib): $(HANDOFF_DIR)/baraboo_%.lib: \
		$(HANDOFF_DIR)/baraboo_%.spef $(HANDOFF_DIR)/lane_%.lib scripts/handoff_liberty.tcl scripts/handoff_common.tcl \
		$(HANDOFF_TOP_SDC)_func.sdc
	$(handoff_env_baraboo) HANDOFF_CORNER=$* HANDOFF_SDC=$(HANDOFF_TOP_SDC)_func.sdc \
		$(call handoff_session,scripts/handoff_liberty.tcl,$(handoff_checks)/liberty_baraboo_$*.log)

# Constraints of each level and mode, with the sourced helper resolved on the final layout
$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/baraboo_$(mode).sdc): $(HANDOFF_DIR)/baraboo_%.sdc: $(HANDOFF_TOP_SDC)_%.sdc \
		$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/baraboo_$(corner).spef) $(handoff_lane_views) scripts/handoff_sdc.tcl
	$(handoff_env_baraboo) HANDOFF_MODE=$* HANDOFF_SDC=$< $(call handoff_session,scripts/handoff_sdc.tcl,$(handoff_checks)/sdc_baraboo_$*.log)
$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/lane_$(mode).sdc): $(HANDOFF_DIR)/lane_%.sdc: $(HANDOFF_LANE_SDC)_%.sdc \
		$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/lane_$(corner).spef) scripts/handoff_sdc.tcl
	$(handoff_env_lane) HANDOFF_MODE=$* HANDOFF_SDC=$< $(call handoff_session,scripts/handoff_sdc.tcl,$(handoff_checks)/sdc_lane_$*.log)
$(HANDOFF_DIR)/baraboo_sky130_func.sdc: $(baraboo_sky130_SDC) $(HANDOFF_DIR)/baraboo_sky130.v scripts/handoff_sdc.tcl
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_LEVEL=baraboo_sky130 HANDOFF_MODE=func HANDOFF_SDC=$< HANDOFF_NETLIST=$(HANDOFF_DIR)/baraboo_sky130.v \
		$(call handoff_session,scripts/handoff_sdc.tcl,$(handoff_checks)/sdc_baraboo_sky130_func.log)

# Spare-cell lists of each level, from its final DEF, with instance, type, cluster and place
$(HANDOFF_DIR)/baraboo_spares.csv: $(handoff_stamp) scripts/handoff_spares.py
	python3 scripts/handoff_spares.py --def $(HANDOFF_TOP_DIR)/$(HANDOFF_TOP_STAGE).def --out $@
# Table of the revision cells' Metal2 switches, from the check of the top's routed database
$(HANDOFF_DIR)/baraboo_revision.csv: $(handoff_stamp) scripts/check_revision.tcl flow/baraboo_13/revision.tcl
	CHECK_DB=$(HANDOFF_TOP_DIR)/$(HANDOFF_TOP_STAGE).odb CHECK_REVISION=$(HANDOFF_REVISION) CHECK_TABLE=$@ \
		$(LAYOUT) -exit scripts/check_revision.tcl
$(HANDOFF_DIR)/lane_spares.csv: $(handoff_stamp) scripts/handoff_spares.py
	python3 scripts/handoff_spares.py --def $(HANDOFF_LANE_DIR)/6_final.def --out $@

# Reference on sky130: its netlist and the synthesis reports of timing and area
$(HANDOFF_DIR)/baraboo_sky130.v: $(handoff_stamp)
	cp $(HANDOFF_SKY130_DIR)/1_synth.v $@
$(HANDOFF_DIR)/baraboo_sky130_timing.rpt: $(handoff_stamp)
	cp $(HANDOFF_SKY130_DIR)/1_synth.timing.rpt $@
$(HANDOFF_DIR)/baraboo_sky130_area.rpt: $(handoff_stamp)
	cp $(HANDOFF_SKY130_DIR)/1_synth.cells.rpt $@

# Port arcs of the top's timing views against flat timing on the sign-off and on the hand-off parasitics
$(handoff_checks)/baraboo_wrapper.v: $(HANDOFF_DIR)/baraboo.v scripts/handoff_wrapper.py
	python3 scripts/handoff_wrapper.py --top baraboo --name baraboo_wrapper --out $@ $<

handoff_arcs_env = HANDOFF_SDC=$(HANDOFF_TOP_SDC)_func.sdc HANDOFF_TOP_NETLIST=$(HANDOFF_DIR)/baraboo.v \
	HANDOFF_LANE_NETLIST=$(HANDOFF_DIR)/lane.v
$(foreach corner,$(HANDOFF_CORNERS),$(handoff_checks)/arcs_model_$(corner).tsv): $(handoff_checks)/arcs_model_%.tsv: \
		$(HANDOFF_DIR)/baraboo_%.lib $(handoff_checks)/baraboo_wrapper.v scripts/handoff_arcs.tcl $(HANDOFF_TOP_SDC)_func.sdc
	$(handoff_arcs_env) HANDOFF_SIDE=model HANDOFF_CORNER=$* HANDOFF_ARCS=$@ HANDOFF_LIBERTY=$< \
		HANDOFF_WRAPPER=$(handoff_checks)/baraboo_wrapper.v HANDOFF_WRAPPER_TOP=baraboo_wrapper \
		$(call handoff_session,scripts/handoff_arcs.tcl,$(handoff_checks)/arcs_model_$*.log)
$(foreach corner,$(HANDOFF_CORNERS),$(handoff_checks)/arcs_flat_signoff_$(corner).tsv): $(handoff_checks)/arcs_flat_signoff_%.tsv: \
		$(HANDOFF_DIR)/baraboo.v $(HANDOFF_DIR)/lane.v scripts/handoff_arcs.tcl $(HANDOFF_TOP_SDC)_func.sdc $(handoff_stamp)
	$(handoff_arcs_env) HANDOFF_SIDE=flat HANDOFF_CORNER=$* HANDOFF_ARCS=$@ HANDOFF_TOP_PARASITICS=$(HANDOFF_SIGNOFF_TOP) \
		HANDOFF_LANE_PARASITICS=$(HANDOFF_SIGNOFF_LANE) \
		$(call handoff_session,scripts/handoff_arcs.tcl,$(handoff_checks)/arcs_flat_signoff_$*.log)
$(foreach corner,$(HANDOFF_CORNERS),$(handoff_checks)/arcs_flat_handoff_$(corner).tsv): $(handoff_checks)/arcs_flat_handoff_%.tsv: \
		$(HANDOFF_DIR)/baraboo.v $(HANDOFF_DIR)/lane.v $(HANDOFF_DIR)/baraboo_%.spef $(HANDOFF_DIR)/lane_%.spef \
		scripts/handoff_arcs.tcl $(HANDOFF_TOP_SDC)_func.sdc
	$(handoff_arcs_env) HANDOFF_SIDE=flat HANDOFF_CORNER=$* HANDOFF_ARCS=$@ HANDOFF_TOP_PARASITICS=$(HANDOFF_DIR) \
		HANDOFF_LANE_PARASITICS=$(HANDOFF_DIR) \
		$(call handoff_session,scripts/handoff_arcs.tcl,$(handoff_checks)/arcs_flat_handoff_$*.log)

# The report holds the verdicts, and make handoff fails on a miss once the manifest is written
$(handoff_checks)/arcs.rpt: $(foreach side,model flat_signoff flat_handoff,$(foreach corner,$(HANDOFF_CORNERS),\
		$(handoff_checks)/arcs_$(side)_$(corner).tsv)) scripts/handoff_compare.py
	rm -f $@
	python3 scripts/handoff_compare.py --checks $(handoff_checks) --report $@ $(HANDOFF_CORNERS) 2>&1 \
		| tee $(handoff_checks)/arcs.log || test -f $@

# Read-back of each view in the layout tool and in the timer, and of each GDS in KLayout
# A netlist's read-back is named netlist.LEVEL.MODE.CORNER; the top's is linked with the lane's views.
handoff_top_baraboo := baraboo
handoff_top_lane := lane
handoff_top_baraboo_sky130 := baraboo
handoff_partitions_baraboo := lane
handoff_ideal_baraboo_sky130 := 1
handoff_readback_env = HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CHECK=$(1) HANDOFF_LEVEL=$(2) HANDOFF_MODE=$(3) HANDOFF_CORNER=$(4) \
	HANDOFF_TOP=$(handoff_top_$(2)) HANDOFF_PARTITIONS="$(handoff_partitions_$(2))" HANDOFF_IDEAL_CLOCKS=$(handoff_ideal_$(2)) \
	HANDOFF_WRAPPER=$(handoff_checks)/baraboo_wrapper.v HANDOFF_WRAPPER_TOP=baraboo_wrapper HANDOFF_CLOCKS="clk pclk" \
	HANDOFF_SUPPLY_LAYER=TopMetal2
handoff_in_layout = $(handoff_readback_env) $(LAYOUT) -threads $(HANDOFF_THREADS) -exit scripts/handoff_readback.tcl 2>&1 | tee -a $(5)
handoff_in_timer = $(handoff_readback_env) sta -no_init -threads $(HANDOFF_THREADS) -exit scripts/handoff_readback.tcl 2>&1 | tee -a $(5)
handoff_readbacks = $(foreach corner,$(HANDOFF_CORNERS),$(handoff_checks)/views.baraboo.func.$(corner).readback \
		$(handoff_checks)/netlist.baraboo.func.$(corner).readback $(handoff_checks)/netlist.lane.func.$(corner).readback) \
	$(handoff_checks)/netlist.baraboo.shift.slow.readback $(handoff_checks)/netlist.lane.shift.slow.readback \
	$(handoff_checks)/netlist.baraboo_sky130.func.slow.readback \
	$(handoff_checks)/supplies.baraboo.-.slow.readback $(handoff_checks)/supplies.lane.-.slow.readback \
	$(handoff_checks)/baraboo.gds.readback $(handoff_checks)/lane.gds.readback
handoff_readback_scripts = scripts/handoff_readback.tcl scripts/handoff_common.tcl
ifeq ($(HANDOFF_SPARES),1)
handoff_readbacks += $(handoff_checks)/spares.baraboo.readback $(handoff_checks)/spares.lane.readback \
	$(handoff_checks)/revision.baraboo.readback
endif

# Read the revision table back by making its change of every bit on the handed-off GDS and checking it there
$(handoff_checks)/revision.baraboo.readback: $(HANDOFF_DIR)/baraboo_revision.csv $(HANDOFF_DIR)/baraboo.gds \
		scripts/revision_change.py
	klayout -zz -r scripts/revision_change.py -rd gds=$(HANDOFF_DIR)/baraboo.gds -rd table=$< \
		-rd out=$(handoff_checks)/baraboo_revision_changed.gds -rd flip="0 1 2 3 4 5 6 7" | tee $@.part
	grep -q "^revision change: PASS" $@.part
	mv $@.part $@

# Read each spare list back against its level's final DEF and hand-off netlist
$(handoff_checks)/spares.baraboo.readback: $(HANDOFF_DIR)/baraboo_spares.csv $(HANDOFF_DIR)/baraboo.v scripts/handoff_spares.py
	python3 scripts/handoff_spares.py --def $(HANDOFF_TOP_DIR)/$(HANDOFF_TOP_STAGE).def --check $< \
		--netlist $(HANDOFF_DIR)/baraboo.v | tee $@.part
	mv $@.part $@
$(handoff_checks)/spares.lane.readback: $(HANDOFF_DIR)/lane_spares.csv $(HANDOFF_DIR)/lane.v scripts/handoff_spares.py
	python3 scripts/handoff_spares.py --def $(HANDOFF_LANE_DIR)/6_final.def --check $< --netlist $(HANDOFF_DIR)/lane.v \
		| tee $@.part
	mv $@.part $@

$(filter $(handoff_checks)/views.% $(handoff_checks)/netlist.%,$(handoff_readbacks)): $(handoff_checks)/%.readback: \
		$(handoff_view_files) $(handoff_checks)/baraboo_wrapper.v $(handoff_readback_scripts)
	rm -f $@.part
	$(call handoff_in_layout,$(word 1,$(subst ., ,$*)),$(word 2,$(subst ., ,$*)),$(word 3,$(subst ., ,$*)),$(word 4,$(subst ., ,$*)),$@.part)
	$(call handoff_in_timer,$(word 1,$(subst ., ,$*)),$(word 2,$(subst ., ,$*)),$(word 3,$(subst ., ,$*)),$(word 4,$(subst ., ,$*)),$@.part)
	mv $@.part $@

$(filter $(handoff_checks)/supplies.%,$(handoff_readbacks)): $(handoff_checks)/%.readback: $(handoff_view_files) \
		$(handoff_readback_scripts)
	rm -f $@.part
	$(call handoff_in_layout,$(word 1,$(subst ., ,$*)),$(word 2,$(subst ., ,$*)),$(word 3,$(subst ., ,$*)),$(word 4,$(subst ., ,$*)),$@.part)
	mv $@.part $@

handoff_gds_blocks_baraboo = lane:$(HANDOFF_DIR)/lane.lef
$(handoff_checks)/%.gds.readback: $(HANDOFF_DIR)/%.gds $(HANDOFF_DIR)/%.lef $(HANDOFF_DIR)/%.v $(handoff_lane_views) scripts/handoff_gds.py
	klayout -zz -r scripts/handoff_gds.py -rd gds=$< -rd top=$* -rd lef=$(HANDOFF_DIR)/$*.lef -rd netlist=$(HANDOFF_DIR)/$*.v \
		-rd cells_out=$(handoff_checks)/$*_gds_cells.txt -rd blocks="$(handoff_gds_blocks_$*)" 2>&1 | tee $@.part
	mv $@.part $@

# Manifest of the views and of the comparison, with the commit that built them
$(HANDOFF_DIR)/MANIFEST.csv: $(handoff_view_files) $(handoff_readbacks) $(handoff_checks)/arcs.rpt scripts/handoff_manifest.py
	python3 scripts/handoff_manifest.py --dir $(HANDOFF_DIR) --out $@ $(handoff_views) $(handoff_reports) 2>&1 \
		| tee $(handoff_checks)/manifest.log

# Equivalence proofs of the mutant survivors
mutant-proofs:
	$(call prove_mutants,build/mutant_proofs/final)
.PHONY: mutant-proofs

# Release 1.1 by functional ECO on the released top
# The patches in eco/ change a copy of the released RTL and bench in the build folder; rtl/ and tb/ stay release
# 1.0's. The copy is made anew when a patch or a released file changes.
eco1_SRC ?= build/eco1/src
eco1_PATCHES := eco/rtl.patch eco/tb.patch
eco1_DIR ?= build/baraboo_eco1

eco1-source: $(eco1_SRC)/patched
.PHONY: eco1-source

$(eco1_SRC)/patched: $(eco1_PATCHES) $(wildcard rtl/*.sv rtl/*/*.sv tb/*.sv)
	rm -rf $(eco1_SRC) && mkdir -p $(eco1_SRC)
	cp -r rtl tb $(eco1_SRC)/
	for patch in $(eco1_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(eco1_SRC) < $$patch || exit 1; done
	sha256sum $(eco1_PATCHES) > $@

# Source lists of the patched copy, the released lists with rtl/ read from it
$(eco1_SRC)/baraboo.f: flow/baraboo/sources.f $(eco1_SRC)/patched
	sed -e 's|^rtl/|$(eco1_SRC)/rtl/|' $< > $@
$(eco1_SRC)/baraboo_sky130.f: flow/baraboo_sky130/sources.f $(eco1_SRC)/patched
	sed -e 's|^rtl/|$(eco1_SRC)/rtl/|' $< > $@

# The patched top, synthesized by the released top's script and constraints
synth-eco1: $(eco1_DIR)/1_synth.v
.PHONY: synth-eco1

$(eco1_DIR)/1_synth.v: $(eco1_SRC)/baraboo.f $(eco1_SRC)/patched $(baraboo_SDC) tools/synth.tcl flow/kit.tcl
	$(call synthesize,$(baraboo_TOP),$<,$(baraboo_SDC),$(baraboo_BLOCKS),$@)
	python3 scripts/cell_count.py $(addprefix --block ,$(baraboo_BLOCKS)) $@ | tee $(eco1_DIR)/1_synth.count

# Synthesized sky130 reference: linked database and release 1.1
include mk/sky130.mk

# Release 1.2, the 125 MHz grade
include mk/grade125.mk
include mk/stall_check.mk

# Release 1.3, spare cells and revision cells in the 125 MHz grade
include mk/release13.mk
include mk/release14.mk

# Release 1.5, three faults of the RTL mended and laid out anew in release 1.3's flow
include mk/release15.mk

# Release 1.6, STATUS bit 2 from the transfer of a burst's header, laid out anew in release 1.5's flow
include mk/release16.mk

# Patch of the released layout: the changed registers' cones of the new netlist, the new flops and the sweep
eco1_START := $(baraboo_DIR)/6_eco
eco1_LIBERTY = $(KIT_SLOW_LIBERTY) $(lane_DIR)/lane_slow.lib

$(eco1_DIR)/patch.tcl: $(baraboo_DIR)/1_synth.v $(eco1_DIR)/1_synth.v $(eco1_START).v $(eco1_START).def \
		$(lane_DIR)/lane_slow.lib scripts/eco_patch.py
	python3 scripts/eco_patch.py --old $(baraboo_DIR)/1_synth.v --new $(eco1_DIR)/1_synth.v --layout $(eco1_START).v \
		--def $(eco1_START).def $(addprefix --liberty ,$(eco1_LIBERTY)) --out $@ 2>&1 | tee $(eco1_DIR)/patch.log

# The ECO stage on the released top's routed database, and its GDS with the unchanged lanes merged in
eco1: $(eco1_DIR)/6_eco1.gds
.PHONY: eco1

$(eco1_DIR)/6_eco1.odb: $(eco1_START).odb $(eco1_DIR)/patch.tcl flow/baraboo_eco1/eco.tcl
	ECO_START=$(eco1_START).odb ECO_PATCH=$(eco1_DIR)/patch.tcl $(baraboo_ENV) \
		$(call layout,flow/baraboo_eco1/eco.tcl,$(eco1_DIR),$(eco1_DIR)/6_eco1.log) || { rm -f $@; exit 1; }

$(eco1_DIR)/6_eco1.gds: $(eco1_DIR)/6_eco1.odb $(lane_DIR)/6_final.gds scripts/merge_gds.py flow/kit.tcl
	klayout -zz -r scripts/merge_gds.py -rd def=$(eco1_DIR)/6_eco1.def -rd gds=$@ -rd tech=$(KIT_LAYOUT_TECH) \
		-rd lefs="$(KIT_LEF) $(lane_DIR)/lane.lef" -rd cells="$(KIT_GDS) $(lane_DIR)/6_final.gds" 2>&1 \
		| tee $(eco1_DIR)/6_eco1.gds.log

# Release 1.1 checks: the project's own checks on the ECO layout, with the unchanged lane
eco1_SIGNOFF ?= build/signoff/baraboo_eco1
eco1_CHECKS ?= build/signoff/eco1
eco1_flat = FLAT_TOP_NETLIST=$(eco1_DIR)/6_eco1.v FLAT_TOP_PARASITICS=$(eco1_SIGNOFF)/parasitics \
	FLAT_LANE_PARASITICS=build/signoff/lane/parasitics

check-floorplan-eco1: $(eco1_DIR)/6_eco1.odb
	CHECK_DB=$< $(LAYOUT) -exit scripts/check_floorplan.tcl
.PHONY: check-floorplan-eco1

eco1-own-checks:
	$(MAKE) --no-print-directory clock-report-baraboo $(eco1_flat) clock_DIR=$(eco1_CHECKS)/clock_report
	$(MAKE) --no-print-directory clock-slew $(eco1_flat) slew_DIR=$(eco1_CHECKS)/clock_slew
	$(MAKE) --no-print-directory flat-timing $(eco1_flat) flat_DIR=$(eco1_CHECKS)/flat_timing
	$(MAKE) --no-print-directory power-check POWER_TOP_RUN=$(eco1_SIGNOFF) POWER_LANE_RUN=build/signoff/lane \
		power_DIR=$(eco1_CHECKS)/power
	$(MAKE) --no-print-directory scan-baraboo SCAN_TOP_NETLIST=$(eco1_DIR)/6_eco1.v scan_DIR=$(eco1_CHECKS)/scan
	$(MAKE) --no-print-directory xcheck-netlist XCHECK_NETLISTS="$(eco1_DIR)/6_eco1.v $(lane_DIR)/6_final.v" \
		xcheck_DIR=$(eco1_CHECKS)/xcheck
.PHONY: eco1-own-checks

# The ECO stage on a patch that leaves out one changed register's cone, which sign-off's equivalence must fail
eco1_BAD_DIR ?= build/baraboo_eco1_bad
eco1_BAD_CONE ?= u_registers.read_data_q[0]
eco1-bad:
	mkdir -p $(eco1_BAD_DIR)
	cp $(eco1_DIR)/1_synth.v $(eco1_BAD_DIR)/1_synth.v
	python3 scripts/eco_patch.py --old $(baraboo_DIR)/1_synth.v --new $(eco1_BAD_DIR)/1_synth.v \
		--layout $(eco1_START).v --def $(eco1_START).def $(addprefix --liberty ,$(eco1_LIBERTY)) \
		--leave-out '$(eco1_BAD_CONE)' --out $(eco1_BAD_DIR)/patch.tcl 2>&1 | tee $(eco1_BAD_DIR)/patch.log
	ECO_START=$(eco1_START).odb ECO_PATCH=$(eco1_BAD_DIR)/patch.tcl $(baraboo_ENV) \
		$(call layout,flow/baraboo_eco1/eco.tcl,$(eco1_BAD_DIR),$(eco1_BAD_DIR)/6_eco1.log)
	signoff run signoff/baraboo_eco1.toml -D eco=$(eco1_BAD_DIR) -j 4 --only equiv --out build/signoff/eco1_bad \
		2>&1 | tee $(eco1_BAD_DIR)/equiv.log; test $${PIPESTATUS[0]} -ne 0
	grep -q '^FAIL  equiv' $(eco1_BAD_DIR)/equiv.log
	@echo "eco1-bad: equivalence fails on the patch without $(eco1_BAD_CONE), as it must"
.PHONY: eco1-bad

# CI: the ECO level's lock and design rules on the patched copy; its testbench runs in sign-off, since the frozen
# releases' benches kept CI over its 20 minutes
ci-eco1:
	$(MAKE) --no-print-directory eco1-source
	signoff run signoff/baraboo_eco1.toml -j 4 --only lock,design --out $(ci_DIR)/signoff_eco1
.PHONY: ci-eco1

# Picture of the change order's area: the added cells marked over the placed cells and the two lowest metals
doc/eco1_area.png: $(eco1_DIR)/6_eco1.gds $(eco1_DIR)/6_eco1.odb scripts/eco_gds_picture.py
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/eco_gds_picture.py -rd gds_file=$< -rd png_file=$(eco1_DIR)/eco_area.png \
		-rd layer_file=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp -rd def_file=$(eco1_DIR)/6_eco1.def \
		-rd added=$(eco1_DIR)/6_eco1.added -rd picture_width=500
	convert $(eco1_DIR)/eco_area.png -colors 64 -set comment "Generated by scripts/eco_gds_picture.py from $<" $@

# Release 1.2: the 125 MHz grade of revision 1.1, synthesized and laid out anew
# Both levels read the patched copy of the RTL (make eco1-source) and the grade's constraints. The top keeps
# release 1.1's die and pins, which its floorplan reads from the change order's DEF.

# Lane source list of the patched copy
$(eco1_SRC)/lane.f: flow/lane/sources.f $(eco1_SRC)/patched
	sed -e 's|^rtl/|$(eco1_SRC)/rtl/|' $< > $@

# Lane of the grade
lane_125_TOP := lane
lane_125_SOURCES := $(eco1_SRC)/lane.f
lane_125_SDC := constraints/lane_125_func.sdc
lane_125_BLOCKS :=
lane_125_DIR ?= build/lane_125
lane_125_FLOW := flow/lane_125
lane_125_VIEWS_FROM ?= 4_clock
$(eval $(call block_stages,lane_125))
$(lane_125_DIR)/lane.lef: $(lane_125_DIR)/lane_slow.lib

gds-lane_125: $(lane_125_DIR)/6_final.gds
.PHONY: gds-lane_125

$(lane_125_DIR)/6_final.gds: $(lane_125_DIR)/6_final.odb scripts/merge_gds.py flow/kit.tcl
	klayout -zz -r scripts/merge_gds.py -rd def=$(lane_125_DIR)/6_final.def -rd gds=$@ -rd tech=$(KIT_LAYOUT_TECH) \
		-rd lefs="$(KIT_LEF)" -rd cells="$(KIT_GDS)" 2>&1 | tee $(lane_125_DIR)/6_final.gds.log

# Top of the grade, on the grade's lane
baraboo_125_TOP := baraboo
baraboo_125_SOURCES := $(eco1_SRC)/baraboo.f
baraboo_125_SDC := constraints/baraboo_125_func.sdc
baraboo_125_BLOCKS := lane
baraboo_125_DIR ?= build/baraboo_125
baraboo_125_FLOW := flow/baraboo_125
baraboo_125_RELEASED := $(eco1_DIR)/6_eco1.def
baraboo_125_ENV := LANE_DIR=$(lane_125_DIR) RELEASED_TOP_DEF=$(baraboo_125_RELEASED)
baraboo_125_VIEWS := $(lane_125_DIR)/lane.lef $(foreach corner,slow typ fast,$(lane_125_DIR)/lane_$(corner).lib) \
	$(baraboo_125_RELEASED)
$(eval $(call block_stages,baraboo_125))

# Change order on the routed top of the grade, with the last repairs
eco-baraboo_125: $(baraboo_125_DIR)/6_eco.odb
gds-baraboo_125: $(baraboo_125_DIR)/6_eco.gds
.PHONY: eco-baraboo_125 gds-baraboo_125

$(baraboo_125_DIR)/6_eco.odb: $(baraboo_125_DIR)/6_final.odb $(baraboo_125_FLOW)/eco.tcl
	$(baraboo_125_ENV) $(call layout,$(baraboo_125_FLOW)/eco.tcl,$(baraboo_125_DIR),$(baraboo_125_DIR)/6_eco.log) \
		|| { rm -f $@; exit 1; }

$(baraboo_125_DIR)/6_eco.gds: $(baraboo_125_DIR)/6_eco.odb $(lane_125_DIR)/6_final.gds scripts/merge_gds.py flow/kit.tcl
	klayout -zz -r scripts/merge_gds.py -rd def=$(baraboo_125_DIR)/6_eco.def -rd gds=$@ -rd tech=$(KIT_LAYOUT_TECH) \
		-rd lefs="$(KIT_LEF) $(lane_125_DIR)/lane.lef" -rd cells="$(KIT_GDS) $(lane_125_DIR)/6_final.gds" 2>&1 \
		| tee $(baraboo_125_DIR)/6_eco.gds.log

# Floorplan and scan check of the grade's placed levels, against the grade's flow settings
check-floorplan-lane_125: $(lane_125_DIR)/3_place.odb
	CHECK_DB=$< CHECK_FLOW=$(lane_125_FLOW) $(LAYOUT) -exit scripts/check_floorplan.tcl
check-floorplan-baraboo_125: $(baraboo_125_DIR)/3_place.odb
	CHECK_DB=$< CHECK_FLOW=$(baraboo_125_FLOW) $(LAYOUT) -exit scripts/check_floorplan.tcl
.PHONY: check-floorplan-lane_125 check-floorplan-baraboo_125

# CI: the grade's lock and design rules at 8.0 ns on the patched copy; its testbench runs in sign-off, since the
# frozen releases' benches kept CI over its 20 minutes
ci-grade-design:
	$(MAKE) --no-print-directory eco1-source
	signoff run signoff/baraboo_125.toml -j 4 --only lock,design --out $(ci_DIR)/signoff_grade

# CI: the grade's lane from a clean folder through placement, with the equivalence of its netlist to the RTL, its
# early sign-off and its floorplan check
ci-grade-lane:
	rm -rf $(ci_DIR)/lane_125
	$(MAKE) --no-print-directory place-lane_125 lane_125_DIR=$(ci_DIR)/lane_125 SYNTH_THREADS=4
	$(MAKE) --no-print-directory equiv-lane_125 lane_125_DIR=$(ci_DIR)/lane_125
	signoff run signoff/lane_125.toml -j 4 --early $(ci_DIR)/lane_125/3_place.def --out $(ci_DIR)/early_lane_125
	CHECK_DB=$(ci_DIR)/lane_125/3_place.odb CHECK_FLOW=$(lane_125_FLOW) $(LAYOUT) -exit scripts/check_floorplan.tcl

# CI: the grade's top constraints on its synthesized netlist
ci-grade-early-top:
	rm -rf $(ci_DIR)/baraboo_125
	$(MAKE) --no-print-directory synth-baraboo_125 baraboo_125_DIR=$(ci_DIR)/baraboo_125 SYNTH_THREADS=4
	signoff run signoff/baraboo_125.toml -j 4 --early $(ci_DIR)/baraboo_125/1_synth.v --out $(ci_DIR)/early_top_125
.PHONY: ci-grade-design ci-grade-lane ci-grade-early-top

# Release 1.2 checks: the project's own checks on the grade's layouts, at 8.0 ns, from their sign-off runs
grade_SIGNOFF_TOP ?= build/signoff/baraboo_125
grade_SIGNOFF_LANE ?= build/signoff/lane_125
grade_CHECKS ?= build/signoff/grade125
grade_flat = FLAT_TOP_NETLIST=$(baraboo_125_DIR)/6_eco.v FLAT_LANE_NETLIST=$(lane_125_DIR)/6_final.v \
	FLAT_TOP_PARASITICS=$(grade_SIGNOFF_TOP)/parasitics FLAT_LANE_PARASITICS=$(grade_SIGNOFF_LANE)/parasitics

grade-own-checks:
	$(MAKE) --no-print-directory check-floorplan-lane_125
	$(MAKE) --no-print-directory check-floorplan-baraboo_125
	$(MAKE) --no-print-directory clock-report-baraboo $(grade_flat) CLOCK_SDC_LEVEL=baraboo_125 \
		clock_DIR=$(grade_CHECKS)/clock_report
	$(MAKE) --no-print-directory clock-slew $(grade_flat) CLOCK_SDC_LEVEL=baraboo_125 slew_DIR=$(grade_CHECKS)/clock_slew
	$(MAKE) --no-print-directory flat-timing $(grade_flat) FLAT_CONSTRAINTS=$(CURDIR)/constraints/baraboo_125 \
		flat_DIR=$(grade_CHECKS)/flat_timing
	$(MAKE) --no-print-directory power-check POWER_TOP_RUN=$(grade_SIGNOFF_TOP) POWER_LANE_RUN=$(grade_SIGNOFF_LANE) \
		lane_DIR=$(lane_125_DIR) power_DIR=$(grade_CHECKS)/power
	$(MAKE) --no-print-directory scan-lane SCAN_LANE_NETLIST=$(lane_125_DIR)/6_final.v scan_DIR=$(grade_CHECKS)/scan
	$(MAKE) --no-print-directory scan-baraboo SCAN_TOP_NETLIST=$(baraboo_125_DIR)/6_eco.v \
		SCAN_LANE_NETLIST=$(lane_125_DIR)/6_final.v scan_DIR=$(grade_CHECKS)/scan
	$(MAKE) --no-print-directory xcheck-netlist XCHECK_NETLISTS="$(baraboo_125_DIR)/6_eco.v $(lane_125_DIR)/6_final.v" \
		xcheck_DIR=$(grade_CHECKS)/xcheck
.PHONY: grade-own-checks

# CI: the patched copy, written once ahead of the steps that read it side by side
ci-source: eco1-source
.PHONY: ci-source

# Picture of the grade's routed top, drawn from its merged GDS
doc/layout_top_125.png: $(baraboo_125_DIR)/6_eco.gds scripts/gds_picture.py
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/gds_picture.py -rd gds_file=$< -rd png_file=$(baraboo_125_DIR)/layout.png \
		-rd layer_file=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp -rd picture_width=1400
	convert $(baraboo_125_DIR)/layout.png -colors 64 -set comment "Generated by scripts/gds_picture.py from $<" $@

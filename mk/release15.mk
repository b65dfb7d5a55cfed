# Release 1.5: release 1.4's revision 1.2 with three faults of the RTL mended, laid out anew in release 1.3's flow
# on release 1.3's lane

# Sources of release 1.5: release 1.4's copy with release 1.5's patches on it, made anew when a patch or a released
# file changes. The RTL patch locks HEAD, CODE and GAIN_SHIFT while the dispatch is busy, lets CTRL.ENABLE act where
# a header is transferred at the decoder port, and keeps the APB bridge's holding registers closed in an APB reset;
# the bench patch adds a directed case for each.
r15_SRC ?= build/r15/src
r15_PATCHES := $(r14_PATCHES) eco/r15_rtl.patch $(wildcard eco/r15_tb.patch)

r15-source: $(r15_SRC)/patched
.PHONY: r15-source

$(r15_SRC)/patched: $(r15_PATCHES) $(wildcard rtl/*.sv rtl/*/*.sv tb/*.sv)
	rm -rf $(r15_SRC) && mkdir -p $(r15_SRC)
	cp -r rtl tb $(r15_SRC)/
	for patch in $(r15_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(r15_SRC) < $$patch || exit 1; done
	sha256sum $(r15_PATCHES) > $@

# The netlists are synthesized from a copy of the RTL alone, with the RTL patches only, so that a change of the
# bench leaves the layout standing
r15_RTL_SRC ?= build/r15/rtl_src
r15_RTL_PATCHES := $(filter-out %tb.patch,$(r15_PATCHES))

$(r15_RTL_SRC)/patched: $(r15_RTL_PATCHES) $(wildcard rtl/*.sv rtl/*/*.sv)
	rm -rf $(r15_RTL_SRC) && mkdir -p $(r15_RTL_SRC)
	cp -r rtl $(r15_RTL_SRC)/
	for patch in $(r15_RTL_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(r15_RTL_SRC) < $$patch || exit 1; done
	sha256sum $(r15_RTL_PATCHES) > $@

# Source lists of the RTL copy, as release 1.3's
$(r15_RTL_SRC)/baraboo.f: flow/baraboo/sources.f $(r15_RTL_SRC)/patched
	sed -e 's|^rtl/|$(r15_RTL_SRC)/rtl/|' $< > $@
	echo '$(r15_RTL_SRC)/rtl/ihp/revision_cells.sv' >> $@
$(r15_RTL_SRC)/baraboo_sky130.f: flow/baraboo_sky130/sources.f $(r15_RTL_SRC)/patched
	sed -e 's|^rtl/|$(r15_RTL_SRC)/rtl/|' $< > $@
	echo '$(r15_RTL_SRC)/rtl/sky130/revision_cells.sv' >> $@

# Top of release 1.5, on release 1.3's lane, in release 1.2's die with its pins; every stage but the detailed route
# and the change order is release 1.3's
baraboo_15_TOP := baraboo
baraboo_15_SOURCES := $(r15_RTL_SRC)/baraboo.f
baraboo_15_SDC := constraints/baraboo_125_func.sdc
baraboo_15_BLOCKS := lane
baraboo_15_DIR ?= build/baraboo_15
baraboo_15_FLOW := flow/baraboo_15
baraboo_15_ENV := LANE_DIR=$(lane_13_DIR) RELEASED_TOP_DEF=$(baraboo_13_RELEASED)
baraboo_15_VIEWS := $(baraboo_13_VIEWS)
$(eval $(call block_stages,baraboo_15))

# The stage files name release 1.3's scripts, so a stage is made again when the script that it runs changes
$(baraboo_15_DIR)/2_floorplan.odb: $(baraboo_13_FLOW)/setup.tcl $(wildcard flow/lib13/*.tcl)
$(baraboo_15_DIR)/3_place.odb: $(baraboo_13_FLOW)/place.tcl
$(baraboo_15_DIR)/5_1_global.odb: $(baraboo_13_FLOW)/global_route.tcl

# The revision cells' blockages and arms, which global route and the change order take
$(baraboo_15_DIR)/5_1_global.odb $(baraboo_15_DIR)/6_eco.odb: $(baraboo_13_FLOW)/revision.tcl

# Change order on the routed top, with the last repairs
eco-baraboo_15: $(baraboo_15_DIR)/6_eco.odb
gds-baraboo_15: $(baraboo_15_DIR)/6_eco.gds
.PHONY: eco-baraboo_15 gds-baraboo_15

$(baraboo_15_DIR)/6_eco.odb: $(baraboo_15_DIR)/6_final.odb $(baraboo_15_FLOW)/eco.tcl
	$(baraboo_15_ENV) $(call layout,$(baraboo_15_FLOW)/eco.tcl,$(baraboo_15_DIR),$(baraboo_15_DIR)/6_eco.log) \
		|| { rm -f $@; exit 1; }

$(baraboo_15_DIR)/6_eco.gds: $(baraboo_15_DIR)/6_eco.odb $(lane_13_DIR)/6_final.gds scripts/merge_gds.py flow/kit.tcl
	klayout -zz -r scripts/merge_gds.py -rd def=$(baraboo_15_DIR)/6_eco.def -rd gds=$@ -rd tech=$(KIT_LAYOUT_TECH) \
		-rd lefs="$(KIT_LEF) $(lane_13_DIR)/lane.lef" -rd cells="$(KIT_GDS) $(lane_13_DIR)/6_final.gds" 2>&1 \
		| tee $(baraboo_15_DIR)/6_eco.gds.log
include mk/sky130_15.mk

# Floorplan, pool and revision check of release 1.5's placed top, with release 1.3's pool targets
check-floorplan-baraboo_15: $(baraboo_15_DIR)/3_place.odb
	CHECK_DB=$< CHECK_FLOW=$(baraboo_15_FLOW) $(check_spares_baraboo_13) CHECK_REVISION_VALUE=0x02 \
		$(LAYOUT) -exit scripts/check_floorplan.tcl
.PHONY: check-floorplan-baraboo_15

# Revision switches of the routed top reading 0x02, and the change of every bit made on its GDS and checked there
r15_CHECKS ?= build/signoff/r15
r15_REVISION ?= $(r15_CHECKS)/revision
check-revision-baraboo_15: $(baraboo_15_DIR)/6_eco.odb
	CHECK_DB=$< CHECK_REVISION=2 CHECK_TABLE=$(r15_REVISION)/6_eco.revision.csv $(LAYOUT) -exit scripts/check_revision.tcl
r15-revision-change: check-revision-baraboo_15 $(baraboo_15_DIR)/6_eco.gds
	klayout -zz -r scripts/revision_change.py -rd gds=$(baraboo_15_DIR)/6_eco.gds \
		-rd table=$(r15_REVISION)/6_eco.revision.csv -rd out=$(r15_REVISION)/6_eco_changed.gds \
		-rd flip="0 1 2 3 4 5 6 7" 2>&1 | tee $(r15_REVISION)/change.log
.PHONY: check-revision-baraboo_15 r15-revision-change

# Release 1.5 checks: the project's own checks on release 1.5's top at 8.0 ns with release 1.3's lane, from their
# sign-off runs
r15_SIGNOFF_TOP ?= build/signoff/baraboo_15
r15_flat = FLAT_TOP_NETLIST=$(baraboo_15_DIR)/6_eco.v FLAT_LANE_NETLIST=$(lane_13_DIR)/6_final.v \
	FLAT_TOP_PARASITICS=$(r15_SIGNOFF_TOP)/parasitics FLAT_LANE_PARASITICS=$(r13_SIGNOFF_LANE)/parasitics

r15-own-checks:
	$(MAKE) --no-print-directory check-floorplan-baraboo_15
	$(MAKE) --no-print-directory r15-revision-change
	$(MAKE) --no-print-directory clock-report-baraboo $(r15_flat) CLOCK_SDC_LEVEL=baraboo_125 \
		clock_DIR=$(r15_CHECKS)/clock_report
	$(MAKE) --no-print-directory clock-slew $(r15_flat) CLOCK_SDC_LEVEL=baraboo_125 slew_DIR=$(r15_CHECKS)/clock_slew
	$(MAKE) --no-print-directory flat-timing $(r15_flat) FLAT_CONSTRAINTS=$(CURDIR)/constraints/baraboo_125 \
		flat_DIR=$(r15_CHECKS)/flat_timing
	$(MAKE) --no-print-directory power-check POWER_TOP_RUN=$(r15_SIGNOFF_TOP) POWER_LANE_RUN=$(r13_SIGNOFF_LANE) \
		lane_DIR=$(lane_13_DIR) power_DIR=$(r15_CHECKS)/power
	$(MAKE) --no-print-directory scan-baraboo SCAN_TOP_NETLIST=$(baraboo_15_DIR)/6_eco.v \
		SCAN_LANE_NETLIST=$(lane_13_DIR)/6_final.v scan_DIR=$(r15_CHECKS)/scan
	$(MAKE) --no-print-directory xcheck-netlist XCHECK_NETLISTS="$(baraboo_15_DIR)/6_eco.v $(lane_13_DIR)/6_final.v" \
		xcheck_DIR=$(r15_CHECKS)/xcheck
.PHONY: r15-own-checks

# Picture of release 1.5's routed top, drawn from its merged GDS, with the spare clusters of both levels and the
# revision cells marked
doc/layout_top_15.png: $(baraboo_15_DIR)/6_eco.gds $(baraboo_15_DIR)/6_eco.def $(lane_13_DIR)/6_final.def \
		scripts/spares_gds_picture.py
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/spares_gds_picture.py -rd gds_file=$< \
		-rd png_file=$(baraboo_15_DIR)/layout.png -rd layer_file=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp \
		-rd def_file=$(baraboo_15_DIR)/6_eco.def -rd lane_def=$(lane_13_DIR)/6_final.def -rd picture_width=1400 \
		-rd frame_um=25
	convert $(baraboo_15_DIR)/layout.png -colors 64 -set comment "Generated by scripts/spares_gds_picture.py from $<" $@

# CI: release 1.5's copies and source lists with the others, ahead of the steps that read them side by side
ci-source: r15-source $(r15_RTL_SRC)/baraboo.f $(r15_RTL_SRC)/baraboo_sky130.f

# CI: release 1.5's lock, design rules and testbench on its copy; its mutants run in sign-off, since with the longer
# overlap run the step with mutants took 2,872 s of CI
ci-r15-design:
	$(MAKE) --no-print-directory r15-source
	signoff run signoff/baraboo_15.toml -j 4 --only lock,design,bench --out $(ci_DIR)/signoff_r15

# CI: release 1.5's top constraints on its synthesized netlist, and the netlist proved equal to the RTL
ci-r15-early-top:
	rm -rf $(ci_DIR)/baraboo_15
	$(MAKE) --no-print-directory synth-baraboo_15 baraboo_15_DIR=$(ci_DIR)/baraboo_15 SYNTH_THREADS=4
	signoff run signoff/baraboo_15.toml -j 4 --early $(ci_DIR)/baraboo_15/1_synth.v --out $(ci_DIR)/early_top_15
.PHONY: ci-r15-design ci-r15-early-top
include mk/r15_cases.mk

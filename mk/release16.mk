# Release 1.6: release 1.5 with the dispatch's busy flag counting a burst from the transfer of its header, laid out
# anew in release 1.5's flow on release 1.3's lane

# Sources of release 1.6: release 1.5's copy with release 1.6's patches on it, made anew when a patch or a released
# file changes. The RTL patch sets the dispatch's busy flag (STATUS bit 2, and so IDLE and the lock of HEAD, CODE and
# GAIN_SHIFT) from the transfer of a burst's header at the decoder port; the bench patch adds a directed case.
r16_SRC ?= build/r16/src
r16_PATCHES := $(r15_PATCHES) eco/r16_rtl.patch $(wildcard eco/r16_tb.patch)

r16-source: $(r16_SRC)/patched
.PHONY: r16-source

$(r16_SRC)/patched: $(r16_PATCHES) $(wildcard rtl/*.sv rtl/*/*.sv tb/*.sv)
	rm -rf $(r16_SRC) && mkdir -p $(r16_SRC)
	cp -r rtl tb $(r16_SRC)/
	for patch in $(r16_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(r16_SRC) < $$patch || exit 1; done
	sha256sum $(r16_PATCHES) > $@

# The netlists are synthesized from a copy of the RTL alone, with the RTL patches only, so that a change of the
# bench leaves the layout standing
r16_RTL_SRC ?= build/r16/rtl_src
r16_RTL_PATCHES := $(filter-out %tb.patch,$(r16_PATCHES))

$(r16_RTL_SRC)/patched: $(r16_RTL_PATCHES) $(wildcard rtl/*.sv rtl/*/*.sv)
	rm -rf $(r16_RTL_SRC) && mkdir -p $(r16_RTL_SRC)
	cp -r rtl $(r16_RTL_SRC)/
	for patch in $(r16_RTL_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(r16_RTL_SRC) < $$patch || exit 1; done
	sha256sum $(r16_RTL_PATCHES) > $@

# Source lists of the RTL copy, as release 1.3's
$(r16_RTL_SRC)/baraboo.f: flow/baraboo/sources.f $(r16_RTL_SRC)/patched
	sed -e 's|^rtl/|$(r16_RTL_SRC)/rtl/|' $< > $@
	echo '$(r16_RTL_SRC)/rtl/ihp/revision_cells.sv' >> $@
$(r16_RTL_SRC)/baraboo_sky130.f: flow/baraboo_sky130/sources.f $(r16_RTL_SRC)/patched
	sed -e 's|^rtl/|$(r16_RTL_SRC)/rtl/|' $< > $@
	echo '$(r16_RTL_SRC)/rtl/sky130/revision_cells.sv' >> $@

# Top of release 1.6, on release 1.3's lane, in release 1.2's die with its pins. The placement and the change
# order are its own, the detailed route is release 1.5's, and every other stage is release 1.3's.
baraboo_16_TOP := baraboo
baraboo_16_SOURCES := $(r16_RTL_SRC)/baraboo.f
baraboo_16_SDC := constraints/baraboo_125_func.sdc
baraboo_16_BLOCKS := lane
baraboo_16_DIR ?= build/baraboo_16
baraboo_16_FLOW := flow/baraboo_16
baraboo_16_ENV := LANE_DIR=$(lane_13_DIR) RELEASED_TOP_DEF=$(baraboo_13_RELEASED)
baraboo_16_VIEWS := $(baraboo_13_VIEWS)
$(eval $(call block_stages,baraboo_16))

# The stage files name released scripts, so a stage is made again when the script that it runs changes
$(baraboo_16_DIR)/2_floorplan.odb: $(baraboo_13_FLOW)/setup.tcl $(wildcard flow/lib13/*.tcl)
$(baraboo_16_DIR)/5_1_global.odb: $(baraboo_13_FLOW)/global_route.tcl
$(baraboo_16_DIR)/5_2_route.odb: $(baraboo_15_FLOW)/route.tcl

# The revision cells' blockages and arms, which global route and the change order take
$(baraboo_16_DIR)/5_1_global.odb $(baraboo_16_DIR)/6_eco.odb: $(baraboo_13_FLOW)/revision.tcl

# Change order on the routed top, with the last repairs
eco-baraboo_16: $(baraboo_16_DIR)/6_eco.odb
gds-baraboo_16: $(baraboo_16_DIR)/6_eco.gds
.PHONY: eco-baraboo_16 gds-baraboo_16

$(baraboo_16_DIR)/6_eco.odb: $(baraboo_16_DIR)/6_final.odb $(baraboo_16_FLOW)/eco.tcl
	$(baraboo_16_ENV) $(call layout,$(baraboo_16_FLOW)/eco.tcl,$(baraboo_16_DIR),$(baraboo_16_DIR)/6_eco.log) \
		|| { rm -f $@; exit 1; }

$(baraboo_16_DIR)/6_eco.gds: $(baraboo_16_DIR)/6_eco.odb $(lane_13_DIR)/6_final.gds scripts/merge_gds.py flow/kit.tcl
	klayout -zz -r scripts/merge_gds.py -rd def=$(baraboo_16_DIR)/6_eco.def -rd gds=$@ -rd tech=$(KIT_LAYOUT_TECH) \
		-rd lefs="$(KIT_LEF) $(lane_13_DIR)/lane.lef" -rd cells="$(KIT_GDS) $(lane_13_DIR)/6_final.gds" 2>&1 \
		| tee $(baraboo_16_DIR)/6_eco.gds.log
include mk/sky130_16.mk

# Floorplan, pool and revision check of release 1.6's placed top, with release 1.3's pool targets
check-floorplan-baraboo_16: $(baraboo_16_DIR)/3_place.odb
	CHECK_DB=$< CHECK_FLOW=$(baraboo_16_FLOW) $(check_spares_baraboo_13) CHECK_REVISION_VALUE=0x02 \
		$(LAYOUT) -exit scripts/check_floorplan.tcl
.PHONY: check-floorplan-baraboo_16

# Revision switches of the routed top reading 0x02, and the change of every bit made on its GDS and checked there
r16_CHECKS ?= build/signoff/r16
r16_REVISION ?= $(r16_CHECKS)/revision
check-revision-baraboo_16: $(baraboo_16_DIR)/6_eco.odb
	CHECK_DB=$< CHECK_REVISION=2 CHECK_TABLE=$(r16_REVISION)/6_eco.revision.csv $(LAYOUT) -exit scripts/check_revision.tcl
r16-revision-change: check-revision-baraboo_16 $(baraboo_16_DIR)/6_eco.gds
	klayout -zz -r scripts/revision_change.py -rd gds=$(baraboo_16_DIR)/6_eco.gds \
		-rd table=$(r16_REVISION)/6_eco.revision.csv -rd out=$(r16_REVISION)/6_eco_changed.gds \
		-rd flip="0 1 2 3 4 5 6 7" 2>&1 | tee $(r16_REVISION)/change.log
.PHONY: check-revision-baraboo_16 r16-revision-change

# Release 1.6 checks: the project's own checks on release 1.6's top at 8.0 ns with release 1.3's lane, from their
# sign-off runs
r16_SIGNOFF_TOP ?= build/signoff/baraboo_16
r16_flat = FLAT_TOP_NETLIST=$(baraboo_16_DIR)/6_eco.v FLAT_LANE_NETLIST=$(lane_13_DIR)/6_final.v \
	FLAT_TOP_PARASITICS=$(r16_SIGNOFF_TOP)/parasitics FLAT_LANE_PARASITICS=$(r13_SIGNOFF_LANE)/parasitics

r16-own-checks:
	$(MAKE) --no-print-directory check-floorplan-baraboo_16
	$(MAKE) --no-print-directory r16-revision-change
	$(MAKE) --no-print-directory clock-report-baraboo $(r16_flat) CLOCK_SDC_LEVEL=baraboo_125 \
		clock_DIR=$(r16_CHECKS)/clock_report
	$(MAKE) --no-print-directory clock-slew $(r16_flat) CLOCK_SDC_LEVEL=baraboo_125 slew_DIR=$(r16_CHECKS)/clock_slew
	$(MAKE) --no-print-directory flat-timing $(r16_flat) FLAT_CONSTRAINTS=$(CURDIR)/constraints/baraboo_125 \
		flat_DIR=$(r16_CHECKS)/flat_timing
	$(MAKE) --no-print-directory power-check POWER_TOP_RUN=$(r16_SIGNOFF_TOP) POWER_LANE_RUN=$(r13_SIGNOFF_LANE) \
		lane_DIR=$(lane_13_DIR) power_DIR=$(r16_CHECKS)/power
	$(MAKE) --no-print-directory scan-baraboo SCAN_TOP_NETLIST=$(baraboo_16_DIR)/6_eco.v \
		SCAN_LANE_NETLIST=$(lane_13_DIR)/6_final.v scan_DIR=$(r16_CHECKS)/scan
	$(MAKE) --no-print-directory xcheck-netlist XCHECK_NETLISTS="$(baraboo_16_DIR)/6_eco.v $(lane_13_DIR)/6_final.v" \
		xcheck_DIR=$(r16_CHECKS)/xcheck
.PHONY: r16-own-checks

# Picture of release 1.6's routed top, drawn from its merged GDS, with the spare clusters of both levels and the
# revision cells marked
doc/layout_top_16.png: $(baraboo_16_DIR)/6_eco.gds $(baraboo_16_DIR)/6_eco.def $(lane_13_DIR)/6_final.def \
		scripts/spares_gds_picture.py
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/spares_gds_picture.py -rd gds_file=$< \
		-rd png_file=$(baraboo_16_DIR)/layout.png -rd layer_file=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp \
		-rd def_file=$(baraboo_16_DIR)/6_eco.def -rd lane_def=$(lane_13_DIR)/6_final.def -rd picture_width=1400 \
		-rd frame_um=25
	convert $(baraboo_16_DIR)/layout.png -colors 64 -set comment "Generated by scripts/spares_gds_picture.py from $<" $@

# CI: release 1.6's copies and source lists with the others, ahead of the steps that read them side by side
ci-source: r16-source $(r16_RTL_SRC)/baraboo.f $(r16_RTL_SRC)/baraboo_sky130.f

# CI: release 1.6's lock, design rules and testbench on its copy; its mutants run in sign-off, since with release
# 1.5's longer overlap run the step with mutants took 2,872 s of CI
ci-r16-design:
	$(MAKE) --no-print-directory r16-source
	signoff run signoff/baraboo_16.toml -j 4 --only lock,design,bench --out $(ci_DIR)/signoff_r16

# CI: release 1.6's top constraints on its synthesized netlist, and the netlist proved equal to the RTL
ci-r16-early-top:
	rm -rf $(ci_DIR)/baraboo_16
	$(MAKE) --no-print-directory synth-baraboo_16 baraboo_16_DIR=$(ci_DIR)/baraboo_16 SYNTH_THREADS=4
	signoff run signoff/baraboo_16.toml -j 4 --early $(ci_DIR)/baraboo_16/1_synth.v --out $(ci_DIR)/early_top_16
.PHONY: ci-r16-design ci-r16-early-top
-include mk/r16_case.mk
include mk/r16_proof.mk

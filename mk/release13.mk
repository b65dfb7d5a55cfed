# Release 1.3: revision 1.1 in the 125 MHz grade with a pool of spare cells in both levels and the minor
# revision of ID drawn from revision cells, laid out anew as the base for metal-only changes

# Sources of release 1.3: a copy of the released RTL and bench with release 1.1's patches and then release 1.3's
# own, made anew when a patch or a released file changes. The RTL patch puts the revision cells behind a wrapper
# for each kit; the bench patch adds the directed APB case in a bench file of its own.
r13_SRC ?= build/r13/src
r13_PATCHES := $(eco1_PATCHES) eco/r13_rtl.patch eco/r13_tb.patch

r13-source: $(r13_SRC)/patched
.PHONY: r13-source

$(r13_SRC)/patched: $(r13_PATCHES) $(wildcard rtl/*.sv rtl/*/*.sv tb/*.sv)
	rm -rf $(r13_SRC) && mkdir -p $(r13_SRC)
	cp -r rtl tb $(r13_SRC)/
	for patch in $(r13_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(r13_SRC) < $$patch || exit 1; done
	sha256sum $(r13_PATCHES) > $@

# Source lists of the copy: the released lists with rtl/ read from it, and the top's with the kit's revision cells
$(r13_SRC)/lane.f: flow/lane/sources.f $(r13_SRC)/patched
	sed -e 's|^rtl/|$(r13_SRC)/rtl/|' $< > $@
$(r13_SRC)/baraboo.f: flow/baraboo/sources.f $(r13_SRC)/patched
	sed -e 's|^rtl/|$(r13_SRC)/rtl/|' $< > $@
	echo '$(r13_SRC)/rtl/ihp/revision_cells.sv' >> $@
$(r13_SRC)/baraboo_sky130.f: flow/baraboo_sky130/sources.f $(r13_SRC)/patched
	sed -e 's|^rtl/|$(r13_SRC)/rtl/|' $< > $@
	echo '$(r13_SRC)/rtl/sky130/revision_cells.sv' >> $@

include mk/sky130_13.mk

# Lane of release 1.3, the grade's lane with the spare pool
lane_13_TOP := lane
lane_13_SOURCES := $(r13_SRC)/lane.f
lane_13_SDC := constraints/lane_125_func.sdc
lane_13_BLOCKS :=
lane_13_DIR ?= build/lane_13
lane_13_FLOW := flow/lane_13
lane_13_VIEWS_FROM ?= 4_clock
$(eval $(call block_stages,lane_13))
$(lane_13_DIR)/lane.lef: $(lane_13_DIR)/lane_slow.lib
$(lane_13_DIR)/2_floorplan.odb: $(wildcard flow/lib13/*.tcl)

gds-lane_13: $(lane_13_DIR)/6_final.gds
.PHONY: gds-lane_13

$(lane_13_DIR)/6_final.gds: $(lane_13_DIR)/6_final.odb scripts/merge_gds.py flow/kit.tcl
	klayout -zz -r scripts/merge_gds.py -rd def=$(lane_13_DIR)/6_final.def -rd gds=$@ -rd tech=$(KIT_LAYOUT_TECH) \
		-rd lefs="$(KIT_LEF)" -rd cells="$(KIT_GDS)" 2>&1 | tee $(lane_13_DIR)/6_final.gds.log

# Top of release 1.3, on its own lane, in release 1.2's die with its pins
baraboo_13_TOP := baraboo
baraboo_13_SOURCES := $(r13_SRC)/baraboo.f
baraboo_13_SDC := constraints/baraboo_125_func.sdc
baraboo_13_BLOCKS := lane
baraboo_13_DIR ?= build/baraboo_13
baraboo_13_FLOW := flow/baraboo_13
baraboo_13_RELEASED := $(baraboo_125_DIR)/6_eco.def
baraboo_13_ENV := LANE_DIR=$(lane_13_DIR) RELEASED_TOP_DEF=$(baraboo_13_RELEASED)
baraboo_13_VIEWS := $(lane_13_DIR)/lane.lef $(foreach corner,slow typ fast,$(lane_13_DIR)/lane_$(corner).lib) \
	$(baraboo_13_RELEASED) $(wildcard flow/lib13/*.tcl)
$(eval $(call block_stages,baraboo_13))

# The revision cells' blockages and arms, which global route and the change order take
$(baraboo_13_DIR)/5_1_global.odb $(baraboo_13_DIR)/6_eco.odb: $(baraboo_13_FLOW)/revision.tcl

# Change order on the routed top, with the last repairs
eco-baraboo_13: $(baraboo_13_DIR)/6_eco.odb
gds-baraboo_13: $(baraboo_13_DIR)/6_eco.gds
.PHONY: eco-baraboo_13 gds-baraboo_13

$(baraboo_13_DIR)/6_eco.odb: $(baraboo_13_DIR)/6_final.odb $(baraboo_13_FLOW)/eco.tcl
	$(baraboo_13_ENV) $(call layout,$(baraboo_13_FLOW)/eco.tcl,$(baraboo_13_DIR),$(baraboo_13_DIR)/6_eco.log) \
		|| { rm -f $@; exit 1; }

$(baraboo_13_DIR)/6_eco.gds: $(baraboo_13_DIR)/6_eco.odb $(lane_13_DIR)/6_final.gds scripts/merge_gds.py flow/kit.tcl
	klayout -zz -r scripts/merge_gds.py -rd def=$(baraboo_13_DIR)/6_eco.def -rd gds=$@ -rd tech=$(KIT_LAYOUT_TECH) \
		-rd lefs="$(KIT_LEF) $(lane_13_DIR)/lane.lef" -rd cells="$(KIT_GDS) $(lane_13_DIR)/6_final.gds" 2>&1 \
		| tee $(baraboo_13_DIR)/6_eco.gds.log

# Floorplan, pool and scan check of release 1.3's placed levels
# The plan sets each level's clusters and the greatest distance from a cell to its nearest cluster, in um, and
# the value that the top's revision cells draw.
check_spares_lane_13 = CHECK_SPARES="18 250"
check_spares_baraboo_13 = CHECK_SPARES="28 400" CHECK_REVISION=1
check-floorplan-lane_13: $(lane_13_DIR)/3_place.odb
	CHECK_DB=$< CHECK_FLOW=$(lane_13_FLOW) $(check_spares_lane_13) $(LAYOUT) -exit scripts/check_floorplan.tcl
check-floorplan-baraboo_13: $(baraboo_13_DIR)/3_place.odb
	CHECK_DB=$< CHECK_FLOW=$(baraboo_13_FLOW) $(check_spares_baraboo_13) $(LAYOUT) -exit scripts/check_floorplan.tcl
.PHONY: check-floorplan-lane_13 check-floorplan-baraboo_13

# Revision switches of the routed top: the change order's check of what it drew, and a change of Metal2 alone
# that selects the other cell of every bit, made on the GDS and checked there (only Metal2 differs, each wire
# reads the other cell, no Metal2 rule broken)
r13_REVISION ?= build/signoff/r13/revision
check-revision-baraboo_13: $(baraboo_13_DIR)/6_eco.odb
	CHECK_DB=$< CHECK_REVISION=1 CHECK_TABLE=$(r13_REVISION)/6_eco.revision.csv $(LAYOUT) -exit scripts/check_revision.tcl
r13-revision-change: check-revision-baraboo_13 $(baraboo_13_DIR)/6_eco.gds
	klayout -zz -r scripts/revision_change.py -rd gds=$(baraboo_13_DIR)/6_eco.gds \
		-rd table=$(r13_REVISION)/6_eco.revision.csv -rd out=$(r13_REVISION)/6_eco_changed.gds \
		-rd flip="0 1 2 3 4 5 6 7" 2>&1 | tee $(r13_REVISION)/change.log
# The checks fail on bad inputs: the routed database before the change order drew the arms, a table whose fill
# for bit 0 stands a micron above its gap (the wire reads neither cell), and one whose fill for bit 1 is 0.1 um
# tall (under Metal2's width)
r13-revision-bad: $(baraboo_13_DIR)/5_2_route.odb r13-revision-change
	! CHECK_DB=$< CHECK_REVISION=1 $(LAYOUT) -exit scripts/check_revision.tcl
	awk -F, 'BEGIN { OFS = "," } $$1 == "0" { $$10 += 1; $$12 += 1 } { print }' $(r13_REVISION)/6_eco.revision.csv \
		> $(r13_REVISION)/bad.revision.csv
	! klayout -zz -r scripts/revision_change.py -rd gds=$(baraboo_13_DIR)/6_eco.gds \
		-rd table=$(r13_REVISION)/bad.revision.csv -rd out=$(r13_REVISION)/bad_changed.gds -rd flip="0"
	awk -F, 'BEGIN { OFS = "," } $$1 == "1" { $$12 = $$10 + 0.1 } { print }' $(r13_REVISION)/6_eco.revision.csv \
		> $(r13_REVISION)/narrow.revision.csv
	! klayout -zz -r scripts/revision_change.py -rd gds=$(baraboo_13_DIR)/6_eco.gds \
		-rd table=$(r13_REVISION)/narrow.revision.csv -rd out=$(r13_REVISION)/narrow_changed.gds -rd flip="1" \
		| tee $(r13_REVISION)/narrow.log
	grep -q "breaks Metal2 rules" $(r13_REVISION)/narrow.log
	@echo "revision checks: every one fails on its bad input"
.PHONY: check-revision-baraboo_13 r13-revision-change r13-revision-bad

# Correlation of the parasitic models with sign-off
include mk/correlation.mk

# CI: the copy and its source lists, written once ahead of the steps that read them side by side
ci-source: r13-source $(r13_SRC)/lane.f $(r13_SRC)/baraboo.f $(r13_SRC)/baraboo_sky130.f

# CI: release 1.3's lock and design rules on its copy; its testbench runs in sign-off, since the frozen releases'
# benches kept CI over its 20 minutes
ci-r13-design:
	$(MAKE) --no-print-directory r13-source
	signoff run signoff/baraboo_13.toml -j 4 --only lock,design --out $(ci_DIR)/signoff_r13

# CI: release 1.3's lane from a clean folder through placement, with its early sign-off and the floorplan and
# pool check
ci-r13-lane:
	rm -rf $(ci_DIR)/lane_13
	$(MAKE) --no-print-directory place-lane_13 lane_13_DIR=$(ci_DIR)/lane_13 SYNTH_THREADS=4
	signoff run signoff/lane_13.toml -j 4 --early $(ci_DIR)/lane_13/3_place.def --out $(ci_DIR)/early_lane_13
	CHECK_DB=$(ci_DIR)/lane_13/3_place.odb CHECK_FLOW=$(lane_13_FLOW) $(check_spares_lane_13) $(LAYOUT) -exit scripts/check_floorplan.tcl

# CI: release 1.3's top constraints on its synthesized netlist
ci-r13-early-top:
	rm -rf $(ci_DIR)/baraboo_13
	$(MAKE) --no-print-directory synth-baraboo_13 baraboo_13_DIR=$(ci_DIR)/baraboo_13 SYNTH_THREADS=4
	signoff run signoff/baraboo_13.toml -j 4 --early $(ci_DIR)/baraboo_13/1_synth.v --out $(ci_DIR)/early_top_13
.PHONY: ci-r13-design ci-r13-lane ci-r13-early-top

include mk/apb_case.mk

# Release 1.3 checks: the project's own checks on release 1.3's layouts at 8.0 ns, from their sign-off runs
r13_SIGNOFF_TOP ?= build/signoff/baraboo_13
r13_SIGNOFF_LANE ?= build/signoff/lane_13
r13_CHECKS ?= build/signoff/r13
r13_flat = FLAT_TOP_NETLIST=$(baraboo_13_DIR)/6_eco.v FLAT_LANE_NETLIST=$(lane_13_DIR)/6_final.v \
	FLAT_TOP_PARASITICS=$(r13_SIGNOFF_TOP)/parasitics FLAT_LANE_PARASITICS=$(r13_SIGNOFF_LANE)/parasitics

r13-own-checks:
	$(MAKE) --no-print-directory check-floorplan-lane_13
	$(MAKE) --no-print-directory check-floorplan-baraboo_13
	$(MAKE) --no-print-directory r13-revision-change r13_REVISION=$(r13_CHECKS)/revision
	$(MAKE) --no-print-directory clock-report-baraboo $(r13_flat) CLOCK_SDC_LEVEL=baraboo_125 \
		clock_DIR=$(r13_CHECKS)/clock_report
	$(MAKE) --no-print-directory clock-slew $(r13_flat) CLOCK_SDC_LEVEL=baraboo_125 slew_DIR=$(r13_CHECKS)/clock_slew
	$(MAKE) --no-print-directory flat-timing $(r13_flat) FLAT_CONSTRAINTS=$(CURDIR)/constraints/baraboo_125 \
		flat_DIR=$(r13_CHECKS)/flat_timing
	$(MAKE) --no-print-directory power-check POWER_TOP_RUN=$(r13_SIGNOFF_TOP) POWER_LANE_RUN=$(r13_SIGNOFF_LANE) \
		lane_DIR=$(lane_13_DIR) power_DIR=$(r13_CHECKS)/power
	$(MAKE) --no-print-directory scan-lane SCAN_LANE_NETLIST=$(lane_13_DIR)/6_final.v scan_DIR=$(r13_CHECKS)/scan
	$(MAKE) --no-print-directory scan-baraboo SCAN_TOP_NETLIST=$(baraboo_13_DIR)/6_eco.v \
		SCAN_LANE_NETLIST=$(lane_13_DIR)/6_final.v scan_DIR=$(r13_CHECKS)/scan
	$(MAKE) --no-print-directory xcheck-netlist XCHECK_NETLISTS="$(baraboo_13_DIR)/6_eco.v $(lane_13_DIR)/6_final.v" \
		xcheck_DIR=$(r13_CHECKS)/xcheck
.PHONY: r13-own-checks

# Picture of release 1.3's routed top, drawn from its merged GDS, with the spare clusters of both levels and the
# revision cells marked
doc/layout_top_13.png: $(baraboo_13_DIR)/6_eco.gds $(baraboo_13_DIR)/6_eco.def $(lane_13_DIR)/6_final.def \
		scripts/spares_gds_picture.py
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/spares_gds_picture.py -rd gds_file=$< \
		-rd png_file=$(baraboo_13_DIR)/layout.png -rd layer_file=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp \
		-rd def_file=$(baraboo_13_DIR)/6_eco.def -rd lane_def=$(lane_13_DIR)/6_final.def -rd picture_width=1400 \
		-rd frame_um=25
	convert $(baraboo_13_DIR)/layout.png -colors 64 -set comment "Generated by scripts/spares_gds_picture.py from $<" $@

# Picture of the revision cells' switches on the routed top, as drawn (above) and with every bit changed (below)
doc/revision_switches_13.png: $(baraboo_13_DIR)/6_eco.gds scripts/revision_picture.py
	$(MAKE) --no-print-directory r13-revision-change
	for layout in drawn changed; do \
		gds=$(baraboo_13_DIR)/6_eco.gds; [ $$layout = changed ] && gds=$(r13_REVISION)/6_eco_changed.gds; \
		QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/revision_picture.py -rd gds=$$gds \
			-rd table=$(r13_REVISION)/6_eco.revision.csv -rd lyp=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp \
			-rd png=$(r13_REVISION)/$$layout.png || exit 1; \
	done
	convert $(r13_REVISION)/drawn.png $(r13_REVISION)/changed.png -append -colors 64 \
		-set comment "Generated by scripts/revision_picture.py from $<" $@

# The floorplan check with release 1.3's pool and revision targets on release 1.2's placed levels, which hold
# neither, must fail on both
r13-floorplan-bad:
	! CHECK_DB=$(lane_125_DIR)/3_place.odb CHECK_FLOW=$(lane_125_FLOW) $(check_spares_lane_13) \
		$(LAYOUT) -exit scripts/check_floorplan.tcl 2>&1 | tee $(r13_CHECKS)/floorplan_bad_lane.log
	grep -q '^FAIL  spares: 0 spare clusters' $(r13_CHECKS)/floorplan_bad_lane.log
	! CHECK_DB=$(baraboo_125_DIR)/3_place.odb CHECK_FLOW=$(baraboo_125_FLOW) $(check_spares_baraboo_13) \
		$(LAYOUT) -exit scripts/check_floorplan.tcl 2>&1 | tee $(r13_CHECKS)/floorplan_bad_top.log
	grep -q '^FAIL  spares: 0 spare clusters' $(r13_CHECKS)/floorplan_bad_top.log
	grep -q '^FAIL  revision: 0 revision bits' $(r13_CHECKS)/floorplan_bad_top.log
	@echo "r13-floorplan-bad: the pool and revision checks fail on layouts without them, as they must"
.PHONY: r13-floorplan-bad

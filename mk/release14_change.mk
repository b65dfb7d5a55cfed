# Release 1.4: change in metal on release 1.3's routed top, outside the build

# Release 1.5 lays the top out anew, so the Makefile no longer includes these rules; they run at commit 32e96d9,
# where mk/release14.mk held them and the Makefile included it (make gds-baraboo_14, r14-own-checks).

# The top of revision 1.2, synthesized by release 1.3's script and constraints: the netlist that equivalence takes
# for the change in metal, never laid out on its own
r14_DIR ?= build/baraboo_14
synth-baraboo_14: $(r14_DIR)/1_synth.v
.PHONY: synth-baraboo_14

$(r14_DIR)/1_synth.v: $(r14_SRC)/baraboo.f $(r14_SRC)/patched $(baraboo_13_SDC) tools/synth.tcl flow/kit.tcl
	$(call synthesize,$(baraboo_13_TOP),$<,$(baraboo_13_SDC),$(baraboo_13_BLOCKS),$@)
	python3 scripts/cell_count.py $(addprefix --block ,$(baraboo_13_BLOCKS)) $@ | tee $(r14_DIR)/1_synth.count

# Change in metal on release 1.3's final routed top
# The survey reads release 1.3's pin boxes and revision blockages; the picker maps the logic table onto spares;
# the change reconnects, prunes and makes the revision bits' cuts and fills in the DEF; the router adds the new
# wires in a scratch session with every released wire held; the splice joins them, and the finish reads the
# result back, checks and saves it.
r14_START := $(baraboo_13_DIR)/6_eco
r14_FLOW := flow/baraboo_14
r14_FLIP := 0 1
r14_TECH_LEF = $(firstword $(KIT_LEF))
r14_ENV = ECO_ROOT=$(CURDIR) LANE_DIR=$(lane_13_DIR) ECO_THREADS=8

$(r14_DIR)/survey/pins.txt: $(r14_START).odb $(r14_FLOW)/survey.tcl $(baraboo_13_FLOW)/revision.tcl flow/lib13/spares.tcl
	mkdir -p $(dir $@)
	ECO_START=$< ECO_SURVEY=$(dir $@) $(LAYOUT) -exit $(r14_FLOW)/survey.tcl 2>&1 | tee $(dir $@)/survey.log

# The mapping is committed with the table; this rule writes it anew for a look
r14-mapping: $(r14_START).def
	mkdir -p $(r14_DIR)
	python3 scripts/r14_spares.py --def $< --table $(r14_FLOW)/logic.csv --out $(r14_DIR)/mapping.csv \
		| tee $(r14_DIR)/mapping.log
	diff $(r14_FLOW)/mapping.csv $(r14_DIR)/mapping.csv && echo "r14-mapping: the committed mapping is the picker's"
.PHONY: r14-mapping

$(r14_DIR)/6_eco14_changed.def: $(r14_START).def $(r14_DIR)/survey/pins.txt $(r14_FLOW)/logic.csv \
		$(r14_FLOW)/mapping.csv scripts/r14_change.py scripts/def_routing.py
	python3 scripts/r14_change.py --def $(r14_START).def --lef $(r14_TECH_LEF) --table $(r14_FLOW)/logic.csv \
		--mapping $(r14_FLOW)/mapping.csv --pins $(r14_DIR)/survey/pins.txt \
		--revision $(r14_START).revision.csv --flip "$(r14_FLIP)" --out $@ --plan $(r14_DIR)/change_plan.json \
		2>&1 | tee $(r14_DIR)/change.log; test $${PIPESTATUS[0]} -eq 0

$(r14_DIR)/route/routed.def: $(r14_DIR)/6_eco14_changed.def $(r14_FLOW)/route.tcl
	mkdir -p $(dir $@)
	$(r14_ENV) ECO_CHANGED_DEF=$< ECO_PLAN=$(r14_DIR)/change_plan.tcl ECO_SURVEY=$(r14_DIR)/survey \
		ECO_OUT=$(dir $@) $(LAYOUT) -exit $(r14_FLOW)/route.tcl 2>&1 | tee $(dir $@)/route.log; \
		test $${PIPESTATUS[0]} -eq 0 || { rm -f $@; exit 1; }

$(r14_DIR)/6_eco14_spliced.def: $(r14_DIR)/route/routed.def scripts/r14_splice.py
	python3 scripts/r14_splice.py --changed $(r14_DIR)/6_eco14_changed.def --routed $< \
		--nets $(r14_DIR)/route/routed_nets.txt --lef $(r14_TECH_LEF) --out $@ 2>&1 | tee $(r14_DIR)/splice.log; \
		test $${PIPESTATUS[0]} -eq 0

# The released flow's chain check is locked and knows no scan mux, so the change order walks its chains with the
# floorplan check's walker, which takes a spare mux and flop as one element
$(r14_DIR)/6_eco14.odb: $(r14_DIR)/6_eco14_spliced.def $(r14_FLOW)/finish.tcl scripts/check_floorplan.tcl
	$(r14_ENV) ECO_SPLICED_DEF=$< ECO_OUT=$(r14_DIR) $(LAYOUT) -exit $(r14_FLOW)/finish.tcl 2>&1 \
		| tee $(r14_DIR)/6_eco14.log; test $${PIPESTATUS[0]} -eq 0 || { rm -f $@; exit 1; }
	CHECK_DB=$@ CHECK_FLOW=$(baraboo_13_FLOW) $(check_spares_baraboo_13) CHECK_REVISION_VALUE=0x02 \
		$(LAYOUT) -exit scripts/check_floorplan.tcl 2>&1 | tee $(r14_DIR)/6_eco14.chains.log; \
		test $${PIPESTATUS[0]} -eq 0 || { rm -f $@; exit 1; }

$(r14_DIR)/6_eco14.gds: $(r14_DIR)/6_eco14.odb $(lane_13_DIR)/6_final.gds scripts/merge_gds.py flow/kit.tcl
	klayout -zz -r scripts/merge_gds.py -rd def=$(r14_DIR)/6_eco14.def -rd gds=$@ -rd tech=$(KIT_LAYOUT_TECH) \
		-rd lefs="$(KIT_LEF) $(lane_13_DIR)/lane.lef" -rd cells="$(KIT_GDS) $(lane_13_DIR)/6_final.gds" 2>&1 \
		| tee $(r14_DIR)/6_eco14.gds.log

eco-baraboo_14: $(r14_DIR)/6_eco14.odb
gds-baraboo_14: $(r14_DIR)/6_eco14.gds
.PHONY: eco-baraboo_14 gds-baraboo_14
# Release 1.4 checks: the project's own checks on the changed top at 8.0 ns, from its sign-off run, with release
# 1.3's lane
r14_SIGNOFF_TOP ?= build/signoff/baraboo_14
r14_CHECKS ?= build/signoff/r14
r14_flat = FLAT_TOP_NETLIST=$(r14_DIR)/6_eco14.v FLAT_LANE_NETLIST=$(lane_13_DIR)/6_final.v \
	FLAT_TOP_PARASITICS=$(r14_SIGNOFF_TOP)/parasitics FLAT_LANE_PARASITICS=$(r13_SIGNOFF_LANE)/parasitics

# The floorplan check with the pool, which lists the spares used, and the revision cells reading 0x02
check-floorplan-baraboo_14: $(r14_DIR)/6_eco14.odb
	CHECK_DB=$< CHECK_FLOW=$(baraboo_13_FLOW) $(check_spares_baraboo_13) CHECK_REVISION_VALUE=0x02 \
		$(LAYOUT) -exit scripts/check_floorplan.tcl
.PHONY: check-floorplan-baraboo_14

# The revision switches on the routed database: bits 0 and 1 changed by the table's cut and fill, the others as
# drawn, 0x02 read from the cells that drive the loads; release 1.3's database must fail it
r14_REVISION_TABLE := $(r14_START).revision.csv
r14_revision = CHECK_VALUE=0x02 CHECK_FLIPPED="$(r14_FLIP)" CHECK_TABLE=$(r14_REVISION_TABLE)
check-revision-baraboo_14: $(r14_DIR)/6_eco14.odb
	CHECK_DB=$< $(r14_revision) $(LAYOUT) -exit scripts/check_revision_change.tcl
r14-revision-bad: $(r14_START).odb
	! CHECK_DB=$< $(r14_revision) $(LAYOUT) -exit scripts/check_revision_change.tcl
	@echo "r14-revision-bad: the revision check fails on release 1.3's database, as it must"
.PHONY: check-revision-baraboo_14 r14-revision-bad

r14-own-checks:
	$(MAKE) --no-print-directory check-floorplan-baraboo_14
	$(MAKE) --no-print-directory check-revision-baraboo_14 r14-revision-bad
	$(MAKE) --no-print-directory r14-revision-gds r14-gds-compare r14-gds-compare-bad
	$(MAKE) --no-print-directory clock-report-baraboo $(r14_flat) CLOCK_SDC_LEVEL=baraboo_125 \
		clock_DIR=$(r14_CHECKS)/clock_report
	$(MAKE) --no-print-directory clock-slew $(r14_flat) CLOCK_SDC_LEVEL=baraboo_125 slew_DIR=$(r14_CHECKS)/clock_slew
	$(MAKE) --no-print-directory flat-timing $(r14_flat) FLAT_CONSTRAINTS=$(CURDIR)/constraints/baraboo_125 \
		flat_DIR=$(r14_CHECKS)/flat_timing
	$(MAKE) --no-print-directory r14-new-paths r14-new-paths-bad
	$(MAKE) --no-print-directory power-check POWER_TOP_RUN=$(r14_SIGNOFF_TOP) POWER_LANE_RUN=$(r13_SIGNOFF_LANE) \
		lane_DIR=$(lane_13_DIR) power_DIR=$(r14_CHECKS)/power
	$(MAKE) --no-print-directory scan-baraboo SCAN_TOP_NETLIST=$(r14_DIR)/6_eco14.v \
		SCAN_LANE_NETLIST=$(lane_13_DIR)/6_final.v scan_DIR=$(r14_CHECKS)/scan
	$(MAKE) --no-print-directory xcheck-netlist XCHECK_NETLISTS="$(r14_DIR)/6_eco14.v $(lane_13_DIR)/6_final.v" \
		xcheck_DIR=$(r14_CHECKS)/xcheck
.PHONY: r14-own-checks
include mk/gds_compare.mk

# Picture of the change: the metal that differs from release 1.3 (blue), the spares used (red) and the revision
# bits changed (yellow), over the cells' active area
doc/eco14_change.png: $(r14_DIR)/6_eco14.gds $(r14_START).gds scripts/r14_picture.py $(r14_FLOW)/mapping.csv
	mkdir -p $(r14_CHECKS)/picture
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/r14_picture.py -rd gds=$< -rd reference=$(r14_START).gds \
		-rd png=$(r14_CHECKS)/picture/change.png -rd lyp=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp \
		-rd def_file=$(r14_DIR)/6_eco14.def -rd mapping=$(r14_FLOW)/mapping.csv -rd table=$(r14_REVISION_TABLE) \
		-rd flip="$(r14_FLIP)" -rd picture_width=700
	convert $(r14_CHECKS)/picture/change.png -colors 32 -set comment "Generated by scripts/r14_picture.py from $<" $@

# Setup and hold at the registers that the change feeds, in both modes, on the flat top
r14_NEW_PATH_PINS := spare_19_flop/D spare_20_flop/D spare_21_flop/D u_registers.read_data_q\[4\]$$_DFF_P_/D \
	u_registers.irq_q$$_DFF_PN0_/D
r14-new-paths:
	mkdir -p $(r14_CHECKS)/new_paths
	for mode in func shift; do for corner in slow fast; do \
		$(r14_flat) NEW_PATHS_MODE=$$mode NEW_PATHS_CORNER=$$corner NEW_PATHS_PINS='$(r14_NEW_PATH_PINS)' \
			$(LAYOUT) -exit scripts/new_path_slack.tcl 2>&1 | tee $(r14_CHECKS)/new_paths/$$mode.$$corner.log \
			| grep '^new paths: '; test $${PIPESTATUS[0]} -eq 0 || exit 1; done; done
.PHONY: r14-new-paths

# The slack report fails on a bad input: the functional constraints with clk at 5.5 ns, under which the new paths
# into the spare flops miss setup
r14-new-paths-bad:
	mkdir -p $(r14_CHECKS)/new_paths
	sed -e 's/-name clk -period 8.0/-name clk -period 5.5/' constraints/baraboo_125_func.sdc \
		> $(r14_CHECKS)/new_paths/fast_clock.sdc
	! $(r14_flat) NEW_PATHS_MODE=func NEW_PATHS_CORNER=slow NEW_PATHS_SDC=$(CURDIR)/$(r14_CHECKS)/new_paths/fast_clock.sdc \
		NEW_PATHS_PINS='$(r14_NEW_PATH_PINS)' $(LAYOUT) -exit scripts/new_path_slack.tcl 2>&1 \
		| tee $(r14_CHECKS)/new_paths/bad.log | grep '^new paths: '
	grep -q '^new paths: FAIL' $(r14_CHECKS)/new_paths/bad.log
	@echo "r14-new-paths-bad: the report fails under a 5.5 ns clock, as it must"
.PHONY: r14-new-paths-bad

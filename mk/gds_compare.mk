# GDS checks of release 1.4 against release 1.3

# Both GDS files are read as they stand and never built here, because release 1.3's layout must not be rebuilt
# when file dates make it look out of date.
R14_GDS ?= build/baraboo_14/6_eco14.gds
R13_GDS ?= build/baraboo_13/6_eco.gds
R13_REVISION_TABLE ?= $(baraboo_13_DIR)/6_eco.revision.csv
R14_REVISION_VALUE ?= 0x02
gds_compare_DIR ?= build/signoff/r14/gds_compare
revision_gds_DIR ?= build/signoff/r14/revision_gds
gds_selftest_DIR ?= build/gds_check/selftest
gds_compare = klayout -zz -r scripts/gds_compare.py -rd tech=$(KIT_LAYOUT_TECH)
revision_read = klayout -zz -r scripts/revision_change.py -rd table=$(R13_REVISION_TABLE) -rd flip=""

# Release 1.4 differs from release 1.3 in Metal1 to Metal4 and Via1 to Via3 alone
r14-gds-compare: scripts/gds_compare.py
	mkdir -p $(gds_compare_DIR)
	$(gds_compare) -rd gds=$(R14_GDS) -rd reference=$(R13_GDS) -rd report=$(gds_compare_DIR)/layers.csv 2>&1 \
		| tee $(gds_compare_DIR)/gds_compare.log
.PHONY: r14-gds-compare

# Release 1.4's revision switches read 0x02 on its GDS
r14-revision-gds: scripts/revision_change.py
	mkdir -p $(revision_gds_DIR)
	$(revision_read) -rd gds=$(R14_GDS) -rd expect=$(R14_REVISION_VALUE) 2>&1 | tee $(revision_gds_DIR)/read.log
.PHONY: r14-revision-gds

# Bad copies of release 1.3's GDS, each of which the comparison must fail with the layer named: a square of Activ
# in the top cell, one of the top's tie cells moved by one grid step, a square of GatPoly added to a library cell,
# a square of TopMetal1 (a held layer) in the top cell, and a square on Metal2's no-fill datatype, which is not
# the metal layer itself
gds_bad_CASES := activ instance cell held nofill
gds_bad_activ := -rd fault=shape -rd layer=Activ.drawing
gds_fail_activ := base layers differ: Activ.drawing 1/0 ([0-9.]* s)
gds_bad_instance := -rd fault=instance -rd cell=sg13g2_tiehi
gds_fail_instance := base layers differ: Activ.drawing 1/0.*; placed instances differ ([0-9.]* s)
gds_bad_cell := -rd fault=cell -rd layer=GatPoly.drawing -rd cell=sg13g2_inv_1
gds_fail_cell := base layers differ: GatPoly.drawing 5/0; library cells differ ([0-9.]* s)
gds_bad_held := -rd fault=shape -rd layer=TopMetal1.drawing
gds_fail_held := held layers differ: TopMetal1.drawing 126/0 ([0-9.]* s)
gds_bad_nofill := -rd fault=shape -rd layer=Metal2.nofill
gds_fail_nofill := base layers differ: Metal2.nofill 10/23 ([0-9.]* s)

define gds_compare_bad
	klayout -zz -r scripts/gds_bad_copy.py -rd gds=$(R13_GDS) -rd tech=$(KIT_LAYOUT_TECH) \
		-rd out=$(2)/bad_$(1).gds $(gds_bad_$(1))
	! $(gds_compare) -rd gds=$(2)/bad_$(1).gds -rd reference=$(R13_GDS) 2>&1 | tee $(2)/bad_$(1).log
	grep '^gds compare: FAIL $(gds_fail_$(1))' $(2)/bad_$(1).log
	rm -f $(2)/bad_$(1).gds

endef
r14-gds-compare-bad: scripts/gds_compare.py scripts/gds_bad_copy.py
	mkdir -p $(gds_compare_DIR)
	$(foreach case,$(gds_bad_CASES),$(call gds_compare_bad,$(case),$(gds_compare_DIR)))
	@echo "r14-gds-compare-bad: the comparison fails on every bad copy, with the layer named"
.PHONY: r14-gds-compare-bad

# Own tests of both checks on release 1.3's GDS: the comparison passes it against itself with no layer differing
# and against the copy with every revision bit changed with Metal2 alone differing, and fails the bad copies; the
# read gives 0x01 on release 1.3's GDS and 0x02 on a copy with bits 0 and 1 changed
gds-compare-selftest: scripts/gds_compare.py scripts/gds_bad_copy.py scripts/revision_change.py
	mkdir -p $(gds_selftest_DIR)
	$(gds_compare) -rd gds=$(R13_GDS) -rd reference=$(R13_GDS) -rd report=$(gds_selftest_DIR)/self.csv 2>&1 \
		| tee $(gds_selftest_DIR)/self.log
	grep '^gds compare: PASS, no layer differs' $(gds_selftest_DIR)/self.log
	$(gds_compare) -rd gds=$(r13_REVISION)/6_eco_changed.gds -rd reference=$(R13_GDS) \
		-rd report=$(gds_selftest_DIR)/changed.csv 2>&1 | tee $(gds_selftest_DIR)/changed.log
	grep '^gds compare: PASS, only Metal2.drawing 10/0 differs' $(gds_selftest_DIR)/changed.log
	$(foreach case,$(gds_bad_CASES),$(call gds_compare_bad,$(case),$(gds_selftest_DIR)))
	$(revision_read) -rd gds=$(R13_GDS) -rd expect=0x01 2>&1 | tee $(gds_selftest_DIR)/read_r13.log
	! $(revision_read) -rd gds=$(R13_GDS) -rd expect=0x02 2>&1 | tee $(gds_selftest_DIR)/read_r13_bad.log
	grep '^revision read: FAIL: .* reads 0x01, where 0x02 is expected' $(gds_selftest_DIR)/read_r13_bad.log
	klayout -zz -r scripts/revision_change.py -rd gds=$(R13_GDS) -rd table=$(R13_REVISION_TABLE) \
		-rd out=$(gds_selftest_DIR)/6_eco_bits01.gds -rd flip="0 1" -rd expect=0x02 2>&1 \
		| tee $(gds_selftest_DIR)/change_bits01.log
	$(revision_read) -rd gds=$(gds_selftest_DIR)/6_eco_bits01.gds -rd expect=0x02 2>&1 \
		| tee $(gds_selftest_DIR)/read_bits01.log
	@echo "gds-compare-selftest: both checks pass and fail where they must"
.PHONY: gds-compare-selftest

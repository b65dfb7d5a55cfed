# Release 1.4: revision 1.2 (the IDLE interrupt and ID 0xBA5C0102), its sources, checks and sky130 reference

# Sources of release 1.4: release 1.3's copy with release 1.4's patches on it, made anew when a patch or a released
# file changes. The RTL patch adds IDLE and sets the minor revision that both kits' wrappers draw to 0x02; the bench
# patch predicts IDLE and adds its directed case.
r14_SRC ?= build/r14/src
r14_PATCHES := $(r13_PATCHES) eco/r14_rtl.patch $(wildcard eco/r14_tb.patch)

r14-source: $(r14_SRC)/patched
.PHONY: r14-source

$(r14_SRC)/patched: $(r14_PATCHES) $(wildcard rtl/*.sv rtl/*/*.sv tb/*.sv)
	rm -rf $(r14_SRC) && mkdir -p $(r14_SRC)
	cp -r rtl tb $(r14_SRC)/
	for patch in $(r14_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(r14_SRC) < $$patch || exit 1; done
	sha256sum $(r14_PATCHES) > $@

# Source lists of the copy, as release 1.3's
$(r14_SRC)/lane.f: flow/lane/sources.f $(r14_SRC)/patched
	sed -e 's|^rtl/|$(r14_SRC)/rtl/|' $< > $@
$(r14_SRC)/baraboo.f: flow/baraboo/sources.f $(r14_SRC)/patched
	sed -e 's|^rtl/|$(r14_SRC)/rtl/|' $< > $@
	echo '$(r14_SRC)/rtl/ihp/revision_cells.sv' >> $@
$(r14_SRC)/baraboo_sky130.f: flow/baraboo_sky130/sources.f $(r14_SRC)/patched
	sed -e 's|^rtl/|$(r14_SRC)/rtl/|' $< > $@
	echo '$(r14_SRC)/rtl/sky130/revision_cells.sv' >> $@

include mk/idle_check.mk
include mk/sky130_14.mk
include mk/idle_case.mk

# CI: release 1.4's copy and source lists with the others, ahead of the steps that read them side by side
ci-source: r14-source $(r14_SRC)/baraboo.f $(r14_SRC)/baraboo_sky130.f

# CI: release 1.4's lock, design rules and testbench on its copy
ci-r14-design:
	$(MAKE) --no-print-directory r14-source
	signoff run signoff/baraboo_14.toml -j 4 --only lock,design,bench --out $(ci_DIR)/signoff_r14
.PHONY: ci-r14-design

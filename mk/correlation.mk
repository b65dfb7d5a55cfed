# Correlation of the parasitic models with sign-off

# Level, final database and sign-off run
# Each model and corner is timed in a session of its own on the level's final database, so that only the wires'
# model differs, and the table compares each with sign-off's own parasitics on sign-off's worst endpoints.
CORRELATION_LEVEL ?= baraboo_125
correlation_level_dir = $($(CORRELATION_LEVEL)_DIR)
# The top's change order gives its final database, where the level has one
CORRELATION_DB ?= $(firstword $(wildcard $(correlation_level_dir)/6_eco.odb) $(correlation_level_dir)/6_final.odb)
CORRELATION_SIGNOFF ?= build/signoff/$(CORRELATION_LEVEL)
CORRELATION_FLOW ?= $($(CORRELATION_LEVEL)_FLOW)
CORRELATION_DIR ?= build/correlation_$(CORRELATION_LEVEL)
CORRELATION_STAGES ?= $(dir $(CORRELATION_DB))
CORRELATION_ENDPOINTS ?= 500
CORRELATION_MODELS ?= signoff placement placement_by_corner global_route global_route_by_corner extraction \
	extraction_by_corner extraction_roughly
CORRELATION_CORNERS := slow fast
# Two sessions at a time, of four threads each
CORRELATION_JOBS ?= 2
CORRELATION_THREADS ?= 4

# Extraction by the layout tool's own command, in a hook
CORRELATION_EXTRACT ?= $(CURDIR)/tools/hooks/correlation_extract.tcl

correlation_tables := $(foreach model,$(CORRELATION_MODELS),$(foreach corner,$(CORRELATION_CORNERS),\
	$(CORRELATION_DIR)/tables/$(model)_$(corner).tsv))
correlation_env = $($(CORRELATION_LEVEL)_ENV) BLOCK_DIR=$(CORRELATION_DIR)/work CORRELATION_DB=$(CORRELATION_DB) \
	CORRELATION_FLOW=$(CORRELATION_FLOW) CORRELATION_EXTRACT=$(CORRELATION_EXTRACT)

# One session: $(call correlation_session,MODEL,CORNER,SIGNOFF,TABLE,LOG)
correlation_session = $(correlation_env) CORRELATION_MODEL=$(1) CORRELATION_CORNER=$(2) CORRELATION_SIGNOFF=$(3) \
	CORRELATION_TABLE=$(4) $(LAYOUT) -threads $(CORRELATION_THREADS) -exit scripts/correlation.tcl 2>&1 | tee $(5)

# The database is named by its real path in the prerequisites, so that make times the sessions by it but never
# sets out to lay the level out again
correlation_database = $(realpath $(CORRELATION_DB))
correlation_model = $(patsubst %_$(lastword $(subst _, ,$(1))),%,$(1))
correlation_corner = $(lastword $(subst _, ,$(1)))

correlation: scripts/correlation.py
	test -n "$(CORRELATION_FLOW)" || { echo "correlation: no flow folder for $(CORRELATION_LEVEL)"; exit 1; }
	test -f "$(CORRELATION_DB)" || { echo "correlation: $(CORRELATION_DB) is missing"; exit 1; }
	$(MAKE) --no-print-directory -j $(CORRELATION_JOBS) $(correlation_tables)
	python3 scripts/correlation.py --tables $(CORRELATION_DIR)/tables --signoff $(CORRELATION_SIGNOFF) \
		--level $(CORRELATION_LEVEL) --models $(CORRELATION_MODELS) --endpoints $(CORRELATION_ENDPOINTS) \
		--stages $(CORRELATION_STAGES) --rst $(CORRELATION_DIR)/correlation.rst --csv $(CORRELATION_DIR)/correlation.csv \
		2>&1 | tee $(CORRELATION_DIR)/correlation.log
.PHONY: correlation

$(CORRELATION_DIR)/tables/%.tsv: $(correlation_database) $(CORRELATION_SIGNOFF)/report.json scripts/correlation.tcl \
		flow/lib13/estimates.tcl $(wildcard flow/lib/*.tcl) $(CORRELATION_EXTRACT)
	mkdir -p $(CORRELATION_DIR)/logs $(CORRELATION_DIR)/work
	$(call correlation_session,$(call correlation_model,$*),$(call correlation_corner,$*),$(CORRELATION_SIGNOFF),$@,$(CORRELATION_DIR)/logs/$*.log)

# Bad inputs, after make correlation: another level's parasitics in the session, and a table without one of
# sign-off's endpoints, each of which must fail
CORRELATION_BAD_SIGNOFF ?= $(if $(filter lane%,$(CORRELATION_LEVEL)),build/signoff/baraboo_125,build/signoff/lane_125)
correlation_bad = $(CORRELATION_DIR)/bad
correlation-bad:
	rm -rf $(correlation_bad) && mkdir -p $(correlation_bad)/tables
	$(call correlation_session,signoff,slow,$(CORRELATION_BAD_SIGNOFF),$(correlation_bad)/tables/signoff_slow.tsv,$(correlation_bad)/other_level.log); \
		test $${PIPESTATUS[0]} -ne 0
	test ! -e $(correlation_bad)/tables/signoff_slow.tsv
	grep -H '^Error' $(correlation_bad)/other_level.log
	cp $(correlation_tables) $(correlation_bad)/tables/
	sed -i '0,/^endpoint\tmax\t/{/^endpoint\tmax\t/d}' $(correlation_bad)/tables/placement_slow.tsv
	python3 scripts/correlation.py --tables $(correlation_bad)/tables --signoff $(CORRELATION_SIGNOFF) \
		--level $(CORRELATION_LEVEL) --models $(CORRELATION_MODELS) --rst $(correlation_bad)/correlation.rst \
		--csv $(correlation_bad)/correlation.csv 2>&1 | tee $(correlation_bad)/unmatched.log; test $${PIPESTATUS[0]} -ne 0
	grep -H 'unmatched' $(correlation_bad)/unmatched.log
	@echo "correlation-bad: another level's parasitics and an unmatched endpoint both fail, as they must"
.PHONY: correlation-bad

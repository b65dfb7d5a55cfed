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

# Top, with the lanes as hardened partitions
baraboo_TOP := baraboo
baraboo_SOURCES ?= flow/baraboo/sources.f
baraboo_SDC := constraints/baraboo_func.sdc
baraboo_BLOCKS := lane
baraboo_DIR ?= build/baraboo
baraboo_FLOW := flow/baraboo
baraboo_ENV := LANE_DIR=$(lane_DIR)
baraboo_VIEWS := $(lane_DIR)/lane.lef
$(eval $(call block_stages,baraboo))

# Wrappers against the kit's models
lint-wrappers:
	$(call lint,flow/wrappers.f)
	$(call lint,flow/wrappers_sky130.f)
.PHONY: lint-wrappers

# Waterline-RTU build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

FLOW_HOME ?= /opt/orfs/flow
BUILD := build
PYTHON := python3

# Threads a run may use; fixed so that a run repeats exactly
NUM_CORES := 4

# Design file lists
TILE_JSON ?= designs/rtu_tile.json
TOP_JSON ?= designs/rtu.json
files_of = $(if $(wildcard $(1)),$(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1)))
TILE_FILES := $(call files_of,$(TILE_JSON))
TOP_FILES := $(call files_of,$(TOP_JSON))

# Cells kept out of synthesis and repair
# The platform's own list is repeated because a command-line value replaces it.
# DFFHQx4 has no scan twin, so flops must map to DFFHQN for the scan swap.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

vt_of = $(shell sed -n 's/^export ASAP7_USE_VT *= *//p' $(1))

.PHONY: all
all: tile top

FORCE:

# Stage keys
# A key holds the hash of a stage's inputs and is rewritten only when that
# hash changes, so stages follow content and never file dates.
define stamp
	@mkdir -p $(@D)
	@new=$@.$$$$; { sha256sum $(1); echo '$(2)'; } | sha256sum | cut -d' ' -f1 > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv -f $$new $@; echo "$(@F): inputs changed"; fi
endef

# A failed key must not be deleted, or every later stage reruns.
.PRECIOUS: %.key

# ORFS synthesis
# orfs_synth(level, config, files, extra make arguments)
define orfs_synth
	@echo "== $(1): synthesis"
	@rm -rf $(BUILD)/$(1)/orfs/results $(BUILD)/$(1)/orfs/objects
	@$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(abspath $(2)) PROJECT_DIR=$(CURDIR) \
	  WORK_HOME=$(abspath $(BUILD)/$(1)/orfs) FLOW_VARIANT=base \
	  VERILOG_FILES="$(abspath $(3))" NUM_CORES=$(NUM_CORES) \
	  DONT_USE_CELLS="$(DONT_USE)" $(4) synth \
	  > $(BUILD)/$(1)/logs/synth.log 2>&1 || { tail -30 $(BUILD)/$(1)/logs/synth.log; exit 1; }
	@cp $(BUILD)/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v $@
	@cp $(BUILD)/$(1)/orfs/reports/asap7/$(1)/base/synth_stat.txt $(BUILD)/$(1)/reports/synth.rpt
	@grep -E ' cells$$|Chip area' $(BUILD)/$(1)/reports/synth.rpt | sed 's/^ */synth: /'
endef

# OpenROAD stage
# openroad_stage(level, name, script, input, environment)
define openroad_stage
	@echo "== $(1): $(2)"
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	@FLOW_HOME=$(FLOW_HOME) FLOW_LEVEL=$(1) FLOW_STAGE=$(2) \
	  FLOW_INPUT=$(4) FLOW_OUTPUT=$@ FLOW_REPORTS=$(BUILD)/$(1)/reports \
	  FLOW_DONT_USE="$(DONT_USE)" $(5) \
	  openroad -no_init -no_splash -threads $(NUM_CORES) -exit $(3) \
	  > $(BUILD)/$(1)/logs/$(2).log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/logs/$(2).log; exit 1; }
	@cat $(BUILD)/$(1)/reports/$(2).summary
endef

COMMON_TCL := flow/common/kit.tcl flow/common/open.tcl flow/common/report.tcl

# ---------------------------------------------------------------------------
# Tile

TILE := $(BUILD)/rtu_tile
TILE_VT := $(call vt_of,flow/rtu_tile/config.mk)
TILE_ENV := FLOW_VT="$(TILE_VT)" FLOW_TOP=rtu_tile \
  FLOW_SETTINGS=flow/rtu_tile/settings.tcl FLOW_SDC=constraints/rtu_tile.func.sdc
TILE_LAYOUT := flow/rtu_tile/settings.tcl constraints/rtu_tile.func.sdc $(COMMON_TCL)

.PHONY: tile tile-synth tile-floorplan tile-pins tile-grid tile-scan tile-global-place tile-detail-place tile-abstract
tile: tile-detail-place tile-abstract
tile-synth: $(TILE)/1_synth.v
tile-floorplan: $(TILE)/2_floorplan.odb
tile-pins: $(TILE)/3_pins.odb
tile-grid: $(TILE)/4_grid.odb
tile-scan: $(TILE)/5_scan.odb
tile-global-place: $(TILE)/6_global_place.odb
tile-detail-place: $(TILE)/7_detail_place.odb
tile-abstract: $(TILE)/abstract/rtu_tile.lef $(TILE)/abstract/rtu_tile_slow.lib \
  $(TILE)/abstract/rtu_tile_typical.lib $(TILE)/abstract/rtu_tile_fast.lib

$(TILE_JSON):
	@echo "$@ is missing: the tile's file list comes from it"; exit 1

$(TILE)/keys/synth.key: FORCE | $(TILE_JSON)
	$(call stamp,$(TILE_JSON) $(TILE_FILES) flow/rtu_tile/config.mk constraints/rtu_tile.func.sdc,$(DONT_USE))

$(TILE)/1_synth.v: $(TILE)/keys/synth.key
	@mkdir -p $(TILE)/logs $(TILE)/reports
	$(call orfs_synth,rtu_tile,flow/rtu_tile/config.mk,$(TILE_FILES))

$(TILE)/keys/floorplan.key: $(TILE)/keys/synth.key FORCE
	$(call stamp,$< flow/rtu_tile/floorplan.tcl flow/common/scan_cells.tcl $(TILE_LAYOUT))
$(TILE)/2_floorplan.odb: $(TILE)/keys/floorplan.key $(TILE)/1_synth.v
	$(call openroad_stage,rtu_tile,floorplan,flow/rtu_tile/floorplan.tcl,$(TILE)/1_synth.v,$(TILE_ENV))

$(TILE)/keys/pins.key: $(TILE)/keys/floorplan.key FORCE
	$(call stamp,$< flow/rtu_tile/pins.tcl $(TILE_LAYOUT))
$(TILE)/3_pins.odb: $(TILE)/keys/pins.key $(TILE)/2_floorplan.odb
	$(call openroad_stage,rtu_tile,pins,flow/rtu_tile/pins.tcl,$(TILE)/2_floorplan.odb,$(TILE_ENV))

$(TILE)/keys/grid.key: $(TILE)/keys/pins.key FORCE
	$(call stamp,$< flow/rtu_tile/pdn.tcl $(TILE_LAYOUT))
$(TILE)/4_grid.odb: $(TILE)/keys/grid.key $(TILE)/3_pins.odb
	$(call openroad_stage,rtu_tile,grid,flow/rtu_tile/pdn.tcl,$(TILE)/3_pins.odb,$(TILE_ENV))

$(TILE)/keys/scan.key: $(TILE)/keys/grid.key FORCE
	$(call stamp,$< flow/common/scan_insert.tcl flow/common/scan.tcl flow/common/scan_cells.tcl $(TILE_LAYOUT))
$(TILE)/5_scan.odb: $(TILE)/keys/scan.key $(TILE)/4_grid.odb
	$(call openroad_stage,rtu_tile,scan,flow/common/scan_insert.tcl,$(TILE)/4_grid.odb,$(TILE_ENV))

$(TILE)/keys/global_place.key: $(TILE)/keys/scan.key FORCE
	$(call stamp,$< flow/common/global_place.tcl flow/common/scan.tcl flow/common/scan_cells.tcl $(TILE_LAYOUT))
$(TILE)/6_global_place.odb: $(TILE)/keys/global_place.key $(TILE)/5_scan.odb
	$(call openroad_stage,rtu_tile,global_place,flow/common/global_place.tcl,$(TILE)/5_scan.odb,$(TILE_ENV))

$(TILE)/keys/detail_place.key: $(TILE)/keys/global_place.key FORCE
	$(call stamp,$< flow/common/detail_place.tcl $(TILE_LAYOUT))
$(TILE)/7_detail_place.odb: $(TILE)/keys/detail_place.key $(TILE)/6_global_place.odb
	$(call openroad_stage,rtu_tile,detail_place,flow/common/detail_place.tcl,$(TILE)/6_global_place.odb,$(TILE_ENV))

# Tile abstract for the top
# Each corner is written in a session of its own: with several corners
# loaded, every view would get the slow corner's clock-to-output.
$(TILE)/keys/abstract.key: $(TILE)/keys/detail_place.key FORCE
	$(call stamp,$< flow/common/abstract.tcl $(TILE_LAYOUT))
$(TILE)/abstract/rtu_tile.lef: $(TILE)/keys/abstract.key $(TILE)/7_detail_place.odb
	@mkdir -p $(@D)
	$(call openroad_stage,rtu_tile,abstract_lef,flow/common/abstract.tcl,$(TILE)/7_detail_place.odb,$(TILE_ENV) FLOW_VIEW=lef)
$(TILE)/abstract/rtu_tile_%.lib: $(TILE)/keys/abstract.key $(TILE)/7_detail_place.odb
	@mkdir -p $(@D)
	$(call openroad_stage,rtu_tile,abstract_$*,flow/common/abstract.tcl,$(TILE)/7_detail_place.odb,$(TILE_ENV) FLOW_VIEW=$*)

# ---------------------------------------------------------------------------
# Top

TOP := $(BUILD)/rtu
TOP_VT := $(call vt_of,flow/rtu/config.mk)
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
SRAMS := fakeram_256x64 fakeram_256x128 fakeram7_64x256
SRAM_LEFS := $(SRAMS:%=$(PLATFORM_DIR)/lef/%.lef)
SRAM_LIBS := $(SRAMS:%=$(PLATFORM_DIR)/lib/NLDM/%.lib)
TILE_VIEWS := $(TILE)/abstract/rtu_tile.lef $(TILE)/abstract/rtu_tile_slow.lib \
  $(TILE)/abstract/rtu_tile_typical.lib $(TILE)/abstract/rtu_tile_fast.lib
TOP_ENV := FLOW_VT="$(TOP_VT)" FLOW_TOP=rtu \
  FLOW_SETTINGS=flow/rtu/settings.tcl FLOW_SDC=constraints/rtu.func.sdc \
  FLOW_MACRO_LEFS="$(SRAM_LEFS) $(TILE)/abstract/rtu_tile.lef" \
  FLOW_MACRO_LIBS_SLOW="$(SRAM_LIBS) $(TILE)/abstract/rtu_tile_slow.lib" \
  FLOW_MACRO_LIBS_FAST="$(SRAM_LIBS) $(TILE)/abstract/rtu_tile_fast.lib"
# Every top script counts for every top stage, as they source one another.
TOP_LAYOUT := $(wildcard flow/rtu/*.tcl) constraints/rtu.func.sdc $(COMMON_TCL)

# The top's layout stages join the build once all their scripts exist.
TOP_SCRIPTS := $(wildcard flow/rtu/floorplan.tcl flow/rtu/macro_place.tcl flow/rtu/pins.tcl flow/rtu/pdn.tcl)
TOP_STAGES := $(if $(wildcard rtl/rtu.sv),top-synth) \
  $(if $(filter 4,$(words $(TOP_SCRIPTS))),top-detail-place)

.PHONY: top top-synth top-floorplan top-macro-place top-pins top-grid top-scan top-global-place top-detail-place
top: $(TOP_STAGES)
top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-macro-place: $(TOP)/3_macro_place.odb
top-pins: $(TOP)/4_pins.odb
top-grid: $(TOP)/5_grid.odb
top-scan: $(TOP)/6_scan.odb
top-global-place: $(TOP)/7_global_place.odb
top-detail-place: $(TOP)/8_detail_place.odb

$(TOP_JSON):
	@echo "$@ is missing: the top's file list comes from it"; exit 1

$(TOP)/keys/synth.key: $(TILE)/keys/abstract.key FORCE | $(TOP_JSON)
	$(call stamp,$< $(TOP_JSON) $(TOP_FILES) flow/rtu/config.mk constraints/rtu.func.sdc flow/common/block_stub.py,$(DONT_USE))

# The tiles are hardened: synthesis reads their abstract and keeps them as
# black boxes. A port-only module, written from the Liberty view, stands in
# for the tile's RTL, whose own parameters a black box can't carry.
TILE_SOURCE := $(if $(TOP_FILES),$(shell grep -lE '^\s*module\s+rtu_tile\b' $(TOP_FILES)))
TOP_SYNTH_FILES := $(filter-out $(TILE_SOURCE),$(TOP_FILES)) $(TOP)/rtu_tile_stub.v

$(TOP)/rtu_tile_stub.v: $(TOP)/keys/synth.key $(TILE)/abstract/rtu_tile_slow.lib
	@mkdir -p $(@D)
	@$(PYTHON) flow/common/block_stub.py $(TILE)/abstract/rtu_tile_slow.lib rtu_tile $@

$(TOP)/1_synth.v: $(TOP)/keys/synth.key $(TILE_VIEWS) $(TOP)/rtu_tile_stub.v
	@mkdir -p $(TOP)/logs $(TOP)/reports
	$(call orfs_synth,rtu,flow/rtu/config.mk,$(TOP_SYNTH_FILES),TILE_ABSTRACT=$(abspath $(TILE)/abstract))

# top_stage(name, number, script, previous name, previous output, other inputs)
define top_stage
$(TOP)/keys/$(1).key: $(TOP)/keys/$(4).key FORCE
	$$(call stamp,$$< $(3) $(6) $(TOP_LAYOUT))
$(TOP)/$(2)_$(1).odb: $(TOP)/keys/$(1).key $(5)
	$$(call openroad_stage,rtu,$(1),$(3),$(5),$(TOP_ENV))
endef

$(eval $(call top_stage,floorplan,2,flow/rtu/floorplan.tcl,synth,$(TOP)/1_synth.v))
$(eval $(call top_stage,macro_place,3,flow/rtu/macro_place.tcl,floorplan,$(TOP)/2_floorplan.odb))
$(eval $(call top_stage,pins,4,flow/rtu/pins.tcl,macro_place,$(TOP)/3_macro_place.odb))
$(eval $(call top_stage,grid,5,flow/rtu/pdn.tcl,pins,$(TOP)/4_pins.odb))
$(eval $(call top_stage,scan,6,flow/common/scan_insert.tcl,grid,$(TOP)/5_grid.odb,flow/common/scan.tcl flow/common/scan_cells.tcl))
$(eval $(call top_stage,global_place,7,flow/common/global_place.tcl,scan,$(TOP)/6_scan.odb,flow/common/scan.tcl flow/common/scan_cells.tcl))
$(eval $(call top_stage,detail_place,8,flow/common/detail_place.tcl,global_place,$(TOP)/7_global_place.odb))

# ---------------------------------------------------------------------------
# Checks

# flow_check(level, script, database, environment)
define flow_check
	@mkdir -p $(BUILD)/flow
	@FLOW_HOME=$(FLOW_HOME) FLOW_LEVEL=$(1) FLOW_INPUT=$(3) $(4) \
	  openroad -no_init -no_splash -threads $(NUM_CORES) -exit $(2) \
	  > $(BUILD)/flow/$(1).$(notdir $(basename $(2))).log 2>&1 && status=0 || status=$$?; \
	  grep -E '^(FAIL|Checking|Constraints|check_setup|Macros|Unconnected|Die|Pin groups|Cells within|Scan flops|[A-Z ]+ CHECK)' \
	    $(BUILD)/flow/$(1).$(notdir $(basename $(2))).log; exit $$status
endef

# Tile flow through global placement, held to its constraints, macros and supplies
.PHONY: ci-tile-flow
ci-tile-flow: $(TILE)/6_global_place.odb
	$(call flow_check,rtu_tile,scripts/check_flow.tcl,$<,$(TILE_ENV))

# Placed levels against the floorplan and scan targets
.PHONY: check-floorplan check-floorplan-top
check-floorplan: $(TILE)/7_detail_place.odb
	$(call flow_check,rtu_tile,scripts/check_floorplan.tcl,$<,$(TILE_ENV))
check-floorplan-top: $(TOP)/8_detail_place.odb
	$(call flow_check,rtu,scripts/check_floorplan.tcl,$<,$(TOP_ENV))

# The floorplan check must fail on wrong inputs
.PHONY: test-flow
test-flow: $(TILE)/7_detail_place.odb
	tests/flow/test_check_floorplan.sh $<

# Constraints and taps before routing, judged by sign-off
.PHONY: ci-early early-tile early-top
ci-early: early-tile early-top
early-tile: $(TILE)/7_detail_place.odb
	signoff run signoff/rtu_tile.toml -j $(NUM_CORES) --early $< --out $(BUILD)/signoff/rtu_tile.early
early-top: $(TOP)/1_synth.v
	signoff run signoff/rtu.toml -j $(NUM_CORES) --early $< --out $(BUILD)/signoff/rtu.early

# ---------------------------------------------------------------------------
# Continuous integration

SIGNOFF_CORES := 8

.PHONY: ci ci-signoff test-model
ci: ci-signoff test-model ci-tile-flow check-floorplan test-flow ci-early

# Lock, design, bench and mutants of both levels
ci-signoff:
	signoff run signoff/rtu.toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants --out $(BUILD)/signoff/rtu.ci
	signoff run signoff/rtu_tile.toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants --out $(BUILD)/signoff/rtu_tile.ci

# Reference model
test-model:
	$(PYTHON) tests/model/runner.py

# Waterline-RTU build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

FLOW_HOME ?= /opt/orfs/flow
BUILD := build
PYTHON := python3

# Threads a run may use; fixed so that a run repeats exactly
# Detailed routing takes more, as the longest stage of each level; the
# top's takes all but one of the machine's 15 cores, as nothing else runs
# beside it.
NUM_CORES := 4
ROUTE_CORES := 12
TOP_ROUTE_CORES := 14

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
# The flow's make runs one job at a time. Under a parallel make it would
# inherit the job slots, and its rule for 1_2_yosys.v and 1_2_yosys.sdc,
# which names two targets, would start Yosys once for each: two runs
# writing and reading the same mem.json and netlist side by side. On a
# failure the step logs' tails come first and the flow's own last lines
# and exit status last, so that a shortened console still shows them.
define orfs_synth
	@echo "== $(1): synthesis"
	@rm -rf $(BUILD)/$(1)/orfs/results $(BUILD)/$(1)/orfs/objects $(BUILD)/$(1)/orfs/logs
	@$(MAKE) --no-print-directory --output-sync=none -j 1 -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(abspath $(2)) PROJECT_DIR=$(CURDIR) \
	  WORK_HOME=$(abspath $(BUILD)/$(1)/orfs) FLOW_VARIANT=base \
	  VERILOG_FILES="$(abspath $(3))" NUM_CORES=$(NUM_CORES) \
	  DONT_USE_CELLS="$(DONT_USE)" $(4) synth \
	  > $(BUILD)/$(1)/logs/synth.log 2>&1 || { status=$$?; \
	  for log in $(BUILD)/$(1)/orfs/logs/asap7/$(1)/base/*.log; do [ -e $$log ] || continue; \
	    echo "-- $$log"; tail -15 $$log; done; \
	  echo "-- $(BUILD)/$(1)/logs/synth.log"; \
	  grep -nE 'ERROR|Error|error:|\*\*\*' $(BUILD)/$(1)/logs/synth.log | tail -10 || true; \
	  tail -20 $(BUILD)/$(1)/logs/synth.log; \
	  echo "$(1): the flow's synthesis exited with status $$status"; exit 1; }
	@cp $(BUILD)/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v $@
	@cp $(BUILD)/$(1)/orfs/reports/asap7/$(1)/base/synth_stat.txt $(BUILD)/$(1)/reports/synth.rpt
	@grep -E ' cells$$|Chip area' $(BUILD)/$(1)/reports/synth.rpt | sed 's/^ */synth: /'
endef

# OpenROAD stage
# openroad_stage(level, name, script, input, environment, threads)
define openroad_stage
	@echo "== $(1): $(2)"
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	@$(call openroad_command,$(1),$(2),$(3),$(4),$(5),$(6)) \
	  || { tail -20 $(BUILD)/$(1)/logs/$(2).log; exit 1; }
	@cat $(BUILD)/$(1)/reports/$(2).summary
endef
define openroad_command
FLOW_HOME=$(FLOW_HOME) FLOW_LEVEL=$(1) FLOW_STAGE=$(2) \
	  FLOW_INPUT=$(4) FLOW_OUTPUT=$@ FLOW_REPORTS=$(BUILD)/$(1)/reports \
	  FLOW_DONT_USE="$(DONT_USE)" $(5) \
	  openroad -no_init -no_splash -threads $(or $(6),$(NUM_CORES)) -exit $(3) \
	  > $(BUILD)/$(1)/logs/$(2).log 2>&1
endef

# An ECO stage whose detailed route stops with DRT-1231 writes the nets
# of the pins without an access point to its access file and stops; it
# then runs again in a new session, which takes their wires off too, up to
# four runs in all (flow/common/eco.tcl). Each run's log is kept.
define openroad_eco_stage
	@echo "== $(1): $(2)"
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	@rm -f $(BUILD)/$(1)/reports/$(2).access_nets $(BUILD)/$(1)/logs/$(2).run*.log
	@run=1; until $(call openroad_command,$(1),$(2),$(3),$(4),$(5),$(6)); do \
	  cp $(BUILD)/$(1)/logs/$(2).log $(BUILD)/$(1)/logs/$(2).run$$run.log; \
	  if [ $$run -lt 4 ] && grep -q '^ECO route: DRT-1231' $(BUILD)/$(1)/logs/$(2).log; then \
	    grep '^ECO route: DRT-1231' $(BUILD)/$(1)/logs/$(2).log; \
	    echo "$(2): run $$run stopped on a pin without an access point; run $$((run + 1)) takes its net's wires off"; \
	    run=$$((run + 1)); \
	  else tail -20 $(BUILD)/$(1)/logs/$(2).log; exit 1; fi; \
	done
	@cat $(BUILD)/$(1)/reports/$(2).summary
endef

COMMON_TCL := flow/common/kit.tcl flow/common/open.tcl flow/common/report.tcl

# GDS from the final DEF, with KLayout
# stream_gds(level, folder, VT list, more GDS files)
# The technology file names every LEF by absolute path, so that the DEF's
# vias are found wherever the DEF lies.
KIT_GDS_TAGS := RVT=R LVT=L SLVT=SL
define stream_gds
	@echo "== $(1): GDS"
	@mkdir -p $(2)/gds
	@$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(2)/gds/klayout.lyt --reference-dir $(abspath $(2)) \
	  --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	    $(foreach vt,$(3),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(patsubst $(vt)=%,%,$(filter $(vt)=%,$(KIT_GDS_TAGS)))_1x_220121a.lef) \
	    $(5) > $(BUILD)/$(1)/logs/gds.log 2>&1
	@GDS_ALLOW_EMPTY='$(6)' klayout -zz -rd design_name=$(1) -rd in_def=$(abspath $(2))/final.def \
	  -rd in_files="$(foreach vt,$(3),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(patsubst $(vt)=%,%,$(filter $(vt)=%,$(KIT_GDS_TAGS)))_220121a.gds) $(4)" \
	  -rd seal_file="" -rd out_file=$(abspath $@) -rd tech_file=$(abspath $(2))/gds/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py >> $(BUILD)/$(1)/logs/gds.log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/gds.log; exit 1; }
	@grep -E 'ERROR|empty' $(BUILD)/$(1)/logs/gds.log || true
	@ls -l $@ | awk '{print "gds: " $$5 " bytes"}'
endef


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
# Inputs that the tile's views time get a slew limit, in ps (see
# abstract.tcl).
TILE_VIEW_ENV := FLOW_VIEW_INPUT_TRANSITION=50

$(TILE)/keys/abstract.key: $(TILE)/keys/detail_place.key FORCE
	$(call stamp,$< flow/common/abstract.tcl $(TILE_LAYOUT),$(TILE_VIEW_ENV))
$(TILE)/abstract/rtu_tile.lef: $(TILE)/keys/abstract.key $(TILE)/7_detail_place.odb
	@mkdir -p $(@D)
	$(call openroad_stage,rtu_tile,abstract_lef,flow/common/abstract.tcl,$(TILE)/7_detail_place.odb,$(TILE_ENV) FLOW_VIEW=lef)
$(TILE)/abstract/rtu_tile_%.lib: $(TILE)/keys/abstract.key $(TILE)/7_detail_place.odb
	@mkdir -p $(@D)
	$(call openroad_stage,rtu_tile,abstract_$*,flow/common/abstract.tcl,$(TILE)/7_detail_place.odb,$(TILE_ENV) FLOW_VIEW=$* $(TILE_VIEW_ENV))

# Tile clock tree, routing and final database
$(TILE)/keys/cts.key: $(TILE)/keys/detail_place.key FORCE
	$(call stamp,$< flow/common/cts.tcl flow/rtu_tile/route_settings.tcl $(TILE_LAYOUT))
$(TILE)/8_cts.odb: $(TILE)/keys/cts.key $(TILE)/7_detail_place.odb
	$(call openroad_stage,rtu_tile,cts,flow/common/cts.tcl,$(TILE)/7_detail_place.odb,$(TILE_ENV))

$(TILE)/keys/global_route.key: $(TILE)/keys/cts.key FORCE
	$(call stamp,$< flow/common/global_route.tcl flow/rtu_tile/route_settings.tcl $(TILE_LAYOUT))
$(TILE)/9_global_route.odb: $(TILE)/keys/global_route.key $(TILE)/8_cts.odb
	$(call openroad_stage,rtu_tile,global_route,flow/common/global_route.tcl,$(TILE)/8_cts.odb,$(TILE_ENV))

$(TILE)/keys/detail_route.key: $(TILE)/keys/global_route.key FORCE
	$(call stamp,$< flow/common/detail_route.tcl flow/rtu_tile/route_settings.tcl $(TILE_LAYOUT),$(ROUTE_CORES))
$(TILE)/10_detail_route.odb: $(TILE)/keys/detail_route.key $(TILE)/9_global_route.odb
	$(call openroad_stage,rtu_tile,detail_route,flow/common/detail_route.tcl,$(TILE)/9_global_route.odb,$(TILE_ENV),$(ROUTE_CORES))

$(TILE)/keys/final.key: $(TILE)/keys/detail_route.key FORCE
	$(call stamp,$< flow/common/final.tcl $(TILE_LAYOUT))
$(TILE)/final.odb: $(TILE)/keys/final.key $(TILE)/10_detail_route.odb
	$(call openroad_stage,rtu_tile,final,flow/common/final.tcl,$(TILE)/10_detail_route.odb,$(TILE_ENV))

$(TILE)/final.gds: $(TILE)/keys/final.key $(TILE)/final.odb
	$(call stream_gds,rtu_tile,$(TILE),$(TILE_VT),)

# Tile views for the top, from the routed tile
# Each Liberty corner is written in a session of its own.
TILE_ROUTED_VIEWS := $(TILE)/views/rtu_tile.lef $(TILE)/views/rtu_tile_slow.lib \
  $(TILE)/views/rtu_tile_typical.lib $(TILE)/views/rtu_tile_fast.lib
$(TILE)/keys/views.key: $(TILE)/keys/final.key FORCE
	$(call stamp,$< flow/common/abstract.tcl $(TILE_LAYOUT),$(TILE_VIEW_ENV))
$(TILE)/views/rtu_tile.lef: $(TILE)/keys/views.key $(TILE)/final.odb
	@mkdir -p $(@D)
	$(call openroad_stage,rtu_tile,views_lef,flow/common/abstract.tcl,$(TILE)/final.odb,$(TILE_ENV) FLOW_VIEW=lef)
$(TILE)/views/rtu_tile_%.lib: $(TILE)/keys/views.key $(TILE)/final.odb
	@mkdir -p $(@D)
	$(call openroad_stage,rtu_tile,views_$*,flow/common/abstract.tcl,$(TILE)/final.odb,$(TILE_ENV) FLOW_VIEW=$* FLOW_SPEF=$(TILE)/final.spef $(TILE_VIEW_ENV))

.PHONY: tile-cts tile-global-route tile-detail-route tile-final tile-gds tile-views
tile-cts: $(TILE)/8_cts.odb
tile-global-route: $(TILE)/9_global_route.odb
tile-detail-route: $(TILE)/10_detail_route.odb
tile-final: $(TILE)/final.odb
tile-gds: $(TILE)/final.gds
tile-views: $(TILE_ROUTED_VIEWS)

# ---------------------------------------------------------------------------
# Top

TOP := $(BUILD)/rtu
TOP_VT := $(call vt_of,flow/rtu/config.mk)
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
SRAMS := fakeram_256x64 fakeram_256x128 fakeram7_64x256
SRAM_LEFS := $(SRAMS:%=$(PLATFORM_DIR)/lef/%.lef)
SRAM_LIBS := $(SRAMS:%=$(PLATFORM_DIR)/lib/NLDM/%.lib)
# The top reads the routed tile's views from the floorplan on. A database
# keeps the first LEF master that it reads, so a top placed on the
# placement-stage abstract kept its outline through every later stage.
# Synthesis needs only the ports, which the abstract has too, so that it
# can run before the tile is routed.
TOP_ENV := FLOW_VT="$(TOP_VT)" FLOW_TOP=rtu \
  FLOW_SETTINGS=flow/rtu/settings.tcl FLOW_SDC=constraints/rtu.func.sdc \
  FLOW_SHIFT_SDC=constraints/rtu.shift.sdc \
  FLOW_MACRO_LEFS="$(SRAM_LEFS) $(TILE)/views/rtu_tile.lef" \
  FLOW_MACRO_LIBS_SLOW="$(SRAM_LIBS) $(TILE)/views/rtu_tile_slow.lib" \
  FLOW_MACRO_LIBS_TYPICAL="$(SRAM_LIBS) $(TILE)/views/rtu_tile_typical.lib" \
  FLOW_MACRO_LIBS_FAST="$(SRAM_LIBS) $(TILE)/views/rtu_tile_fast.lib"

# Every top layout script counts for every top stage, as they source one
# another. The clock tree and routing scripts count from the clock tree on.
TOP_LAYOUT := $(addprefix flow/rtu/,floorplan.tcl macro_place.tcl outline.tcl pdn.tcl pins.tcl settings.tcl) \
  constraints/rtu.func.sdc constraints/rtu.shift.sdc $(COMMON_TCL)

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

$(TOP)/1_synth.v: $(TOP)/keys/synth.key $(TOP)/rtu_tile_stub.v $(TILE)/abstract/rtu_tile.lef
	@mkdir -p $(TOP)/logs $(TOP)/reports
	$(call orfs_synth,rtu,flow/rtu/config.mk,$(TOP_SYNTH_FILES),TILE_ABSTRACT=$(abspath $(TILE)/abstract))

# top_stage(name, number, script, previous name, previous output, other inputs)
define top_stage
$(TOP)/keys/$(1).key: $(TOP)/keys/$(4).key $(TILE)/keys/views.key FORCE
	$$(call stamp,$$< $(TILE)/keys/views.key $(3) $(6) $(TOP_LAYOUT))
$(TOP)/$(2)_$(1).odb: $(TOP)/keys/$(1).key $(5) $(TILE_ROUTED_VIEWS)
	$$(call openroad_stage,rtu,$(1),$(3),$(5),$(TOP_ENV))
endef

$(eval $(call top_stage,floorplan,2,flow/rtu/floorplan.tcl,synth,$(TOP)/1_synth.v))
$(eval $(call top_stage,macro_place,3,flow/rtu/macro_place.tcl,floorplan,$(TOP)/2_floorplan.odb))
$(eval $(call top_stage,pins,4,flow/rtu/pins.tcl,macro_place,$(TOP)/3_macro_place.odb))
$(eval $(call top_stage,grid,5,flow/rtu/pdn.tcl,pins,$(TOP)/4_pins.odb))
$(eval $(call top_stage,scan,6,flow/common/scan_insert.tcl,grid,$(TOP)/5_grid.odb,flow/common/scan.tcl flow/common/scan_cells.tcl))
$(eval $(call top_stage,global_place,7,flow/common/global_place.tcl,scan,$(TOP)/6_scan.odb,flow/common/scan.tcl flow/common/scan_cells.tcl))
$(eval $(call top_stage,detail_place,8,flow/common/detail_place.tcl,global_place,$(TOP)/7_global_place.odb))

# Top clock tree, routing and final database
# top_routed_stage(name, file, script, previous name, previous output, other inputs, threads)
define top_routed_stage
$(TOP)/keys/$(1).key: $(TOP)/keys/$(4).key $(TILE)/keys/views.key FORCE
	$$(call stamp,$$< $(TILE)/keys/views.key $(3) $(6) flow/rtu/route_settings.tcl flow/rtu/extract.tcl $(TOP_LAYOUT),$(7))
$(TOP)/$(2): $(TOP)/keys/$(1).key $(5) $(TILE_ROUTED_VIEWS)
	$$(call openroad_stage,rtu,$(1),$(3),$(5),$(TOP_ENV),$(7))
endef

$(eval $(call top_routed_stage,cts,9_cts.odb,flow/rtu/cts.tcl,detail_place,$(TOP)/8_detail_place.odb,flow/rtu/clock.tcl flow/rtu/scan_order.tcl flow/common/scan.tcl flow/common/scan_cells.tcl))
$(eval $(call top_routed_stage,global_route,10_global_route.odb,flow/rtu/global_route.tcl,cts,$(TOP)/9_cts.odb))
$(eval $(call top_routed_stage,route_repair,10_route_repair.odb,flow/rtu/route_repair.tcl,global_route,$(TOP)/10_global_route.odb,flow/rtu/margins.tcl))
$(eval $(call top_routed_stage,tile_clock,10_tile_clock.odb,flow/rtu/tile_clock.tcl,route_repair,$(TOP)/10_route_repair.odb,flow/rtu/clock.tcl))
$(eval $(call top_routed_stage,clock_repair,10_clock_repair.odb,flow/rtu/route_repair.tcl,tile_clock,$(TOP)/10_tile_clock.odb,flow/rtu/margins.tcl))
# The repairs route what they change incrementally, and the router keeps
# the other nets where they lie, which crowds M6 over the macro row: on
# the second repair's routes 13,009 M6 gcells held more guides than free
# tracks, and the detailed route stalled at 3,128 violations after eight
# iterations. The repaired netlist is therefore routed again in full
# (4,563 such gcells), on one thread as the router uses no more. A third
# repair on the full routes took them to 9,826 with 409 buffers on 341
# nets, so the last repairs are left to the timing ECO, which routes the
# nets that it changes in detail.
$(eval $(call top_routed_stage,reroute,10_reroute.odb,flow/rtu/global_route.tcl,clock_repair,$(TOP)/10_clock_repair.odb,,1))
$(eval $(call top_routed_stage,detail_route,11_detail_route.odb,flow/common/detail_route.tcl,reroute,$(TOP)/10_reroute.odb,,$(TOP_ROUTE_CORES)))
$(eval $(call top_routed_stage,names,11_names.odb,flow/rtu/names.tcl,detail_route,$(TOP)/11_detail_route.odb,flow/rtu/clock.tcl))
# Threshold-voltage ECO on the extracted routes: the eco stage chooses the
# swaps (its session's global router takes wires off the swapped cells'
# nets), and eco_apply makes them on the renamed database, keeping every
# wire.
$(eval $(call top_routed_stage,eco,12_eco_swaps.txt,flow/rtu/eco.tcl,names,$(TOP)/11_names.odb))
$(TOP)/keys/eco_apply.key: $(TOP)/keys/eco.key $(TILE)/keys/views.key FORCE
	$(call stamp,$< $(TILE)/keys/views.key flow/rtu/eco_apply.tcl flow/rtu/route_settings.tcl flow/rtu/extract.tcl $(TOP_LAYOUT))
$(TOP)/12_eco.odb: $(TOP)/keys/eco_apply.key $(TOP)/11_names.odb $(TOP)/12_eco_swaps.txt $(TILE_ROUTED_VIEWS)
	$(call openroad_stage,rtu,eco_apply,flow/rtu/eco_apply.tcl,$(TOP)/11_names.odb,$(TOP_ENV) FLOW_SWAPS=$(TOP)/12_eco_swaps.txt)
# Timing ECO on the extracted routes, in two rounds: each round's extract
# stage writes the extracted wires of its input to a file in a session of
# its own, and its repair stage reads them, repairs slew, setup and hold,
# places the new and resized cells and routes the nets that they touch.
# The second round repairs what the first round's new routes broke: in
# the first build with one round, the extracted top read -46.8 ps where
# the repair's session had read +10.7 ps.
# top_eco_round(extract stage, repair stage, previous stage, input, wires, output)
define top_eco_round
$(TOP)/keys/$(1).key: $(TOP)/keys/$(3).key $(TILE)/keys/views.key FORCE
	$$(call stamp,$$< $(TILE)/keys/views.key flow/rtu/eco_extract.tcl $(TOP_LAYOUT))
$(5): $(TOP)/keys/$(1).key $(4) $(TILE_ROUTED_VIEWS)
	$$(call openroad_stage,rtu,$(1),flow/rtu/eco_extract.tcl,$(4),$(TOP_ENV))
$(TOP)/keys/$(2).key: $(TOP)/keys/$(1).key $(TILE)/keys/views.key FORCE
	$$(call stamp,$$< $(TILE)/keys/views.key flow/rtu/eco_repair.tcl flow/rtu/margins.tcl flow/rtu/clock.tcl flow/common/eco.tcl flow/rtu/route_settings.tcl flow/rtu/extract.tcl $(TOP_LAYOUT),$(TOP_ROUTE_CORES))
$(6): $(TOP)/keys/$(2).key $(4) $(5) $(TILE_ROUTED_VIEWS)
	$$(call openroad_eco_stage,rtu,$(2),flow/rtu/eco_repair.tcl,$(4),$(TOP_ENV) FLOW_SPEF=$(5),$(TOP_ROUTE_CORES))
endef
$(eval $(call top_eco_round,eco_extract,eco_repair,eco_apply,$(TOP)/12_eco.odb,$(TOP)/12_eco.spef,$(TOP)/13_eco_repair.odb))
$(eval $(call top_eco_round,eco_extract2,eco_repair2,eco_repair,$(TOP)/13_eco_repair.odb,$(TOP)/13_eco_repair.spef,$(TOP)/14_eco_repair2.odb))
$(eval $(call top_routed_stage,final,final.odb,flow/common/final.tcl,eco_repair2,$(TOP)/14_eco_repair2.odb))

$(TOP)/final.gds: $(TOP)/keys/final.key $(TOP)/final.odb $(TILE)/final.gds
	$(call stream_gds,rtu,$(TOP),$(TOP_VT),$(abspath $(TILE)/final.gds),$(SRAM_LEFS) $(abspath $(TILE)/views/rtu_tile.lef),fakeram.*)

# Top views for the level above, from the routed top
# As at the tile, each Liberty corner is written in a session of its own.
TOP_ROUTED_VIEWS := $(TOP)/views/rtu.lef $(TOP)/views/rtu_slow.lib \
  $(TOP)/views/rtu_typical.lib $(TOP)/views/rtu_fast.lib
$(TOP)/keys/views.key: $(TOP)/keys/final.key FORCE
	$(call stamp,$< flow/common/abstract.tcl $(TOP_LAYOUT))
$(TOP)/views/rtu.lef: $(TOP)/keys/views.key $(TOP)/final.odb
	@mkdir -p $(@D)
	$(call openroad_stage,rtu,views_lef,flow/common/abstract.tcl,$(TOP)/final.odb,$(TOP_ENV) FLOW_VIEW=lef)
$(TOP)/views/rtu_%.lib: $(TOP)/keys/views.key $(TOP)/final.odb $(TILE_ROUTED_VIEWS)
	@mkdir -p $(@D)
	$(call openroad_stage,rtu,views_$*,flow/common/abstract.tcl,$(TOP)/final.odb,$(TOP_ENV) FLOW_VIEW=$* FLOW_SPEF=$(TOP)/final.spef)

.PHONY: top-cts top-global-route top-route-repair top-tile-clock top-clock-repair top-reroute top-detail-route top-eco top-eco-repair top-final top-gds top-views
top-cts: $(TOP)/9_cts.odb
top-global-route: $(TOP)/10_global_route.odb
top-route-repair: $(TOP)/10_route_repair.odb
top-tile-clock: $(TOP)/10_tile_clock.odb
top-clock-repair: $(TOP)/10_clock_repair.odb
top-reroute: $(TOP)/10_reroute.odb
top-detail-route: $(TOP)/11_detail_route.odb
top-eco: $(TOP)/12_eco.odb
top-eco-repair: $(TOP)/14_eco_repair2.odb
top-final: $(TOP)/final.odb
top-gds: $(TOP)/final.gds
top-views: $(TOP_ROUTED_VIEWS)

# ---------------------------------------------------------------------------
# Checks

# flow_check(level, script, database, environment)
define flow_check
	@mkdir -p $(BUILD)/flow
	@FLOW_HOME=$(FLOW_HOME) FLOW_LEVEL=$(1) FLOW_INPUT=$(3) $(4) \
	  openroad -no_init -no_splash -threads $(NUM_CORES) -exit $(2) \
	  > $(BUILD)/flow/$(1).$(notdir $(basename $(2))).log 2>&1 && status=0 || status=$$?; \
	  grep -E '^(FAIL|Checking|Constraints|check_setup|Macros|Unconnected|Die|Pin groups|Cells within|Scan flops|Targets|  |[A-Z ]+ CHECK)' \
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

# Top supply feed points for the drop analysis
# The committed file must match the grid; power-sources rewrites it.
.PHONY: power-sources check-power-sources
power-sources: $(TOP)/5_grid.odb
	@FLOW_INPUT=$< FLOW_OUTPUT=signoff/rtu.sources.toml openroad -no_init -no_splash -threads 1 -exit scripts/power_sources.tcl
check-power-sources: $(TOP)/5_grid.odb
	@mkdir -p $(BUILD)/flow
	@FLOW_INPUT=$< FLOW_OUTPUT=$(BUILD)/flow/rtu.sources.toml openroad -no_init -no_splash -threads 1 -exit scripts/power_sources.tcl
	@diff -q signoff/rtu.sources.toml $(BUILD)/flow/rtu.sources.toml > /dev/null \
	  || { echo "FAIL: signoff/rtu.sources.toml does not match the grid; run make power-sources"; exit 1; }
	@echo "PASS: feed points match the grid"

# Flat timing and insertion delay across the hierarchy, one corner a run
FLAT := $(BUILD)/flat
FLAT_TOP_VIEWS ?= $(BUILD)/signoff/rtu
FLAT_TILE_VIEWS ?= $(BUILD)/signoff/rtu_tile

# flat_check(corner, top views, tile views, reports, clocks, check)
# The check is setup at the slow corner and hold at the fast one unless
# named.
define flat_check
	@mkdir -p $(4)
	@echo "== flat timing at the $(1) corner$(if $(6), for $(6))"
	@$(TOP_ENV) FLOW_HOME=$(FLOW_HOME) FLAT_CORNER=$(1) FLAT_CLOCKS=$(5) FLAT_CHECK=$(6) \
	  FLAT_TOP_VIEWS=$(2) FLAT_TILE_VIEWS=$(3) FLAT_REPORTS=$(4) \
	  sta -no_init -no_splash -threads $(NUM_CORES) -exit scripts/check_flat_timing.tcl \
	  > $(4).log 2>&1 && status=0 || status=$$?; \
	  grep -v '^Warning' $(4).log; exit $$status
endef

.PHONY: check-flat check-flat-slow check-flat-slow-hold check-flat-fast
check-flat: check-flat-slow check-flat-slow-hold check-flat-fast
check-flat-slow:
	$(call flat_check,slow,$(FLAT_TOP_VIEWS),$(FLAT_TILE_VIEWS),$(FLAT)/slow,propagated)
check-flat-slow-hold:
	$(call flat_check,slow,$(FLAT_TOP_VIEWS),$(FLAT_TILE_VIEWS),$(FLAT)/slow_hold,propagated,hold)
check-flat-fast:
	$(call flat_check,fast,$(FLAT_TOP_VIEWS),$(FLAT_TILE_VIEWS),$(FLAT)/fast,propagated)

# Routed levels against the floorplan targets, and the drop of each level
.PHONY: check-final check-ir-split
check-final: $(TILE)/final.odb $(TOP)/final.odb
	$(call flow_check,rtu_tile,scripts/check_floorplan.tcl,$(TILE)/final.odb,$(TILE_ENV))
	$(call flow_check,rtu,scripts/check_floorplan.tcl,$(TOP)/final.odb,$(TOP_ENV))
check-ir-split:
	$(PYTHON) scripts/check_ir_split.py $(BUILD)/signoff/rtu_tile/report.json $(BUILD)/signoff/rtu/report.json

# Flat timing of the placed levels, with estimated wires and ideal clocks
.PHONY: flat-placed flat-placed-slow flat-placed-fast
flat-placed: flat-placed-slow flat-placed-fast
$(FLAT)/placed/rtu_tile/layout/final.v: $(TILE)/7_detail_place.odb
	$(call openroad_stage,rtu_tile,placed_views,scripts/placed_views.tcl,$<,$(TILE_ENV))
$(FLAT)/placed/rtu/layout/final.v: $(TOP)/8_detail_place.odb
	$(call openroad_stage,rtu,placed_views,scripts/placed_views.tcl,$<,$(TOP_ENV))
FLAT_PLACED := $(FLAT)/placed/rtu_tile/layout/final.v $(FLAT)/placed/rtu/layout/final.v
flat-placed-slow: $(FLAT_PLACED)
	$(call flat_check,slow,$(FLAT)/placed/rtu,$(FLAT)/placed/rtu_tile,$(FLAT)/placed/slow,ideal)
flat-placed-fast: $(FLAT_PLACED)
	$(call flat_check,fast,$(FLAT)/placed/rtu,$(FLAT)/placed/rtu_tile,$(FLAT)/placed/fast,ideal)

# The project's checks on wrong inputs
.PHONY: test-flow-top test-flat test-ir-split
test-flow-top: $(TILE)/7_detail_place.odb $(TOP)/8_detail_place.odb
	tests/flow/test_check_floorplan.sh $^
test-flat:
	$(TOP_ENV) FLOW_HOME=$(FLOW_HOME) tests/flow/test_check_flat_timing.sh $(FLAT_TOP_VIEWS) $(FLAT_TILE_VIEWS)
test-ir-split:
	$(PYTHON) tests/flow/test_check_ir_split.py

# Scan chains of the final netlists, shifted in simulation
.PHONY: scan-flush test-scan-flush
scan-flush: $(TILE)/final.odb $(TOP)/final.odb
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) tests/scan/flush.py rtu_tile $(TILE)/final.v --out $(BUILD)/scan/rtu_tile
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) tests/scan/flush.py rtu $(TOP)/final.v $(TILE)/final.v --out $(BUILD)/scan/rtu

# The flush must fail on broken netlists
test-scan-flush: $(TILE)/final.odb $(TOP)/final.odb
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) tests/scan/test_flush.py $(TILE)/final.v $(TOP)/final.v --out $(BUILD)/scan/test

# Track use across the spine cuts and the middle channel
.PHONY: check-spine check-spine-global test-spine
check-spine: $(TOP)/final.odb
	$(call flow_check,rtu,scripts/spine_tracks.tcl,$<,)
check-spine-global: $(TOP)/10_global_route.odb
	$(call flow_check,rtu,scripts/spine_tracks.tcl,$<,)
test-spine: $(TOP)/10_global_route.odb $(TOP)/8_detail_place.odb
	tests/flow/test_spine_tracks.sh $^

# Tile scan inputs reach only scan paths (the top's false path on them)
.PHONY: check-scan-paths test-scan-paths
check-scan-paths: $(TILE)/final.odb
	@FLOW_INPUT=$< openroad -no_init -no_splash -threads 1 -exit scripts/check_scan_paths.tcl
test-scan-paths: $(TILE)/7_detail_place.odb
	tests/flow/test_check_scan_paths.sh $<

# Constraints and taps before routing, judged by sign-off
.PHONY: ci-early early-tile early-top
ci-early: early-tile early-top
early-tile: $(TILE)/7_detail_place.odb
	signoff run signoff/rtu_tile.toml -j $(NUM_CORES) --early $< --out $(BUILD)/signoff/rtu_tile.early
early-top: $(TOP)/1_synth.v tile-abstract
	signoff run signoff/rtu.toml -j $(NUM_CORES) -D tile_views=abstract --early $< --out $(BUILD)/signoff/rtu.early

# ---------------------------------------------------------------------------
# Sign-off
# Every level is rebuilt to GDS, judged whole by the signoff command, and
# then held to the targets that the command does not measure.

# Each level's run and each check goes ahead whatever the ones before gave,
# and the target fails if any of them failed.
.PHONY: signoff signoff-tile signoff-top signoff-checks
SIGNOFF_STEPS := signoff-tile signoff-top signoff-checks
signoff: $(TILE)/final.gds $(TOP)/final.gds $(TILE_ROUTED_VIEWS) $(TOP_ROUTED_VIEWS)
	@status=0; for step in $(SIGNOFF_STEPS); do \
	  $(MAKE) --no-print-directory $$step || { echo "FAILED: $$step"; status=1; }; \
	done; exit $$status

signoff-tile: $(TILE)/final.odb $(TILE)/final.gds $(TILE)/1_synth.v $(TILE_ROUTED_VIEWS)
	signoff run signoff/rtu_tile.toml -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/rtu_tile

signoff-top: $(TOP)/final.odb $(TOP)/final.gds $(TOP)/1_synth.v $(TILE)/final.gds $(TILE_ROUTED_VIEWS) check-power-sources
	signoff run signoff/rtu.toml -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/rtu

# The project's own checks
# They read both levels' sign-off folders, so they follow both runs.
SIGNOFF_CHECKS := check-final check-scan-paths scan-flush check-flat check-spine check-ir-split test-xcheck
signoff-checks:
	@status=0; for check in $(SIGNOFF_CHECKS); do \
	  echo "== $$check"; $(MAKE) --no-print-directory $$check || { echo "FAILED: $$check"; status=1; }; \
	done; exit $$status

# ---------------------------------------------------------------------------
# Continuous integration

SIGNOFF_CORES := 8

# The parts run side by side, each with its output kept together: the top's
# bench and mutants (about 14 minutes on 8 threads) beside the tile's (on
# 4) and the tile flow with the early checks (4 threads a stage). One
# after another they took about 28 minutes.
CI_PARTS := ci-signoff-top ci-signoff-tile test-model test-xcheck ci-tile-flow check-floorplan \
  test-flow test-scan-paths test-ir-split ci-early
CI_TILE_CORES := 4

.PHONY: ci ci-signoff ci-signoff-top ci-signoff-tile test-model
ci:
	$(MAKE) --no-print-directory -j 4 --output-sync=target $(CI_PARTS)

# Lock, design, bench, coverage and mutants of both levels
ci-signoff: ci-signoff-top ci-signoff-tile
ci-signoff-top:
	signoff run signoff/rtu.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/rtu.ci
ci-signoff-tile:
	signoff run signoff/rtu_tile.toml -j $(CI_TILE_CORES) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/rtu_tile.ci

# Four-state reset check of both levels
.PHONY: test-xcheck
test-xcheck:
	tests/xcheck/run.sh

# Reference model
test-model:
	$(PYTHON) tests/model/runner.py
include flow/handoff.mk

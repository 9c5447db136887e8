# Top flow stages, included by the root Makefile

TOP := build/eec_top
TOP_REPORTS := $(TOP)/reports
TOP_LOGS := $(TOP)/logs
TOP_RTL := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
# The flow times the functional mode only, so the test modes' files leave its stages alone.
TOP_SDC_FILES := flow/sdc/eec_top.func.sdc flow/sdc/eec_top.common.sdc flow/sdc/eec_top.func_ports.sdc

# Six threads on cores of their own
TOP_CPUS ?= 6-11
TOP_OPENROAD := taskset -c $(TOP_CPUS) openroad -no_init -exit -threads 6
TOP_OPENROAD_PYTHON := taskset -c $(TOP_CPUS) openroad -python -exit -threads 6

# Views of the tile, read and never built from here
TILE_LEF ?= $(TILE)/eec_tile.lef
TILE_FLOORPLAN_ODB ?= $(TILE)/2_floorplan.odb
TILE_PLACE_ODB ?= $(TILE)/4_place.odb
TILE_VIEW_SLOW := $(TILE)/eec_tile_SS.lib
TILE_BUDGET_LIB := $(TOP)/eec_tile_budget.lib

TILE_VIEW_FAST := $(TILE)/eec_tile_FF.lib
TILE_GDS ?= $(TILE)/6_final.gds

# Time the tiles by their slow view, or by their port budgets until the view exists
TILE_LIB_SLOW ?= $(if $(wildcard $(TILE_VIEW_SLOW)),$(TILE_VIEW_SLOW),$(TILE_BUDGET_LIB))

# Mean insertion delay of the tile's own tree at SS and FF, which the top's tree matches
TILE_CTS_LOG ?= $(TILE_LOGS)/5_cts.log
tile_insertion = $(shell sed -n 's/^cts: $(1) mean insertion delay \([0-9.]*\) ps$$/\1/p' $(TILE_CTS_LOG) 2>/dev/null | tail -n 1)
TILE_INSERTION_SLOW ?= $(call tile_insertion,slow)
TILE_INSERTION_FAST ?= $(call tile_insertion,fast)

# Time the tiles from the clock tree on by their views, or by port budgets moved by their insertion delay
TILE_TREE_LIB_SLOW ?= $(if $(wildcard $(TILE_VIEW_SLOW)),$(TILE_VIEW_SLOW),$(TOP)/eec_tile_budget_SS.lib)
TILE_TREE_LIB_FAST ?= $(if $(wildcard $(TILE_VIEW_FAST)),$(TILE_VIEW_FAST),$(TOP)/eec_tile_budget_FF.lib)

# Grid and placement settings
# The early IR on the floorplan grid gave 2.39% at an M7 pitch of 21.6 um and 1.49% at 10.8 um, against 2.08%,
# with the placed tile's estimate of 16.4 mW. The routed tile's workload power of 24.6 mW took 10.8 um to 2.25%,
# so the pitch is 5.4 um, which gave 1.78%.
TOP_M7_PITCH ?= 5.4
TOP_M7_WIDTH ?= 0.544
TOP_PLACE_DENSITY ?= 0.60

# Routing layers: signals up to M7, and M8 and M9 left to the grid
TOP_SIGNAL_LAYERS := M2-M7
TOP_CLOCK_LAYERS := M4-M7

export TOP_BUILD := $(TOP)
export TOP_REPORTS
export TOP_NETLIST := $(TOP)/1_synth.v
export TOP_FLOORPLAN_ODB := $(TOP)/2_floorplan.odb
export TOP_PDN_ODB := $(TOP)/3_pdn.odb
export TOP_PLACE_ODB := $(TOP)/4_place.odb
export TOP_SDC_FUNC := flow/sdc/eec_top.func.sdc
export TOP_SDC_FLOW := flow/sdc/eec_top.flow.sdc
export TOP_SDC_SHIFT := flow/sdc/eec_top.shift.sdc
export TILE_POWER_FILE := $(TOP_REPORTS)/tile_power_w.txt
export TOP_POWER_FILE := $(TOP_REPORTS)/top_power_w.txt
export TILE_LEF TILE_PLACE_ODB TILE_LIB_SLOW TILE_TREE_LIB_SLOW TILE_TREE_LIB_FAST TILE_INSERTION_SLOW TILE_INSERTION_FAST TOP_M7_PITCH TOP_M7_WIDTH TOP_PLACE_DENSITY TOP_SIGNAL_LAYERS TOP_CLOCK_LAYERS
export TILE_ODB := $(TILE_FLOORPLAN_ODB)

# Run a top stage into its log, showing the script's own progress lines
define top_stage
	@mkdir -p $(TOP_LOGS) $(TOP_REPORTS)
	@echo "== top $(1)"
	@set -o pipefail; $(2) 2>&1 | tee $(TOP_LOGS)/$(1).log | { grep --line-buffered -E '^[a-z_]+: |ERROR|^Error' || true; }
endef

# Run a repair round, again from its input while it stops on a pin without an access point
# hold.tcl then lists the pin's net in the round's access file, which the next attempt unroutes from the start;
# three attempts at most. Each round's rule deletes the access file first, so that a round run again on a new
# input does not unroute the nets that an attempt on an earlier input listed.
define top_round
	@mkdir -p $(TOP_LOGS) $(TOP_REPORTS)
	@echo "== top $(1)"
	@set -o pipefail; for attempt in 1 2 3; do \
	  $(2) 2>&1 | tee $(TOP_LOGS)/$(1).log | { grep --line-buffered -E '^[a-z_]+: |ERROR|^Error' || true; } && exit 0; \
	  grep -q 'stopped on a pin without an access point' $(TOP_LOGS)/$(1).log || exit 1; \
	  cp $(TOP_LOGS)/$(1).log $(TOP_LOGS)/$(1).attempt$$attempt.log; \
	done; exit 1
endef

# Fail when a view of the tile is missing
# The tile's files are read and never built from these rules, so that a top run leaves the tile's folder alone.
define need_tile
	@for view in $(1); do test -f $$view || { echo "top: tile view $$view missing"; exit 1; }; done
endef

.PHONY: synth-top floorplan-top pdn-top ir-top-early place-top check-top ci-top cts-top route-top hold-top finish-top \
  signoff-top clean-top

synth-top: $(TOP)/1_synth.v
floorplan-top: $(TOP)/2_floorplan.odb
pdn-top: $(TOP)/3_pdn.odb
ir-top-early: $(TOP_REPORTS)/ir_early_m7_$(TOP_M7_PITCH).txt
place-top: $(TOP)/4_place.odb

# Synthesis, the tile as a black box
$(TOP)/stamps/synth.md5: $(TOP_RTL) flow/top/synth.tcl $(wildcard flow/synth/*) $(COMMON) FORCE
	$(checksum)

$(TOP)/1_synth.v: $(TOP)/stamps/synth.md5
	$(call top_stage,1_synth,SYNTH_RTL="$(TOP_RTL)" SYNTH_PARAMS= SYNTH_PERIOD=888.8 SYNTH_NETLIST=$@.tmp \
	  SYNTH_REPORTS=$(TOP_REPORTS) taskset -c $(TOP_CPUS) yosys -c flow/top/synth.tcl)
	$(PYTHON) flow/synth/synth_stat.py $(TOP_REPORTS)/synth_stat.json $(TOP_REPORTS)/synth_stat.txt eec_top
	mv $@.tmp $@

# Die, tiles, rows, taps, pins and fences
# The tile's views enter the checksum by content alone.
$(TOP)/stamps/floorplan.md5: private SETTINGS = $(shell md5sum $(TILE_LEF) $(TILE_ODB) 2>&1)
$(TOP)/stamps/floorplan.md5: $(TOP)/1_synth.v flow/top/floorplan.py $(COMMON) FORCE
	$(call need_tile,$(TILE_LEF) $(TILE_ODB))
	$(checksum)

$(TOP)/2_floorplan.odb: $(TOP)/stamps/floorplan.md5
	$(call top_stage,2_floorplan,$(TOP_OPENROAD_PYTHON) flow/top/floorplan.py)

# Power grid and bump pads
$(TOP)/stamps/pdn.md5: private SETTINGS = TOP_M7_PITCH=$(TOP_M7_PITCH) TOP_M7_WIDTH=$(TOP_M7_WIDTH)
$(TOP)/stamps/pdn.md5: $(TOP)/2_floorplan.odb flow/top/pdn.tcl $(COMMON) FORCE
	$(checksum)

$(TOP)/3_pdn.odb: $(TOP)/stamps/pdn.md5
	$(call top_stage,3_pdn,$(TOP_OPENROAD) flow/top/pdn.tcl)

# Power estimates of the placed tile and of the top's own cells
$(TOP)/stamps/tile_power.md5: private SETTINGS = $(shell md5sum $(TILE_PLACE_ODB) 2>&1)
$(TOP)/stamps/tile_power.md5: flow/top/power_estimate.tcl flow/sdc/eec_tile.func.sdc $(COMMON) FORCE
	$(call need_tile,$(TILE_PLACE_ODB))
	$(checksum)

$(TILE_POWER_FILE): $(TOP)/stamps/tile_power.md5
	$(call top_stage,tile_power,POWER_DB=$(TILE_PLACE_ODB) POWER_SDC=flow/sdc/eec_tile.func.sdc \
	  POWER_REPORT=$(TOP_REPORTS)/tile_power.txt POWER_OUT=$@ $(TOP_OPENROAD) flow/top/power_estimate.tcl)

$(TOP_POWER_FILE): $(TOP)/3_pdn.odb flow/top/power_estimate.tcl $(TOP_SDC_FILES)
	$(call top_stage,top_power,POWER_DB=$< POWER_SDC=$(TOP_SDC_FUNC) \
	  POWER_REPORT=$(TOP_REPORTS)/top_power.txt POWER_OUT=$@ $(TOP_OPENROAD) flow/top/power_estimate.tcl)

# Early static IR from the pads, with the estimated tile and top power
$(TOP)/stamps/ir_early.md5: $(TOP)/3_pdn.odb $(TILE_POWER_FILE) $(TOP_POWER_FILE) flow/top/ir_early.tcl $(COMMON) FORCE
	$(checksum)

$(TOP_REPORTS)/ir_early_m7_$(TOP_M7_PITCH).txt: $(TOP)/stamps/ir_early.md5
	$(call top_stage,ir_early,TOP_IR_TAG=m7_$(TOP_M7_PITCH) $(TOP_OPENROAD) flow/top/ir_early.tcl)

# Tile view from the port budgets
$(TILE_BUDGET_LIB): flow/top/tile_budget_lib.py
	$(call need_tile,$(TILE_LEF))
	@mkdir -p $(@D)
	$(PYTHON) flow/top/tile_budget_lib.py $(TILE_LEF) $@

# Tile views from the port budgets with the tile's insertion delay at SS and FF
$(TOP)/eec_tile_budget_SS.lib $(TOP)/eec_tile_budget_FF.lib: $(TOP)/eec_tile_budget_%.lib: flow/top/tile_budget_lib.py \
    $(TILE_CTS_LOG)
	$(call need_tile,$(TILE_LEF))
	$(PYTHON) flow/top/tile_budget_lib.py $(TILE_LEF) $@ $(if $(filter SS,$*),$(TILE_INSERTION_SLOW),$(TILE_INSERTION_FAST))

# Global placement with the tiles fixed, and the stagger gates fixed beside their tiles
$(TOP)/stamps/global_place.md5: private SETTINGS = TOP_PLACE_DENSITY=$(TOP_PLACE_DENSITY) TOP_SIGNAL_LAYERS=$(TOP_SIGNAL_LAYERS) \
  TOP_CLOCK_LAYERS=$(TOP_CLOCK_LAYERS) $(shell md5sum $(TILE_LIB_SLOW) 2>&1)
$(TOP)/stamps/global_place.md5: $(TOP)/3_pdn.odb flow/top/global_place.tcl $(TOP_SDC_FILES) $(COMMON) \
    $(filter $(TILE_BUDGET_LIB),$(TILE_LIB_SLOW)) FORCE
	$(call need_tile,$(TILE_LIB_SLOW))
	$(checksum)

$(TOP)/4_1_global_place.odb: $(TOP)/stamps/global_place.md5
	$(call top_stage,4_1_global_place,$(TOP_OPENROAD) flow/top/global_place.tcl)

# Top scan chains by location
$(TOP)/stamps/scan.md5: $(TOP)/4_1_global_place.odb flow/top/scan_stitch.py FORCE
	$(checksum)

$(TOP)/4_2_scan.odb: $(TOP)/stamps/scan.md5
	$(call top_stage,4_2_scan,$(TOP_OPENROAD_PYTHON) flow/top/scan_stitch.py)

# Repair and legalization
$(TOP)/stamps/place.md5: private SETTINGS = $(shell md5sum $(TILE_LIB_SLOW) 2>&1)
$(TOP)/stamps/place.md5: $(TOP)/4_2_scan.odb flow/top/place.tcl flow/top/channels.tcl $(TOP_SDC_FILES) $(COMMON) FORCE
	$(checksum)

$(TOP)/4_place.odb: $(TOP)/stamps/place.md5
	$(call top_stage,4_place,$(TOP_OPENROAD) flow/top/place.tcl)

# Clock tree, the top's gate delayed to the tiles' insertion, then setup and hold repair on the built tree
cts-top: $(TOP)/5_cts.odb

# Hold margin of the repairs on the built tree, in ps
# The global-route stage repairs hold again at the same margin, and the rounds on the extracted wires at 8 ps.
# At 30 ps the tree stage of run top-route-11 needed 10,214 hold buffers, over its allowance of 40% of the
# instances, and at 15 ps 5,462.
TOP_CTS_HOLD_MARGIN ?= 15
TOP_CTS_HOLD_BUFFER_PERCENT ?= 60
export TOP_CTS_HOLD_MARGIN TOP_CTS_HOLD_BUFFER_PERCENT

$(TOP)/stamps/cts.md5: private SETTINGS = TOP_CTS_HOLD_MARGIN=$(TOP_CTS_HOLD_MARGIN) TOP_CTS_HOLD_BUFFER_PERCENT=$(TOP_CTS_HOLD_BUFFER_PERCENT) TILE_INSERTION=$(TILE_INSERTION_SLOW),$(TILE_INSERTION_FAST) \
  $(shell md5sum $(TILE_TREE_LIB_SLOW) $(TILE_TREE_LIB_FAST) 2>&1)
$(TOP)/stamps/cts.md5: $(TOP)/4_place.odb flow/top/cts.tcl flow/top/channels.tcl flow/sdc/eec_top.flow.sdc $(TOP_SDC_FILES) $(COMMON) \
    $(filter $(TOP)/eec_tile_budget_%,$(TILE_TREE_LIB_SLOW) $(TILE_TREE_LIB_FAST)) FORCE
	$(call need_tile,$(TILE_TREE_LIB_SLOW) $(TILE_TREE_LIB_FAST) $(TILE_CTS_LOG))
	@test -n "$(TILE_INSERTION_SLOW)" -a -n "$(TILE_INSERTION_FAST)" || \
	  { echo "top: no insertion delay of the tile in $(TILE_CTS_LOG)"; exit 1; }
	$(checksum)

$(TOP)/5_cts.odb: $(TOP)/stamps/cts.md5
	$(call top_stage,5_cts,$(TOP_OPENROAD) flow/top/cts.tcl)

# Setup and hold repair of the shift mode on the built tree, so that the route takes its new cells
$(TOP)/stamps/cts_shift.md5: private SETTINGS = TOP_CTS_HOLD_MARGIN=$(TOP_CTS_HOLD_MARGIN) $(shell md5sum $(TILE_TREE_LIB_SLOW) $(TILE_TREE_LIB_FAST) 2>&1)
$(TOP)/stamps/cts_shift.md5: $(TOP)/5_cts.odb flow/top/cts_shift.tcl flow/top/channels.tcl $(TOP_SDC_SHIFT) flow/sdc/eec_top.common.sdc \
    $(COMMON) FORCE
	$(checksum)

$(TOP)/5_0_shift.odb: $(TOP)/stamps/cts_shift.md5
	$(call top_stage,5_0_shift,$(TOP_OPENROAD) flow/top/cts_shift.tcl)

# Global route with repair on the routed guides
# The platform's 0.25 on every routing layer leaves room for the detailed router beside the straps.
TOP_LAYER_ADJUSTMENT ?= 0.25
export TOP_LAYER_ADJUSTMENT

$(TOP)/stamps/grt.md5: private SETTINGS = TOP_LAYER_ADJUSTMENT=$(TOP_LAYER_ADJUSTMENT) TOP_SIGNAL_LAYERS=$(TOP_SIGNAL_LAYERS) \
  $(shell md5sum $(TILE_TREE_LIB_SLOW) $(TILE_TREE_LIB_FAST) 2>&1)
$(TOP)/stamps/grt.md5: $(TOP)/5_0_shift.odb flow/top/global_route.tcl flow/top/channels.tcl flow/sdc/eec_top.flow.sdc $(TOP_SDC_FILES) $(COMMON) FORCE
	$(checksum)

$(TOP)/5_1_grt.odb: $(TOP)/stamps/grt.md5
	$(call top_stage,5_1_grt,$(TOP_OPENROAD) flow/top/global_route.tcl)

# Detailed route and antenna repair
# The router's first pass took 76 minutes on six threads in run top-route-3 and left 20,250 markers, and its
# second went no faster, so the stage runs on twelve cores and stops after pass TOP_DRT_END_ITER, counted from
# 0 as the router counts, writing the database with whatever markers are left, so that the GDS and sign-off
# exist; the route log counts them. In run top-route-4 two passes took the markers from 19,522 to 2,166 in
# 39.5 and 38.2 minutes; the later passes rework only the regions with markers, so six are given.
TOP_ROUTE_CPUS ?= 0-11
TOP_ROUTE_THREADS ?= 12
TOP_DRT_END_ITER ?= 5
export TOP_DRT_END_ITER
route-top: $(TOP)/5_2_route.odb

$(TOP)/stamps/route.md5: private SETTINGS = TOP_DRT_END_ITER=$(TOP_DRT_END_ITER) TOP_ROUTE_THREADS=$(TOP_ROUTE_THREADS)
$(TOP)/stamps/route.md5: $(TOP)/5_1_grt.odb flow/top/detail_route.tcl $(COMMON) FORCE
	$(checksum)

$(TOP)/5_2_route.odb: $(TOP)/stamps/route.md5
	$(call top_stage,5_2_route,taskset -c $(TOP_ROUTE_CPUS) openroad -no_init -exit -threads $(TOP_ROUTE_THREADS) \
	  flow/top/detail_route.tcl)

# Fill and extract the routed top, for the repair on its extracted wires
TOP_EXTRACT := $(TOP)/5_3_extract.odb $(TOP)/5_3_extract.def $(TOP)/5_3_extract.v \
  $(foreach corner,SS TT FF,$(TOP)/5_3_extract_$(corner).spef)

$(TOP)/stamps/extract.md5: private SETTINGS = $(shell md5sum $(TILE_TREE_LIB_SLOW) $(TILE_TREE_LIB_FAST) 2>&1)
$(TOP)/stamps/extract.md5: $(TOP)/5_2_route.odb flow/top/finish.tcl flow/sdc/eec_top.flow.sdc $(TOP_SDC_FILES) $(COMMON) FORCE
	$(checksum)

$(TOP_EXTRACT) &: $(TOP)/stamps/extract.md5
	$(call top_stage,5_3_extract,FINISH_INPUT=$(TOP)/5_2_route.odb FINISH_STEM=5_3_extract \
	  taskset -c $(TOP_ROUTE_CPUS) openroad -no_init -exit -threads $(TOP_ROUTE_THREADS) flow/top/finish.tcl)

# Setup and hold repair on the extracted wires, in the functional mode and then in shift, each round routing its
# changes
hold-top: $(TOP)/5_6_skew.odb

$(TOP)/stamps/hold.md5: private SETTINGS = TOP_DRT_END_ITER=$(TOP_DRT_END_ITER) TOP_ROUTE_THREADS=$(TOP_ROUTE_THREADS) \
  $(shell md5sum $(TILE_TREE_LIB_SLOW) $(TILE_TREE_LIB_FAST) 2>&1)
$(TOP)/stamps/hold.md5: $(TOP_EXTRACT) flow/top/hold.tcl flow/sdc/eec_top.flow.sdc $(TOP_SDC_FILES) $(COMMON) FORCE
	$(checksum)

$(TOP)/5_4_hold.odb: $(TOP)/stamps/hold.md5
	@rm -f $(TOP_REPORTS)/hold_func_access_nets.txt
	$(call top_round,5_4_hold,HOLD_MODE=func HOLD_INPUT=$(TOP)/5_3_extract.odb HOLD_SPEF=$(TOP)/5_3_extract HOLD_OUTPUT=$@ \
	  taskset -c $(TOP_ROUTE_CPUS) openroad -no_init -exit -threads $(TOP_ROUTE_THREADS) flow/top/hold.tcl)

# Fill and extract after each round, so that the next step times the nets which the round laid again on their wires
# Sign-off of top-route-12 without its shift round read 16 slew misses on nets that the functional round laid again,
# which the shift round could not see on the routed top's extraction. Their reports go to folders of their own.
TOP_EXTRACT_FUNC := $(TOP)/5_4_extract.odb $(TOP)/5_4_extract.def $(TOP)/5_4_extract.v \
  $(foreach corner,SS TT FF,$(TOP)/5_4_extract_$(corner).spef)

$(TOP)/stamps/extract_func.md5: private SETTINGS = $(shell md5sum $(TILE_TREE_LIB_SLOW) $(TILE_TREE_LIB_FAST) 2>&1)
$(TOP)/stamps/extract_func.md5: $(TOP)/5_4_hold.odb flow/top/finish.tcl flow/sdc/eec_top.flow.sdc $(TOP_SDC_FILES) $(COMMON) FORCE
	$(checksum)

$(TOP_EXTRACT_FUNC) &: $(TOP)/stamps/extract_func.md5
	@mkdir -p $(TOP_REPORTS)/5_4_extract
	$(call top_stage,5_4_extract,TOP_REPORTS=$(TOP_REPORTS)/5_4_extract FINISH_INPUT=$(TOP)/5_4_hold.odb FINISH_STEM=5_4_extract \
	  taskset -c $(TOP_ROUTE_CPUS) openroad -no_init -exit -threads $(TOP_ROUTE_THREADS) flow/top/finish.tcl)

# The shift round's route is the top's last, so it is given more passes to clear the markers left before it. In
# run top-route-12 the route's fifth and sixth passes took about two minutes each, on the regions with markers.
TOP_SHIFT_DRT_END_ITER ?= 20
$(TOP)/stamps/shift.md5: private SETTINGS = TOP_DRT_END_ITER=$(TOP_SHIFT_DRT_END_ITER) TOP_ROUTE_THREADS=$(TOP_ROUTE_THREADS)
$(TOP)/stamps/shift.md5: $(TOP_EXTRACT_FUNC) flow/top/hold.tcl $(TOP_SDC_SHIFT) flow/sdc/eec_top.common.sdc $(COMMON) FORCE
	$(checksum)

$(TOP)/5_5_shift.odb: $(TOP)/stamps/shift.md5
	@rm -f $(TOP_REPORTS)/hold_shift_access_nets.txt
	$(call top_round,5_5_shift,HOLD_MODE=shift HOLD_INPUT=$(TOP)/5_4_extract.odb HOLD_SPEF=$(TOP)/5_4_extract HOLD_OUTPUT=$@ \
	  TOP_DRT_END_ITER=$(TOP_SHIFT_DRT_END_ITER) \
	  taskset -c $(TOP_ROUTE_CPUS) openroad -no_init -exit -threads $(TOP_ROUTE_THREADS) flow/top/hold.tcl)

TOP_EXTRACT_SHIFT := $(TOP)/5_5_extract.odb $(TOP)/5_5_extract.def $(TOP)/5_5_extract.v \
  $(foreach corner,SS TT FF,$(TOP)/5_5_extract_$(corner).spef)

$(TOP)/stamps/extract_shift.md5: private SETTINGS = $(shell md5sum $(TILE_TREE_LIB_SLOW) $(TILE_TREE_LIB_FAST) 2>&1)
$(TOP)/stamps/extract_shift.md5: $(TOP)/5_5_shift.odb flow/top/finish.tcl flow/sdc/eec_top.flow.sdc $(TOP_SDC_FILES) $(COMMON) FORCE
	$(checksum)

$(TOP_EXTRACT_SHIFT) &: $(TOP)/stamps/extract_shift.md5
	@mkdir -p $(TOP_REPORTS)/5_5_extract
	$(call top_stage,5_5_extract,TOP_REPORTS=$(TOP_REPORTS)/5_5_extract FINISH_INPUT=$(TOP)/5_5_shift.odb FINISH_STEM=5_5_extract \
	  taskset -c $(TOP_ROUTE_CPUS) openroad -no_init -exit -threads $(TOP_ROUTE_THREADS) flow/top/finish.tcl)

# Port-register skew by the clock buffers' threshold voltage, which needs no new routing, then Vt swaps on the
# paths short of setup or hold. Input paths get TOP_FLAT_INPUT_OFFSET ps more setup slack at SS, the distance
# from the flow's reference register to flat timing's on run top-route-14 (522.8 and 575.7 ps, skew.tcl).
TOP_FLAT_INPUT_OFFSET ?= 53
export TOP_FLAT_INPUT_OFFSET
$(TOP)/stamps/skew.md5: private SETTINGS = TOP_FLAT_INPUT_OFFSET=$(TOP_FLAT_INPUT_OFFSET) \
  $(shell md5sum $(TILE_TREE_LIB_SLOW) $(TILE_TREE_LIB_FAST) 2>&1)
$(TOP)/stamps/skew.md5: $(TOP_EXTRACT_SHIFT) flow/top/skew.tcl flow/sdc/eec_top.flow.sdc $(TOP_SDC_FILES) $(COMMON) FORCE
	$(checksum)

$(TOP)/5_6_skew.odb: $(TOP)/stamps/skew.md5
	$(call top_stage,5_6_skew,SKEW_INPUT=$(TOP)/5_5_extract.odb SKEW_SPEF=$(TOP)/5_5_extract SKEW_OUTPUT=$@ \
	  taskset -c $(TOP_ROUTE_CPUS) openroad -no_init -exit -threads $(TOP_ROUTE_THREADS) flow/top/skew.tcl)

# Fill, final database, netlist and parasitics, then the GDS with the kit's cells and the tile's layout
TOP_FINAL := $(TOP)/6_final.odb $(TOP)/6_final.def $(TOP)/6_final.v \
  $(foreach corner,SS TT FF,$(TOP)/6_final_$(corner).spef)

finish-top: $(TOP)/6_final.gds

$(TOP)/stamps/finish.md5: private SETTINGS = $(shell md5sum $(TILE_TREE_LIB_SLOW) $(TILE_TREE_LIB_FAST) 2>&1)
$(TOP)/stamps/finish.md5: $(TOP)/5_6_skew.odb flow/top/finish.tcl flow/sdc/eec_top.flow.sdc $(TOP_SDC_FILES) $(COMMON) FORCE
	$(checksum)

$(TOP_FINAL) &: $(TOP)/stamps/finish.md5
	$(call top_stage,6_finish,FINISH_INPUT=$(TOP)/5_6_skew.odb FINISH_STEM=6_final \
	  taskset -c $(TOP_ROUTE_CPUS) openroad -no_init -exit -threads $(TOP_ROUTE_THREADS) flow/top/finish.tcl)

$(TOP)/6_final.gds: $(TOP)/6_final.def flow/top/stream.py $(wildcard $(TILE_GDS))
	$(call need_tile,$(TILE_GDS))
	$(call top_stage,6_stream,klayout -b -r flow/top/stream.py -rd in_def=$< -rd tile_lef=$(TOP)/eec_tile.top.lef \
	  -rd tile_gds=$(TILE_GDS) -rd out_gds=$(@:.gds=.tmp.gds))
	mv $(@:.gds=.tmp.gds) $@

# Full sign-off of the routed top on the routed tile's views, with the functional and the shift workload
# Each variant takes the tiles' power from the tile's own run of the same workload. Both go side by side and
# finish before the result is given, so each leaves its report. SIGNOFF_FLAGS=--record writes their figures
# to runs/signoff.csv. SIGNOFF_TOP_CORES gives each variant its cores: the drc check is most of the run (2 h 48 min
# of run top-route-12's at 3).
SIGNOFF_TOP_CORES ?= 3
signoff-top: $(TOP)/6_final.odb $(TOP)/6_final.gds
	$(call need_tile,build/so_tile_full/report.json build/so_tile_full_shift/report.json)
	@signoff run signoff/eec_top.toml -j $(SIGNOFF_TOP_CORES) $(SIGNOFF_FLAGS) --out build/so_top_full > build/so_top_full.log 2>&1 & func=$$!; \
	signoff run signoff/eec_top.toml -j $(SIGNOFF_TOP_CORES) -D activity=shift -D tile_run=so_tile_full_shift $(SIGNOFF_FLAGS) --out build/so_top_full_shift \
	  > build/so_top_full_shift.log 2>&1 & shift=$$!; \
	status=0; wait $$func || status=1; wait $$shift || status=1; \
	tail -n 40 build/so_top_full.log build/so_top_full_shift.log; exit $$status

# Floorplan targets on the placed top
check-top: $(TOP)/4_place.odb
	$(call top_stage,check_top_floorplan,$(TOP_OPENROAD_PYTHON) flow/checks/check_top_floorplan.py $<)

# CI: the tile's abstract from its placement, the placed top against its floorplan, then sign-off's early checks
ci-top: $(TILE_LEF) check-top
	$(MAKE) --no-print-directory capture-enable CAPTURE_DB=$(TOP)/4_place.odb
	signoff run signoff/eec_top.toml --early $(TOP)/4_place.odb --out $(TOP)/signoff_early

CI_TARGETS += ci-top

clean-top:
	rm -rf $(TOP)/stamps $(TOP)/*.odb $(TOP)/*.v $(TOP)/*.def $(TOP)/*.spef $(TOP)/*.gds $(TOP)/*.lef $(TOP_REPORTS) $(TOP_LOGS)

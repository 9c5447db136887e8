# Tile flow stages, included by the root Makefile

TILE := build/eec_tile
TILE_REPORTS := $(TILE)/reports
TILE_LOGS := $(TILE)/logs
TILE_PARAMS :=
TILE_UNITS := eec_tile eec_clock_gate eec_whiten eec_dfe eec_error eec_match eec_select
TILE_RTL := $(addprefix rtl/,$(addsuffix .sv,$(TILE_UNITS)))

export TILE_BUILD := $(TILE)
export TILE_SDC := flow/sdc/eec_tile.flow.sdc
TILE_SDC_FILES := $(TILE_SDC) flow/sdc/eec_tile.ports.sdc flow/sdc/eec_tile.drive.sdc

# Run a stage into its log, showing the script's own progress lines
define run_stage
	@mkdir -p $(TILE_LOGS) $(TILE_REPORTS)
	@echo "== $(1)"
	@set -o pipefail; $(2) 2>&1 | tee $(TILE_LOGS)/$(1).log | { grep --line-buffered -E '^[a-z_]+: |ERROR|^Error' || true; }
endef

.PHONY: synth-tile floorplan-tile place-tile check-tile ci-tile lef-tile views-tile cts-tile route-tile \
  eco-tile finish-tile signoff-tile clean-tile

synth-tile: $(TILE)/1_synth.v
floorplan-tile: $(TILE)/3_pdn.odb
place-tile: $(TILE)/4_place.odb

# Synthesis
$(TILE)/stamps/synth.md5: $(TILE_RTL) $(wildcard flow/synth/*) flow/common/platform.tcl FORCE
	$(checksum)

$(TILE)/1_synth.v: $(TILE)/stamps/synth.md5
	$(call run_stage,1_synth,SYNTH_TOP=eec_tile SYNTH_RTL="$(TILE_RTL)" SYNTH_PARAMS="$(TILE_PARAMS)" \
	  SYNTH_BLACKBOXES= SYNTH_FLATTEN=0 SYNTH_PERIOD=888.8 SYNTH_NETLIST=$@.tmp SYNTH_REPORTS=$(TILE_REPORTS) \
	  yosys -c flow/synth/synth.tcl)
	$(PYTHON) flow/synth/synth_stat.py $(TILE_REPORTS)/synth_stat.json $(TILE_REPORTS)/synth_stat.txt eec_tile
	mv $@.tmp $@

# Floorplan with scan swap, rows, taps and pins
$(TILE)/stamps/floorplan.md5: $(TILE)/1_synth.v flow/tile/floorplan.py flow/tile/pins.py flow/tile/scan_swap.py \
    $(COMMON) FORCE
	$(checksum)

$(TILE)/2_floorplan.odb: $(TILE)/stamps/floorplan.md5
	$(call run_stage,2_floorplan,$(OPENROAD_PYTHON) flow/tile/floorplan.py)

# Power grid
$(TILE)/stamps/pdn.md5: $(TILE)/2_floorplan.odb flow/tile/pdn.tcl $(COMMON) FORCE
	$(checksum)

$(TILE)/3_pdn.odb: $(TILE)/stamps/pdn.md5
	$(call run_stage,3_pdn,$(OPENROAD) flow/tile/pdn.tcl)

# Global placement
# The target density sits a few points above the placed utilization, so cells stay near their pins.
export PLACE_DENSITY := 0.62

$(TILE)/stamps/global_place.md5: private SETTINGS = PLACE_DENSITY=$(PLACE_DENSITY)
$(TILE)/stamps/global_place.md5: $(TILE)/3_pdn.odb flow/tile/global_place.tcl $(TILE_SDC_FILES) $(COMMON) FORCE
	$(checksum)

$(TILE)/4_1_global_place.odb: $(TILE)/stamps/global_place.md5
	$(call run_stage,4_1_global_place,$(OPENROAD) flow/tile/global_place.tcl)

# Scan chains by location
$(TILE)/stamps/scan.md5: $(TILE)/4_1_global_place.odb flow/tile/scan_stitch.py FORCE
	$(checksum)

$(TILE)/4_2_scan.odb: $(TILE)/stamps/scan.md5
	$(call run_stage,4_2_scan,$(OPENROAD_PYTHON) flow/tile/scan_stitch.py)

# Repair and detailed placement
$(TILE)/stamps/place.md5: $(TILE)/4_2_scan.odb flow/tile/place.tcl $(TILE_SDC_FILES) $(COMMON) FORCE
	$(checksum)

$(TILE)/4_place.odb: $(TILE)/stamps/place.md5
	$(call run_stage,4_place,$(OPENROAD) flow/tile/place.tcl)

# Abstract view from the latest database
# The top's floorplan needs it from the floorplan on, and it follows each later stage.
TILE_ABSTRACT_SOURCE := $(lastword $(wildcard $(TILE)/3_pdn.odb $(TILE)/4_place.odb $(TILE)/6_final.odb))

lef-tile: $(TILE)/eec_tile.lef

$(TILE)/eec_tile.lef: $(TILE)/3_pdn.odb $(TILE_ABSTRACT_SOURCE) flow/tile/abstract.py
	$(call run_stage,abstract,$(OPENROAD_PYTHON) flow/tile/abstract.py $(lastword $(filter %.odb,$^)) $@)

# Timing views of the routed tile, one session a corner
TILE_VIEWS := $(foreach corner,SS TT FF,$(TILE)/eec_tile_$(corner).lib)

views-tile: $(TILE)/eec_tile.lef $(TILE_VIEWS) $(TILE)/6_final.gds

$(TILE_VIEWS): $(TILE)/eec_tile_%.lib: $(TILE)/6_final.odb $(TILE)/6_final_%.spef flow/tile/timing_model.tcl \
    flow/sdc/eec_tile.views.sdc flow/sdc/eec_tile.ports.sdc $(COMMON)
	$(call run_stage,views_$*,VIEW_CORNER=$* VIEW_DB=$< VIEW_SPEF=$(word 2,$^) VIEW_LIB=$@ \
	  $(OPENROAD) flow/tile/timing_model.tcl)

# Full sign-off of the routed tile, with the functional and the shift workload
# The two runs go side by side and both finish before the result is given, so each leaves its report.
# SIGNOFF_FLAGS=--record writes their figures to runs/signoff.csv. SIGNOFF_TILE_CORES and SIGNOFF_TILE_SHIFT_CORES
# give each variant its cores.
SIGNOFF_TILE_CORES ?= 3
SIGNOFF_TILE_SHIFT_CORES ?= 2
signoff-tile: $(TILE)/6_final.odb $(TILE)/6_final.gds
	@signoff run signoff/eec_tile.toml -j $(SIGNOFF_TILE_CORES) $(SIGNOFF_FLAGS) --out build/so_tile_full > build/so_tile_full.log 2>&1 & \
	  func=$$!; \
	signoff run signoff/eec_tile.toml -j $(SIGNOFF_TILE_SHIFT_CORES) -D activity=shift $(SIGNOFF_FLAGS) --out build/so_tile_full_shift > build/so_tile_full_shift.log 2>&1 & \
	  shift=$$!; \
	status=0; wait $$func || status=1; wait $$shift || status=1; \
	tail -n 40 build/so_tile_full.log build/so_tile_full_shift.log; exit $$status

# Floorplan and scan targets
check-tile: $(TILE)/4_place.odb
	$(call run_stage,check_tile_floorplan,$(OPENROAD_PYTHON) flow/checks/check_tile_floorplan.py $<)

# CI: placement, constraints and supplies, then sign-off's early checks on the placed tile
# STA-0349 to STA-0366 name SDC objects that match nothing, and STA-0471 to STA-0473 empty exception lists.
# Shift is left to sign-off, because OpenSTA passes no clock through a gate whose test enable is held at 1.
TILE_CI_MODES := func capture flow

ci-tile: $(TILE)/4_place.odb check-tile
	@for mode in $(TILE_CI_MODES); do \
	  CI_MODE=$$mode $(OPENROAD) flow/tile/ci_check.tcl > $(TILE_LOGS)/ci_check_$$mode.log 2>&1; status=$$?; \
	  grep -E '^ci_check: ' $(TILE_LOGS)/ci_check_$$mode.log; \
	  [ $$status -eq 0 ] || exit 1; \
	  ! grep -E 'STA-0(349|35[0-9]|36[0-9]|47[0-9])' $(TILE_LOGS)/ci_check_$$mode.log || \
	    { echo "ci_check: FAIL a constraint of $$mode matches nothing"; exit 1; }; \
	done
	signoff run signoff/eec_tile.toml --early $(TILE)/4_place.odb --out $(TILE)/signoff_early

# Clock tree, then setup and hold repair on the built tree
cts-tile: $(TILE)/5_cts.odb

$(TILE)/stamps/cts.md5: $(TILE)/4_place.odb flow/tile/cts.tcl $(TILE_SDC_FILES) $(COMMON) FORCE
	$(checksum)

$(TILE)/5_cts.odb: $(TILE)/stamps/cts.md5
	$(call run_stage,5_cts,$(OPENROAD) flow/tile/cts.tcl)

# Global route with repair on the routed guides
# The platform's 0.25 on every routing layer leaves room for the detailed router around the M5 and M6 straps.
export TILE_LAYER_ADJUSTMENT := 0.25

$(TILE)/stamps/grt.md5: private SETTINGS = TILE_LAYER_ADJUSTMENT=$(TILE_LAYER_ADJUSTMENT)
$(TILE)/stamps/grt.md5: $(TILE)/5_cts.odb flow/tile/global_route.tcl $(TILE_SDC_FILES) $(COMMON) FORCE
	$(checksum)

$(TILE)/5_1_grt.odb: $(TILE)/stamps/grt.md5
	$(call run_stage,5_1_grt,$(OPENROAD) flow/tile/global_route.tcl)

# Detailed route and antenna repair
route-tile: $(TILE)/5_2_route.odb

# The route runs on twelve threads, the other stages on six.
export TILE_ROUTE_THREADS := 12

$(TILE)/stamps/route.md5: private SETTINGS = TILE_ROUTE_THREADS=$(TILE_ROUTE_THREADS)
$(TILE)/stamps/route.md5: $(TILE)/5_1_grt.odb flow/tile/detail_route.tcl $(COMMON) FORCE
	$(checksum)

$(TILE)/5_2_route.odb: $(TILE)/stamps/route.md5
	$(call run_stage,5_2_route,$(OPENROAD) flow/tile/detail_route.tcl)

# Hold ECO on the routed tile
eco-tile: $(TILE)/5_3_eco.odb

$(TILE)/stamps/eco.md5: $(TILE)/5_2_route.odb flow/tile/eco.tcl $(TILE_SDC_FILES) $(COMMON) FORCE
	$(checksum)

$(TILE)/5_3_eco.odb: $(TILE)/stamps/eco.md5
	$(call run_stage,5_3_eco,$(OPENROAD) flow/tile/eco.tcl)

# Fill and extract the ECO's database, for a second hold repair on the extracted wires
TILE_EXTRACT := $(TILE)/5_4_extract.odb $(TILE)/5_4_extract.def $(TILE)/5_4_extract.v \
  $(foreach corner,SS TT FF,$(TILE)/5_4_extract_$(corner).spef)

$(TILE)/stamps/extract.md5: $(TILE)/5_3_eco.odb flow/tile/finish.tcl $(TILE_SDC_FILES) $(COMMON) FORCE
	$(checksum)

$(TILE_EXTRACT) &: $(TILE)/stamps/extract.md5
	$(call run_stage,5_4_extract,FINISH_INPUT=$(TILE)/5_3_eco.odb FINISH_STEM=5_4_extract $(OPENROAD) flow/tile/finish.tcl)

$(TILE)/stamps/hold.md5: $(TILE)/5_4_extract.odb flow/tile/hold.tcl $(TILE_SDC_FILES) $(COMMON) FORCE
	$(checksum)

$(TILE)/5_5_hold.odb: $(TILE)/stamps/hold.md5
	$(call run_stage,5_5_hold,$(OPENROAD) flow/tile/hold.tcl)

# Fill, final database, netlist and parasitics, then the GDS with the kit's cells
TILE_FINAL := $(TILE)/6_final.odb $(TILE)/6_final.def $(TILE)/6_final.v \
  $(foreach corner,SS TT FF,$(TILE)/6_final_$(corner).spef)

finish-tile: $(TILE)/6_final.gds

$(TILE)/stamps/finish.md5: $(TILE)/5_5_hold.odb flow/tile/finish.tcl $(TILE_SDC_FILES) $(COMMON) FORCE
	$(checksum)

$(TILE_FINAL) &: $(TILE)/stamps/finish.md5
	$(call run_stage,6_finish,FINISH_INPUT=$(TILE)/5_5_hold.odb FINISH_STEM=6_final $(OPENROAD) flow/tile/finish.tcl)

$(TILE)/6_final.gds: $(TILE)/6_final.def flow/tile/stream.py
	$(call run_stage,6_stream,klayout -b -r flow/tile/stream.py -rd in_def=$< -rd out_gds=$(@:.gds=.tmp.gds))
	mv $(@:.gds=.tmp.gds) $@

clean-tile:
	rm -rf $(TILE)/stamps $(TILE)/*.odb $(TILE)/*.v $(TILE)/*.def $(TILE)/*.spef $(TILE)/*.gds $(TILE)/*.lef $(TILE)/*.lib $(TILE_REPORTS) $(TILE_LOGS)


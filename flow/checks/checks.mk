# Own checks, included by the root Makefile

CHECKS := build/checks
CHECKS_CPUS ?= 13-14
CHECKS_JOBS ?= 2
CHECKS_RUN := taskset -c $(CHECKS_CPUS)

.PHONY: reset-sim flat-sta check-targets capture-enable

# ---------------------------------------------------------------- four-state reset simulation

# Each run starts from X and is named by its plusargs, with commas between them
RESET_SIM := $(CHECKS)/reset_sim
RESET_SIM_RTL ?= $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
RESET_SIM_RUNS ?= order=both order=core order=apb order=both,core_cycles=20,apb_cycles=4

reset-sim:
	@rm -rf $(RESET_SIM) && mkdir -p $(RESET_SIM)
	@echo "reset-sim: compiling $(words $(RESET_SIM_RTL)) RTL files with the testbench"
	@set -o pipefail; iverilog -g2012 -o $(RESET_SIM)/eec_reset_tb.vvp -s eec_reset_tb tb/reset/asap7_cells.v \
	  $(RESET_SIM_RTL) tb/reset/eec_reset_tb.sv 2>&1 | { grep -v 'sorry: constant selects' || true; } \
	  || { echo "reset-sim: FAIL the testbench did not compile"; exit 1; }
	@echo "reset-sim: $(words $(RESET_SIM_RUNS)) runs, $(CHECKS_JOBS) at a time"
	@printf '%s\n' $(RESET_SIM_RUNS) | xargs -P $(CHECKS_JOBS) -I{} sh -c \
	  'cd $(RESET_SIM) && $(CHECKS_RUN) vvp -n eec_reset_tb.vvp +$$(echo {} | sed "s/,/ +/g") > {}.log 2>&1; \
	   grep "^reset-sim: " {}.log | sed "s/^reset-sim: /reset-sim: [{}] /"'
	@failed=""; \
	for run in $(RESET_SIM_RUNS); do \
	  log=$(RESET_SIM)/$$run.log; \
	  if grep -q "FAIL" $$log || ! tail -n 3 $$log | grep -q "^reset-sim: [a-z]* PASS$$"; then failed="$$failed $$run"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "reset-sim: FAIL in$$failed (logs in $(RESET_SIM))"; exit 1; fi; \
	echo "reset-sim: PASS"

# ---------------------------------------------------------------- flat timing

# The routed netlists and parasitics of both levels, one sta session a mode and corner
FLAT ?= $(CHECKS)/flat
FLAT_TOP_NETLIST ?= $(TOP)/6_final.v
FLAT_TILE_NETLIST ?= $(TILE)/6_final.v
FLAT_TOP_SPEF_SS ?= $(TOP)/6_final_SS.spef
FLAT_TOP_SPEF_FF ?= $(TOP)/6_final_FF.spef
FLAT_TILE_SPEF_SS ?= $(TILE)/6_final_SS.spef
FLAT_TILE_SPEF_FF ?= $(TILE)/6_final_FF.spef
FLAT_UNANNOTATED_LIMIT ?= 0
FLAT_MODES := func shift capture
FLAT_CORNERS := SS FF
FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT)/$(mode)_$(corner)/figures.txt))
FLAT_SEQ_LIBERTY := $(foreach corner,$(FLAT_CORNERS),$(foreach vt,LVT RVT SLVT,\
  $(FLAT)/liberty/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

$(FLAT_SEQ_LIBERTY): $(FLAT)/liberty/%: flow/checks/mend_icg_liberty.py
	@$(PYTHON) flow/checks/mend_icg_liberty.py $(FLOW_HOME)/platforms/asap7/lib/NLDM/$* $@ | sed 's/^/flat-sta: /'

# A session that misses leaves its figures and log, and the summary judges all six
$(FLAT_SESSIONS): $(FLAT)/%/figures.txt: $(FLAT_SEQ_LIBERTY) FORCE
	@rm -rf $(@D) && mkdir -p $(@D)
	@mode=$$(echo $* | cut -d_ -f1); corner=$$(echo $* | cut -d_ -f2); \
	top_spef=$$([ $$corner = SS ] && echo "$(FLAT_TOP_SPEF_SS)" || echo "$(FLAT_TOP_SPEF_FF)"); \
	tile_spef=$$([ $$corner = SS ] && echo "$(FLAT_TILE_SPEF_SS)" || echo "$(FLAT_TILE_SPEF_FF)"); \
	if [ -n "$$top_spef" ] && [ -f "$$top_spef" ] && [ -f "$$tile_spef" ]; then \
	  $(CHECKS_RUN) $(PYTHON) flow/checks/join_spef.py $$top_spef $$tile_spef $(@D)/boundary.spef 2>&1 | \
	    sed "s/^join_spef: /flat-sta: $$mode $$corner /"; \
	fi; \
	FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_REPORTS=$(@D) FLAT_LIBERTY=$(FLAT)/liberty \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) \
	FLAT_TOP_SPEF=$$top_spef FLAT_TILE_SPEF=$$tile_spef FLAT_BOUNDARY_SPEF=$(@D)/boundary.spef \
	FLAT_UNANNOTATED_LIMIT=$(FLAT_UNANNOTATED_LIMIT) \
	$(CHECKS_RUN) sta -no_init -exit flow/checks/flat_sta.tcl > $(@D)/flat_sta.log 2>&1; \
	echo "exit $$?" > $(@D)/status.txt; \
	grep -E '^flat-sta: ' $(@D)/flat_sta.log || echo "flat-sta: $$mode $$corner FAIL printed nothing (see $(@D)/flat_sta.log)"

flat-sta:
	@echo "flat-sta: top $(FLAT_TOP_NETLIST), tile $(FLAT_TILE_NETLIST) in 8 instances"
	@$(MAKE) --no-print-directory -j $(CHECKS_JOBS) -k $(FLAT_SESSIONS)
	@$(PYTHON) flow/checks/flat_summary.py $(FLAT) $(FLAT_MODES) -- $(FLAT_CORNERS)

# Netlist and estimated parasitics of a placed database, to time the hierarchy before a level is routed
# For example: make flat-estimate ESTIMATE_DB=build/eec_top/5_cts.odb, then pass the two files to flat-sta.
ESTIMATE_DB ?= $(TOP)/4_place.odb
ESTIMATE_OUT := $(FLAT)/estimate/$(notdir $(patsubst %/,%,$(dir $(ESTIMATE_DB))))_$(basename $(notdir $(ESTIMATE_DB)))

.PHONY: flat-estimate
flat-estimate:
	@mkdir -p $(dir $(ESTIMATE_OUT))
	@test -f $(ESTIMATE_DB) || { echo "flat-estimate: FAIL $(ESTIMATE_DB) missing"; exit 1; }
	@set -o pipefail; ESTIMATE_DB=$(ESTIMATE_DB) ESTIMATE_OUT=$(ESTIMATE_OUT) \
	  $(CHECKS_RUN) openroad -no_init -exit -threads 1 flow/checks/estimate_parasitics.tcl 2>&1 | \
	  tee $(ESTIMATE_OUT).log | grep -E '^flat-estimate: '

# ---------------------------------------------------------------- targets that sign-off does not measure

# Latency and window on the synthesized tile, and the rest on the routed and stitched databases
TARGETS := $(CHECKS)/targets
TARGETS_DEPTH_NETLIST ?= $(TILE)/1_synth.v
TARGETS_TILE_DB ?= $(TILE)/6_final.odb
TARGETS_TOP_DB ?= $(TOP)/6_final.odb

check-targets:
	@rm -rf $(TARGETS) && mkdir -p $(TARGETS)
	@echo "check-targets: depth of $(TARGETS_DEPTH_NETLIST)"
	@$(CHECKS_RUN) openroad -python -exit -threads 1 flow/checks/check_tile_depth.py $(TARGETS_DEPTH_NETLIST) \
	  > $(TARGETS)/depth.log 2>&1; grep -E '^depth: ' $(TARGETS)/depth.log | sed 's/^/check-targets: /' || true
	@set -o pipefail; $(CHECKS_RUN) openroad -python -exit -threads 1 flow/checks/check_targets.py \
	  --depth-log $(TARGETS)/depth.log --tile-db $(TARGETS_TILE_DB) --top-db $(TARGETS_TOP_DB) 2>&1 | \
	  tee $(TARGETS)/targets.log | grep -E '^check-targets: ' || \
	  { grep -q '^check-targets: FAIL' $(TARGETS)/targets.log || echo "check-targets: FAIL the script stopped (see $(TARGETS)/targets.log)"; exit 1; }

# ---------------------------------------------------------------- scan enable in capture

# The capture mode's false path into SI, checked against case analysis on the top's database
CAPTURE_DB ?= $(TOP)/6_final.odb
CAPTURE_SDC ?= flow/sdc/eec_top.capture.sdc

capture-enable:
	@test -f $(CAPTURE_DB) || { echo "capture-enable: FAIL $(CAPTURE_DB) missing"; exit 1; }
	@mkdir -p $(CHECKS)
	@set -o pipefail; CAPTURE_DB=$(CAPTURE_DB) CAPTURE_SDC=$(CAPTURE_SDC) \
	  $(CHECKS_RUN) openroad -no_init -exit -threads 1 flow/checks/capture_enable.tcl 2>&1 | \
	  tee $(CHECKS)/capture_enable.log | grep -E '^capture-enable: ' || \
	  { grep -q '^capture-enable: FAIL' $(CHECKS)/capture_enable.log || echo "capture-enable: FAIL the script stopped (see $(CHECKS)/capture_enable.log)"; exit 1; }

# Scan shift simulation of the final netlists, included by the root Makefile

SCAN := build/scan_sim
SCAN_TILE_NETLIST ?= build/eec_tile/6_final.v
SCAN_TOP_NETLIST ?= build/eec_top/6_final.v
SCAN_CPUS ?= 12-13
SCAN_SEED ?= 1
SCAN_RUN := taskset -c $(SCAN_CPUS)

# Cell models come from the typical Liberty of every Vt flavour
SCAN_LIBERTY := $(foreach vt,LVT RVT SLVT,\
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)_TT_nldm_2*.lib*))

# Run from every state at zero, at one and at random, and require the same captured data from each
# Verilator has no X, so a value that neither the scan load nor the reset sets shows as a difference between starts.
SCAN_STARTS := zeros:+verilator+rand+reset+0 ones:+verilator+rand+reset+1 \
  random:+verilator+rand+reset+2,+verilator+seed+$(SCAN_SEED)
SCAN_VERILATOR := verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --x-initial unique \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0"

.PHONY: scan-sim

# Models, chain table, compile and runs, each step failing the target on its own
scan-sim:
	@for netlist in $(SCAN_TILE_NETLIST) $(SCAN_TOP_NETLIST); do \
	  test -f $$netlist || { echo "scan_sim: FAIL, netlist $$netlist missing"; exit 1; }; done
	@test -n "$(SCAN_LIBERTY)" || { echo "scan_sim: FAIL, no Liberty under $(FLOW_HOME)"; exit 1; }
	@rm -rf $(SCAN)/obj $(SCAN)/*.log
	@mkdir -p $(SCAN)
	@date +%s > $(SCAN)/started
	@echo "scan_sim: tile $(SCAN_TILE_NETLIST), top $(SCAN_TOP_NETLIST)"
	@set -o pipefail; $(SCAN_RUN) $(PYTHON) flow/scan/scan_models.py $(SCAN)/cells.v $(SCAN)/cells.json \
	  $(SCAN_TILE_NETLIST):$(SCAN)/eec_tile.v $(SCAN_TOP_NETLIST):$(SCAN)/eec_top.v -- $(SCAN_LIBERTY) 2>&1 | \
	  tee $(SCAN)/models.log
	@$(SCAN_RUN) yosys -q -l $(SCAN)/netlist.log -p "read_verilog -lib $(SCAN)/cells.v; \
	  read_verilog $(SCAN)/eec_tile.v $(SCAN)/eec_top.v; hierarchy -check -top eec_top; \
	  write_json $(SCAN)/netlist.json" || { echo "scan_sim: FAIL, yosys cannot read the netlists"; exit 1; }
	@set -o pipefail; $(SCAN_RUN) $(PYTHON) flow/scan/scan_chains.py $(SCAN)/netlist.json $(SCAN)/cells.json \
	  $(SCAN)/chains.txt $(SCAN)/scan_chains.svh 2>&1 | tee $(SCAN)/chains.log | grep -v '^scan_chains: chain '
	@echo "scan_sim: compiling"
	@$(SCAN_RUN) $(SCAN_VERILATOR) --top-module eec_scan_tb -I$(SCAN) -Mdir $(SCAN)/obj \
	  tb/scan/eec_scan_tb.sv $(SCAN)/cells.v $(SCAN)/eec_tile.v $(SCAN)/eec_top.v > $(SCAN)/compile.log 2>&1 || \
	  { grep -m 20 '%Error' $(SCAN)/compile.log; echo "scan_sim: FAIL, the netlists do not compile"; exit 1; }
	@echo "scan_sim: compiled after $$(( $$(date +%s) - $$(cat $(SCAN)/started) )) s"
	@status=0; shown='^scan_sim: |%Error|%Fatal'; \
	for start in $(SCAN_STARTS); do \
	  name=$${start%%:*}; \
	  echo "scan_sim: run from the $$name start"; \
	  $(SCAN_RUN) $(SCAN)/obj/Veec_scan_tb +seed=$(SCAN_SEED) $$(echo $${start#*:} | tr , ' ') \
	    > $(SCAN)/run_$$name.log 2>&1 || status=1; \
	  grep -E "$$shown" $(SCAN)/run_$$name.log; \
	  grep -qx 'scan_sim: PASS' $(SCAN)/run_$$name.log || status=1; \
	  shown='^scan_sim: (ERROR|FAIL|PASS|capture|[0-9]+ errors)|%Error|%Fatal'; \
	done; \
	signatures=$$(grep -h '^scan_sim: capture signature' $(SCAN)/run_*.log | sort -u | wc -l); \
	if [ $$signatures -ne 1 ]; then echo "scan_sim: the captured data differs between starts"; status=1; fi; \
	echo "scan_sim: took $$(( $$(date +%s) - $$(cat $(SCAN)/started) )) s"; \
	if [ $$status -eq 0 ]; then echo "scan_sim: PASS on every start"; else echo "scan_sim: FAIL"; fi; \
	exit $$status

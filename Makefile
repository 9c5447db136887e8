# INLAY-EEC build

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:

export FLOW_HOME ?= /opt/orfs/flow

# Keep Yosys's ABC temporary files on a short path, since ABC can hang on a long one
export TMPDIR := /tmp
PYTHON ?= python3
THREADS := 6
OPENROAD := openroad -no_init -exit -threads $(THREADS)
OPENROAD_PYTHON := openroad -python -exit -threads $(THREADS)

COMMON := $(wildcard flow/common/*)

# Write a checksum of the prerequisites, touching the file only when their content changes
define checksum
	@mkdir -p $(@D)
	@{ md5sum $(filter-out FORCE,$^); echo "$(SETTINGS)"; } > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

.PHONY: FORCE
FORCE:

# ---------------------------------------------------------------- levels

include flow/tile/tile.mk
-include flow/top/top.mk
-include flow/scan/scan.mk
-include flow/checks/checks.mk
-include flow/top/views.mk

# ---------------------------------------------------------------- sign-off

# Build both levels to GDS, run sign-off on each, then the project's own checks
# Every step runs even after a failure, so one pass shows every miss, and the status fails if any step did.
SIGNOFF_STEPS := views-tile finish-top signoff-tile signoff-top scan-sim reset-sim flat-sta check-targets \
  capture-enable

.PHONY: signoff
signoff:
	@status=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "signoff: $$step"; \
	  $(MAKE) --no-print-directory $$step || { echo "signoff: $$step FAILED"; status=1; }; \
	done; \
	[ $$status -eq 0 ] && echo "signoff: every step passed" || echo "signoff: some steps failed"; \
	exit $$status

# ---------------------------------------------------------------- pictures

# Draw the layout pictures of runs/ from the databases that exist
PICTURES := tile_place:$(TILE)/4_place.odb tile_grt:$(TILE)/5_1_grt.odb tile_route:$(TILE)/6_final.odb \
  top_place:build/eec_top/4_place.odb top_cts:build/eec_top/5_cts.odb top_route:build/eec_top/6_final.odb
PYTHON_KLAYOUT ?= $(PYTHON_EXE)

.PHONY: images
images:
	@mkdir -p build/images
	@for picture in $(PICTURES); do \
	  name=$${picture%%:*}; database=$${picture#*:}; \
	  test -f $$database || { echo "images: $$database missing"; exit 1; }; \
	  openroad -python -exit -threads 1 flow/report/dump_boxes.py $$database build/images/$$name.json | grep '^dump_boxes:'; \
	  QT_QPA_PLATFORM=offscreen $(PYTHON_KLAYOUT) flow/report/layout_image.py build/images/$$name.json runs/img/$$name.png 640; \
	done

# ---------------------------------------------------------------- CI

.PHONY: ci ci-flow ci-function-top ci-function-tile model-test check-depth
model-test:
	$(PYTHON) model/test_eec_model.py

# Tile latency and event-metric window on the synthesized netlist
check-depth: $(TILE)/1_synth.v
	@mkdir -p $(TILE_LOGS)
	@set -o pipefail; openroad -python -exit -threads 1 flow/checks/check_tile_depth.py $< 2>&1 | \
	  tee $(TILE_LOGS)/check_depth.log | grep -E '^depth: '

# Flows through placement with their checks, beside the benches and mutants of both levels
# The benches need only the sources, so the three parts run side by side.
ci:
	$(MAKE) -j 3 ci-flow ci-function-top ci-function-tile

# The top's rules read the tile's views and never build them, so the tile goes first.
ci-flow:
	$(MAKE) model-test check-depth ci-tile lef-tile
	$(MAKE) $(CI_TARGETS)

ci-function-top:
	signoff run signoff/eec_top.toml -j 4 --only lock,design,bench,coverage,mutants --out build/signoff_ci/eec_top

ci-function-tile:
	signoff run signoff/eec_tile.toml -j 2 --only lock,design,bench,coverage,mutants --out build/signoff_ci/eec_tile

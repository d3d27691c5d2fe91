# Loddon-ITR build and sign-off

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
# VARIANT=2lane builds and judges the two-lane derivative instead of the base.
VARIANT ?= base
VARIANT_SUFFIX := $(if $(filter-out base,$(VARIANT)),_$(VARIANT))
CONFIG := signoff/loddon_itr$(VARIANT_SUFFIX).toml
DESIGN := $(if $(VARIANT_SUFFIX),designs/loddon_itr$(VARIANT_SUFFIX).json,design.json)
LANES := $(shell $(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1])).get("defines", {}).get("ITR_LANES", 1))' $(DESIGN))
export TMPDIR ?= /tmp

.PHONY: all ci test model model-test bench early check-floorplan signoff signoff-2lane views xcheck scan-out clean excerpts excerpts-bad

all: place

# MODELS
model-test:
	$(PYTHON) -m pytest -q tests/model

include model/murphi/Makefile.inc

# FLOW
include flow/flow.mk
include scripts/checks.mk

# CHECKS
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench$(VARIANT_SUFFIX)

test: ci

ci:
	scripts/ci.sh

clean:
	rm -rf build/*

early:
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_RESULTS)/3_place.odb --out build/signoff/early$(VARIANT_SUFFIX)

xcheck:
	LANES=$(LANES) tb/run_xcheck.sh

# The RTL drives scan_out low: a four-state check at this configuration's lane
# count, then the same check on the RTL without that assignment, which must fail.
scan-out:
	LANES=$(LANES) tests/scan/run_scan_out_rtl.sh
	LANES=$(LANES) tests/scan/run_scan_out_rtl.sh --bad

# SIGN-OFF
# Rebuilds the layout from the RTL and the hand-off views, then runs the
# sign-off command and the project's own checks. Every one runs, and the
# target fails if any failed. The sign-off command has a line of its own,
# without $(MAKE), so that make -n prints it instead of running it.
# SIGNOFF_ARGS adds options to it, such as --record.
SIGNOFF_FAILED := build/signoff$(VARIANT_SUFFIX).failed

signoff: views
	rm -f $(SIGNOFF_FAILED)
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_ARGS) || echo "$(SIGNOFF) run $(CONFIG) $(SIGNOFF_ARGS)" >>$(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory -k checks xcheck scan-out || echo "make -k checks xcheck scan-out" >>$(SIGNOFF_FAILED)
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "failed:"; cat $(SIGNOFF_FAILED); exit 1; fi

signoff-2lane:
	$(MAKE) --no-print-directory signoff VARIANT=2lane

# RUN EXCERPTS
# The worst setup path at SS and hold path at FF of each path group in both
# modes, and the global-route congestion map, from the final database.
EXCERPT_DIR := build/excerpts$(VARIANT_SUFFIX)
EXCERPT_ENV = FLOW_RESULTS=$(FLOW_RESULTS) EXCERPT_DIR=$(EXCERPT_DIR) CHECK_THREADS=4
CONGESTION_PNG = openroad -python -exit -no_splash scripts/congestion_png.py
MOUTH_DENSITY = openroad -exit -no_init -no_splash scripts/mouth_density.tcl 2>&1 | grep -v '^\[INFO\|^OpenROAD\|^Features\|^This program\|^Components'; test $${PIPESTATUS[0]} -eq 0

excerpts:
	mkdir -p $(EXCERPT_DIR)
	$(EXCERPT_ENV) tclsh scripts/path_excerpts.tcl
	$(CONGESTION_PNG) $(FLOW_RESULTS)/6_final.odb $(EXCERPT_DIR)/congestion.png --report $(EXCERPT_DIR)/congestion.rpt
	for stage in 3_3_place_gp 6_final; do \
	  DENSITY_ODB=$(FLOW_RESULTS)/$$stage.odb $(MOUTH_DENSITY) || exit 1; \
	done >$(EXCERPT_DIR)/mouth_density.rpt

# Constraints without a clock give empty reports, and a placed database has
# no global route. Each must fail, as must a missing input.
excerpts-bad:
	mkdir -p $(EXCERPT_DIR)/bad
	: >$(EXCERPT_DIR)/bad/no_clocks.sdc
	! $(EXCERPT_ENV) EXCERPT_DIR=$(EXCERPT_DIR)/bad EXCERPT_MODES=func CHECK_SDC_FUNC=$(EXCERPT_DIR)/bad/no_clocks.sdc \
	  tclsh scripts/path_excerpts.tcl
	! $(EXCERPT_ENV) EXCERPT_DIR=$(EXCERPT_DIR)/bad CHECK_SPEF=$(EXCERPT_DIR)/bad/missing.spef tclsh scripts/path_excerpts.tcl
	! $(CONGESTION_PNG) $(FLOW_RESULTS)/3_place.odb $(EXCERPT_DIR)/bad/placed.png
	! $(CONGESTION_PNG) $(EXCERPT_DIR)/bad/missing.odb $(EXCERPT_DIR)/bad/missing.png
	! (export DENSITY_ODB=$(EXCERPT_DIR)/bad/missing.odb; $(MOUTH_DENSITY))
	@echo "excerpts-bad: the empty reports, the placed database and the missing inputs failed, as they must"

# -----------------------------------------------------------------------------
# Makefile
# Build, layout, checks and sign-off of the TARBES-LFC cluster
# -----------------------------------------------------------------------------
SHELL := /bin/bash
.DEFAULT_GOAL := help

include mk/flow.mk
include $(wildcard mk/bench.mk mk/checks.mk mk/verify.mk mk/ci.mk)
include $(wildcard mk/flat.mk mk/coverage.mk mk/revb.mk mk/handoff.mk)

SIGNOFF_JOBS ?= 4

.PHONY: help signoff-function signoff signoff-revb

help:
	@echo "make bench              every testbench run in the simulator"
	@echo "make place-quadrant     quadrant through placement (also floorplan-, cts-, route-, finish-)"
	@echo "make place-cluster      top level through placement"
	@echo "make ci                 what continuous integration runs"
	@echo "make flat-cluster       flat timing and skew across the hierarchy (also flat-quadrant)"
	@echo "make scan-coverage-quadrant  stuck-at coverage of the scan logic (also -cluster)"
	@echo "make ir-sum             the two levels' IR drops summed, after make signoff"
	@echo "make signoff            both levels to GDS, then the sign-off command and own checks"
	@echo "make revb               revision B by ECO on revision A's final top (then signoff-revb)"
	@echo "make handoff            views of the top for chip integration (REVISION=a or b, default both)"
	@echo "make handoff-check      the views read back as an integrator reads them"

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------
signoff-function:
	signoff run signoff/lfc_quadrant.toml -j $(SIGNOFF_JOBS) --only lock,design,bench \
	  --out build/signoff/function-quadrant
	signoff run signoff/lfc_cluster.toml -j $(SIGNOFF_JOBS) --only lock,design,bench \
	  --out build/signoff/function-cluster

# Every part runs even where an earlier one fails, and the target fails if
# any did, so that one call leaves every verdict behind
signoff: finish-quadrant abstract-quadrant finish-cluster
	@status=0 ; \
	signoff run signoff/lfc_quadrant.toml -j $(SIGNOFF_JOBS) || status=1 ; \
	signoff run signoff/lfc_cluster.toml -j $(SIGNOFF_JOBS) || status=1 ; \
	$(MAKE) flat-cluster ir-sum ir-joins ir-joins-cases || status=1 ; \
	$(MAKE) signoff-revb || status=1 ; \
	exit $$status

# Revision B, from revision A's final top
signoff-revb: finish-revb
	signoff run signoff/lfc_cluster_revb.toml -j $(SIGNOFF_JOBS)
	$(MAKE) check-revb

# -----------------------------------------------------------------------------
# Pictures for the README
# -----------------------------------------------------------------------------
.PHONY: pictures

pictures: doc/layout.png doc/layout_quadrant.png

doc/layout.png: build/lfc_cluster/final.def scripts/picture.py
	MACRO_LEFS="$(MACRO_LEFS) build/lfc_quadrant/abstract/lfc_quadrant.lef" \
	  $(klayout_command) -r scripts/picture.py -rd def_file=$< -rd png=$@

doc/layout_quadrant.png: build/lfc_quadrant/final.def scripts/picture.py
	$(klayout_command) -r scripts/picture.py -rd def_file=$< -rd png=$@

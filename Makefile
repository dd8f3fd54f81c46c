# ============================================================================
# Makefile    Build, test and sign-off targets of Crowfoot-RSP
# ============================================================================

SHELL     := /bin/bash
SIGNOFF   ?= signoff
JOBS      ?= 4

.PHONY: all ci function early floorplan-check model signoff build-all clean

all: top-place

include flow/flow.mk
include flow/top.mk
include flow/views.mk
include flow/eco.mk

# ============================================================================
# Continuous integration
# ============================================================================

# The function checks, the slice and top through global placement, early
# sign-off of both levels and the floorplan check, with a pass count.
ci:
	bash tests/run_ci.sh

function:
	$(SIGNOFF) run signoff/crowfoot.toml -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/crowfoot.function

early: slice-place top-place
	$(SIGNOFF) run signoff/crowfoot_slice.toml -j $(JOBS) --early build/crowfoot_slice/3_place.odb
	$(SIGNOFF) run signoff/crowfoot.toml -j $(JOBS) --early build/crowfoot/3_place.odb

floorplan-check: slice-place top-place
	openroad -exit -no_splash -threads 1 tests/check_floorplan.tcl

# ============================================================================
# Sign-off
# ============================================================================

# Both levels from synthesis to GDS, the slice first because the top reads
# its views, with the slice's closing and window rounds, then the slice's
# 1.0 GHz rounds, sign-off of each level and
# the own checks. Thread counts are pinned in the flow, so a rebuild gives
# the same layout.
build-all:
	$(MAKE) --no-print-directory slice-abstract slice-image slice-close slice-window
	$(MAKE) --no-print-directory slice-1g-abstract
	$(MAKE) --no-print-directory top-final top-image
	$(MAKE) --no-print-directory top-1g-final

signoff: build-all
	bash tests/run_signoff.sh

# ============================================================================
# Protocol models (outside CI)
# ============================================================================

model:
	$(MAKE) -C model all

clean:
	rm -rf build/*

# Mamore-FBC: RTL to GDS, hand-off views and sign-off

SHELL := /bin/bash
export TMPDIR := /tmp

.PHONY: all
all: final

include tools/pnr.mk
include flow/flow.mk
include flow/handoff.mk
include tools/synth.mk
include tools/mutants/mutants.mk
include tools/sim.mk
include scripts/check_grade.mk
include scripts/checks.mk
include scripts/power.mk
include eco/eco1.mk
include tools/eco.mk

# Reference model and bench vectors
.PHONY: model-test vectors
model-test:
	python3 -m pytest -q model

vectors:
	python3 tests/cases/generate.py --check

# Sign-off
SIGNOFF_JOBS ?= 8
PLACED_DEF := $(FLOW_RESULTS)/3_place.def

.PHONY: signoff-bench signoff-early signoff release ci
signoff-bench:
	signoff run signoff/fbc.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/ci-bench

signoff-early: $(PLACED_DEF)
	signoff run signoff/fbc.toml --early $(PLACED_DEF) -j $(SIGNOFF_JOBS) --out build/signoff/ci-early

# The own checks run whatever the verdict, and either failing fails the target. A release run
# adds the release bars, under which nothing may be open.
SIGNOFF_ARGS ?=

# Release 1.2's database and ECO 1 on it are judged each under its own configuration, and the
# own checks run on both, the hand-off check on the ECO's views.
signoff: eco eco1 views handoff picture
	signoff run signoff/fbc.toml $(SIGNOFF_ARGS) -j $(SIGNOFF_JOBS); verdict=$$?; \
	  signoff run signoff/fbc_eco1.toml $(SIGNOFF_ARGS) -j $(SIGNOFF_JOBS); eco_verdict=$$?; \
	  $(MAKE) --no-print-directory -k checks; checks=$$?; \
	  $(MAKE) --no-print-directory -k checks-eco1 check-handoff; eco_checks=$$?; \
	  exit $$(( verdict || eco_verdict || checks || eco_checks ))

release:
	$(MAKE) --no-print-directory signoff SIGNOFF_ARGS=--release

# Continuous integration, as .ci/run calls it
ci:
	scripts/ci.sh

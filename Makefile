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
include scripts/commit_window.mk
include scripts/power.mk
include scripts/enables.mk
include scripts/duty.mk
include scripts/activity.mk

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

# Both speed grades judge the placed layout with their own constraints
signoff-early: $(PLACED_DEF)
	signoff run signoff/fbc.toml --early $(PLACED_DEF) -j $(SIGNOFF_JOBS) --out build/signoff/ci-early; one=$$?; \
	  signoff run signoff/fbc_1100.toml --early $(PLACED_DEF) -j $(SIGNOFF_JOBS) --out build/signoff/ci-early-1100; \
	  exit $$(( one || $$? ))

# The own checks run whatever the verdict, and either failing fails the target. A release run
# adds the release bars, under which nothing may be open.
SIGNOFF_ARGS ?=

# The routed block is judged by both speed grades' configurations, one run after the other, the
# own checks run on it whatever the verdicts, and the hand-off check on its views for both grades.
signoff: eco views handoff picture
	signoff run signoff/fbc.toml $(SIGNOFF_ARGS) -j $(SIGNOFF_JOBS); slower=$$?; \
	  signoff run signoff/fbc_1100.toml $(SIGNOFF_ARGS) -j $(SIGNOFF_JOBS); faster=$$?; \
	  $(MAKE) --no-print-directory -k checks check-handoff; checks=$$?; \
	  exit $$(( slower || faster || checks ))

release:
	$(MAKE) --no-print-directory signoff SIGNOFF_ARGS=--release

# Continuous integration, as .ci/run calls it
ci:
	scripts/ci.sh

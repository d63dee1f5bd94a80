# TLS receive engine: build, check and sign-off targets

SHELL := /bin/bash
export TMPDIR := /tmp

THREADS ?= 4
SIGNOFF ?= signoff
PYTHON ?= python3

LEVELS := tlsrx_lane tlsrx_top

.PHONY: all help test ci model reference bench-lock $(addprefix bench-lock-,$(LEVELS)) signoff views clean

all: help

help:
	@echo "make test       checks run by CI (README, section Testing)"
	@echo "make model      ordering protocol models (Murphi)"
	@echo "make signoff    every level to GDS, then the sign-off command and the project's own checks"
	@echo "make views      hand-off views of both levels: GDS, LEF, Liberty, netlist, SPEF, SDC, cell report"

-include mk/*.mk

# Ordering protocol models, outside CI
model:
	$(MAKE) -C model/murphi model model-fault

# Reference model against the cryptography package and published GCM cases
reference:
	$(PYTHON) -m pytest -q tests

# Specification's limits, design, bench and mutants, one job a level
bench-lock: $(addprefix bench-lock-,$(LEVELS))

$(addprefix bench-lock-,$(LEVELS)): bench-lock-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/$*.function

# CI's checks (ci, in mk/ci.mk), with the two levels' bench runs beside
# each other and beside everything else: one after another the checks took
# 34 minutes; with the bench runs beside the lane's placement and the early
# runs only, 25.5 minutes, of which the top's mutants took 15. Only the
# bench runs go in parallel, so that no other make runs with jobs; they take
# six jobs each, so that with the other checks' four they fill 15 cores.
test:
	@mkdir -p build
	$(MAKE) -j 2 bench-lock THREADS=6 > build/bench_lock.log 2>&1 & bench=$$!; \
	$(MAKE) reference unit check-cases gate-lane early; others=$$?; \
	wait $$bench; locked=$$?; cat build/bench_lock.log; \
	test $$others -eq 0 -a $$locked -eq 0
	@echo "test: every check passed"

# Every level from a clean checkout, then the sign-off command and the own checks.
# Each step runs even when an earlier one failed, and the target fails at the end.
signoff:
	failed=0; \
	$(MAKE) route-lane views-lane eco-lane || failed=1; \
	$(SIGNOFF) run signoff/tlsrx_lane.toml -j $(THREADS) || failed=1; \
	$(MAKE) route-top || failed=1; \
	$(SIGNOFF) run signoff/tlsrx_top.toml -j $(THREADS) || failed=1; \
	$(MAKE) checks || failed=1; \
	exit $$failed

clean:
	rm -rf build/*

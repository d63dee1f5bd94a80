# Checks of every landing (README, section Testing)

.PHONY: ci unit gate-lane early

# Unit benches of the lane's units, the lane and the top with lane models
unit:
	$(MAKE) -C tests/unit/aes
	bash tests/unit/ghash/run.sh
	$(MAKE) -C tests/unit/lane
	bash tests/unit/top/run_smoke.sh

# Placed lane: constraints, macros and supplies
# The gate fails on any STA warning in its log, which is how a constraint
# that matches nothing or an unconstrained endpoint is reported.
GATE_LOG = build/tlsrx_lane/pnr/logs/gate.log

gate-lane: place-lane
	LEVEL=tlsrx_lane NETLIST=$(LANE_NETLIST) SDC_FILE=$(LANE_SDC) GATE_STAGE=8_dplace \
	  $(OPENROAD) -threads 4 -no_init -exit flow/scripts/flow_gate.tcl > $(GATE_LOG) 2>&1 || { grep GATE $(GATE_LOG); exit 1; }
	@if grep -E "WARNING STA-|unconstrained endpoints|^Warning:" $(GATE_LOG); then echo "GATE: warnings while timing the placed lane"; exit 1; fi
	@grep "GATE:" $(GATE_LOG)

# Constraints and taps of both levels, before routing
early: place-lane synth-top
	$(SIGNOFF) run signoff/tlsrx_lane.toml --early build/tlsrx_lane/pnr/8_dplace.odb -j $(THREADS) --out build/signoff/tlsrx_lane.early
	$(SIGNOFF) run signoff/tlsrx_top.toml --early build/tlsrx_top/synth/1_synth.v -j $(THREADS) --out build/signoff/tlsrx_top.early

ci: reference unit check-cases bench-lock gate-lane early
	@echo "ci: every check passed"

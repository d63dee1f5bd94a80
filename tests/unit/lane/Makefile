# Lane unit bench: make (every run), make RTL=path to test another copy

ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/lane
RTL ?= $(ROOT)/rtl
MODELS := $(ROOT)/tb/models
CASES := $(BUILD)/cases

SOURCES = $(RTL)/tlsrx_pkg.sv $(RTL)/tlsrx_clock_gate.sv $(RTL)/tlsrx_sram_256x128.sv \
	$(wildcard $(RTL)/tlsrx_aes_*.sv) $(wildcard $(RTL)/tlsrx_ghash*.sv) \
	$(wildcard $(RTL)/tlsrx_lane*.sv) $(wildcard $(RTL)/tlsrx_record_*.sv) \
	$(RTL)/tlsrx_staging.sv $(RTL)/tlsrx_drain.sv \
	$(MODELS)/fakeram_256x128.v $(MODELS)/icg_asap7.v

# name, case, plusargs
RUNS := \
	directed:directed:+grant=always \
	directed_random_grant:directed:+grant=random+idle=25+seed=5 \
	random:random:+grant=random+idle=20+seed=3 \
	random_no_inject:random_b:+grant=always+noinject+seed=8 \
	slow_ingress:random_b:+grant=random+idle=96+seed=9 \
	throughput:throughput:+grant=always+rate=1 \
	odd_aes256:odd:+grant=always+rate=1 \
	maximum:maximum:+grant=random+rate=1+seed=2

.PHONY: all cases synth clean

all: $(BUILD)/sim/Vtlsrx_lane_tb cases
	@passed=0; failed=0; \
	for run in $(RUNS); do \
	  name=$${run%%:*}; rest=$${run#*:}; case=$${rest%%:*}; args=$$(echo $${rest#*:} | sed 's/+/ +/g'); \
	  $(BUILD)/sim/Vtlsrx_lane_tb +dir=$(CASES)/$$case $$args >$(BUILD)/$$name.log 2>&1; \
	  if [ $$? -eq 0 ] && grep -q '^BENCH PASS' $(BUILD)/$$name.log && ! grep -q 'BENCH FAIL' $(BUILD)/$$name.log; then \
	    passed=$$((passed + 1)); echo "pass  $$name  $$(grep -m1 '^lines' $(BUILD)/$$name.log)"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL  $$name  (see $(BUILD)/$$name.log)"; grep -m5 ERROR $(BUILD)/$$name.log; \
	  fi; \
	done; \
	echo "lane: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

cases: make_cases.py
	python3 make_cases.py directed $(CASES)/directed
	python3 make_cases.py random $(CASES)/random --seed 11
	python3 make_cases.py random $(CASES)/random_b --seed 12
	python3 make_cases.py throughput $(CASES)/throughput
	python3 make_cases.py odd $(CASES)/odd
	python3 make_cases.py maximum $(CASES)/maximum

$(BUILD)/sim/Vtlsrx_lane_tb: tlsrx_lane_tb.sv $(SOURCES)
	mkdir -p $(BUILD)/sim
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --assert --top-module tlsrx_lane_tb \
	  --Mdir $(BUILD)/sim -o Vtlsrx_lane_tb tlsrx_lane_tb.sv $(SOURCES) >$(BUILD)/verilator.log 2>&1 \
	  || { tail -n 30 $(BUILD)/verilator.log; exit 1; }

clean:
	rm -rf $(BUILD)/sim $(CASES)

synth:
	mkdir -p $(BUILD)/synth
	cd $(BUILD)/synth && RTL=$(RTL) yosys -q -l yosys.log -c $(CURDIR)/synth.tcl
	grep -E 'cells$$|DFF|ICG|fakeram' $(BUILD)/synth/cells.rpt

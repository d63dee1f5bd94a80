# AES core unit test: make (simulation), make timing (yosys and OpenSTA at SS)

ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/aes
RTL ?= $(ROOT)/rtl
SOURCES = $(wildcard $(RTL)/tlsrx_aes_*.sv)
SDC ?= $(CURDIR)/constraints.sdc

.PHONY: all sim timing clean

all: sim

$(BUILD)/vectors.hex: make_vectors.py
	mkdir -p $(BUILD)
	python3 make_vectors.py $@

$(BUILD)/sim/Vtlsrx_aes_core_tb: tlsrx_aes_core_tb.sv $(SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing -j 4 -Wall --top-module tlsrx_aes_core_tb \
	  --Mdir $(BUILD)/sim -o Vtlsrx_aes_core_tb tlsrx_aes_core_tb.sv $(SOURCES) >$(BUILD)/verilator.log

sim: $(BUILD)/sim/Vtlsrx_aes_core_tb $(BUILD)/vectors.hex
	$(BUILD)/sim/Vtlsrx_aes_core_tb +vectors=$(BUILD)/vectors.hex | tee $(BUILD)/sim.log
	grep -q '^PASS' $(BUILD)/sim.log

timing:
	mkdir -p $(BUILD)/timing
	cd $(BUILD)/timing && RTL=$(RTL) yosys -q -l yosys.log -c $(CURDIR)/synth.tcl
	cd $(BUILD)/timing && SDC=$(SDC) openroad -no_init -exit -threads 4 $(CURDIR)/repair.tcl >repair.log
	cd $(BUILD)/timing && SDC=$(SDC) sta -no_init -exit $(CURDIR)/timing.tcl >sta.log
	grep -E '^(Front|Back) stage|data arrival time|slack \(' $(BUILD)/timing/sta.log
	awk '/^worst slack max/ { found = 1; if ($$4 < 0) bad = 1 } END { exit !(found && !bad) }' $(BUILD)/timing/sta.log \
	  && echo "PASS: timing met" || (echo "FAIL: timing"; exit 1)

clean:
	rm -rf $(BUILD)

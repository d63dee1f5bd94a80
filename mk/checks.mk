# The project's own checks on what the sign-off command does not measure

.PHONY: checks check-cells check-cells-synth check-reset check-reset-netlist check-scan check-scan-isolation check-ir \
  check-clock-slew check-flat-timing check-clock-tree check-cases check-pdn-vias

PYTHON ?= python3
OPENROAD ?= openroad
CHECKS = scripts/checks
CHECKS_OUT = build/checks

# Netlists, databases and parasitics of each level
LANE_SYNTH_NETLIST ?= build/tlsrx_lane/synth/1_synth.v
TOP_SYNTH_NETLIST ?= build/tlsrx_top/synth/1_synth.v
LANE_FINAL_ODB ?= build/tlsrx_lane/eco/final.odb
TOP_FINAL_ODB ?= build/tlsrx_top/pnr/final.odb
LANE_FINAL_NETLIST ?= build/tlsrx_lane/eco/final.v
TOP_FINAL_NETLIST ?= build/tlsrx_top/pnr/final.v
LANE_SPEF_slow ?= build/signoff/tlsrx_lane/parasitics/SS.spef
LANE_SPEF_fast ?= build/signoff/tlsrx_lane/parasitics/FF.spef
TOP_SPEF_slow ?= build/signoff/tlsrx_top/parasitics/SS.spef
TOP_SPEF_fast ?= build/signoff/tlsrx_top/parasitics/FF.spef
LANE_LIB_slow ?= build/tlsrx_lane/views/tlsrx_lane_slow.lib
LANE_LIB_fast ?= build/tlsrx_lane/views/tlsrx_lane_fast.lib

checks: check-cells check-reset check-reset-netlist check-scan check-scan-isolation check-ir check-clock-slew check-flat-timing check-clock-tree

# Both levels run before either one fails the target
both_levels = failed=0; { $(1); } || failed=1; { $(2); } || failed=1; exit $$failed

# Cells by Vt against the approved list
check-cells:
	$(call both_levels,$(OPENROAD) -python -no_init -exit $(CHECKS)/cell_report.py tlsrx_lane $(LANE_FINAL_ODB),\
	  $(OPENROAD) -python -no_init -exit $(CHECKS)/cell_report.py tlsrx_top $(TOP_FINAL_ODB))

# The same report on the synthesized netlists, before any repair
check-cells-synth:
	$(call both_levels,$(PYTHON) $(CHECKS)/cell_report.py tlsrx_lane $(LANE_SYNTH_NETLIST) --out $(CHECKS_OUT)/cell_report/synth,\
	  $(PYTHON) $(CHECKS)/cell_report.py tlsrx_top $(TOP_SYNTH_NETLIST) --out $(CHECKS_OUT)/cell_report/synth)

# Control outputs after reset, four-state
check-reset:
	$(PYTHON) $(CHECKS)/reset_xcheck.py

check-reset-netlist:
	$(PYTHON) $(CHECKS)/reset_xcheck.py --netlist $(TOP_FINAL_NETLIST) $(LANE_FINAL_NETLIST) \
	  --out $(CHECKS_OUT)/reset_xcheck/netlist --timeout 1800

# Scan shift through every chain
# The top's chains include the lanes' chains, which pass through its pins.
check-scan:
	$(call both_levels,$(PYTHON) $(CHECKS)/scan_shift.py tlsrx_lane $(LANE_FINAL_NETLIST),\
	  $(PYTHON) $(CHECKS)/scan_shift.py tlsrx_top $(TOP_FINAL_NETLIST) $(LANE_FINAL_NETLIST))

# Scan inputs cut off from the function while scan_en is low
# The top's false paths through the lanes' scan_in pins in functional mode
# stand on the lane's proof, and those through their scan_out pins on the
# top's, where each lane scan_out pin may reach only a stage flop and that
# flop only scan_out ports.
check-scan-isolation:
	$(call both_levels,$(PYTHON) $(CHECKS)/scan_isolation.py tlsrx_lane $(LANE_FINAL_NETLIST),\
	  $(PYTHON) $(CHECKS)/scan_isolation.py tlsrx_top $(TOP_SYNTH_NETLIST) --lane-outputs tlsrx_lane)

# IR drop shared between the levels
# The lane's drop comes from its sign-off report. The top's comes from
# ir_top.tcl on the top's final layout, one rail a session, with each lane's
# current spread along its M6 straps, the instance power of sign-off's power
# check on the same layout and the bumps of the sign-off configuration. The
# lane abstract is the one the top was built with (pnr.mk). The split reads
# both rails' logs and results, so a rail that fails or times out fails the
# split. A session at full size holds about 7 GB and takes five minutes on
# one thread, so the rails run one at a time unless IR_TOP_JOBS allows more.
# IR_TOP_CURRENTS=1 also writes each rail's branch currents (115 MB).
TOP_FINAL_DEF ?= build/tlsrx_top/pnr/final.def
LANE_FINAL_DEF ?= build/tlsrx_lane/eco/final.def
LANE_LIB_typical ?= build/tlsrx_lane/views/tlsrx_lane_typical.lib
LANE_REPORT ?= build/signoff/tlsrx_lane/report.json
TOP_INSTANCE_POWER ?= build/signoff/tlsrx_top/power/instances.tsv
TOP_LEFS = $(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(sort $(wildcard build/cells/lef/*.lef))
KIT_RC_RULES = $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
KIT_RC_SCRIPT = $(FLOW_HOME)/platforms/asap7/setRC.tcl
IR_TOP_JOBS ?= 1
IR_TOP_TIMEOUT ?= 3600
IR_TOP_CURRENTS ?= 0

check-ir:
	@mkdir -p $(CHECKS_OUT)/ir_top
	-@printf '%s\n' VDD VSS | xargs -P $(IR_TOP_JOBS) -I{} $(MAKE) --no-print-directory ir-top-{}
	$(PYTHON) $(CHECKS)/ir_split.py --lane $(LANE_REPORT) --top-ir $(CHECKS_OUT)/ir_top

ir-top-%:
	@IR_TOP_NET=$* IR_TOP_DEF=$(TOP_FINAL_DEF) IR_TOP_LEFS='$(TOP_LEFS)' IR_TOP_LANE=tlsrx_lane \
	  IR_TOP_LANE_LEF=$(LANE_ABSTRACT) IR_TOP_LANE_DEF=$(LANE_FINAL_DEF) IR_TOP_LANE_REPORT=$(LANE_REPORT) \
	  IR_TOP_POWER=$(TOP_INSTANCE_POWER) IR_TOP_CONFIG=signoff/tlsrx_top.toml IR_TOP_SUPPLY_LIB=$(LANE_LIB_typical) \
	  IR_TOP_RULES=$(KIT_RC_RULES) IR_TOP_VIA_RC=$(KIT_RC_SCRIPT) IR_TOP_OUT=$(CHECKS_OUT)/ir_top IR_TOP_CURRENTS=$(IR_TOP_CURRENTS) \
	  timeout $(IR_TOP_TIMEOUT) $(OPENROAD) -no_init -threads 1 -exit $(CHECKS)/ir_top.tcl > $(CHECKS_OUT)/ir_top/$*.log 2>&1; \
	status=$$?; grep '^IR_TOP' $(CHECKS_OUT)/ir_top/$*.log; \
	[ $$status -eq 0 ] || { echo "IR_TOP FAIL $*: exit status $$status (124 is the time-out), log $(CHECKS_OUT)/ir_top/$*.log" \
	  | tee -a $(CHECKS_OUT)/ir_top/$*.log; exit 1; }

# Clock-tree slew, each level, mode and corner
CELL_LIBS_slow = $(sort $(wildcard build/cells/lib/*_SS_*.lib*)) $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib
CELL_LIBS_fast = $(sort $(wildcard build/cells/lib/*_FF_*.lib*)) $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib
SDC_func_tlsrx_lane = constraints/tlsrx_lane.sdc
SDC_shift_tlsrx_lane = constraints/tlsrx_lane_shift.sdc
SDC_func_tlsrx_top = constraints/tlsrx_top.sdc
SDC_shift_tlsrx_top = constraints/tlsrx_top_shift.sdc

clock_slew = CLOCK_SLEW_LEVEL=$(1) CLOCK_SLEW_MODE=$(2) CLOCK_SLEW_CORNER=$(3) \
  CLOCK_SLEW_ODB=$(4) CLOCK_SLEW_SDC=$(SDC_$(2)_$(1)) CLOCK_SLEW_SPEF=$(5) CLOCK_SLEW_LIBS='$(6)' \
  $(OPENROAD) -no_init -exit $(CHECKS)/clock_slew.tcl > $(CHECKS_OUT)/clock_slew/$(1)_$(2)_$(3).log 2>&1; \
  status=$$?; grep '^CLOCK_SLEW' $(CHECKS_OUT)/clock_slew/$(1)_$(2)_$(3).log || echo "CLOCK_SLEW FAIL $(1) $(2) $(3): no verdict"; \
  [ $$status -eq 0 ] || failed=1

check-clock-slew:
	@mkdir -p $(CHECKS_OUT)/clock_slew
	@failed=0; \
	$(foreach mode,func shift,$(foreach corner,slow fast, \
	  $(call clock_slew,tlsrx_lane,$(mode),$(corner),$(LANE_FINAL_ODB),$(LANE_SPEF_$(corner)),$(CELL_LIBS_$(corner))); \
	  $(call clock_slew,tlsrx_top,$(mode),$(corner),$(TOP_FINAL_ODB),$(TOP_SPEF_$(corner)),$(CELL_LIBS_$(corner)) $(LANE_LIB_$(corner))); )) \
	exit $$failed

# Flat timing, each corner and mode
# The top's netlist with every lane copy from the lane's, one session a corner
# and mode. A session at full size holds about 5.5 GB, so the sessions run one
# at a time unless FLAT_TIMING_JOBS allows more, and share four threads. A
# session that times out or ends without a verdict fails.
STA ?= $(if $(shell command -v sta),sta -no_init -exit,$(OPENROAD) -no_init -exit)
FLAT_TIMING_JOBS ?= 1
FLAT_TIMING_THREADS ?= $(shell expr 4 / $(FLAT_TIMING_JOBS) \| 1)
FLAT_TIMING_TIMEOUT ?= 3600
FLAT_TIMING_RUNS = slow-func slow-shift fast-func fast-shift
LANE_COPIES = 8
PLATFORM_LEF = $(FLOW_HOME)/platforms/asap7/lef
FLAT_TIMING_LEFS = $(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(sort $(wildcard build/cells/lef/*.lef)) $(PLATFORM_LEF)/fakeram_256x128.lef
flat_corner = $(word 1,$(subst -, ,$*))
flat_mode = $(word 2,$(subst -, ,$*))

check-flat-timing:
	@printf '%s\n' $(FLAT_TIMING_RUNS) | xargs -P $(FLAT_TIMING_JOBS) -I{} $(MAKE) --no-print-directory flat-timing-{}

flat-timing-%:
	@mkdir -p $(CHECKS_OUT)/flat_timing
	@log=$(CHECKS_OUT)/flat_timing/$(flat_corner)_$(flat_mode).log; \
	FLAT_TIMING_PLACED= FLAT_TIMING_CORNER=$(flat_corner) FLAT_TIMING_MODE=$(flat_mode) \
	  FLAT_TIMING_TOP=tlsrx_top FLAT_TIMING_TOP_NETLIST=$(TOP_FINAL_NETLIST) FLAT_TIMING_TOP_SPEF=$(TOP_SPEF_$(flat_corner)) \
	  FLAT_TIMING_LANE=tlsrx_lane FLAT_TIMING_LANE_NETLIST=$(LANE_FINAL_NETLIST) FLAT_TIMING_LANE_SPEF=$(LANE_SPEF_$(flat_corner)) \
	  FLAT_TIMING_COPIES=$(LANE_COPIES) FLAT_TIMING_LIBS='$(CELL_LIBS_$(flat_corner))' FLAT_TIMING_LEFS='$(FLAT_TIMING_LEFS)' \
	  FLAT_TIMING_SDC=$(SDC_$(flat_mode)_tlsrx_top) FLAT_TIMING_TYPICAL_CELLS=fakeram_256x128 \
	  FLAT_TIMING_THREADS=$(FLAT_TIMING_THREADS) FLAT_TIMING_OUT=$(CHECKS_OUT)/flat_timing \
	  timeout $(FLAT_TIMING_TIMEOUT) $(STA) $(CHECKS)/flat_timing.tcl > $$log 2>&1; \
	status=$$?; grep '^FLAT_TIMING \(PASS\|FAIL\)' $$log \
	  || echo "FLAT_TIMING FAIL $(flat_corner) $(flat_mode): no verdict, exit status $$status (124 is the time-out), log $$log"; \
	[ $$status -eq 0 ]

# Clock insertion and skew, each level and corner
# Limits from the specification's power and clock tree section. The top runs
# after the lane, at the same corner, and reads the insertion file that the
# lane's run leaves.
CLOCK_TREE_SKEW_LIMIT ?= 60
CLOCK_TREE_BALANCE_LIMIT ?= 30

clock_tree = CLOCK_TREE_ESTIMATE= CLOCK_TREE_LEVEL=$(1) CLOCK_TREE_CORNER=$(2) CLOCK_TREE_ODB=$(3) CLOCK_TREE_SPEF=$(4) \
  CLOCK_TREE_LIBS='$(5)' CLOCK_TREE_SDC=$(SDC_func_$(1)) CLOCK_TREE_LANE=$(strip $(6)) CLOCK_TREE_LANE_INSERTION=$(strip $(7)) \
  CLOCK_TREE_SKEW_LIMIT=$(CLOCK_TREE_SKEW_LIMIT) CLOCK_TREE_BALANCE_LIMIT=$(CLOCK_TREE_BALANCE_LIMIT) \
  CLOCK_TREE_OUT=$(CHECKS_OUT)/clock_tree \
  $(OPENROAD) -no_init -exit $(CHECKS)/clock_tree.tcl > $(CHECKS_OUT)/clock_tree/$(1)_$(2).log 2>&1; \
  status=$$?; grep '^CLOCK_TREE \(PASS\|FAIL\)' $(CHECKS_OUT)/clock_tree/$(1)_$(2).log \
    || echo "CLOCK_TREE FAIL $(1) $(2): no verdict, exit status $$status"; \
  [ $$status -eq 0 ] || failed=1

check-clock-tree:
	@mkdir -p $(CHECKS_OUT)/clock_tree
	@rm -f $(CHECKS_OUT)/clock_tree/*.insertion
	@failed=0; \
	$(foreach corner,slow fast, \
	  $(call clock_tree,tlsrx_lane,$(corner),$(LANE_FINAL_ODB),$(LANE_SPEF_$(corner)),$(CELL_LIBS_$(corner))); \
	  $(call clock_tree,tlsrx_top,$(corner),$(TOP_FINAL_ODB),$(TOP_SPEF_$(corner)),$(CELL_LIBS_$(corner)) $(LANE_LIB_$(corner)),\
	    tlsrx_lane,$(CHECKS_OUT)/clock_tree/tlsrx_lane_$(corner).insertion); ) \
	exit $$failed

# Power grid via arrays of the top that crowd each other (V7 cuts of
# different vias under 45 nm), on the grid stage's database. On the grid of
# the sixth pass, before flow/scripts/top_pdn.tcl removed the spine stacks on
# the lane drops' arrays, it failed with 168 pairs at y = 138.2 um.
TOP_PDN_ODB ?= build/tlsrx_top/pnr/4_pdn.odb
check-pdn-vias:
	PDN_VIA_ODB=$(TOP_PDN_ODB) $(OPENROAD) -no_init -exit $(CHECKS)/pdn_via_spacing.tcl > $(CHECKS_OUT)/pdn_vias.log 2>&1; \
	status=$$?; grep '^PDN_VIA' $(CHECKS_OUT)/pdn_vias.log || { echo "PDN_VIA FAIL: no verdict"; exit 1; }; \
	! grep -q '^PDN_VIA FAIL' $(CHECKS_OUT)/pdn_vias.log && [ $$status -eq 0 ]

# Bad cases
# Each check must fail on its own bad case, for the reason given, and pass
# its good case where it has one.
CASES = tests/cases
CASES_OUT = $(CHECKS_OUT)/cases

expect = @mkdir -p $(CASES_OUT); \
  if $(2) > $(CASES_OUT)/$(1).log 2>&1; then status=pass; else status=fail; fi; \
  if [ $$status = $(3) ] && grep -Eq '$(4)' $(CASES_OUT)/$(1).log; then \
    echo "check-cases: $(1) gave $(3) as expected"; \
  else \
    echo "check-cases: $(1) gave $$status, expected $(3) with '$(4)'"; cat $(CASES_OUT)/$(1).log; exit 1; \
  fi

# The flat timing cases: two copies of a six-inverter lane under one top,
# with hand-written SPEFs. The good case must pass.
flat_timing_case = FLAT_TIMING_PLACED= FLAT_TIMING_OUT=$(CASES_OUT)/flat_timing/$(1) FLAT_TIMING_CORNER=slow FLAT_TIMING_MODE=func \
  FLAT_TIMING_TOP=tiny_top FLAT_TIMING_TOP_NETLIST=$(CASES)/flat_timing/$(or $(4),tiny_top.v) FLAT_TIMING_TOP_SPEF=$(CASES)/flat_timing/tiny_top.spef \
  FLAT_TIMING_LANE=tiny_lane FLAT_TIMING_LANE_NETLIST=$(CASES)/flat_timing/tiny_lane.v FLAT_TIMING_LANE_SPEF=$(3) FLAT_TIMING_COPIES=2 \
  FLAT_TIMING_SDC=$(CASES)/flat_timing/$(2) FLAT_TIMING_LEFS='$(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(PLATFORM_LEF)/asap7sc7p5t_28_L_1x_220121a.lef' \
  FLAT_TIMING_LIBS='$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*)' \
  $(STA) $(CHECKS)/flat_timing.tcl

# The clock tree cases: one placed block with half of its flops eight buffers
# down the clock. In the balance case its SRAM stands in for a lane, and the
# skew limit is relaxed so that only the balance is judged.
clock_tree_case = CLOCK_TREE_ESTIMATE= CLOCK_TREE_OUT=$(CASES_OUT)/clock_tree/$(1) CLOCK_TREE_LEVEL=tiny_tree CLOCK_TREE_CORNER=slow \
  CLOCK_TREE_ODB=$(CASES_OUT)/clock_tree/tiny_tree.odb CLOCK_TREE_SPEF=$(CASES_OUT)/clock_tree/tiny_tree.spef \
  CLOCK_TREE_SDC=$(CASES)/clock_tree/tiny_tree.sdc CLOCK_TREE_SKEW_LIMIT=$(2) CLOCK_TREE_BALANCE_LIMIT=$(CLOCK_TREE_BALANCE_LIMIT) \
  CLOCK_TREE_LIBS='$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*) $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib' \
  $(3) $(OPENROAD) -no_init -exit $(CHECKS)/clock_tree.tcl

# The top-level IR cases: a 20 um lane with two straps a rail under the
# top's grid, placed by place_tiny_top.tcl. The expect log of each rail
# lands in its own results folder, where the split reads it.
ir_top_case = IR_TOP_NET=$(1) IR_TOP_CONFIG=$(CASES)/ir_top/$(2) IR_TOP_OUT=$(CASES_OUT)/ir_top/$(3) \
  IR_TOP_DEF=$(CASES_OUT)/ir_top/tiny_top.def \
  IR_TOP_LEFS='$(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(PLATFORM_LEF)/asap7sc7p5t_28_R_1x_220121a.lef' \
  IR_TOP_LANE=tiny_lane IR_TOP_LANE_LEF=$(CASES)/ir_top/tiny_lane.lef IR_TOP_LANE_DEF=$(CASES)/ir_top/tiny_lane.def \
  IR_TOP_LANE_REPORT=$(CASES)/ir_top/tiny_lane_report.json IR_TOP_POWER=$(CASES)/ir_top/instances.tsv \
  IR_TOP_SUPPLY_LIB=$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz \
  IR_TOP_RULES=$(KIT_RC_RULES) IR_TOP_VIA_RC=$(KIT_RC_SCRIPT) \
  $(OPENROAD) -no_init -threads 1 -exit $(CHECKS)/ir_top.tcl

check-cases:
	$(call expect,cell_report_excluded,$(PYTHON) $(CHECKS)/cell_report.py excluded_case $(CASES)/cell_report/excluded_cell.v \
	  --out $(CASES_OUT)/cell_report,fail,CELL_REPORT FAIL excluded_case.*2 excluded instances)
	$(call expect,cell_report_slvt,$(PYTHON) $(CHECKS)/cell_report.py slvt_case $(CASES)/cell_report/slvt_over.v \
	  --out $(CASES_OUT)/cell_report,fail,CELL_REPORT FAIL slvt_case.*SLVT 30.00% over 28%)
	$(call expect,reset_xcheck_unreset,$(PYTHON) $(CHECKS)/reset_xcheck.py --rtl rtl/tlsrx_pkg.sv $(CASES)/reset_xcheck/unreset_valid.sv \
	  --out $(CASES_OUT)/reset_xcheck,fail,RESET_XCHECK: cpl_valid is x)
	$(call expect,reset_xcheck_unreset_converted,$(PYTHON) $(CHECKS)/reset_xcheck.py --convert --rtl rtl/tlsrx_pkg.sv \
	  $(CASES)/reset_xcheck/unreset_valid.sv --out $(CASES_OUT)/reset_xcheck/converted,fail,unknown samples.*converted by yosys)
	yosys -q -c $(CASES)/reset_xcheck/synth_case.tcl > $(CASES_OUT)/reset_xcheck_synth.log 2>&1 \
	  || { tail -20 $(CASES_OUT)/reset_xcheck_synth.log; exit 1; }
	$(call expect,reset_xcheck_unreset_netlist,$(PYTHON) $(CHECKS)/reset_xcheck.py \
	  --netlist $(CASES_OUT)/reset_xcheck/unreset_valid_netlist.v --out $(CASES_OUT)/reset_xcheck/netlist,fail,RESET_XCHECK: cpl_valid is x)
	$(call expect,scan_shift_good,$(PYTHON) $(CHECKS)/scan_shift.py scan_case $(CASES)/scan_shift/chains.v \
	  --out $(CASES_OUT)/scan_shift/chains,pass,SCAN_SHIFT PASS scan_case.*2 chains)
	$(call expect,scan_shift_broken_link,$(PYTHON) $(CHECKS)/scan_shift.py scan_case $(CASES)/scan_shift/broken_link.v \
	  --out $(CASES_OUT)/scan_shift/broken_link,fail,SCAN_SHIFT: chain 0 after flop0 reaches nothing)
	$(call expect,scan_shift_enable_tied,$(PYTHON) $(CHECKS)/scan_shift.py scan_case $(CASES)/scan_shift/enable_tied.v \
	  --out $(CASES_OUT)/scan_shift/enable_tied,fail,SCAN_SHIFT: chain 1 .* differs)
	$(call expect,scan_isolation_leaky,$(PYTHON) $(CHECKS)/scan_isolation.py isolation_case $(CASES)/scan_isolation/leaky.v \
	  --liberty $(FLOW_HOME)/platforms/asap7/lib/NLDM --out $(CASES_OUT)/scan_isolation/leaky,fail,SCAN_ISOLATION FAIL isolation_case: 1 of 2 scan inputs .*scan_in\[0\] reaches the data of flop flop0)
	$(call expect,scan_isolation_isolated,$(PYTHON) $(CHECKS)/scan_isolation.py isolation_case $(CASES)/scan_isolation/isolated.v \
	  --liberty $(FLOW_HOME)/platforms/asap7/lib/NLDM --out $(CASES_OUT)/scan_isolation/isolated,pass,SCAN_ISOLATION PASS isolation_case: 2 scan inputs)
	$(call expect,scan_isolation_lane_out_leak,$(PYTHON) $(CHECKS)/scan_isolation.py lane_out_case $(CASES)/scan_isolation/lane_out_leak.v \
	  --lane-outputs tiny_lane --liberty $(FLOW_HOME)/platforms/asap7/lib/NLDM --out $(CASES_OUT)/scan_isolation/lane_out_leak,fail,SCAN_ISOLATION FAIL lane_out_case: .*u_lane/scan_out reaches data_gate/B)
	$(call expect,scan_isolation_lane_out_clean,$(PYTHON) $(CHECKS)/scan_isolation.py lane_out_case $(CASES)/scan_isolation/lane_out_clean.v \
	  --lane-outputs tiny_lane --liberty $(FLOW_HOME)/platforms/asap7/lib/NLDM --out $(CASES_OUT)/scan_isolation/lane_out_clean,pass,SCAN_ISOLATION PASS lane_out_case: 1 lane scan outputs)
	@mkdir -p $(CASES_OUT)/ir_top/no_sources $(CASES_OUT)/ir_top/off_rail $(CASES_OUT)/ir_top/good
	$(OPENROAD) -no_init -exit $(CASES)/ir_top/place_tiny_top.tcl > $(CASES_OUT)/ir_top/place.log 2>&1 \
	  || { tail -20 $(CASES_OUT)/ir_top/place.log; exit 1; }
	$(call expect,ir_top/no_sources/VSS,$(call ir_top_case,VSS,no_vss_sources.toml,no_sources),fail,IR_TOP FAIL VSS: .*has no sources.VSS)
	$(call expect,ir_top/off_rail/VDD,$(call ir_top_case,VDD,source_off_rail.toml,off_rail),\
	  fail,IR_TOP FAIL VDD: source at \(16.960, 15.000\) on M9 touches no VDD shape)
	$(call expect,ir_top/good/VDD,$(call ir_top_case,VDD,tiny_top.toml,good),pass,IR_TOP DONE VDD)
	$(call expect,ir_top/good/VSS,$(call ir_top_case,VSS,tiny_top.toml,good),pass,IR_TOP DONE VSS)
	$(call expect,ir_split_good,$(PYTHON) $(CHECKS)/ir_split.py --lane $(CASES)/ir_split/lane_within.json \
	  --top-ir $(CASES_OUT)/ir_top/good,pass,IR_SPLIT PASS: lane 0.410% \(sign-off\), top [0-9.]+% \(own check\))
	$(call expect,ir_split_lane_over,$(PYTHON) $(CHECKS)/ir_split.py --lane $(CASES)/ir_split/lane_over.json \
	  --top-ir $(CASES_OUT)/ir_top/good,fail,IR_SPLIT FAIL: tlsrx_lane 0.720% over 0.6%)
	$(call expect,ir_split_missing_report,$(PYTHON) $(CHECKS)/ir_split.py --lane $(CASES)/ir_split/absent.json \
	  --top-ir $(CASES_OUT)/ir_top/good,fail,IR_SPLIT FAIL: .*absent.json not found)
	$(call expect,ir_split_missing_rail,$(PYTHON) $(CHECKS)/ir_split.py --lane $(CASES)/ir_split/lane_within.json \
	  --top-ir $(CASES_OUT)/ir_top/no_sources,fail,IR_SPLIT FAIL: .*no_sources/VDD.log not found)
	$(call expect,ir_split_solver_error,$(PYTHON) $(CHECKS)/ir_split.py --lane $(CASES)/ir_split/lane_within.json \
	  --top-ir $(CASES)/ir_split/solver_error,fail,IR_SPLIT FAIL: solver or model error .*PSM-0079)
	$(call expect,ir_split_unparsed,$(PYTHON) $(CHECKS)/ir_split.py --lane $(CASES)/ir_split/lane_within.json \
	  --top-ir $(CASES)/ir_split/unparsed,fail,IR_SPLIT FAIL: cannot read line 3 of .*VDD.voltage.csv)
	$(call expect,ir_split_no_figure,$(PYTHON) $(CHECKS)/ir_split.py --lane $(CASES)/ir_split/lane_within.json \
	  --top-ir $(CASES)/ir_split/no_figure,fail,IR_SPLIT FAIL: .*holds no voltage, so VDD has no figure)
	@mkdir -p $(CASES_OUT)/clock_slew
	$(OPENROAD) -no_init -exit $(CASES)/clock_slew/place_tiny_clock.tcl > $(CASES_OUT)/clock_slew/place.log 2>&1 \
	  || { tail -20 $(CASES_OUT)/clock_slew/place.log; exit 1; }
	$(call expect,clock_slew_tight,CLOCK_SLEW_OUT=$(CASES_OUT)/clock_slew CLOCK_SLEW_LEVEL=tiny_clock CLOCK_SLEW_MODE=func \
	  CLOCK_SLEW_CORNER=slow CLOCK_SLEW_ODB=$(CASES_OUT)/clock_slew/tiny_clock.odb CLOCK_SLEW_SDC=$(CASES)/clock_slew/tiny_clock.sdc \
	  CLOCK_SLEW_SPEF=$(CASES_OUT)/clock_slew/tiny_clock.spef \
	  CLOCK_SLEW_LIBS='$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*)' \
	  $(OPENROAD) -no_init -exit $(CHECKS)/clock_slew.tcl,fail,CLOCK_SLEW FAIL tiny_clock func slow: .* pins over)
	@mkdir -p $(CASES_OUT)/flat_timing
	$(call expect,flat_timing_setup_miss,\
	  $(call flat_timing_case,setup_miss,tiny_top.sdc,$(CASES)/flat_timing/tiny_lane.spef),fail,FLAT_TIMING FAIL slow func: setup WNS -[0-9.]+ ps)
	$(call expect,flat_timing_unannotated,\
	  $(call flat_timing_case,unannotated,tiny_top_relaxed.sdc,$(CASES)/flat_timing/tiny_lane_unannotated.spef),fail,FLAT_TIMING FAIL slow func: 2 loaded drivers unannotated in the lanes)
	$(call expect,flat_timing_missing_spef,\
	  $(call flat_timing_case,missing_spef,tiny_top_relaxed.sdc,$(CASES_OUT)/flat_timing/absent.spef),fail,FLAT_TIMING FAIL slow func: not found: .*absent.spef)
	$(call expect,flat_timing_unlinked,\
	  $(call flat_timing_case,unlinked,tiny_top_relaxed.sdc,$(CASES)/flat_timing/tiny_lane.spef,tiny_top_unlinked.v),fail,FLAT_TIMING FAIL slow func: 1 unlinked instances)
	$(call expect,flat_timing_good,\
	  $(call flat_timing_case,good,tiny_top_relaxed.sdc,$(CASES)/flat_timing/tiny_lane.spef),pass,FLAT_TIMING PASS slow func: setup WNS [0-9.]+)
	@mkdir -p $(CASES_OUT)/clock_tree
	$(OPENROAD) -no_init -exit $(CASES)/clock_tree/place_tiny_tree.tcl > $(CASES_OUT)/clock_tree/place.log 2>&1 \
	  || { tail -20 $(CASES_OUT)/clock_tree/place.log; exit 1; }
	$(call expect,clock_tree_skew,\
	  $(call clock_tree_case,skew,$(CLOCK_TREE_SKEW_LIMIT)),fail,CLOCK_TREE FAIL tiny_tree slow: clk skew [0-9.]+ ps over $(CLOCK_TREE_SKEW_LIMIT) ps)
	$(call expect,clock_tree_balance,$(call clock_tree_case,balance,500,\
	  CLOCK_TREE_LANE=fakeram_256x128 CLOCK_TREE_LANE_INSERTION=$(CASES)/clock_tree/lane_insertion.txt),fail,CLOCK_TREE FAIL tiny_tree slow: clk at sram/clk: lane registers at [0-9.]+ ps)
	$(call expect,free_tracks_on,$(PYTHON) $(CHECKS)/free_tracks.py $(CASES)/free_tracks/on_free_track.def 0.016 0.064 3,\
	  fail,FREE_TRACKS FAIL 1 of 5 M6 shapes)
	$(call expect,free_tracks_off,$(PYTHON) $(CHECKS)/free_tracks.py $(CASES)/free_tracks/off_free_tracks.def 0.016 0.064 3,\
	  pass,FREE_TRACKS PASS 5 M6 shapes)

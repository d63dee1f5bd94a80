# Approved cell views and synthesis of both levels

.PHONY: cells synth-lane synth-top content-check

PYTHON ?= python3
THREADS ?= 4

# Content stamps
# A stamp holds the hash of its inputs' names and contents and is rewritten
# only when that hash changes. Targets behind a stamp therefore rebuild when
# an input's content changes, whatever the file dates say.
define content_stamp
@mkdir -p $(@D)
@sha256sum $(sort $(1)) | sha256sum > $@.$$$$ && if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi
endef

content-check:

# Cell views
KIT_LIBERTY = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_*VT_*_nldm_2*.lib*)
KIT_LEF = $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef)
KIT_NETLISTS = $(wildcard $(PDK_ROOT)/asap7/netlist/asap7sc7p5t_28_*.cdl)
CELL_INPUTS = flow/cells/make_cell_list.py $(KIT_LIBERTY) $(KIT_LEF) $(KIT_NETLISTS)

build/cells/inputs.sha256: content-check
	$(call content_stamp,$(CELL_INPUTS))

build/cells/views.sha256: build/cells/inputs.sha256
	$(PYTHON) flow/cells/make_cell_list.py --out build/cells --list flow/cells/approved_cells.txt
	cp $< $@

cells: build/cells/views.sha256

# Synthesis
# ORFS runs with its work folders under each level's synth folder. Its own
# date checks are bypassed by clearing them, since the stamp has already
# decided that the inputs changed.
#
# DONT_USE_CELLS must be on the command line because the platform sets it
# after the design's configuration. DFFHQx4 has no scan twin, and scan flops
# and clock gates come from the scan step or the RTL's wrapper, never from
# mapping. Logic is mapped to LVT only, because ABC given all three flavours
# took SLVT for 38 % of the lane's cells, above the 28 % cap. RVT and SLVT
# stay in the views for repair after placement.
SYNTH_DONT_USE = SDF* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_R *_ASAP7_75t_SL
SYNTH_INPUTS = $(wildcard rtl/*.sv) flow/cells/cells.mk mk/synth.mk $(wildcard flow/synth/*) build/cells/views.sha256

orfs_synth = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(CURDIR)/build/$(1)/synth/orfs \
  RESULTS_DIR=$(CURDIR)/build/$(1)/synth/orfs/results \
  LOG_DIR=$(CURDIR)/build/$(1)/synth/orfs/logs \
  REPORTS_DIR=$(CURDIR)/build/$(1)/synth/orfs/reports \
  OBJECTS_DIR=$(CURDIR)/build/$(1)/synth/orfs/objects \
  NUM_CORES=$(THREADS) \
  DONT_USE_CELLS='$(SYNTH_DONT_USE)'

build/tlsrx_lane/synth/inputs.sha256: content-check build/cells/views.sha256
	$(call content_stamp,$(SYNTH_INPUTS) flow/tlsrx_lane/config.mk constraints/tlsrx_lane.sdc)

build/tlsrx_lane/synth/1_synth.v: build/tlsrx_lane/synth/inputs.sha256
	rm -rf build/tlsrx_lane/synth/orfs
	TMPDIR=/tmp $(call orfs_synth,tlsrx_lane) synth
	$(PYTHON) flow/synth/count_cells.py build/tlsrx_lane/synth/orfs/results/1_2_yosys.v --top tlsrx_lane \
	  --report build/tlsrx_lane/synth/cell_count.txt
	cp constraints/tlsrx_lane.sdc build/tlsrx_lane/synth/1_synth.sdc
	cp build/tlsrx_lane/synth/orfs/results/1_2_yosys.v $@

synth-lane: build/tlsrx_lane/synth/1_synth.v

# The top links the lane as a black box, which has no LEF until the lane is
# built, so ORFS stops at the Yosys netlist here.
build/tlsrx_top/synth/inputs.sha256: content-check build/cells/views.sha256
	$(call content_stamp,$(SYNTH_INPUTS) flow/tlsrx_top/config.mk constraints/tlsrx_top.sdc)

build/tlsrx_top/synth/1_synth.v: build/tlsrx_top/synth/inputs.sha256
	rm -rf build/tlsrx_top/synth/orfs
	TMPDIR=/tmp $(call orfs_synth,tlsrx_top) $(CURDIR)/build/tlsrx_top/synth/orfs/results/1_2_yosys.v
	$(PYTHON) flow/synth/count_cells.py build/tlsrx_top/synth/orfs/results/1_2_yosys.v --top tlsrx_top \
	  --report build/tlsrx_top/synth/cell_count.txt
	cp constraints/tlsrx_top.sdc build/tlsrx_top/synth/1_synth.sdc
	cp build/tlsrx_top/synth/orfs/results/1_2_yosys.v $@

synth-top: build/tlsrx_top/synth/1_synth.v

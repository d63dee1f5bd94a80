# Floorplan to detailed placement for the lane and the top

.PHONY: floorplan-lane place-lane abstract-lane floorplan-top place-top pnr-keys

OPENROAD ?= openroad
OPENROAD_PYTHON ?= $(OPENROAD) -python -no_init -exit

LANE_NETLIST ?= build/tlsrx_lane/synth/1_synth.v
TOP_NETLIST ?= build/tlsrx_top/synth/1_synth.v
LANE_SDC ?= constraints/tlsrx_lane.sdc
TOP_SDC ?= constraints/tlsrx_top.sdc
LANE_ABSTRACT = build/tlsrx_lane/pnr/tlsrx_lane.lef

# Stage keys
# A stage's key is the hash of the previous stage's key and of the stage's
# own inputs. It is rewritten only when that hash changes, so a stage reruns
# when the content of anything upstream changed and never for a file date
# alone. Keys are computed on every make, which takes a second.
define pnr_key
@mkdir -p $(@D)
@sha256sum $(1) | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

pnr-keys:

PNR_COMMON = flow/scripts/settings.tcl build/cells/views.sha256
PNR_INPUTS_tlsrx_lane = $(PNR_COMMON) flow/tlsrx_lane/pnr.tcl
PNR_INPUTS_tlsrx_top = $(PNR_COMMON) flow/tlsrx_top/pnr.tcl $(LANE_ABSTRACT) build/tlsrx_lane/pnr/tlsrx_lane.top_obs
PNR_DEPS_tlsrx_lane = build/cells/views.sha256 $(LANE_NETLIST)
PNR_DEPS_tlsrx_top = build/cells/views.sha256 $(TOP_NETLIST) $(LANE_ABSTRACT)
PNR_ENV_tlsrx_lane = LEVEL=tlsrx_lane NETLIST=$(LANE_NETLIST) SDC_FILE=$(LANE_SDC)
PNR_ENV_tlsrx_top = LEVEL=tlsrx_top NETLIST=$(TOP_NETLIST) SDC_FILE=$(TOP_SDC)

# One stage: level, stage, script, previous stage, further inputs and the
# product when it is not the stage's database
define pnr_stage
build/$(1)/pnr/$(2).key: $(if $(4),build/$(1)/pnr/$(4).key) $$(PNR_DEPS_$(1)) pnr-keys
	$$(call pnr_key,$(if $(4),build/$(1)/pnr/$(4).key) $$(PNR_INPUTS_$(1)) flow/scripts/$(3).tcl $(5))

build/$(1)/pnr/$(or $(6),$(2).odb): build/$(1)/pnr/$(2).key | $(if $(4),build/$(1)/pnr/$(4).odb)
	@mkdir -p build/$(1)/pnr/logs
	@rm -f $$@
	@echo "$(1): $(2)"
	@start=$$$$(date +%s); \
	$$(PNR_ENV_$(1)) $$(OPENROAD) -threads 4 -no_init -exit flow/scripts/$(3).tcl \
	  > build/$(1)/pnr/logs/$(2).log 2>&1 || { tail -20 build/$(1)/pnr/logs/$(2).log; exit 1; }; \
	echo "$(1): $(2) took $$$$(( $$$$(date +%s) - start )) s"
endef

# Lane stages
$(eval $(call pnr_stage,tlsrx_lane,1_floorplan,lane_floorplan,,$(LANE_NETLIST)))
$(eval $(call pnr_stage,tlsrx_lane,2_pins,lane_pins,1_floorplan))
$(eval $(call pnr_stage,tlsrx_lane,3_macros,lane_macros,2_pins))
$(eval $(call pnr_stage,tlsrx_lane,4_pdn,lane_pdn,3_macros))
$(eval $(call pnr_stage,tlsrx_lane,5_scan,scan_swap,4_pdn))
$(eval $(call pnr_stage,tlsrx_lane,6_gplace,global_place,5_scan,$(LANE_SDC)))
$(eval $(call pnr_stage,tlsrx_lane,7_resize,resize,6_gplace,$(LANE_SDC)))
$(eval $(call pnr_stage,tlsrx_lane,8_dplace,detail_place,7_resize,$(LANE_SDC)))
$(eval $(call pnr_stage,tlsrx_lane,9_report,placed_report,8_dplace,$(LANE_SDC),reports/placed.rpt))

# Top stages
$(eval $(call pnr_stage,tlsrx_top,1_floorplan,top_floorplan,,$(TOP_NETLIST)))
$(eval $(call pnr_stage,tlsrx_top,2_pins,top_pins,1_floorplan))
$(eval $(call pnr_stage,tlsrx_top,3_macros,top_macros,2_pins))
$(eval $(call pnr_stage,tlsrx_top,4_pdn,top_pdn,3_macros,flow/scripts/pdn_stacks.tcl))
$(eval $(call pnr_stage,tlsrx_top,5_scan,scan_swap,4_pdn))
$(eval $(call pnr_stage,tlsrx_top,6_gplace,global_place,5_scan,$(TOP_SDC)))
$(eval $(call pnr_stage,tlsrx_top,7_resize,resize,6_gplace,$(TOP_SDC)))
$(eval $(call pnr_stage,tlsrx_top,8_dplace,detail_place,7_resize,$(TOP_SDC)))
$(eval $(call pnr_stage,tlsrx_top,9_report,placed_report,8_dplace,$(TOP_SDC),reports/placed.rpt))

# Lane abstract
# Written from the power grid stage, which fixes the outline, pins, grid
# and free tracks, so the top does not rerun for a new lane placement.
$(eval $(call pnr_stage,tlsrx_lane,abstract,lane_abstract,4_pdn,,tlsrx_lane.lef))

build/tlsrx_lane/pnr/tlsrx_lane.top_obs: $(LANE_ABSTRACT)

# Floorplan check
check_floorplan = $(OPENROAD_PYTHON) scripts/checks/floorplan_check.py

floorplan-lane: build/tlsrx_lane/pnr/4_pdn.odb
	$(check_floorplan) tlsrx_lane build/tlsrx_lane/pnr/4_pdn.odb

place-lane: build/tlsrx_lane/pnr/reports/placed.rpt
	$(check_floorplan) tlsrx_lane build/tlsrx_lane/pnr/8_dplace.odb

abstract-lane: $(LANE_ABSTRACT)

floorplan-top: build/tlsrx_top/pnr/4_pdn.odb
	$(check_floorplan) tlsrx_top build/tlsrx_top/pnr/4_pdn.odb

place-top: build/tlsrx_top/pnr/reports/placed.rpt
	$(check_floorplan) tlsrx_top build/tlsrx_top/pnr/8_dplace.odb

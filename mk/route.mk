# Lane from placement to GDS, its views for the top, and its ECO

.PHONY: route-lane views-lane eco-lane

ROUTE_INPUTS = flow/scripts/route_settings.tcl $(LANE_SDC)

# Stages
# They use the placement stages' keys, so a stage reruns when anything
# upstream changed in content, and only then.
$(eval $(call pnr_stage,tlsrx_lane,10_cts,cts,8_dplace,$(ROUTE_INPUTS) flow/scripts/scan_stitch.tcl flow/scripts/sram_clock.tcl))
$(eval $(call pnr_stage,tlsrx_lane,11_groute,global_route,10_cts,$(ROUTE_INPUTS)))
$(eval $(call pnr_stage,tlsrx_lane,11_taps,sram_taps,11_groute,$(ROUTE_INPUTS) flow/scripts/sram_clock.tcl))
$(eval $(call pnr_stage,tlsrx_lane,11_repair,groute_repair,11_taps,$(ROUTE_INPUTS)))
$(eval $(call pnr_stage,tlsrx_lane,12_droute,detail_route,11_repair,$(ROUTE_INPUTS)))
$(eval $(call pnr_stage,tlsrx_lane,13_fill,fill,12_droute,$(ROUTE_INPUTS)))
$(eval $(call pnr_stage,tlsrx_lane,final,final,13_fill,$(ROUTE_INPUTS)))

route-lane: build/tlsrx_lane/pnr/final.odb

# ECO
# The ECO starts from the routed lane, which make still builds from the
# frozen scripts, and writes its own final database, netlist and GDS. It
# runs in five rounds, each from the last one's final database and its
# extraction: the first round's reroute took setup from +10.3 ps on its
# estimate to -22.1 ps, and its router stopped with 72 violations. The
# third also splits the clock leaves that slew too much (ECO_CLOCK_LEAVES,
# flow/scripts/clock_leaves.tcl), and the fourth mends the hold that the
# split leaves' new arrivals left (on the row-cut lane -13.7 ps at FF at
# one register, which sizing and 12 hold buffers took to +8.3 ps). The
# fifth moves the far buffers of slow clock branches whose registers arrive
# late to the centre of their registers (ECO_CLOCK_BRANCHES=place): on the
# row-cut lane g_bank[5]'s branch buffer, which had set port register skew
# at 86.4 ps, and port register skew then read 41.9 ps at SS.
LANE_ECO = build/tlsrx_lane/eco
LANE_ECO_ENV = $(PNR_ENV_tlsrx_lane) PNR_DIR=$(LANE_ECO)

$(LANE_ECO)/eco.key: build/tlsrx_lane/pnr/final.key pnr-keys
	$(call pnr_key,build/tlsrx_lane/pnr/final.key $(PNR_INPUTS_tlsrx_lane) flow/scripts/eco.tcl flow/scripts/clock_leaves.tcl flow/scripts/slew_nets.tcl mk/route.mk $(ROUTE_INPUTS))

# Each round is a target of its own in a folder of its own, so that a make
# stopped between rounds goes on from the last round that finished. The
# fifth round and its final database stand in the ECO's own folder, which
# the views, the checks and sign-off read.
lane_eco_round = $(PNR_ENV_tlsrx_lane) PNR_DIR=$(1) $(2) ECO_LOG=$(1)/logs/eco.log $(OPENROAD) -threads 4 -no_init -exit flow/scripts/eco.tcl \
	  > $(1)/logs/eco.log 2>&1 || { tail -20 $(1)/logs/eco.log; exit 1; }
lane_eco_final = $(PNR_ENV_tlsrx_lane) PNR_DIR=$(1) FINAL_SOURCE=eco $(OPENROAD) -threads 4 -no_init -exit flow/scripts/final.tcl \
	  > $(1)/logs/final.log 2>&1 || { tail -20 $(1)/logs/final.log; exit 1; }
lane_eco_start = ECO_START=$(1)/final.odb ECO_START_DRC=$(1)/reports/route_drc_eco.rpt

# lane_eco_stage: round, folder, previous round's folder (none for the
# first), the round's own settings
define lane_eco_stage
$(2)/final.odb: $(LANE_ECO)/eco.key $(if $(3),$(3)/final.odb) | build/tlsrx_lane/pnr/final.odb
	@mkdir -p $(2)/logs
	@rm -f $$@ $(2)/eco.odb
	@echo "tlsrx_lane: eco, round $(1)"
	@start=$$$$(date +%s); \
	$$(call lane_eco_round,$(2),$(if $(3),$$(call lane_eco_start,$(3))) $(4)); \
	$$(call lane_eco_final,$(2)); \
	echo "tlsrx_lane: eco, round $(1) took $$$$(( $$$$(date +%s) - start )) s"
endef

$(eval $(call lane_eco_stage,1,$(LANE_ECO)/round1,,))
$(eval $(call lane_eco_stage,2,$(LANE_ECO)/round2,$(LANE_ECO)/round1,))
$(eval $(call lane_eco_stage,3,$(LANE_ECO)/round3,$(LANE_ECO)/round2,ECO_CLOCK_LEAVES=1))
$(eval $(call lane_eco_stage,4,$(LANE_ECO)/round4,$(LANE_ECO)/round3,))
$(eval $(call lane_eco_stage,5,$(LANE_ECO),$(LANE_ECO)/round4,ECO_CLOCK_BRANCHES=place))

eco-lane: $(LANE_ECO)/final.odb

# Views
# They are written from the ECO's final database, whose netlist, GDS and
# parasitics the top carries. Each Liberty corner is written in a session
# of its own.
LANE_VIEWS = build/tlsrx_lane/views
LANE_VIEW_KEY = $(LANE_VIEWS)/views.key
LANE_VIEW_FILES = $(foreach corner,slow typical fast,$(LANE_VIEWS)/tlsrx_lane_$(corner).lib) $(LANE_VIEWS)/tlsrx_lane.lef

$(LANE_VIEW_KEY): $(LANE_ECO)/eco.key pnr-keys
	$(call pnr_key,$(LANE_ECO)/eco.key $(PNR_INPUTS_tlsrx_lane) flow/scripts/lane_views.tcl $(ROUTE_INPUTS))

define lane_view
$(1): $(LANE_VIEW_KEY) | $(LANE_ECO)/final.odb
	@rm -f $$@
	@echo "tlsrx_lane: views, $(2)"
	@$$(LANE_ECO_ENV) VIEW=$(2) $$(OPENROAD) -threads 4 -no_init -exit flow/scripts/lane_views.tcl \
	  > $(LANE_ECO)/logs/views_$(2).log 2>&1 || { tail -20 $(LANE_ECO)/logs/views_$(2).log; exit 1; }
endef

$(foreach corner,slow typical fast,$(eval $(call lane_view,$(LANE_VIEWS)/tlsrx_lane_$(corner).lib,$(corner))))
$(eval $(call lane_view,$(LANE_VIEWS)/tlsrx_lane.lef,abstract))

# The abstract view copies the placement stages' abstract, which nothing
# else here builds: from a clean checkout make views-lane stopped there.
$(LANE_VIEWS)/tlsrx_lane.lef: | $(LANE_ABSTRACT)

views-lane: $(LANE_VIEW_FILES)

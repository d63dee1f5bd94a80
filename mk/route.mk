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
# runs in four rounds, each from the last one's final database and its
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

lane_eco_round = $(LANE_ECO_ENV) $(1) ECO_LOG=$(LANE_ECO)/logs/eco$(2).log $(OPENROAD) -threads 4 -no_init -exit flow/scripts/eco.tcl \
	  > $(LANE_ECO)/logs/eco$(2).log 2>&1 || { tail -20 $(LANE_ECO)/logs/eco$(2).log; exit 1; }
lane_eco_final = $(LANE_ECO_ENV) FINAL_SOURCE=eco $(OPENROAD) -threads 4 -no_init -exit flow/scripts/final.tcl \
	  > $(LANE_ECO)/logs/final$(1).log 2>&1 || { tail -20 $(LANE_ECO)/logs/final$(1).log; exit 1; }

$(LANE_ECO)/eco.odb: $(LANE_ECO)/eco.key | build/tlsrx_lane/pnr/final.odb
	@mkdir -p $(LANE_ECO)/logs
	@rm -f $@
	@echo "tlsrx_lane: eco, first round"
	@$(call lane_eco_round,,_1)
	@$(call lane_eco_final,_1)
	@echo "tlsrx_lane: eco, second round"
	@$(call lane_eco_round,ECO_START=$(LANE_ECO)/final.odb ECO_START_DRC=$(LANE_ECO)/reports/route_drc_eco.rpt,_2)
	@$(call lane_eco_final,_2)
	@echo "tlsrx_lane: eco, third round"
	@$(call lane_eco_round,ECO_START=$(LANE_ECO)/final.odb ECO_START_DRC=$(LANE_ECO)/reports/route_drc_eco.rpt ECO_CLOCK_LEAVES=1,_3)
	@$(call lane_eco_final,_3)
	@echo "tlsrx_lane: eco, fourth round"
	@$(call lane_eco_round,ECO_START=$(LANE_ECO)/final.odb ECO_START_DRC=$(LANE_ECO)/reports/route_drc_eco.rpt,_4)
	@$(call lane_eco_final,_4)
	@echo "tlsrx_lane: eco, fifth round"
	@$(call lane_eco_round,ECO_START=$(LANE_ECO)/final.odb ECO_START_DRC=$(LANE_ECO)/reports/route_drc_eco.rpt ECO_CLOCK_BRANCHES=place,)

$(LANE_ECO)/final.odb: $(LANE_ECO)/eco.odb
	@rm -f $@
	@echo "tlsrx_lane: eco final"
	@$(call lane_eco_final,)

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

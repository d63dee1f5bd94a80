# Top from placement to GDS, and its layout picture

.PHONY: route-top pictures-top

# Lane products that the top takes once they exist
# Timing views set the lanes' clock insertion and time their paths, and
# the routed lane's GDS goes into the top's. Each joins a stage's key when
# it appears, so that stage and the later ones run again.
LANE_TIMING_VIEWS = $(wildcard build/tlsrx_lane/views/tlsrx_lane_*.lib build/tlsrx_lane/views/tlsrx_lane_*.clock)
LANE_GDS = build/tlsrx_lane/eco/final.gds
TOP_ROUTE_INPUTS = flow/scripts/route_settings.tcl flow/scripts/top_route_settings.tcl flow/scripts/top_clock_trim.tcl $(TOP_SDC) $(LANE_TIMING_VIEWS)

# Stages
$(eval $(call pnr_stage,tlsrx_top,10_cts,top_cts,8_dplace,$(TOP_ROUTE_INPUTS) flow/scripts/top_scan_stitch.tcl))
$(eval $(call pnr_stage,tlsrx_top,11_route,top_global_route,10_cts,$(TOP_ROUTE_INPUTS)))
$(eval $(call pnr_stage,tlsrx_top,11_groute,top_groute_repair,11_route,$(TOP_ROUTE_INPUTS)))
$(eval $(call pnr_stage,tlsrx_top,12_droute,detail_route,11_groute,$(TOP_ROUTE_INPUTS)))
$(eval $(call pnr_stage,tlsrx_top,13_fill,fill,12_droute,$(TOP_ROUTE_INPUTS)))
$(eval $(call pnr_stage,tlsrx_top,final,final,13_fill,$(TOP_ROUTE_INPUTS) $(wildcard $(LANE_GDS))))

route-top: build/tlsrx_top/pnr/final.odb

# ECO
# A timing ECO on the routed top, as on the lane (flow/scripts/eco.tcl):
# repair on the routed database's own extraction with every unchanged cell
# locked, the changed nets rerouted, fill, and a final database, netlist,
# extraction and GDS in a folder of its own. Sign-off reads it with
# -D layout=eco.
TOP_ECO = build/tlsrx_top/eco
TOP_ECO_ENV = $(PNR_ENV_tlsrx_top) PNR_DIR=$(TOP_ECO)

.PHONY: eco-top

$(TOP_ECO)/eco.key: build/tlsrx_top/pnr/final.key pnr-keys
	$(call pnr_key,build/tlsrx_top/pnr/final.key $(PNR_INPUTS_tlsrx_top) flow/scripts/eco.tcl flow/scripts/clock_leaves.tcl flow/scripts/slew_nets.tcl mk/top_route.mk $(TOP_ROUTE_INPUTS) $(wildcard $(LANE_GDS)))

$(TOP_ECO)/final.odb: $(TOP_ECO)/eco.key | build/tlsrx_top/pnr/final.odb
	@mkdir -p $(TOP_ECO)/logs
	@rm -f $@
	@echo "tlsrx_top: eco"
	@$(TOP_ECO_ENV) ECO_LOG=$(TOP_ECO)/logs/eco.log $(OPENROAD) -threads 4 -no_init -exit flow/scripts/eco.tcl \
	  > $(TOP_ECO)/logs/eco.log 2>&1 || { tail -20 $(TOP_ECO)/logs/eco.log; exit 1; }
	@echo "tlsrx_top: eco final"
	@$(TOP_ECO_ENV) FINAL_SOURCE=eco $(OPENROAD) -threads 4 -no_init -exit flow/scripts/final.tcl \
	  > $(TOP_ECO)/logs/final.log 2>&1 || { tail -20 $(TOP_ECO)/logs/final.log; exit 1; }

eco-top: $(TOP_ECO)/final.odb

# Pictures
# Lanes and cells without wires, for the README: the top after its clock
# tree, and the routed top once it exists.
.PHONY: pictures-top-clock-tree

pictures: pictures-top-clock-tree

top_picture = mkdir -p build/pictures; \
  LEVEL=tlsrx_top STAGE=$(1) PICTURE=build/pictures/$(2).png QT_QPA_PLATFORM=offscreen \
  $(OPENROAD) -gui -no_init -exit flow/scripts/layout_picture.tcl > build/pictures/$(2).log 2>&1; \
  convert build/pictures/$(2).png -resize 1200x -colors 16 doc/images/$(2).png

pictures-top-clock-tree: build/tlsrx_top/pnr/10_cts.odb
	$(call top_picture,pnr/10_cts,tlsrx_top_clock_tree)

pictures-top: build/tlsrx_top/pnr/final.odb
	$(call top_picture,pnr/final,tlsrx_top_routed)

# First pass past a congested global route
# The route stage stops on any overflow and saves its database apart. This
# takes that database on through detailed route, fill and GDS in a folder of
# its own, without the repair after global route, so that the top's layout
# and sign-off can be judged while the overflow is worked on. The router
# stops after its second iteration, since each took about 35 minutes.
TOP_CONGESTED = build/tlsrx_top/congested
TOP_CONGESTED_ENV = $(PNR_ENV_tlsrx_top) PNR_DIR=$(TOP_CONGESTED)

.PHONY: route-top-congested pictures-top-congested

route-top-congested:
	@test -f build/tlsrx_top/pnr/11_route_congested.odb || { echo "No congested global route to take on."; exit 1; }
	@mkdir -p $(TOP_CONGESTED)/logs
	cp build/tlsrx_top/pnr/11_route_congested.odb $(TOP_CONGESTED)/11_groute.odb
	$(TOP_CONGESTED_ENV) ROUTE_LAST_ITERATION=1 $(OPENROAD) -threads 8 -no_init -exit flow/scripts/detail_route.tcl \
	  > $(TOP_CONGESTED)/logs/12_droute.log 2>&1 || { tail -20 $(TOP_CONGESTED)/logs/12_droute.log; exit 1; }
	$(TOP_CONGESTED_ENV) $(OPENROAD) -threads 4 -no_init -exit flow/scripts/fill.tcl \
	  > $(TOP_CONGESTED)/logs/13_fill.log 2>&1 || { tail -20 $(TOP_CONGESTED)/logs/13_fill.log; exit 1; }
	$(TOP_CONGESTED_ENV) $(OPENROAD) -threads 4 -no_init -exit flow/scripts/final.tcl \
	  > $(TOP_CONGESTED)/logs/final.log 2>&1 || { tail -20 $(TOP_CONGESTED)/logs/final.log; exit 1; }

pictures-top-congested:
	$(call top_picture,congested/final,tlsrx_top_routed)

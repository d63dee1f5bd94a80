# Hand-off views of both levels for chip integration

.PHONY: views handoff-lane handoff-top

views: handoff-lane handoff-top

# The hand-off has its own folder and key in each level, and no stage reads
# from it, so writing views never reruns placement or routing. A key is
# computed like the stages' keys, from the key of the layout it is written
# from and from its own scripts.
HANDOFF_THREADS ?= 2
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func shift

# Extraction rules of a corner, where the kit has a set of its own for it.
# The ASAP7 kit has one set, which every corner then reads.
HANDOFF_RULES_SS ?=
HANDOFF_RULES_TT ?=
HANDOFF_RULES_FF ?=

HANDOFF_SCRIPTS = flow/scripts/handoff.tcl scripts/checks/handoff_check.py scripts/checks/cell_report.py \
  flow/cells/approved_cells.txt mk/views.mk $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_RULES_$(corner)))

LANE_HANDOFF ?= build/tlsrx_lane/handoff
LANE_HANDOFF_FROM ?= $(LANE_ECO)/final
LANE_HANDOFF_KEY = $(LANE_HANDOFF)/handoff.key
TOP_HANDOFF ?= build/tlsrx_top/handoff
TOP_HANDOFF_FROM ?= build/tlsrx_top/pnr/final
TOP_HANDOFF_KEY = $(TOP_HANDOFF)/handoff.key

$(LANE_HANDOFF_KEY): $(LANE_VIEW_KEY) pnr-keys
	$(call pnr_key,$(LANE_VIEW_KEY) $(PNR_INPUTS_tlsrx_lane) $(ROUTE_INPUTS) $(SDC_shift_tlsrx_lane) $(HANDOFF_SCRIPTS))

$(TOP_HANDOFF_KEY): build/tlsrx_top/pnr/final.key $(LANE_HANDOFF_KEY) pnr-keys
	$(call pnr_key,build/tlsrx_top/pnr/final.key $(LANE_HANDOFF_KEY) $(PNR_INPUTS_tlsrx_top) $(TOP_ROUTE_INPUTS) \
	  $(SDC_shift_tlsrx_top) $(HANDOFF_SCRIPTS))

# Steps
# A view that cannot be written, or comes out empty, is removed and fails
# the target with the reason.
handoff_copy = @mkdir -p $(@D); rm -f $@; echo "$(1): hand-off $(@F)"; \
  if [ -s $(2) ]; then cp $(2) $@; else echo "HANDOFF FAIL $(1): $(2) is missing or empty, so $(@F) is not written"; exit 1; fi

handoff_run = @mkdir -p $(2)/logs; rm -f $@; echo "$(1): hand-off $(4)"; \
  $(PNR_ENV_$(1)) HANDOFF_DIR=$(2) HANDOFF_SOURCE=$(3) HANDOFF_THREADS=$(HANDOFF_THREADS) $(5) \
  $(OPENROAD) -threads $(HANDOFF_THREADS) -no_init -exit flow/scripts/handoff.tcl > $(2)/logs/$(4).log 2>&1 \
  || { tail -3 $(2)/logs/$(4).log; rm -f $@; echo "HANDOFF FAIL $(1): $(4) not written, log $(2)/logs/$(4).log"; exit 1; }

# Views of each corner and mode: level, folder, source, key, layout
define handoff_corner
$(2)/$(1)_$(6).spef: $(4) | $(5)
	$$(call handoff_run,$(1),$(2),$(3),spef_$(6),HANDOFF_VIEW=spef HANDOFF_CORNER=$(6) HANDOFF_RULES=$$(HANDOFF_RULES_$(6)))

$(2)/$(1)_$(6)_clocks.rpt: $(4) $(2)/$(1)_$(6).spef | $(5)
	$$(call handoff_run,$(1),$(2),$(3),clocks_$(6),HANDOFF_VIEW=clocks HANDOFF_CORNER=$(6))
endef

define handoff_mode
$(2)/$(1)_$(6).sdc: $(4) $(2)/$(1)_SS.spef $(2)/$(1)_FF.spef | $(5)
	$$(call handoff_run,$(1),$(2),$(3),sdc_$(6),HANDOFF_VIEW=sdc HANDOFF_MODE=$(6) HANDOFF_SDC=$$(SDC_$(6)_$(1)))
endef

# Views of every level, and the check over the folder
define handoff_level
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(1),$(2),$(3),$(4),$(5),$(corner))))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_mode,$(1),$(2),$(3),$(4),$(5),$(mode))))

$(2)/$(1).gds: $(4) | $(5)
	$$(call handoff_copy,$(1),$(3).gds)

$(2)/$(1)_pins.txt: $(4) | $(5)
	$$(call handoff_run,$(1),$(2),$(3),pins,HANDOFF_VIEW=pins)

$(2)/cell_report/$(1).txt: $(4) | $(5)
	@mkdir -p $$(@D)
	@rm -f $$@
	@echo "$(1): hand-off cell report"
	@test -s $(3).odb || { echo "HANDOFF FAIL $(1): no database $(3).odb, so no cell report"; exit 1; }
	@$$(OPENROAD) -no_splash -python -no_init -exit scripts/checks/cell_report.py $(1) $(3).odb --out $(2)/cell_report \
	  || { rm -f $(2)/cell_report/$(1).*; exit 1; }

$(2)/manifest.sha256: $(6)
	@mkdir -p $(2)/logs
	@rm -f $$@
	@echo "$(1): hand-off check"
	@$$(PYTHON) scripts/checks/handoff_check.py $(1) $(2) $(7) > $(2)/logs/check.log 2>&1; \
	  status=$$$$?; cat $(2)/logs/check.log; [ $$$$status -eq 0 ]
	@cd $(2) && sha256sum $$(patsubst $(2)/%,%,$(6)) > manifest.sha256.new && mv manifest.sha256.new manifest.sha256
endef

handoff_views = $(addprefix $(2)/$(1),.gds .lef .v _pins.txt $(foreach corner,$(HANDOFF_CORNERS),_$(corner).spef _$(corner)_clocks.rpt) \
  $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc)) $(2)/cell_report/$(1).txt

# Lane
# Liberty and the abstract are the lane's views for the top, copied as they
# are written, since the top's stage keys hash them. The abstract leaves the rest of
# M5 and the M6 strips beside the free tracks to its file of shapes, which
# goes with it.
LANE_HANDOFF_LAYOUT = $(LANE_VIEW_FILES)
LANE_HANDOFF_VIEWS = $(call handoff_views,tlsrx_lane,$(LANE_HANDOFF)) $(LANE_HANDOFF)/tlsrx_lane.top_obs \
  $(foreach corner,$(HANDOFF_CORNERS),$(LANE_HANDOFF)/tlsrx_lane_$(corner).lib)

$(eval $(call handoff_level,tlsrx_lane,$(LANE_HANDOFF),$(LANE_HANDOFF_FROM),$(LANE_HANDOFF_KEY),$(LANE_HANDOFF_LAYOUT),$(LANE_HANDOFF_VIEWS)))

$(LANE_HANDOFF)/tlsrx_lane_SS.lib: $(LANE_HANDOFF_KEY) | $(LANE_HANDOFF_LAYOUT)
	$(call handoff_copy,tlsrx_lane,$(LANE_VIEWS)/tlsrx_lane_slow.lib)

$(LANE_HANDOFF)/tlsrx_lane_TT.lib: $(LANE_HANDOFF_KEY) | $(LANE_HANDOFF_LAYOUT)
	$(call handoff_copy,tlsrx_lane,$(LANE_VIEWS)/tlsrx_lane_typical.lib)

$(LANE_HANDOFF)/tlsrx_lane_FF.lib: $(LANE_HANDOFF_KEY) | $(LANE_HANDOFF_LAYOUT)
	$(call handoff_copy,tlsrx_lane,$(LANE_VIEWS)/tlsrx_lane_fast.lib)

$(LANE_HANDOFF)/tlsrx_lane.lef: $(LANE_HANDOFF_KEY) | $(LANE_HANDOFF_LAYOUT)
	$(call handoff_copy,tlsrx_lane,$(LANE_VIEWS)/tlsrx_lane.lef)

$(LANE_HANDOFF)/tlsrx_lane.top_obs: $(LANE_HANDOFF_KEY) | $(LANE_HANDOFF_LAYOUT)
	$(call handoff_copy,tlsrx_lane,$(LANE_VIEWS)/tlsrx_lane.top_obs)

$(LANE_HANDOFF)/tlsrx_lane.v: $(LANE_HANDOFF_KEY) | $(LANE_HANDOFF_LAYOUT)
	$(call handoff_copy,tlsrx_lane,$(LANE_HANDOFF_FROM).v)

handoff-lane: $(LANE_HANDOFF)/manifest.sha256

# Top
# Its timing runs read the lane's Liberty, and its netlist carries the
# lane's module ahead of its own.
TOP_HANDOFF_LAYOUT = build/tlsrx_top/pnr/final.odb $(LANE_VIEW_FILES)
TOP_HANDOFF_VIEWS = $(call handoff_views,tlsrx_top,$(TOP_HANDOFF))

$(eval $(call handoff_level,tlsrx_top,$(TOP_HANDOFF),$(TOP_HANDOFF_FROM),$(TOP_HANDOFF_KEY),$(TOP_HANDOFF_LAYOUT),$(TOP_HANDOFF_VIEWS),--lane tlsrx_lane --copies $(LANE_COPIES)))

$(TOP_HANDOFF)/tlsrx_top.lef: $(TOP_HANDOFF_KEY) | $(TOP_HANDOFF_LAYOUT)
	$(call handoff_run,tlsrx_top,$(TOP_HANDOFF),$(TOP_HANDOFF_FROM),lef,HANDOFF_VIEW=lef)

$(TOP_HANDOFF)/tlsrx_top.v: $(TOP_HANDOFF_KEY) $(LANE_HANDOFF)/tlsrx_lane.v | $(TOP_HANDOFF_LAYOUT)
	@rm -f $@
	@echo "tlsrx_top: hand-off $(@F)"
	@test -s $(TOP_HANDOFF_FROM).v || { echo "HANDOFF FAIL tlsrx_top: $(TOP_HANDOFF_FROM).v is missing or empty, so $(@F) is not written"; exit 1; }
	@cat $(LANE_HANDOFF)/tlsrx_lane.v $(TOP_HANDOFF_FROM).v > $@

handoff-top: $(TOP_HANDOFF)/manifest.sha256

# Approved ASAP7 cell views for every flow step (make cells writes them)

CELL_VIEWS = $(PROJECT_DIR)/build/cells

# Vt flavours
# LVT comes first, so flops, clock gates, tie cells and the platform's
# buffers are LVT. Synthesis maps logic to LVT as well (mk/synth.mk), and
# RVT and SLVT are there for repair after placement.
export ASAP7_USE_VT = LVT RVT SLVT

# Liberty
# The platform builds every corner list from LIB_DIR, so pointing it at the
# approved copies keeps the removed cells out of synthesis, repair and the
# clock tree alike.
export LIB_DIR = $(CELL_VIEWS)/lib

# Flops are mapped from the LVT sequential library only
export DFF_LIB_FILE = $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# LEF
# The platform appends the kit's own LEF of every other Vt to ADDITIONAL_LEFS.
# The override keeps that list to the approved copies and the design's macros.
export SC_LEF = $(CELL_VIEWS)/lef/asap7sc7p5t_28_L_1x_220121a.lef
override ADDITIONAL_LEFS = $(CELL_VIEWS)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                           $(CELL_VIEWS)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                           $(MACRO_LEFS)
export ADDITIONAL_LEFS

# Corners for the stages after synthesis
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Clock tree cells, LVT only
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L

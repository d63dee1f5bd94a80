# tlsrx_top: synthesis in ORFS and the settings that later stages share

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export PLATFORM = asap7
export DESIGN_NAME = tlsrx_top
export DESIGN_NICKNAME = tlsrx_top

include $(PROJECT_DIR)/flow/cells/cells.mk

# Sources
export VERILOG_FILES = $(PROJECT_DIR)/rtl/tlsrx_pkg.sv \
                       $(filter-out %/tlsrx_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SDC_FILE = $(PROJECT_DIR)/constraints/tlsrx_top.sdc
export SYNTH_HDL_FRONTEND = slang

# Hardened lanes
# The lane is a black box here. Its LEF and Liberty come from the lane's own
# build once it is placed and routed.
export SYNTH_BLACKBOXES = tlsrx_lane
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/synth/top_canonicalize.tcl

# Slang still resolves every instance inside the black box, so the staging
# SRAM's Liberty is read as well. Nothing at this level instantiates it.
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Synthesis
# The platform's default corner is the fast one.
export CORNER = WC

# The kit's adder map instantiates FAx1 and HAxp5, neither of which is
# approved, so adders are left to the final ABC run like the rest of the
# logic. Yosys's generic ABC pass is skipped, and that final run maps the
# whole netlist for delay.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Units keep their own module, so placement can find them by name
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 1000

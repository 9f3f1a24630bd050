export PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))../..)

export DESIGN_NAME = rtu_tile
export DESIGN_NICKNAME = rtu_tile
export PLATFORM = asap7

export VERILOG_FILES = $(PROJECT_DIR)/rtl/rtu_pkg.sv \
                       $(filter-out $(PROJECT_DIR)/rtl/rtu_pkg.sv,$(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/rtu_tile.sdc
export SYNTH_HDL_FRONTEND = slang

# SYNTHESIS
export SYNTH_SCRIPT = $(PROJECT_DIR)/flow/common/synth.tcl
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE :=
export ABC_AREA = 0
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC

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
# The push, refine and stack control crosses these modules in one cycle. Merged into the tile, its logic is mapped as
# one cone; the box tester's arithmetic keeps its modules.
export SYNTH_FLATTEN_MODULES = rtu_tile_ctrl rtu_ray_file rtu_ray_stack rtu_msg_queue rtu_float_compare
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE :=
export ABC_AREA = 0
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC

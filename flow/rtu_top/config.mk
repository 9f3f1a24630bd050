export PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))../..)

export DESIGN_NAME = rtu_top
export DESIGN_NICKNAME = rtu_top
export PLATFORM = asap7

export VERILOG_FILES = $(PROJECT_DIR)/rtl/rtu_pkg.sv \
                       $(filter-out $(PROJECT_DIR)/rtl/rtu_pkg.sv,$(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/rtu_top.sdc
export SYNTH_HDL_FRONTEND = slang

# MACROS
# The tile is hardened on its own and stays a black box here. The SRAMs come from the kit's views.
export SYNTH_BLACKBOXES = rtu_tile
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef

# SYNTHESIS
export SYNTH_SCRIPT = $(PROJECT_DIR)/flow/common/synth.tcl
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
# Each user leaves some of the queue's outputs unread (the fill queue reads only the next head). Merged into its
# user, the queue loses the multiplexers behind them.
export SYNTH_FLATTEN_MODULES = rtu_fifo
# The L1 port's ready loads the request registers straight from its pin.
export SYNTH_PORT_ENABLES = rtu_miss_queue:l1_req_ready
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE :=
export ABC_AREA = 0
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC

ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/tile_rtl/smoke

smoke:
	mkdir -p $(BUILD)
	verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module rtu_tile_smoke \
	  -y $(ROOT)/rtl --Mdir $(BUILD) \
	  $(ROOT)/rtl/rtu_pkg.sv rtu_tile_smoke.sv
	$(BUILD)/Vrtu_tile_smoke

.PHONY: smoke

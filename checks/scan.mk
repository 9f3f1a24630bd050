.PHONY: check-scan-tile check-scan-top check-scan-selftest check-scan-enable check-scan-enable-tile \
	check-scan-enable-top check-scan-enable-selftest check-xprop check-xprop-tile check-xprop-top check-xprop-selftest

# SCAN SHIFT
# Every chain is shifted in a Verilator simulation of the netlist written from the database, with the cells taken
# from the kit's Liberty. The top runs with the netlist of the tile database given beside it.
SCAN_THREADS ?= 2
SCAN_TILE_DB ?= $(TILE)/6_final.odb
SCAN_TOP_DB ?= $(TOP)/6_final.odb
SCAN_RUN := python3 checks/scan_shift/run.py --threads $(SCAN_THREADS)

check-scan-tile:
	@mkdir -p build/checks/scan_tile
	$(SCAN_RUN) rtu_tile --db $(SCAN_TILE_DB) --out build/checks/scan_tile 2>&1 | tee build/checks/scan_tile/check.log

check-scan-top:
	@mkdir -p build/checks/scan_top
	$(SCAN_RUN) rtu_top --db $(SCAN_TOP_DB) --tile-db $(SCAN_TILE_DB) --out build/checks/scan_top 2>&1 \
		| tee build/checks/scan_top/check.log

# Each fault goes into a copy of the tile database, and the check must fail on the chain that it breaks.
# $(1) fault, $(2) the line that the check must print.
define scan_fault
	@mkdir -p build/checks/scan_selftest/$(1)
	SCAN_FAULT=$(1) SCAN_FAULT_SOURCE=$(SCAN_TILE_DB) SCAN_FAULT_DB=build/checks/scan_selftest/$(1).odb \
		openroad -no_init -no_splash -exit checks/scan_shift/faults.tcl > build/checks/scan_selftest/$(1).log 2>&1
	! $(SCAN_RUN) rtu_tile --db build/checks/scan_selftest/$(1).odb --out build/checks/scan_selftest/$(1) \
		> build/checks/scan_selftest/$(1)/check.log 2>&1
	grep "^SCAN SHIFT rtu_tile FAIL: 4 chains" build/checks/scan_selftest/$(1)/check.log
	grep "$(2)" build/checks/scan_selftest/$(1)/check.log
endef

check-scan-selftest:
	$(call scan_fault,swap,^FAIL chain 0: ends at scan_out\[1\])
	$(call scan_fault,scan_enable,^FAIL chain 2: database)
	@echo "SCAN SELFTEST PASS: both faults caught"

# SCAN ENABLE
# The functional mode's false paths to every SI pin and to the tiles' scan_in pins hold only while each scan flop's SE
# follows scan_en through buffers, and while the scan_in ports reach nothing but SI and the tiles' scan_in pins. The
# check proves both on the database. The top takes about a minute and 4 GB.
SCAN_ENABLE_RUN := openroad -no_init -no_splash -exit checks/scan_enable/check.tcl

# $(1) design, $(2) database, $(3) output folder.
define scan_enable_check
	@mkdir -p $(3)
	SCAN_ENABLE_DESIGN=$(1) SCAN_ENABLE_DB=$(2) $(SCAN_ENABLE_RUN) 2>&1 | tee $(3)/check.log
	grep -q "^SCAN ENABLE $(1) PASS:" $(3)/check.log
endef

check-scan-enable: check-scan-enable-tile check-scan-enable-top

check-scan-enable-tile:
	$(call scan_enable_check,rtu_tile,$(SCAN_TILE_DB),build/checks/scan_enable_tile)

check-scan-enable-top:
	$(call scan_enable_check,rtu_top,$(SCAN_TOP_DB),build/checks/scan_enable_top)

# Each fault goes into a copy of the tile database, and the check must fail with the line that the fault names.
# $(1) fault.
define scan_enable_fault
	@mkdir -p build/checks/scan_enable_selftest
	SCAN_ENABLE_FAULT=$(1) SCAN_ENABLE_FAULT_SOURCE=$(SCAN_TILE_DB) \
		SCAN_ENABLE_FAULT_DB=build/checks/scan_enable_selftest/$(1).odb \
		openroad -no_init -no_splash -exit checks/scan_enable/faults.tcl > build/checks/scan_enable_selftest/$(1).log 2>&1
	! SCAN_ENABLE_DESIGN=rtu_tile SCAN_ENABLE_DB=build/checks/scan_enable_selftest/$(1).odb $(SCAN_ENABLE_RUN) \
		> build/checks/scan_enable_selftest/$(1).check.log 2>&1
	grep "^SCAN ENABLE rtu_tile FAIL:" build/checks/scan_enable_selftest/$(1).check.log
	expected="$$(sed -n 's/^expect: //p' build/checks/scan_enable_selftest/$(1).log)"; test -n "$$expected"; \
		grep -F "$$expected" build/checks/scan_enable_selftest/$(1).check.log
endef

check-scan-enable-selftest:
	$(call scan_enable_fault,scan_enable)
	$(call scan_enable_fault,clock_gate)
	$(call scan_enable_fault,scan_in_load)
	$(call scan_enable_fault,scan_data)
	@echo "SCAN ENABLE SELFTEST PASS: all four faults caught"

# X PROPAGATION
# Icarus starts every register unknown. After the specification's reset, no control output may be. Icarus 13 does
# not read the RTL's variable selects into packed arrays of two or more dimensions, so by default it simulates the
# RTL as Yosys elaborates it. Its multiplexers give an unknown wherever an unknown select meets two different
# inputs, where the RTL's if statement would take the else branch and hide it.
XPROP_FRONT_END ?= yosys
XPROP_RUN := python3 checks/xprop/run.py --front-end $(XPROP_FRONT_END)

check-xprop: check-xprop-tile check-xprop-top

check-xprop-tile:
	@mkdir -p build/checks/xprop_tile
	$(XPROP_RUN) rtu_tile --out build/checks/xprop_tile 2>&1 | tee build/checks/xprop_tile/check.log

check-xprop-top:
	@mkdir -p build/checks/xprop_top
	$(XPROP_RUN) rtu_top --out build/checks/xprop_top 2>&1 | tee build/checks/xprop_top/check.log

# The tile's request credit count loses its reset in a copy of its file, which must leave busy unknown.
XPROP_FAULT := build/checks/xprop_selftest/rtu_tile_ctrl.sv

check-xprop-selftest:
	@mkdir -p build/checks/xprop_selftest
	sed "s/req_credits <= REQ_CREDIT_BITS'(REQ_CREDITS);/req_credits <= req_credits;/" rtl/rtu_tile_ctrl.sv \
		> $(XPROP_FAULT)
	! cmp -s rtl/rtu_tile_ctrl.sv $(XPROP_FAULT)
	! $(XPROP_RUN) rtu_tile --replace rtl/rtu_tile_ctrl.sv $(XPROP_FAULT) --out build/checks/xprop_selftest \
		> build/checks/xprop_selftest/check.log 2>&1
	grep "^XPROP rtu_tile FAIL: 1 of 4 control" build/checks/xprop_selftest/check.log
	grep "^FAIL control busy" build/checks/xprop_selftest/check.log
	@echo "XPROP SELFTEST PASS: the removed reset was caught"

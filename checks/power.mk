# IDLE POWER
# The tile is evaluated once for each of the twelve instances, with that instance's own activity. The timer reads each
# level's netlist and SPEF, and the level's database gives each flop its register's name. For the levels that
# POWER_ESTIMATE names (tile, top or both) the netlist and placement parasitics are written from a copy of the
# database instead, such as the placed or clock tree stage.
POWER_ESTIMATE ?=
POWER_TILE_DB ?= $(TILE)/6_final.odb
POWER_TOP_DB ?= $(TOP)/6_final.odb
POWER_TILE_LIB ?= $(TILE)/rtu_tile_typical.lib
POWER_TILE_NETLIST ?= $(TILE)/6_final.v
POWER_TOP_NETLIST ?= $(TOP)/6_final.v
POWER_TILE_SPEF ?= $(TILE)/6_final.spef
POWER_TOP_SPEF ?= $(TOP)/6_final.spef
POWER_DIR := build/checks/power

POWER_BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
POWER_SOURCES := macros/ICGx4_ASAP7_75t_R.sv macros/fakeram_256x128.sv macros/fakeram7_128x64.sv \
	macros/fakeram_256x64.sv rtl/rtu_pkg.sv $(filter-out rtl/rtu_pkg.sv,$(RTL)) $(POWER_BENCH) \
	checks/power/rtu_power_dump.sv
POWER_TILES_A := tile0 tile1 tile2 tile3 tile4
POWER_TILES_B := tile5 tile6 tile7 tile8 tile9 tile10 tile11

.PHONY: check-idle-power check-idle-power-selftest power-inputs power-activity

# $(1) level, $(2) instances, $(3) activity folder, $(4) results file, $(5) SPEF if not the level's own. One thread
# for each session, two at once.
define power_session
DESIGN=rtu_$(1) BUILD_DIR=$(POWER_DIR)/work PROJECT_DIR=$(CURDIR) THREADS=1 FLOW_HOME=$(FLOW_HOME) \
	POWER_LEVEL=$(1) POWER_NETLIST=$(POWER_DIR)/db/$(1).v POWER_SPEF=$(or $(5),$(POWER_DIR)/db/$(1).spef) \
	POWER_NETLIST_DUMP=$(POWER_DIR)/work/$(1).netlist.tsv POWER_ESTIMATE=$(if $(filter $(1),$(POWER_ESTIMATE)),1,0) \
	POWER_INSTANCES="$(2)" POWER_ACTIVITY=$(3) POWER_RESULTS=$(4) TILE_LIB=$(POWER_DIR)/db/rtu_tile_typical.lib \
	sta -no_init -no_splash -threads 1 -exit checks/power/power.tcl > $(basename $(4)).log 2>&1
endef

# $(1) activity folder, $(2) results folder.
define power_sessions
	@mkdir -p $(2)
	@rm -f $(2)/*.tsv
	status=0; \
	( $(call power_session,top,top,$(1),$(2)/top.tsv) && \
		$(call power_session,tile,$(POWER_TILES_A),$(1),$(2)/tiles_a.tsv) ) & \
	$(call power_session,tile,$(POWER_TILES_B),$(1),$(2)/tiles_b.tsv) || status=1; \
	wait $$! || status=1; \
	grep -h -E "^(FAIL|names:|parasitics:|gates:)|mW in" $(2)/*.log || true; \
	exit $$status
endef

# INPUTS
# Everything is copied first, since the flow may rewrite it while the check runs.
POWER_INPUTS := $(POWER_TILE_DB) $(POWER_TOP_DB) $(POWER_TILE_LIB) \
	$(if $(filter tile,$(POWER_ESTIMATE)),,$(POWER_TILE_NETLIST) $(POWER_TILE_SPEF)) \
	$(if $(filter top,$(POWER_ESTIMATE)),,$(POWER_TOP_NETLIST) $(POWER_TOP_SPEF))

power-inputs:
	@mkdir -p $(POWER_DIR)/db $(POWER_DIR)/sim $(POWER_DIR)/work
	@for file in $(POWER_INPUTS); do \
		[ -f $$file ] || { echo "FAIL idle power input $$file is missing"; exit 1; }; \
	done
	rm -f $(POWER_DIR)/db/*
	cp $(POWER_TILE_DB) $(POWER_DIR)/db/tile.odb
	cp $(POWER_TOP_DB) $(POWER_DIR)/db/top.odb
	cp $(POWER_TILE_LIB) $(POWER_DIR)/db/
ifeq ($(filter tile,$(POWER_ESTIMATE)),)
	cp $(POWER_TILE_NETLIST) $(POWER_DIR)/db/tile.v
	cp $(POWER_TILE_SPEF) $(POWER_DIR)/db/tile.spef
endif
ifeq ($(filter top,$(POWER_ESTIMATE)),)
	cp $(POWER_TOP_NETLIST) $(POWER_DIR)/db/top.v
	cp $(POWER_TOP_SPEF) $(POWER_DIR)/db/top.spef
endif

# WORKLOAD ACTIVITY
# Verilator 5.046 stops with an internal error in V3Localize on the bench's clock fork once tracing is on, and
# builds it at -O0.
$(POWER_DIR)/sim/power_sim: FORCE
	$(call keyed,$@,$(POWER_SOURCES),\
		verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
			-Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-MULTITOP -O0 --trace --trace-max-width 65536 \
			--Mdir $(POWER_DIR)/sim/obj -j 2 -o power_sim $(POWER_SOURCES) > $(POWER_DIR)/sim/build.log 2>&1; \
		cp $(POWER_DIR)/sim/obj/power_sim $@)

$(POWER_DIR)/sim/workload.vcd: $(POWER_DIR)/sim/power_sim FORCE
	$(call keyed,$@,$<.key $(wildcard tests/cases/workload/*),\
		$< +test=workload +period_ns=1 +vcd=$@ > $(POWER_DIR)/sim/workload.log 2>&1; \
		grep -q "^BENCH PASS" $(POWER_DIR)/sim/workload.log)

# The netlist dump lists every net's pins and every flop under its netlist and database names.
power-activity: power-inputs $(POWER_DIR)/sim/workload.vcd
	pids=""; \
	for level in tile top; do \
		estimate=""; \
		case " $(POWER_ESTIMATE) " in *" $$level "*) \
			estimate="POWER_ESTIMATE_NETLIST=$(POWER_DIR)/db/$$level.v POWER_ESTIMATE_SPEF=$(POWER_DIR)/db/$$level.spef";; \
		esac; \
		env PROJECT_DIR=$(CURDIR) FLOW_HOME=$(FLOW_HOME) POWER_DB=$(POWER_DIR)/db/$$level.odb \
			POWER_NETLIST=$(POWER_DIR)/work/$$level.netlist.tsv $$estimate \
			openroad -no_init -no_splash -exit -threads 1 checks/power/netlist.tcl \
			> $(POWER_DIR)/work/$$level.netlist.log 2>&1 & \
		pids="$$pids $$!"; \
	done; \
	status=0; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	grep -h -E "^(FAIL|netlist:|estimate:)|ERROR" $(POWER_DIR)/work/*.netlist.log || true; \
	exit $$status
	python3 checks/power/activity.py --vcd $(POWER_DIR)/sim/workload.vcd --log $(POWER_DIR)/sim/workload.log \
		--tile-netlist $(POWER_DIR)/work/tile.netlist.tsv --top-netlist $(POWER_DIR)/work/top.netlist.tsv \
		--out $(POWER_DIR)/activity | tee $(POWER_DIR)/activity.log

# CHECK
check-idle-power: power-activity
	$(call power_sessions,$(POWER_DIR)/activity,$(POWER_DIR)/results)
	python3 checks/power/ratio.py --activity $(POWER_DIR)/activity $(POWER_DIR)/results/*.tsv \
		| tee $(POWER_DIR)/check.log

# The load window's activity is given as the idle window, which must fail on the ratio. A tile SPEF with one net
# taken out must stop the session on its parasitics.
POWER_OPEN = $(POWER_DIR)_selftest/open

check-idle-power-selftest: power-activity
	@mkdir -p $(POWER_DIR)_selftest
	python3 checks/flat_timing/drop_net.py $(POWER_DIR)/db/tile.spef $(POWER_OPEN).spef
	! $(call power_session,tile,tile0,$(POWER_DIR)/activity,$(POWER_OPEN).tsv,$(POWER_OPEN).spef)
	grep "^FAIL parasitics" $(POWER_OPEN).log
	python3 checks/power/activity.py --vcd $(POWER_DIR)/sim/workload.vcd --log $(POWER_DIR)/sim/workload.log \
		--tile-netlist $(POWER_DIR)/work/tile.netlist.tsv --top-netlist $(POWER_DIR)/work/top.netlist.tsv \
		--out $(POWER_DIR)_selftest/activity --idle-source load > $(POWER_DIR)_selftest/activity.log
	$(call power_sessions,$(POWER_DIR)_selftest/activity,$(POWER_DIR)_selftest/results)
	! python3 checks/power/ratio.py --activity $(POWER_DIR)_selftest/activity $(POWER_DIR)_selftest/results/*.tsv \
		> $(POWER_DIR)_selftest/check.log
	cat $(POWER_DIR)_selftest/check.log
	grep -q "^FAIL idle_ratio_pct" $(POWER_DIR)_selftest/check.log
	@echo "PASS idle power check fails on a net without parasitics and with the load window given as the idle window"

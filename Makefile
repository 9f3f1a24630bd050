SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec

FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 4
TILE := build/rtu_tile
TOP := build/rtu_top
RTL := $(wildcard rtl/*.sv)

# The platform's list is replaced on the command line, because the flow would overwrite an addition made in the
# design's config. DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_VARIANT=base NUM_CORES=$(THREADS) \
	DONT_USE_CELLS="$(DONT_USE)"

# Each stage runs again only when the content of its inputs changes. A checkout sets every file's date anew, so dates
# cannot tell. A stage's key is a digest of its scripts and of the keys of the stages before it, stored beside its
# database once the stage has finished.
COMMON := flow/common/setup.tcl flow/common/checks.tcl

# $(1) output, $(2) inputs, $(3) command.
# A lock on the level's folder keeps two makes from running one stage at once; the second then finds it done.
define keyed
	@mkdir -p $(dir $(1)); exec 9>$(dir $(1)).lock; flock 9; \
	key=$$(sha256sum $(2) | sha256sum | cut -c1-16); \
	if [ -f $(1) ] && [ "$$(cat $(1).key 2>/dev/null)" = "$$key" ]; then \
		echo "$(1): inputs unchanged ($$key)"; \
	else \
		rm -f $(1).key; \
		$(3); \
		echo $$key > $(1).key; \
	fi
endef

# One OpenROAD session for each stage. $(1) is the level, $(2) the stage script, $(3) extra environment and $(4) a
# suffix for the log.
define openroad_stage
$(3) QT_QPA_PLATFORM=offscreen DESIGN=$(1) BUILD_DIR=build/$(1) PROJECT_DIR=$(CURDIR) THREADS=$(THREADS) \
	FLOW_HOME=$(FLOW_HOME) openroad -no_init -no_splash -exit -threads $(THREADS) flow/$(1)/$(2).tcl 2>&1 \
	| tee build/$(1)/$(2)$(4).log
endef

# One session for each timing view. $(1) is the level, $(2) the source stage and $(3) the corner. The database
# session writes the LEF, and the view itself where the level is only placed. A routed level's view is written by
# the timer from its netlist and SPEF.
define view
$(call openroad_stage,$(1),abstract,VIEW_SOURCE=$(2) CORNERS=$(3),_$(3)); \
	if [ -f build/$(1)/$(2).spef ]; then \
		DESIGN=$(1) BUILD_DIR=build/$(1) PROJECT_DIR=$(CURDIR) FLOW_HOME=$(FLOW_HOME) THREADS=$(THREADS) VIEW_SOURCE=$(2) CORNERS=$(3) \
			sta -no_init -no_splash -exit flow/$(1)/timing_view.tcl 2>&1 | tee build/$(1)/timing_view_$(3).log; \
	fi
endef

# $(1) level, $(2) stage script, $(3) output, $(4) the stage before, $(5) other inputs.
define stage
$(call keyed,$(3),$(if $(4),$(4).key) flow/$(1)/$(2).tcl constraints/$(1).sdc $(COMMON) $(5),$(call openroad_stage,$(1),$(2)))
endef

.PHONY: FORCE tile-synth tile-floorplan tile-pins tile-pdn tile-scan tile-global tile-repair tile-place tile-cts \
	tile-route-global tile-route tile-route-repair tile-final tile-gds tile-views tile-abstract \
	top-synth top-floorplan top-macros top-pdn top-scan top-global top-repair top-place top-cts top-route-global \
	top-route top-route-repair top-route-eco top-final top-gds top-views top-bumps \
	check-tile check-top check-selftest early-tile early-top ci-flow ci-early ci-early-tile ci-early-top clean-tile \
	clean-top
FORCE:

# TILE
tile-synth: $(TILE)/1_synth.v
tile-floorplan: $(TILE)/2_1_floorplan.odb
tile-pins: $(TILE)/2_2_pins.odb
tile-pdn: $(TILE)/2_3_pdn.odb
tile-scan: $(TILE)/2_4_scan.odb
tile-global: $(TILE)/3_1_global.odb
tile-repair: $(TILE)/3_2_repair.odb
tile-place: $(TILE)/3_3_place.odb
tile-cts: $(TILE)/4_1_cts.odb
tile-route-global: $(TILE)/5_1_route_global.odb
tile-route: $(TILE)/5_2_route.odb
tile-route-repair: $(TILE)/5_3_route_repair.odb
tile-final: $(TILE)/6_final.odb
tile-gds: $(TILE)/6_final.gds
tile-abstract: $(TILE)/rtu_tile.lef $(TILE)/rtu_tile_slow.lib $(TILE)/rtu_tile_typical.lib $(TILE)/rtu_tile_fast.lib
tile-views: tile-abstract

# A trial route stops after a number of passes of the detailed router and keeps its violations; an empty count routes
# until the router is done. Each level has its own count, part of its route's key, so that a full route never takes a
# trial's database and a top's trial never routes the tile again. The defaults are the counts of the last routed
# passes (runs/tile_route_3.rst, runs/top_route_6.rst).
TILE_ROUTE_ITERATIONS ?= 5
TOP_ROUTE_ITERATIONS ?= 5
ROUTE_KEY = <(echo route iterations $(ROUTE_ITERATIONS))
$(TILE)/5_2_route.odb: export ROUTE_ITERATIONS = $(TILE_ROUTE_ITERATIONS)
$(TOP)/5_2_route.odb: export ROUTE_ITERATIONS = $(TOP_ROUTE_ITERATIONS)

# ALLOW_CONGESTION=N lets the top's global route keep the overflow left after N extra iterations, for a trial route.
ALLOW_CONGESTION ?=
export ALLOW_CONGESTION
CONGESTION_KEY = <(echo congestion $(ALLOW_CONGESTION))

# The tile's key counts only its own RTL, so that a change at the top leaves the tile's stages alone.
TILE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/rtu_tile.json"))["files"]))')
TILE_SYNTH_INPUTS := $(TILE_RTL) flow/rtu_tile/config.mk flow/common/synth.tcl

$(TILE)/1_synth.v: FORCE
	$(call keyed,$@,$(TILE_SYNTH_INPUTS),\
		rm -rf build/flow_tile/results build/flow_tile/objects build/flow_tile/logs; \
		$(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/rtu_tile/config.mk WORK_HOME=$(CURDIR)/build/flow_tile \
			$(CURDIR)/build/flow_tile/results/asap7/rtu_tile/base/1_2_yosys.v; \
		cp build/flow_tile/results/asap7/rtu_tile/base/1_2_yosys.v $@; \
		cp build/flow_tile/reports/asap7/rtu_tile/base/synth_stat.txt $(TILE)/1_synth.stat.rpt)

$(TILE)/2_1_floorplan.odb: $(TILE)/1_synth.v FORCE
	$(call stage,rtu_tile,floorplan,$@,$<)
$(TILE)/2_2_pins.odb: $(TILE)/2_1_floorplan.odb FORCE
	$(call stage,rtu_tile,pins,$@,$<)
$(TILE)/2_3_pdn.odb: $(TILE)/2_2_pins.odb FORCE
	$(call stage,rtu_tile,pdn,$@,$<)
$(TILE)/2_4_scan.odb: $(TILE)/2_3_pdn.odb FORCE
	$(call stage,rtu_tile,scan,$@,$<,flow/common/scan.tcl)
$(TILE)/3_1_global.odb: $(TILE)/2_4_scan.odb FORCE
	$(call stage,rtu_tile,place_global,$@,$<)
$(TILE)/3_2_repair.odb: $(TILE)/3_1_global.odb FORCE
	$(call stage,rtu_tile,place_repair,$@,$<)
$(TILE)/3_3_place.odb: $(TILE)/3_2_repair.odb FORCE
	$(call stage,rtu_tile,place_detail,$@,$<,flow/common/vt.tcl)
$(TILE)/4_1_cts.odb: $(TILE)/3_3_place.odb FORCE
	$(call stage,rtu_tile,cts,$@,$<,flow/common/vt.tcl flow/common/port_clock.tcl)
$(TILE)/5_1_route_global.odb: $(TILE)/4_1_cts.odb FORCE
	$(call stage,rtu_tile,route_global,$@,$<,flow/common/vt.tcl)
$(TILE)/5_2_route.odb: $(TILE)/5_1_route_global.odb FORCE
	$(call stage,rtu_tile,route_detail,$@,$<,$(ROUTE_KEY))
$(TILE)/5_3_route_repair.odb: $(TILE)/5_2_route.odb FORCE
	$(call stage,rtu_tile,route_repair,$@,$<,flow/common/route_repair.tcl)
$(TILE)/6_final.odb: $(TILE)/5_3_route_repair.odb FORCE
	$(call stage,rtu_tile,final,$@,$<,flow/common/final.tcl flow/common/names.tcl)
$(TILE)/6_final.gds: $(TILE)/6_final.odb FORCE
	$(call keyed,$@,$<.key flow/common/gds.py,\
		FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) flow/common/gds.py rtu_tile build/rtu_tile 2>&1 | tee build/rtu_tile/gds.log)

# Each timing view is written in a session with one corner, because with both loaded the fast view would get the
# slow clock-to-output. The views come from the routed tile with its extracted parasitics, so the top waits for it.
# TILE_VIEW_SOURCE=3_3_place gives views of the placed tile, for an early look at the top.
TILE_VIEW_SOURCE ?= 6_final
TILE_ABSTRACT := flow/rtu_tile/abstract.tcl flow/common/abstract.tcl flow/rtu_tile/timing_view.tcl \
	flow/common/timing_view.tcl flow/common/view_checks.tcl constraints/rtu_tile.sdc
$(TILE)/rtu_tile_slow.lib: $(TILE)/$(TILE_VIEW_SOURCE).odb FORCE
	$(call keyed,$@,$<.key $(TILE_ABSTRACT) $(COMMON),$(call view,rtu_tile,$(TILE_VIEW_SOURCE),slow))
$(TILE)/rtu_tile.lef: $(TILE)/rtu_tile_slow.lib
$(TILE)/rtu_tile_typical.lib: $(TILE)/$(TILE_VIEW_SOURCE).odb FORCE
	$(call keyed,$@,$<.key $(TILE_ABSTRACT) $(COMMON),$(call view,rtu_tile,$(TILE_VIEW_SOURCE),typical))
$(TILE)/rtu_tile_fast.lib: $(TILE)/$(TILE_VIEW_SOURCE).odb FORCE
	$(call keyed,$@,$<.key $(TILE_ABSTRACT) $(COMMON),$(call view,rtu_tile,$(TILE_VIEW_SOURCE),fast))

clean-tile:
	rm -rf $(TILE) build/flow_tile

# TOP
top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_1_floorplan.odb
top-macros: $(TOP)/2_2_macros.odb
top-pdn: $(TOP)/2_3_pdn.odb
top-scan: $(TOP)/2_4_scan.odb
top-global: $(TOP)/3_1_global.odb
top-repair: $(TOP)/3_2_repair.odb
top-place: $(TOP)/3_3_place.odb
top-cts: $(TOP)/4_1_cts.odb
top-route-global: $(TOP)/5_1_route_global.odb
top-route: $(TOP)/5_2_route.odb
top-route-repair: $(TOP)/5_3_route_repair.odb
top-route-eco: $(TOP)/5_4_route_eco.odb
top-final: $(TOP)/6_final.odb
top-gds: $(TOP)/6_final.gds
top-views: $(TOP)/rtu_top.lef $(TOP)/rtu_top_slow.lib $(TOP)/rtu_top_typical.lib $(TOP)/rtu_top_fast.lib

TOP_SYNTH_INPUTS := $(RTL) flow/rtu_top/config.mk flow/common/synth.tcl
TOP_COMMON := flow/rtu_top/setup.tcl
TOP_CLOCK := flow/rtu_top/clock_taps.tcl flow/rtu_top/port_registers.tcl
TOP_BALANCE := flow/rtu_top/route_timing.tcl flow/common/port_clock.tcl

$(TOP)/1_synth.v: FORCE
	$(call keyed,$@,$(TOP_SYNTH_INPUTS),\
		rm -rf build/flow_top/results build/flow_top/objects build/flow_top/logs; \
		$(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/rtu_top/config.mk WORK_HOME=$(CURDIR)/build/flow_top \
			$(CURDIR)/build/flow_top/results/asap7/rtu_top/base/1_2_yosys.v; \
		cp build/flow_top/results/asap7/rtu_top/base/1_2_yosys.v $@; \
		cp build/flow_top/reports/asap7/rtu_top/base/synth_stat.txt $(TOP)/1_synth.stat.rpt)

# The floorplan, the grid and the scan chains need only the tile's physical view, so they count the LEF's content.
# Placement and everything after it count the timing views too. The floorplan's session reads the views as well, so
# they are made first.
TILE_VIEWS := $(TILE)/rtu_tile_slow.lib $(TILE)/rtu_tile_typical.lib $(TILE)/rtu_tile_fast.lib
$(TOP)/2_1_floorplan.odb: $(TOP)/1_synth.v $(TILE)/rtu_tile.lef $(TILE_VIEWS) FORCE
	$(call stage,rtu_top,floorplan,$@,$<,$(TOP_COMMON) $(TILE)/rtu_tile.lef)
$(TOP)/2_2_macros.odb: $(TOP)/2_1_floorplan.odb FORCE
	$(call stage,rtu_top,macros,$@,$<,$(TOP_COMMON))
$(TOP)/2_3_pdn.odb: $(TOP)/2_2_macros.odb FORCE
	$(call stage,rtu_top,pdn,$@,$<,$(TOP_COMMON))
$(TOP)/2_4_scan.odb: $(TOP)/2_3_pdn.odb FORCE
	$(call stage,rtu_top,scan,$@,$<,$(TOP_COMMON) flow/common/scan.tcl)
$(TOP)/3_1_global.odb: $(TOP)/2_4_scan.odb $(TILE_VIEWS) FORCE
	$(call stage,rtu_top,place_global,$@,$<,$(TOP_COMMON) flow/rtu_top/port_registers.tcl \
		$(addsuffix .key,$(TILE_VIEWS)))
$(TOP)/3_2_repair.odb: $(TOP)/3_1_global.odb FORCE
	$(call stage,rtu_top,place_repair,$@,$<,$(TOP_COMMON))
$(TOP)/3_3_place.odb: $(TOP)/3_2_repair.odb FORCE
	$(call stage,rtu_top,place_detail,$@,$<,$(TOP_COMMON) flow/common/vt.tcl)
# The tree is balanced to the insertion delay in the tile's slow view, which placement's key already counts.
$(TOP)/4_1_cts.odb: $(TOP)/3_3_place.odb FORCE
	$(call stage,rtu_top,cts,$@,$<,$(TOP_COMMON) $(TOP_CLOCK) flow/common/vt.tcl flow/common/port_clock.tcl)
$(TOP)/5_1_route_global.odb: $(TOP)/4_1_cts.odb FORCE
	$(call stage,rtu_top,route_global,$@,$<,$(TOP_COMMON) $(TOP_CLOCK) $(TOP_BALANCE) $(CONGESTION_KEY))
$(TOP)/5_2_route.odb: $(TOP)/5_1_route_global.odb FORCE
	$(call stage,rtu_top,route_detail,$@,$<,$(TOP_COMMON) $(ROUTE_KEY))
# The route repair, an ECO on the routed top: timing on extracted wires, the taps trimmed on the extracted clock,
# slew, hold and setup repair, and an incremental route of the changed nets.
$(TOP)/5_3_route_repair.odb: $(TOP)/5_2_route.odb FORCE
	$(call stage,rtu_top,route_repair,$@,$<,$(TOP_COMMON) $(TOP_CLOCK) $(TOP_BALANCE) flow/common/vt.tcl \
		flow/common/extraction.tcl flow/rtu_top/extract.tcl)
$(TOP)/5_4_route_eco.odb: $(TOP)/5_3_route_repair.odb FORCE
	$(call stage,rtu_top,route_eco,$@,$<,flow/rtu_top/route_repair.tcl $(TOP_COMMON) $(TOP_CLOCK) $(TOP_BALANCE) \
		flow/common/vt.tcl flow/common/extraction.tcl flow/rtu_top/extract.tcl)
$(TOP)/6_final.odb: $(TOP)/5_4_route_eco.odb FORCE
	$(call stage,rtu_top,final,$@,$<,$(TOP_COMMON) flow/common/final.tcl flow/common/names.tcl)
$(TOP)/6_final.gds: $(TOP)/6_final.odb $(TILE)/6_final.gds FORCE
	$(call keyed,$@,$<.key $(TILE)/6_final.gds.key flow/common/gds.py,\
		FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) flow/common/gds.py rtu_top build/rtu_top 2>&1 | tee build/rtu_top/gds.log)

# The same views of the routed top, for the level above.
TOP_ABSTRACT := flow/rtu_top/abstract.tcl flow/common/abstract.tcl flow/rtu_top/timing_view.tcl \
	flow/common/timing_view.tcl flow/common/view_checks.tcl constraints/rtu_top.sdc $(TOP_COMMON)
$(TOP)/rtu_top_slow.lib: $(TOP)/6_final.odb FORCE
	$(call keyed,$@,$<.key $(TOP_ABSTRACT) $(COMMON),$(call view,rtu_top,6_final,slow))
$(TOP)/rtu_top.lef: $(TOP)/rtu_top_slow.lib
$(TOP)/rtu_top_typical.lib: $(TOP)/6_final.odb FORCE
	$(call keyed,$@,$<.key $(TOP_ABSTRACT) $(COMMON),$(call view,rtu_top,6_final,typical))
$(TOP)/rtu_top_fast.lib: $(TOP)/6_final.odb FORCE
	$(call keyed,$@,$<.key $(TOP_ABSTRACT) $(COMMON),$(call view,rtu_top,6_final,fast))

# The drop analysis's feed points at the bump sites, from the top's power grid.
top-bumps: $(TOP)/2_3_pdn.odb
	$(call openroad_stage,rtu_top,bumps)

clean-top:
	rm -rf $(TOP) build/flow_top

# CHECKS
# The floorplan and scan check, then the same check on copies with one fault each, which it must catch.
define check
	DESIGN=$(1) PROJECT_DIR=$(CURDIR) CHECK_DB=$(2) openroad -no_init -no_splash -exit flow/check_floorplan.tcl 2>&1 \
		| tee $(basename $(2)).check.log
endef

define check_fault
	CHECK_SOURCE=$(2) CHECK_DB=$(basename $(2)).$(3).odb FAULT=$(3) \
		openroad -no_init -no_splash -exit tests/flow/check_floorplan_faults.tcl > $(basename $(2)).$(3).log 2>&1
	! DESIGN=$(1) PROJECT_DIR=$(CURDIR) CHECK_DB=$(basename $(2)).$(3).odb \
		openroad -no_init -no_splash -exit flow/check_floorplan.tcl > $(basename $(2)).$(3).check.log 2>&1
	grep "^FAIL $(4)" $(basename $(2)).$(3).check.log
endef

check-tile: $(TILE)/3_3_place.odb
	$(call check,rtu_tile,$(TILE)/3_3_place.odb)

check-top: $(TOP)/3_3_place.odb
	$(call check,rtu_top,$(TOP)/3_3_place.odb)

check-selftest: $(TILE)/3_1_global.odb
	$(call check_fault,rtu_tile,$(TILE)/3_1_global.odb,pin_side,pin_sides)
	$(call check_fault,rtu_tile,$(TILE)/3_1_global.odb,open_chain,scan_chains)

early-tile: $(TILE)/3_3_place.odb
	signoff run signoff/rtu_tile.toml --early $(TILE)/3_3_place.odb --out build/flow_early_tile

early-top: $(TOP)/1_synth.v
	signoff run signoff/rtu_top.toml --early $(TOP)/1_synth.v --out build/flow_early_top

# The tile through global placement, whose stages stop on unmatched constraints, unconstrained endpoints, illegal
# macros and open supplies, then the floorplan and scan check and its own fault test.
ci-flow: $(TILE)/3_1_global.odb
	$(call check,rtu_tile,$(TILE)/3_1_global.odb)
	$(MAKE) --no-print-directory check-selftest

# The early sign-off runs that CI makes: the tile on the database it placed, the top on its netlist. They are two
# targets, so that the top's run goes beside the tile's flow.
ci-early: ci-early-tile ci-early-top

ci-early-tile: $(TILE)/3_1_global.odb
	signoff run signoff/rtu_tile.toml --early $(TILE)/3_1_global.odb --out build/flow_early_tile

ci-early-top: $(TOP)/1_synth.v
	signoff run signoff/rtu_top.toml --early $(TOP)/1_synth.v --out build/flow_early_top

# MODEL AND RTL CHECKS
.PHONY: model model-test model-cases lint units unit-tile unit-top bench mutants function ci

model: model-test model-cases

model-test:
	python3 -m model selftest

# The committed cases must be what the model writes now.
model-cases:
	python3 -m model generate
	git diff --exit-code --stat -- tests/cases

lint:
	verilator --lint-only -Wno-fatal -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM --top-module rtu_top \
		rtl/rtu_pkg.sv $(filter-out rtl/rtu_pkg.sv,$(RTL)) macros/fakeram_256x128.sv macros/fakeram7_128x64.sv \
		macros/fakeram_256x64.sv macros/ICGx4_ASAP7_75t_R.sv

include tests/units/units.mk

# The project's own sign-off scripts, one file for each group.
include $(wildcard checks/*.mk)

# The hand-off views of both levels.
include flow/handoff.mk

unit-tile:
	$(MAKE) --no-print-directory -C tests/units/tile smoke

unit-top:
	sh tests/units/top/run.sh

SIGNOFF_JOBS ?= $(shell nproc)

bench:
	signoff run signoff/rtu_top.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/bench

mutants:
	signoff run signoff/rtu_top.toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out build/signoff/mutants

# The bench, coverage and mutants on the frozen RTL, as CI runs them.
function:
	signoff run signoff/rtu_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
		--out build/signoff/function

# The longest jobs come first, so that make starts them at once.
ci: function ci-flow ci-early model-test lint units unit-tile unit-top check-views-selftest

# SIGN-OFF
# Every level from its RTL to GDS, the sign-off command on each, then the project's own scripts. Every step runs,
# and the target fails if any of them failed. The placer and router give the same result again only at the same
# thread count, so the counts of the recorded builds are fixed here.
OWN_CHECKS := check-scan-tile check-scan-top check-scan-selftest check-scan-enable check-scan-enable-selftest \
	check-xprop check-xprop-selftest check-flat-timing \
	check-vt-share check-floorplan-figures check-figures-selftest check-idle-power check-idle-power-selftest

.PHONY: signoff
signoff:
	status=0; \
	$(MAKE) --no-print-directory THREADS=8 tile-gds tile-views || status=1; \
	signoff run signoff/rtu_tile.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) --no-print-directory THREADS=8 top-route-global && \
		$(MAKE) --no-print-directory THREADS=12 top-route top-route-repair top-route-eco && \
		$(MAKE) --no-print-directory THREADS=8 top-gds top-views || status=1; \
	signoff run signoff/rtu_top.toml -j $(SIGNOFF_JOBS) || status=1; \
	for check in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check || { status=1; echo "OWN CHECK FAIL: $$check"; }; \
	done; \
	exit $$status

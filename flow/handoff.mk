.PHONY: handoff handoff-tile handoff-top clean-handoff

# HAND-OFF
# Each level's views for the chip team, written from its final database into a folder of its own. Each view is read
# back by the tool that uses it, the netlist and SPEF by the timer in the Liberty sessions. The output of a failed
# check is deleted, so that the target fails and runs again.
HANDOFF := build/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift

# The GDS floors sit well below the cell counts of the current layouts (199 below the tile, 248 below the top), and
# far above the top cell and its vias alone.
HANDOFF_GDS_FLOOR_rtu_tile := 150
HANDOFF_GDS_FLOOR_rtu_top := 200
HANDOFF_GDS_CHILDREN_rtu_top := rtu_tile

# $(1) level, $(2) tool, $(3) script, $(4) environment, $(5) log.
define handoff_session
DESIGN=$(1) PROJECT_DIR=$(CURDIR) FLOW_HOME=$(FLOW_HOME) THREADS=$(THREADS) $(4) \
	$(2) -no_init -no_splash -exit $(3) > $(HANDOFF)/logs/$(5).log 2>&1 \
	|| { tail -20 $(HANDOFF)/logs/$(5).log; rm -f $$@; false; }
endef

# $(1) level, $(2) short name.
define handoff_level
handoff-$(2): $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v .spef $(HANDOFF_CORNERS:%=_%.lib) $(HANDOFF_MODES:%=_%.sdc))

$(HANDOFF)/$(1)/$(1).gds: build/$(1)/6_final.gds flow/handoff/check_gds.py
	@mkdir -p $$(@D) $(HANDOFF)/logs
	cp $$< $$@
	$(PYTHON_EXE) flow/handoff/check_gds.py $$@ $(1) $(HANDOFF_GDS_FLOOR_$(1)) $(HANDOFF_GDS_CHILDREN_$(1)) \
		|| { rm -f $$@; false; }

$(HANDOFF)/$(1)/$(1).lef: build/$(1)/6_final.odb flow/handoff/abstract.tcl
	@mkdir -p $$(@D) $(HANDOFF)/logs
	rm -f $$@
	$(call handoff_session,$(1),openroad -threads $(THREADS),flow/handoff/abstract.tcl,\
		BUILD_DIR=build/$(1) HANDOFF_DIR=$(HANDOFF)/$(1),$(1)_lef)
	grep '^lef:' $(HANDOFF)/logs/$(1)_lef.log

$(HANDOFF)/$(1)/$(1).v: build/$(1)/6_final.odb
	@mkdir -p $$(@D)
	cp build/$(1)/6_final.v $$@

# ASAP7 has one set of extraction rules (rcx_patterns.rules, one density model), so the one SPEF serves the slow,
# typical and fast corners alike. The timer reads it on the netlist in each Liberty session below.
$(HANDOFF)/$(1)/$(1).spef: build/$(1)/6_final.odb
	@mkdir -p $$(@D)
	cp build/$(1)/6_final.spef $$@

# The level's own view script, on the netlist and SPEF above, one corner for each session. It stops on a driver
# with loads that the SPEF leaves without parasitics.
$(HANDOFF)/$(1)/$(1)_%.lib: $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1).spef flow/$(1)/timing_view.tcl \
		flow/common/timing_view.tcl flow/common/view_checks.tcl flow/common/setup.tcl constraints/$(1).sdc \
		flow/handoff/check_lib.tcl
	@mkdir -p $(HANDOFF)/logs
	rm -f $$@
	$(call handoff_session,$(1),sta,flow/$(1)/timing_view.tcl,BUILD_DIR=$(HANDOFF)/$(1) VIEW_SOURCE=$(1) CORNERS=$$*,$(1)_lib_$$*)
	grep '^parasitics:' $(HANDOFF)/logs/$(1)_lib_$$*.log
	$(call handoff_session,$(1),sta,flow/handoff/check_lib.tcl,BUILD_DIR=$(HANDOFF)/$(1) LIB=$$@ NETLIST=$(HANDOFF)/$(1)/$(1).v,$(1)_lib_$$*_check)
	grep '^liberty:' $(HANDOFF)/logs/$(1)_lib_$$*_check.log

$(HANDOFF)/$(1)/$(1)_%.sdc: $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1).spef flow/handoff/sdc.tcl flow/common/setup.tcl \
		constraints/$(1).sdc
	@mkdir -p $(HANDOFF)/logs
	rm -f $$@
	$(call handoff_session,$(1),sta,flow/handoff/sdc.tcl,BUILD_DIR=$(HANDOFF)/$(1) SIGNOFF_MODE=$$*,$(1)_sdc_$$*)
	grep '^sdc:' $(HANDOFF)/logs/$(1)_sdc_$$*.log
endef

$(eval $(call handoff_level,rtu_tile,tile))
$(eval $(call handoff_level,rtu_top,top))

# The top is timed with the tile's hand-off views.
$(foreach corner,$(HANDOFF_CORNERS),\
	$(eval $(HANDOFF)/rtu_top/rtu_top_$(corner).lib: $(HANDOFF)/rtu_tile/rtu_tile_$(corner).lib))
$(HANDOFF_MODES:%=$(HANDOFF)/rtu_top/rtu_top_%.sdc): $(HANDOFF_CORNERS:%=$(HANDOFF)/rtu_tile/rtu_tile_%.lib)

handoff: handoff-tile handoff-top

clean-handoff:
	rm -rf $(HANDOFF)

# The route repair once more on its own routed result, with the clock left as it is. Its first round trims the clock
# branches and adds hold cells on estimated wires, and once routed those moved hold and setup again: the eleventh
# pass left -39.9 ps at SS and 238 hold endpoints under -15.3 ps at FF (runs/top_route_11.rst).
set ::env(REPAIR_SOURCE) 5_3_route_repair
set ::env(REPAIR_STAGE) 5_4_route_eco
set ::env(REPAIR_CLOCK) 0
source $::env(PROJECT_DIR)/flow/rtu_top/route_repair.tcl

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# COARSE SYNTHESIS
# Modules above SYNTH_MINIMUM_KEEP_SIZE keep their boundary, so that placed cells and failing paths keep their
# module's name.
set synth_args [env_var_or_empty SYNTH_ARGS]
synth -run :fine
convert_liberty_areas
keep_hierarchy -min_cost $::env(SYNTH_MINIMUM_KEEP_SIZE)
# Modules named in SYNTH_FLATTEN_MODULES are merged into their parents, so that ABC can restructure a control path
# that crosses them. Their registers keep the instance path in their names.
foreach module [env_var_or_empty SYNTH_FLATTEN_MODULES] {
  setattr -mod -unset keep_hierarchy $module*
}
synth -flatten -run coarse:fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args

chformal -remove
delete t:\$print
yosys rename -wire t:*DFF*
opt -purge

# PORT ENABLES
# A register that an input port's handshake loads keeps its multiplexer and gets no clock gate, because a gate's
# enable is checked a gate's delay ahead of its registers' clock, which the port's budget does not leave. Each entry
# names a module and its input port, and must find registers.
foreach entry [env_var_or_empty SYNTH_PORT_ENABLES] {
  lassign [split $entry :] module port
  select -set port_cone "$module*/w:$port" {%co*:-[Q]} {w:*} %i
  select -set port_enabled @port_cone {%co1:+[E]} {t:$_*DFF*E*} %i
  select -assert-min 1 @port_enabled
  dffunmap -ce-only @port_enabled
}

# CLOCK GATING
# One ICG for each register enable of at least four flops. SE is tied low here and joined to scan_en when the
# flops are swapped for scan flops.
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 4

# FLOPS AND LOGIC
if { [env_var_exists_and_non_empty LATCH_MAP_FILE] } {
  techmap -map $::env(LATCH_MAP_FILE)
}
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
abc {*}$abc_args

# NETLIST
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v

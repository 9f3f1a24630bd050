include = "signoff/rtu_tile.limits.toml"
design = "designs/rtu_tile.json"

[files]
synth = "build/rtu_tile/1_synth.v"
odb = "build/rtu_tile/6_final.odb"
gds = "build/rtu_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rtu_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rtu_tile.sdc"]

# SRAMS
# The top's bench, which tests the tile where it stands, simulates them.
[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops and stitched into four chains after synthesis, and the RTL ties scan_out low"

# TIED OUTPUTS
[[allow]]
what = "constant_output"
names = ["msg_data[99]", "msg_data[100]", "msg_data[101]", "msg_data[102]", "msg_data[103]", "req_slot[2]"]
reason = "no message kind uses the payload bits above 98, and with four slots the top bit of the slot field is zero; the RTL ties both low so that the ports keep the interface's widths"

# SPINE BUDGETS
# The tile keeps 450 ps of each spine cycle for its input and output registers, and the top 550 ps for the wire
# along the row (the plan's constraints and budgets section).
[[timing.port]]
name = ["node_*", "cmd_*", "req_credit", "msg_credit", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = ["req_valid", "req_slot", "req_gen", "req_node", "msg_valid", "msg_kind", "msg_slot", "msg_gen", "msg_data", "busy"]
modes = ["func"]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "scan_*"
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

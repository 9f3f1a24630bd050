include = ["signoff/rtu_top.limits.toml", "signoff/rtu_top.bumps.toml"]
design = "design.json"
patience = 4

# A routed stage before the final one can be judged with -D stage=5_2_route (routing and timing only).
[vars]
stage = "6_final"

[files]
synth = "build/rtu_top/1_synth.v"
odb = "build/rtu_top/$stage.odb"
gds = "build/rtu_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rtu_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rtu_top.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

# The tile's views come from its own flow, and its RTL is among the top's files.
[[macro]]
name = "rtu_tile"
lef = "build/rtu_tile/rtu_tile.lef"
gds = "build/rtu_tile/6_final.gds"
lib = { slow = "build/rtu_tile/rtu_tile_slow.lib", typical = "build/rtu_tile/rtu_tile_typical.lib", fast = "build/rtu_tile/rtu_tile_fast.lib" }

# TIED OUTPUTS AND UNREAD INPUTS
# The interface document gives these bits as 0 or ignored, and the ports keep the widths that it gives.
[[allow]]
what = "constant_output"
names = ["sched_out_data[100]", "sched_out_data[101]", "sched_out_data[102]", "sched_out_data[103]",
         "sched_out_data[104]", "sched_out_data[105]", "sched_out_data[106]", "sched_out_data[107]",
         "sched_out_data[108]", "sched_out_data[109]", "sched_out_data[110]", "sched_out_data[111]",
         "sched_out_data[112]", "sched_out_data[113]", "sched_out_data[114]", "sched_out_data[115]",
         "sched_out_data[116]", "sched_out_data[117]", "sched_out_data[118]", "sched_out_data[119]",
         "sched_out_data[120]", "sched_out_data[121]", "sched_out_data[122]", "sched_out_data[123]",
         "sched_out_data[124]", "sched_out_data[125]", "sched_out_data[126]", "sched_out_data[127]",
         "l1_req_tag[6]", "tri_req_data[286]", "tri_req_data[287]", "tri_req_data[306]", "tri_req_data[307]",
         "tri_req_data[308]", "tri_req_data[309]", "tri_req_data[310]", "tri_req_data[311]", "tri_req_data[312]",
         "tri_req_data[313]", "tri_req_data[314]", "tri_req_data[315]", "tri_req_data[316]", "tri_req_data[317]",
         "tri_req_data[318]", "tri_req_data[319]"]
reason = "the result word's bits 127:100, the triangle request's bits 319:306 and the leaf address's upper bits 287:286 are 0, and tag bit 6 is the top bit of the slot, which is 0 with four slots"

[[allow]]
what = "unread_input"
names = ["l1_fill_data[120]", "l1_fill_data[121]", "l1_fill_data[122]", "l1_fill_data[123]", "l1_fill_data[124]",
         "l1_fill_data[125]", "l1_fill_data[126]", "l1_fill_data[127]", "l1_fill_data[448]", "l1_fill_data[449]",
         "l1_fill_data[450]", "l1_fill_data[451]", "l1_fill_data[452]", "l1_fill_data[453]", "l1_fill_data[454]",
         "l1_fill_data[455]", "l1_fill_data[456]", "l1_fill_data[457]", "l1_fill_data[458]", "l1_fill_data[459]",
         "l1_fill_data[460]", "l1_fill_data[461]", "l1_fill_data[462]", "l1_fill_data[463]", "l1_fill_data[464]",
         "l1_fill_data[465]", "l1_fill_data[466]", "l1_fill_data[467]", "l1_fill_data[468]", "l1_fill_data[469]",
         "l1_fill_data[470]", "l1_fill_data[471]", "l1_fill_data[472]", "l1_fill_data[473]", "l1_fill_data[474]",
         "l1_fill_data[475]", "l1_fill_data[476]", "l1_fill_data[477]", "l1_fill_data[478]", "l1_fill_data[479]",
         "l1_fill_data[480]", "l1_fill_data[481]", "l1_fill_data[482]", "l1_fill_data[483]", "l1_fill_data[484]",
         "l1_fill_data[485]", "l1_fill_data[486]", "l1_fill_data[487]", "l1_fill_data[488]", "l1_fill_data[489]",
         "l1_fill_data[490]", "l1_fill_data[491]", "l1_fill_data[492]", "l1_fill_data[493]", "l1_fill_data[494]",
         "l1_fill_data[495]", "l1_fill_data[496]", "l1_fill_data[497]", "l1_fill_data[498]", "l1_fill_data[499]",
         "l1_fill_data[500]", "l1_fill_data[501]", "l1_fill_data[502]", "l1_fill_data[503]", "l1_fill_data[504]",
         "l1_fill_data[505]", "l1_fill_data[506]", "l1_fill_data[507]", "l1_fill_data[508]", "l1_fill_data[509]",
         "l1_fill_data[510]", "l1_fill_data[511]", "l1_fill_tag[6]", "sched_in_data[2]", "sched_in_data[3]",
         "sched_in_data[4]", "sched_in_data[5]", "sched_in_data[6]", "sched_in_data[7]", "tri_hit_data[74]",
         "tri_hit_data[75]", "tri_hit_data[76]", "tri_hit_data[77]", "tri_hit_data[78]", "tri_hit_data[79]"]
reason = "node bits 127:120 and 511:480 are reserved and bits 479:448 are the tag field that the fill path rewrites, beat bits 7:2 and hit bits 79:74 are ignored, and the echoed tag's bit 6 is the top bit of the slot, 0 with four slots"

# SCAN
[[inserted]]
hold = { scan_en = 0, "rtu_tile/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops and stitched with the tiles' chains into sixteen chains after synthesis, and the RTL ties scan_out low; the tiles' scan_in pins, which the stitching rewires, are read only with scan_en high, so the functional comparison holds them at 0"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch follows each tile chain where the chain leaves the tile, on the register tree that clocks the tile's registers and the top's together"

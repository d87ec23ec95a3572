# Tile engine sign-off configuration
include = "signoff/tile_engine.limits.toml"
design = "designs/tile_engine.json"

[files]
synth = "build/tile_engine/synth/tile_engine.v"
def = "build/tile_engine/flow/results/6_final.def"
gds = "build/tile_engine/flow/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["sdc/tile_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/tile_engine_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

# Boundary budgets: each side of the engine boundary gets 40% of the period
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.015, 0.603]
output_ns = [0.0, 0.603]
optional = true

# Scan ports in shift, at 10 ns
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.015, 6.0]
output_ns = [0.0, 6.0]

# Inputs' hold from the top's launch: 15 ps, and 10 ps on rst_n, in both modes
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.010, 0.603]

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.010, 6.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first placement"

# Reserved bits of the symbol word
[[allow]]
what = "unread_input"
names = ["sym_data[21]", "sym_data[24]", "sym_data[25]", "sym_data[26]", "sym_data[27]", "sym_data[28]", "sym_data[29]", "sym_data[30]", "sym_data[31]"]
reason = "bits 21 and 31:24 of the symbol word are reserved and have no effect; bit 21 is kept as a port for the later disable_cdf_update change"

# Tile engine sign-off configuration, disable_cdf_update ECO
# Run it from the ECO tree (build/eco/tree), which holds the patched sources.
include = "signoff/tile_engine.limits.toml"
design = "designs/tile_engine_eco.json"

# The build folder seen from the ECO tree
[vars]
build = "../.."

[files]
synth = "$build/eco/tile_engine/tile_engine_eco.v"
def = "$build/eco/tile_engine/tile_engine_eco.def"
gds = "$build/eco/tile_engine/tile_engine_eco.gds"

# Unchanged since the signed-off engine
[frozen]
start = "$build/tile_engine/flow/results/6_final.def"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline", "placement"]
except = ["spare_3_14", "u_path.write_pending", "u_path.merged_valid", "u_path.write_row", "u_path.write_data"]
reason = "spare flop spare_3_14 is the new disable_update, which holds bit 21 of the symbol word, and it gates the write-back (write_pending) and the forwarding (merged_valid) of cdf_path and the load of the row held for both"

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
names = ["sym_data[24]", "sym_data[25]", "sym_data[26]", "sym_data[27]", "sym_data[28]", "sym_data[29]", "sym_data[30]", "sym_data[31]"]
reason = "bits 31:24 of the symbol word are reserved and have no effect"

# Tile engine sign-off: the disable_cdf_update ECO layout, judged at both grades
# Run from the ECO tree (build/eco/tree), which holds the patched sources.

# The build folder seen from the ECO tree
[vars]
build = "../.."

[files]
synth = "$build/eco/tile_engine/tile_engine_eco.v"
def = "$build/eco/tile_engine/tile_engine_eco.def"
gds = "$build/eco/tile_engine/tile_engine_eco.gds"

# Unchanged since the signed-off engine, base layers included: a metal-only change
[frozen]
start = "$build/tile_engine/flow/results/6_final.def"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline", "placement", "base_layers"]
# Layers that the ECO nets need not use, held with their wires, vias and fill
layers = ["V6", "M7", "V7", "M8", "V8", "M9"]
except = ["spare_06_sdfhx1_0", "u_path.write_pending", "u_path.merged_valid", "u_path.write_row", "u_path.write_data"]
reason = "spare flop spare_06_sdfhx1_0 is the new disable_update, which holds bit 21 of the symbol word, and it gates the write-back (write_pending) and the forwarding (merged_valid) of cdf_path and the load of the row held for both"

# Reserved bits of the symbol word
[[allow]]
what = "unread_input"
names = ["sym_data[24]", "sym_data[25]", "sym_data[26]", "sym_data[27]", "sym_data[28]", "sym_data[29]", "sym_data[30]", "sym_data[31]"]
reason = "bits 31:24 of the symbol word are reserved and have no effect"

# Tile engine sign-off: the frozen layout, judged at both grades

[files]
synth = "build/tile_engine/synth/tile_engine.v"
def = "build/tile_engine/flow/results/6_final.def"
gds = "build/tile_engine/flow/results/6_final.gds"

# Reserved bits of the symbol word
[[allow]]
what = "unread_input"
names = ["sym_data[21]", "sym_data[24]", "sym_data[25]", "sym_data[26]", "sym_data[27]", "sym_data[28]", "sym_data[29]", "sym_data[30]", "sym_data[31]"]
reason = "bits 21 and 31:24 of the symbol word are reserved and have no effect; bit 21 is kept as a port for the later disable_cdf_update change"

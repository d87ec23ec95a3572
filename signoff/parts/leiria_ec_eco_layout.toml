# Leiria-EC top-level sign-off: the disable_cdf_update ECO layout, judged at both grades
# Run from the ECO tree (build/eco/tree), which holds the patched sources.

# The build folder seen from the ECO tree
[vars]
build = "../.."

[files]
synth = "$build/eco/leiria_ec/leiria_ec_eco.v"
def = "$build/eco/leiria_ec/leiria_ec_eco.def"
gds = "$build/eco/leiria_ec/leiria_ec_eco.gds"

# Unchanged since the signed-off top, base layers included: a metal-only change
[frozen]
start = "$build/leiria_ec/flow/results/6_final.def"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline", "placement", "base_layers"]
# Layers that the ECO nets need not use, held with their wires, vias and fill
layers = ["V7", "M8", "V8", "M9"]
except = [
  "spare_14_sdfhx1_0",
  "spare_60_sdfhx1_0",
  "u_registers.response_data",
  "u_distributor.g_engine*.u_channel.engine_data",
]
reason = "the ECO makes spare flops spare_14_sdfhx1_0 and spare_60_sdfhx1_0 the FRAME_CONFIG[29] flop and its copy at FRAME_START, reads the bit back in the register response, and puts the copy into bit 21 of each symbol channel's engine word"

# Leiria-EC top-level sign-off configuration: the disable_cdf_update ECO layout at 1.1 GHz
# Run it from the ECO tree (build/eco/tree), which holds the patched sources.
include = ["signoff/leiria_ec_1100.limits.toml", "signoff/parts/leiria_ec_common.toml", "signoff/parts/leiria_ec_1100.toml", "signoff/parts/leiria_ec_eco_layout.toml"]
design = "designs/leiria_ec_eco_1100.json"

# The ECO engine, signed off at its own level at the same grade
[[macro]]
name = "tile_engine"
lef = "$build/eco/tile_engine/views/tile_engine.lef"
gds = "$build/eco/tile_engine/tile_engine_eco.gds"
lib = { slow = "$build/eco/tile_engine/views/tile_engine_slow.lib", typical = "$build/eco/tile_engine/views/tile_engine_typical.lib", fast = "$build/eco/tile_engine/views/tile_engine_fast.lib" }
report = "$build/signoff/tile_engine_eco_1100/report.json"

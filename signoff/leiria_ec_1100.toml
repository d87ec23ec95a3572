# Leiria-EC top-level sign-off configuration: the frozen layout at 1.1 GHz
include = ["signoff/leiria_ec_1100.limits.toml", "signoff/parts/leiria_ec_common.toml", "signoff/parts/leiria_ec_1100.toml", "signoff/parts/leiria_ec_layout.toml"]
design = "designs/leiria_ec_1100.json"

# The frozen engine, signed off at its own level at the same grade
[[macro]]
name = "tile_engine"
lef = "build/tile_engine/views/tile_engine.lef"
gds = "build/tile_engine/flow/results/6_final.gds"
lib = { slow = "build/tile_engine/views/tile_engine_slow.lib", typical = "build/tile_engine/views/tile_engine_typical.lib", fast = "build/tile_engine/views/tile_engine_fast.lib" }
report = "build/signoff/tile_engine_1100/report.json"

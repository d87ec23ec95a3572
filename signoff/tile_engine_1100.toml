# Tile engine sign-off configuration: the frozen layout at 1.1 GHz
include = ["signoff/tile_engine_1100.limits.toml", "signoff/parts/tile_engine_common.toml", "signoff/parts/tile_engine_1100.toml", "signoff/parts/tile_engine_layout.toml"]
design = "designs/tile_engine_1100.json"

# Tile engine sign-off configuration: the frozen layout at 995 MHz
include = ["signoff/tile_engine.limits.toml", "signoff/parts/tile_engine_common.toml", "signoff/parts/tile_engine_995.toml", "signoff/parts/tile_engine_layout.toml"]
design = "designs/tile_engine.json"

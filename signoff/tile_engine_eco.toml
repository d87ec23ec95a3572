# Tile engine sign-off configuration: the disable_cdf_update ECO layout at 995 MHz
# Run it from the ECO tree (build/eco/tree), which holds the patched sources.
include = ["signoff/tile_engine.limits.toml", "signoff/parts/tile_engine_common.toml", "signoff/parts/tile_engine_995.toml", "signoff/parts/tile_engine_eco_layout.toml"]
design = "designs/tile_engine_eco.json"

include = "signoff/lane_tile.limits.toml"
design = "designs/lane_tile.json"

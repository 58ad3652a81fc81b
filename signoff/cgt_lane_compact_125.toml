include = ["signoff/cgt_lane_compact_125.limits.toml", "signoff/cgt_lane.implementation.toml", "signoff/cgt_lane.grade_125.toml"]
design = "designs/cgt_lane_compact_125.json"

# Compact's layout
[vars]
build = "build/compact"

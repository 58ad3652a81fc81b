include = ["signoff/cgt_lane_compact.limits.toml", "signoff/cgt_lane.implementation.toml", "signoff/cgt_lane.grade_115.toml"]
design = "designs/cgt_lane_compact.json"

# Compact's layout
[vars]
build = "build/compact"

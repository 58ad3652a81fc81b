include = ["signoff/cgt_lane.limits.toml", "signoff/cgt_lane.implementation.toml", "signoff/cgt_lane.grade_115.toml"]
design = "designs/cgt_lane.json"

# B0's layout
[vars]
build = "build"

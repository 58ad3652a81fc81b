include = ["signoff/altair_cgt_compact_125.limits.toml", "signoff/altair_cgt.implementation.toml", "signoff/altair_cgt.grade_125.toml",
           "signoff/altair_cgt_compact.feed_points.toml"]
design = "designs/altair_cgt_compact_125.json"

# Compact's layouts, and its lane's run at this grade
[vars]
build = "build/compact"
lane_run = "cgt_lane_compact_125"

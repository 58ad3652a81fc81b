include = ["signoff/altair_cgt_compact.limits.toml", "signoff/altair_cgt.implementation.toml", "signoff/altair_cgt.grade_115.toml",
           "signoff/altair_cgt_compact.feed_points.toml"]
design = "designs/altair_cgt_compact.json"

# Compact's layouts, and its lane's run at this grade
[vars]
build = "build/compact"
lane_run = "cgt_lane_compact"

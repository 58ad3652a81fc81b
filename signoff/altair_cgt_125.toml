include = ["signoff/altair_cgt_125.limits.toml", "signoff/altair_cgt.implementation.toml", "signoff/altair_cgt.grade_125.toml",
           "signoff/altair_cgt.feed_points.toml"]
design = "designs/altair_cgt_125.json"

# B0's layouts, and its lane's run at this grade
[vars]
build = "build"
lane_run = "cgt_lane_125"

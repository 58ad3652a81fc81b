include = ["signoff/altair_cgt.limits.toml", "signoff/altair_cgt.implementation.toml", "signoff/altair_cgt.grade_115.toml",
           "signoff/altair_cgt.feed_points.toml"]
design = "designs/altair_cgt.json"

# B0's layouts, and its lane's run at this grade
[vars]
build = "build"
lane_run = "cgt_lane"

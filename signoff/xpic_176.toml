# XPIC block sign-off, 176 MHz grade
# The specification's clock periods are the longest allowed, so its limits hold
# this grade too. Its power on the workload is recorded without a goal, since the
# chip's supply budget is set for the 160 MHz grade.
include = ["signoff/xpic.limits.toml", "signoff/xpic_common.toml"]
design = "designs/xpic_176.json"

[vars]
grade = "176"
build = "build/xpic_176"
sample_period = "5.68"

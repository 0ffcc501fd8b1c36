# XPIC block sign-off, 160 MHz grade
include = ["signoff/xpic.limits.toml", "signoff/xpic_common.toml"]
design = "design.json"

[vars]
grade = "160"
build = "build/xpic"
sample_period = "6.25"

# The chip's supply budget asks 15% off release 1.1's 247.0 mW
[[goal]]
figure = "power_mw"
max = 210

# Top-level sign-off configuration
include = ["signoff/vsc_top.limits.toml", "signoff/vsc_top.bumps.toml", "signoff/vsc_top.common.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/top/synth/vsc_top.v"
def = "build/top/final/vsc_top.def"
gds = "build/top/final/vsc_top.gds"

# Release 1.2: at least 10% under release 1.1's 620.487 mW on the sustained workload at TT
[[goal]]
figure = "power_mw"
max = 558.4

# Top-level sign-off configuration
include = ["signoff/vsc_top.limits.toml", "signoff/vsc_top.bumps.toml", "signoff/vsc_top.common.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/top/synth/vsc_top.v"
def = "build/top/final/vsc_top.def"
gds = "build/top/final/vsc_top.gds"

# Top-level sign-off configuration after the counter-clear ECO (release 1.1)
include = ["signoff/vsc_top_eco.limits.toml", "signoff/vsc_top.bumps.toml", "signoff/vsc_top.common.toml"]
design = "designs/vsc_top_eco.json"
patience = 3

# files.synth is the patched RTL synthesized with the release's script, so that both
# equivalence checks prove the edited layout against the patched RTL.
[files]
synth = "build/eco/synth/vsc_top.v"
def = "build/eco/final/vsc_top.def"
gds = "build/eco/final/vsc_top.gds"

# The routed top of the release, before the ECO
[frozen]
start = "build/top/final/vsc_top.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "a functional ECO on the routed top: new cells only, placed around the locked ones"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# The edit's own count is 128 cells: a clear gate on each of the 96 counter bits, 8
# increment inverters, 8 decode gates, 6 for the ID and 10 tap buffers on the nets that
# it reads. Repair may add as many again.
[[goal]]
figure = "cells_added"
max = 256

# The edit touches 244 nets: the output of each of its 128 cells, the 98 old D nets that
# it now reads, and 18 nets that it taps (state, write, the six selects, the reset and the
# eight increment bits). Each repair cell that the goal above allows adds one more (128),
# and about 50 are left for neighbours that the router moves to clear a violation.
[[goal]]
figure = "nets_rerouted"
max = 422

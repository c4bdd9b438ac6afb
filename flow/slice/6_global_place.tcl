# Global placement, timing driven

source $::env(FLOW_DIR)/slice/settings.tcl
source $::env(FLOW_DIR)/common/open.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers

# The placer would buffer the scan enable as it stands, before the chains and
# their own enable tree exist, so we keep it off the net until then.
set_dont_touch [get_nets $scan_enable_port]
global_placement -timing_driven -density $place_density
unset_dont_touch [get_nets $scan_enable_port]

source $::env(FLOW_DIR)/common/save.tcl

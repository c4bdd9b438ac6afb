# Netlist with supplies, and for the top its abstract and parasitics, from a final database

set kit $::env(KIT_DIR)/asap7
read_db $::env(STAGE_IN)
source $kit/setRC.tcl

set out $::env(HANDOFF_DIR)
set design $::env(DESIGN)
file mkdir $out

# Same cells as the final netlist, so that the two differ only in the supply connections
write_verilog -include_pwr_gnd -remove_cells {FILLER* DECAP* TAPCELL*} $out/$design.pg.v

if {[info exists ::env(LEF_OUT)]} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF_OUT)
}

# The kit's rules hold one model, which serves SS, TT and FF alike
if {[info exists ::env(SPEF_OUT)]} {
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules -exact
  write_spef $::env(SPEF_OUT)
}

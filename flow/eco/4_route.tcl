# Incremental detailed route of the touched nets

set ::clock_tree_built 1
source $::env(FLOW_DIR)/top/settings.tcl
source $::env(FLOW_DIR)/top/open.tcl

set block [ord::get_db_block]
set reports $::env(REPORT_DIR)

# Every net on a new cell loses its wires and is routed again from its guides. The
# router keeps the wires of the others and moves them only to clear a violation.
set touched [dict create]
foreach inst [$block getInsts] {
  if {[string match eco_* [$inst getName]]} {
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set touched [$net getName] $net
      }
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to route again"

set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $reports/eco_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
check_wiring

set report [open $reports/eco_route.txt w]
puts $report "touched_nets [dict size $touched]"
close $report

source $::env(FLOW_DIR)/common/save.tcl

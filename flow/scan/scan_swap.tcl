# Scan flop swap, for the top and the partition alike.
#
# Source it once the floorplan is made, with the design loaded, after setting:
#   scan_enable    port that drives every scan enable (scan_en)
#   scan_keep_out  glob patterns of flops that stay out of scan (the reset synchronizers' stages)
# Every DFFHQNx<n> becomes SDFHx<n> on the same D, CLK and QN, with SE on scan_enable and SI
# open until scan_stitch.tcl joins the chains.

set block [ord::get_db_block]
set db [ord::get_db]
set enable_net [[$block findBTerm $scan_enable] getNet]

set swapped 0
set kept_out {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set cell [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF|DHL|DLL|ICG)} $cell]} {
    continue
  }

  set excluded 0
  foreach pattern $scan_keep_out {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    lappend kept_out "$name ($cell)"
    continue
  }

  # ASAP7 has no scan twin for these, so synthesis must not use them
  if {[regexp {^(DFFHQx4|DFFL|DFFASR|DHL|DLL)} $cell]} {
    error "scan: $name is a $cell, which has no scan flop; keep it out of synthesis or list it in scan_keep_out"
  }
  if {![regexp {^DFFHQNx([123])_(ASAP7_75t_[A-Z]+)$} $cell -> drive flavour]} {
    continue
  }

  set scan_master [$db findMaster SDFHx${drive}_${flavour}]
  if {$scan_master eq "NULL"} {
    error "scan: no SDFHx${drive}_${flavour} in the libraries"
  }
  set d_net [[$inst findITerm D] getNet]
  set clock_net [[$inst findITerm CLK] getNet]
  set q_net [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  [$scan_inst findITerm D] connect $d_net
  [$scan_inst findITerm CLK] connect $clock_net
  if {$q_net ne "NULL"} {
    [$scan_inst findITerm QN] connect $q_net
  }
  [$scan_inst findITerm SE] connect $enable_net
  incr swapped
}

# New cells join the supplies by the rules of the grid
global_connect

puts "scan: swapped $swapped flops for scan flops, [llength $kept_out] kept out"
foreach entry $kept_out {
  puts "scan:   kept out $entry"
}

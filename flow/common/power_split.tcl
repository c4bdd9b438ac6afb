# Register power with the data side held still, for the clock-pin share of each register

foreach name {POWER_LIBS POWER_ODB POWER_SPEF POWER_SDC POWER_ACTIVITY POWER_SPLIT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "Error: $name is not set"
    exit 1
  }
}

# Session of the sign-off power check
foreach library $::env(POWER_LIBS) {
  read_liberty $library
}
read_db $::env(POWER_ODB)

set spef $::env(POWER_SPEF)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(POWER_SDC)
# The annotation keeps its table in the sign-off namespace
namespace eval ::so {}
source $::env(POWER_ACTIVITY)

# Data side of every register
# The duty stays as annotated, because the clock pin's internal power depends on
# the state of D and QN in some of the kit's flops. Every duty is read before the
# first change, since each change makes the timer propagate the activity again.
set data_pins {D SI SE Q QN}
set registers {}
set held {}
foreach register [all_registers -cells] {
  set pins [get_pins -of_objects $register]
  set names {}
  foreach pin $pins {
    lappend names [get_property $pin name]
  }
  if {"CLK" ni $names || ("Q" ni $names && "QN" ni $names)} {
    continue
  }
  foreach pin $pins {
    if {[get_property $pin name] in $data_pins} {
      lappend held $pin [lindex [get_property $pin activity] 1]
    }
  }
  lappend registers $register
}
puts "REGISTERS [llength $registers] DATA PINS [expr {[llength $held] / 2}]"
if {![llength $registers]} {
  puts "Error: no register with a CLK pin"
  exit 1
}
foreach {pin duty} $held {
  set_power_activity -pins $pin -density 0 -duty $duty
}

# Register table
set table [open $::env(POWER_SPLIT) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach register $registers {
  set name [string map {\\ {}} [get_full_name $register]]
  set cell [get_property $register ref_name]
  puts $table [join [list $name $cell {*}[sta::instance_power $register [sta::cmd_scene]]] \t]
}
close $table
puts "SPLIT WRITTEN"

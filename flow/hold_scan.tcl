# Hold and setup slack of every timing endpoint, one mode at one corner
#
# One session for each mode and corner, on the extracted routed database,
# as sign-off reads it. The hold step (flow/hold_eco.tcl) reads one table
# for each mode and corner and mends the endpoints whose hold is short.
# Each line of OUT is an endpoint pin, its hold slack and its setup slack in
# ns; a slack is "inf" where no path of this mode reaches the pin.
set mode $::env(MODE)
set corner $::env(CORNER)
source flow/corner_libs.tcl
read_corner_libs $corner
read_db $::env(ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
source sdc/$mode.sdc
set_propagated_clock [all_clocks]

# the endpoints: register data and control pins and every SRAM input, once
set names [dict create]
foreach pin [all_registers -data_pins] {
  dict set names [get_full_name $pin] 1
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input && is_clock == 0"] {
      dict set names [get_full_name $pin] 1
    }
  }
}
set pins [get_pins [dict keys $names]]
if {[llength $pins] < 1000} {
  error "hold_scan: only [llength $pins] endpoint pins found"
}

# slack in ns (the timer's user unit), or inf where the pin has none
proc slack_ns {pin property} {
  set value [get_property $pin $property]
  if {[string is double -strict $value] && abs($value) < 1e6} {
    return [format %.4f $value]
  }
  return inf
}

set out [open $::env(OUT) w]
set timed 0
set least_hold 1e9
set least_setup 1e9
foreach pin $pins {
  set hold [slack_ns $pin slack_min]
  set setup [slack_ns $pin slack_max]
  if {$hold eq "inf" && $setup eq "inf"} continue
  puts $out "[get_full_name $pin] $hold $setup"
  incr timed
  if {$hold ne "inf"} {
    set least_hold [expr {min($least_hold, $hold)}]
  }
  if {$setup ne "inf"} {
    set least_setup [expr {min($least_setup, $setup)}]
  }
}
close $out
if {!$timed} {
  error "hold_scan: no timed endpoint in $mode at $corner"
}
puts [format "hold_scan: %s %s, %d endpoint pins, %d timed, least hold %.3f ns, least setup %.3f ns" \
  $mode $corner [llength $pins] $timed $least_hold $least_setup]

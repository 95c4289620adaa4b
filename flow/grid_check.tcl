# Power grid check on the floorplan

read_db $::env(ODB)

# check each rail reaches every SRAM and row from its pins
set failures 0
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $::env(BUILD)/grid_$net.rpt} message]} {
    puts "grid_check: FAIL $net: $message"
    incr failures
  } else {
    puts "grid_check: $net connected"
  }
}
if {$failures} {
  exit 1
}

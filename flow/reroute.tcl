# Rerouting of the nets that an edit of the routed database changed
#
# reroute_nets NAMES PREFIX takes the wires off the named nets, routes them
# globally (after a global_route -start_incremental ahead of the edit) and in
# detail, and repairs antennas on the new wires as the flow's routing step
# does. Each antenna round costs a detailed route, so the rounds stop when
# one fixes nothing. The router's and the antenna check's reports go to
# PREFIX_drc.rpt and PREFIX_antennas.log. It returns the number of antenna
# rounds and whether violations are left.
proc reroute_nets {names prefix} {
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "reroute_nets: net $name not found after the edit"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  set route_args [list -output_drc ${prefix}_drc.rpt -or_seed 1 -verbose 0]
  detailed_route {*}$route_args
  set rounds 0
  set left [check_antennas]
  while {$left && $rounds < 3} {
    repair_antennas
    detailed_route {*}$route_args
    incr rounds
    set now [check_antennas]
    if {$now >= $left} {
      set left $now
      break
    }
    set left $now
  }
  set left [check_antennas -report_file ${prefix}_antennas.log]
  return [list $rounds [expr {$left > 0}]]
}

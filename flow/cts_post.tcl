# Timing repair after the clock tree

# pad the tree's taps to one latency and set the SRAM clocks early
source flow/cts_sram.tcl

# Read the constraints again with the tree built, so that the port budgets
# count from the registers' mean clock arrival.
set ::clock_tree_built 1
source $::env(BUTARE_SDC)

# free scan_en, so that the shift paths from Q to SCD get hold repair too
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# delay the register port's root to match the core root below the muxes
# In the test modes both roots carry scan_clk, and the register port's few
# flops sit on a tree some 3 ns shorter than the core's, which breaks hold
# and port skew between them. Delay cells at the mux output close most of
# the gap, then buffers take the rest.
proc tree_latency {clock mux_pin} {
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  set corner [lindex [lsort [dict keys [lindex [dict values [dict get $all $clock]] 0]]] end]
  set times {}
  dict for {pin corners} [dict get $all $clock] {
    lappend times [dict get $corners $corner]
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set vertex [lindex [[get_pins $mux_pin] vertices] 0]
  set root [dict get [::clock_arrival::edges $vertex rise max] [list $clock $corner rise]]
  return [expr {1e9 * ($mean - $root)}]
}

# scan_clk's own wire to each mux, which the test modes add on top
proc scan_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# The flow sources this hook inside a procedure, so what root_gap reads is global.
set ::core_mux u_test_ctrl/u_clk_mux/u_cell/X
set ::port_mux u_test_ctrl/u_reg_clk_mux/u_cell/X
set ::scan_wire [expr {[scan_arrival u_test_ctrl/u_clk_mux/u_cell/A1] - [scan_arrival u_test_ctrl/u_reg_clk_mux/u_cell/A1]}]
puts "cts_post: scan_clk reaches the core mux [format %.3f $::scan_wire] ns after the register port's"
proc root_gap {} {
  return [expr {[tree_latency clk $::core_mux] - [tree_latency reg_clk $::port_mux] + $::scan_wire}]
}
set port_net [get_nets -of_objects [get_pins $::port_mux]]
set location [[sta::sta_to_db_inst [get_cells -of_objects [get_pins $::port_mux]]] getLocation]
set inserted 0
foreach {cell step} {sg13g2_dlygate4sd3_1 0.6 sg13g2_buf_4 0.08} {
  for {set round 0} {$round < 12} {incr round} {
    set gap [root_gap]
    if {$gap < $step} break
    set name port_clk_delay_$inserted
    insert_buffer -net $port_net -buffer_cell $cell -buffer_name $name -net_name ${name}_net \
      -location [list [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}]]
    incr inserted
    estimate_parasitics -placement
  }
}
set gap [root_gap]
puts "cts_post: $inserted cells on the register port's root, roots now [format %.3f $gap] ns apart in test mode"

# repair func, then bist
# bist differs from func only in bist_run, so its case analysis is switched
# here instead of reading the bist constraints on top.
set bist_run [get_pins -of_objects [get_nets bist_run] -filter "direction == output"]
foreach {mode value} {func 0 bist 1} {
  set_case_analysis $value $bist_run
  puts "cts_post: repairing $mode"
  repair_timing_helper
}
set_case_analysis 0 $bist_run

# legalize the new and resized cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

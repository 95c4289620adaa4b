# Timing report of one mode at one corner

# One session for each mode and corner, on the extracted final database, as
# sign-off reads it.
set mode $::env(MODE)
set corner $::env(CORNER)
source flow/corner_libs.tcl
read_corner_libs $corner
read_db $::env(ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
source sdc/$mode.sdc
set_propagated_clock [all_clocks]

# summary in ns
set setup [expr {1e9 * [sta::worst_slack_cmd max]}]
set tns [expr {1e9 * [sta::total_negative_slack_cmd max]}]
set hold [expr {1e9 * [sta::worst_slack_cmd min]}]
set hold_tns [expr {1e9 * [sta::total_negative_slack_cmd min]}]
set summary "report_modes: $mode $corner setup WNS [format %.3f $setup] TNS [format %.2f $tns] hold WNS [format %.3f $hold] TNS [format %.2f $hold_tns]"
puts $summary

# worst paths per group, port paths and clock skew
# The clock ports are left out of the input paths: in the test modes clk and
# reg_clk reach the clock muxes as data, and a search from them does not end.
set names {}
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if {$name ni {clk reg_clk scan_clk tdr_tck}} {
    lappend names $name
  }
}
set inputs [get_ports $names]
set report [open $::env(REPORT) w]
puts $report "$summary\n"
sta::redirect_string_begin
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 1 -fields {slew cap fanout} -digits 3
report_checks -path_delay max -from $inputs -group_path_count 1 -digits 3
report_checks -path_delay max -to [all_outputs] -group_path_count 1 -digits 3
report_checks -path_delay min -from $inputs -group_path_count 1 -digits 3
report_checks -path_delay min -to [all_outputs] -group_path_count 1 -digits 3
report_clock_skew -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts $report [sta::redirect_string_end]
close $report

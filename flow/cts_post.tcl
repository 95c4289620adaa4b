# Timing repair after the clock tree

# Read the constraints again with the tree built, so that the port budgets
# count from the registers' mean clock arrival.
set ::clock_tree_built 1
source $::env(BUTARE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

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

# Timing repair in the test modes after the clock tree

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# both corners, with the macros' views
define_corners slow fast
foreach {corner cells macros} {slow slow_1p08V_125C slow_1p08V_125C fast fast_1p32V_m40C fast_1p32V_m55C} {
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$cells.lib
  read_liberty -corner $corner $srams/RM_IHPSG13_2P_512x32_c2_bm_bist_$macros.lib
  read_liberty -corner $corner $srams/RM_IHPSG13_1P_512x32_c2_bm_bist_$macros.lib
}
read_db $::env(INPUT)
set ::clock_tree_built 1
source sdc/shift.sdc
set_propagated_clock [all_clocks]
source flow/set_rc.tcl
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

proc report_slack {when} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set setup [expr {1e9 * [sta::worst_slack_scene $scene max]}]
    set hold [expr {1e9 * [sta::worst_slack_scene $scene min]}]
    puts "test_repair: $when, $corner, setup WNS [format %.3f $setup] ns, hold WNS [format %.3f $hold] ns"
  }
}

# repair shift, with scan_en held at the scan flops and clock gates
# The scan_en paths to the clock gates and the chains from Q to SCD are
# timed here only. A larger hold margin than in func keeps every group's
# shift hold after routing, since the stagger puts no edge between groups.
report_slack "shift, placed"
repair_timing -setup -setup_margin 0.2 -repair_tns 100
repair_timing -hold -hold_margin 0.1
report_slack "shift after repair"

# repair capture, with scan_en low at the port
unset_case_analysis [get_pins -hierarchical */SCE]
set_case_analysis 0 [get_ports scan_en]
report_slack "capture, placed"
repair_timing -setup -setup_margin 0.2 -repair_tns 100
repair_timing -hold -hold_margin 0.1
report_slack "capture after repair"

# legalize the new and resized cells
detailed_placement
check_placement
write_db $::env(OUTPUT)

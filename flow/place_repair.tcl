# Setup repair after detailed placement

set start [clock seconds]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $srams/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $srams/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(INPUT)
read_sdc sdc/func.sdc
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

proc report_slack {when} {
  set wns [expr {1e9 * [sta::worst_slack_cmd max]}]
  set tns [expr {1e9 * [sta::total_negative_slack_cmd max]}]
  puts "place_repair: $when, WNS [format %.3f $wns] ns, TNS [format %.2f $tns] ns"
}

# repair func, then bist
# The two modes differ only in bist_run, so the second pass overrides its
# case analysis instead of reading a second set of constraints.
set bist_run [get_pins -of_objects [get_nets bist_run] -filter "direction == output"]
foreach {mode value} {func 0 bist 1} {
  set_case_analysis $value $bist_run
  estimate_parasitics -placement
  report_slack "$mode before repair"
  repair_timing -setup -repair_tns 100 -verbose
  report_slack "$mode after repair"
}

# legalize the new and resized cells
detailed_placement
optimize_mirroring
check_placement

# report both modes on the legal placement
foreach {mode value} {func 0 bist 1} {
  set_case_analysis $value $bist_run
  estimate_parasitics -placement
  report_slack "$mode after legalization"
}

write_db $::env(OUTPUT)
puts "place_repair: [expr {[clock seconds] - $start}] s"

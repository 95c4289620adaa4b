# Placed timing by unit

set mode $::env(MODE)

# slow corner only, as sign-off reports it
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $srams/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $srams/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(ODB)
read_sdc sdc/$mode.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# the timer's own units are seconds
set wns [expr {1e9 * [sta::worst_slack_cmd max]}]
set tns [expr {1e9 * [sta::total_negative_slack_cmd max]}]
set hold [expr {1e9 * [sta::worst_slack_cmd min]}]
puts "timing: $mode setup WNS [format %.3f $wns] ns, TNS [format %.2f $tns] ns"
puts "timing: $mode hold WNS [format %.3f $hold] ns before clock tree synthesis"

# worst endpoint slack by unit, from the endpoint's name
sta::redirect_string_begin
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint -format end
set ends [sta::redirect_string_end]
set worst [dict create]
set failing [dict create]
foreach line [split $ends "\n"] {
  if {![regexp {^(\S+) .*\s(-?[0-9.]+) \((MET|VIOLATED)\)$} [string trim $line] -> endpoint slack]} continue
  set unit [lindex [split [string map {\\ ""} $endpoint] /] 0]
  if {![string match u_* $unit]} {
    set unit "ports and top"
  }
  if {![dict exists $worst $unit] || $slack < [dict get $worst $unit]} {
    dict set worst $unit $slack
  }
  if {$slack < 0} {
    dict incr failing $unit
  }
}
foreach unit [lsort [dict keys $worst]] {
  set count [expr {[dict exists $failing $unit] ? [dict get $failing $unit] : 0}]
  puts "timing: $mode [format %-16s $unit] worst [format %7.3f [dict get $worst $unit]] ns, $count failing endpoints"
}

# the worst paths in full
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3

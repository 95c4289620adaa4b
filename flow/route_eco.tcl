# Timing and electrical repair on the routed database

set start [clock seconds]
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
source sdc/func.sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)

proc report_slack {when} {
  set setup [expr {1e9 * [sta::worst_slack_cmd max]}]
  set tns [expr {1e9 * [sta::total_negative_slack_cmd max]}]
  set hold [expr {1e9 * [sta::worst_slack_cmd min]}]
  puts "route_eco: $when, setup WNS [format %.3f $setup] ns, TNS [format %.2f $tns] ns, hold WNS [format %.3f $hold] ns"
}

# record each cell's master, orientation and place before the repair
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getOrient] {*}[$inst getLocation]]
}

# wires extracted in a session of their own
read_spef $::env(SPEF)
report_slack "routed"

# repair slew, load and setup on extracted wires, then hold, in func and bist
set bist_run [get_pins -of_objects [get_nets bist_run] -filter "direction == output"]
set test_mode [get_pins -of_objects [get_nets test_mode] -filter "direction == output"]
global_route -start_incremental

# free the mode nets while slew and load are repaired
# repair_design leaves a net alone while case analysis holds it, and
# test_mode alone drives the clock muxes, the reset bypasses and every SRAM
# wrapper from one flop (5.9 ns of slew in run R1).
unset_case_analysis $test_mode
unset_case_analysis $bist_run
repair_design
set_case_analysis 0 $test_mode
foreach {mode value} {func 0 bist 1} {
  set_case_analysis $value $bist_run
  repair_timing -setup -setup_margin 0.15 -repair_tns 100
  repair_timing -hold -hold_margin 0.03
  report_slack "$mode after repair"
}
set_case_analysis 0 $bist_run
detailed_placement

# reroute every net whose cells are new, moved, flipped or resized
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getOrient] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "route_eco: [dict size $touched] nets to reroute"
global_route -end_incremental
detailed_route -output_drc $::env(REPORT_DIR)/5_eco_drc.rpt -or_seed 1 -verbose 0

write_db $::env(OUTPUT)
puts "route_eco: [expr {[clock seconds] - $start}] s"

# Timing and electrical repair on the routed database, by mode family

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
# The last pass, final, repairs func and bist again on the wires of both
# earlier passes, because the test pass moves the register port's root and
# both passes reroute nets that their own timing had only estimated.
set family $::env(MODES)
if {$family in {functional final}} {
  source sdc/func.sdc
} elseif {$family eq "test"} {
  source sdc/shift.sdc
} else {
  error "route_eco: MODES must be functional, test or final, not $family"
}
set_propagated_clock [all_clocks]
# The repairs drive every net to 1.5 ns of slew at the slow corner, 60% of
# the Liberty's default limit (2.507 ns). The worst setup path of runs R6
# and R7 spent 1.75 to 1.89 ns in one o21ai_1 on a 0.15 pF wire at 2.2 to
# 2.4 ns of slew, which the repairs left alone under the full limit.
set_max_transition 1.5 [current_design]
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)

proc report_slack {when} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set setup [expr {1e9 * [sta::worst_slack_scene $scene max]}]
    set hold [expr {1e9 * [sta::worst_slack_scene $scene min]}]
    puts "route_eco: $when, $corner, setup WNS [format %.3f $setup] ns, hold WNS [format %.3f $hold] ns"
  }
  set tns [expr {1e9 * [sta::total_negative_slack_cmd max]}]
  puts "route_eco: $when, setup TNS [format %.2f $tns] ns"
}

# record each cell's master, orientation and place before the repair
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getOrient] {*}[$inst getLocation]]
}

# Global routes of every net, from which each net that a repair below
# changes is estimated again. Estimated from placement instead, a net
# across an SRAM row had no detour round the row: in run R9 the last pass
# estimated func setup +0.194 ns and read -0.020 ns once extracted, on buf_1
# fanout buffers driving from the south channel across the row to the
# squarer. The routed database keeps its wires; the detailed router below
# rebuilds only the nets that lose theirs.
global_route -allow_congestion
estimate_parasitics -global_routing
# wires extracted in a session of their own, at max RC for the slow corner
# and min RC for the fast one, for every net that no repair changes
# Without an estimate for the changed nets, a net cut by a new buffer kept
# the extracted wire of the whole net and the new net had none: hold read
# +0.031 ns at an SRAM data input behind such a buffer in run R5's last
# pass, and -0.105 ns once rerouted and extracted.
read_spef -corner slow $::env(SPEF_PREFIX)_slow.spef
read_spef -corner fast $::env(SPEF_PREFIX)_fast.spef

# Buffers inserted by hand are estimated from placement while they go in,
# since insert_buffer stops (SIGFPE) with global-route estimates, then
# routed globally and estimated again from their routes once a batch is in.
set ::inserted {}
proc begin_inserts {} {
  set ::inserted {}
  global_route -start_incremental
  est::set_parasitics_src placement
}
proc insert_routed {args} {
  lappend ::inserted [insert_buffer {*}$args]
}
proc end_inserts {} {
  global_route -end_incremental -allow_congestion
  est::set_parasitics_src global_routing
  foreach cell $::inserted {
    foreach pin [get_pins -of_objects $cell] {
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net]} {
        est::estimate_parasitic_net $net
      }
    }
  }
}
est::set_parasitics_src global_routing
# A repair that cannot build a net's tree from its global route stops with
# RSZ-0074 (in the test pass on run R12's database, at a two-pin net whose
# route reached one pin). It is then run again on placement estimates, and
# the nets it changed are routed globally before the next repair.
proc repair {command args} {
  if {![catch {$command {*}$args} message]} {
    return
  }
  if {![string match *RSZ-0074* $message]} {
    error $message
  }
  puts "route_eco: $command $args stopped on a global-route estimate ($message), run again on placement estimates"
  begin_inserts
  $command {*}$args
  end_inserts
}
report_slack "$family modes, routed"

set sram_clocks {}
set ::sram_inputs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock == 1"] {
      lappend sram_clocks $pin
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input && is_clock == 0"] {
      lappend ::sram_inputs $pin
    }
  }
}
set bist_run [get_pins -of_objects [get_nets bist_run] -filter "direction == output"]
set test_mode [get_pins -of_objects [get_nets test_mode] -filter "direction == output"]

# repair slew and load with the mode nets free
# repair_design leaves a net alone while case analysis holds it, and
# test_mode alone drives the clock muxes, the reset bypasses and every SRAM
# wrapper from one flop (5.9 ns of slew in run R1). Every pass repairs 10%
# under the slew limits and 20% under the load limits, since rerouting after
# the last pass lengthened nets: run R5 closed with 7 pins over the slew
# limit and 4 over the load limit, and R7 with one flop output at 355 fF
# that its last pass had estimated under 270 fF.
if {$family in {functional final}} {
  unset_case_analysis $test_mode
  unset_case_analysis $bist_run
  unset_case_analysis [get_ports scan_en]
  repair repair_design -slew_margin 10 -cap_margin 20
  set_case_analysis 0 $test_mode
  set_case_analysis 0 [get_ports scan_en]
} else {
  repair repair_design -slew_margin 10 -cap_margin 20
}

# drive what repair_design left over the slew or load limit
# Its rebuffering fails on some routed nets (RSZ-0075), and run R3 kept 40
# pins over the slew limit, up to 6.3 ns. A buffer at the driver takes the
# wire, and one at an SRAM input pin takes the pin.
# SRAM inputs count from 0.5 ns, 84% of their own limit of 0.595 ns at the
# slow corner: an SRAM enable pin read 0.626 ns after the last reroute of
# run R7.
proc electrical_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -no_line_splits
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+) \(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  foreach pin $::sram_inputs {
    if {[get_property $pin slew_max] > 0.5} {
      lappend pins [get_full_name $pin]
    }
  }
  return [lsort -unique $pins]
}
proc drive_violators {when} {
  global added
  for {set round 0} {$round < 2} {incr round} {
    set violators [electrical_violators]
    puts "route_eco: $when, [llength $violators] pins over the slew or load limit"
    if {![llength $violators]} break
    begin_inserts
    set done {}
    foreach name $violators {
      set pin [get_pins -quiet $name]
      if {![llength $pin]} continue
      set net [get_nets -quiet -of_objects $pin]
      if {![llength $net] || [dict exists $done [get_full_name $net]]} continue
      dict set done [get_full_name $net] 1
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $driver] != 1 || [get_property $driver is_clock]} continue
      set driver_cell [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      set load_cell [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set buffer route_eco_drive_$added
      if {[[$load_cell getMaster] isBlock] && [get_property $pin direction] eq "input"} {
        set box [[sta::sta_to_db_pin $pin] getBBox]
        set location [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        insert_routed -load_pins [list $pin] -buffer_cell sg13g2_buf_4 -buffer_name $buffer -net_name ${buffer}_net \
          -location [list [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}]]
      } elseif {![[$driver_cell getMaster] isBlock]} {
        set location [$driver_cell getLocation]
        insert_routed -net $net -buffer_cell sg13g2_buf_8 -buffer_name $buffer -net_name ${buffer}_net \
          -location [list [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}]]
      } else {
        continue
      }
      incr added
    }
    end_inserts
  }
  puts "route_eco: $when, $added buffers added for slew and load so far"
}
set added 0
drive_violators "before timing repair"

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# split clock nets whose far sinks see a slow edge
# The typical corner's limit of 150 ps is about 183 ps at the slow corner.
# A leaf buffer that the tree builder left 250 um from its five sinks gave
# them 156 ps (run R5). A buffer among the sinks takes the wire's load.
if {$family eq "functional"} {
  set slow_clocks {}
  foreach pin [concat [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock == 1"] $sram_clocks] {
    if {[get_property $pin slew_max] > 0.165} {
      dict set slow_clocks [get_full_name [get_nets -of_objects $pin]] 1
    }
  }
  set split 0
  begin_inserts
  foreach name [dict keys $slow_clocks] {
    set net [get_nets $name]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set x 0.0
    set y 0.0
    foreach load $loads {
      set box [[sta::sta_to_db_pin $load] getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2000.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2000.0}]
    }
    set x [expr {$x / [llength $loads]}]
    set y [expr {$y / [llength $loads]}]
    insert_routed -net $net -buffer_cell sg13g2_buf_16 -buffer_name clk_split_$split -net_name clk_split_${split}_net \
      -location [list $x $y]
    puts "route_eco: clock net $name split at ([format %.1f $x], [format %.1f $y]) for [llength $loads] loads"
    incr split
  }
  end_inserts
  puts "route_eco: $split clock nets split at their sinks"
}

# hold each SRAM clock pin 0.25 to 0.35 ns ahead of the clk flops' mean
# The pads that the clock tree step set on placement estimates move with
# routing. A pin too far ahead at the slow corner gets one pad more. A pin
# too late has the pads on its path stepped up one size a round, nearest
# first, which sharpens the edges on their routed wires: the pads of the
# latest SRAM in run R5 took 0.18 ns more after routing than on placement
# estimates. Taking out a pad on the routed clock net stopped the
# incremental global route (GRT-0703) in a trial on run R3.
if {$family eq "functional"} {
  set flop_clocks [all_registers -clock clk -edge_triggered -clock_pins]
  set pad_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
  set trimmed 0
  set upsized 0
  for {set round 0} {$round < 16} {incr round} {
    set mean [mean_arrival $flop_clocks]
    set changed 0
    set least 1e9
    set most -1e9
    set stepped {}
    foreach pin $sram_clocks {
      set ahead [expr {$mean - [get_property $pin arrival_max_rise]}]
      set least [expr {min($least, $ahead)}]
      set most [expr {max($most, $ahead)}]
      if {$ahead > 0.35} {
        set name clk_sram_trim_$trimmed
        set location [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation]
        begin_inserts
        insert_routed -load_pins [list $pin] -buffer_cell sg13g2_buf_2 -buffer_name $name -net_name ${name}_net \
          -location [list [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}]]
        end_inserts
        incr trimmed
        set changed 1
      } elseif {$ahead < 0.26} {
        # the pads on the pin's path, nearest first
        set chain {}
        set node $pin
        for {set depth 0} {$depth < 16} {incr depth} {
          set driver [get_pins -quiet -of_objects [get_nets -of_objects $node] -filter "direction == output"]
          if {[llength $driver] != 1} break
          set cell [get_cells -of_objects $driver]
          if {![string match clk_sram_* [get_full_name $cell]]} break
          lappend chain $cell
          set node [get_pins -of_objects $cell -filter "direction == input"]
        }
        # step up the nearest pad of the smallest size on it
        foreach size [lrange $pad_sizes 0 end-1] {
          set next [lindex $pad_sizes [expr {[lsearch $pad_sizes $size] + 1}]]
          set found 0
          foreach cell $chain {
            if {[get_property $cell ref_name] ne $size} continue
            if {[dict exists $stepped [get_full_name $cell]]} {
              set found 1
              break
            }
            replace_cell $cell $next
            dict set stepped [get_full_name $cell] 1
            incr upsized
            set changed 1
            set found 1
            break
          }
          if {$found} break
        }
      }
    }
    puts "route_eco: SRAM clock pins [format %.3f $least] to [format %.3f $most] ns ahead of the flop mean (slow)"
    if {!$changed} break
  }
  puts "route_eco: $trimmed SRAM clock pads added, $upsized pad size steps"
}

# balance the register port's root against the core's in the test modes
# Both roots carry scan_clk there. The delay cells that the clock tree step
# put on the register port's root were sized on placement estimates, so they
# are stepped up or down one size here on the extracted wires until the port
# flops' mean arrival at the slow corner is within 0.1 ns of the core flops'.
proc root_gap {} {
  set port [mean_arrival $::port_clocks]
  set core [mean_arrival $::core_clocks]
  puts "route_eco: register port flops at [format %.3f $port] ns, core flops at [format %.3f $core] ns (slow)"
  return [expr {$port - $core}]
}
if {$family eq "test"} {
  set ::port_clocks {}
  set ::core_clocks {}
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock == 1"] {
    if {[string match u_reg_port/* [get_full_name [get_cells -of_objects $pin]]]} {
      lappend ::port_clocks $pin
    } else {
      lappend ::core_clocks $pin
    }
  }
  set sizes {sg13g2_buf_4 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
  set delays [get_cells -quiet port_clk_delay_*]
  puts "route_eco: [llength $::port_clocks] register port flops, [llength $delays] delay cells on their root"
  for {set round 0} {$round < 12 && [llength $delays]} {incr round} {
    set gap [root_gap]
    if {abs($gap) < 0.1} break
    set step [expr {$gap > 0 ? -1 : 1}]
    set done 0
    foreach cell $delays {
      set index [lsearch $sizes [get_property $cell ref_name]]
      set next [expr {$index + $step}]
      if {$index < 0 || $next < 0 || $next >= [llength $sizes]} continue
      replace_cell $cell [lindex $sizes $next]
      puts "route_eco: [get_full_name $cell] to [lindex $sizes $next]"
      set done 1
      break
    }
    if {!$done} break
  }
  puts "route_eco: roots [format %.3f [root_gap]] ns apart at the slow corner"
}

# repair setup, then hold, in each mode of the family
# bist differs from func only in bist_run, and capture from shift only in
# where scan_en is held, so the case analysis is switched here.
if {$family in {functional final}} {
  foreach {mode value} {func 0 bist 1} {
    set_case_analysis $value $bist_run
    repair repair_timing -setup -setup_margin 0.15 -repair_tns 100
    drive_violators "$mode after setup repair"
    # SRAM inputs are repaired to 0.12 ns more hold margin: in run R5 the
    # last pass read +0.031 ns at an SRAM data input on its estimated wires,
    # and the extracted result was -0.105 ns. A pin's uncertainty replaces
    # the clock's 0.05 ns (sdc/butare_ps.sdc).
    set_clock_uncertainty -hold 0.17 $sram_clocks
    repair repair_timing -hold -hold_margin 0.03
    set_clock_uncertainty -hold 0.05 $sram_clocks
    report_slack "$mode after repair"
  }
  set_case_analysis 0 $bist_run
} else {
  repair repair_timing -setup -setup_margin 0.15 -repair_tns 100
  repair repair_timing -hold -hold_margin 0.05
  report_slack "shift after repair"
  unset_case_analysis [get_pins -hierarchical */SCE]
  set_case_analysis 0 [get_ports scan_en]
  repair repair_timing -setup -setup_margin 0.15 -repair_tns 100
  drive_violators "capture after setup repair"
  repair repair_timing -hold -hold_margin 0.05
  report_slack "capture after repair"
}
report_checks -path_delay min -group_path_count 8 -format end -digits 3
global_route -start_incremental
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
set route_args [list -output_drc $::env(REPORT_DIR)/5_eco_${family}_drc.rpt -or_seed 1 -verbose 0]
detailed_route {*}$route_args

# repair antennas on the new wires, as the flow's routing step does
# Each round costs a detailed route, so stop when a round fixes nothing.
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
set left [check_antennas -report_file $::env(REPORT_DIR)/5_eco_${family}_antennas.log]
puts "route_eco: $rounds antenna repair rounds, [expr {$left ? "antenna violations left" : "no antenna violation"}]"

write_db $::env(OUTPUT)
puts "route_eco: [expr {[clock seconds] - $start}] s"

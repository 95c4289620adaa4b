# SRAM clock offsets on the extracted wires of the routed database
#
# Each SRAM clock pin is held 0.25 to 0.35 ns ahead of the clk flops' mean
# arrival at the slow corner. The routed repair steps the pads on its
# estimates, which were off by up to 0.09 ns on the pads' rerouted wires
# (run R14: 0.262 to 0.308 ns estimated, 0.170 to 0.306 ns extracted after
# the functional pass). This step reads the extraction of the repaired
# database instead, takes one pad out of the chain of an SRAM whose pins are
# late, or puts one in front of pins that are early, and reroutes the nets
# that changed. On run R14's final database it took five pads out and
# moved the pins from 0.183 to 0.310 ns to 0.284 to 0.333 ns once
# extracted, against 0.286 to 0.331 ns expected; the two profile SRAMs'
# input setup fell by 0.09 ns with their earlier clocks. The flow runs it
# ahead of the last routed pass, whose setup repair then sees the new
# clocks, and again after that pass for what its routes moved.

set start [clock seconds]
if {![info exists ::env(ROUND)] || ![string is integer -strict $::env(ROUND)]} {
  error "sram_clock: ROUND must be the round's number"
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

proc say {text} {
  puts "sram_clock: $text"
}

# the slow corner alone, as the clock report reads it
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $srams/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $srams/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(INPUT)
set ::clock_tree_built 1
source sdc/func.sdc
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
read_spef $::env(SPEF)
source $::env(FASTROUTE_TCL)

set window {0.25 0.35}
# aim inside the window by this much, for the wires that rerouting moves
set guard 0.01
set target [expr {([lindex $window 0] + [lindex $window 1]) / 2}]

set block [ord::get_db_block]
set flops [all_registers -clock clk -edge_triggered -clock_pins]
if {![llength $flops]} {
  error "sram_clock: no clk register found"
}
proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}
proc flop_mean {} {
  set sum 0.0
  foreach pin $::flops {
    set sum [expr {$sum + [arrival $pin]}]
  }
  return [expr {$sum / [llength $::flops]}]
}

# the SRAMs' clock pins, by instance
set sram_pins [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pins [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock == 1"]
    if {![llength $pins]} {
      error "sram_clock: [$inst getName] has no clock pin"
    }
    dict set sram_pins [get_full_name [get_cells -of_objects [lindex $pins 0]]] $pins
  }
}
if {![dict size $sram_pins]} {
  error "sram_clock: no SRAM found"
}

# the pads on a pin's path, nearest first, each with its delay from the
# output of the cell ahead of it
proc pad_chain {pin} {
  set chain {}
  set node $pin
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $node] -filter "direction == output"]
    if {[llength $driver] != 1} break
    set cell [get_cells -of_objects $driver]
    set name [get_full_name $cell]
    if {![string match clk_sram_* $name] || [string match clk_sram_tap* $name]} break
    set input [get_pins -of_objects $cell -filter "direction == input"]
    set before [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]
    lappend chain [list [get_full_name $cell] [expr {[arrival $driver] - [arrival $before]}]]
    set node $input
  }
  return $chain
}

# A pad can go if every load of its output is a pin of the same SRAM or a
# pad that serves that SRAM alone.
proc serves_only {cell inst} {
  set net [get_nets -of_objects [get_pins -of_objects [get_cells $cell] -filter "direction == output"]]
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    set owner [get_full_name [get_cells -of_objects $load]]
    if {$owner eq $inst} continue
    if {![string match clk_sram_* $owner] || [string match clk_sram_tap* $owner] || ![serves_only $owner $inst]} {
      return 0
    }
  }
  return 1
}

# take a pad out: its loads move to its input net
proc remove_pad {name} {
  set inst [$::block findInst $name]
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm X] getNet]
  set loads {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $in_net
  }
  [$inst findITerm A] disconnect
  [$inst findITerm X] disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  return $in_net
}

set mean [flop_mean]
set plan {}
set before_least 1e9
set before_most -1e9
dict for {inst pins} $sram_pins {
  set ahead [dict create]
  foreach pin $pins {
    dict set ahead [get_full_name $pin] [expr {$mean - [arrival $pin]}]
  }
  set values [dict values $ahead]
  set least [tcl::mathfunc::min {*}$values]
  set most [tcl::mathfunc::max {*}$values]
  set before_least [expr {min($before_least, $least)}]
  set before_most [expr {max($before_most, $most)}]
  set line [format "%s %.3f to %.3f ns ahead" $inst $least $most]
  if {$least >= [lindex $window 0] + $guard && $most <= [lindex $window 1] - $guard} {
    say "$line, kept"
    continue
  }
  if {$least < [lindex $window 0] + $guard} {
    # late: try each pad that serves this SRAM alone, and take the one that
    # brings the pins nearest the window's middle without leaving it
    set best ""
    set best_cost 1e9
    set candidates {}
    foreach pin $pins {
      foreach link [pad_chain $pin] {
        dict set candidates [lindex $link 0] [lindex $link 1]
      }
    }
    dict for {cell delay} $candidates {
      if {![serves_only $cell $inst]} continue
      set shifted {}
      foreach pin $pins {
        set value [dict get $ahead [get_full_name $pin]]
        if {$cell in [lmap link [pad_chain $pin] {lindex $link 0}]} {
          set value [expr {$value + $delay}]
        }
        lappend shifted $value
      }
      set low [tcl::mathfunc::min {*}$shifted]
      set high [tcl::mathfunc::max {*}$shifted]
      set cost [expr {max(0, [lindex $window 0] + $guard - $low) + max(0, $high - [lindex $window 1] + $guard)}]
      set cost [expr {$cost * 100 + abs(($low + $high) / 2 - $target)}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $cell $delay $low $high]
      }
    }
    if {$best eq ""} {
      say "$line, late, and no pad serves it alone"
      continue
    }
    lassign $best cell delay low high
    # a removal that leaves the pins further from the window is not made
    set now [expr {max(0, [lindex $window 0] - $least) + max(0, $most - [lindex $window 1])}]
    set then [expr {max(0, [lindex $window 0] - $low) + max(0, $high - [lindex $window 1])}]
    if {$then >= $now} {
      say [format "%s, late; the best pad to take out, %s (%.3f ns), leaves %.3f to %.3f ns" $line $cell $delay $low $high]
      continue
    }
    say [format "%s, late: take out %s (%.3f ns), expected %.3f to %.3f ns" $line $cell $delay $low $high]
    lappend plan remove $cell
  } else {
    # early: a buf_2 in front of the early pins of each net, placed at their middle
    set early [dict create]
    foreach pin $pins {
      if {[dict get $ahead [get_full_name $pin]] > [lindex $window 1] - $guard} {
        dict lappend early [get_full_name [get_nets -of_objects $pin]] $pin
      }
    }
    dict for {net group} $early {
      say "$line, early: a pad in front of [llength $group] pins on $net"
      lappend plan insert $group
    }
  }
}
say [format "before: flop mean %.3f ns, SRAM pins %.3f to %.3f ns ahead" $mean $before_least $before_most]

if {![llength $plan]} {
  say "no change"
  write_db $::env(OUTPUT)
  say "[expr {[clock seconds] - $start}] s"
  exit
}

set dbu [$block getDbUnitsPerMicron]
global_route -start_incremental
set touched [dict create]
set inserted 0
set removed 0
foreach {action what} $plan {
  if {$action eq "remove"} {
    set net [remove_pad $what]
    dict set touched [$net getName] 1
    incr removed
  } else {
    set x 0.0
    set y 0.0
    foreach pin $what {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found px py
      set x [expr {$x + double($px) / $dbu}]
      set y [expr {$y + double($py) / $dbu}]
      dict set touched [get_full_name [get_nets -of_objects $pin]] 1
    }
    set x [expr {$x / [llength $what]}]
    set y [expr {$y / [llength $what]}]
    set name clk_sram_delay_$::env(ROUND)_$inserted
    insert_buffer -load_pins $what -buffer_cell sg13g2_buf_2 -buffer_name $name -net_name ${name}_net -location [list $x $y]
    dict set touched ${name}_net 1
    incr inserted
  }
}
if {$inserted} {
  detailed_placement
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "sram_clock: net $name not found after the edit"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
say "$removed pads taken out, $inserted put in, [dict size $touched] nets to reroute"
global_route -end_incremental
set route_args [list -output_drc $::env(REPORT_DIR)/5_sram_clock_drc.rpt -or_seed 1 -verbose 0]
detailed_route {*}$route_args

# repair antennas on the new wires, as the routed repair does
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
set left [check_antennas -report_file $::env(REPORT_DIR)/5_sram_clock_antennas.log]
say "$rounds antenna repair rounds, [expr {$left ? "antenna violations left" : "no antenna violation"}]"

write_db $::env(OUTPUT)
say "[expr {[clock seconds] - $start}] s"

# Clock trunk for clk

namespace eval ::cts_trunk {}

proc ::cts_trunk::say {text} {
  puts "cts_trunk: $text"
}

proc ::cts_trunk::microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc ::cts_trunk::pin_xy {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  return [list [microns $x] [microns $y]]
}

# the net on the output of a cell, or nothing for a dummy load of the tree builder
proc ::cts_trunk::output_net {inst} {
  set net [get_nets -quiet -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
  return [expr {$net eq "NULL" ? "" : $net}]
}

# A cell passes the clock on if a clock arrives at one of its outputs.
proc ::cts_trunk::passes_clock {inst} {
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    if {[llength [get_property $pin clocks]]} {
      return 1
    }
  }
  return 0
}

proc ::cts_trunk::loads {net} {
  return [lmap pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {[$pin is_top_level_port]} continue
    set pin
  }]
}

# every net of a clock network from its root net down
proc ::cts_trunk::clock_nets {root} {
  set nets [list $root]
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach pin [loads $net] {
      set inst [$pin instance]
      if {![passes_clock $inst]} continue
      set next [output_net $inst]
      if {$next ne "" && [get_full_name $next] ni [lmap known $nets {get_full_name $known}]} {
        lappend nets $next
        lappend queue $next
      }
    }
  }
  return $nets
}

# The pins that end a branch: below buffers only, or below clock gates too.
proc ::cts_trunk::branch_ends {net through_gates} {
  set ends {}
  foreach pin [loads $net] {
    set inst [$pin instance]
    set gate [get_property $inst is_clock_gate]
    if {[passes_clock $inst] && (!$gate || $through_gates)} {
      set next [output_net $inst]
      if {$next ne ""} {
        lappend ends {*}[branch_ends $next $through_gates]
      }
    } else {
      lappend ends $pin
    }
  }
  return $ends
}

proc ::cts_trunk::arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    error "cts_trunk: no clock arrives at [get_full_name $pin]"
  }
  return [expr {1e9 * [$path arrival]}]
}

proc ::cts_trunk::mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc ::cts_trunk::update_timing {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

# the nearest point to (x, y) inside the core and outside every keep-out
proc ::cts_trunk::free_point {x y core keepouts} {
  lassign $core left bottom right top
  for {set round 0} {$round < 4} {incr round} {
    set x [expr {min(max($x, $left + 2.0), $right - 2.0)}]
    set y [expr {min(max($y, $bottom + 2.0), $top - 2.0)}]
    set moved 0
    foreach box $keepouts {
      lassign $box x0 y0 x1 y1
      if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
      set steps [list [expr {$x - $x0}] [list [expr {$x0 - 2.0}] $y] \
        [expr {$x1 - $x}] [list [expr {$x1 + 2.0}] $y] \
        [expr {$y - $y0}] [list $x [expr {$y0 - 2.0}]] \
        [expr {$y1 - $y}] [list $x [expr {$y1 + 2.0}]]]
      lassign [lindex [lsort -real -stride 2 -index 0 $steps] 1] x y
      set moved 1
    }
    if {!$moved} break
  }
  return [list $x $y]
}

proc ::cts_trunk::move_inst {inst x y} {
  set db_inst [sta::sta_to_db_inst $inst]
  set box [$db_inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set half_width [expr {([$box xMax] - [$box xMin]) / 2}]
  set half_height [expr {([$box yMax] - [$box yMin]) / 2}]
  $db_inst setLocation [expr {round($x * $dbu) - $half_width}] [expr {round($y * $dbu) - $half_height}]
}

# Insert a buffer ahead of pins, outside the macro keep-outs so that
# legalization moves it little.
proc ::cts_trunk::buffer {cell net pins x y name} {
  if {[info exists ::cts_trunk::keepouts]} {
    lassign [free_point $x $y $::cts_trunk::core $::cts_trunk::keepouts] x y
  }
  set where [expr {[llength $pins] > 1 ? [list -net $net] : {}}]
  return [insert_buffer -buffer_cell $cell {*}$where -load_pins $pins -location [list $x $y] \
    -buffer_name ${name}_ -net_name ${name}_net_]
}

# Chain count buffers ahead of each pin. Pins that share a net and lie
# within 40 um of one another share the chain and leave it at their own
# depth.
proc ::cts_trunk::pad {counts cell name} {
  set nets {}
  set wanted {}
  foreach {pin count} $counts {
    if {$count > 0} {
      dict lappend nets [get_full_name [get_nets -of_objects $pin]] $pin
      dict set wanted [get_full_name $pin] $count
    }
  }
  set added 0
  dict for {net_name pins} $nets {
    foreach cluster [groups $pins 8 40.0] {
      set net [get_nets $net_name]
      set deepest [tcl::mathfunc::max {*}[lmap pin $cluster {dict get $wanted [get_full_name $pin]}]]
      for {set depth 1} {$depth <= $deepest} {incr depth} {
        set loads [lmap pin $cluster {
          if {[dict get $wanted [get_full_name $pin]] < $depth} continue
          set pin
        }]
        set points [lmap pin $loads {pin_xy $pin}]
        set inst [buffer $cell $net $loads [mean [lmap point $points {lindex $point 0}]] \
          [mean [lmap point $points {lindex $point 1}]] $name]
        set net [output_net $inst]
        incr added
      }
    }
  }
  return $added
}

proc ::cts_trunk::input_pin {inst} {
  return [get_pins -of_objects $inst -filter "direction == input"]
}

# Split pins into groups of at most count pins and span um across, halving
# each group along its longer side.
proc ::cts_trunk::groups {pins count span} {
  set points [lmap pin $pins {concat [list $pin] [pin_xy $pin]}]
  set xs [lsort -real [lmap point $points {lindex $point 1}]]
  set ys [lsort -real [lmap point $points {lindex $point 2}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $pins] <= 1 || ([llength $pins] <= $count && max($width, $height) <= $span)} {
    return [list $pins]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $points]
  set half [expr {[llength $sorted] / 2}]
  set first [lmap point [lrange $sorted 0 [expr {$half - 1}]] {lindex $point 0}]
  set second [lmap point [lrange $sorted $half end] {lindex $point 0}]
  return [concat [groups $first $count $span] [groups $second $count $span]]
}

# A tap buffer at (x, y) over leaf buffers that each drive at most eight
# pins within 300 um, with more levels while a level has more than eight.
proc ::cts_trunk::tap_tree {net pins x y name} {
  set span 300.0
  while {[llength [groups $pins 8 $span]] > 1} {
    set level {}
    foreach group [groups $pins 8 $span] {
      set points [lmap pin $group {pin_xy $pin}]
      set inst [buffer sg13g2_buf_16 $net $group [mean [lmap point $points {lindex $point 0}]] \
        [mean [lmap point $points {lindex $point 1}]] ${name}_leaf]
      lappend level [input_pin $inst]
    }
    set pins $level
    set span 1e9
  }
  return [buffer sg13g2_buf_16 $net $pins $x $y $name]
}

# 1 if the straight wire from (x0, y0) to (x1, y1), level or upright, runs
# through a macro keep-out
proc ::cts_trunk::segment_blocked {x0 y0 x1 y1} {
  foreach box $::cts_trunk::keepouts {
    lassign $box left bottom right top
    if {max($x0, $x1) > $left && min($x0, $x1) < $right && max($y0, $y1) > $bottom && min($y0, $y1) < $top} {
      return 1
    }
  }
  return 0
}

# 1 if both L-shaped wires between two points run through a macro keep-out,
# so that the routed wire goes round the macro row
proc ::cts_trunk::blocked {x0 y0 x1 y1} {
  if {![info exists ::cts_trunk::keepouts]} {
    return 0
  }
  if {![segment_blocked $x0 $y0 $x0 $y1] && ![segment_blocked $x0 $y1 $x1 $y1]} {
    return 0
  }
  return [expr {[segment_blocked $x0 $y0 $x1 $y0] || [segment_blocked $x1 $y0 $x1 $y1]}]
}

# Index of the node nearest to (x, y). With aware set, a node across a macro
# row counts 1,000 um farther, since the routed wire goes round the row: in
# run R8 one such tap net had 0.081 pF estimated at placement and 0.200 pF
# routed, and put its registers 0.35 ns behind the register mean.
proc ::cts_trunk::nearest {nodes x y {aware 1}} {
  set best -1
  set best_distance 1e12
  set index 0
  foreach node $nodes {
    set distance [expr {abs([lindex $node 0] - $x) + abs([lindex $node 1] - $y)}]
    if {$aware && [blocked $x $y {*}$node]} {
      set distance [expr {$distance + 1000.0}]
    }
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

# Give a clock gate one copy for each node whose registers number at least
# 48, and one for each smaller group that a macro row parts from the nearest
# of those, with the same inputs, and place each at the middle of its
# registers. Returns the number of copies made.
proc ::cts_trunk::split_gate {inst nodes core keepouts} {
  set block [ord::get_db_block]
  set gate [sta::sta_to_db_inst $inst]
  set output [sta::sta_to_db_pin [get_pins -of_objects $inst -filter "direction == output"]]
  set groups {}
  foreach load [[$output getNet] getITerms] {
    if {[$load isOutputSignal]} continue
    lassign [$load getAvgXY] found x y
    dict lappend groups [nearest $nodes [microns $x] [microns $y]] $load
  }
  set kept [dict filter $groups script {node members} {expr {[llength $members] >= 48}}]
  if {![dict size $kept]} {
    set largest [lindex [lsort -integer -decreasing -stride 2 -index 1 \
      [dict map {node members} $groups {llength $members}]] 0]
    set kept [dict create $largest [dict get $groups $largest]]
  }
  dict for {node members} $groups {
    if {[dict exists $kept $node]} continue
    set nearby [lmap index [dict keys $kept] {lindex $nodes $index}]
    lassign [lindex $nodes $node] x y
    set target [lindex [dict keys $kept] [nearest $nearby $x $y]]
    if {[blocked $x $y {*}[lindex $nodes $target]]} {
      dict set kept $node $members
    } else {
      dict lappend kept $target {*}$members
    }
  }
  if {[dict size $kept] < 2} {
    set kept [dict create 0 [concat {*}[dict values $kept]]]
  }
  set copies 0
  set order [lsort -integer -decreasing -stride 2 -index 1 [dict map {node members} $kept {llength $members}]]
  foreach {node count} $order {
    set members [dict get $kept $node]
    if {$node == [lindex $order 0]} {
      set target $gate
    } else {
      set target [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_node$node"]
      set net [odb::dbNet_create $block "[[$output getNet] getName]_node$node"]
      foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          [$target findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
      }
      [$target findITerm [[$output getMTerm] getName]] connect $net
      foreach member $members {
        $member disconnect
        $member connect $net
      }
      $target setPlacementStatus PLACED
      incr copies
    }
    set xs [lsort -real [lmap member $members {lindex [$member getAvgXY] 1}]]
    set ys [lsort -real [lmap member $members {lindex [$member getAvgXY] 2}]]
    lassign [free_point [microns [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]] \
      [microns [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]] $core $keepouts] x y
    set box [$target getBBox]
    set dbu [$block getDbUnitsPerMicron]
    $target setLocation [expr {round($x * $dbu) - ([$box xMax] - [$box xMin]) / 2}] \
      [expr {round($y * $dbu) - ([$box yMax] - [$box yMin]) / 2}]
  }
  return $copies
}

# Split the loads of every clock net that drives more than eight pins into
# groups of eight behind a buffer each. The tree builder leaves some of its
# first levels with 16 or 32.
proc ::cts_trunk::limit_fanout {root} {
  set added 0
  foreach net [clock_nets $root] {
    set pins [loads $net]
    while {[llength $pins] > 8} {
      set level {}
      foreach group [groups $pins 8 1e9] {
        set points [lmap pin $group {pin_xy $pin}]
        set inst [buffer sg13g2_buf_16 $net $group [mean [lmap point $points {lindex $point 0}]] \
          [mean [lmap point $points {lindex $point 1}]] clk_fanout]
        lappend level [input_pin $inst]
        incr added
      }
      set pins $level
    }
  }
  return $added
}

# Give the loads of each net below a clock gate that lie more than 300 um
# from their driver a buffer of their own next to them, so that they see a
# sharp edge.
proc ::cts_trunk::limit_wires {root} {
  set added 0
  foreach net [clock_nets $root] {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} continue
    lassign [pin_xy $driver] x0 y0
    set far [lmap pin [loads $net] {
      lassign [pin_xy $pin] x y
      if {abs($x - $x0) + abs($y - $y0) <= 300.0} continue
      set pin
    }]
    if {![llength $far]} continue
    foreach group [groups $far 8 150.0] {
      set points [lmap pin $group {pin_xy $pin}]
      buffer sg13g2_buf_16 $net $group [mean [lmap point $points {lindex $point 0}]] \
        [mean [lmap point $points {lindex $point 1}]] clk_wire
      incr added
    }
  }
  return $added
}

# append trunk nodes from node 'from' to (x, y), at most a pitch apart
proc ::cts_trunk::chain {nodes_name parents_name from x y pitch} {
  upvar $nodes_name nodes $parents_name parents
  lassign [lindex $nodes $from] x0 y0
  set steps [expr {max(1, int(ceil((abs($x - $x0) + abs($y - $y0)) / $pitch)))}]
  if {abs($x - $x0) + abs($y - $y0) < 1.0} {
    return $from
  }
  for {set step 1} {$step <= $steps} {incr step} {
    set share [expr {double($step) / $steps}]
    dict set parents [llength $nodes] $from
    set from [llength $nodes]
    lappend nodes [list [expr {$x0 + ($x - $x0) * $share}] [expr {$y0 + ($y - $y0) * $share}]]
  }
  return $from
}

# The register latency reached through each tap sink, midway between its
# earliest and latest register, so that balancing centres every spread.
proc ::cts_trunk::latency {ends below} {
  set found {}
  dict for {name end} $ends {
    set pin [lindex $end 0]
    set start [arrival $pin]
    set extra 0.0
    if {[dict exists $below $name]} {
      set times [lsort -real [lmap leaf [dict get $below $name] {arrival $leaf}]]
      set extra [expr {([lindex $times 0] + [lindex $times end]) / 2 - $start}]
    }
    dict set found $name [expr {$start + $extra}]
  }
  return $found
}

proc ::cts_trunk::build {} {
  set start [clock seconds]
  set block [ord::get_db_block]

  # tree builder options
  if {![info exists ::env(CTS_ARGS)] || [string trim $::env(CTS_ARGS)] eq ""} {
    error "cts_trunk: CTS_ARGS must give the tree builder's options"
  }
  if {"-clk_nets" in $::env(CTS_ARGS)} {
    error "cts_trunk: CTS_ARGS must not name clock nets, they are found here"
  }
  set cts_options $::env(CTS_ARGS)
  set_dont_use $::env(DONT_USE_CELLS)

  # find the root mux behind the clk port
  set clock [get_clocks -quiet clk]
  if {$clock eq ""} {
    error "cts_trunk: the constraints define no clock clk"
  }
  set port [get_property $clock sources]
  set port_term [$block findBTerm [get_full_name $port]]
  set port_net [get_nets [[$port_term getNet] getName]]
  set mux ""
  set net $port_net
  for {set level 0} {$level < 4 && $mux eq ""} {incr level} {
    set pins [loads $net]
    if {[llength $pins] != 1} {
      error "cts_trunk: [get_full_name $net] has [llength $pins] loads on the way to the clock mux"
    }
    set inst [[lindex $pins 0] instance]
    if {[string match *mux2* [get_property $inst ref_name]]} {
      set mux $inst
    } elseif {[get_property $inst is_buffer]} {
      set net [output_net $inst]
    } else {
      error "cts_trunk: [get_full_name $inst] ([get_property $inst ref_name]) sits between the clk port and its mux"
    }
  }
  if {$mux eq ""} {
    error "cts_trunk: no clock mux found behind the clk port"
  }
  set root_net [output_net $mux]
  say "root [get_full_name $mux] ([get_property $mux ref_name]), net [get_full_name $root_net]"

  # core and keep-outs
  set core_box [$block getCoreArea]
  set core [lmap value [list [$core_box xMin] [$core_box yMin] [$core_box xMax] [$core_box yMax]] {microns $value}]
  lassign $core core_left core_bottom core_right core_top
  set keepouts {}
  set macro_left $core_right
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set grow_x [expr {$halo eq "NULL" ? 0 : [microns [$halo xMax]]}]
    set grow_y [expr {$halo eq "NULL" ? 0 : [microns [$halo yMax]]}]
    set x0 [microns [$box xMin]]
    lappend keepouts [list [expr {$x0 - $grow_x}] [expr {[microns [$box yMin]] - $grow_y}] \
      [expr {[microns [$box xMax]] + $grow_x}] [expr {[microns [$box yMax]] + $grow_y}]]
    set macro_left [expr {min($macro_left, $x0 - $grow_x)}]
  }
  if {![llength $keepouts]} {
    error "cts_trunk: no macros found, so the trunk has no channels to follow"
  }
  set ::cts_trunk::core $core
  set ::cts_trunk::keepouts $keepouts

  # channels between macro rows
  set rows {}
  foreach box [lsort -real -index 1 $keepouts] {
    lassign $box x0 y0 x1 y1
    if {[llength $rows] && $y0 < [lindex $rows end 1]} {
      lset rows end 1 [expr {max([lindex $rows end 1], $y1)}]
    } else {
      lappend rows [list $y0 $y1]
    }
  }
  set channels {}
  for {set row 1} {$row < [llength $rows]} {incr row} {
    lappend channels [expr {([lindex $rows [expr {$row - 1}] 1] + [lindex $rows $row 0]) / 2}]
  }
  say "core [format %.1f [expr {$core_right - $core_left}]] x [format %.1f [expr {$core_top - $core_bottom}]] um, west strip to [format %.1f $macro_left] um, [llength $channels] channels at [lmap y $channels {format %.1f $y}] um"

  # Move the mux next to the port, with a port buffer ahead of it. Its other
  # inputs then travel the distance instead of the clock.
  lassign [pin_xy [lindex [loads $port_net] 0]] old_x old_y
  set port_box [$port_term getBBox]
  set port_x [microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
  set port_y [microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
  lassign [free_point $port_x $port_y $core $keepouts] root_x root_y
  set mux_input [lindex [loads $net] 0]
  if {$net eq $port_net} {
    buffer sg13g2_buf_8 $port_net [list $mux_input] $root_x $root_y clk_port_buffer
  }
  set root_x [expr {$root_x + 12.0}]
  move_inst $mux $root_x $root_y
  say "moved the mux from [format %.0f $old_x], [format %.0f $old_y] um to [format %.0f $root_x], [format %.0f $root_y] um"

  # repeat the mux's other inputs over the new distance
  foreach pin [get_pins -of_objects $mux -filter "direction == input"] {
    set input_net [get_nets -of_objects $pin]
    if {[get_full_name $input_net] eq [get_full_name [get_nets -of_objects $mux_input]]} continue
    set driver [get_pins -quiet -of_objects $input_net -filter "direction == output"]
    if {$driver eq ""} continue
    lassign [pin_xy $driver] from_x from_y
    set length [expr {abs($from_x - $root_x) + abs($from_y - $root_y)}]
    set count [expr {int($length / 600.0)}]
    if {!$count} continue
    for {set step $count} {$step >= 1} {incr step -1} {
      set share [expr {double($step) / ($count + 1)}]
      set x [expr {$root_x + ($from_x - $root_x) * min(1.0, 2.0 * $share)}]
      set y [expr {$root_y + ($from_y - $root_y) * max(0.0, 2.0 * $share - 1.0)}]
      buffer sg13g2_buf_4 [get_nets -of_objects $pin] [list $pin] $x $y clk_mux_repeater
    }
    say "[get_full_name $input_net]: [format %.0f $length] um to the mux, $count repeaters"
  }

  # Trunk nodes: east along the north edge, down the west strip, down the
  # spine beside the SRAMs and east along each channel.
  set pitch 600.0
  set west_x [expr {($core_left + $macro_left) / 2}]
  set spine_x [expr {$macro_left - 15.0}]
  set east_x [expr {$core_right - 60.0}]
  set nodes [list [list $root_x $root_y]]
  set parents [dict create 0 -1]
  set west_top [chain nodes parents 0 $west_x $root_y $pitch]
  chain nodes parents $west_top $west_x [expr {$core_bottom + $pitch / 2}] $pitch
  set spine [chain nodes parents $west_top $spine_x $root_y $pitch]
  foreach y [lsort -real -decreasing $channels] {
    set spine [chain nodes parents $spine $spine_x $y $pitch]
    chain nodes parents $spine $east_x $y $pitch
  }

  # Split each gate whose registers lie around several nodes, and place every
  # gate at the middle of its registers, where the tree builder puts it
  # anyway, so that it goes to the nearest tap.
  set copies 0
  foreach pin [loads $root_net] {
    set inst [$pin instance]
    if {[get_property $inst is_clock_gate]} {
      incr copies [split_gate $inst $nodes $core $keepouts]
    }
  }
  set sinks {}
  set sram_sinks {}
  set gated_nets {}
  foreach pin [loads $root_net] {
    set inst [$pin instance]
    if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
      lappend sram_sinks $pin
      continue
    }
    lappend sinks $pin
    if {[passes_clock $inst]} {
      lappend gated_nets {*}[clock_nets [output_net $inst]]
    }
  }
  say "$copies gate copies, [llength $gated_nets] gated nets, [llength $sinks] gates and flops and [llength $sram_sinks] SRAM clock pins on the root"

  # give each sink to the nearest node
  set taps {}
  set sram_taps {}
  foreach kind {taps sram_taps} pins [list $sinks $sram_sinks] aware {1 0} {
    foreach pin $pins {
      dict lappend $kind [nearest $nodes {*}[pin_xy $pin] $aware] $pin
    }
  }

  # Build from the far ends back to the root. The taps of a node hang on the
  # wire that reaches it, and each wire has its own driver at the node it
  # leaves, so that a branch point does not drive two wires.
  set tap_buffers {}
  set drives {}
  for {set index [expr {[llength $nodes] - 1}]} {$index > 0} {incr index -1} {
    lassign [lindex $nodes $index] x y
    set inputs {}
    if {[dict exists $drives $index]} {
      set inputs [dict get $drives $index]
    }
    foreach kind {taps sram_taps} name {clk_tap clk_sram_tap} {
      if {![dict exists [set $kind] $index]} continue
      set inst [tap_tree $root_net [dict get [set $kind] $index] $x $y ${name}_$index]
      if {$kind eq "taps"} {
        dict set tap_buffers $index $inst
      }
      lappend inputs [input_pin $inst]
    }
    if {![llength $inputs]} continue
    set parent [dict get $parents $index]
    lassign [lindex $nodes $parent] x y
    set inst [buffer sg13g2_buf_16 $root_net $inputs $x $y clk_trunk_$index]
    dict lappend drives $parent [input_pin $inst]
  }
  foreach kind {taps sram_taps} name {clk_tap clk_sram_tap} {
    if {![dict exists [set $kind] 0]} continue
    set inst [tap_tree $root_net [dict get [set $kind] 0] $root_x $root_y ${name}_0]
    if {$kind eq "taps"} {
      dict set tap_buffers 0 $inst
    }
  }
  say "[llength $nodes] trunk nodes at a pitch of at most $pitch um, [dict size $taps] taps for gates and flops, [dict size $sram_taps] for SRAMs"

  # The tree builder runs once in a session, so the flow's own call builds
  # the gated nets and the other clocks. It clones clock inverters first,
  # which renames the nets below them, so those are left to it.
  set other_nets {}
  foreach other [all_clocks] {
    if {[get_full_name $other] eq "clk"} continue
    foreach source [get_property $other sources] {
      set term [$block findBTerm [get_full_name $source]]
      if {$term eq "NULL" || [$term getNet] eq "NULL"} continue
      foreach net [clock_nets [get_nets [[$term getNet] getName]]] {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {$driver ne "" && [get_property [$driver instance] is_inverter]} continue
        lappend other_nets [[sta::sta_to_db_net $net] getName]
      }
    }
  }
  if {![llength $other_nets]} {
    error "cts_trunk: no other clock is left for the flow's tree builder"
  }
  set ::env(CTS_ARGS) [concat $cts_options [list -clk_nets [join [concat \
    [lmap net $gated_nets {[sta::sta_to_db_net $net] getName}] $other_nets]]]]
  set ::cts_trunk::root_net [get_full_name $root_net]
  set ::cts_trunk::tap_buffers [dict map {index inst} $tap_buffers {get_full_name $inst}]
  say "the tree builder gets [llength $gated_nets] gated nets and [llength $other_nets] nets of the other clocks"
  global_connect
  say "[expr {[clock seconds] - $start}] s"
}

# Balance the registers behind the taps once the tree is built. The trunk
# must have been placed by build in the same session.
proc ::cts_trunk::balance {} {
  if {![info exists ::cts_trunk::tap_buffers]} {
    error "cts_trunk: no trunk was placed in this session"
  }
  # keep every clock net within the fanout limit, and the gated ones short
  set roots {}
  foreach other [all_clocks] {
    foreach source [get_property $other sources] {
      set term [[ord::get_db_block] findBTerm [get_full_name $source]]
      if {$term ne "NULL" && [$term getNet] ne "NULL"} {
        lappend roots [get_nets [[$term getNet] getName]]
      }
    }
  }
  set added 0
  foreach root [lsort -unique $roots] {
    incr added [limit_fanout $root]
  }
  set wires 0
  dict for {index tap_name} $::cts_trunk::tap_buffers {
    foreach pin [branch_ends [output_net [get_cells $tap_name]] 0] {
      if {[get_property [$pin instance] is_clock_gate]} {
        incr wires [limit_wires [output_net [$pin instance]]]
      }
    }
  }
  say "$wires buffers for long clock wires, $added for the fanout limit"

  # the sinks of each tap, and the registers behind those that are gates
  set_propagated_clock [all_clocks]
  update_timing
  set below {}
  set ends {}
  dict for {index tap_name} $::cts_trunk::tap_buffers {
    set inst [get_cells $tap_name]
    foreach pin [branch_ends [output_net $inst] 0] {
      set name [get_full_name $pin]
      dict set ends $name [list $pin $index]
      if {[get_property [$pin instance] is_clock_gate]} {
        dict set below $name [branch_ends [output_net [$pin instance]] 1]
      }
    }
  }

  # Balance the tap sinks on the latest one. Each buffer of the chains adds
  # about one step, so the first round stays short and the later ones mend
  # what it misjudged, against the same target.
  set pad_cell sg13g2_buf_2
  set step 0.1
  set added 0
  for {set round 1} {$round <= 3} {incr round} {
    set latencies [latency $ends $below]
    set values [lsort -real [dict values $latencies]]
    if {$round == 1} {
      set target [lindex $values end]
    }
    say [format "round %d: register latency %.3f to %.3f ns over %d tap sinks" $round [lindex $values 0] $target [llength $values]]
    set counts {}
    set tap_counts {}
    dict for {name latency} $latencies {
      set index [lindex [dict get $ends $name] 1]
      set count [expr {max(0, int(floor(($target - $latency) / $step + ($round == 1 ? 0.2 : 0.5))))}]
      dict set counts $name $count
      if {$round > 1} {
        dict set tap_counts $index 0
      } elseif {![dict exists $tap_counts $index] || $count < [dict get $tap_counts $index]} {
        dict set tap_counts $index $count
      }
    }
    if {[tcl::mathfunc::max {*}[dict values $counts]] == 0} break

    # a chain ahead of each tap for what its sinks share, then one per sink
    set chains {}
    dict for {index count} $tap_counts {
      lappend chains [input_pin [get_cells [dict get $::cts_trunk::tap_buffers $index]]] $count
    }
    incr added [pad $chains $pad_cell clk_tap_pad]
    set chains {}
    dict for {name count} $counts {
      lassign [dict get $ends $name] pin index
      lappend chains $pin [expr {$count - [dict get $tap_counts $index]}]
    }
    incr added [pad $chains $pad_cell clk_pad]
    update_timing
  }
  set latencies [latency $ends $below]
  set values [lsort -real [dict values $latencies]]
  say [format "balanced: register latency %.3f to %.3f ns over %d tap sinks, %d pad buffers" \
    [lindex $values 0] [lindex $values end] [llength $values] $added]
}

::cts_trunk::build

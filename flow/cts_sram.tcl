# Early SRAM clock

namespace eval ::cts_sram {}

proc ::cts_sram::say {text} {
  puts "cts_sram: $text"
}

# the clock pins of clk's registers and of its SRAMs
proc ::cts_sram::clock_pins {} {
  set flops {}
  set srams {}
  foreach pin [::cts_trunk::branch_ends [get_nets $::cts_trunk::root_net] 1] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      lappend srams $pin
    } else {
      lappend flops $pin
    }
  }
  if {![llength $flops] || ![llength $srams]} {
    error "cts_sram: found [llength $flops] register and [llength $srams] SRAM clock pins on clk"
  }
  return [list $flops $srams]
}

proc ::cts_sram::legalize {} {
  detailed_placement
  check_placement
  ::cts_trunk::update_timing
}

proc ::cts_sram::run {} {
  set start [clock seconds]
  if {![info exists ::cts_trunk::root_net]} {
    error "cts_sram: the clk trunk (flow/cts_trunk.tcl) was not placed in this session"
  }

  # balance the registers and legalize, since the SRAMs are set against their mean
  ::cts_trunk::balance
  legalize

  # Each SRAM clock pin is held this far ahead of the mean register latency.
  # The plan's window is 0.25 to 0.35 ns. Routing moved the SRAM pins 0.023
  # to 0.149 ns (median 0.048) later against the registers than these
  # placement estimates (run R5), so the target sits above the window's
  # middle, and the routed repair mends the pins that still leave it.
  set offset 0.33
  set step 0.1
  for {set round 1} {$round <= 3} {incr round} {
    lassign [clock_pins] flops srams
    set flop_mean [::cts_trunk::mean [lmap pin $flops {::cts_trunk::arrival $pin}]]
    set target [expr {$flop_mean - $offset}]
    set chains {}
    set ahead {}
    foreach pin $srams {
      set time [::cts_trunk::arrival $pin]
      lappend ahead [expr {$flop_mean - $time}]
      lappend chains $pin [expr {max(0, int(floor(($target - $time) / $step + ($round == 1 ? 0.2 : 0.5))))}]
    }
    set ahead [lsort -real $ahead]
    say [format "round %d: register mean %.3f ns, SRAM pins %.3f to %.3f ns ahead" \
      $round $flop_mean [lindex $ahead 0] [lindex $ahead end]]
    set added [::cts_trunk::pad $chains sg13g2_buf_2 clk_sram_pad]
    if {!$added} break
    ::cts_trunk::update_timing
  }

  # Legalization moves the pads a little. Mend each pin that left the window
  # by a buffer more, or one less where its last pad serves late pins only.
  legalize
  for {set round 1} {$round <= 2} {incr round} {
    lassign [clock_pins] flops srams
    set flop_mean [::cts_trunk::mean [lmap pin $flops {::cts_trunk::arrival $pin}]]
    set chains {}
    set late {}
    foreach pin $srams {
      set ahead [expr {$flop_mean - [::cts_trunk::arrival $pin]}]
      if {$ahead > $offset + $step / 2} {
        lappend chains $pin [expr {int(floor(($ahead - $offset) / $step + 0.5))}]
      } elseif {$ahead < $offset - $step / 2} {
        dict set late [get_full_name $pin] 1
      }
    }
    set removed {}
    foreach name [dict keys $late] {
      set driver [[get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"] instance]
      if {![string match clk_sram_pad* [get_full_name $driver]]} continue
      set served [lmap pin [::cts_trunk::loads [::cts_trunk::output_net $driver]] {get_full_name $pin}]
      if {[llength [lmap pin $served {expr {[dict exists $late $pin] ? [continue] : $pin}}]]} continue
      lappend removed [get_full_name $driver]
    }
    set removed [lsort -unique $removed]
    set added [::cts_trunk::pad $chains sg13g2_buf_2 clk_sram_pad]
    # remove_buffers with no instance strips every buffer, the clock tree too
    if {[llength $removed]} {
      set cells [get_cells $removed]
      if {[llength $cells] != [llength $removed]} {
        error "cts_sram: found [llength $cells] of the [llength $removed] pads to remove"
      }
      remove_buffers {*}$cells
    }
    say "correction $round: $added pads added, [llength $removed] removed"
    if {!$added && ![llength $removed]} break
    legalize
  }
  global_connect
  lassign [clock_pins] flops srams
  set flop_times [lsort -real [lmap pin $flops {::cts_trunk::arrival $pin}]]
  set flop_mean [::cts_trunk::mean $flop_times]
  set ahead [lsort -real [lmap pin $srams {expr {$flop_mean - [::cts_trunk::arrival $pin]}}]]
  say [format "legalized: registers %.3f to %.3f ns (mean %.3f), SRAM pins %.3f to %.3f ns ahead" \
    [lindex $flop_times 0] [lindex $flop_times end] $flop_mean [lindex $ahead 0] [lindex $ahead end]]
  say "[expr {[clock seconds] - $start}] s"
}

::cts_sram::run

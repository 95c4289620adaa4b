# Hold repair on the extracted routed database
#
# The routed repair mends hold on its own estimates of the nets that it
# changes, and those can be off once the nets are routed: in run R15 its
# last pass estimated +0.056 ns at the fast corner at u_acc_a0_b1's write
# data pin A_DIN[3], and sign-off read -0.006 ns there on the extracted
# wires. This step reads hold and setup at every endpoint from the tables of
# flow/hold_scan.tcl (each mode at each corner, on the extraction of the
# repaired database), puts a delay cell in front of each endpoint pin whose
# hold is under THRESHOLD at any corner, and reroutes only the nets that
# changed. The cell is the smallest of the list whose delay lifts the pin's
# worst hold to TARGET at every corner and leaves at least SETUP_MARGIN of
# setup; an endpoint that no cell mends within its setup is reported and
# left. On R15's routed repair result (run R18, outside make) it put a
# dlygate4sd1_1 in front of five write-data pins of u_acc_a0_b1, a0_b2 and
# a0_b3, and once extracted the least hold of func and bist went from
# -0.006 to +0.033 ns at the fast corner (0.042 to 0.038 ns slow), with
# setup unchanged; 19 minutes, most of it one detailed route.
#
# INPUT, OUTPUT: databases; TABLES: the directory of hold_scan's tables;
# SPEF_PREFIX: the extraction of INPUT (_slow, _typ and _fast);
# REPORT_DIR: the router's reports.

set start [clock seconds]

proc say {text} {
  puts "hold_eco: $text"
}

# margins in ns
# Sign-off passes hold at 0, with 0.05 ns of hold uncertainty in the
# constraints already. A pin is mended from under 0.03 ns, the margin that
# the shift groups keep, to 0.06 ns on the new cell's estimated wires.
set threshold 0.03
set target 0.06
set setup_margin 0.3
set cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set modes {func bist shift capture}
set corners {slow typ fast}

# worst hold and setup of each pin at each corner, over the modes
set hold [dict create]
set setup [dict create]
foreach mode $modes {
  foreach corner $corners {
    set file $::env(TABLES)/hold_${mode}_$corner.txt
    if {![file exists $file]} {
      error "hold_eco: no table $file"
    }
    set handle [open $file]
    set count 0
    while {[gets $handle line] >= 0} {
      if {[llength $line] != 3} {
        error "hold_eco: $file: unparsed line '$line'"
      }
      lassign $line pin h s
      foreach {table value} [list hold $h setup $s] {
        if {$value eq "inf"} continue
        if {![string is double -strict $value]} {
          error "hold_eco: $file: unparsed slack '$value'"
        }
        set key [list $pin $corner]
        if {![dict exists [set $table] $key] || $value < [dict get [set $table] $key]} {
          dict set $table $key $value
        }
      }
      incr count
    }
    close $handle
    if {!$count} {
      error "hold_eco: $file is empty"
    }
  }
}

# the pins to mend, each with its worst hold and setup at each corner
set short [dict create]
dict for {key value} $hold {
  if {$value < $threshold} {
    dict set short [lindex $key 0] 1
  }
}
set worst 1e9
dict for {key value} $hold {
  set worst [expr {min($worst, $value)}]
}
say "[dict size $short] endpoint pins under [format %.3f $threshold] ns of hold, least [format %.3f $worst] ns"

if {![dict size $short]} {
  file copy -force $::env(INPUT) $::env(OUTPUT)
  say "no change"
  say "[expr {[clock seconds] - $start}] s"
  exit
}

# the three corners, with the extracted wires of every net
define_corners {*}$corners
source flow/corner_libs.tcl
foreach corner $corners {
  read_corner_libs $corner $corner
}
read_db $::env(INPUT)
set ::clock_tree_built 1
source sdc/func.sdc
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF_PREFIX)_$corner.spef
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# a cell's least and most delay from A to X at a corner, from the timer's
# delay calculation on the cell's own input slew and load
proc cell_delays {name corner} {
  sta::redirect_string_begin
  report_dcalc -from [get_pins $name/A] -to [get_pins $name/X] -corner $corner -digits 4
  set text [sta::redirect_string_end]
  set delays [regexp -all -inline {Delay = ([-0-9.]+)} $text]
  set values {}
  foreach {all value} $delays {
    lappend values $value
  }
  if {[llength $values] != 2} {
    error "hold_eco: report_dcalc of $name at $corner gave [llength $values] delays"
  }
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# no fill while cells go in; it is placed again after routing
remove_fillers

# the cells in place now, to lock while the new ones are legalized
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend placed $inst
  }
}
global_route -start_incremental
est::set_parasitics_src placement
set inserted {}
set touched [dict create]
set left 0
dict for {name unused} $short {
  set pin [get_pins $name]
  set line $name
  foreach corner $corners {
    set pin_setup none
    if {[dict exists $setup [list $name $corner]]} {
      set pin_setup [format %.3f [dict get $setup [list $name $corner]]]
    }
    append line [format " %s hold %.3f setup %s" $corner [dict get $hold [list $name $corner]] $pin_setup]
  }
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  set buffer hold_eco_[llength $inserted]
  set cell [insert_buffer -load_pins [list $pin] -buffer_cell [lindex $cells 0] -buffer_name $buffer -net_name ${buffer}_net \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
  # insert_buffer adds a number to the names given: the cell and its net
  # get them back
  if {![llength $cell]} {
    error "hold_eco: insert_buffer gave no cell at $name"
  }
  set buffer_inst [sta::sta_to_db_inst $cell]
  $buffer_inst rename $buffer
  set in_net [[$buffer_inst findITerm A] getNet]
  set out_net [[$buffer_inst findITerm X] getNet]
  $out_net rename ${buffer}_net
  foreach new [list $in_net $out_net] {
    est::estimate_parasitic_net [get_nets [$new getName]]
  }
  # the smallest cell that lifts hold to the target at every corner within setup
  set chosen ""
  foreach cell $cells {
    replace_cell [get_cells $buffer] $cell
    set fits 1
    set within 1
    foreach corner $corners {
      lassign [cell_delays $buffer $corner] least most
      # early and late derates of the constraints
      set h [expr {[dict get $hold [list $name $corner]] + 0.95 * $least}]
      if {$h < $target} {
        set fits 0
      }
      if {[dict exists $setup [list $name $corner]] && [dict get $setup [list $name $corner]] - 1.05 * $most < $setup_margin} {
        set within 0
      }
    }
    if {!$within} break
    set chosen $cell
    if {$fits} break
  }
  if {$chosen eq ""} {
    # no cell fits within the pin's setup: the cell comes out again
    set loads {}
    foreach iterm [$out_net getITerms] {
      if {[$iterm getInst] ne $buffer_inst} {
        lappend loads $iterm
      }
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $in_net
    }
    [$buffer_inst findITerm A] disconnect
    [$buffer_inst findITerm X] disconnect
    odb::dbInst_destroy $buffer_inst
    odb::dbNet_destroy $out_net
    say "$line: no delay cell fits within its setup, left"
    incr left
    continue
  }
  replace_cell [get_cells $buffer] $chosen
  set after {}
  foreach corner $corners {
    lassign [cell_delays $buffer $corner] least most
    lappend after [format "%s %.3f" $corner [expr {[dict get $hold [list $name $corner]] + 0.95 * $least}]]
  }
  say "$line: $chosen, hold then [join $after {, }] on estimates"
  lappend inserted $buffer
  dict set touched [$in_net getName] 1
  dict set touched [$out_net getName] 1
}

# legalize the new cells alone
foreach inst $placed {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $placed {
  $inst setPlacementStatus PLACED
}
say "[llength $inserted] delay cells put in, $left pins left, [dict size $touched] nets to reroute"
source flow/reroute.tcl
lassign [reroute_nets [dict keys $touched] $::env(REPORT_DIR)/5_hold_eco] rounds violations
say "$rounds antenna repair rounds, [expr {$violations ? "antenna violations left" : "no antenna violation"}]"

filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(OUTPUT)
say "[expr {[clock seconds] - $start}] s"

# Shift hold by scan group

package require json

proc fail {message} {
  puts "shift_hold: FAIL $message"
  exit 1
}

foreach name {ODB CORNER SCAN_JSON} {
  if {![info exists ::env($name)]} {
    fail "set $name"
  }
}
set corner $::env(CORNER)
set views {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}}
if {![dict exists $views $corner]} {
  fail "CORNER is slow or fast, not $corner"
}
lassign [dict get $views $corner] cell_view sram_view

# views of the corner
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $platform/lib/sg13g2_stdcell_$cell_view.lib
read_liberty $srams/RM_IHPSG13_2P_512x32_c2_bm_bist_$sram_view.lib
read_liberty $srams/RM_IHPSG13_1P_512x32_c2_bm_bist_$sram_view.lib
if {![file exists $::env(ODB)]} {
  fail "no database $::env(ODB)"
}
read_db $::env(ODB)
set block [ord::get_db_block]

# groups as check_scan.py found them
if {[catch {
  set handle [open $::env(SCAN_JSON)]
  set scan [json::json2dict [read $handle]]
  close $handle
  set groups [dict get $scan groups]
} message]} {
  fail "cannot read $::env(SCAN_JSON): $message"
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_sdfrbpq?_[0-9]+$} [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set listed 0
dict for {group names} $groups {
  incr listed [llength $names]
}
if {$listed != $scan_flops} {
  fail "$::env(SCAN_JSON) lists $listed flops with a group, the database holds $scan_flops scan flops"
}

# the tree is built when a register clock pin hangs on a buffer
set tree 0
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_sdfrbpq?_} [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} {
      set tree 1
    }
  }
  if {$tree} break
}
set ::clock_tree_built $tree
read_sdc sdc/shift.sdc
if {$tree} {
  set_propagated_clock [all_clocks]
}
puts "shift_hold: $corner corner, [expr {$tree ? "propagated clocks" : "ideal clocks, no clock tree"}]"

# OpenSTA takes GCLK of sg13g2_slgcp_1 as CLK and GATE, without SCE, so
# with scan_en held at 1 every gated clock would stop. Hold GATE at 1
# instead, as each gate is open on its own group's shift edge.
suppress_message STA 1521
set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_slgcp_*" *] -filter "lib_pin_name == GATE"]

# parasitics: given, extracted from the routing, or estimated from placement
source $platform/setRC.tcl
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
  puts "shift_hold: parasitics from $::env(SPEF)"
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  puts "shift_hold: parasitics extracted from the routing"
} else {
  estimate_parasitics -placement
  puts "shift_hold: parasitics estimated from placement"
}

# Tcl reads INF as a number, so an untimed pin is told by its size
proc timed {slack} {
  return [expr {[string is double -strict $slack] && abs($slack) < 1e6}]
}

# worst hold slack at the SCD pins of each group
# Each group must keep 30 ps above zero at both corners, because the stagger
# puts no edge of its own between a group's launch and capture.
set margin 0.03
set failed 0
dict for {group names} [lsort -stride 2 -index 0 $groups] {
  set worst ""
  set worst_pin ""
  set violating 0
  set untimed 0
  foreach name $names {
    set pin [sta::find_pin "$name/SCD"]
    if {$pin eq "NULL" || $pin eq ""} {
      fail "no pin $name/SCD"
    }
    set slack [get_property $pin slack_min]
    if {![timed $slack]} {
      incr untimed
      continue
    }
    if {$slack < 0} {
      incr violating
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_pin [get_full_name $pin]
    }
  }
  set count [llength $names]
  if {$worst eq ""} {
    puts "shift_hold: $corner group $group: no timed hold path into $count SCD pins"
    set failed 1
    continue
  }
  puts "shift_hold: $corner group $group: worst hold slack [format %.3f $worst] ns at $worst_pin,\
    $violating of $count SCD pins violating"
  if {$violating} {
    puts "shift_hold: FAIL $corner group $group: hold is not closed"
    set missed 1
  } elseif {$worst < $margin} {
    puts "shift_hold: FAIL $corner group $group: hold slack below the margin of $margin ns"
    set missed 1
  }
  if {$untimed} {
    puts "shift_hold: FAIL $corner group $group: $untimed SCD pins have no timed hold path"
    set failed 1
  }
}

# lockup latches on their own
set lockups [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ sg13g2_dllrq_*" *] -filter "lib_pin_name == D"]
foreach pin $lockups {
  set slack [get_property $pin slack_min]
  puts "shift_hold: $corner lockup [get_full_name $pin] hold slack [expr {[timed $slack] ? [format %.3f $slack] : $slack}] ns"
  if {![timed $slack]} {
    set failed 1
  }
}

if {$failed} {
  fail "some scan data pins are not timed"
}
if {[info exists missed]} {
  fail "shift hold is not closed with margin in every group"
}
puts "shift_hold: $corner corner: hold closed in every group"


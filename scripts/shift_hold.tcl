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

# setup and hold at the clock gates' SCE pins in each group
# A gate's SCE takes its group's stagger phase, which changes on every scan
# edge, so a short hold lets the group fire one edge early. A gate's group
# is that of the scan flops that its clock reaches. A gate that clocks only
# SRAMs takes the group of the gates whose SCE comes from the same driver.
set group_of [dict create]
dict for {group names} $groups {
  foreach name $names {
    dict set group_of $name $group
  }
}

proc buffer_output {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_buf_} $master]} {
    return [$inst findITerm X]
  }
  if {[regexp {^sg13g2_inv_} $master]} {
    return [$inst findITerm Y]
  }
  return NULL
}

proc flop_group {inst} {
  set front [list [[$inst findITerm GCLK] getNet]]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[dict exists $::group_of [$load getName]]} {
          return [dict get $::group_of [$load getName]]
        }
        set out [buffer_output $load]
        if {$out ne "NULL"} {
          lappend next [$out getNet]
        }
      }
    }
    set front $next
  }
  return ""
}

proc sce_driver {inst} {
  set net [[$inst findITerm SCE] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set source [$driver getInst]
    if {[buffer_output $source] eq "NULL" || [string match *inv* [[$source getMaster] getName]]} {
      return [string map {\\ ""} [$source getName]]
    }
    set net [[$source findITerm A] getNet]
  }
  return ""
}

set gate_group [dict create]
set driver_group [dict create]
set gate_cells {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} continue
  lappend gate_cells $inst
  set group [flop_group $inst]
  if {$group ne ""} {
    dict set gate_group [$inst getName] $group
    dict set driver_group [sce_driver $inst] $group
  }
}
foreach inst $gate_cells {
  if {[dict exists $gate_group [$inst getName]]} continue
  set driver [sce_driver $inst]
  if {[dict exists $driver_group $driver]} {
    dict set gate_group [$inst getName] [dict get $driver_group $driver]
  }
}

set gate_hold [dict create]
set gate_setup [dict create]
set gate_count [dict create]
set gate_untimed [dict create]
foreach inst $gate_cells {
  set name [string map {\\ ""} [$inst getName]]
  if {![dict exists $gate_group [$inst getName]]} {
    puts "shift_hold: $corner clock gate $name has no group: its clock reaches no scan flop, and no gate of a group shares its SCE driver"
    set failed 1
    continue
  }
  set group [dict get $gate_group [$inst getName]]
  dict incr gate_count $group
  set pin [sta::find_pin "[$inst getName]/SCE"]
  if {$pin eq "NULL" || $pin eq ""} {
    fail "no pin $name/SCE"
  }
  set hold [get_property $pin slack_min]
  set setup [get_property $pin slack_max]
  if {![timed $hold] || ![timed $setup]} {
    dict incr gate_untimed $group
    continue
  }
  if {![dict exists $gate_hold $group] || $hold < [lindex [dict get $gate_hold $group] 0]} {
    dict set gate_hold $group [list $hold $name]
  }
  if {![dict exists $gate_setup $group] || $setup < [lindex [dict get $gate_setup $group] 0]} {
    dict set gate_setup $group [list $setup $name]
  }
}
foreach group [lsort [dict keys $groups]] {
  if {![dict exists $gate_count $group]} {
    puts "shift_hold: FAIL $corner group $group: no clock gate"
    set failed 1
    continue
  }
  if {[dict exists $gate_untimed $group]} {
    puts "shift_hold: FAIL $corner group $group: [dict get $gate_untimed $group] of [dict get $gate_count $group]\
      clock gate SCE pins have no timed setup or hold"
    set failed 1
  }
  if {![dict exists $gate_hold $group]} continue
  lassign [dict get $gate_hold $group] hold hold_gate
  lassign [dict get $gate_setup $group] setup setup_gate
  puts "shift_hold: $corner group $group: clock gate SCE worst hold slack [format %.3f $hold] ns at $hold_gate,\
    worst setup slack [format %.3f $setup] ns at $setup_gate, [dict get $gate_count $group] gates"
  if {$hold < $margin || $setup < 0} {
    puts "shift_hold: FAIL $corner group $group: clock gate SCE timing is not closed with the margin of $margin ns"
    set missed 1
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
  fail "some scan data pins or clock gate SCE pins are not timed"
}
if {[info exists missed]} {
  fail "shift hold or clock gate SCE timing is not closed with margin in every group"
}
puts "shift_hold: $corner corner: hold and clock gate SCE timing closed in every group"


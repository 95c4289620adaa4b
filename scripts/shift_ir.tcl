# Shift IR drop by scan group

package require json

set scale 1.25
set supply 1.2
set limit_pct 2.0
set cycle_ns 20.0
set rails {VDD VSS}

proc say {text} {
  puts "shift_ir: $text"
  flush stdout
}

# Catch every error, so that a run without -exit still ends non-zero.
if {[catch {

# inputs
foreach name {ODB OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "environment variable $name is not set"
  }
}
set odb [file normalize $::env(ODB)]
set out [file normalize $::env(OUT)]
if {![file exists $odb]} {
  error "no database $odb"
}
file mkdir $out
set root [file normalize [file join [file dirname [info script]] ..]]
cd $root
set_thread_count 4

# read the design at the typical corner
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}
read_db $odb
source sdc/shift.sdc
say "read $odb with sdc/shift.sdc"

# The tester holds scan_en at 1 while shifting. The constraints hold it at
# the SCE pins for timing instead, so hold the port here as well.
set_case_analysis 1 [get_ports scan_en]

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  say "parasitics from $::env(SPEF)"
} else {
  # Take the platform's wire RC for the estimate but skip its layer RC,
  # because analyze_power_grid would use those in place of the kit's
  # resistances.
  rename set_layer_rc set_layer_rc_kept
  proc set_layer_rc {args} {}
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  rename set_layer_rc {}
  rename set_layer_rc_kept set_layer_rc
  estimate_parasitics -placement
  say "parasitics estimated from placement"
}

# restore the kit's resistances
# The flow's layer RC was written into the database's technology (Metal1 at
# 1.37 ohm/sq against 0.135 in the kit, vias at 2 ohm against 20 a cut), so
# every layer takes its value from the kit's technology LEF again.
set lef_name $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set lef [open $lef_name]
set layer ""
set restored [dict create]
while {[gets $lef line] >= 0} {
  if {[regexp {^LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
  } elseif {$layer ne "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
    set layer ""
  } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+(RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> - value]} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    if {$tech_layer eq "NULL"} {
      error "$lef_name has layer $layer that the database lacks"
    }
    $tech_layer setResistance $value
    dict set restored $layer $value
  }
}
close $lef
foreach name {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2} {
  if {![dict exists $restored $name]} {
    error "$lef_name gives no resistance for $name"
  }
}
say "kit resistances: [join [lmap name {Metal1 Via1 Metal5 TopVia1 TopMetal1} {list $name [dict get $restored $name]}] {, }]"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# check the feeds
# analyze_power_grid feeds a net at its block pins, so each rail must have
# its six TopMetal1 pins under the chip taps
foreach rail $rails {
  set bterm [$block findBTerm $rail]
  if {$bterm eq "NULL"} {
    error "$rail has no block pins"
  }
  set feeds {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ne "TopMetal1"} {
        error "$rail has a pin on $layer"
      }
      lappend feeds [format "%.1f,%.1f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
  }
  if {[llength $feeds] != 6} {
    error "$rail has [llength $feeds] pins, expected 6"
  }
  say "$rail fed at $feeds um"
}

# connect cells that were added without supply pins
# Cells that timing repair adds after the grid is built have no supply net
# until global_connect runs again, and the solver would leave out their
# current. Connect them here, in memory only.
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
      break
    }
  }
}
if {$unconnected > 0} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  say "warning: $unconnected cells had no supply connection in $odb and were connected for the analysis"
}

# sort the masters
set function_of [dict create]
set kind_of [dict create]
foreach master [concat {*}[lmap library [[ord::get_db] getLibs] {$library getMasters}]] {
  set name [$master getName]
  set kind logic
  if {[$master isBlock]} {
    set kind macro
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "OUTPUT"} {
      continue
    }
    set function ""
    set port [get_lib_pins -quiet */$name/[$mterm getName]]
    if {[llength $port] == 1} {
      set function [sta::LibertyPort_function $port]
    }
    dict set function_of $name/[$mterm getName] $function
    if {$kind ne "logic"} {
      continue
    }
    if {[string match *IQ* $function]} {
      set kind flop
    } elseif {$function eq ""} {
      set kind other
    }
  }
  if {$name eq "sg13g2_slgcp_1"} {
    set kind gate
  }
  dict set kind_of $name $kind
}

proc kind {inst} {
  dict get $::kind_of [[$inst getMaster] getName]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  error "net [$net getName] has no driver"
}

proc pin_name {iterm} {
  return "[string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

proc plain {name} {
  string map {\\ ""} $name
}

# Walks up a clock net through buffers and inverters to the pin that makes it.
proc clock_source {net} {
  while 1 {
    set source [driver $net]
    if {[string match *dbBTerm* $source]} {
      return $source
    }
    set inst [$source getInst]
    set function [dict get $::function_of [[$inst getMaster] getName]/[[$source getMTerm] getName]]
    if {$function ni {A !A}} {
      return $source
    }
    set net [[$inst findITerm A] getNet]
  }
}

# find the stagger counter
set stagger_bits [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_test_ctrl/stagger\[([01])\]} [plain [$inst getName]] -> bit] && [kind $inst] eq "flop"} {
    dict set stagger_bits [[[$inst findITerm Q] getNet] getName] $bit
  }
}
if {[dict size $stagger_bits] != 2} {
  error "found [dict size $stagger_bits] stagger counter flops, expected 2"
}

# Gives the value of a net in the cone of a clock gate's SCE pin, for scan_en
# and the stagger count; anything else in the cone is an error.
proc cone_value {net scan_en count} {
  set name [$net getName]
  if {[dict exists $::stagger_bits $name]} {
    return [expr {($count >> [dict get $::stagger_bits $name]) & 1}]
  }
  set source [driver $net]
  if {[string match *dbBTerm* $source]} {
    if {[$source getName] ne "scan_en"} {
      error "SCE cone reaches port [$source getName]"
    }
    return $scan_en
  }
  set inst [$source getInst]
  set master [[$inst getMaster] getName]
  if {[kind $inst] ne "logic"} {
    error "SCE cone reaches [pin_name $source] ($master)"
  }
  set function [dict get $::function_of $master/[[$source getMTerm] getName]]
  if {![regexp {^[A-Za-z0-9_!*+^&|() ]+$} $function] || [regexp {\w\s+\w} $function]} {
    error "cannot read the function $function of $master"
  }
  set values [dict create]
  foreach input [lsort -unique [regexp -all -inline {[A-Za-z_]\w*} $function]] {
    set iterm [$inst findITerm $input]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "[plain [$inst getName]]/$input is not connected"
    }
    dict set values $input [cone_value [$iterm getNet] $scan_en $count]
  }
  set formula [string map {* & + |} $function]
  regsub -all {[A-Za-z_]\w*} $formula {[dict get $values &]} formula
  return [expr [subst $formula]]
}

# find each clock gate's group
set gates [dict create]
set roots [dict create]
set group_of_gate [dict create]
foreach inst [$block getInsts] {
  if {[kind $inst] ne "gate"} {
    continue
  }
  set sce [[$inst findITerm SCE] getNet]
  set moving {}
  foreach count {0 1 2 3} {
    if {[cone_value $sce 0 $count]} {
      error "SCE of [plain [$inst getName]] is 1 with scan_en at 0"
    }
    if {[cone_value $sce 1 $count]} {
      lappend moving $count
    }
  }
  if {[llength $moving] != 1} {
    error "SCE of [plain [$inst getName]] is 1 at stagger counts {$moving}"
  }
  dict set group_of_gate [$inst getName] [lindex $moving 0]
  dict lappend gates [lindex $moving 0] $inst
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if {[string match *dbBTerm* $source]} {
    error "clock gate [plain [$inst getName]] is clocked from port [$source getName]"
  }
  dict set roots $source 1
}
say "clock gates by group: [lmap group {0 1 2 3} {llength [dict get $gates $group]}]"

# find each flop's clock
set clock_tree 0
set flops_of [dict create 0 {} 1 {} 2 {} 3 {} root {} still {}]
set clock_pin_of [dict create]
foreach inst [$block getInsts] {
  if {[kind $inst] ne "flop"} {
    continue
  }
  set clock NULL
  foreach pin {CLK GATE GATE_N} {
    if {[$inst findITerm $pin] ne "NULL"} {
      set clock [$inst findITerm $pin]
    }
  }
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    error "flop [plain [$inst getName]] has no clock"
  }
  dict set clock_pin_of $inst $clock
  set source [clock_source [$clock getNet]]
  if {[string match *dbBTerm* $source]} {
    if {[$source getName] ne "tdr_tck"} {
      error "flop [plain [$inst getName]] is clocked from port [$source getName]"
    }
    dict lappend flops_of still $inst
  } elseif {[kind [$source getInst]] eq "gate"} {
    if {[driver [$clock getNet]] ne $source} {
      set clock_tree 1
    }
    set group [dict get $group_of_gate [[$source getInst] getName]]
    dict lappend flops_of $group $inst
  } elseif {[dict exists $roots $source]} {
    dict lappend flops_of root $inst
  } else {
    error "flop [plain [$inst getName]] is clocked from [pin_name $source]"
  }
}

# compare with the scan check's report, if one is given
if {[info exists ::env(SCAN_JSON)] && $::env(SCAN_JSON) ne ""} {
  set file [open $::env(SCAN_JSON)]
  set report [json::json2dict [read $file]]
  close $file
  if {![dict exists $report groups]} {
    error "$::env(SCAN_JSON) has no groups"
  }
  set mapped [dict create]
  dict for {group names} [dict get $report groups] {
    if {$group ni {0 1 2 3}} {
      error "$::env(SCAN_JSON) has a group $group"
    }
    foreach name $names {
      dict set mapped [plain $name] $group
    }
  }
  set differ 0
  foreach group {0 1 2 3} {
    foreach inst [dict get $flops_of $group] {
      set name [plain [$inst getName]]
      if {![dict exists $mapped $name]} {
        # lockup latches are in no group of the report
        if {[string match sg13g2_dl* [[$inst getMaster] getName]]} {
          continue
        }
        error "$::env(SCAN_JSON) has no group for $name"
      }
      if {[dict get $mapped $name] != $group} {
        incr differ
      }
      dict unset mapped $name
    }
  }
  if {[dict size $mapped] > 0} {
    error "$::env(SCAN_JSON) names [dict size $mapped] flops that are not gated flops here, e.g. [lindex [dict keys $mapped] 0]"
  }
  # The gated clocks are set from the clock gates' decode, so a map that
  # moves a flop to another group cannot be followed.
  if {$differ > 0} {
    error "$::env(SCAN_JSON) and the clock gates' decode disagree on $differ flops"
  }
  say "groups from $::env(SCAN_JSON) agree with the clock gates' decode"
}
say "flops by group: [lmap group {0 1 2 3} {llength [dict get $flops_of $group]}],\
  [llength [dict get $flops_of root]] on the clock root, [llength [dict get $flops_of still]] on tck"

# Gives the outputs of the logic that the given nets drive, up to the next
# flop, clock gate, macro or port.
proc fanout_cone {nets} {
  set seen [dict create]
  set pins {}
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[kind $inst] ne "logic" || [dict exists $seen [$inst getName]]} {
          continue
        }
        dict set seen [$inst getName] 1
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pins $output
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $pins
}

proc outputs {insts} {
  set pins {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

# STA takes the names of pins in a list with their escapes doubled, so
# pins are found by their database terminal instead
set pin_of [dict create]
foreach pin [get_pins -of_objects [get_cells *]] {
  dict set pin_of [sta::sta_to_db_pin $pin] $pin
}

# Gives the STA pins of the terminals, leaving out the constant ones.
proc sta_pins {iterms} {
  set pins {}
  foreach iterm $iterms {
    if {![dict exists $::constants $iterm]} {
      lappend pins [dict get $::pin_of $iterm]
    }
  }
  return $pins
}

# find the clock tree's buffers and inverters below the roots and gates
set clock_net_list [lmap iterm [dict keys $roots] {$iterm getNet}]
foreach group {0 1 2 3} {
  foreach inst [dict get $gates $group] {
    lappend clock_net_list [[$inst findITerm GCLK] getNet]
  }
}
set tree_outputs [dict create]
set nets $clock_net_list
while {[llength $nets] > 0} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && ![dict exists $tree_outputs $output]
            && [dict get $::function_of [[$inst getMaster] getName]/[[$output getMTerm] getName]] in {A !A}} {
          dict set tree_outputs $output 1
          lappend next [$output getNet]
        }
      }
    }
  }
  set nets $next
}

# hold the outputs that case analysis sets
# Power propagation in STA does not see case analysis, so the scan enable and
# test mode constants would otherwise toggle. The clock tree is left out,
# because the simulation takes every gated clock for a constant.
set constants [dict create]
dict for {iterm pin} $pin_of {
  if {[$iterm isOutputSignal] && [kind [$iterm getInst]] in {logic flop} && ![dict exists $tree_outputs $iterm]} {
    set value [sta::pin_sim_logic_value $pin]
    if {$value in {0 1}} {
      dict set constants $iterm $value
      set_power_activity -pins $pin -density 0 -duty $value
    }
  }
}
say "[dict size $constants] outputs held constant by case analysis, [dict size $tree_outputs] clock buffers and inverters left free"

# set what stays for every group
# Activity, for the 20 ns scan_clk cycle in which one group moves:
# - the clock roots (outputs of the test clock muxes) toggle twice, set by
#   hand because STA does not carry the clock through the muxes;
# - the moving group's gated clocks pulse once (two toggles, duty 0.5), and
#   every other group's gated clock stays at 0;
# - the moving group's flop outputs toggle 0.5 times, and so does every logic
#   output in their fan-out cone up to the next flop, clock gate, macro or
#   port, unless case analysis holds it;
# - the stagger counter steps from g to g + 1, every other flop holds, and
#   tck and every input but scan_in are still;
# - test mode holds MEN of every SRAM at 0, and their clock power is what
#   Liberty gives for a disabled macro;
# - STA propagates the rest.
set toggle [expr {0.5 / $cycle_ns}]
set clocked [expr {2.0 / $cycle_ns}]
set_power_activity -input -density 0 -duty 0
set_power_activity -input_ports [get_ports scan_in*] -density $toggle -duty 0.5
set_power_activity -pins [sta_pins [dict keys $roots]] -density $clocked -duty 0.5
set tck_loads {}
foreach iterm [[$block findNet tdr_tck] getITerms] {
  lappend tck_loads $iterm
}
set_power_activity -pins [sta_pins $tck_loads] -density 0 -duty 0
set_power_activity -pins [sta_pins [outputs [dict get $flops_of still]]] -density 0 -duty 0.5
say "clock roots [lmap pin [dict keys $roots] {pin_name $pin}] at [expr {1000.0 / $cycle_ns}] MHz"

set macro_clocks {}
foreach inst [$block getInsts] {
  if {[kind $inst] ne "macro"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [dict exists $roots [clock_source [$iterm getNet]]]} {
      lappend macro_clocks $iterm
    }
  }
}
say "[llength $macro_clocks] SRAM clock pins on the clock roots"

# Without a clock tree each gated clock drives up to some thousand flops
# straight from its gate. STA would then cap the toggle rate by the raw slew
# of tens of ns and inflate the flops' internal power, so every clock pin is
# held at the 150 ps slew that the tree must meet instead.
if {!$clock_tree} {
  set clock_pins {}
  set clock_loads [dict create]
  foreach net $clock_net_list {
    set driver [[driver $net] getInst]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        dict lappend clock_loads [$driver getName] [[$iterm getInst] getName]
      }
    }
    foreach iterm [$net getITerms] {
      lappend clock_pins [dict get $pin_of $iterm]
    }
  }
  set_assigned_transition 0.15 $clock_pins
  say "no clock tree: [llength $clock_pins] clock pins held at 150 ps"
}

set table [open $out/shift_ir.tsv w]
puts $table "# written by scripts/shift_ir.tcl"
puts $table [join {group flops gates power_mw scaled_mw rail drop_mv drop_pct worst_x_um worst_y_um verdict} \t]
set failures 0
set previous {}

foreach group {0 1 2 3} {
  say "group $group"

  # set the cycle in which this group moves
  if {[llength $previous] > 0} {
    unset_power_activity -pins $previous
  }
  set moving_gates {}
  set still_gates {}
  foreach other {0 1 2 3} {
    foreach inst [dict get $gates $other] {
      if {$other == $group} {
        lappend moving_gates [$inst findITerm GCLK]
      } else {
        lappend still_gates [$inst findITerm GCLK]
      }
    }
  }
  set moving_flops [outputs [dict get $flops_of $group]]
  set still_flops {}
  foreach other {0 1 2 3} {
    if {$other != $group} {
      lappend still_flops {*}[outputs [dict get $flops_of $other]]
    }
  }
  set moving_nets [lmap iterm [outputs [dict get $flops_of $group]] {$iterm getNet}]
  set cone [sta_pins [fanout_cone $moving_nets]]
  set moving_gates [sta_pins $moving_gates]
  set still_gates [sta_pins $still_gates]
  set moving_flops [sta_pins $moving_flops]
  set still_flops [sta_pins $still_flops]
  set_power_activity -pins $moving_gates -density $clocked -duty 0.5
  set_power_activity -pins $still_gates -density 0 -duty 0
  set_power_activity -pins $moving_flops -density $toggle -duty 0.5
  set_power_activity -pins $still_flops -density 0 -duty 0.5
  set_power_activity -pins $cone -density $toggle -duty 0.5
  set previous [concat $moving_gates $still_gates $moving_flops $still_flops $cone]

  # the counter steps from this group to the next
  set changed [expr {$group ^ (($group + 1) % 4)}]
  set counter {}
  foreach inst [dict get $flops_of root] {
    set name [[[$inst findITerm Q] getNet] getName]
    if {[dict exists $stagger_bits $name]} {
      set density [expr {($changed >> [dict get $stagger_bits $name]) & 1 ? 1.0 / $cycle_ns : 0.0}]
    } else {
      set density $toggle
    }
    set pins [sta_pins [outputs [list $inst]]]
    set_power_activity -pins $pins -density $density -duty 0.5
    lappend counter {*}$pins
  }
  lappend previous {*}$counter
  say "group $group: [llength $moving_gates] gates and [llength $moving_flops] flops clocked,\
    [llength $cone] logic outputs at 50% toggle"

  # check that the clocks arrive as set
  set clock_pins [sta_pins [lmap inst [dict get $flops_of $group] {dict get $clock_pin_of $inst}]]
  foreach pin [concat $clock_pins [sta_pins $macro_clocks]] {
    set density [expr {[lindex [get_property $pin activity] 0] * 1e-9}]
    if {abs($density - $clocked) > 0.01 * $clocked} {
      error "[get_full_name $pin] toggles [format %.4g $density] times a ns, expected $clocked"
    }
  }
  foreach pin [sta_pins [lmap inst [dict get $flops_of [expr {($group + 1) % 4}]] {dict get $clock_pin_of $inst}]] {
    if {[lindex [get_property $pin activity] 0] != 0} {
      error "[get_full_name $pin] of a still group toggles"
    }
  }

  # power of the cycle
  report_power
  set scene [sta::cmd_scene]
  set total 0.0
  set macro 0.0
  set powers [dict create]
  set switching_of [dict create]
  foreach inst [get_cells *] {
    lassign [sta::instance_power $inst $scene] - switching - power
    if {![string is double -strict $power] || $power != $power} {
      error "no power for [get_full_name $inst]"
    }
    set total [expr {$total + $power}]
    set db_inst [sta::sta_to_db_inst $inst]
    if {[[$db_inst getMaster] isBlock]} {
      set macro [expr {$macro + $power}]
    }
    dict set powers [$db_inst getName] $power
    dict set switching_of [$db_inst getName] $switching
  }
  set power_mw [expr {$total * 1000.0}]
  set scaled_mw [expr {$power_mw * $scale}]
  say [format "group %d: %.2f mW (macros %.2f mW), %.2f mW at %.2f times" $group $power_mw \
    [expr {$macro * 1000.0}] $scaled_mw $scale]
  if {$total <= 0} {
    error "group $group has no power"
  }

  # Without a clock tree the charge of each clock net is drawn through its
  # driver alone, which puts up to a milliwatt into one cell. Spread each
  # clock driver's switching power evenly over its loads instead, as leaf
  # buffers next to the flops would draw it.
  if {!$clock_tree} {
    set moved 0.0
    dict for {name loads} $clock_loads {
      set switching [dict get $switching_of $name]
      dict set powers $name [expr {[dict get $powers $name] - $switching}]
      set share [expr {$switching / [llength $loads]}]
      foreach load $loads {
        dict set powers $load [expr {[dict get $powers $load] + $share}]
      }
      set moved [expr {$moved + $switching}]
    }
    say [format "group %d: %.2f mW of clock net power spread over the clock pins" $group [expr {$moved * 1000.0}]]
  }

  # Scale by multiplying each instance's power by 1.25 and handing it to the
  # solver with set_pdnsim_inst_power. Leakage is scaled along with dynamic
  # power, so the solver sees exactly 1.25 times the cycle's power.
  dict for {name power} $powers {
    if {$power > 0} {
      set_pdnsim_inst_power -inst $name -power [expr {$power * $scale}]
    }
  }

  # static drop on each rail
  foreach rail $rails {
    set nominal [expr {$rail eq "VDD" ? $supply : 0.0}]
    set_pdnsim_net_voltage -net $rail -voltage $nominal
    set voltages $out/group${group}_$rail.csv
    file delete $voltages
    analyze_power_grid -net $rail -voltage_file $voltages
    set file [open $voltages]
    set header [gets $file]
    if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
      error "unexpected header in $voltages: $header"
    }
    set worst -1.0
    set nodes 0
    while {[gets $file line] >= 0} {
      set fields [split $line ,]
      lassign [lrange $fields end-2 end] x y voltage
      if {[llength $fields] < 6 || ![string is double -strict $voltage] || ![string is double -strict $x]} {
        close $file
        error "cannot read line of $voltages: $line"
      }
      set drop [expr {abs($nominal - $voltage)}]
      if {$drop > $worst} {
        set worst $drop
        set worst_x $x
        set worst_y $y
      }
      incr nodes
    }
    close $file
    if {$nodes == 0} {
      error "$voltages holds no nodes"
    }
    set drop_pct [expr {100.0 * $worst / $supply}]
    set verdict [expr {$drop_pct <= $limit_pct ? "pass" : "FAIL"}]
    if {$verdict ne "pass"} {
      incr failures
    }
    say [format "group %d %s: worst drop %.2f mV, %.3f%% of %.1f V at (%.1f, %.1f) um, %s" $group $rail \
      [expr {$worst * 1000.0}] $drop_pct $supply $worst_x $worst_y $verdict]
    puts $table [join [list $group [llength [dict get $flops_of $group]] [llength [dict get $gates $group]] \
      [format %.3f $power_mw] [format %.3f $scaled_mw] $rail [format %.2f [expr {$worst * 1000.0}]] \
      [format %.3f $drop_pct] $worst_x $worst_y $verdict] \t]
  }
}
close $table
say "table in $out/shift_ir.tsv"

} message]} {
  puts "shift_ir: error: $message"
  exit 2
}

if {$failures > 0} {
  say "FAIL: $failures rail and group pairs over $limit_pct% at $scale times the shift power"
  exit 1
}
say "PASS: every rail within $limit_pct% at $scale times the shift power in every group"
exit 0

# ECO 3 on ECO 2's final routed database

set start [clock seconds]

proc say {text} {
  puts "eco3: [string map {\\ ""} $text]"
}

proc stop {text} {
  error "eco3: [string map {\\ ""} $text]"
}

# read the database and cell functions
source flow/corner_libs.tcl
read_corner_libs typ
read_db $::env(INPUT)
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# index the logic cells by plain name
# A name loses the database's escapes and the suffix that synthesis adds
# after a $, so that registers are found by their RTL names.
set cells [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  set plain [string map {\\ ""} [$inst getName]]
  regsub {\$.*} $plain "" key
  dict lappend cells $key $inst
}

# A tie cell that feeds a register takes the register's name with a
# number, so only flops count.
proc register {name} {
  set found {}
  if {[dict exists $::cells $name]} {
    foreach inst [dict get $::cells $name] {
      if {[regexp {^sg13g2_s?dfrbpq_[0-9]+$} [[$inst getMaster] getName]]} {
        lappend found $inst
      }
    }
  }
  if {[llength $found] != 1} {
    stop "[llength $found] registers named $name"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    stop "[$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc cell_function {master pin} {
  set ports [get_lib_pins -quiet */$master/$pin]
  if {![llength $ports]} {
    stop "no Liberty pin $master/$pin"
  }
  return [string map {( "" ) "" " " ""} [[lindex $ports 0] function]]
}

# follow a net back through buffers to the net that the logic drives
proc unbuffered {net} {
  while 1 {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return $net
    }
    set inst [$driver getInst]
    if {[cell_function [[$inst getMaster] getName] [[$driver getMTerm] getName]] ne "A"} {
      return $net
    }
    set net [pin_net $inst A]
  }
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc microns {inst} {
  lassign [location $inst] x y
  return [format "(%.2f, %.2f)" [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

set touched [dict create]
proc touch {net} {
  dict set ::touched [$net getName] 1
}

# move a pin to another net
proc reconnect {inst pin net} {
  set iterm [$inst findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

global_route -start_incremental

# core reset: rst_n is sampled by the clk synchronizer
# stage1 takes rst_n as data and both stages lose their clear, which goes to
# the tie cell that fed stage1's D.
set stage1 [register u_test_ctrl/u_core_reset/u_sync/stage1]
set synced [register u_test_ctrl/u_core_reset/u_sync/q]
set tie [pin_net $stage1 D]
set tie_driver [net_driver $tie]
if {$tie_driver eq "" || [[[$tie_driver getInst] getMaster] getName] ne "sg13g2_tiehi"} {
  stop "[$stage1 getName]/D is not tied high"
}
set reset [pin_net $stage1 RESET_B]
if {[pin_net $synced RESET_B] ne $reset} {
  stop "the two stages of u_core_reset are not cleared by one net"
}
set reset_port [unbuffered $reset]
set reset_terms [$reset_port getBTerms]
if {[llength $reset_terms] != 1 || [[lindex $reset_terms 0] getName] ne "rst_n"} {
  stop "the clear of u_core_reset does not come from the port rst_n"
}
reconnect $stage1 D $reset
reconnect $stage1 RESET_B $tie
reconnect $synced RESET_B $tie
say "[$stage1 getName]/D reads [$reset getName] from rst_n; both stages cleared by [$tie getName] from [[$tie_driver getInst] getName]"

# ID 0x4250_0103: bit 0 set at address 0
# A gate of the kind that ECO 2 put on bit 1 goes in on bit 0 of the read
# data, ahead of the buffers to rdata_hold[0], with the same address term.
set id_gate [$block findInst eco2_block_id]
if {$id_gate eq "NULL" || [[$id_gate getMaster] getName] ne "sg13g2_nand2b_1"} {
  stop "no sg13g2_nand2b_1 eco2_block_id"
}
set address_any [pin_net $id_gate B]
set hold_d [[register {u_reg_port/rdata_hold[0]}] findITerm D]
set read_load $hold_d
set read_data [$hold_d getNet]
while 1 {
  set driver [net_driver $read_data]
  if {$driver eq ""} {
    stop "rdata_hold\[0\]'s D has no driver"
  }
  if {[cell_function [[[$driver getInst] getMaster] getName] [[$driver getMTerm] getName]] ne "A"} break
  if {[llength [net_loads $read_data]] != 1} {
    stop "[$read_data getName] has more than one load"
  }
  set read_load [[$driver getInst] findITerm A]
  set read_data [$read_load getNet]
}
if {[llength [net_loads $read_data]] != 1} {
  stop "[$read_data getName] has more than one load"
}
set id_bit0 [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_nand2b_1] eco3_block_id]
set bit0_net [odb::dbNet_create $block eco3_block_id_net]
[$id_bit0 findITerm A_N] connect $read_data
[$id_bit0 findITerm B] connect $address_any
[$id_bit0 findITerm Y] connect $bit0_net
reconnect [$read_load getInst] [[$read_load getMTerm] getName] $bit0_net
touch $address_any
say "[[$read_load getInst] getName]/[[$read_load getMTerm] getName] reads eco3_block_id_net = [$read_data getName] | ~[$address_any getName]"
set added [list $id_bit0]
set targets [dict create eco3_block_id [location [$read_load getInst]]]
set removed 0

# place each cell on the fill closest to the cell whose pin it drives
# Only the fill cells under the new cell are removed. A spot that the
# removed cells fill exactly wins over one up to 5 um closer.
set gap_cost [expr {5 * $dbu}]
set removed_fill {}
foreach inst $added {
  lassign [dict get $targets [$inst getName]] target_x target_y
  set width [[$inst getMaster] getWidth]
  set reach [expr {60 * $dbu}]
  set fill {}
  foreach spacer [$block getInsts] {
    if {[[$spacer getMaster] getType] ne "CORE_SPACER"} continue
    set box [$spacer getBBox]
    if {abs([$box xMin] - $target_x) < $reach && abs([$box yMin] - $target_y) < $reach / 3} {
      lappend fill [list [$box yMin] [$box xMin] [$box xMax] $spacer]
    }
  }
  set fill [lsort -index 0 -integer [lsort -index 1 -integer $fill]]

  # join abutting fill cells into runs
  set runs {}
  set run ""
  foreach entry $fill {
    lassign $entry y x0 x1
    if {$run ne "" && [lindex $run 0] == $y && [lindex $run 2] == $x0} {
      lset run 2 $x1
      lset run 3 [concat [lindex $run 3] $x0 $x1]
    } else {
      if {$run ne ""} {
        lappend runs $run
      }
      set run [list $y $x0 $x1 [list $x0 $x1]]
    }
  }
  if {$run ne ""} {
    lappend runs $run
  }

  # try the spots that start or end on a fill cell's edge
  set best ""
  foreach run $runs {
    lassign $run y run_x0 run_x1 edges
    if {$run_x1 - $run_x0 < $width} continue
    foreach x [lsort -integer -unique [concat $edges [lmap edge $edges {expr {$edge - $width}}]]] {
      if {$x < $run_x0 || $x + $width > $run_x1} continue
      set exact [expr {$x in $edges && ($x + $width) in $edges}]
      set cost [expr {abs($x + $width / 2 - $target_x) + abs($y - $target_y) + ($exact ? 0 : $gap_cost)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $y $x]
      }
    }
  }
  if {$best eq ""} {
    stop "no room for [$inst getName] near its target"
  }

  # take out the fill under the chosen spot
  lassign $best cost y x
  foreach entry $fill {
    lassign $entry fill_y x0 x1 spacer
    if {$fill_y == $y && $x0 < $x + $width && $x1 > $x} {
      set orient [$spacer getOrient]
      lappend removed_fill "[$spacer getName] [[$spacer getMaster] getName] [microns $spacer]"
      odb::dbInst_destroy $spacer
    }
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
foreach line $removed_fill {
  say "removed fill $line"
}

# legalize the new cells alone
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco3_* [$inst getName]]} {
    lappend placed $inst
  }
}
foreach inst $placed {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $placed {
  $inst setPlacementStatus PLACED
}
foreach inst $added {
  say "added [$inst getName] [[$inst getMaster] getName] at [microns $inst]"
}
say "[llength $added] cells added, $removed removed, none resized, [llength $removed_fill] fill cells removed"

# reroute the nets whose pins changed
set names [lsort [dict keys $touched]]
say "[llength $names] nets to reroute: [join $names { }]"
source flow/reroute.tcl
lassign [reroute_nets $names $::env(REPORT_DIR)/eco3] rounds violations
say "$rounds antenna repair rounds, [expr {$violations ? "antenna violations left" : "no antenna violation"}]"

# refill and write the database
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(OUTPUT)
say "[expr {[clock seconds] - $start}] s"

# Supply pin check

# pdngen makes a block pin where each tap strap meets the die edge; check there
# are exactly three on the north and three on the south edge for each rail,
# each under its chip tap
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set tap_reach 9.0

foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    error "$net_name has no block pins"
  }
  set places {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "TopMetal1"} {
        error "$net_name pin on [[$box getTechLayer] getName], expected TopMetal1"
      }
      set edge [expr {[$box yMax] == [$die yMax] ? "north" : ([$box yMin] == [$die yMin] ? "south" : "inside")}]
      lappend places [list $edge [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]]
    }
  }
  foreach edge {north south} {
    set xs [lsort -real [lmap place $places {expr {[lindex $place 0] eq $edge ? [lindex $place 1] : [continue]}}]]
    set targets [list [expr {$die_width / 6.0}] [expr {$die_width / 2.0}] [expr {5.0 * $die_width / 6.0}]]
    if {[llength $xs] != 3} {
      error "$net_name has [llength $xs] pins on the $edge edge, expected 3: $xs"
    }
    foreach x $xs target $targets {
      if {abs($x - $target) > $tap_reach} {
        error "$net_name pin at $x um on the $edge edge is not under the chip tap at $target um"
      }
    }
    puts "pdn: $net_name $edge pins at [lmap x $xs {format %.1f $x}] um"
  }
  if {[llength $places] != 6} {
    error "$net_name has [llength $places] pins, expected 6"
  }
}

# ECO 1 on the final routed database

set start [clock seconds]

proc say {text} {
  puts "eco1: [string map {\\ ""} $text]"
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

proc register_q {name} {
  set found {}
  if {[dict exists $::cells $name]} {
    foreach inst [dict get $::cells $name] {
      set q [$inst findITerm Q]
      if {$q ne "NULL"} {
        lappend found [$q getNet]
      }
    }
  }
  if {[llength $found] != 1} {
    error "eco1: [llength $found] registers named $name"
  }
  return [lindex $found 0]
}

proc db_net {name} {
  set nets [get_nets -quiet $name]
  if {[llength $nets] != 1} {
    error "eco1: no net $name"
  }
  return [sta::sta_to_db_net $nets]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco1: [$inst getName] has no output"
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

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc microns {inst} {
  lassign [location $inst] x y
  return [format "(%.2f, %.2f)" [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

# evaluate Liberty functions as truth tables
# A table holds one bit for each input pattern in a Tcl integer, so every
# check below covers all patterns. A cone that reaches another register, a
# port or a cell without a function has no table.
set functions [dict create]

proc cell_function {master pin} {
  set key $master/$pin
  if {![dict exists $::functions $key]} {
    set ports [get_lib_pins -quiet */$master/$pin]
    if {![llength $ports]} {
      error "eco1: no Liberty pin $master/$pin"
    }
    dict set ::functions $key [[lindex $ports 0] function]
  }
  return [dict get $::functions $key]
}

proc use_variables {nets} {
  set count [llength $nets]
  set ::mask [expr {(1 << (1 << $count)) - 1}]
  set ::variables [dict create]
  set ::memo [dict create]
  set index 0
  foreach net $nets {
    set width [expr {1 << $index}]
    set table [expr {((1 << $width) - 1) << $width}]
    for {set span [expr {2 * $width}]} {$span < (1 << $count)} {set span [expr {2 * $span}]} {
      set table [expr {$table | ($table << $span)}]
    }
    dict set ::variables [$net getName] $table
    incr index
  }
}

proc evaluate {function inputs} {
  set expression ""
  foreach token [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|\S} $function] {
    switch -- $token {
      ! { append expression "~" }
      * { append expression "&" }
      + { append expression "|" }
      ^ - ( - ) { append expression $token }
      0 { append expression 0 }
      1 { append expression "\$::mask" }
      default {
        if {![dict exists $inputs $token]} {
          error "eco1: unparsed term '$token' in '$function'"
        }
        append expression "\[dict get \$inputs $token\]"
      }
    }
  }
  return [expr "($expression) & \$::mask"]
}

proc net_function {net {depth 0}} {
  set name [$net getName]
  if {[dict exists $::variables $name]} {
    return [dict get $::variables $name]
  }
  if {[dict exists $::memo $name]} {
    return [dict get $::memo $name]
  }
  set result ""
  set driver [net_driver $net]
  if {$driver ne "" && $depth < 24} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    set function [cell_function [$master getName] [[$driver getMTerm] getName]]
    set pins {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
        lappend pins [$mterm getName]
      }
    }
    # stop at a register or an empty function
    set names [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function]
    set combinational [expr {$function ne ""}]
    foreach term $names {
      if {$term ni $pins} {
        set combinational 0
      }
    }
    if {$combinational} {
      set inputs [dict create]
      foreach pin [lsort -unique $names] {
        set in_net [[$inst findITerm $pin] getNet]
        if {$in_net eq "NULL"} {
          set inputs ""
          break
        }
        set value [net_function $in_net [expr {$depth + 1}]]
        if {$value eq ""} {
          set inputs ""
          break
        }
        dict set inputs $pin $value
      }
      if {$inputs ne "" || ![llength $names]} {
        set result [evaluate $function $inputs]
      }
    }
  }
  dict set ::memo $name $result
  return $result
}

# tabulate a condition on pattern s
proc condition_table {count condition} {
  set table 0
  for {set s 0} {$s < (1 << $count)} {incr s} {
    if $condition {
      set table [expr {$table | (1 << $s)}]
    }
  }
  return $table
}

# tabulate the nets up to DEPTH cells downstream
proc tables_after {nets depth} {
  set found [dict create]
  set front $nets
  set seen [dict create]
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach net $front {
      foreach iterm [net_loads $net] {
        set inst [$iterm getInst]
        if {[dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] 1
        foreach out [$inst getITerms] {
          if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
          set table [net_function [$out getNet]]
          if {$table eq ""} continue
          dict lappend found $table [$out getNet]
          lappend next [$out getNet]
        }
      }
    }
    set front $next
  }
  return $found
}

proc pick {tables table what} {
  if {![dict exists $tables $table]} {
    error "eco1: no net computes $what"
  }
  set nets [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $tables $table]]
  return [lindex $nets 0]
}

proc expect {net table what} {
  set value [net_function $net]
  if {$value eq ""} {
    error "eco1: [$net getName] has no function over the expected registers ($what)"
  }
  if {$value != $table} {
    error "eco1: [$net getName] does not compute $what"
  }
  say "[$net getName] computes $what"
}

# find the FIFO and list registers
set fifo {}
for {set i 0} {$i < 5} {incr i} {
  lappend fifo [register_q "u_peak/fifo_count\[$i\]"]
}
set valid {}
for {set i 0} {$i < 6} {incr i} {
  lappend valid [register_q "u_peak/list_valid\[$i\]"]
}
set list_done [register_q u_peak/list_done]
set report_valid [register_q u_peak/rpt_valid]

# follow rpt_ready through its buffers
set report_ready [[$block findBTerm rpt_ready] getNet]
while 1 {
  set loads [net_loads $report_ready]
  if {[llength $loads] != 1} break
  set inst [[lindex $loads 0] getInst]
  set out [output_pin $inst]
  if {[cell_function [[$inst getMaster] getName] [[$out getMTerm] getName]] ne "A"} break
  set report_ready [$out getNet]
}
say "rpt_ready reaches the logic as [$report_ready getName]"

# enumerate fifo_count, list_valid, list_done, rpt_valid and rpt_ready
use_variables [concat $fifo $valid [list $list_done $report_valid $report_ready]]
set list_count {}
for {set valid_bits 0} {$valid_bits < 64} {incr valid_bits} {
  set count 0
  for {set i 0} {$i < 6} {incr i} {
    if {($valid_bits >> $i) & 1} {
      set count [expr {$i + 1}]
    }
  }
  lappend list_count $count
}

proc peak_table {condition} {
  set table 0
  for {set s 0} {$s < (1 << 14)} {incr s} {
    set fifo [expr {$s & 31}]
    set count [lindex $::list_count [expr {($s >> 5) & 63}]]
    set done [expr {($s >> 11) & 1}]
    set pop [expr {($s >> 12) & ($s >> 13) & 1}]
    if $condition {
      set table [expr {$table | (1 << $s)}]
    }
  }
  return $table
}
set room [peak_table {$fifo + $count < 16}]
set new_room [peak_table {$fifo + $count < 16 + $pop}]
set done_table [peak_table {$done}]

# find the list drop and push start gates
# rpt_drop's D is list_drop, an inverter of a gate on list_done, and
# push_active's D is two levels after a second gate on list_done.
set list_drop [db_net u_peak/list_drop]
set drop_d [[lindex [dict get $cells u_peak/rpt_drop] 0] findITerm D]
if {[$drop_d getNet] ne $list_drop} {
  error "eco1: u_peak/rpt_drop's D is not u_peak/list_drop"
}
set inverter [[net_driver $list_drop] getInst]
if {[string map {( "" ) ""} [cell_function [[$inverter getMaster] getName] Y]] ne "!A"} {
  error "eco1: u_peak/list_drop is not driven by an inverter"
}
set drop_gate [[net_driver [[$inverter findITerm A] getNet]] getInst]
set push_d [[lindex [dict get $cells u_peak/push_active] 0] findITerm D]
set push_gate ""
foreach iterm [net_loads $list_done] {
  set inst [$iterm getInst]
  if {$inst eq $drop_gate} continue
  foreach out [$inst getITerms] {
    if {![$out isOutputSignal]} continue
    foreach load [net_loads [$out getNet]] {
      foreach next [[$load getInst] getITerms] {
        if {[$next isOutputSignal] && [$next getNet] eq [$push_d getNet]} {
          lappend push_gate $inst
        }
      }
    }
  }
}
if {[llength $push_gate] != 1} {
  error "eco1: [llength $push_gate] gates on list_done ahead of push_active's D"
}
if {[[$drop_gate getMaster] getName] ne "sg13g2_nand2_1"} {
  error "eco1: the list drop gate [$drop_gate getName] is a [[$drop_gate getMaster] getName]"
}
set no_room_pin ""
foreach iterm [$drop_gate getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] ne $list_done} {
    set no_room_pin $iterm
  }
}
set no_room [$no_room_pin getNet]
set push_out [output_pin $push_gate]
say "list drop gate [$drop_gate getName] ([[$drop_gate getMaster] getName]), push start gate [$push_gate getName] ([[$push_gate getMaster] getName])"
expect $no_room [expr {$::mask ^ $room}] "~room"
expect $list_drop [expr {$done_table & ($::mask ^ $room)}] "list_done & ~room"
expect [$push_out getNet] [expr {$::mask ^ ($done_table & $room)}] "~(list_done & room)"

# find the patch's inputs by function
set tables [tables_after [concat $fifo $valid] 6]
set patch_nets [dict create]
foreach {key condition what} {
  fifo_high {($fifo >> 1) & 7} "fifo_count\[3:1\] != 0"
  count_high {$count >= 4} "list_count >= 4"
  room_upper {!($fifo & 16) && !(($fifo & 12) == 12 && $count >= 4)} "the upper half of room"
  bit1_any {(($fifo | $count) >> 1) & 1} "fifo_count\[1\] | list_count\[1\]"
  bit1_not_both {!((($fifo & $count) >> 1) & 1)} "~(fifo_count\[1\] & list_count\[1\])"
  fifo_even {!($fifo & 1)} "~fifo_count\[0\]"
  count_even {!($count & 1)} "~list_count\[0\]"
} {
  dict set patch_nets $key [pick $tables [peak_table $condition] $what]
  say "$what: [[dict get $patch_nets $key] getName]"
}
dict set patch_nets fifo_top [lindex $fifo 4]
dict set patch_nets no_room $no_room
dict set patch_nets list_done $list_done
dict set patch_nets report_valid $report_valid
dict set patch_nets report_ready $report_ready
dict set patch_nets push_start [$push_out getNet]

# find the ID bit's read data and address
# The patch goes in at the read mux's own output, ahead of the buffers
# that carry access_rdata[0] to rdata_hold[0].
set address {}
foreach key [dict keys $cells u_reg_port/*] {
  if {[regexp {^u_reg_port/(access|held)_addr\[(\d+)\]$} $key -> kind bit]} {
    dict set address $bit [register_q $key]
  }
}
set bits [lsort -integer [dict keys $address]]
if {$bits ne {0 1 2 3 4 5 6 7 8 9 10 11 12 13}} {
  error "eco1: access address registers found for bits {$bits}"
}
set hold_d [[lindex [dict get $cells {u_reg_port/rdata_hold[0]}] 0] findITerm D]
set read_load $hold_d
set read_data [$hold_d getNet]
while 1 {
  set driver [net_driver $read_data]
  if {$driver eq ""} {
    error "eco1: rdata_hold\[0\]'s D has no driver"
  }
  if {[cell_function [[[$driver getInst] getMaster] getName] [[$driver getMTerm] getName]] ne "A"} break
  if {[llength [net_loads $read_data]] != 1} {
    error "eco1: [$read_data getName] has more than one load"
  }
  set read_load [[$driver getInst] findITerm A]
  set read_data [$read_load getNet]
}
if {[llength [net_loads $read_data]] != 1} {
  error "eco1: [$read_data getName] has more than one load"
}
say "rdata_hold\[0\] reads [$read_data getName] from [[$driver getInst] getName] ahead of [[$read_load getInst] getName]"

# enumerate access_addr and the old read data bit
use_variables [concat [lmap bit $bits {dict get $address $bit}] [list $read_data]]
set any_address [condition_table 15 {$s & 0x3fff}]
set old_data [condition_table 15 {$s >> 14}]
set tables [tables_after [lmap bit $bits {dict get $address $bit}] 5]
dict set patch_nets address_any [pick $tables $any_address "access_addr != 0"]
dict set patch_nets read_data $read_data
say "access_addr != 0: [[dict get $patch_nets address_any] getName]"

# start incremental routing
global_route -start_incremental

# list the patch
# room' is room | (rpt_valid & rpt_ready & fifo_count + list_count == 16).
# The three sixteen cells test the sum only where room is false, which is
# all that eco1_no_room needs, and eco1_block_id sets bit 0 of the ID read
# for BLOCK_ID 0x4250_0101. Each row gives a cell, its master and its pins
# with their nets. Nets named eco1_* are new and take their driver's name.
set patch {
  eco1_sixteen_high sg13g2_o21ai_1 {A1 fifo_high A2 count_high B1 fifo_top Y eco1_sixteen_high_net}
  eco1_sixteen_mid sg13g2_nand2b_1 {A_N room_upper B bit1_any Y eco1_sixteen_mid_net}
  eco1_sixteen_low sg13g2_a22oi_1 {A1 fifo_even A2 count_even B1 bit1_not_both B2 room_upper Y eco1_sixteen_low_net}
  eco1_not_sixteen sg13g2_nand3b_1 {A_N eco1_sixteen_low_net B eco1_sixteen_high_net C eco1_sixteen_mid_net Y eco1_not_sixteen_net}
  eco1_no_pop sg13g2_nand3b_1 {A_N eco1_not_sixteen_net B report_valid C report_ready Y eco1_no_pop_net}
  eco1_no_room sg13g2_and2_1 {A no_room B eco1_no_pop_net X eco1_no_room_net}
  eco1_push_start sg13g2_nand2b_1 {A_N eco1_no_room_net B list_done Y push_start}
  eco1_block_id sg13g2_nand2b_1 {A_N read_data B address_any Y eco1_block_id_net}
}
set touched [dict create]
set added {}

# remove the old push start gate
# Its replacement has the same width and takes its place.
if {[[[ord::get_db] findMaster sg13g2_nand2b_1] getWidth] != [[$push_gate getMaster] getWidth]} {
  error "eco1: [$push_gate getName] is not as wide as a sg13g2_nand2b_1"
}
lassign [$push_gate getLocation] push_x push_y
set push_orient [$push_gate getOrient]
set push_center [location $push_gate]
say "removed [$push_gate getName] [[$push_gate getMaster] getName] at [microns $push_gate]"
foreach iterm [$push_gate getITerms] {
  if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
    dict set touched [[$iterm getNet] getName] 1
    $iterm disconnect
  }
}
odb::dbInst_destroy $push_gate

# add the new cells and nets
foreach {name master_name pins} $patch {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco1: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    error "eco1: cannot create $name"
  }
  foreach {pin key} $pins {
    if {[dict exists $patch_nets $key]} {
      set net [dict get $patch_nets $key]
    } else {
      set net [$block findNet $key]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $key]
        dict set patch_nets $key $net
      }
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco1: $master_name has no pin $pin"
    }
    $iterm connect $net
    dict set touched [$net getName] 1
  }
  lappend added $inst
}

# move the loads to the new nets
$no_room_pin disconnect
$no_room_pin connect [dict get $patch_nets eco1_no_room_net]
$read_load disconnect
$read_load connect [dict get $patch_nets eco1_block_id_net]
say "[$drop_gate getName]/[[$no_room_pin getMTerm] getName] now reads eco1_no_room_net, [[$read_load getInst] getName]/[[$read_load getMTerm] getName] eco1_block_id_net"

# check the patched functions
use_variables [concat $fifo $valid [list $list_done $report_valid $report_ready]]
expect [dict get $patch_nets eco1_no_room_net] [expr {$::mask ^ $new_room}] "~room'"
expect $list_drop [expr {$done_table & ($::mask ^ $new_room)}] "list_done & ~room'"
expect [dict get $patch_nets push_start] [expr {$::mask ^ ($done_table & $new_room)}] "~(list_done & room')"
use_variables [concat [lmap bit $bits {dict get $address $bit}] [list $read_data]]
expect [$hold_d getNet] [expr {$old_data | ($::mask ^ $any_address)}] "the old read data bit | (access_addr == 0)"

# aim each cell at the middle of its pins
set targets [dict create]
dict set targets eco1_push_start $push_center
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $added {
    set name [$inst getName]
    if {$name eq "eco1_push_start"} continue
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} continue
        if {[$iterm isInputSignal] && ![$other isOutputSignal]} continue
        if {[$iterm isOutputSignal] && ![$other isInputSignal]} continue
        if {[string match eco1_* [$other_inst getName]]} {
          if {![dict exists $targets [$other_inst getName]]} continue
          lassign [dict get $targets [$other_inst getName]] x y
        } else {
          lassign [location $other_inst] x y
        }
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs]} {
      dict set targets $name [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
    }
  }
}

# collect the fill near the targets
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set reach [expr {60 * $dbu}]
set fill {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
  set box [$inst getBBox]
  set near 0
  dict for {name point} $targets {
    lassign $point x y
    if {abs([$box xMin] - $x) < $reach && abs([$box yMin] - $y) < $reach / 3} {
      set near 1
      break
    }
  }
  if {$near} {
    lappend fill [list [$box yMin] [$box xMin] [$box xMax] $inst]
  }
}
set fill [lsort -index 0 -integer [lsort -index 1 -integer $fill]]

# place the cells in the fill
# Each cell goes on the run of fill closest to its target, and only the
# fill cells under it are removed. A spot that the removed cells fill
# exactly wins over one up to 5 um closer that leaves a gap to refill.
set gap_cost [expr {5 * $dbu}]
set removed_fill {}
foreach inst $added {
  set name [$inst getName]
  if {$name eq "eco1_push_start"} {
    $inst setOrient $push_orient
    $inst setLocation $push_x $push_y
    $inst setPlacementStatus PLACED
    continue
  }
  lassign [dict get $targets $name] target_x target_y
  set width [[$inst getMaster] getWidth]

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
    set spots {}
    foreach edge $edges {
      lappend spots $edge [expr {$edge - $width}]
    }
    foreach x [lsort -integer -unique $spots] {
      if {$x < $run_x0 || $x + $width > $run_x1} continue
      set left $x
      set right [expr {$x + $width}]
      foreach edge $edges {
        if {$edge <= $x} {
          set left $edge
        }
      }
      foreach edge [lsort -integer -decreasing $edges] {
        if {$edge >= $x + $width} {
          set right $edge
        }
      }
      set cost [expr {abs($x + $width / 2 - $target_x) + abs($y - $target_y)}]
      if {$right - $left > $width} {
        set cost [expr {$cost + $gap_cost}]
      }
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $y $x]
      }
    }
  }
  if {$best eq ""} {
    error "eco1: no room for $name near its target"
  }

  # take out the fill under the chosen spot
  lassign $best cost y x
  set kept {}
  foreach entry $fill {
    lassign $entry fill_y x0 x1 fill_inst
    if {$fill_y == $y && $x0 < $x + $width && $x1 > $x} {
      set orient [$fill_inst getOrient]
      lappend removed_fill "[$fill_inst getName] [[$fill_inst getMaster] getName] [microns $fill_inst]"
      odb::dbInst_destroy $fill_inst
    } else {
      lappend kept $entry
    }
  }
  set fill $kept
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
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco1_* [$inst getName]]} {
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
say "[llength $added] cells added, 1 removed, none resized, [llength $removed_fill] fill cells removed"

# reroute the nets whose pins changed
set names [lsort [dict keys $touched]]
say "[llength $names] nets to reroute: [join $names { }]"
source flow/reroute.tcl
lassign [reroute_nets $names $::env(REPORT_DIR)/eco1] rounds violations
say "$rounds antenna repair rounds, [expr {$violations ? "antenna violations left" : "no antenna violation"}]"

# refill and write the database
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(OUTPUT)
say "[expr {[clock seconds] - $start}] s"

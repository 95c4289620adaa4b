# ECO 4 on ECO 3's final routed database

set start [clock seconds]

proc say {text} {
  puts "eco4: [string map {\\ ""} $text]"
}

proc stop {text} {
  error "eco4: [string map {\\ ""} $text]"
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

# escape a plain name as the database does
proc db_name {plain} {
  return [string map {/ \\/ [ \\[ ] \\]} $plain]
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

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    stop "cannot create net $name"
  }
  return $net
}

proc diode_count {} {
  set count 0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
      incr count
    }
  }
  return $count
}

# create a cell, connect its pins and aim it at the middle of the cells
# listed in TARGETS
set added {}
set targets [dict create]
proc add_cell {name master pins targets} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    stop "cannot create $master $name"
  }
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
    touch $net
  }
  lappend ::added $inst
  dict set ::targets $name $targets
  return $inst
}

# evaluate Liberty functions as truth tables
# A table holds one bit for each input pattern in a Tcl integer, so every
# check below covers all patterns. A cone that reaches another register, a
# port or a cell without a function has no table.
proc liberty_function {master pin} {
  set ports [get_lib_pins -quiet */$master/$pin]
  if {![llength $ports]} {
    stop "no Liberty pin $master/$pin"
  }
  return [[lindex $ports 0] function]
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

proc table_of {net} {
  return [dict get $::variables [$net getName]]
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
          stop "unparsed term '$token' in '$function'"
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
    set function [liberty_function [$master getName] [[$driver getMTerm] getName]]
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

proc expect {net table what} {
  set value [net_function $net]
  if {$value eq ""} {
    stop "[$net getName] has no function over the expected registers ($what)"
  }
  if {$value != $table} {
    stop "[$net getName] does not compute $what"
  }
  say "[$net getName] computes $what"
}

# check a shift stage's D: capture the AND of SOURCES, else shift, else hold
proc check_stage {stage sources what} {
  set inst [register "u_tdr/shift_stage\[$stage\]"]
  if {$stage == 14} {
    set next $::tdi
  } else {
    set next [pin_net [register "u_tdr/shift_stage\[[expr {$stage + 1}]\]"] Q]
  }
  use_variables [concat $::tdr_ports [list [pin_net $inst Q] $next] $sources]
  lassign [lmap net $::tdr_ports {table_of $net}] sel capture shift
  set own [table_of [pin_net $inst Q]]
  set shifted [table_of $next]
  set captured $::mask
  foreach net $sources {
    set captured [expr {$captured & [table_of $net]}]
  }
  set table [expr {(($sel & $capture & $captured) | ($sel & ~$capture & $shift & $shifted)
    | (~($sel & ($capture | $shift)) & $own)) & $::mask}]
  expect [pin_net $inst D] $table "shift_stage\[$stage\] capturing $what"
}

# tell whether NET carries SOURCE directly, through buffers, or inverted
# through one inverter
proc polarity {net source} {
  if {[unbuffered $net] eq $source} {
    return direct
  }
  set driver [net_driver $net]
  if {$driver ne ""} {
    set inst [$driver getInst]
    if {[cell_function [[$inst getMaster] getName] [[$driver getMTerm] getName]] eq "!A"
        && [unbuffered [pin_net $inst A]] eq $source} {
      return inverted
    }
  }
  return ""
}

# find the pins within four cells ahead of NET that read SOURCE
proc cone_reads {net source} {
  set found {}
  set front [list $net]
  set seen [dict create]
  for {set level 0} {$level < 4} {incr level} {
    set next {}
    foreach net $front {
      set driver [net_driver $net]
      if {$driver eq ""} continue
      set inst [$driver getInst]
      if {[dict exists $seen [$inst getName]]} continue
      dict set seen [$inst getName] 1
      set function [cell_function [[$inst getMaster] getName] [[$driver getMTerm] getName]]
      if {$function eq "" || [string match *IQ* $function]} continue
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set kind [polarity [$iterm getNet] $source]
        if {$kind ne ""} {
          lappend found [list $iterm $kind]
        } else {
          lappend next [$iterm getNet]
        }
      }
    }
    set front $next
  }
  return $found
}

global_route -start_incremental

# find the test data register
set done_sync [register u_tdr/done_sync]
if {[db_name {u_tdr/done_sync$_DFF_PN0_}] ne [$done_sync getName]} {
  stop "[$done_sync getName] is not escaped as expected"
}
set done_net [pin_net $done_sync Q]
set tdr_ports {}
foreach port {tdr_sel tdr_capture tdr_shift} {
  lappend tdr_ports [[$block findBTerm $port] getNet]
}
set tdi [[$block findBTerm tdr_tdi] getNet]
set stages {}
for {set stage 0} {$stage < 15} {incr stage} {
  lappend stages [register "u_tdr/shift_stage\[$stage\]"]
}

# check that the rising-edge registers sit on leaves of tdr_tck
set tck [[$block findBTerm tdr_tck] getNet]
set leaves {}
foreach inst [concat $stages [list $done_sync [register u_tdr/done_stage]]] {
  set leaf [pin_net $inst CLK]
  if {[unbuffered $leaf] ne $tck || [net_driver $leaf] eq ""} {
    stop "[$inst getName] is not clocked from a buffer on tdr_tck"
  }
  if {$leaf ni $leaves} {
    lappend leaves $leaf
  }
}
set sync_clock [pin_net $done_sync CLK]
say "[llength $leaves] tdr_tck leaves: [join [lmap leaf $leaves {$leaf getName}] { }]"

# check that the falling-edge registers take an inverter on a leaf
foreach name {u_tdr/test_mode u_tdr/bist_run} {
  set inst [register $name]
  set driver [net_driver [pin_net $inst CLK]]
  if {$driver eq "" || [cell_function [[[$driver getInst] getMaster] getName] [[$driver getMTerm] getName]] ne "!A"
      || [pin_net [$driver getInst] A] ni $leaves} {
    stop "$name is not clocked by an inverter on a tdr_tck leaf"
  }
  say "$name clocked by [[$driver getInst] getName] ([[[$driver getInst] getMaster] getName]) on [[pin_net [$driver getInst] A] getName]"
}

# find the clear of done_sync and the net ahead of its buffer
# done_sync's clear net is at the fanout limit, so the new registers take
# two new buffers beside that one.
set sync_reset [pin_net $done_sync RESET_B]
set released [pin_net [register u_tdr/released] Q]
set reset_driver [net_driver $sync_reset]
if {[unbuffered $sync_reset] ne $released || $reset_driver eq ""
    || [cell_function [[[$reset_driver getInst] getMaster] getName] [[$reset_driver getMTerm] getName]] ne "A"} {
  stop "done_sync is not cleared through a buffer from u_tdr/released"
}
set reset_root [pin_net [$reset_driver getInst] A]
say "done_sync cleared by [$sync_reset getName] ([llength [net_loads $sync_reset]] loads) from [[$reset_driver getInst] getName] on [$reset_root getName] ([llength [net_loads $reset_root]] loads)"

# find where the capture reads done_sync
set reads [cone_reads [pin_net [lindex $stages 2] D] $done_net]
if {[llength $reads] != 1 || [lindex $reads 0 1] ne "direct"} {
  stop "shift_stage\[2\] does not read done_sync at exactly one pin"
}
set done_pin [lindex $reads 0 0]
if {[net_loads $done_net] ne [list $done_pin]} {
  stop "done_sync has loads besides the capture"
}
say "shift_stage\[2\] reads done_sync at [[$done_pin getInst] getName]/[[$done_pin getMTerm] getName]"

# find each fail bit where the capture reads it
# Bits 7:0 are coherent_acc's wrappers a0_b0 to a1_b3 and bits 11:8 are
# delay_profile's b0 to b3.
set wrappers {}
foreach bank {a0 a1} {
  for {set b 0} {$b < 4} {incr b} {
    lappend wrappers u_acc/u_acc_${bank}_b$b
  }
}
for {set b 0} {$b < 4} {incr b} {
  lappend wrappers u_profile/u_prof_b$b
}
set fail_sources {}
set fail_pins {}
set fail_kinds {}
set fail_nets {}
for {set bit 0} {$bit < 12} {incr bit} {
  set wrapper [lindex $wrappers $bit]
  set source [pin_net [register $wrapper/bist_fail] Q]
  set reads [cone_reads [pin_net [lindex $stages [expr {3 + $bit}]] D] $source]
  if {[llength $reads] != 1} {
    stop "shift_stage\[[expr {3 + $bit}]\] reads $wrapper/bist_fail at [llength $reads] pins"
  }
  lassign [lindex $reads 0] pin kind
  lappend fail_sources $source
  lappend fail_pins $pin
  lappend fail_kinds $kind
  lappend fail_nets [$pin getNet]
  say "bit $bit: $wrapper/bist_fail ([$source getName]) read $kind on [[$pin getNet] getName] at [[$pin getInst] getName]/[[$pin getMTerm] getName]"
}

# check the capture before the edit
check_stage 0 [list [pin_net [register u_tdr/test_mode] Q]] test_mode
check_stage 1 [list [pin_net [register u_tdr/bist_run] Q]] bist_run
check_stage 2 [list $done_net] done_sync
for {set bit 0} {$bit < 12} {incr bit} {
  check_stage [expr {3 + $bit}] [list [lindex $fail_sources $bit]] "bist_fail\[$bit\]"
}

# pick the leaf for each half of the fail registers
# Bits 5:0 and 11:6 each take an inverter on the leaf nearest their capture
# registers, because one net may drive at most 8 loads.
set max_fanout 8
set leaf_loads [dict create]
foreach leaf $leaves {
  dict set leaf_loads [$leaf getName] [llength [net_loads $leaf]]
}
dict incr leaf_loads [$sync_clock getName]
set fail_leaves {}
foreach half {0 1} {
  set xs 0
  set ys 0
  for {set bit [expr {6 * $half}]} {$bit < 6 * $half + 6} {incr bit} {
    lassign [location [lindex $stages [expr {3 + $bit}]]] x y
    incr xs $x
    incr ys $y
  }
  set x [expr {$xs / 6}]
  set y [expr {$ys / 6}]
  set best ""
  foreach leaf $leaves {
    if {[dict get $leaf_loads [$leaf getName]] >= $max_fanout} continue
    lassign [location [[net_driver $leaf] getInst]] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $leaf]
    }
  }
  if {$best eq ""} {
    stop "no tdr_tck leaf has room for another load"
  }
  set leaf [lindex $best 1]
  dict incr leaf_loads [$leaf getName]
  lappend fail_leaves $leaf
  say "fail bits [expr {6 * $half + 5}]:[expr {6 * $half}] clocked from [$leaf getName], [format %.1f [expr {[lindex $best 0] / double($dbu)}]] um from their capture registers"
}

# name the new nets
set done_last_net [new_net [db_name u_tdr/done_last]]
set held_nets {}
set select_nets {}
set clock_nets {}
set reset_nets {}
foreach half {0 1} {
  lappend held_nets [new_net eco4_done_held_${half}_net]
  lappend select_nets [new_net eco4_done_select_${half}_net]
  set clock_net [new_net eco4_fail_clock_${half}_net]
  $clock_net setSigType CLOCK
  lappend clock_nets $clock_net
  lappend reset_nets [new_net eco4_tck_reset_${half}_net]
}
set held_q {}
set hold_d {}
set capture_nets {}
for {set bit 0} {$bit < 12} {incr bit} {
  lappend held_q [new_net [db_name "u_tdr/fail_held\[$bit\]"]]
  lappend hold_d [new_net eco4_fail_hold_${bit}_net]
  lappend capture_nets [new_net eco4_fail_capture_${bit}_net]
}

# add done_last on done_sync's leaf
set done_last [add_cell [db_name {u_tdr/done_last$_DFF_PN0_}] sg13g2_dfrbpq_1 \
  [list CLK $sync_clock D $done_net RESET_B [lindex $reset_nets 0] Q $done_last_net] [list $done_sync]]
say "added done_last: D [$done_net getName], CLK [$sync_clock getName]"

# add the fail registers and their hold muxes
# fail_held[i] samples the fail bit on the falling edge while done_sync is
# 0 and holds it while done_sync is 1.
set held_regs {}
set muxes {}
for {set bit 0} {$bit < 12} {incr bit} {
  set half [expr {$bit / 6}]
  lappend held_regs [add_cell [db_name "u_tdr/fail_held\[$bit\]\$_DFFE_NN0N_"] sg13g2_dfrbpq_1 \
    [list CLK [lindex $clock_nets $half] D [lindex $hold_d $bit] RESET_B [lindex $reset_nets $half] \
      Q [lindex $held_q $bit]] [list [lindex $stages [expr {3 + $bit}]]]]
}

# read each fail bit where the capture reads it
# Where that net carries the bit inverted, a local inverter restores it, so
# that no long fail net from the wrappers gains a branch to the test data
# register.
for {set bit 0} {$bit < 12} {incr bit} {
  set half [expr {$bit / 6}]
  set fail_net [lindex $fail_nets $bit]
  if {[lindex $fail_kinds $bit] eq "inverted"} {
    set fail_net [new_net eco4_fail_invert_${bit}_net]
  }
  lappend muxes [add_cell eco4_fail_hold_$bit sg13g2_mux2_1 \
    [list A0 $fail_net A1 [lindex $held_q $bit] S [lindex $select_nets $half] \
      X [lindex $hold_d $bit]] [list [lindex $held_regs $bit]]]
}
for {set bit 0} {$bit < 12} {incr bit} {
  if {[lindex $fail_kinds $bit] eq "inverted"} {
    set mux [lindex $muxes $bit]
    add_cell eco4_fail_invert_$bit sg13g2_inv_1 \
      [list A [lindex $fail_nets $bit] Y [pin_net $mux A0]] [list $mux]
  }
}

# gate the held fail bits with done_held at the capture
# A capture pin that read the inverted fail bit takes a NAND, the others
# an AND.
set capture_gates {}
for {set bit 0} {$bit < 12} {incr bit} {
  set half [expr {$bit / 6}]
  set pin [lindex $fail_pins $bit]
  if {[lindex $fail_kinds $bit] eq "direct"} {
    set gate [add_cell eco4_fail_capture_$bit sg13g2_and2_1 \
      [list A [lindex $held_q $bit] B [lindex $held_nets $half] X [lindex $capture_nets $bit]] \
      [list [$pin getInst] [lindex $held_regs $bit]]]
  } else {
    set gate [add_cell eco4_fail_capture_$bit sg13g2_nand2_1 \
      [list A [lindex $held_q $bit] B [lindex $held_nets $half] Y [lindex $capture_nets $bit]] \
      [list [$pin getInst] [lindex $held_regs $bit]]]
  }
  lappend capture_gates $gate
  reconnect [$pin getInst] [[$pin getMTerm] getName] [lindex $capture_nets $bit]
  set value [expr {[lindex $fail_kinds $bit] eq "direct" ? "fail_held\[$bit\] & done_held" : "~(fail_held\[$bit\] & done_held)"}]
  say "[[$pin getInst] getName]/[[$pin getMTerm] getName] reads eco4_fail_capture_${bit}_net = $value"
}

# add done_held and point the done capture at it
# done_held goes to 13 loads, so two AND gates share them.
reconnect [$done_pin getInst] [[$done_pin getMTerm] getName] [lindex $held_nets 0]
say "[[$done_pin getInst] getName]/[[$done_pin getMTerm] getName] reads eco4_done_held_0_net = done_sync & done_last"
foreach half {0 1} {
  set loads [lrange $capture_gates [expr {6 * $half}] [expr {6 * $half + 5}]]
  if {$half == 0} {
    lappend loads [$done_pin getInst]
  }
  add_cell eco4_done_held_$half sg13g2_and2_1 \
    [list A $done_net B $done_last_net X [lindex $held_nets $half]] $loads
}

# buffer done_sync to the hold muxes
foreach half {0 1} {
  add_cell eco4_done_select_$half sg13g2_buf_1 [list A $done_net X [lindex $select_nets $half]] \
    [lrange $muxes [expr {6 * $half}] [expr {6 * $half + 5}]]
}

# clock the fail registers on the falling edge
foreach half {0 1} {
  add_cell eco4_fail_clock_$half sg13g2_inv_2 [list A [lindex $fail_leaves $half] Y [lindex $clock_nets $half]] \
    [lrange $held_regs [expr {6 * $half}] [expr {6 * $half + 5}]]
}

# clear the new registers with done_sync's reset
foreach half {0 1} {
  set regs [lrange $held_regs [expr {6 * $half}] [expr {6 * $half + 5}]]
  if {$half == 0} {
    lappend regs $done_last
  }
  add_cell eco4_tck_reset_$half sg13g2_buf_1 [list A $reset_root X [lindex $reset_nets $half]] $regs
}
say "done_last and fail_held\[11:0\] cleared through eco4_tck_reset_0 and eco4_tck_reset_1 from [$reset_root getName]"

# ID 0x4250_0104: bits 0 and 1 back to the read mux, bit 2 set at address 0
# The gates of ECO 3 on bit 0 and ECO 2 on bit 1 come out, and a gate of
# the same kind goes in on bit 2 of the read data, ahead of the buffers to
# rdata_hold[2], with the same address term.
set removed {}
set address_any ""
foreach {gate_name bit} {eco3_block_id 0 eco2_block_id 1} {
  set id_gate [$block findInst $gate_name]
  if {$id_gate eq "NULL" || [[$id_gate getMaster] getName] ne "sg13g2_nand2b_1"} {
    stop "no sg13g2_nand2b_1 $gate_name"
  }
  set data [pin_net $id_gate A_N]
  set address [pin_net $id_gate B]
  if {$address_any eq ""} {
    set address_any $address
  } elseif {$address ne $address_any} {
    stop "$gate_name reads another address term, [$address getName]"
  }
  set id_net [pin_net $id_gate Y]
  set id_loads [net_loads $id_net]
  if {[llength $id_loads] != 1} {
    stop "$gate_name drives [llength $id_loads] loads"
  }
  set load [lindex $id_loads 0]
  touch $data
  touch $address
  $load disconnect
  $load connect $data
  foreach iterm [$id_gate getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      $iterm disconnect
    }
  }
  odb::dbNet_destroy $id_net
  set hold [register "u_reg_port/rdata_hold\[$bit\]"]
  if {[unbuffered [pin_net $hold D]] ne $data} {
    stop "[$hold getName] does not read [$data getName] after $gate_name"
  }
  say "removed $gate_name at [microns $id_gate]; [[$load getInst] getName]/[[$load getMTerm] getName] reads [$data getName] again"
  lappend removed "$gate_name [[$id_gate getMaster] getName] [microns $id_gate]"
  odb::dbInst_destroy $id_gate
}

set hold_d2 [[register {u_reg_port/rdata_hold[2]}] findITerm D]
set read_load $hold_d2
set read_data [$hold_d2 getNet]
while 1 {
  set driver [net_driver $read_data]
  if {$driver eq ""} {
    stop "rdata_hold\[2\]'s D has no driver"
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
set bit2_net [new_net eco4_block_id_net]
reconnect [$read_load getInst] [[$read_load getMTerm] getName] $bit2_net
add_cell eco4_block_id sg13g2_nand2b_1 [list A_N $read_data B $address_any Y $bit2_net] [list [$read_load getInst]]
say "[[$read_load getInst] getName]/[[$read_load getMTerm] getName] reads eco4_block_id_net = [$read_data getName] | ~[$address_any getName]"

# check the capture after the edit
check_stage 0 [list [pin_net [register u_tdr/test_mode] Q]] test_mode
check_stage 1 [list [pin_net [register u_tdr/bist_run] Q]] bist_run
check_stage 2 [list $done_net $done_last_net] "done_sync & done_last"
for {set bit 0} {$bit < 12} {incr bit} {
  check_stage [expr {3 + $bit}] [list [lindex $held_q $bit] $done_net $done_last_net] \
    "fail_held\[$bit\] & done_sync & done_last"
}

# check the hold registers' inputs
for {set bit 0} {$bit < 12} {incr bit} {
  set source [lindex $fail_sources $bit]
  use_variables [list $done_net [lindex $held_q $bit] $source]
  set select [table_of $done_net]
  expect [lindex $hold_d $bit] \
    [expr {(($select & [table_of [lindex $held_q $bit]]) | (~$select & [table_of $source])) & $::mask}] \
    "done_sync ? fail_held\[$bit\] : [lindex $wrappers $bit]/bist_fail"
}

# check the ID bits against access_addr
set address_regs {}
for {set bit 0} {$bit < 14} {incr bit} {
  set found {}
  foreach kind {access held} {
    if {[dict exists $cells "u_reg_port/${kind}_addr\[$bit\]"]} {
      lappend found [pin_net [register "u_reg_port/${kind}_addr\[$bit\]"] Q]
    }
  }
  if {[llength $found] != 1} {
    stop "[llength $found] access address registers for bit $bit"
  }
  lappend address_regs [lindex $found 0]
}
use_variables [concat $address_regs [list $read_data]]
set zero $::mask
foreach net $address_regs {
  set zero [expr {$zero & ~[table_of $net]}]
}
expect $address_any [expr {$::mask & ~$zero}] "access_addr != 0"
expect [$hold_d2 getNet] [expr {([table_of $read_data] | $zero) & $::mask}] "read data bit 2 | (access_addr == 0)"

# keep every net within the fanout limit
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [net_loads $net]] > $max_fanout} {
    stop "[$net getName] drives [llength [net_loads $net]] loads"
  }
}

# place each cell on the fill closest to the middle of its target cells
# Only the fill cells under the new cell are removed. A spot that the
# removed cells fill exactly wins over one up to 5 um closer. The registers
# go first, so that the cells after them aim at their new places.
set gap_cost [expr {5 * $dbu}]
set removed_fill {}
set spacers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend spacers $inst
  }
}
set gone [dict create]
foreach inst $added {
  set target_x 0
  set target_y 0
  set aims [dict get $targets [$inst getName]]
  foreach aim $aims {
    lassign [location $aim] x y
    incr target_x $x
    incr target_y $y
  }
  set target_x [expr {$target_x / [llength $aims]}]
  set target_y [expr {$target_y / [llength $aims]}]
  set width [[$inst getMaster] getWidth]
  set reach [expr {60 * $dbu}]
  set fill {}
  foreach spacer $spacers {
    if {[dict exists $gone $spacer]} continue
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
      dict set gone $spacer 1
      odb::dbInst_destroy $spacer
    }
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
say "[llength $removed_fill] fill cells removed under the new cells"

# legalize the new cells alone
set new_cells [dict create]
foreach inst $added {
  dict set new_cells [$inst getName] 1
}
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_cells [$inst getName]]} {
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
foreach line $removed {
  say "removed $line"
}
say "[llength $added] cells added, [llength $removed] removed, none resized, [llength $removed_fill] fill cells removed"
foreach leaf [concat [list $sync_clock] $fail_leaves] {
  set leaf_name [$leaf getName]
  if {[info exists reported($leaf_name)]} continue
  set reported($leaf_name) 1
  say "$leaf_name drives [llength [net_loads $leaf]] loads"
}

# reroute the nets whose pins changed
# Rerouting the long fail nets can leave antenna violations at their other
# pins, and the diodes that repair them are legalized by the detailed
# placer, which finds no free site among fill. The fill comes out for the
# reroute, as in the hold repair, and goes back after it.
set names [lsort [dict keys $touched]]
say "[llength $names] nets to reroute: [join $names { }]"
set diodes [diode_count]
remove_fillers
source flow/reroute.tcl
lassign [reroute_nets $names $::env(REPORT_DIR)/eco4] rounds violations
say "$rounds antenna repair rounds, [expr {$violations ? "antenna violations left" : "no antenna violation"}]"

# count the routing violations left
set report [open $::env(REPORT_DIR)/eco4_drc.rpt]
set drc [regexp -all -line {^\s*violation type} [read $report]]
close $report
say "$drc routing violations, [expr {[diode_count] - $diodes}] antenna diodes added"

# refill and write the database
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(OUTPUT)
say "[expr {[clock seconds] - $start}] s"

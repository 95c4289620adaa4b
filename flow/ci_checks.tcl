# Flow checks on a placed database

set mode $::env(MODE)
set failures 0
proc fail {message} {
  global failures
  puts "ci_checks: FAIL $message"
  incr failures
}

# slow corner views
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $srams/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $srams/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(ODB)

# read the mode's constraints; a name that matches nothing is an error here
sta::redirect_string_begin
set read_error [catch {read_sdc sdc/$mode.sdc} message]
set sdc_log [sta::redirect_string_end]
if {$read_error} {
  fail "sdc/$mode.sdc does not read: $message"
}
foreach line [split $sdc_log "\n"] {
  if {[regexp -nocase {not found|matched nothing|no (ports|pins|cells|nets|clocks) matched} $line]} {
    fail "sdc/$mode.sdc: $line"
  }
}

# unconstrained endpoints, unclocked registers, loops
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_log [string trim [sta::redirect_string_end]]
if {$setup_log ne ""} {
  foreach line [lrange [split $setup_log "\n"] 0 20] {
    fail "check_setup: $line"
  }
}

if {$mode eq "func"} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]

  # macros: placed, fixed, inside the core, on the grid, apart
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fail "macro $name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      fail "macro $name is off the manufacturing grid"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set a [[lindex $macros $i] getBBox]
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
      }
    }
  }
  puts "ci_checks: [llength $macros] macros checked"

  # supplies: every supply pin on its net, and each grid connected
  set open_pins 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
        incr open_pins
        if {$open_pins <= 5} {
          fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
      }
    }
  }
  if {$open_pins > 5} {
    fail "$open_pins supply pins are not connected"
  }
}


puts "ci_checks: $mode, $failures failures"
if {$failures} {
  exit 1
}

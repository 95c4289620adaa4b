# Clock insertion and skew

set max_insertion 3.0
set max_skew 0.6
set sram_offset {0.25 0.35}

proc say {text} {
  puts "clock_report: $text"
}

proc stop {text} {
  say "ERROR $text"
  exit 2
}

# check the environment
foreach name {ODB CORNER FLOW_HOME PDK_ROOT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set corner $::env(CORNER)
set corner_libs {slow slow_1p08V_125C fast fast_1p32V_m40C}
set sram_libs {slow slow_1p08V_125C fast fast_1p32V_m55C}
if {![dict exists $corner_libs $corner]} {
  stop "CORNER must be slow or fast, not '$corner'"
}
set odb [file normalize $::env(ODB)]
if {![file readable $odb]} {
  stop "cannot read $odb"
}
set spef ""
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  set spef [file normalize $::env(SPEF)]
  if {![file readable $spef]} {
    stop "cannot read $spef"
  }
}

# The constraints source their neighbours by relative paths.
cd [file dirname [file dirname [file normalize [info script]]]]

# read one corner only
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
say "$corner corner, [file tail $odb]"
read_liberty $platform/lib/sg13g2_stdcell_[dict get $corner_libs $corner].lib
read_db $odb
set macro_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend macro_masters [$master getName]
    }
  }
}
foreach master $macro_masters {
  set view $sram_dir/${master}_[dict get $sram_libs $corner].lib
  if {![file readable $view]} {
    stop "no $corner view for $master ($view)"
  }
  read_liberty $view
}

# Constraints and parasitics, with the flow's wire model. The clocks are
# propagated and timed first, so that the estimate gives the clock nets the
# clock wire model.
read_sdc sdc/func.sdc
if {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne ""} {
  say "wire model from [file tail $::env(LAYER_PARASITICS_FILE)]"
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $platform/setRC.tcl
}
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max
if {$spef ne ""} {
  say "parasitics from [file tail $spef]"
  read_spef $spef
} else {
  say "parasitics estimated from placement"
  estimate_parasitics -placement
}
sta::worst_slack_cmd max

# sort the clock pins into flops and SRAMs
set flop_pins {}
set sram_pins {}
foreach pin [sta::all_registers -clock_pins] {
  if {[get_property [$pin instance] ref_name] ni $macro_masters} {
    lappend flop_pins $pin
  }
}
foreach master $macro_masters {
  foreach inst [get_cells -hierarchical -quiet -filter "ref_name == $master"] {
    lappend sram_pins {*}[get_pins -of_objects $inst -filter is_clock]
  }
}
say "[llength $flop_pins] flop and [llength $sram_pins] SRAM clock pins"

# Each pin is measured by the late arrival of the rising edge, with the
# derate of the constraints, so the skew is taken between late arrivals.
proc arrivals {pins} {
  set found {}
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} continue
      set time [expr {1e9 * ([$path arrival] - [[sta::find_clock $clock] time rise])}]
      if {![dict exists $found $clock $pin] || $time > [dict get $found $clock $pin]} {
        dict set found $clock $pin $time
      }
    }
    $paths finish
  }
  return $found
}

proc summary {times} {
  set values [lsort -real [dict values $times]]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [lindex $values 0] $mean [lindex $values end]]
}

proc extreme_pin {times which} {
  set order [lsort -real -stride 2 -index 1 $times]
  set pin [lindex $order [expr {$which eq "first" ? 0 : "end-1"}]]
  return [get_full_name $pin]
}

set flop_times [arrivals $flop_pins]
set sram_times [arrivals $sram_pins]
set failures {}

# judge each clock
foreach clock {clk reg_clk} {
  if {![dict exists $flop_times $clock]} {
    say "$clock reaches no flop"
    lappend failures "$clock: no flop clock pins"
    continue
  }
  set flops [dict get $flop_times $clock]
  set srams [expr {[dict exists $sram_times $clock] ? [dict get $sram_times $clock] : {}}]
  set every [dict merge $flops $srams]

  lassign [summary $flops] low mean high
  set flop_mean $mean
  say [format "%s flops, %d pins: insertion min %.3f, mean %.3f, max %.3f ns, spread %.3f ns" \
    $clock [dict size $flops] $low $mean $high [expr {$high - $low}]]
  if {[dict size $srams]} {
    lassign [summary $srams] low mean high
    say [format "%s SRAMs, %d pins: insertion min %.3f, mean %.3f, max %.3f ns" \
      $clock [dict size $srams] $low $mean $high]
  } else {
    say "$clock SRAMs: none"
  }
  lassign [summary $every] low mean high
  set skew [expr {$high - $low}]
  say [format "%s every clock pin, %d pins: insertion min %.3f, mean %.3f, max %.3f ns, skew %.3f ns" \
    $clock [dict size $every] $low $mean $high $skew]
  say "$clock earliest [extreme_pin $every first], latest [extreme_pin $every last]"

  # The insertion limit balances the core clock with the chip's other
  # blocks. The register port's root is delayed on purpose to meet the core
  # root in the test modes, so only its skew is judged.
  if {$clock eq "clk" && $high > $max_insertion} {
    lappend failures [format "%s insertion %.3f ns over %.1f ns" $clock $high $max_insertion]
  }
  if {$skew > $max_skew} {
    lappend failures [format "%s skew %.3f ns over %.1f ns" $clock $skew $max_skew]
  }

  # The SRAM window comes from the read path at the slow corner. At the fast
  # corner every delay shrinks, so the offset is printed but not judged.
  if {$clock ne "clk"} continue
  if {![dict size $srams]} {
    lappend failures "clk: no SRAM clock pins"
    continue
  }
  lassign [summary $srams] low mean high
  set early [expr {$flop_mean - $high}]
  set late [expr {$flop_mean - $low}]
  lassign $sram_offset least most
  say [format "clk SRAM offset ahead of the flop mean: %.3f to %.3f ns (window %.2f to %.2f ns at the slow corner)" \
    $early $late $least $most]
  if {$corner eq "slow" && ($early < $least || $late > $most)} {
    lappend failures [format "clk SRAM offset %.3f to %.3f ns outside %.2f to %.2f ns" $early $late $least $most]
  }
}

# verdict
if {[llength $sram_pins] && ![dict exists $sram_times clk]} {
  lappend failures "clk reaches none of the SRAM clock pins"
}
foreach failure $failures {
  say "FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
say "PASS"
exit 0

# Parasitic extraction of a routed database

# A session of its own: extraction drops the router's patch wires from the
# database it runs on, and the detailed router then stops on them.
read_db $::env(INPUT)

# take the cut resistances from the technology LEF, as sign-off does
# The flow's set_layer_rc may have changed the database's values.
set tech [ord::get_db_tech]
set lef [open $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef]
set layer ""
set cut 0
set cuts 0
foreach line [split [read $lef] "\n"] {
  regsub {#.*} $line "" line
  if {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
    set layer $name
    set cut 0
  } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
    set cut 1
  } elseif {$cut && [regexp {^\s*RESISTANCE\s+([\d.eE+-]+)\s*;} $line -> ohms]} {
    [$tech findLayer $layer] setResistance $ohms
    puts "extract: $layer $ohms ohm a cut"
    set cut 0
    incr cuts
  }
}
close $lef
if {$cuts < 6} {
  error "extract: found $cuts cut resistances in the technology LEF"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
set raw $::env(OUTPUT_PREFIX)_raw.spef
write_spef $raw

# scale the capacitance to max RC at the slow corner and min RC at the fast one
# These are the kit's rule spreads, about 11% from nominal, that sign-off applies.
set handle [open $raw]
set text [read $handle]
close $handle
file delete $raw
foreach {corner unit} {slow 1.12 typ 1 fast 0.88} {
  set count [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $unit PF" scaled]
  if {$count != 1} {
    error "extract: no capacitance unit line in $raw"
  }
  set handle [open $::env(OUTPUT_PREFIX)_$corner.spef w]
  puts -nonewline $handle $scaled
  close $handle
  puts "extract: wrote $::env(OUTPUT_PREFIX)_$corner.spef (C_UNIT $unit PF)"
}

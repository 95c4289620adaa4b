# Hand-off views

# One session for each view and corner: with several corners loaded, a
# timing model takes the slow corner's clock-to-output at the fast one too.
set view $::env(VIEW)
set corner $::env(CORNER)
set out $::env(OUT)

source flow/corner_libs.tcl
read_corner_libs $corner
read_db $::env(ODB)

switch $view {
  lef {
    # abstract with every layer up to the grid's shown as obstruction
    write_abstract_lef -bloat_occupied_layers $out
  }
  lib {
    # timing model from the extracted netlist in functional mode
    read_spef $::env(SPEF)
    set ::clock_tree_built 1
    set ::timing_model 1
    source sdc/func.sdc
    set_propagated_clock [all_clocks]
    write_timing_model -library_name butare_ps_$corner -cell_name butare_ps $out
  }
  sdc {
    # constraints of one mode with the port budgets resolved against the tree
    read_spef $::env(SPEF)
    set ::clock_tree_built 1
    source sdc/$::env(MODE).sdc
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $out
  }
  default {
    error "write_views: unknown view $view"
  }
}
puts "write_views: wrote $out"

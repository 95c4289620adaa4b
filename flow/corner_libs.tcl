# Liberty views of one corner: the standard cells and both SRAMs
#
# read_corner_libs CORNER ?SCENE? reads the views of slow, typ or fast; with
# SCENE they go to that corner of a session of several (define_corners).
# The kit has no fast SRAM view at -40 C, so the fast corner takes the one
# at -55 C.
proc read_corner_libs {corner {scene ""}} {
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
  set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
  set cell_lib [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C} $corner]
  set sram_lib [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C} $corner]
  set files [list $platform/lib/sg13g2_stdcell_$cell_lib.lib \
    $srams/RM_IHPSG13_2P_512x32_c2_bm_bist_$sram_lib.lib \
    $srams/RM_IHPSG13_1P_512x32_c2_bm_bist_$sram_lib.lib]
  foreach file $files {
    if {$scene eq ""} {
      read_liberty $file
    } else {
      read_liberty -corner $scene $file
    }
  }
}

# Butare-PS power grid

# supply connections, SRAM rails included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# geometry
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / double($dbu)}]
set core_x [expr {[$core xMin] / double($dbu)}]

# The chip taps each rail from TopMetal2 at 1/6, 1/2 and 5/6 of the die width,
# on the north and south edges. A pair of wide TopMetal1 straps runs under each
# tap, and the regular straps sit midway between taps so they never collide.
proc on_grid {value {step 0.005}} {
  format %.3f [expr {round($value / $step) * $step}]
}
set tap_pitch [on_grid [expr {$die_width / 3.0}]]
set tap_center [expr {$die_width / 6.0}]
set tap_width 5.0
set tap_spacing 4.0
set tap_offset [on_grid [expr {$tap_center - $tap_spacing / 2.0 - $tap_width - $core_x}]]

# Wide straps, because TopMetal1 carries the current from only three taps a
# rail on each edge to the middle of the core. At 2.2 um the workload's drop
# on VSS was 1.83% (run R1).
set strap_width 10.0
set strap_count [expr {max(1, round($tap_pitch / 76.0))}]
set strap_pitch [on_grid [expr {$tap_pitch / $strap_count}] 0.01]
set strap_spacing [on_grid [expr {$strap_pitch / 2.0 - $strap_width}]]
set strap_offset [on_grid [expr {fmod($tap_center - $strap_width / 2.0 - $strap_pitch / 4.0 - $core_x + $strap_pitch, $strap_pitch)}]]

# core grid
# Metal5 straps stay over the SRAMs: in the core grid they stop pdngen's via
# stacks from Metal1 to TopMetal1, and the rows are fed from TopMetal1 alone.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {Metal5 TopMetal1} -widths {5.0 5.0} -spacings {2.0 2.0} -core_offsets {4.5 4.5}
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
  -spacing $strap_spacing -offset $strap_offset -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $tap_width -pitch $tap_pitch \
  -spacing $tap_spacing -offset $tap_offset -extend_to_boundary
# Keep the via stacks under the wide straps narrow, since each stack blocks
# Metal2 to Metal5 on every row it feeds.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM grid: Metal5 straps across each macro reach its upright Metal4 rails
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} \
  -voltage_domains CORE -grid_over_boundary -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer Metal5 -width 1.8 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

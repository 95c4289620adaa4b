S1: first synthesis and the filter length
=========================================

The whole RTL at FILTER_CHIPS = 64 was synthesized with Yosys
(``read_slang``, ``synth``) and mapped to the slow library
(``sg13g2_stdcell_slow_1p08V_125C``), with the SRAMs as black boxes, at
commit 9f1812e. Each unit was also synthesized alone for the count by
module.

.. list-table::
   :header-rows: 1

   * - module
     - cells (unit alone, generic)
     - flops
   * - sample_window
     - 2,228
     - 2,126
   * - code_unit
     - 5,556
     - 3,074
   * - matched_filter (each of two)
     - 7,569
     - 354
   * - coherent_acc
     - 6,302
     - 945
   * - delay_profile
     - 1,083
     - 223
   * - peak_detector
     - 5,618
     - 1,118
   * - reg_port
     - 173
     - 118
   * - reg_file
     - 3,025
     - 733
   * - mbist
     - 130
     - 27
   * - tdr
     - 41
     - 21
   * - test_ctrl
     - 24
     - 8

The flat mapped netlist has 33,765 cells (12 SRAMs, 123 clock gates, 5 muxes
and 9,020 flip-flops among them) and 716,444 um2 of standard cells, 62% of
it in flops.

FILTER_CHIPS = 64 is kept, because 33,765 is nearest the planned 33,000. At
32 the filters map to 3,535 cells instead of 6,987 each, the window to 1,204
instead of 2,228 and the code unit to 4,247 instead of 5,556, which gives
about 24,500 cells. No logic was added or removed for the size.

The flow's own synthesis (ORFS, ``ABC_AREA``, run P1) gives 36,933 cells
and 728,389 um2 without its 9,073 buffers. That figure differs from the
standalone run because ORFS maps with its own script.

Two standalone runs spent 14 and 27 minutes in ABC on the whole top, where a
later run of the flow took under two minutes. The cause was not found.

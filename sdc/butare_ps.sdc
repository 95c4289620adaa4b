# Butare-PS constraints shared by all modes

source /opt/signoff/sdc.tcl

set functional [expr {$mode in {func bist}}]

# clocks
create_clock -name tck -period 20.0 [get_ports tdr_tck]
set_clock_uncertainty -setup 0.6 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [get_clocks tck]

if {!$functional} {
  create_clock -name scan_clk -period 20.0 [get_ports scan_clk]
  set_clock_uncertainty -setup 0.6 [get_clocks scan_clk]
  set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]
}

if {$functional} {
  create_clock -name clk -period 8.68 [get_ports clk]
  set_clock_uncertainty -setup 0.26 [get_clocks clk]
  set_clock_uncertainty -hold 0.05 [get_clocks clk]

  create_clock -name reg_clk -period 20.0 [get_ports reg_clk]
  set_clock_uncertainty -setup 0.6 [get_clocks reg_clk]
  set_clock_uncertainty -hold 0.05 [get_clocks reg_clk]
}

# mode
set tdr_test_mode [get_pins -of_objects [get_nets test_mode] -filter "direction == output"]
set tdr_bist_run [get_pins -of_objects [get_nets bist_run] -filter "direction == output"]

# test_mode selects the clock roots and reset bypasses; it is static in each mode
set_case_analysis [expr {$functional ? 0 : 1}] $tdr_test_mode

# bist_run starts memory BIST; it is static in each mode
set_case_analysis [expr {$mode eq "bist" ? 1 : 0}] $tdr_bist_run

# scan_en is held by the tester for the whole of each mode
# In shift the enable is held at the scan flops' and clock gates' SCE pins,
# not at the port. The timer models the clock gate as CLK and GATE and does
# not read SCE, so scan_en at 1 on the port would stop every gated clock and
# leave the chains untimed. Each gated clock is then timed on every scan
# edge, which is as strict as the stagger that clocks a group every fourth.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_pins -hierarchical */SCE]
} else {
  set_case_analysis 0 [get_ports scan_en]
}

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# drivers and loads
# A timing model is written without the driving cell, which would otherwise
# count into every arc of the model.
if {![info exists ::timing_model]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]
set_load 0.040 [get_ports rpt_*]

# test data register, in every mode
set tck_io [at_mean_arrival tck]
set tdr_inputs [get_ports {tdr_trst_n tdr_sel tdr_capture tdr_shift tdr_update tdr_tdi}]
set_input_delay {*}$tck_io -max 8.0 $tdr_inputs
set_input_delay {*}$tck_io -min 0.0 $tdr_inputs
set_output_delay {*}$tck_io -max 8.0 [get_ports tdr_tdo]
set_output_delay {*}$tck_io -min 0.0 [get_ports tdr_tdo]

if {$functional} {
  # samples and finger reports
  set core_io [at_mean_arrival clk]
  set_input_delay {*}$core_io -max 3.5 [get_ports smp_*]
  set_input_delay {*}$core_io -min 0.0 [get_ports smp_*]
  set_input_delay {*}$core_io -max 4.3 [get_ports rpt_ready]
  set_input_delay {*}$core_io -min 0.0 [get_ports rpt_ready]
  set_output_delay {*}$core_io -max 4.3 [get_ports {rpt_valid rpt_data*}]
  set_output_delay {*}$core_io -min 0.0 [get_ports {rpt_valid rpt_data*}]

  # register port
  set port_io [at_mean_arrival reg_clk]
  set reg_inputs [get_ports {reg_rst_n reg_req reg_we reg_addr* reg_wdata*}]
  set_input_delay {*}$port_io -max 9.0 $reg_inputs
  set_input_delay {*}$port_io -min 0.0 $reg_inputs
  set_output_delay {*}$port_io -max 9.0 [get_ports {reg_ack reg_rdata*}]
  set_output_delay {*}$port_io -min 0.0 [get_ports {reg_ack reg_rdata*}]

  # rst_n is asynchronous and released through a synchronizer in each domain;
  # bound its recovery paths instead of giving it a budget
  set_max_delay 8.68 -ignore_clock_latency -from [get_ports rst_n]
  set_false_path -hold -from [get_ports rst_n]

  # The register port crosses between clk and reg_clk through two-flop
  # synchronizers, with data held stable while the request is up. Bound the
  # crossing so the held data settles within one clk period.
  set_max_delay 8.68 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
  set_max_delay 8.68 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
  # hold has no meaning across the asynchronous clk and reg_clk
  set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
  set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

  # BIST done reaches tck through a synchronizer and the fail bits are static
  # by the time done is seen, so bound the clk to tck crossing to one clk period
  set_max_delay 8.68 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
  # hold has no meaning across the asynchronous clk and tck
  set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

  # Nothing from tck reaches clk to be bounded: test_mode and bist_run, the
  # only outputs of the test data register, are held by case analysis.

  # scan_clk reaches only the clock mux inputs that test_mode deselects, so
  # no path starts from it here. It is still a tester pin, so it takes the
  # tester's tck budget like the test data register inputs.
  set_input_delay {*}$tck_io -max 8.0 [get_ports scan_clk]
  set_input_delay {*}$tck_io -min 0.0 [get_ports scan_clk]

  # scan_in and scan_out carry chain data only in the test modes. Here the
  # chain ends are idle tester pins: the inputs take half the clk period,
  # and the output is bounded to one clk period instead of a budget against
  # clk. The zero minimum keeps hold on the chain heads, so the flow repairs
  # them as shift will need.
  set_input_delay {*}$core_io -max 4.0 [get_ports scan_in*]
  set_input_delay {*}$core_io -min 0.0 [get_ports scan_in*]
  set_output_delay {*}$core_io 0.0 [get_ports scan_out*]
  set_max_delay 8.68 -ignore_clock_latency -to [get_ports scan_out*]
} else {
  # every other port is applied and observed on the scan clock
  set scan_io [at_mean_arrival scan_clk]
  set test_inputs [get_ports {clk rst_n smp_* rpt_ready reg_clk reg_rst_n reg_req reg_we reg_addr* reg_wdata* scan_en scan_in*}]
  set test_outputs [get_ports {rpt_valid rpt_data* reg_ack reg_rdata* scan_out*}]
  set_input_delay {*}$scan_io -max 8.0 $test_inputs
  set_input_delay {*}$scan_io -min 0.0 $test_inputs
  set_output_delay {*}$scan_io -max 8.0 $test_outputs
  set_output_delay {*}$scan_io -min 0.0 $test_outputs

  # BIST done and fail bits cross from the scanned registers to tck as in the
  # functional modes; bound the crossing the same way
  set_max_delay 8.68 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks tck]
  # hold has no meaning across the asynchronous scan_clk and tck
  set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks tck]
}

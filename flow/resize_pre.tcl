# Free scan_en and test_mode before resizing

# buffer_ports and repair_design leave a net alone while case analysis holds
# it, so scan_en reached all 9,000 scan flops from the port unbuffered (58 pF,
# 270 ns of slew). Free it here so that repair_design builds its tree. The
# slew also reached functional paths through the clock gates' enables.
unset_case_analysis [get_ports scan_en]

# test_mode reaches the clock muxes, the reset bypasses and the SRAM wrappers
# across the die from one flop, so its tree needs repair too
unset_case_analysis [get_pins -of_objects [get_nets test_mode] -filter "direction == output"]

# Free scan_en before resizing

# buffer_ports and repair_design leave a net alone while case analysis holds
# it, so scan_en reached all 9,000 scan flops from the port unbuffered (58 pF,
# 270 ns of slew). Free it here so that repair_design builds its tree. The
# slew also reached functional paths through the clock gates' enables.
unset_case_analysis [get_ports scan_en]

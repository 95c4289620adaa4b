# Wire parasitics for estimates

source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# Clock nets route on Metal4 and Metal5 (flow/fastroute.tcl), so estimate
# them with those layers and not the platform's average clock wire, which
# is about four times as resistive.
set_wire_rc -clock -layers {Metal4 Metal5}

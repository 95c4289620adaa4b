# Butare-PS scan shift mode

set mode shift
source sdc/butare_ps.sdc

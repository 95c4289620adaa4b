# Butare-PS scan capture mode

set mode capture
source sdc/butare_ps.sdc

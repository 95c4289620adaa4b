# Butare-PS functional mode

set mode func
source sdc/butare_ps.sdc

# Butare-PS memory BIST mode

set mode bist
source sdc/butare_ps.sdc

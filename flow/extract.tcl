# Parasitic extraction of a routed database

# A session of its own: extraction drops the router's patch wires from the
# database it runs on, and the detailed router then stops on them.
read_db $::env(INPUT)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
write_spef $::env(OUTPUT)
puts "extract: wrote $::env(OUTPUT)"

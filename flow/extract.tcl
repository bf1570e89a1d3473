source flow/corners.tcl

# extraction rewrites the router's patches, so it runs in a session of its own that
# writes only the SPEF
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OUTPUT)

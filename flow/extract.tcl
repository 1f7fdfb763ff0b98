# Extraction of a routed database in a session of its own (extraction drops
# the router's patches from the database, so this session writes none).
# CHECKPOINT names the database and SPEF_OUT the parasitics file.
source [file dirname [info script]]/platform.tcl
read_db $::env(CHECKPOINT)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF_OUT)

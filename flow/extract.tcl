# PARASITICS OF A ROUTED DATABASE
# A session of its own, which writes no database: extraction drops the
# router's patches from the database that it reads.
source flow/settings.tcl
source flow/route_settings.tcl
source flow/common.tcl
read_db [stage_env IN]
setup_design
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef [stage_env SPEF]

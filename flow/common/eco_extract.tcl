# Parasitics of the routed database for the timing ECO

read_db $::env(ECO_DATABASE)
source flow/common/net_names.tcl
rename_nets_like_instances [ord::get_db_block]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)

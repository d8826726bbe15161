# Parasitics of one level's final database at one corner, for the hand-off

read_db $::env(HANDOFF_DATABASE)

# The kit has one set of extraction rules, so every corner reads model 0 of the same file.
define_process_corner -ext_model_index 0 $::env(HANDOFF_CORNER)
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
write_spef $::env(HANDOFF_SPEF)

# Parasitics of the routed block with the platform's extraction rules
read_db $::env(VIEWS_DATABASE)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEWS_RULES)
write_spef $::env(VIEWS_DIR)/waterton_dtm.spef

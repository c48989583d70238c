# One mode's constraints, flattened on the routed block
foreach library $::env(VIEWS_LIBS) {
  read_liberty $library
}
read_db $::env(VIEWS_DATABASE)
read_spef $::env(VIEWS_DIR)/waterton_dtm.spef

set ::clock_tree_built 1
read_sdc constraints/$::env(VIEWS_MODE).sdc
set constraints $::env(VIEWS_DIR)/waterton_dtm_$::env(VIEWS_MODE).sdc
write_sdc -no_timestamp $constraints
exec sed -i "1i # waterton_dtm in $::env(VIEWS_MODE) mode, constraints/$::env(VIEWS_MODE).sdc flattened on $::env(VIEWS_DATABASE)" $constraints

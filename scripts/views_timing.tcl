# Liberty model of the routed block at one corner
foreach library $::env(VIEWS_LIBS) {
  read_liberty $library
}
read_db $::env(VIEWS_DATABASE)
read_spef $::env(VIEWS_DIR)/waterton_dtm.spef

set ::clock_tree_built 1
read_sdc constraints/views.sdc

set liberty $::env(VIEWS_DIR)/$::env(VIEWS_LIBRARY).lib
write_timing_model -library_name $::env(VIEWS_LIBRARY) -cell_name waterton_dtm $liberty
exec sed -i "s|^  comment  *: \"\";|  comment : \"written by OpenROAD write_timing_model from $::env(VIEWS_DATABASE)\";|" $liberty

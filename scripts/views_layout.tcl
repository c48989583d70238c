# LEF abstract and netlist of the routed block
read_db $::env(VIEWS_DATABASE)

set abstract $::env(VIEWS_DIR)/waterton_dtm.lef
write_abstract_lef -bloat_occupied_layers $abstract
exec sed -i "1i # waterton_dtm abstract, written by OpenROAD write_abstract_lef from $::env(VIEWS_DATABASE)" $abstract

# Taps, fill and decap have no signal pin and stay out of the netlist.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}

set netlist $::env(VIEWS_DIR)/waterton_dtm.v
write_verilog -remove_cells $physical $netlist
exec sed -i "1i // waterton_dtm netlist, written by OpenROAD write_verilog from $::env(VIEWS_DATABASE)" $netlist

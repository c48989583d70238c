# Net names apart from instance names, ahead of the final netlist

# Verilog keeps nets and instances in one name space. insert_buffer numbered
# the crossing leaves' nets and buffers from one counter, so run 019 held nets
# named like buffers (crossing_leaf19637), and Icarus and Yosys refused the
# netlist.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  if {![$net rename ${name}_net]} {
    utl::error FLW 930 "net $name could not be renamed"
  }
  incr renamed
}
puts "final_names: $renamed nets renamed apart from instances"

# Six extra buffers ahead of the clock pin of one write pointer capture register, written to a copy

set ::clock_skew_procs_only 1
source scripts/clock_skew.tcl
read_db $::env(DATABASE)
clock_skew::read_corner SS

set late ""
foreach pin [all_registers -clock_pins] {
  if {[string match {g_wl\[0\].u_blink_fifo.wr_ptr_seen\[0\]*} [get_full_name $pin]]} {
    set late $pin
  }
}
if {$late eq ""} {
  error "no clock pin of g_wl\[0\].u_blink_fifo.wr_ptr_seen\[0\] in $::env(DATABASE)"
}

# The routed database is full of filler cells, and with them in place the
# six buffers found no room (DPL-0036 on run 019's database).
remove_fillers
# Every other placed cell stays where it is, so that only the new buffers
# move: on run 035's database the legalization also moved neighbours, whose
# wires then started at no pin, and the extracted SPEF had nets with an
# empty connection section, which the timer refused.
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
foreach stage {1 2 3 4 5 6} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list $late] -buffer_name late_clock -net_name late_clock
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
puts "late_flop: six buffers ahead of [get_full_name $late]"
write_db $::env(OUTPUT)

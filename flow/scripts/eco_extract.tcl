# Post-route ECO: extraction in a session of its own, which writes no database
#
# extract_parasitics drops the router's patches from the wires in memory
# (sign-off notes it on a database written after it). A repair session that
# extracted and then wrote its database handed the detailed router a block
# whose every net had lost its patches: the router's first pass on it found
# 1.7 to 2.7 million violations (run 021's ECO trials). So the repair session
# reads this session's SPEF and extracts nothing, and on its database the
# router's first pass found 1,486 violations (a trial on run 021's database).
set ::env(ECO_DATABASE) $::env(ECO_INPUT)
set ::env(ECO_PARASITICS) ""
source [file join [file dirname [info script]] eco_common.tcl]

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
puts "eco: parasitics of $::env(ECO_INPUT) written"

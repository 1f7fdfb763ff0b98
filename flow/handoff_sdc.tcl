# Constraints of one mode, written out flat from the final database

set checkpoint $::env(OUT)/6_final.odb
source [file dirname [info script]]/load.tcl

# The port budgets count from the register nearest the mean clock arrival,
# so the tree's arrivals come from the extracted wires, as in sign-off, and
# the constraints are read again once they are in.
foreach corner $corners {
  read_spef -corner $corner $out/6_final_$corner.spef
}
source [file dirname [info script]]/tree_built.tcl

# write_sdc gives no units, and the kit's libraries are in ps and fF
set sdc_file $::env(HANDOFF_SDC)
write_sdc -no_timestamp -digits 4 $sdc_file.body
set body [open $sdc_file.body]
set text [read $body]
close $body
file delete $sdc_file.body
set sdc [open $sdc_file w]
puts $sdc "set_units -time ps -capacitance fF"
puts -nonewline $sdc $text
close $sdc

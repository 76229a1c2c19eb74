# Final report preparation

# The platform gives M8 and M9 no resistance, which stops the drop
# analysis (PSM-0021). Take the values of the platform's extraction rules.
set_layer_rc -layer M8 -resistance 8.45e-3
set_layer_rc -layer M9 -resistance 8.89e-3

# Apply the clock skew ECO's swaps (flow/clock_eco.tcl) before the final
# database is written. Each line names a cell, its new master and the one
# it had, which must still be the cell's master.
proc clock_eco_swap {name new old} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $old} {
        utl::error FLW 869 "clock ECO: cell $name is not a $old"
    }
    set master [[ord::get_db] findMaster $new]
    if {$master eq "NULL"} {
        utl::error FLW 870 "clock ECO: no master $new"
    }
    $inst swapMaster $master
}
set clock_eco_count 0
set clock_eco_file [open $::env(CLOCK_ECO_SWAPS)]
foreach line [split [read $clock_eco_file] "\n"] {
    if {[string match clock_eco_swap* $line]} {
        eval $line
        incr clock_eco_count
    }
}
close $clock_eco_file
utl::info FLW 871 "clock ECO: $clock_eco_count swaps applied from $::env(CLOCK_ECO_SWAPS)"

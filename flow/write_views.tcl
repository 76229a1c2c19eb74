# Bellbird-DWC timing views

# Load one corner. With several corners in one session, the fast model
# takes the slow corner's clock-to-output.
set corner $::env(CORNER)
puts "write_views: corner $corner, database $::env(ROUTED_ODB)"
foreach library $::env(LIB_FILES) {
    read_liberty $library
}
read_db $::env(ROUTED_ODB)
read_spef $::env(ROUTED_SPEF)
read_sdc $::env(VIEWS_SDC)

# Write OpenSTA's model, whose setup, hold and clock tree arcs are kept.
# Its clock-to-output arcs hold the latest arrival alone, for hold too, and
# leave the output wire's capacitance on the pin, so those arcs are written
# again below from the block's own timing.
write_timing_model -library_name bellbird_dwc_$corner $::env(VIEW_BASE)
puts "write_views: wrote $::env(VIEW_BASE)"

# Read the model's load axis
set file [open $::env(VIEW_BASE)]
set text [read $file]
close $file
if {![regexp {variable_1\s*:\s*total_output_net_capacitance;\s*index_1\s*\(\s*"([^"]+)"} $text -> axis]} {
    puts "write_views: no output load axis in $::env(VIEW_BASE)"
    exit 1
}
set loads [lmap value [split $axis ,] {string trim $value}]

# End the axis midway along its last step. Every output is driven by one
# buffer, a BUFx2 or a larger one that repair chose, whose tables reach
# 92.16 fF in total or further. A quarter of BUFx2's reach is left for an
# output's own wire, so the model stops at 69.12 fF and gives each output
# pin that load as its max_capacitance.
set outputs [all_outputs]
foreach port $outputs {
    set name [get_full_name $port]
    set drivers {}
    foreach iterm [[[[ord::get_db_block] findBTerm $name] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [[[$iterm getInst] getMaster] getName]
        }
    }
    if {[llength $drivers] != 1 || ![regexp {^BUFx([2-9]|[1-9][0-9])f?_ASAP7_75t_(L|R|SL)$} $drivers]} {
        puts "write_views: $name is driven by '$drivers', not by one buffer of BUFx2's reach or more"
        exit 1
    }
}
set loads [lreplace $loads end end [format %.5f [expr {([lindex $loads end-1] + [lindex $loads end]) / 2.0}]]]

# Constrain each output on its launching clock. With a zero output delay,
# the latest arrival is the period less the setup slack, and the earliest
# is the hold slack.
set_output_delay 0 -clock clk $outputs
set launch {}
foreach port $outputs {
    set name [get_full_name $port]
    set clocks {}
    foreach clock {clk reg_clk} {
        if {[llength [find_timing_paths -from [get_clocks $clock] -to $port -path_delay max]]} {
            lappend clocks $clock
        }
    }
    if {[llength $clocks] != 1} {
        puts "write_views: $name is launched by [llength $clocks] clocks ($clocks), not one"
        exit 1
    }
    dict set launch $name [lindex $clocks 0]
    set_output_delay 0 -clock [lindex $clocks 0] $port
}
set file [open $::env(VIEW_TABLE) w]
puts $file "# Written by flow/write_views.tcl: clock-to-output arrivals and slews in ps at corner $corner"
puts $file "# port\tdelay\ttransition\tload_ff\tarrival_ps\tslew_ps"
# Measure arrival and slew at every load of the axis
# Read the parasitics again after each change of the load. OpenSTA left a
# net's delay at the old load, or dropped its wire, when the load changed
# after the parasitics were read.
foreach load $loads {
    set_load $load $outputs
    read_spef $::env(ROUTED_SPEF)
    foreach port $outputs {
        set name [get_full_name $port]
        set clock [get_clocks [dict get $launch $name]]
        set period [get_property $clock period]
        foreach delay {max min} {
            foreach rf {rise fall} {
                set ends [find_timing_paths -from $clock -${rf}_to $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
                if {[llength $ends] != 1} {
                    puts "write_views: [llength $ends] paths to $name $rf $delay"
                    exit 1
                }
                set slack [get_property [lindex $ends 0] slack]
                set arrival [expr {$delay eq "max" ? $period - $slack : $slack}]
                set slew [get_property $port slew_${delay}_${rf}]
                if {![string is double -strict $slack] || ![string is double -strict $slew]} {
                    puts "write_views: no slack or slew at $name $rf $delay"
                    exit 1
                }
                puts $file [format "%s\t%s\t%s\t%s\t%.5f\t%.5f" $name $delay $rf $load $arrival $slew]
            }
        }
    }
}
close $file
puts "write_views: wrote [llength $outputs] outputs at [llength $loads] loads to $::env(VIEW_TABLE)"

# Write the max and the min view
if {[catch {exec python3 [file join [file dirname [info script]] liberty_views.py] \
        $::env(VIEW_BASE) $::env(VIEW_TABLE) $corner $::env(VIEW_LIB) $::env(VIEW_MIN_LIB)} message]} {
    puts "write_views: liberty_views.py failed: $message"
    exit 1
}
puts $message

# Write the LEF abstract
if {[info exists ::env(LEF_OUT)] && $::env(LEF_OUT) ne ""} {
    write_abstract_lef -bloat_occupied_layers $::env(LEF_OUT)
    puts "write_views: wrote $::env(LEF_OUT)"
}

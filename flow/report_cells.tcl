# Cell count and clock branch report

# Load the routed block at one corner
set corner $::env(CORNER)
puts "report_cells: corner $corner, database $::env(ROUTED_ODB)"
foreach library $::env(LIB_FILES) {
    read_liberty $library
}
read_db $::env(ROUTED_ODB)
read_sdc $::env(MODE_SDC)
read_spef $::env(ROUTED_SPEF)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set report [open $::env(CELL_REPORT) w]

# Count standard cells by unit, with fill, taps and decaps apart
set units [dict create]
set kinds [dict create logic 0 hold_buffer 0 physical 0 macro 0]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[$inst isBlock]} {
        dict incr kinds macro
        continue
    }
    if {[regexp {^(FILLER|TAP|DECAP)} $name] || [regexp {^(FILLER|TAPCELL|DECAP)} $master]} {
        dict incr kinds physical
        continue
    }
    if {[regexp {^clk(buf|load)} $name]} {
        set unit clock_tree
    } elseif {[regexp {^(u_[a-z_]+)/} $name -> unit]} {
    } else {
        set unit top
    }
    dict incr units $unit
    if {[regexp {(^|/)hold[0-9]+$} $name]} {
        dict incr kinds hold_buffer
    } else {
        dict incr kinds logic
    }
}
set cells [expr {[dict get $kinds logic] + [dict get $kinds hold_buffer]}]
puts $report "standard cells\t$cells"
puts $report "hold buffers\t[dict get $kinds hold_buffer]"
puts $report "fill, tap and decap cells\t[dict get $kinds physical]"
puts $report "macros\t[dict get $kinds macro]"
foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $units] {
    puts $report "unit $unit\t$count"
}
puts "report_cells: $cells standard cells, [dict get $kinds hold_buffer] of them hold buffers"

# Follow each chain of hold buffers to the pins it feeds, and count the
# buffers by the unit or SRAM that those pins belong to
proc hold_destination {inst} {
    set seen 0
    while {$seen < 64} {
        incr seen
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL"} {
            return unconnected
        }
        set next ""
        set sinks {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            if {[regexp {(^|/)hold[0-9]+$} [$load getName]]} {
                set next $load
            } else {
                lappend sinks $iterm
            }
        }
        if {[llength $sinks]} {
            set iterm [lindex $sinks 0]
            set load [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[$load isBlock]} {
                return "SRAM pins"
            }
            if {![regexp {^(u_[a-z_]+)/} [$load getName] -> unit]} {
                set unit top
            }
            if {$pin eq "SI"} {
                return "scan inputs in $unit"
            }
            if {[regexp {^(SDF|DFF)} [[$load getMaster] getName]]} {
                return "data inputs in $unit"
            }
            return "logic in $unit"
        }
        if {$next eq ""} {
            return "no load"
        }
        set inst $next
    }
    return "chain over 64"
}
set destinations [dict create]
foreach inst [$block getInsts] {
    if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
        dict incr destinations [hold_destination $inst]
    }
}
foreach {destination count} [lsort -stride 2 -index 1 -integer -decreasing $destinations] {
    puts $report "hold buffers to $destination\t$count"
    puts "report_cells: $count hold buffers lead to $destination"
}

# Split the clk register pins into gated and ungated branches
proc behind_gate {pin} {
    set net [$pin getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return 0
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return 0
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return 1
        }
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            return 0
        }
        set net [$input getNet]
    }
    return 0
}

# Summarize the clock arrivals of each branch
set to_ps [expr {[sta::time_ui_sta 1.0] * 1e12}]
set branches [dict create gated {} ungated {}]
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    set name [get_full_name $pin]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
        puts "report_cells: $name is not in the database"
        exit 1
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
        puts "report_cells: no clock arrival at $name"
        exit 1
    }
    set branch [expr {[behind_gate $iterm] ? "gated" : "ungated"}]
    dict lappend branches $branch [expr {$arrival * $to_ps}]
}
foreach branch {ungated gated} {
    set arrivals [lsort -real [dict get $branches $branch]]
    if {[llength $arrivals] == 0} {
        puts "report_cells: no $branch register on clk"
        exit 1
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set line [format "clk %s\t%d registers, earliest %.1f ps, mean %.1f ps, latest %.1f ps" $branch \
        [llength $arrivals] [lindex $arrivals 0] $mean [lindex $arrivals end]]
    puts $report $line
    puts "report_cells: $line"
}
close $report

# Hold buffer classes

read_db $::env(HOLD_ODB)
set block [ord::get_db_block]
puts "hold_classes: reading $::env(HOLD_ODB)"

proc is_hold {inst} {
    return [regexp {(^|/)hold[0-9]+$} [$inst getName]]
}

proc unit_of {inst} {
    if {[regexp {^(u_[a-z_]+)/} [$inst getName] -> unit]} {
        return $unit
    }
    return top
}

# Find the pin that drives a run of hold buffers
proc hold_source {inst} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "" || ![is_hold [$driver getInst]]} {
            return $driver
        }
        set inst [$driver getInst]
    }
    return ""
}

# Collect the pins that a run of hold buffers feeds
proc hold_sinks {inst} {
    set sinks {}
    set front [list $inst]
    set seen 0
    while {[llength $front] && $seen < 256} {
        set next {}
        foreach buffer $front {
            incr seen
            set net [[$buffer findITerm Y] getNet]
            if {$net eq "NULL"} {
                continue
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                if {[is_hold [$iterm getInst]]} {
                    lappend next [$iterm getInst]
                } else {
                    lappend sinks $iterm
                }
            }
            foreach bterm [$net getBTerms] {
                lappend sinks $bterm
            }
        }
        set front $next
    }
    return $sinks
}

# Class each hold buffer by what its run connects. A scan hop runs from a
# flop's QN to the next flop's SI with no logic between. A run that feeds a
# scan input beside logic loads counts as scan, as in the cell report.
set classes [dict create]
set total 0
foreach inst [$block getInsts] {
    if {![is_hold $inst]} {
        continue
    }
    incr total
    set source [hold_source $inst]
    set sinks [hold_sinks $inst]
    set scan_inputs 0
    set macro 0
    set scan_out 0
    set first ""
    foreach sink $sinks {
        if {[string match *dbBTerm* $sink]} {
            if {[string match scan_out* [$sink getName]]} {
                incr scan_out
            }
            continue
        }
        set load [$sink getInst]
        if {$first eq ""} {
            set first $load
        }
        if {[$load isBlock]} {
            incr macro
        } elseif {[string match scan_out_buffer_* [$load getName]]} {
            incr scan_out
        } elseif {[[$sink getMTerm] getName] eq "SI"} {
            incr scan_inputs
        }
    }
    if {[llength $sinks] == 0} {
        set class "no load"
    } elseif {$macro} {
        set class "SRAM pin"
    } elseif {$scan_out} {
        set class "scan out"
    } elseif {$scan_inputs} {
        if {$source ne "" && [[$source getMTerm] getName] eq "QN"} {
            set class "scan hop"
        } else {
            set class "scan in"
        }
    } else {
        set class "logic in [unit_of $first]"
    }
    dict incr classes $class
}

# Print the counts, logic by unit
set logic 0
foreach class [dict keys $classes] {
    if {[string match "logic in *" $class]} {
        incr logic [dict get $classes $class]
    }
}
dict set classes logic $logic
foreach class {"scan hop" "scan in" "scan out" "SRAM pin" logic} {
    dict incr classes $class 0
    puts [format "hold_classes: %-28s %6d" $class [dict get $classes $class]]
}
foreach class [lsort [dict keys $classes]] {
    if {[string match "logic in *" $class] || $class eq "no load"} {
        puts [format "hold_classes: %-28s %6d" $class [dict get $classes $class]]
    }
}
puts [format "hold_classes: %-28s %6d" total $total]

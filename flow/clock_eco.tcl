# Clock skew ECO on the routed database
#
# The tree builder balances the gated branches of clk against the register
# tree only coarsely, and the estimates before routing rank the leaves
# differently from the extracted routing: on routed run 10 the MAC array's
# kernel delay registers arrived 224.3 ps at SS, about 45 ps before the
# placement estimate had them, and set a skew of 97.3 ps. This stage reads
# the routed wires' parasitics and slows each early leaf by a threshold
# voltage swap of its driver, from SLVT to LVT to RVT, which keeps the
# cell's footprint and pins, so no wire changes. A driver whose leaves
# stay early once it is at RVT passes the swap on to the driver above it.
# A swap that makes a leaf later than the latest sink at SS or FF, or that
# leaves a setup or hold miss, is taken back.
#
# The stage runs in the final report's session, ahead of its extraction,
# with the slow (WC) and fast (BC) corners loaded. Arrivals are read with
# the flow constraints' derates, so windows are scaled by the late derate.

namespace eval clock_eco {
    variable window 66.0
    variable derate 1.05
    variable rounds 12
}

# The next slower flavour of a buffer, or "" at the end of the ladder. The
# clock gates are left alone: ICGx1's RVT flavour is no slower than its
# LVT one at SS.
proc clock_eco::slower {name} {
    if {![string match BUF* $name]} {
        return ""
    }
    foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
        if {[string match *$from $name]} {
            set master [[ord::get_db] findMaster [string range $name 0 end-[string length $from]]$to]
            return [expr {$master eq "NULL" ? "" : $master}]
        }
    }
    return ""
}

# The driving instance of a net, or ""
proc clock_eco::driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# The clock input of a tree cell, or ""
proc clock_eco::clock_input {inst} {
    foreach pin {A CLK} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return ""
}

# Late rising clock arrival of a pin at a corner, in ps, or ""
proc clock_eco::arrival {pin corner} {
    set late ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop\)} [$path tag] -> path_corner] && $path_corner eq $corner} {
            set time [sta::time_sta_ui [$path arrival]]
            if {$late eq "" || $time > $late} {
                set late $time
            }
        }
    }
    $paths finish
    return $late
}

# The clk sinks: register clock pins and SRAM clock pins
proc clock_eco::sinks {} {
    set pins [all_registers -clock clk -clock_pins]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst isBlock]} {
            lappend pins [get_pins [$inst getName]/clk]
        }
    }
    return $pins
}

# Arrivals of every sink at both corners: a dict of driver name to a list
# of {wc bc} pairs, and the latest of each corner
proc clock_eco::measure {} {
    # The path iterator reads the arrivals as they stand, so bring the
    # timing up to date after the swaps first.
    worst
    set leaves [dict create]
    set latest {0.0 0.0}
    foreach pin [sinks] {
        set wc [arrival $pin WC]
        set bc [arrival $pin BC]
        if {$wc eq "" || $bc eq ""} {
            utl::error FLW 861 "clock sink [get_full_name $pin] has no clock arrival"
        }
        set driver [driver [[sta::sta_to_db_pin $pin] getNet]]
        dict lappend leaves [$driver getName] [list $wc $bc]
        set latest [list [expr {max([lindex $latest 0], $wc)}] [expr {max([lindex $latest 1], $bc)}]]
    }
    return [list $leaves $latest]
}

# Every sink's arrivals below each tree cell, from the leaf arrivals
proc clock_eco::subtrees {leaves} {
    set below [dict create]
    dict for {name times} $leaves {
        set inst [[ord::get_db_block] findInst $name]
        for {set depth 0} {$depth < 32 && $inst ne ""} {incr depth} {
            dict lappend below [$inst getName] {*}$times
            set input [clock_input $inst]
            if {$input eq ""} {
                break
            }
            set inst [driver [$input getNet]]
        }
    }
    return $below
}

proc clock_eco::range {times index} {
    set values [lmap pair $times {lindex $pair $index}]
    return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc clock_eco::worst {} {
    return [list [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene WC] max]] \
        [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene BC] min]]]
}

proc clock_eco::run {} {
    variable window
    variable derate
    variable rounds
    set block [ord::get_db_block]

    lassign [measure] leaves limits
    set span [expr {$window * $derate}]
    set floor [list [expr {[lindex $limits 0] - $span}] [expr {[lindex $limits 1] - $span}]]
    lassign [worst] setup_before hold_before
    utl::info FLW 862 [format "clock ECO: latest sink %.1f ps at WC and %.1f ps at BC, derated; leaves before %.1f and %.1f ps are slowed" \
        [lindex $limits 0] [lindex $limits 1] {*}$floor]
    utl::info FLW 863 [format "clock ECO: before, setup WNS %.1f ps at WC, hold WNS %.1f ps at BC" $setup_before $hold_before]

    # cells at the end of their ladder, and cells given back
    set done [dict create]
    set swapped [dict create]
    for {set round 1} {$round <= $rounds} {incr round} {
        set below [subtrees $leaves]
        set picks {}
        dict for {name times} $below {
            if {[dict exists $done $name]} {
                continue
            }
            lassign [range $times 0] wc_min wc_max
            lassign [range $times 1] bc_min bc_max
            if {$wc_min >= [lindex $floor 0] && $bc_min >= [lindex $floor 1]} {
                continue
            }
            # Only a cell whose every sink is early moves; a leaf driver
            # first, and a cell above only once all below it are at RVT.
            if {$wc_max >= [lindex $floor 0] + 0.5 * $span || $bc_max >= [lindex $floor 1] + 0.5 * $span} {
                continue
            }
            set inst [$block findInst $name]
            set master [slower [[$inst getMaster] getName]]
            if {$master eq ""} {
                dict set done $name 1
                continue
            }
            set waiting 0
            foreach iterm [[[$inst findITerm [expr {[$inst findITerm Y] ne "NULL" ? "Y" : "GCLK"}]] getNet] getITerms] {
                set child [$iterm getInst]
                if {$child ne $inst && [dict exists $below [$child getName]] && ![dict exists $done [$child getName]]} {
                    set waiting 1
                }
            }
            if {!$waiting} {
                lappend picks [list $inst [$inst getMaster] $master]
            }
        }
        if {![llength $picks]} {
            break
        }
        foreach pick $picks {
            lassign $pick inst old new
            $inst swapMaster $new
        }
        lassign [measure] leaves now
        set below [subtrees $leaves]
        set kept 0
        foreach pick $picks {
            lassign $pick inst old new
            set times [dict get $below [$inst getName]]
            if {[lindex [range $times 0] 1] > [lindex $limits 0] || [lindex [range $times 1] 1] > [lindex $limits 1]} {
                $inst swapMaster $old
                dict set done [$inst getName] 1
            } else {
                dict set swapped [$inst getName] [list [[$inst getMaster] getName] $old]
                incr kept
            }
        }
        lassign [measure] leaves now
        utl::info FLW 864 [format "clock ECO round %d: %d of %d cells slowed; latest %.1f and %.1f ps" \
            $round $kept [llength $picks] {*}$now]
    }

    # Give back the swaps on the clock paths of any new setup or hold miss
    for {set pass 0} {$pass < 8} {incr pass} {
        lassign [worst] setup hold
        set bad {}
        if {$setup < min(0.0, $setup_before)} {
            foreach path [find_timing_paths -path_delay max -scenes WC -group_path_count 200 -slack_max 0] {
                lappend bad [get_full_name [get_property $path startpoint]]
            }
        }
        if {$hold < min(0.0, $hold_before)} {
            foreach path [find_timing_paths -path_delay min -scenes BC -group_path_count 200 -slack_max 0] {
                lappend bad [get_full_name [get_property $path endpoint]]
            }
        }
        if {![llength $bad]} {
            break
        }
        set given 0
        foreach name $bad {
            # ports have no clock leaf
            if {[catch {get_pins $name} pins] || ![llength $pins]} {
                continue
            }
            set inst [[sta::sta_to_db_pin $pins] getInst]
            set clock_pin [$inst findITerm CLK]
            if {$clock_pin eq "NULL"} {
                set clock_pin [$inst findITerm clk]
            }
            if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
                continue
            }
            set cell [driver [$clock_pin getNet]]
            for {set depth 0} {$depth < 32 && $cell ne ""} {incr depth} {
                if {[dict exists $swapped [$cell getName]]} {
                    $cell swapMaster [lindex [dict get $swapped [$cell getName]] 1]
                    dict unset swapped [$cell getName]
                    incr given
                }
                set input [clock_input $cell]
                if {$input eq ""} {
                    break
                }
                set cell [driver [$input getNet]]
            }
        }
        utl::info FLW 865 "clock ECO: [llength $bad] paths miss, $given swaps taken back"
        if {!$given} {
            break
        }
    }

    lassign [measure] leaves now
    lassign [worst] setup hold
    set earliest {}
    foreach corner {0 1} {
        set values {}
        dict for {name times} $leaves {
            lappend values [lindex [range $times $corner] 0]
        }
        lappend earliest [tcl::mathfunc::min {*}$values]
    }
    dict for {name change} $swapped {
        utl::info FLW 866 "clock ECO: $name [lindex $change 1] to [lindex $change 0]"
    }
    utl::info FLW 867 [format "clock ECO: %d cells slowed; derated sinks %.1f to %.1f ps at WC, %.1f to %.1f ps at BC; setup WNS %.1f ps, hold WNS %.1f ps" \
        [dict size $swapped] [lindex $earliest 0] [lindex $now 0] [lindex $earliest 1] [lindex $now 1] $setup $hold]
}

# Parasitics of the routed wires
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set clock_eco_spef [file join $::env(RESULTS_DIR) 6_clock_eco.spef]
write_spef $clock_eco_spef
read_spef $clock_eco_spef
clock_eco::run

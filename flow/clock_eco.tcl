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
# The stage runs in a session of its own on the filled database, with the
# slow (WC) and fast (BC) corners loaded, and writes its swaps as a script
# that the final report's session applies before it writes the final
# database (flow/final_pre.tcl). Extraction drops the router's patch wires
# from the database it runs on, so the swaps cannot be made here. Arrivals are read with
# the flow constraints' derates and divided by them, so that the window is
# the one that the own clock check measures: the latest late arrival less
# the earliest early one, which at SS lies 12 to 20 ps below a sink's late
# arrival on run 10's routing. The window leaves 10 ps of the
# specification's 80 ps for TT, which is not loaded here.

namespace eval clock_eco {
    variable window 70.0
    variable margin 8.0
    variable late_derate 1.05
    variable early_derate 0.95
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

# Rising clock arrival of a pin at a corner, latest (max) or earliest
# (min), in ps without the derate, or ""
proc clock_eco::arrival {pin corner side} {
    variable late_derate
    variable early_derate
    set found ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop\)} [$path tag] -> path_corner] && $path_corner eq $corner} {
            set time [sta::time_sta_ui [$path arrival]]
            if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
                set found $time
            }
        }
    }
    $paths finish
    if {$found eq ""} {
        return ""
    }
    return [expr {$found / ($side eq "max" ? $late_derate : $early_derate)}]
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

# Arrivals of every sink: a dict of leaf driver name to a list of
# {WC late, BC late, WC early, BC early} for each of its sinks, and the
# latest late arrival at each corner
proc clock_eco::measure {} {
    # The path iterator reads the arrivals as they stand, so bring the
    # timing up to date after the swaps first.
    worst
    set leaves [dict create]
    set latest {0.0 0.0}
    foreach pin [sinks] {
        set times [list [arrival $pin WC max] [arrival $pin BC max] [arrival $pin WC min] [arrival $pin BC min]]
        if {"" in $times} {
            utl::error FLW 861 "clock sink [get_full_name $pin] has no clock arrival"
        }
        set driver [driver [[sta::sta_to_db_pin $pin] getNet]]
        dict lappend leaves [$driver getName] $times
        set latest [list [expr {max([lindex $latest 0], [lindex $times 0])}] [expr {max([lindex $latest 1], [lindex $times 1])}]]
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

# The least and the greatest of one field over a list of sink times
proc clock_eco::range {times index} {
    set values [lmap entry $times {lindex $entry $index}]
    return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc clock_eco::worst {} {
    return [list [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene WC] max]] \
        [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene BC] min]]]
}

# The skew at each corner as the own clock check measures it
proc clock_eco::skews {leaves latest} {
    set times [concat {*}[dict values $leaves]]
    return [list [expr {[lindex $latest 0] - [lindex [range $times 2] 0]}] \
        [expr {[lindex $latest 1] - [lindex [range $times 3] 0]}]]
}

proc clock_eco::run {} {
    variable window
    variable margin
    variable rounds
    set block [ord::get_db_block]

    lassign [measure] leaves limits
    set floor [list [expr {[lindex $limits 0] - $window}] [expr {[lindex $limits 1] - $window}]]
    lassign [worst] setup_before hold_before
    utl::info FLW 862 [format "clock ECO: latest sink %.1f ps at SS and %.1f ps at FF, skew %.1f ps and %.1f ps; leaves that arrive before %.1f ps and %.1f ps are slowed" \
        {*}$limits {*}[skews $leaves $limits] {*}$floor]
    utl::info FLW 863 [format "clock ECO: before, setup WNS %.1f ps at WC, hold WNS %.1f ps at BC" $setup_before $hold_before]

    # cells that cannot or may not be slowed further, and the swaps kept
    set done [dict create]
    set swapped [dict create]
    for {set round 1} {$round <= $rounds} {incr round} {
        set below [subtrees $leaves]
        # A cell may move when one of its sinks is early, when every sink
        # below it lies at least the margin before the latest, and when it
        # has a slower flavour. Of those, a cell moves only once no cell
        # right below it may, so that the leaves go first.
        set movable [dict create]
        dict for {name times} $below {
            if {[dict exists $done $name]} {
                continue
            }
            if {[lindex [range $times 2] 0] >= [lindex $floor 0] && [lindex [range $times 3] 0] >= [lindex $floor 1]} {
                continue
            }
            if {[lindex [range $times 0] 1] >= [lindex $limits 0] - $margin || [lindex [range $times 1] 1] >= [lindex $limits 1] - $margin} {
                continue
            }
            set inst [$block findInst $name]
            set master [slower [[$inst getMaster] getName]]
            if {$master eq ""} {
                dict set done $name 1
                continue
            }
            dict set movable $name [list $inst [$inst getMaster] $master]
        }
        set picks {}
        dict for {name pick} $movable {
            set inst [lindex $pick 0]
            set output [$inst findITerm Y]
            if {$output eq "NULL"} {
                set output [$inst findITerm GCLK]
            }
            set waiting 0
            foreach iterm [[$output getNet] getITerms] {
                set child [$iterm getInst]
                if {$child ne $inst && [dict exists $movable [$child getName]]} {
                    set waiting 1
                }
            }
            if {!$waiting} {
                lappend picks $pick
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
                if {![dict exists $swapped [$inst getName]]} {
                    dict set swapped [$inst getName] [list $new $old]
                } else {
                    dict set swapped [$inst getName] [list $new [lindex [dict get $swapped [$inst getName]] 1]]
                }
                incr kept
            }
        }
        lassign [measure] leaves now
        utl::info FLW 864 [format "clock ECO round %d: %d of %d cells slowed; skew %.1f ps at SS and %.1f ps at FF" \
            $round $kept [llength $picks] {*}[skews $leaves $now]]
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
        set seen [dict create]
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
            # one give-back for each leaf in a pass
            set cell [driver [$clock_pin getNet]]
            if {[dict exists $seen [$cell getName]]} {
                continue
            }
            dict set seen [$cell getName] 1
            for {set depth 0} {$depth < 32 && $cell ne ""} {incr depth} {
                if {[dict exists $swapped [$cell getName]]} {
                    $cell swapMaster [lindex [dict get $swapped [$cell getName]] 1]
                    dict unset swapped [$cell getName]
                    dict set done [$cell getName] 1
                    incr given
                    break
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
    dict for {name change} $swapped {
        utl::info FLW 866 "clock ECO: $name [[lindex $change 1] getName] to [[lindex $change 0] getName]"
    }
    utl::info FLW 867 [format "clock ECO: %d cells slowed; latest sink %.1f ps at SS and %.1f ps at FF, skew %.1f ps and %.1f ps; setup WNS %.1f ps at WC, hold WNS %.1f ps at BC" \
        [dict size $swapped] {*}$now {*}[skews $leaves $now] $setup $hold]
    return $swapped
}

# Load the filled database and extract the routed wires' parasitics
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
close [file tempfile clock_eco_spef clock_eco.spef]
write_spef $clock_eco_spef
read_spef $clock_eco_spef
file delete $clock_eco_spef

set swaps [clock_eco::run]

# Write the swaps for the final report's session
set file [open $::env(CLOCK_ECO_SWAPS) w]
puts $file "# Generated by flow/clock_eco.tcl: the clock tree cells' masters after the clock skew ECO"
dict for {name change} $swaps {
    puts $file [list clock_eco_swap $name [[lindex $change 0] getName] [[lindex $change 1] getName]]
}
close $file
utl::info FLW 868 "clock ECO: [dict size $swaps] swaps written to $::env(CLOCK_ECO_SWAPS)"

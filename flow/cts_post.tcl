# Clock tree completion and timing repair

set block [ord::get_db_block]

# Tell a leaf of the ungated clk tree by walking up to the port
proc ungated_leaf {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [expr {[$bterm getName] eq "clk"}]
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
            return 0
        }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return 0
        }
        set net [$input getNet]
    }
    return 0
}

# Collect the ungated register leaves with the place of their buffer
set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![string match clknet_leaf* [$net getName]]} {
        continue
    }
    if {![ungated_leaf $net]} {
        continue
    }
    set registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(SDFH|DFFHQN)} [[[$iterm getInst] getMaster] getName]]} {
            incr registers
        }
    }
    if {$registers == 0} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend leaves [list $net $x $y]
        }
    }
}
if {[llength $leaves] == 0} {
    utl::error FLW 843 "no ungated clk leaf found for the SRAM clock pins"
}

# Give each SRAM a leaf buffer of its own beside its clock pin, driven from
# the net above the nearest ungated leaf. The pin loads 25 fF, as much as
# fifty flops, and on a shared leaf it made the SRAM the latest sink.
set dbu [$block getDbUnitsPerMicron]
foreach entry $::sram_clocks {
    lassign $entry name original
    set inst [$block findInst $name]
    set pin [$inst findITerm clk]
    set box [$pin getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        lassign $leaf net x y
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }

    # find the leaf's own buffer and the net that feeds it
    set leaf_buffer ""
    foreach iterm [$best getITerms] {
        if {[$iterm isOutputSignal]} {
            set leaf_buffer [$iterm getInst]
        }
    }
    set parent [[$leaf_buffer findITerm A] getNet]

    # place a twin of the leaf buffer just outside the pin's macro edge
    set buffer_name "clkbuf_sram_[string map {/ _ [ _ ] _ \\ {}} $name]"
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] $buffer_name]
    set net [odb::dbNet_create $block "${buffer_name}_net"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $pin connect $net
    set macro_box [$inst getBBox]
    if {abs($px - [$macro_box xMin]) < abs($px - [$macro_box xMax])} {
        set bx [expr {[$macro_box xMin] - 2 * $dbu}]
    } else {
        set bx [expr {[$macro_box xMax] + $dbu}]
    }
    $buffer setLocation $bx $py
    $buffer setPlacementStatus PLACED
    utl::info FLW 844 [format "%s clock on %s from %s, beside %s" $name $buffer_name [$parent getName] [$leaf_buffer getName]]
}
global_connect

# Time with the built tree: port budgets now count from the mean arrival
set ::clock_tree_built 1
read_sdc $::env(BELLBIRD_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Stitch the scan chains by clock leaf. The leaves and their arrivals exist
# only now, and each hop between leaves that arrive apart costs hold buffers.
source [file join [file dirname [info script]] scan_chains.tcl]
global_connect
estimate_parasitics -placement

report_clock_skew
repair_timing_helper
detailed_placement
check_placement -verbose

# Report the slacks after repair
estimate_parasitics -placement
utl::info FLW 845 [format "setup WNS at WC %.1f ps, hold WNS at BC %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene WC] max]] \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene BC] min]]]
report_checks -path_delay min -scenes BC

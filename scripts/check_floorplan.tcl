# Floorplan and scan check

source [file join [file dirname [info script]] .. flow hierarchy.tcl]
source [file join [file dirname [info script]] keepout_items.tcl]

set failures 0
proc verdict {ok item detail} {
    if {$ok} {
        puts "PASS $item: $detail"
    } else {
        puts "FAIL $item: $detail"
        incr ::failures
    }
}

# Hold the design to legal placement unless told it is not legalized yet
if {![info exists ::env(LEGALIZED)]} {
    set ::env(LEGALIZED) 1
}

# Targets from the specification
set utilization_target 54.0
set utilization_tolerance 1.0
set edge_clearance 14.0
set top_signal_layer M7

# Load the floorplan and the placed design
puts "check_floorplan: floorplan $::env(FLOORPLAN_ODB)"
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOORPLAN_ODB)
puts "check_floorplan: placed design $::env(PLACED_ODB)"
odb::read_db [ord::get_db] $::env(PLACED_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    return [format %.3f [expr {$value / double($::dbu)}]]
}

# Utilization at floorplan, cells and macros over the core
set floorplan_block [[$floorplan_db getChip] getBlock]
set core [$floorplan_block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set cell_area 0.0
foreach inst [$floorplan_block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $cell_area / $core_area}]
verdict [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] utilization \
    [format "%.2f%% at floorplan, target %.0f%%" $utilization $utilization_target]

# Outline aspect
set die [$block getDieArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
verdict [expr {abs($aspect - 1.3) <= 0.05}] outline [format "%s x %s um, width over height %.3f" [um [$die dx]] [um [$die dy]] $aspect]

# Keep-out in the northeast corner of the die
set keepout [keepout::square $block]
proc inside {box} {
    return [keepout::overlaps $::keepout $box]
}
keepout::items $block $::env(LEGALIZED)

# Macros by master
set kernel_stores {}
set banks {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram7_256x256 { lappend kernel_stores $inst }
        fakeram7_256x32 { lappend banks [list [plain_name [$inst getName]] $inst] }
    }
}
verdict [expr {[llength $kernel_stores] == 1 && [llength $banks] == 8}] macro_count \
    "[llength $kernel_stores] kernel store, [llength $banks] line banks"
set core [$block getCoreArea]

# A macro counts as flush when it lies less than one M4 track pitch inside
# the core edge. The flow moves each SRAM by that much to put its M4 pins on
# the tracks, and no row fits in the gap.
set m4_pitch [expr {round(0.048 * $dbu)}]
proc flush {gap} {
    return [expr {$gap >= 0 && $gap < $::m4_pitch}]
}

# Each macro flush with a core edge or at least 14 um from it
foreach inst [concat $kernel_stores [lmap entry $banks {lindex $entry 1}]] {
    set box [$inst getBBox]
    set gaps [list [expr {[$box xMin] - [$core xMin]}] [expr {[$box yMin] - [$core yMin]}] \
        [expr {[$core xMax] - [$box xMax]}] [expr {[$core yMax] - [$box yMax]}]]
    set legal 1
    foreach gap $gaps {
        if {![flush $gap] && $gap < round($edge_clearance * $dbu)} {
            set legal 0
        }
    }
    verdict $legal "edge_clearance [plain_name [$inst getName]]" "west south east north [lmap gap $gaps {um $gap}] um"
}

# Each SRAM's M4 pins on M4 tracks
set m4_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
foreach inst [concat $kernel_stores [lmap entry $banks {lindex $entry 1}]] {
    set off_track {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set box [$iterm getBBox]
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[lsearch -sorted -integer -exact $m4_tracks $centre] < 0} {
            lappend off_track [[$iterm getMTerm] getName]
        }
    }
    verdict [expr {![llength $off_track]}] "pins_on_track [plain_name [$inst getName]]" \
        "[llength $off_track] signal pins off the M4 tracks [lrange $off_track 0 3]"
}

# Kernel store in the northwest corner, mirrored
set kernel_store [lindex $kernel_stores 0]
set box [$kernel_store getBBox]
verdict [expr {[$kernel_store getOrient] eq "MY" && [$box xMin] == [$core xMin] && [flush [expr {[$core yMax] - [$box yMax]}]]}] \
    kernel_store "[$kernel_store getOrient] at [um [$box xMin]] [um [$box yMin]]"

# Banks on the south edge in back-to-back pairs, pins facing out
set banks [lsort -dictionary -index 0 $banks]
for {set pair 0} {$pair < 4} {incr pair} {
    set west [lindex $banks [expr {2 * $pair}] 1]
    set east [lindex $banks [expr {2 * $pair + 1}] 1]
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    set ok [expr {[$west getOrient] eq "R0" && [$east getOrient] eq "MY" &&
                  [$west_box xMax] == [$east_box xMin] &&
                  [flush [expr {[$west_box yMin] - [$core yMin]}]] && [$east_box yMin] == [$west_box yMin]}]
    verdict $ok "bank_pair $pair" "[$west getOrient] [um [$west_box xMin]] and [$east getOrient] [um [$east_box xMin]], south [um [expr {[$west_box yMin] - [$core yMin]}]] um from the core edge"
}

# Pin sides
proc pin_box {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "port $name not found"
    }
    set boxes [[lindex [$bterm getBPins] 0] getBoxes]
    return [lindex $boxes 0]
}
set side_failures {}
set kernel_bottom [[$kernel_store getBBox] yMin]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set box [pin_box $name]
    if {[$box xMin] == [$die xMin]} {
        set side west
    } elseif {[$box xMax] == [$die xMax]} {
        set side east
    } elseif {[$box yMax] == [$die yMax]} {
        set side north
    } elseif {[$box yMin] == [$die yMin]} {
        set side south
    } else {
        set side none
    }
    switch -glob $name {
        act_* - krn_* { set wanted west }
        res_* { set wanted east }
        default { set wanted north }
    }
    if {$side ne $wanted} {
        lappend side_failures "$name on $side"
    } elseif {$side eq "west" && [$box yMax] > $kernel_bottom} {
        lappend side_failures "$name above the kernel store's lower edge"
    } elseif {[inside $box]} {
        lappend side_failures "$name in the keep-out"
    }
}
verdict [expr {![llength $side_failures]}] pin_sides "[llength $side_failures] misplaced [lrange $side_failures 0 4]"
set clock_box [pin_box clk]
set offset [expr {abs(([$clock_box xMin] + [$clock_box xMax]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0)}]
verdict [expr {$offset <= 0.05 * [$die dx]}] clock_pin "[um $offset] um from the middle of the north edge"

# Each result pin on the layer and track of its activation pin
set track_failures {}
set pairs {res_valid act_valid res_ready act_ready}
for {set bit 0} {$bit < 32} {incr bit} {
    lappend pairs "res_data\[$bit\]" "act_data\[$bit\]"
}
foreach {result activation} $pairs {
    set result_box [pin_box $result]
    set activation_box [pin_box $activation]
    set result_layer [[$result_box getTechLayer] getName]
    set activation_layer [[$activation_box getTechLayer] getName]
    if {$result_layer ne $activation_layer || [$result_box yMin] != [$activation_box yMin] ||
        [$result_box yMax] != [$activation_box yMax]} {
        lappend track_failures "$result $result_layer [um [$result_box yMin]] against $activation_layer [um [$activation_box yMin]]"
    }
}
verdict [expr {![llength $track_failures]}] result_tracks "[expr {[llength $pairs] / 2}] pairs, [llength $track_failures] off track [lrange $track_failures 0 2]"

# Signals no higher than M7, supply pins on M9
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
verdict [expr {[$block getMaxRoutingLayer] == $top_level}] routing_layers \
    "the flow routes signals up to routing level [$block getMaxRoutingLayer], $top_signal_layer is level $top_level"
set high_pins {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set level [[$box getTechLayer] getRoutingLevel]
            set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
            if {(!$supply && $level > $top_level) || ($supply && [[$box getTechLayer] getName] ne "M9")} {
                lappend high_pins "[$bterm getName] [[$box getTechLayer] getName]"
            }
        }
    }
}
verdict [expr {![llength $high_pins]}] pin_layers "[llength $high_pins] pins off their layers [lrange $high_pins 0 4]"
foreach supply {VDD VSS} {
    set bterm [$block findBTerm $supply]
    set count 0
    if {$bterm ne "NULL"} {
        foreach bpin [$bterm getBPins] {
            incr count [llength [$bpin getBoxes]]
        }
    }
    verdict [expr {$count > 0}] "supply_pins $supply" "$count pin shapes, all on M9"
}

# Scan flops swapped, synchronizers kept plain
set synchronizers [module_instances $::env(NETLIST) [$block getName] {*sync_2ff*}]
set scan_flops 0
set plain_flops {}
set stray_scan {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set path [plain_name [$inst getName]]
    set synchronized 0
    foreach synchronizer $synchronizers {
        if {[string first $synchronizer/ $path] == 0} {
            set synchronized 1
        }
    }
    if {[string match SDFH* $master]} {
        incr scan_flops
        if {$synchronized} {
            lappend stray_scan $path
        }
    } elseif {[string match DFF* $master] && !$synchronized} {
        lappend plain_flops $path
    }
}
verdict [expr {$scan_flops > 0 && ![llength $plain_flops] && ![llength $stray_scan]}] scan_flops \
    "$scan_flops scan flops, [llength $plain_flops] plain flops outside synchronizers [lrange $plain_flops 0 2], [llength $stray_scan] synchronizer flops swapped"

if {$failures} {
    puts "check_floorplan: FAIL, $failures items"
    exit 1
}
puts "check_floorplan: PASS"

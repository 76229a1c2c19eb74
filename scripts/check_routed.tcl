# Routed utilization, pin track and keep-out check

source [file join [file dirname [info script]] verdict.tcl]
source [file join [file dirname [info script]] keepout_items.tcl]

set utilization_target 54.0

# Load the routed design
puts "check_routed: database $::env(ROUTED_ODB)"
read_db $::env(ROUTED_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    return [format %.3f [expr {$value / double($::dbu)}]]
}

# Sum the cell areas. Fill and decap cells are left out, taps count.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$inst isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match CORE* [$master getType]] && [$master getType] ne "CORE_SPACER"} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set square [expr {double($dbu) * $dbu}]
puts [format "check_routed: core %.1f um2, macros %.1f um2, standard cells %.1f um2" \
    [expr {$core_area / $square}] [expr {$macro_area / $square}] [expr {$cell_area / $square}]]

# Report utilization both ways, the second as the floorplan counts it
if {$cell_area <= 0 || $core_area <= $macro_area} {
    error "no standard cells or no core area outside the macros"
}
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
set total [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "NOTE utilization: %.2f%%, standard cells over the core less the macros, against the specification's starting %.0f%%" \
    $utilization $utilization_target]
puts [format "NOTE utilization_with_macros: %.2f%%, cells and macros over the core, as the floorplan counts it" $total]

# Each result pin on the layer and track of its activation pin
proc pin_box {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        return ""
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            return $box
        }
    }
    return ""
}

# Compare each pair's layer, height and track
set pairs 0
set off_track {}
foreach bterm [$block getBTerms] {
    set result [$bterm getName]
    if {![string match res_* $result]} {
        continue
    }
    incr pairs
    set activation [string replace $result 0 2 act]
    set result_box [pin_box $result]
    set activation_box [pin_box $activation]
    if {$result_box eq "" || $activation_box eq ""} {
        lappend off_track "$result or $activation has no pin shape"
        continue
    }
    set result_layer [[$result_box getTechLayer] getName]
    set activation_layer [[$activation_box getTechLayer] getName]
    set result_y [expr {([$result_box yMin] + [$result_box yMax]) / 2}]
    set activation_y [expr {([$activation_box yMin] + [$activation_box yMax]) / 2}]
    set grid [$block findTrackGrid [$result_box getTechLayer]]
    set on_track [expr {$grid ne "NULL" && [lsearch -exact -integer [$grid getGridY] $result_y] >= 0}]
    if {$result_layer ne $activation_layer || $result_y != $activation_y || !$on_track} {
        lappend off_track "$result $result_layer y [um $result_y] against $activation_layer y [um $activation_y]"
    }
}
set activations [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] act_*]]
verdict [expr {$pairs > 0 && $pairs == $activations && ![llength $off_track]}] result_tracks \
    "$pairs result pins for $activations activation pins, [llength $off_track] off track [lrange $off_track 0 2]"

# The thermal sensor's corner after every step that follows placement:
# clock tree, clock and hold ECOs, routing and fill
keepout::items $block 1

finish check_routed

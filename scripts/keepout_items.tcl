# Thermal sensor keep-out items
#
# The specification's keep-out is a 10 x 10 um square in the northeast
# corner of the die with no cells and no signal routing on M1 to M4. The
# floorplan check runs these items on the placed database and the routed
# check on the final one. The caller defines verdict.

namespace eval keepout {
    variable size_um 10.0
    variable low_layers {M1 M2 M3 M4}
    variable decoder_ops {PATH 0 JUNCTION 1 SHORT 2 VWIRE 3 POINT 4 POINT_EXT 5 VIA 6 TECH_VIA 7
        RECT 8 ITERM 9 BTERM 10 RULE 11 END_DECODE 12}
}

# The square as {left bottom right top} in database units
proc keepout::square {block} {
    variable size_um
    set dbu [$block getDbUnitsPerMicron]
    set size [expr {round($size_um * $dbu)}]
    set die [$block getDieArea]
    return [list [expr {[$die xMax] - $size}] [expr {[$die yMax] - $size}] [$die xMax] [$die yMax]]
}

# True when a box with an area overlaps the square. A shape that only
# touches its edge is outside.
proc keepout::overlaps {square box} {
    lassign $square left bottom right top
    return [expr {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $bottom && [$box yMin] < $top}]
}

# True when the box covers the whole square
proc keepout::covers {square box} {
    lassign $square left bottom right top
    return [expr {[$box xMin] <= $left && [$box yMin] <= $bottom && [$box xMax] >= $right && [$box yMax] >= $top}]
}

proc keepout::um {block value} {
    return [format %.3f [expr {$value / double([$block getDbUnitsPerMicron])}]]
}

proc keepout::describe {block box} {
    return "[um $block [$box xMin]] [um $block [$box yMin]] [um $block [$box xMax]] [um $block [$box yMax]]"
}

# Layer names of a via, its cut layer included
proc keepout::via_layers {via} {
    set names {}
    foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
        if {$layer eq "NULL" || $layer eq ""} {
            error "keepout: a via without a layer"
        }
        lappend names [$layer getName]
    }
    return $names
}

# Shapes of a signal or clock wire on M1 to M4 that overlap the square, as
# "layer left bottom right top" in um. The wire is decoded op by op:
# segments between the points of a path at the layer's or the rule's width,
# vias at their point by their layer boxes, and patch rectangles, whose
# offsets the decoder does not return, from the wire's raw operands. An
# op that the decoder does not name stops the check.
proc keepout::wire_shapes {wire square} {
    variable low_layers
    variable decoder_ops
    foreach {name value} $decoder_ops {
        if {[set ::odb::dbWireDecoder_$name] != $value} {
            error "keepout: the wire decoder's $name is not $value"
        }
    }
    set block [$wire getBlock]
    # Patch rectangles in order, from the raw stream
    set rects {}
    set length [$wire length]
    for {set i 0} {$i < $length} {incr i} {
        if {([$wire getOpcode $i] & 31) == 14} {
            # The op holds the first offset and three operands the rest
            if {$i + 3 >= $length} {
                error "keepout: a patch rectangle without its four offsets"
            }
            lappend rects [list [$wire getData $i] [$wire getData [expr {$i + 1}]] \
                [$wire getData [expr {$i + 2}]] [$wire getData [expr {$i + 3}]]]
            incr i 3
        }
    }
    set hits {}
    set virtual 0
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set point {}
    set rule ""
    while {1} {
        set op [$decoder next]
        set layer [$decoder getLayer]
        switch -- $op {
            0 - 1 - 2 - 3 {
                # path, junction, short or virtual wire: a new path
                set point {}
                set rule ""
                set virtual [expr {$op == 3}]
            }
            4 - 5 {
                # point, with its own extension for 5
                lassign [$decoder getPoint] x y
                set half [expr {$rule ne "" ? [$rule getWidth] / 2 : [$layer getWidth] / 2}]
                set ext $half
                if {$op == 5} {
                    set ext [lindex [$decoder getPoint_ext] 2]
                }
                if {[llength $point] && !$virtual && [$layer getName] in $low_layers} {
                    set box [segment_box $point [list $x $y $ext] $half]
                    if {[box_overlaps $square $box]} {
                        lappend hits "[$layer getName] [box_um $block $box]"
                    }
                }
                set point [list $x $y $ext]
            }
            6 - 7 {
                # via at the current point
                set via [expr {$op == 7 ? [$decoder getTechVia] : [$decoder getVia]}]
                if {![llength $point]} {
                    error "keepout: a via before any point"
                }
                lassign $point x y
                foreach via_box [$via getBoxes] {
                    set name [[$via_box getTechLayer] getName]
                    set box [list [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
                        [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]]
                    if {$name in $low_layers && [box_overlaps $square $box]} {
                        lappend hits "$name [box_um $block $box] via [$via getName]"
                    }
                }
            }
            8 {
                # patch rectangle on the current layer, offset from the point
                if {![llength $rects] || ![llength $point]} {
                    error "keepout: a patch rectangle that the raw stream does not hold"
                }
                lassign [lindex $rects 0] dx1 dy1 dx2 dy2
                set rects [lrange $rects 1 end]
                lassign $point x y
                set box [list [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
                if {[$layer getName] in $low_layers && [box_overlaps $square $box]} {
                    lappend hits "[$layer getName] [box_um $block $box] patch"
                }
            }
            9 - 10 {
                # the point connects to an instance or block pin
            }
            11 {
                set rule [$decoder getRule]
            }
            12 {
                break
            }
            default {
                error "keepout: wire op $op that the check does not know"
            }
        }
    }
    if {[llength $rects]} {
        error "keepout: [llength $rects] patch rectangles that the decoder did not name"
    }
    return $hits
}

# The rectangle of a segment between two points {x y extension} of a path
proc keepout::segment_box {from to half} {
    lassign $from x1 y1 e1
    lassign $to x2 y2 e2
    if {$x1 > $x2 || $y1 > $y2} {
        lassign [list $x2 $y2 $e2 $x1 $y1 $e1] x1 y1 e1 x2 y2 e2
    }
    if {$y1 == $y2 && $x1 != $x2} {
        return [list [expr {$x1 - $e1}] [expr {$y1 - $half}] [expr {$x2 + $e2}] [expr {$y2 + $half}]]
    }
    if {$x1 == $x2 && $y1 != $y2} {
        return [list [expr {$x1 - $half}] [expr {$y1 - $e1}] [expr {$x2 + $half}] [expr {$y2 + $e2}]]
    }
    if {$x1 == $x2 && $y1 == $y2} {
        set e [expr {max($e1, $e2, $half)}]
        return [list [expr {$x1 - $e}] [expr {$y1 - $e}] [expr {$x1 + $e}] [expr {$y1 + $e}]]
    }
    error "keepout: a diagonal segment from $from to $to"
}

proc keepout::box_overlaps {square box} {
    lassign $square left bottom right top
    lassign $box x1 y1 x2 y2
    return [expr {$x2 > $left && $x1 < $right && $y2 > $bottom && $y1 < $top}]
}

proc keepout::box_um {block box} {
    return [join [lmap value $box {um $block $value}]]
}

# Run every keep-out item on a block. With legalized 0, instances over the
# blockage are noted and not judged, since legalization moves them out.
proc keepout::items {block legalized} {
    variable low_layers
    set square [square $block]
    puts "NOTE keepout_square: [describe $block [$block getDieArea]] die, keep-out\
[um $block [lindex $square 0]] [um $block [lindex $square 1]] [um $block [lindex $square 2]] [um $block [lindex $square 3]] um"

    # Rows
    set rows {}
    foreach row [$block getRows] {
        if {[overlaps $square [$row getBBox]]} {
            lappend rows [$row getName]
        }
    }
    verdict [expr {![llength $rows]}] keepout_rows "[llength $rows] rows inside [lrange $rows 0 4]"

    # A hard placement blockage over the square
    set blocked 0
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft] && [covers $square [$blockage getBBox]]} {
            set blocked 1
        }
    }
    verdict $blocked keepout_blockage "a hard placement blockage [expr {$blocked ? {covers} : {does not cover}}] it"

    # Instances of every kind: cells, taps, fill, decap and macros
    set instances {}
    foreach inst [$block getInsts] {
        if {[overlaps $square [$inst getBBox]]} {
            lappend instances "[$inst getName] ([[$inst getMaster] getName])"
        }
    }
    if {$legalized} {
        verdict [expr {![llength $instances]}] keepout_instances "[llength $instances] instances inside [lrange $instances 0 4]"
    } else {
        puts "NOTE keepout_instances: not judged before legalization, [llength $instances] cells over the blockage [lrange $instances 0 4]"
    }

    # M1 to M4 shapes: supply wires and vias, signal and clock wires and
    # vias, and pins
    set supply {}
    set signal {}
    set pins {}
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia]} {
                    set via [$wire getTechVia]
                    if {$via eq "NULL" || $via eq ""} {
                        set via [$wire getBlockVia]
                    }
                    set names [via_layers $via]
                } else {
                    set names [list [[$wire getTechLayer] getName]]
                }
                foreach name $names {
                    if {$name in $low_layers && [overlaps $square $wire]} {
                        lappend supply "[$net getName] $name [describe $block $wire]"
                        break
                    }
                }
            }
        }
        set wire [$net getWire]
        if {$wire ne "NULL" && $wire ne ""} {
            foreach hit [wire_shapes $wire $square] {
                lappend signal "[$net getName] $hit"
            }
        }
    }
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] in $low_layers && [overlaps $square $box]} {
                    lappend pins "[$bterm getName] [[$box getTechLayer] getName] [describe $block $box]"
                }
            }
        }
    }
    set shapes [expr {[llength $supply] + [llength $signal] + [llength $pins]}]
    verdict [expr {$shapes == 0}] keepout_shapes \
        "[llength $supply] supply, [llength $signal] signal and clock, [llength $pins] pin shapes on M1 to M4 inside [lrange [concat $supply $signal $pins] 0 2]"

    # Routing obstructions over the square on M1 to M4
    set covered {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[covers $square $box]} {
            lappend covered [[$box getTechLayer] getName]
        }
    }
    set uncovered {}
    foreach layer $low_layers {
        if {$layer ni $covered} {
            lappend uncovered $layer
        }
    }
    verdict [expr {![llength $uncovered]}] keepout_obstructions \
        "routing obstructions cover it on [lsort -unique $covered], missing on [list $uncovered]"
}

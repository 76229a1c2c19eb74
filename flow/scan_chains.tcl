# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core_chains 15
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

# Trace a clock pin back through buffers and clock gates to its port
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Sort the scan flops into their clock domains
set domains [dict create clk {} reg_clk {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set source [clock_source [$inst findITerm CLK]]
    if {![dict exists $domains $source]} {
        utl::error FLW 831 "scan flop [$inst getName] is clocked from '$source'"
    }
    lassign [$inst getLocation] x y
    dict lappend domains $source [list $inst $x $y]
}
utl::info FLW 832 "scan flops: [llength [dict get $domains clk]] on clk, [llength [dict get $domains reg_clk]] on reg_clk"

# Order a group of flops down one half of its column and up the other,
# so that both ends of the chain lie near the north edge.
proc column_order {flops} {
    set by_x [lsort -integer -index 1 $flops]
    set half [expr {[llength $by_x] / 2}]
    set down [lsort -integer -decreasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set up [lsort -integer -index 2 [lrange $by_x $half end]]
    return [concat $down $up]
}

# Split the core flops into columns of equal count
set core [lsort -integer -index 1 [dict get $domains clk]]
set total [llength $core]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {($chain * $total) / $core_chains}]
    set last [expr {(($chain + 1) * $total) / $core_chains - 1}]
    lappend chains [column_order [lrange $core $first $last]]
}
lappend chains [column_order [dict get $domains reg_clk]]

# Give a pin its own net when it has none
proc output_net {block inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# Drop the tie cell that held a scan output low
proc free_output {block bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        return
    }
    $bterm disconnect
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        foreach iterm [$net getITerms] {
            odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $net
    }
}

# Find the core site just inside a port's pin
proc inside_pin {block bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - 1000)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - 270)}]
    return [list $x $y]
}

# Stitch each chain between its ports, with a buffer at each port. A buffer
# at the pin keeps the port's own wire short, so the port's transition and
# capacitance are the buffer's. Timing repair buffers the long net inside.
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set flops [lindex $chains $chain]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]

    set in_net [$scan_in getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in_$chain"]
        $scan_in connect $in_net
    }
    set head [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
    [$head findITerm A] connect $in_net
    set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$head findITerm Y] connect $previous
    lassign [inside_pin $block $scan_in] x y
    $head setLocation $x $y
    $head setPlacementStatus PLACED

    foreach entry $flops {
        set inst [lindex $entry 0]
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [output_net $block $inst QN]
        puts $report "$chain [$inst getName]"
    }

    free_output $block $scan_out
    set tail [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$tail findITerm A] connect $previous
    set out_net [odb::dbNet_create $block "scan_out_$chain"]
    [$tail findITerm Y] connect $out_net
    $scan_out connect $out_net
    lassign [inside_pin $block $scan_out] x y
    $tail setLocation $x $y
    $tail setPlacementStatus PLACED

    utl::info FLW 833 "chain $chain: [llength $flops] flops"
}
close $report

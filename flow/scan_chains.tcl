# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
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

# Name the leaf that drives a clock pin: a leaf buffer or a clock gate
proc clock_leaf {iterm} {
    set net [$iterm getNet]
    foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
            return [[$candidate getInst] getName]
        }
    }
    foreach bterm [$net getBTerms] {
        return [$bterm getName]
    }
    return ""
}

# Measure clock arrivals at the fast corner, where hold is tightest. Each
# register's arrival lies midway between early and late, as in the mean
# that the port budgets count from.
set corner BC
set means [dict create]
foreach clock {clk reg_clk} {
    dict set means $clock [mean_clock_arrival $clock $corner]
}
set arrivals [dict create]
foreach pin [all_registers -clock_pins] {
    set name [[[sta::sta_to_db_pin $pin] getInst] getName]
    set times [dict create min {} max {}]
    foreach side {min max} {
        set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop\)} [$path tag] -> path_corner] && $path_corner eq $corner} {
                dict lappend times $side [sta::time_sta_ui [$path arrival]]
            }
        }
        $paths finish
    }
    if {[llength [dict get $times min]] && [llength [dict get $times max]]} {
        set early [tcl::mathfunc::min {*}[dict get $times min]]
        set late [tcl::mathfunc::max {*}[dict get $times max]]
        dict set arrivals $name [expr {($early + $late) / 2}]
    }
}

# Sort the scan flops into their clock domains and leaves
set domains [dict create clk {} reg_clk {}]
set leaf_times [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set name [$inst getName]
    set clock_pin [$inst findITerm CLK]
    set source [clock_source $clock_pin]
    if {![dict exists $domains $source]} {
        utl::error FLW 831 "scan flop $name is clocked from '$source'"
    }
    if {![dict exists $arrivals $name]} {
        utl::error FLW 834 "scan flop $name has no clock arrival at $corner"
    }
    set leaf [clock_leaf $clock_pin]
    lassign [$inst getLocation] x y
    dict lappend domains $source [list $inst $x $y $leaf]
    dict lappend leaf_times $leaf [dict get $arrivals $name]
}
set leaf_arrival [dict map {leaf times} $leaf_times {
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}]
utl::info FLW 832 "scan flops: [llength [dict get $domains clk]] on clk, [llength [dict get $domains reg_clk]] on reg_clk, [dict size $leaf_arrival] leaves"
foreach clock {clk reg_clk} {
    utl::info FLW 835 [format "%s mean arrival at %s: %.1f ps" $clock $corner [dict get $means $clock]]
}

# Order a chain's flops leaf by leaf, from late leaves to early ones, so
# that a hop between leaves lands on an earlier leaf. The order starts on
# the second latest leaf at or before the mean, wraps once from the
# earliest leaf to the latest, and ends on the latest leaf at or before the
# mean. Both port paths are timed from the mean arrival, so the head must
# not be later, and both ends must stay inside the ports' 30 ps window.
proc leaf_order {flops leaf_arrival mean start} {
    set groups [dict create]
    foreach entry $flops {
        dict lappend groups [lindex $entry 3] $entry
    }
    set ranked {}
    foreach leaf [dict keys $groups] {
        lappend ranked [list $leaf [dict get $leaf_arrival $leaf]]
    }
    set ranked [lsort -real -decreasing -index 1 [lsort -index 0 $ranked]]
    set early [lsearch -all -exact [lmap item $ranked {expr {[lindex $item 1] <= $mean}}] 1]
    if {[llength $early] < 2} {
        return {}
    }
    set last [lindex $early 0]
    set ranked [concat [lrange $ranked [expr {$last + 1}] end] [lrange $ranked 0 $last]]

    # Walk each leaf's flops by nearest neighbour to keep the wires short
    lassign $start x y
    set order {}
    foreach item $ranked {
        set left [dict get $groups [lindex $item 0]]
        while {[llength $left]} {
            set best 0
            set best_distance -1
            for {set i 0} {$i < [llength $left]} {incr i} {
                lassign [lindex $left $i] inst fx fy
                set distance [expr {abs($fx - $x) + abs($fy - $y)}]
                if {$best_distance < 0 || $distance < $best_distance} {
                    set best $i
                    set best_distance $distance
                }
            }
            set entry [lindex $left $best]
            lappend order $entry
            lassign $entry inst x y
            set left [lreplace $left $best $best]
        }
    }
    return $order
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

# Split the core flops into columns of equal count. A column that holds
# fewer than two leaves at or before the mean can't start and end on time,
# which happens where the tree is late along a whole edge, so the columns
# lean a step at a time until every one holds two such leaves.
set core_mean [dict get $means clk]
set total [llength [dict get $domains clk]]
foreach lean {0.0 0.25 -0.25 0.5 -0.5 0.75 -0.75 1.0 -1.0} {
    set keyed [lmap entry [dict get $domains clk] {
        list [expr {[lindex $entry 1] + $lean * [lindex $entry 2]}] $entry
    }]
    set core [lmap item [lsort -real -index 0 $keyed] {lindex $item 1}]
    set columns {}
    set late_columns 0
    for {set chain 0} {$chain < $core_chains} {incr chain} {
        set first [expr {($chain * $total) / $core_chains}]
        set last [expr {(($chain + 1) * $total) / $core_chains - 1}]
        set flops [lrange $core $first $last]
        set early [dict create]
        foreach entry $flops {
            if {[dict get $leaf_arrival [lindex $entry 3]] <= $core_mean} {
                dict set early [lindex $entry 3] 1
            }
        }
        if {[dict size $early] < 2} {
            incr late_columns
        }
        lappend columns $flops
    }
    if {$late_columns == 0} {
        break
    }
}
if {$late_columns} {
    utl::error FLW 836 "$late_columns clk columns hold fewer than two leaves at or before the mean arrival, at every lean"
}
utl::info FLW 855 "clk columns split along x + $lean y"

# Order every chain, the reg_clk flops in a chain of their own
set regions [lmap flops $columns {list clk $flops}]
lappend regions [list reg_clk [dict get $domains reg_clk]]
set chains {}
for {set chain 0} {$chain < [llength $regions]} {incr chain} {
    lassign [lindex $regions $chain] clock flops
    set start [inside_pin $block [$block findBTerm "scan_in\[$chain\]"]]
    set order [leaf_order $flops $leaf_arrival [dict get $means $clock] $start]
    if {![llength $order]} {
        utl::error FLW 836 "chain $chain has fewer than two $clock leaves at or before the mean arrival"
    }
    lappend chains $order
}

# Spoil the order on request, to see the order check below fail: every
# chain is reversed, and chain 0 hands two flops to chain 1.
if {[info exists ::env(BELLBIRD_SCAN_BAD_ORDER)] && $::env(BELLBIRD_SCAN_BAD_ORDER)} {
    utl::warn FLW 837 "scan chains reversed and unbalanced on request"
    set chains [lmap order $chains {lreverse $order}]
    lset chains 1 [concat [lrange [lindex $chains 0] end-1 end] [lindex $chains 1]]
    lset chains 0 [lrange [lindex $chains 0] 0 end-2]
}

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

# Check the stitched order
# Walk each chain from its scan_in port through the scan inputs, and class
# every hop by the arrivals of the two leaves. The check fails when a chain
# starts or ends on a leaf after the mean, makes more than one hop from an
# early leaf to a later one, or when the clk chains differ by more than one
# flop.
set failures {}
set core_lengths {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set clock [expr {$chain < $core_chains ? "clk" : "reg_clk"}]
    set mean [dict get $means $clock]
    set net [[[$block findInst "scan_in_buffer_$chain"] findITerm Y] getNet]
    set walked {}
    set ended 0
    while {!$ended && [llength $walked] <= $total} {
        set next ""
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$inst getName] eq "scan_out_buffer_$chain" && [[$iterm getMTerm] getName] eq "A"} {
                set ended 1
            } elseif {[[$iterm getMTerm] getName] eq "SI"} {
                if {$next ne ""} {
                    utl::error FLW 838 "chain $chain forks at net [$net getName]"
                }
                set next $inst
            }
        }
        if {$next eq ""} {
            break
        }
        lappend walked $next
        set net [[$next findITerm QN] getNet]
    }
    if {!$ended || [llength $walked] == 0} {
        utl::error FLW 839 "chain $chain does not reach scan_out_buffer_$chain"
    }

    set same 0
    set falling 0
    set rising 0
    set wire 0
    set previous ""
    foreach inst $walked {
        set leaf [clock_leaf [$inst findITerm CLK]]
        lassign [$inst getLocation] x y
        if {$previous ne ""} {
            lassign $previous previous_leaf px py
            set wire [expr {$wire + abs($x - $px) + abs($y - $py)}]
            if {$leaf eq $previous_leaf} {
                incr same
            } elseif {[dict get $leaf_arrival $leaf] <= [dict get $leaf_arrival $previous_leaf]} {
                incr falling
            } else {
                incr rising
            }
        }
        set previous [list $leaf $x $y]
    }
    set head_leaf [clock_leaf [[lindex $walked 0] findITerm CLK]]
    set tail_leaf [clock_leaf [[lindex $walked end] findITerm CLK]]
    set head_time [dict get $leaf_arrival $head_leaf]
    set tail_time [dict get $leaf_arrival $tail_leaf]
    utl::info FLW 851 [format "chain %d: %d flops, head leaf %.1f ps, tail leaf %.1f ps, %s mean %.1f ps, hops %d same leaf, %d late to early, %d early to late, %.0f um" \
        $chain [llength $walked] $head_time $tail_time $clock $mean $same $falling $rising [expr {double($wire) / [$block getDbUnitsPerMicron]}]]
    if {$head_time > $mean} {
        lappend failures "chain $chain starts on $head_leaf at [format %.1f $head_time] ps, after the mean"
    }
    if {$tail_time > $mean} {
        lappend failures "chain $chain ends on $tail_leaf at [format %.1f $tail_time] ps, after the mean"
    }
    if {$rising > 1} {
        lappend failures "chain $chain hops from an early leaf to a later one $rising times"
    }
    if {$clock eq "clk"} {
        lappend core_lengths [llength $walked]
    }
}
set core_lengths [lsort -integer $core_lengths]
if {[lindex $core_lengths end] - [lindex $core_lengths 0] > 1} {
    lappend failures "clk chains hold [lindex $core_lengths 0] to [lindex $core_lengths end] flops"
}
foreach failure $failures {
    utl::warn FLW 852 "scan order: $failure"
}
if {[llength $failures]} {
    utl::error FLW 853 "scan chain order check failed, [llength $failures] faults"
}
utl::info FLW 854 "scan chain order check passed"

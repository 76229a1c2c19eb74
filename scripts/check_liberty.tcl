# Liberty view check

source [file join [file dirname [info script]] verdict.tcl]

# Limit from the specification
set limit 5.0

# Time the block (LIBERTY_SIDE=block) or the model in a wrapper with the
# block's ports (LIBERTY_SIDE=model), each in a session of its own. The
# block side writes its figures to TABLE, and the model side compares.
set side $::env(LIBERTY_SIDE)
set corner $::env(CORNER)
set view $::env(VIEW_LIB)
set clocks {clk reg_clk}

# Load axis of the model's output tables
proc load_axis {view} {
    set file [open $view]
    set text [read $file]
    close $file
    if {![regexp {variable_1\s*:\s*total_output_net_capacitance;\s*index_1\s*\(\s*"([^"]+)"} $text -> values]} {
        puts "FAIL load_axis $::corner: no output load axis in $view"
        exit 1
    }
    return [lmap value [split $values ,] {string trim $value}]
}

# Clock tree arcs of the model
proc model_tree_arcs {view} {
    set file [open $view]
    set text [read $file]
    close $file
    set arcs {}
    foreach clock $::clocks {
        foreach side {max min} {
            set pattern [format {pin\("%s"\).*?timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE+]+)"\)} $clock $side]
            if {[regexp $pattern $text -> value]} {
                dict set arcs "tree $clock $side" $value
            }
        }
    }
    return $arcs
}

if {$side eq "block"} {
    puts "check_liberty: block side, corner $corner, database $::env(ROUTED_ODB)"
    foreach library $::env(LIB_FILES) {
        read_liberty $library
    }
    read_db $::env(ROUTED_ODB)

    # Write the wrapper
    set buses {}
    set bits {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set direction [get_property $port direction]
        if {$direction ni {input output}} {
            # supply pins carry no timing
            continue
        }
        if {[regexp {^(.+)\[([0-9]+)\]$} $name -> base index]} {
            dict lappend buses $base $index
            dict set bits $base $direction
        } else {
            dict set bits $name $direction
        }
    }
    set file [open $::env(WRAPPER) w]
    puts $file "// Written by scripts/check_liberty.tcl: the timing model inside a top with the block's ports"
    puts $file "module bellbird_dwc_view ([join [dict keys $bits] {, }]);"
    dict for {name direction} $bits {
        set range ""
        if {[dict exists $buses $name]} {
            set indices [dict get $buses $name]
            set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
        }
        puts $file "  $direction $range$name;"
    }
    set connections [lmap name [dict keys $bits] {string cat ".$name" "($name)"}]
    puts $file "  bellbird_dwc u_view ([join $connections {, }]);"
    puts $file "endmodule"
    close $file
} elseif {$side eq "model"} {
    puts "check_liberty: model side, corner $corner, view $view"
    read_lef $::env(TECH_LEF)
    read_lef $::env(VIEW_LEF)
    read_liberty -max $view
    read_liberty -min $::env(VIEW_MIN_LIB)
    read_verilog $::env(WRAPPER)
    link_design bellbird_dwc_view
} else {
    puts "FAIL side: LIBERTY_SIDE is '$side', not block or model"
    exit 1
}

read_sdc $::env(VIEWS_SDC)

# Give every data input a zero input delay and every output a zero output
# delay on clk, on both sides. A difference in slack is then a difference
# in the arc.
set clock_ports [get_ports $clocks]
set inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $clocks} {
        lappend inputs $port
    }
}
set outputs [all_outputs]
set_input_delay 0 -clock clk $inputs
set_output_delay 0 -clock clk $outputs
# Compare at every load of the axis and midway between each two, where the
# model interpolates
set axis [load_axis $view]
set loads {}
foreach low [lrange $axis 0 end-1] high [lrange $axis 1 end] {
    lappend loads $low [format %.5f [expr {($low + $high) / 2.0}]]
}
lappend loads [lindex $axis end]

# Worst slack of the paths that the options select, or nothing
proc worst_slack {args} {
    set worst ""
    foreach path [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Time setup, hold, clock-to-output and output slew
# Read the parasitics again after each change of the load. OpenSTA left a
# net's delay at the old load, or dropped its wire, when the load changed
# after the parasitics were read.
set figures {}
set first 1
foreach load $loads {
    set_load $load $outputs
    if {$side eq "block"} {
        read_spef $::env(ROUTED_SPEF)
    }
    if {$first} {
        foreach port $inputs {
            set name [get_full_name $port]
            foreach rf {rise fall} {
                foreach clock $clocks {
                    foreach delay {max min} {
                        set slack [worst_slack -${rf}_from $port -to [get_clocks $clock] -path_delay $delay]
                        if {$slack ne ""} {
                            dict set figures "input $name $rf $clock $delay" $slack
                        }
                    }
                }
            }
        }
        set first 0
    }
    foreach port $outputs {
        set name [get_full_name $port]
        foreach rf {rise fall} {
            foreach clock $clocks {
                foreach delay {max min} {
                    set slack [worst_slack -from [get_clocks $clock] -${rf}_to $port -path_delay $delay]
                    if {$slack ne ""} {
                        dict set figures "output $name $rf $clock $delay load $load" $slack
                    }
                }
            }
            foreach delay {max min} {
                dict set figures "slew $name $rf - $delay load $load" [get_property $port slew_${delay}_${rf}]
            }
        }
    }
}

if {$side eq "block"} {
    # Measure the clock tree's latest and earliest rising arrival at every
    # register and SRAM clock pin, which the model's clock tree arcs give
    set to_ps [expr {[sta::time_ui_sta 1.0] * 1e12}]
    foreach clock $clocks {
        set sinks [all_registers -clock $clock -clock_pins]
        foreach inst [[ord::get_db_block] getInsts] {
            if {![$inst isBlock]} {
                continue
            }
            set pin [get_pins -quiet [$inst getName]/clk]
            if {[llength $pin] && $clock in [lmap found [get_property $pin clocks] {get_full_name $found}]} {
                lappend sinks $pin
            }
        }
        set arrivals {}
        foreach pin $sinks {
            foreach delay {max min} {
                set time [get_property $pin arrival_${delay}_rise]
                if {![string is double -strict $time] || abs($time) > 1e6} {
                    puts "FAIL tree $corner: no $delay clock arrival at [get_full_name $pin]"
                    exit 1
                }
                lappend arrivals [expr {$time * $to_ps}]
            }
        }
        if {![llength $arrivals]} {
            puts "FAIL tree $corner: no sinks on $clock"
            exit 1
        }
        dict set figures "tree $clock max" [tcl::mathfunc::max {*}$arrivals]
        dict set figures "tree $clock min" [tcl::mathfunc::min {*}$arrivals]
        puts "check_liberty: $clock has [llength $sinks] sinks"
    }

    set file [open $::env(TABLE) w]
    dict for {key value} $figures {
        puts $file "$key\t$value"
    }
    close $file
    puts "check_liberty: wrote [dict size $figures] figures of the block to $::env(TABLE)"
    exit 0
}

# Compare, and fail on a figure that has no counterpart
set figures [dict merge $figures [model_tree_arcs $view]]
set block {}
set file [open $::env(TABLE)]
foreach line [split [read $file] \n] {
    if {$line eq ""} {
        continue
    }
    set fields [split $line \t]
    if {[llength $fields] != 2 || ![string is double -strict [lindex $fields 1]]} {
        puts "FAIL table $corner: unparsed line '$line' in $::env(TABLE)"
        exit 1
    }
    dict set block [lindex $fields 0] [lindex $fields 1]
}
close $file

# Group the differences by kind of arc
proc kind {key} {
    lassign $key type name rf clock delay
    switch -- $type {
        input { return [expr {$delay eq "max" ? "setup" : "hold"}] }
        output { return "clock_to_output_$delay" }
        slew { return "output_slew_$delay" }
        tree { return "clock_tree" }
    }
    return $type
}

set worst {}
set count {}
set missing {}
set over {}
foreach key [lsort -unique [concat [dict keys $block] [dict keys $figures]]] {
    set kind [kind $key]
    if {![dict exists $block $key]} {
        lappend missing "$key (model only)"
        continue
    }
    if {![dict exists $figures $key]} {
        lappend missing "$key (block only)"
        continue
    }
    set difference [expr {abs([dict get $figures $key] - [dict get $block $key])}]
    dict incr count $kind
    if {![dict exists $worst $kind] || $difference > [lindex [dict get $worst $kind] 0]} {
        dict set worst $kind [list $difference $key]
    }
    if {$difference > $limit} {
        lappend over [format "%s: model %.2f, block %.2f" $key [dict get $figures $key] [dict get $block $key]]
    }
}

foreach line [lrange $over 0 end] {
    puts "over: $line"
}
foreach line [lrange $missing 0 19] {
    puts "missing: $line"
}
verdict [expr {![llength $missing]}] "arcs_matched $corner" \
    "[dict size $block] block figures, [llength $missing] without a counterpart"
foreach kind {setup hold clock_to_output_max clock_to_output_min output_slew_max output_slew_min clock_tree} {
    if {![dict exists $worst $kind]} {
        verdict 0 "${kind} $corner" "no figure compared"
        continue
    }
    lassign [dict get $worst $kind] difference key
    verdict [expr {$difference <= $limit}] "${kind} $corner" \
        [format "%d figures, worst difference %.2f ps at %s, limit %.0f ps" [dict get $count $kind] $difference $key $limit]
}
finish check_liberty

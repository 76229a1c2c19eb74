# Worst path report

# Load the routed block at one corner in one mode
set corner $::env(CORNER)
puts "report_paths: corner $corner, constraints $::env(MODE_SDC)"
foreach library $::env(LIB_FILES) {
    read_liberty $library
}
read_db $::env(ROUTED_ODB)
read_spef $::env(ROUTED_SPEF)

# Read the SDC on the built tree, so that the budgets count from the mean
# register clock arrival. The parasitics are read again after set_load,
# since OpenSTA times a later load wrongly until then.
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(ROUTED_SPEF)
set fields {slew cap fanout}

# Report the worst setup paths, and the worst between the registers of the
# two clocks
if {$::env(PATH_CHECK) eq "setup"} {
    report_checks -path_delay max -format full_clock_expanded -fields $fields -digits 1 \
        > $::env(PATH_REPORT)
    report_checks -path_delay max -from [all_registers -clock reg_clk] -to [all_registers -clock clk] \
        -format full_clock_expanded -fields $fields -digits 1 >> $::env(PATH_REPORT)
    report_checks -path_delay max -from [all_registers -clock clk] -to [all_registers -clock reg_clk] \
        -format full_clock_expanded -fields $fields -digits 1 >> $::env(PATH_REPORT)
}

# Report the worst hold path
if {$::env(PATH_CHECK) eq "hold"} {
    report_checks -path_delay min -format full_clock_expanded -fields $fields -digits 1 \
        > $::env(PATH_REPORT)
}

if {![file exists $::env(PATH_REPORT)] || [file size $::env(PATH_REPORT)] == 0} {
    puts "report_paths: no path reported"
    exit 1
}
foreach line [split [exec grep "slack (" $::env(PATH_REPORT)] \n] {
    puts "report_paths: [string trim $line]"
}

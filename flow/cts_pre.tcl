# Clock tree preparation

# Take the SRAM clock pins off the clock net. The tree builder would give
# the nine macros a tree of their own, clocked well before the registers;
# they are hung on the register tree once it is built.
set block [ord::get_db_block]
set ::sram_clocks {}
foreach inst [$block getInsts] {
    if {![$inst isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        utl::error FLW 841 "SRAM [$inst getName] has no clock net"
    }
    lappend ::sram_clocks [list [$inst getName] [$net getName]]
    $pin disconnect
}
utl::info FLW 842 "[llength $::sram_clocks] SRAM clock pins taken off the clock net"

# Estimate clock wires on M5, where the trunk is routed
set_wire_rc -clock -layer M5

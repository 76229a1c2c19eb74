# Routed copy with one cell, one wire and one via in the keep-out
#
# Place a buffer in the thermal sensor's corner and give a new net a
# routed M3 wire, an M3-M4 via and an M4 patch there, as a late ECO or the
# router could leave them.
# check_routed must fail on keepout_instances and keepout_shapes.
odb::read_db [ord::get_db] $::env(ROUTED_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set left [expr {[$die xMax] - round(10.0 * $dbu)}]
set bottom [expr {[$die yMax] - round(10.0 * $dbu)}]

# One buffer 2 um inside the corner's south-west edge
set master [$db findMaster BUFx2_ASAP7_75t_R]
if {$master eq "NULL" || $master eq ""} {
    error "keepout_routed_bad: no BUFx2_ASAP7_75t_R master"
}
set inst [odb::dbInst_create $block $master keepout_bad_cell]
$inst setLocation [expr {$left + 2 * $dbu}] [expr {$bottom + 2 * $dbu}]
$inst setPlacementStatus PLACED

# One routed wire on M3, a via up to M4 and a 0.2 um patch on M4, 5 um
# inside the corner
set net [odb::dbNet_create $block keepout_bad_net]
set via ""
foreach candidate [$tech getVias] {
    if {[[$candidate getBottomLayer] getName] eq "M3" && [[$candidate getTopLayer] getName] eq "M4"} {
        set via $candidate
        break
    }
}
if {$via eq ""} {
    error "keepout_routed_bad: no M3 to M4 via in the technology"
}
set x [expr {$left + 5 * $dbu}]
set y [expr {$bottom + 5 * $dbu}]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer M3] ROUTED
$encoder addPoint $x $y
$encoder addPoint $x [expr {$y + 2 * $dbu}]
$encoder addTechVia $via
$encoder addRect -100 -100 100 100
$encoder end
puts "keepout_routed_bad: placed [$inst getName] and routed [$net getName] on M3 with via [$via getName] and an M4 patch in the keep-out"
odb::write_db $db $::env(BAD_ODB)
puts "keepout_routed_bad: wrote $::env(BAD_ODB)"

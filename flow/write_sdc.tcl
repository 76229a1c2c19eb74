# Bellbird-DWC hand-off constraints of one mode
#
# Reads a mode's SDC on the routed block and writes it out again, so that
# the port budgets, which the SDC sets against the mean register clock
# arrival of this layout, stand as plain input and output delays with their
# reference pins.

puts "write_sdc: $::env(MODE_SDC) on $::env(ROUTED_ODB)"
foreach library $::env(LIB_FILES) {
    read_liberty $library
}
read_db $::env(ROUTED_ODB)
read_spef $::env(ROUTED_SPEF)

# Tell the SDC that the tree is built, so that each budget counts from the
# register nearest the mean clock arrival, as in sign-off
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
write_sdc -no_timestamp $::env(SDC_OUT)
puts "write_sdc: wrote $::env(SDC_OUT)"

read_db $::env(VIEWS_ODB)

# Every layer that the block uses is blocked over the whole outline. M1 to M7
# carry its signals and M8 and M9 its grid, so a chip wire in a gap
# between the block's shapes would be checked by neither the block's sign-off
# nor the chip's, which sees only the abstract.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)

# Fill, tap and decap cells have no signal pins and no function, so they are
# left out of the netlist that the chip times and simulates. The GDS holds them.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {!$signals} {
            lappend physical [$master getName]
        }
    }
}
puts "views: [llength $physical] physical-only masters left out of the netlist: [lsort $physical]"
write_verilog -remove_cells $physical $::env(VIEWS_NETLIST)

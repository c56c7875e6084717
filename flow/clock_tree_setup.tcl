# The tree is built against the platform's clock wire estimate of 51 ohm/um,
# which is correlated with routed designs. An estimate on M5 (19 ohm/um) left
# the routed tree 63 ps slower on average and twice as skewed (route-1).

# SRAM clock pins leave the clock net here and join the register tree once it
# is built, because the tree builder gives macros a tree of their own that is
# clocked apart from the flip-flops.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isClocked] && [$iterm getNet] ne "NULL"} {
            lappend ::sram_clock_pins $iterm
            $iterm disconnect
        }
    }
}
puts "clock tree: [llength $::sram_clock_pins] SRAM clock pins set aside"

# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M4 and up. M5 is the layer of most of its length. With the platform's
# estimate the tree came out later and more skewed at global route (cts-3).
set_wire_rc -clock -layer M5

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

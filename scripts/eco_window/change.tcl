# Window trial, step 2: the repair round's edit on the routed gcd, as
# flow/eco.tcl makes it: an incremental global route around buffers put in
# front of the first input pins of TRIAL_BUFFERS cells, legalization, the
# changed nets' wires destroyed, and the lists that flow/eco_route.tcl reads.
set dir $::env(TRIAL_DIR)
foreach lib $::env(TRIAL_LIBS) {
    read_liberty $lib
}
read_db $dir/routed.odb
read_sdc $::env(TRIAL_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set block [ord::get_db_block]
set file [open $dir/routed_nets.txt w]
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        puts $file [$net getName]
    }
}
close $file
global_route -start_incremental
set added 0
foreach inst [$block getInsts] {
    if {$added >= $::env(TRIAL_BUFFERS)} break
    if {[[$inst getMaster] getType] ne "CORE"} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_R \
                -load_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]] \
                -buffer_name trial_buffer -net_name trial_net
            incr added
            break
        }
    }
}
detailed_placement
set changed [dict create]
set file [open $dir/changed_cells.txt w]
foreach inst [$block getInsts] {
    if {![string match trial_buffer* [$inst getName]]} continue
    puts $file [$inst getName]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed $net 1
        }
    }
}
close $file
set file [open $dir/ripped.txt w]
foreach net [dict keys $changed] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        puts $file [$net getName]
    }
}
close $file
global_route -end_incremental
puts "eco-window-trial: $added buffers, [dict size $changed] nets changed"
write_db $dir/repaired.odb

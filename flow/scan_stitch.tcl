# 16 chains by location: the scan flops are cut into 16 bands of equal count
# from south to north, and each chain runs east along the upper half of its
# band and back west along the lower half, so that it starts and ends near
# its pins on the west edge. SDFH has only QN, so every link inverts.
# Along a half band the flops of one clock gate follow each other, ordered by
# the mean x of the gate's flops, so that few links cross between gated
# branches of the tree, whose skew would need hold buffers.
set block [ord::get_db_block]
set chains 16

set flops {}
set clock_x {}
set synchronizer {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[string match u_reset_sync* [$inst getName]]} {
        lappend synchronizer $inst
        continue
    }
    lassign [$inst getLocation] x y
    set clock [[$inst findITerm CLK] getNet]
    lappend flops [list $inst $x $y $clock]
    dict lappend clock_x $clock $x
}
set flops [lmap entry $flops {
    set xs [dict get $clock_x [lindex $entry 3]]
    lreplace $entry 3 3 [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
}]

# The reset synchronizer leads chain 0, first stage then second stage, so its
# first stage feeds nothing but the second and never ends a chain.
if {[llength $synchronizer] != 2} {
    error "expected two reset synchronizer flip-flops, found [llength $synchronizer]"
}
set synchronizer [lsort -command {apply {{a b} {
    expr {[string match *first* [$a getName]] ? -1 : 1}
}}} $synchronizer]

set flops [lsort -integer -index 2 $flops]
set count [llength $flops]
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
for {set chain 0} {$chain < $chains} {incr chain} {
    set band [lrange $flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
    set middle [expr {[llength $band] / 2}]
    set eastward [lsort -integer -index 3 [lsort -integer -index 1 [lrange $band $middle end]]]
    set westward [lsort -integer -decreasing -index 3 \
        [lsort -integer -decreasing -index 1 [lrange $band 0 [expr {$middle - 1}]]]]
    set order [lmap entry [concat $eastward $westward] {lindex $entry 0}]
    if {$chain == 0} {
        set order [concat $synchronizer $order]
    }

    set link [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach flop $order {
        [$flop findITerm SI] connect $link
        set output [$flop findITerm QN]
        set link [$output getNet]
        if {$link eq "NULL"} {
            set link [odb::dbNet_create $block "[$flop getName]_scan"]
            $output connect $link
        }
    }

    # scan_out leaves its tie cell for a port buffer after the chain's last flop
    # Port buffering ran before stitching and passed over the tied output.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$port getNet]
    $port disconnect
    set buffer [odb::dbInst_create $block $port_buffer "scan_out${chain}_buffer"]
    set port_net [odb::dbNet_create $block "scan_out${chain}_net"]
    [$buffer findITerm A] connect $link
    [$buffer findITerm Y] connect $port_net
    $port connect $port_net
    $buffer setLocation {*}[$flop getLocation]
    $buffer setPlacementStatus PLACED
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbNet_destroy $tie_net
        if {[string match TIELO* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
        }
    }
    puts "scan: chain $chain has [llength $order] flip-flops"
}

# every cell of a lane's hierarchy, buffers from repair too, joins its lane's group
set block [ord::get_db_block]
set members [lrepeat 16 0]
foreach inst [$block getInsts] {
    if {[regexp {^gen_lane\\?\[(\d+)\\?\]\.u_lane[./]} [$inst getName] -> lane]} {
        if {[$inst getGroup] eq "NULL"} {
            [$block findGroup lane_$lane] addInst $inst
        }
        lset members $lane [expr {[lindex $members $lane] + 1}]
    }
}
puts "lane groups: [join $members { }] cells"
if {0 in $members} {
    error "a lane group has no cells"
}

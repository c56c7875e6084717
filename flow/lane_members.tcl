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

# buffers named outside the hierarchy
# Repair names its buffers at the top, so a buffer whose nets reach only
# cells of one lane joins that lane, or the legalizer must push it out of the
# column. Chains of buffers join one link at a time.
set loose {}
foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || ![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} continue
    set clocked 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            set clocked 1
        }
    }
    if {!$clocked} {
        lappend loose $inst
    }
}
set joined 0
set changed 1
while {$changed} {
    set changed 0
    set remaining {}
    foreach inst $loose {
        set groups {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm getSigType] ne "SIGNAL" || $net eq "NULL"} continue
            if {[llength [$net getBTerms]]} {
                lappend groups NULL
            }
            foreach other [$net getITerms] {
                if {[$other getInst] ne $inst} {
                    lappend groups [[$other getInst] getGroup]
                }
            }
        }
        set groups [lsort -unique $groups]
        if {[llength $groups] == 1 && $groups ne "NULL"} {
            $groups addInst $inst
            incr joined
            set changed 1
        } else {
            lappend remaining $inst
        }
    }
    set loose $remaining
}
puts "lane groups: $joined buffers joined their lane"

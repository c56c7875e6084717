# the program store mirrored in place (R0), which turns its pins to the west core edge
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        set box [$inst getBBox]
        set left [$box xMin]
        set bottom [$box yMin]
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setLocation $left $bottom
        $inst setPlacementStatus FIRM
    }
}

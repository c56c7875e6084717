# the program store mirrored in place, so that its pins face the north edge
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        set box [$inst getBBox]
        set left [$box xMin]
        set bottom [$box yMin]
        $inst setPlacementStatus PLACED
        $inst setOrient MXR90
        $inst setLocation $left $bottom
        $inst setPlacementStatus FIRM
    }
}

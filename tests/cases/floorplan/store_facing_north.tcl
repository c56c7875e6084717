# the program store mirrored, so that its pins face the north edge
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        $inst setPlacementStatus PLACED
        $inst setOrient MXR90
        $inst setPlacementStatus FIRM
    }
}

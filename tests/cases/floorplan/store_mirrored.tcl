# the program store mirrored in place (MXR90), which moves its pins off the M5 tracks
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

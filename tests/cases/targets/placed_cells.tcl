# every other cell left unplaced
set corners {}
set count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    if {[incr count] % 2} {
        $inst setPlacementStatus NONE
    }
}

# three cells in ten swapped to their SLVT twins
set corners {}
set count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    if {[incr count] % 10 >= 3} continue
    set twin [[ord::get_db] findMaster [regsub {_ASAP7_75t_[LR]$} [$master getName] _ASAP7_75t_SL]]
    if {$twin ne "NULL"} {
        $inst swapMaster $twin
    }
}

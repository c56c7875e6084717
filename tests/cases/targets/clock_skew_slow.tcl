# one leaf clock buffer 1.5 ns slow, against a budget that any sound tree meets
set corners {slow}
dict set limits clock_skew 1000.0
if {$corner eq "slow"} {
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set driver [[[[$inst findITerm CLK] getNet] getFirstOutput] getInst]
        if {[string match BUF* [[$driver getMaster] getName]]} break
    }
    set_assigned_delay -cell -from [get_pins [$driver getName]/A] -to [get_pins [$driver getName]/Y] 1500
}

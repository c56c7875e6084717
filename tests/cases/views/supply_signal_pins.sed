# VDD and VSS of the fast view turned back into plain input pins
# view: vdsp_FF.lib
# expect: ^FAIL liberty/FF/supply VDD, VSS declared as input signal pins
/pg_pin("V[DS][DS]")/,/}/ {
    s/pg_pin(/pin(/
    s/voltage_name : .*;/direction : input;/
    /pg_type/d
}

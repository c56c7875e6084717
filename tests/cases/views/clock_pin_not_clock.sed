# clk no longer marked as a clock pin in the fast view
# view: vdsp_FF.lib
# expect: ^FAIL liberty/FF/clock clk: clock false
/pin("clk")/,/^    }/ s/clock : true;/clock : false;/

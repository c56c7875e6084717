# noc_tvalid in the fast view slower than in the slow view
# view: vdsp_FF.lib
# expect: ^FAIL liberty/corners .*not on noc_tvalid
/pin("noc_tvalid")/,/^    }/ {
    /cell_rise\|cell_fall/,/}/ s/values("[^"]*")/values("2000.0,2000.0,2000.0,2000.0,2000.0,2000.0,2000.0")/
}

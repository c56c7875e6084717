# both clock-to-output tables of irq at SS set to 100 ps
# view: vdsp_SS.lib
# expect: ^FAIL liberty/SS/output irq
/pin("irq")/,/^    }/ {
    /cell_rise\|cell_fall/,/}/ s/values("[^"]*")/values("100.0,100.0,100.0,100.0,100.0,100.0,100.0")/
}

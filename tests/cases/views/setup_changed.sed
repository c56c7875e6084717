# both setup constraints of isp_tvalid at SS set to 400 ps
# view: vdsp_SS.lib
# expect: ^FAIL liberty/SS/setup isp_tvalid
/pin("isp_tvalid")/,/^    }/ {
    /timing_type : setup_rising/,/^      }/ s/values("[^"]*")/values("400.00000")/
}

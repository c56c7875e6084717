# isp_tready at SS given its internal wire as pin capacitance, over tables indexed by the outside load
# view: vdsp_SS.lib
# expect: ^FAIL liberty/SS/output isp_tready .* and 12.3919 fF of pin capacitance
/pin("isp_tready")/,/^    }/ s/capacitance : [0-9.]*;/capacitance : 12.3919;/

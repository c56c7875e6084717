# cells added by repair, the clock tree and fill join the supply nets
global_connect

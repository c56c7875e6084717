# The signal layers M2 to M7 at the platform's resistance and capacitance
# (setRC.tcl) times estimate_scale_r and estimate_scale_c, for the global
# route's estimate of the nets. Extracted parasitics are not touched.
set file [open $::env(FLOW_HOME)/platforms/asap7/setRC.tcl]
set scaled 0
foreach {line layer r c} [regexp -all -inline -line \
        {^set_layer_rc -layer (M[2-7]) -resistance (\S+) -capacitance (\S+)} [read $file]] {
    set_layer_rc -layer $layer -resistance [expr {$r * $::estimate_scale_r}] \
        -capacitance [expr {$c * $::estimate_scale_c}]
    incr scaled
}
close $file
if {$scaled != 6} {
    error "estimate_layers: $scaled of the six signal layers M2 to M7 found in the platform's setRC.tcl"
}
puts "estimate_layers: M2 to M7 at resistance x$::estimate_scale_r, capacitance x$::estimate_scale_c"

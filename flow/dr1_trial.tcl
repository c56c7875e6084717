# DR1_STORE=turned places the store as planned, R90 at the north edge of the
# spine; DR1_STORE=upright places it MY at the west end of the taller outline
# of the last resort, as a control of the same script.
set store_placement [expr {[info exists ::env(DR1_STORE)] ? $::env(DR1_STORE) : "turned"}]
set out build/flow/dr1/$store_placement
file mkdir $out
set platform $::env(FLOW_HOME)/platforms/asap7

# trial netlist
# Every input of the store is driven by a flop and every output captured by
# one, as in the sequencer (address, write enable) and the bundle register.
set netlist [open $out/dr1_trial.v w]
puts $netlist "module dr1_trial (clk, load_in, bundle_out);"
puts $netlist "  input clk;"
puts $netlist "  input load_in;"
puts $netlist "  output bundle_out;"
set inputs {}
for {set bit 0} {$bit < 8} {incr bit} { lappend inputs "addr_in\[$bit\]" }
for {set bit 0} {$bit < 128} {incr bit} { lappend inputs "wd_in\[$bit\]" }
lappend inputs we_in ce_in
set connections {}
set previous load_in
set index 0
foreach pin $inputs {
    puts $netlist "  wire drive_$index;"
    puts $netlist "  DFFHQNx1_ASAP7_75t_L drive_reg_$index (.CLK(clk), .D($previous), .QN(drive_$index));"
    lappend connections ".$pin\(drive_$index\)"
    set previous drive_$index
    incr index
}
for {set bit 0} {$bit < 128} {incr bit} {
    puts $netlist "  wire read_$bit;"
    puts $netlist "  wire bundle_$bit;"
    puts $netlist "  DFFHQNx1_ASAP7_75t_L bundle_reg_$bit (.CLK(clk), .D(read_$bit), .QN(bundle_$bit));"
    lappend connections ".rd_out\[$bit\](read_$bit)"
}
# the captured bundle folds into one output so that no flop is left unread
set previous bundle_0
for {set bit 1} {$bit < 128} {incr bit} {
    puts $netlist "  wire fold_$bit;"
    puts $netlist "  XOR2x1_ASAP7_75t_L fold_gate_$bit (.A($previous), .B(bundle_$bit), .Y(fold_$bit));"
    set previous fold_$bit
}
puts $netlist "  assign bundle_out = $previous;"
lappend connections ".clk(clk)"
puts $netlist "  fakeram_256x128 u_prog_store ([join $connections {, }]);"
puts $netlist "endmodule"
close $netlist

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*] {
    read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_verilog $out/dr1_trial.v
link_design dr1_trial
create_clock -name core_clk -period 1111 [get_ports clk]

# The core top sits at a multiple of 2.16 um, where rows and M4 tracks meet.
if {$store_placement eq "turned"} {
    initialize_floorplan -site asap7sc7p5t -die_area {0 0 299.16 76.68} -core_area {1.08 1.08 298.08 75.6}
    source $platform/openRoad/make_tracks.tcl
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set store [$block findInst u_prog_store]
    set left [expr {([$core xMin] + [$core xMax] - [[$store getMaster] getHeight]) / 2}]
    $store setOrient R90
    $store setLocation $left [expr {[$core yMax] - [[$store getMaster] getWidth]}]

    # the pins stand 0.288 um apart, six M5 tracks, so a shift under one track puts all on tracks
    set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX]
    set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
    set pin [[$store findITerm rd_out\[0\]] getBBox]
    set shift [expr {(([$pin xMin] + [$pin xMax]) / 2 - [lindex $tracks 0]) % $pitch}]
    if {$shift > $pitch / 2} {
        set shift [expr {$shift - $pitch}]
    }
    $store setLocation [expr {$left - $shift}] [expr {[$core yMax] - [[$store getMaster] getWidth]}]
    $store setPlacementStatus FIRM
} else {
    initialize_floorplan -site asap7sc7p5t -die_area {0 0 352.08 89.64} -core_area {1.08 1.08 351.0 88.56}
    source $platform/openRoad/make_tracks.tcl
    set store [[ord::get_db_block] findInst u_prog_store]
    $store setOrient MY
    $store setLocation 1080 4560
    $store setPlacementStatus FIRM
}

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 2 -halo_width_y 2
source flow/pdn.tcl
pdngen

place_pins -hor_layers M4 -ver_layers M5
global_placement -density 0.6 -pad_left 1 -pad_right 1
detailed_placement
check_placement -verbose
write_db $out/dr1_placed.odb

# route
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M2-M7
global_route -congestion_report_file $out/congestion.rpt
if {[catch {detailed_route -output_drc $out/route_drc.rpt -verbose 1} message]} {
    puts "dr1: detailed route stopped: $message"
    exit 1
}
write_db $out/dr1_trial.odb
write_def $out/dr1_trial.def

# pin reach: a routed M4 wire, patch or via down to M4 must touch every store pin
proc touches {box x1 y1 x2 y2} {
    expr {min($x1, $x2) <= [$box xMax] && max($x1, $x2) >= [$box xMin] &&
          min($y1, $y2) <= [$box yMax] && max($y1, $y2) >= [$box yMin]}
}

proc reaches {wire pin_box} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set last {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION ||
            $opcode == $odb::dbWireDecoder_SHORT || $opcode == $odb::dbWireDecoder_VWIRE} {
            set layer [[$decoder getLayer] getName]
            set last {}
        } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
            set point [$decoder getPoint]
            if {$layer eq "M4" && [llength $last] && [touches $pin_box {*}$last {*}$point]} {
                return 1
            }
            if {$layer eq "M4" && [touches $pin_box {*}$point {*}$point]} {
                return 1
            }
            set last $point
        } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
            set via [$decoder getTechVia]
            set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            if {"M4" in $layers && [llength $last] && [touches $pin_box {*}$last {*}$last]} {
                return 1
            }
            set layer [expr {[lindex $layers 0] eq $layer ? [lindex $layers 1] : [lindex $layers 0]}]
        } elseif {$opcode == $odb::dbWireDecoder_RECT} {
            lassign [$decoder getRect] left bottom right top
            lassign $last x y
            if {$layer eq "M4" && [touches $pin_box [expr {$x + $left}] [expr {$y + $bottom}] \
                    [expr {$x + $right}] [expr {$y + $top}]]} {
                return 1
            }
        }
    }
    return 0
}

set block [ord::get_db_block]
set store [$block findInst u_prog_store]
set reached 0
set missed {}
foreach iterm [$store getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set wire [[$iterm getNet] getWire]
    if {$wire ne "NULL" && [reaches $wire [$iterm getBBox]]} {
        incr reached
    } else {
        lappend missed [[$iterm getMTerm] getName]
    }
}
puts "dr1: program store [$store getOrient] at [$store getLocation], pins reached $reached, missed [llength $missed]"
if {[llength $missed]} {
    puts "dr1: missed pins $missed"
}
puts "dr1: routed [design_is_routed -verbose]"

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# m5 straps between program store pins
# The program store pins stand 0.288 um apart and are reached on M5 from the
# south, so every M5 strap of 0.12 um is centred midway between two pin
# tracks, VDD and VSS in neighbouring gaps, at a pitch of 19 pin gaps.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set pin_pitch 0.288
set m5_width 0.12
set m5_pitch [expr {19 * $pin_pitch}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set box [$iterm getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        break
    }
}
set strap_left [expr {$pin_x + $pin_pitch / 2 - $m5_width / 2}]
set m5_offset [expr {fmod(fmod($strap_left - $core_left, $m5_pitch) + $m5_pitch, $m5_pitch)}]

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing [expr {$pin_pitch - $m5_width}] \
    -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch 10.944 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts stand 45 nm apart at least
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
# V8 arrays at the default pitch break the layout's via rules
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# scratchpad banks: upright, M4 rails joined by M5 straps over the bank
define_pdn_grid -name bank -macro -cells fakeregfile_128x64 -orient {R0 MY R180 MX} \
    -voltage_domains CORE -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_stripe -grid bank -layer M5 -width $m5_width -spacing 0.288 -pitch 2.016 -offset 0.6
add_pdn_connect -grid bank -layers {M4 M5}
add_pdn_connect -grid bank -layers {M5 M6}

# program store: turned, so its M4 rails run north to south under M6 straps
define_pdn_grid -name store -macro -cells fakeram_256x128 -orient {R90 R270 MXR90 MYR90} \
    -voltage_domains CORE -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_stripe -grid store -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 1.0
add_pdn_connect -grid store -layers {M4 M6}
add_pdn_connect -grid store -layers {M6 M7} -cut_pitch {0.34 0.08}

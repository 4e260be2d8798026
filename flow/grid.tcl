add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# M5 straps on free M7 tracks, so the M7 pads of their stacks miss the reserved ones
# offsets count from the core edge to a strap's centre line.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m7_tracks [[$block findTrackGrid [[[ord::get_db] getTech] findLayer $reserved_layer]] getGridX]
set free_step [expr {$reserved_every * double([lindex $m7_tracks 1] - [lindex $m7_tracks 0]) / $dbu}]
set m5_offset [expr {double([lindex $m7_tracks 1] - [[$block getCoreArea] xMin]) / $dbu}]
while {$m5_offset < 0} {
    set m5_offset [expr {$m5_offset + $free_step}]
}

define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
dict with strap_m5 {
    add_pdn_stripe -grid core -layer M5 -width $width -pitch $pitch -spacing [expr {$free_step - $width}] -offset $m5_offset
}
set m6_offset 1.0
dict with strap_m6 {
    add_pdn_stripe -grid core -layer M6 -width $width -pitch $pitch -spacing 0.096 -offset $m6_offset
}
# M8 straps midway between M6 pairs, so the M6 pads of the M5 to M8 stacks touch no M6 strap
dict with strap_m8 {
    set m6_pitch [dict get $strap_m6 pitch]
    set m6_width [dict get $strap_m6 width]
    set offset [expr {$m6_offset + $m6_width + 0.096 / 2 + $m6_pitch / 2}]
    add_pdn_stripe -grid core -layer M8 -width $width -pitch $pitch -spacing [expr {$pitch / 2 - $width}] -offset $offset
}
dict with strap_m9 {
    add_pdn_stripe -grid core -layer M9 -width $width -pitch $pitch -spacing [expr {$pitch / 2 - $width}] -offset 2.0
}
add_pdn_connect -grid core -layers {M1 M5}
add_pdn_connect -grid core -layers {M5 M6}
# one cut column keeps the M7 pad of the stack on a single free track
add_pdn_connect -grid core -layers {M5 M8} -max_columns 1 -cut_pitch 0.078 -ongrid M7
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM supply pins on M4
define_pdn_grid -name memory -macro -cells $macro_master -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid memory -layers {M4 M5}

pdngen

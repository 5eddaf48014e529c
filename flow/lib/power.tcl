# ---------------------------------------------------------------------------
# power.tcl : supply grid from rails to the M8 and M9 mesh
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
stage_settings power

load_stage $build_dir/03_scan.odb
supply_connect

proc strap {grid layer settings} {
  add_pdn_stripe -grid $grid -layer $layer -width [dict get $settings width] \
    -spacing [dict get $settings spacing] -pitch [dict get $settings pitch] \
    -offset [dict get $settings offset]
}

# ----- core grid ------------------------------------------------------------
set_voltage_domain -name CORE -power $power_net -ground $ground_net
define_pdn_grid -name core -voltage_domains CORE -pins $supply_layers

add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
strap core M5 $m5_strap
strap core M6 $m6_strap

set track_pitch $rule_reserved_pitch_um
set reserved_x  $rule_reserved_offset_um
set m7_pitch    [expr {$track_pitch * $rule_reserved_every * $m7_strap_period}]
# pdngen takes this offset to the strap's centre line. Only the middle track
# between two reserved ones keeps the obstructions' spacing, so VDD and VSS
# take the middle tracks of neighbouring groups. A strap one track wide gives
# its end vias to M8 no enclosure at the sides (V7.M7.EN.1), so the straps
# run on to the die's edge, past the last M8 strap.
foreach net [list $power_net $ground_net] track [list 2 [expr {$rule_reserved_every + 2}]] {
  add_pdn_stripe -grid core -layer M7 -nets $net -width $m7_strap_width -pitch $m7_pitch \
    -offset [expr {$reserved_x + $track * $track_pitch}] -extend_to_boundary
}

strap core M8 $m8_strap
strap core M9 $m9_strap

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# ----- macro grid -----------------------------------------------------------
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_master \
  -halo $macro_grid_halo -grid_over_boundary
strap macros M5 $macro_m5_strap
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# ----- checks ---------------------------------------------------------------
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
foreach net [list $power_net $ground_net] {
  check_power_grid -net $net
}

save_stage 04_power

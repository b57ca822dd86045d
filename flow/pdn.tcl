# Power grid

set stage_input $::env(FLOW_RESULTS)/floorplan/$::env(DESIGN_NAME).odb
source flow/load.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# M7 pairs between the reserved stripes
# The stripes are centred in every second gap between M5 pairs, so the free
# band between two stripes is centred on the gap in between.
set m5_pair [expr {2 * [dict get $pdn_m5 width] + [dict get $pdn_m5 spacing]}]
set m5_start [expr {[dict get $pdn_m5 offset] - [dict get $pdn_m5 width] / 2.0}]
set stripe_middle [expr {$m5_start + $m5_pair + ([dict get $pdn_m5 pitch] - $m5_pair) / 2.0}]
set band_middle [expr {$stripe_middle + $m7_stripe_pitch_um / 2.0}]
dict set pdn_m7 offset [expr {$band_middle - ([dict get $pdn_m7 width] + [dict get $pdn_m7 spacing]) / 2.0}]

foreach {layer strap} [list M5 $pdn_m5 M6 $pdn_m6 M7 $pdn_m7 M8 $pdn_m8 M9 $pdn_m9] {
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] \
    -spacing [dict get $strap spacing] -pitch [dict get $strap pitch] \
    -offset [dict get $strap offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts need 78 nm of pitch, and V8 cuts 114 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_v6
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_v8

# Macro grids
# The fakeram supply pins run across the macro on M4, and M5 straps cross them.
# The macro grid's halo is half the rows' halo, so that the core straps still
# reach the last rail beside a macro.
define_pdn_grid -name macro -macro -default -voltage_domains CORE \
  -halo [expr {$macro_halo_um / 2.0}] -starts_with POWER
add_pdn_stripe -grid macro -layer M5 -width [dict get $pdn_macro_m5 width] \
  -spacing [dict get $pdn_macro_m5 spacing] -pitch [dict get $pdn_macro_m5 pitch] \
  -offset [dict get $pdn_macro_m5 offset]
add_pdn_connect -grid macro -layers {M4 M5}
add_pdn_connect -grid macro -layers {M5 M6}

file delete $results/pdn/failed_vias.rpt
pdngen -failed_via_report $results/pdn/failed_vias.rpt
check_power_grid -net VDD
check_power_grid -net VSS

write_db $results/pdn/$design.odb
write_def $results/pdn/$design.def

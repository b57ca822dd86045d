# Floorplan

set stage_input $::env(FLOW_RESULTS)/synth/$::env(DESIGN_NAME).v
source flow/load.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Area with scan flops
# Every DFFHQN becomes the SDFH of the same drive after the floorplan, so
# the outline is sized from the scan twins' area.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    continue
  }
  foreach {flop twin} $scan_twins {
    if {[string match ${flop}_* $name]} {
      set master [[ord::get_db] findMaster [string map [list $flop $twin] $name]]
      break
    }
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Core size
# A frozen outline wins over the estimate. The grid of 2.16 um fits both the
# row height and the M4 pin pitch of the macros.
set grid 2.16
if {[info exists ::env(CORE_SIZE_UM)]} {
  lassign $::env(CORE_SIZE_UM) core_width core_height
} elseif {[llength $frozen_core_um] == 2} {
  lassign $frozen_core_um core_width core_height
} else {
  set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
  set core_width [expr {$grid * round(sqrt($core_area * $aspect_ratio) / $grid)}]
  set core_height [expr {$grid * round($core_width / $aspect_ratio / $grid)}]
}
set die_width [expr {$core_width + 2 * $core_margin_um}]
set die_height [expr {$core_height + 2 * $core_margin_um}]
puts [format "Floorplan: cells %.1f um2 with scan flops, macros %.1f um2" $cell_area $macro_area]
puts [format "Floorplan: core %.2f x %.2f um, utilization %.1f %%" $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_um $core_margin_um \
                [expr {$core_margin_um + $core_width}] [expr {$core_margin_um + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Macros, taps and pins
source flow/macros.tcl
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo_um -halo_width_y $macro_halo_um
source flow/pins.tcl

# M7 reservation
# Stripes run the full height of the die. Each sits in the middle of a gap
# between two M5 strap pairs, so that the grid's via stacks to M8 never land
# inside one.
set m7 [[ord::get_db_tech] findLayer M7]
set m5_offset [dict get $pdn_m5 offset]
set m5_pair [expr {2 * [dict get $pdn_m5 width] + [dict get $pdn_m5 spacing]}]
set m5_pitch [dict get $pdn_m5 pitch]
set stripe_width [expr {$m7_stripe_tracks * [$m7 getPitch] / double($dbu)}]
set m5_start [expr {$core_margin_um + $m5_offset - [dict get $pdn_m5 width] / 2.0}]
set gap_middle [expr {$m5_start + $m5_pair + ($m5_pitch - $m5_pair) / 2.0}]
set stripe_count 0
for {set x [expr {$gap_middle - $stripe_width / 2.0}]} {$x + $stripe_width <= $die_width} \
    {set x [expr {$x + $m7_stripe_pitch_um}]} {
  odb::dbObstruction_create $block $m7 [expr {round($x * $dbu)}] 0 \
    [expr {round(($x + $stripe_width) * $dbu)}] [expr {round($die_height * $dbu)}]
  incr stripe_count
}
puts "Floorplan: $stripe_count M7 stripes of [format %.3f $stripe_width] um ($m7_stripe_tracks tracks)"

write_db $results/floorplan/$design.odb
write_def $results/floorplan/$design.def

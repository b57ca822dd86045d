# Flow settings for ararat_wm, by stage

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set site asap7sc7p5t
set thread_count 4

# Libraries
# LVT is the base flavour of logic and flops. SLVT stays available to
# synthesis and repair for the paths that need it, and the clock trees are
# built of it (flow/cts.tcl).
set vt_flavours {LVT SLVT}
set vt_tags {LVT L SLVT SL}
set cell_lefs {}
foreach vt $vt_flavours {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_[dict get $vt_tags $vt]_1x_220121a.lef
}

# The SRAM views are the run's own copies (flow/macro_views.py), whose supply
# stripes keep the deck's M4 spacing to the signal pins.
set macro_masters {fakeram7_128x64 fakeram_256x128}
set macro_lefs {}
set macro_libs {}
foreach macro $macro_masters {
  lappend macro_lefs $::env(FLOW_RESULTS)/macros/$macro.lef
  lappend macro_libs $lib_dir/$macro.lib
}

foreach {corner code} {slow SS fast FF} {
  set libs {}
  foreach vt $vt_flavours {
    lappend libs $lib_dir/asap7sc7p5t_AO_${vt}_${code}_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_OA_${vt}_${code}_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${code}_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
  }
  set cell_libs($corner) $libs
}
set corners {slow fast}

# Synthesis
# Flops are kept to DFFHQN, which has a scan twin of the same drive. DFFHQx4
# has none, and no scan flop has an asynchronous reset.
set synth_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*
}
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# Layout cell choice
set layout_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*}
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set hold_buffer BUFx2_ASAP7_75t_L
set scan_buffer BUFx4_ASAP7_75t_L

# Floorplan
# The outline follows from the first synthesis at the target utilization and
# is then frozen here, so that it never grows with later netlists. At RTL
# freeze (WAVE_SLOTS = 33) the rule gave 259.20 x 162.00 um at 60.1 %.
set target_utilization 0.60
set aspect_ratio 1.6
set frozen_core_um {259.20 162.00}
set core_margin_um 2.16

# Macros
set macro_halo_um 1.08
set hold_buffers_per_input 5
set hold_buffer_fill 0.6
set hit_bank_pattern {u_hit_store*}
set lane_map_pattern {u_lane_map*}
set reconv_pattern {u_reconv*}
# A hit-bank pair's channel holds two write queues and two read registers
# (730 scan flops, 266 um2) with their inverters and muxes (about 60 um2). At
# 60 % that takes 25.2 um beside the pair's 21.6 um, and both halos and
# hold-buffer keep-outs add 6.5 um. The reconvergence pairs need 5.9 um for
# their registers and 2.2 um for halos. The east strip holds the write-back
# and issue registers along the pins.
set hit_bank_channel_um 32.4
set reconv_channel_um 8.2
set east_strip_um 12.0

# Pins
set pin_edges {
  left   {trv_}
  right  {seq_ iss_ wb_}
  bottom {s_axi_ scan_ clk axi_clk rst_n axi_rst_n}
}
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5}

# Routing
set signal_layers M2-M7
set clock_layers M4-M7

# The compute unit owns at least a third of the M7 tracks over the block. They
# are blocked as evenly spaced stripes that sit between the power via columns.
# A stripe takes 58 of the 168 tracks of its period, two more than a third,
# because the half period at the die's edges carries no stripe.
set m7_stripe_pitch_um 10.752
set m7_stripe_tracks 58

# Power grid
# Every strap layer meets the next one up, so no via stack passes a layer
# without a strap (a stack from M5 to M8 leaves an M6 pad 1.5 um tall, over
# the M6 width limit). The M7 pairs sit in every second free band between the
# reserved stripes, under the M9 pairs. The M8 pitch is half the M9 pitch,
# because the hit-bank columns drew 6 % of drop at 21.6 um. Over a macro the
# M5 straps keep clear of both edges, away from the M4 signal pins. Offsets
# are strap centres from the core's lower left corner.
set pdn_m5 {width 0.120 spacing 0.072 pitch 5.376 offset 0.300}
set pdn_m6 {width 0.288 spacing 0.096 pitch 5.400 offset 0.513}
set pdn_m7 {width 0.544 spacing 0.500 pitch 21.504}
set pdn_m8 {width 1.600 spacing 1.000 pitch 10.800 offset 2.100}
set pdn_m9 {width 1.600 spacing 1.000 pitch 21.504 offset 3.000}
set pdn_macro_m5 {width 0.120 spacing 0.072 pitch 5.376 offset 1.500}
set cut_pitch_v6 0.078
set cut_pitch_v8 0.114

# Placement
set place_density 0.68

# Repair ahead of detailed routing
# The placement, clock tree and global-route repairs keep this much setup in
# hand at the 1.15 GHz period, so that the routed database starts the 1.2 GHz
# timing ECO (833.3 ps, 36.2 ps shorter) with few ends short. The routed
# repairs keep their own 5 ps.
set early_setup_margin 30
set scan_chains 16
set scan_max_fanout 24

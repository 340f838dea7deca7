# platform
set design pvm
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# LVT comes first, so flops, ties and clock buffers are LVT
set vt_tags {L R SL}
set primary_vt [lindex $vt_tags 0]
set vt_names {L LVT R RVT SL SLVT}

set macro_masters {fakeram7_128x64 fakeram_256x64 fakeregfile_128x64}

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_tags {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
  lappend macro_lefs $lef_dir/$master.lef
  lappend macro_libs $lib_dir/$master.lib
}

# corner name, Liberty corner, date stamps of the kit's files
set corners {ss SS ff FF}
proc corner_libs {corner vts} {
  global lib_dir
  set libs {}
  foreach vt $vts {
    set flavor [dict get $::vt_names $vt]
    foreach group {AO OA SIMPLE} {
      lappend libs $lib_dir/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_211120.lib.gz
    }
    lappend libs $lib_dir/asap7sc7p5t_INVBUF_${flavor}_${corner}_nldm_220122.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
  }
  return $libs
}

set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# synthesis
set synth_clock_ps 889
set synth_driver BUFx2_ASAP7_75t_$primary_vt
set synth_load_ff 3.9
set tie_high "TIEHIx1_ASAP7_75t_$primary_vt H"
set tie_low "TIELOx1_ASAP7_75t_$primary_vt L"
set synth_buffer "BUFx2_ASAP7_75t_$primary_vt A Y"
# SLVT is left to timing repair, because the final mix allows only a quarter of the cells
set synth_vts {L R}

# floorplan
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set aspect_ratio 4.0
set target_utilization 0.54
set die_margin 1.08
# core from the first full synthesis at 54%, then fixed
set core_width 0
set core_height 0

# macro row along the north core edge, west to east, as fractions of the core length
set stats_zone_start 0.22
set corr_zone_start 0.40
set macro_halo 1.0
set pin_channel 10.0
set back_gap 1.0
set macro_row {
  {stats_sram  fakeram7_128x64    *u_stats*  MY}
  {frame_buf   fakeram_256x64     *u_stats*  R0}
  {history_0   fakeram_256x64     *u_corr*   MY}
  {history_1   fakeram_256x64     *u_corr*   R0}
  {acc_0       fakeregfile_128x64 *u_corr*   MY}
  {acc_1       fakeregfile_128x64 *u_corr*   R0}
  {acc_2       fakeregfile_128x64 *u_corr*   MY}
  {acc_3       fakeregfile_128x64 *u_corr*   R0}
  {acc_4       fakeregfile_128x64 *u_corr*   R0}
}

# pins
set pin_layer_h M4
set pin_layer_v M5
set north_pins {cr_a_valid cr_a_data* cr_b_valid cr_b_data*}
set north_span {0.02 0.20}
set apb_pins {apb_* irq}
set apb_span {0.24 0.38}
set south_misc_pins {clk_core rst_core_n pclk presetn scan_en scan_in* scan_out*}
set south_misc_span {0.02 0.20}

# power grid
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set m8_strap {width 1.6 spacing 0.4 pitch 21.6 offset 2.0}
set m9_strap {width 1.6 spacing 0.4 pitch 21.6 offset 2.0}
set macro_m5_strap {width 0.12 spacing 0.072 pitch 2.7 offset 0.6}
set macro_m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set supply_pin_layer M9

# signal routing layers, M8 and M9 carry power only
set signal_layers M2-M7
set clock_layers M4-M7

# scan, chains 0 to 6 on clk_core, 7 on pclk
set scan_chains {
  clk_core {0 1 2 3 4 5 6}
  pclk     {7}
}
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# placement
set place_density 0.65
set place_pad 1
set tap_distance 25

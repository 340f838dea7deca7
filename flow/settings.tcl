# platform
set design pvm
if {[info exists ::env(DESIGN)]} {
  set design $::env(DESIGN)
}
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# LVT comes first, so flops, ties and clock buffers are LVT (the kit's default is RVT)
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

# setup at SS and hold at FF, where the flow's default is the fast corner alone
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

# the kit's list, plus the flops without a scan twin and the latches
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# synthesis
set synth_clock_ps 889
set synth_driver BUFx2_ASAP7_75t_$primary_vt
set synth_load_ff 3.9
set tie_high "TIEHIx1_ASAP7_75t_$primary_vt H"
set tie_low "TIELOx1_ASAP7_75t_$primary_vt L"
set synth_buffer "BUFx2_ASAP7_75t_$primary_vt A Y"
# SLVT is left to timing repair, since the final mix allows it on a quarter of the cells
set synth_vts {L R}

# floorplan
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set aspect_ratio 4.0
set target_utilization 0.54
set die_margin 1.08
# the core comes from the frozen design's synthesis (7,863 um2 of cells and
# 3,592 um2 of macros) at 54% with a 4:1 die, and stays fixed; zero derives it again
set core_width 294.840
set core_height 72.090
set max_utilization 0.70

# macro row along the north core edge
# a 1 um halo in place of the kit's 10 um keeps the row within 80% of the
# length, and the pin edges get channels of their own.
set macro_halo 1.0
set macro_pitch_y 0.048
set pin_channel 10.0
set back_gap 1.0
set tap_distance 25
# each entry takes the instances of its master under its hierarchy, in name
# order, and a zone start (a fraction of the core length) restarts the walk
# eastward. The accumulator banks come in pairs whose pin edges face one
# channel, and an odd last bank faces the back of the one before it.
set macro_row {
  {fakeram7_128x64    *u_stats*  1   MY    0.22}
  {fakeram_256x64     *u_stats*  1   R0    {}}
  {fakeram_256x64     *u_corr*   1   MY    0.40}
  {fakeram_256x64     *u_corr*   1   R0    {}}
  {fakeregfile_128x64 *u_corr*   all pairs {}}
}

# pins
# Each group starts at its x (um) and runs east in the order given, one pin
# every nine M5 tracks (0.432 um), which leaves eight free tracks between pins
# for the abutting block's wires and fits each carrier-recovery port's 65 pins
# into the 28 um over its front end. Buses run in bit order, low bit west.
set pin_layer_v M5
set pin_pitch 0.432
set pin_size {0.024 0.084}
set pin_plan {
  top    3.036   {cr_a_valid cr_a_data[0:63]}
  top    33.036  {cr_b_valid cr_b_data[0:63]}
  bottom 72.012  {apb_psel apb_penable apb_pwrite apb_paddr[0:13] apb_pwdata[0:31]
                  apb_pstrb[0:3] apb_pprot[0:2] pclk presetn
                  apb_prdata[0:31] apb_pready apb_pslverr irq scan_in[7] scan_out[7]}
  bottom 144.012 {scan_in[0:6] rst_core_n}
  bottom 148.476 {clk_core}
  bottom 149.916 {scan_en scan_out[0:6]}
}

# power grid
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
# M6 and M8 both run east to west, so sparse M7 straps under the M9 ones join them
set m7_strap {width 0.544 spacing 0.4 pitch 21.6 offset 2.0}
set m8_strap {width 1.6 spacing 0.4 pitch 5.4 offset 5.0}
set m9_strap {width 1.6 spacing 0.4 pitch 10.8 offset 2.0}
set macro_m5_strap {width 0.12 spacing 0.072 pitch 2.7 offset 0.6}
set macro_m7_strap {width 0.544 spacing 0.4 pitch 5.4 offset 1.0}
set supply_pin_layer M9
set grid_layers {M1 M2 M5 M6 M7 M8 M9}
set m6_m7_cut_pitch 0.078
set m7_m8_cut_pitch 0.078
set m8_m9_cut_pitch 0.114

# signal routing layers, M8 and M9 carry power only
set signal_layers M2-M7
set clock_layers M4-M7
set clock_wire_layer M5
set clock_rule_layers {M4 M5 M6 M7}
set cts_options {}
set balance_rounds 3
set balance_window 30
# a few leaves with long wires would otherwise set the target for all
set balance_quantile 0.98
if {[info exists ::env(CTS_OPTIONS)]} {
  set cts_options $::env(CTS_OPTIONS)
}
# stages whose database holds a built clock tree
set tree_stages {cts repair route_global route balance trim eco leakage final}
# the stage that the ECO starts from: the flavour trim of the clock tree,
# and the routed stage that the trim reads (a block's own settings may put a
# balance stage between them)
set routed_stage trim
set trim_from route
set route_adjustment 0.25

# scan, chains 0 to 6 on clk_core, 7 on pclk
set scan_chains {
  clk_core {0 1 2 3 4 5 6}
  pclk     {7}
}
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
# after the tree, each chain takes the nearest of this many leaves next
set scan_reorder_window 6

# placement
# 0.65 against the kit's 0.60, because the macro row leaves less free area
set place_density 0.65
set global_place_modes {-timing_driven -routability_driven}
if {[info exists ::env(GLOBAL_PLACE_MODES)] && $::env(GLOBAL_PLACE_MODES) ne ""} {
  set global_place_modes $::env(GLOBAL_PLACE_MODES)
}
set max_fanout 24
set tie_separation 2.0
set setup_margin 0
set hold_margin 10
set repair_tns 100

# layout picture, cells coloured by unit
set image_units {u_stokes_a u_stokes_b u_bank u_stats u_corr u_regs}

# routing and sign-off stages
set eco_setup_margin 20
set eco_hold_margin 5
set eco_flop_slew 250
set eco_flop_sizes {SDFHx1 SDFHx2 SDFHx3 SDFHx4}
# a register still short after sizing gets one clock buffer (about 25 ps
# at SS and 15 at FF) when its own paths and hold checks have this much (ps)
set eco_skew_room 45
set eco_skew_hold 25
# nets of cells this close to a changed cell are routed again in the ECO (um);
# 0 routes only the changed nets and those named by a failed route
set eco_access_reach 0
# detailed routes of the ECO, each after clearing the nets of a cell whose pin
# lost its access points
set eco_route_attempts 6

# leakage recovery
# setup slack kept at SS (or the slack before recovery, if lower)
set leakage_setup_margin 5
# rounds of faster flavours on the failing paths before recovery
set leakage_speedup_rounds 20
# a swap moves the clock leaves and the loads of the paths around it by a
# few tenths of a ps, which this much of the floor allows (ps)
set leakage_tolerance 0.3
# a round swaps the cells whose worst slack is above its threshold (ps); a
# path then slows by up to a fifth of its cell delay, so the first round
# takes only paths that can lose that much
set leakage_thresholds {250 160 110 80 60 45 35 25 18 12}
# cells whose output slew is above this (ps) keep their flavour
set leakage_max_slew 200
# failing paths read per give-back pass
set leakage_paths 200

# every flavour, since a gap takes the filler of its neighbours' implant
set fill_cells {}
foreach vt $vt_tags {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# the derivative's own floorplan and stages
if {$design ne "pvm"} {
  source flow/$design.tcl
}

# clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name pclk -period $apb_period [get_ports pclk]

set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -setup 150 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks {clk_core pclk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan enable by mode
# func holds scan_en at 0. Shift leaves it free, so that the enable tree and
# both inputs of every scan flop are timed at the shift clock, where the
# enable switches between shift and capture. The flow leaves it free at the
# func clock as well, for hold repair of the chains, and takes its setup
# paths out there because shift times them.
if {[info exists scan_enable]} {
  set_case_analysis $scan_enable [get_ports scan_en]
} elseif {![info exists scan_enable_timed]} {
  set_false_path -setup -from [get_ports scan_en]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM and register file masters have a typical view only, so their own
# delays take 10% each way in place of the 5%.
foreach macro {fakeram7_128x64 fakeram_256x64 fakeregfile_128x64} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# port drive and load
# the clocks come from the last buffer of the chip's clock tree, which
# replaces their BUFx2
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {clk_core pclk}]
set_load 10 [all_outputs]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set apb_outside [at_mean_arrival pclk]

# clk_core: carrier recovery
set cr_inputs [get_ports {cr_a_valid cr_a_data[*] cr_b_valid cr_b_data[*]}]
set_input_delay {*}$core_outside -max $cr_input_budget $cr_inputs
set_input_delay {*}$core_outside -min 0 $cr_inputs

# clk_core: scan chains 0 to 6 and the enable
set scan_core_budget [expr {0.3 * $core_period}]
set scan_core_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max $scan_core_budget $scan_core_inputs
set_input_delay {*}$core_outside -min 0 $scan_core_inputs
set_output_delay {*}$core_outside -max $scan_core_budget $scan_core_outputs
set_output_delay {*}$core_outside -min 0 $scan_core_outputs

# pclk: APB and interrupt
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]
set_input_delay {*}$apb_outside -max $apb_budget $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max $apb_budget $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# pclk: scan chain 7
set scan_apb_budget [expr {0.3 * $apb_period}]
set_input_delay {*}$apb_outside -max $scan_apb_budget [get_ports {scan_in[7]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_outside -max $scan_apb_budget [get_ports {scan_out[7]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[7]}]

# resets
# rst_core_n and presetn are asynchronous at the pins and only reach
# two-flop synchronizers, so the wire to the first stages is bounded, not timed.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n presetn}]

# presetn also forces the APB outputs idle without a register, so that path
# gets the outside budget on top of the same bound.
set_max_delay [expr {$core_period + $apb_budget}] -ignore_clock_latency -from [get_ports presetn] -to $apb_outputs

# crossings between clk_core and pclk
# Every crossing is a synchronized level or toggle, or data held stable until
# one of those selects it, so each path is bounded by one clk_core period in
# place of a check against an edge of the unrelated clock.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core]

# Every crossing is a synchronized level or toggle, whose first stage samples
# at any time, or data held stable from before its qualifier changes until
# the other side has taken it, so only the bound above applies and there is
# no hold requirement. Flat synthesis names some of these registers after
# the top-level nets that they drive (acc_rd_lag, peak_*), so the exception
# names the clocks rather than the registers.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]

# func timing of the ports for the view check

# clocks
create_clock -name clk_core -period 889 [get_ports clk_core]
create_clock -name pclk -period 5000 [get_ports pclk]
set_propagated_clock [all_clocks]

set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -setup 150 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks {clk_core pclk}]

# Each reset is given a delay at both clocks, and the groups keep the two
# apart, so that its arcs to each domain are compared on their own.
set_clock_groups -asynchronous -group clk_core -group pclk

# the models are written with scan_en held at 0
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The model's clock-to-output arcs already carry the block's derates, so
# its own delays are not derated again.
if {$view eq "model"} {
  set_timing_derate -early -cell_delay 1.0 [get_cells u_pvm]
  set_timing_derate -late -cell_delay 1.0 [get_cells u_pvm]
} else {
  foreach macro {fakeram7_128x64 fakeram_256x64 fakeregfile_128x64} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
  }
}

# port drive and load, the clocks from the last buffer of the chip's tree
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {clk_core pclk}]
set_load 10 [all_outputs]

# reference of the budgets
# The model has no registers to refer to, so both readings count from the
# mean clock arrival at the block's registers as the flat reading measures
# it, and each delay below is given from the clock edge at the port.
if {$view eq "flat"} {
  source /opt/signoff/sdc.tcl
  set core_arrival [mean_clock_arrival clk_core]
  set apb_arrival [mean_clock_arrival pclk]
}

# clk_core: carrier recovery
set cr_inputs [get_ports {cr_a_valid cr_a_data[*] cr_b_valid cr_b_data[*]}]
set_input_delay -clock clk_core -max [expr {$core_arrival + 355}] $cr_inputs
set_input_delay -clock clk_core -min $core_arrival $cr_inputs

# clk_core: scan chains 0 to 6
set scan_core_budget [expr {0.3 * 889}]
set scan_core_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay -clock clk_core -max [expr {$core_arrival + $scan_core_budget}] $scan_core_inputs
set_input_delay -clock clk_core -min $core_arrival $scan_core_inputs
set_output_delay -clock clk_core -max [expr {$scan_core_budget - $core_arrival}] $scan_core_outputs
set_output_delay -clock clk_core -min [expr {-$core_arrival}] $scan_core_outputs

# pclk: APB and interrupt
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]
set_input_delay -clock pclk -max [expr {$apb_arrival + 2500}] $apb_inputs
set_input_delay -clock pclk -min $apb_arrival $apb_inputs
set_output_delay -clock pclk -max [expr {2500 - $apb_arrival}] $apb_outputs
set_output_delay -clock pclk -min [expr {-$apb_arrival}] $apb_outputs

# pclk: scan chain 7
set scan_apb_budget [expr {0.3 * 5000}]
set_input_delay -clock pclk -max [expr {$apb_arrival + $scan_apb_budget}] [get_ports {scan_in[7]}]
set_input_delay -clock pclk -min $apb_arrival [get_ports {scan_in[7]}]
set_output_delay -clock pclk -max [expr {$scan_apb_budget - $apb_arrival}] [get_ports {scan_out[7]}]
set_output_delay -clock pclk -min [expr {-$apb_arrival}] [get_ports {scan_out[7]}]

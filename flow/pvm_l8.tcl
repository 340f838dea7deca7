# floorplan
# The core comes from the first synthesis of pvm_l8 (8,811.6 um2 of cells and
# 3,872.4 um2 of macros) at 54% with a 4:1 die.
set core_width 309.960
set core_height 75.870

# Zone 1 keeps pvm's length from the west edge, so that one abutting
# carrier-recovery block fits both blocks. Zone 2 holds the same units as in
# pvm and keeps its length too, and zone 3 takes the rest of the core. Both
# starts are pvm's shares of its 294.84 um core.
set zone_2_start [expr {0.22 * 294.84}]
set zone_3_start [expr {0.40 * 294.84}]
set macro_row [list \
  [list fakeram7_128x64    *u_stats*  1   MY    [expr {$zone_2_start / $core_width}]] \
  [list fakeram_256x64     *u_stats*  1   R0    {}] \
  [list fakeram_256x64     *u_corr*   1   MY    [expr {$zone_3_start / $core_width}]] \
  [list fakeram_256x64     *u_corr*   1   R0    {}] \
  [list fakeregfile_128x64 *u_corr*   all pairs {}]]

# pins
# The cr_* and APB groups stand where they stand in pvm. The clock pin and
# its group move with the middle of the die, under the trunk's root.
set clock_pin_x [expr {$die_margin + $core_width / 2 - 0.024}]
set pin_plan [list \
  top    3.036   {cr_a_valid cr_a_data[0:63]} \
  top    33.036  {cr_b_valid cr_b_data[0:63]} \
  bottom 72.012  {apb_psel apb_penable apb_pwrite apb_paddr[0:13] apb_pwdata[0:31]
                  apb_pstrb[0:3] apb_pprot[0:2] pclk presetn
                  apb_prdata[0:31] apb_pready apb_pslverr irq scan_in[7] scan_out[7]} \
  bottom [expr {$clock_pin_x - 4.464}] {scan_in[0:6] rst_core_n} \
  bottom $clock_pin_x {clk_core} \
  bottom [expr {$clock_pin_x + 1.44}] {scan_en scan_out[0:6]}]

# routing
# the clock leaves are balanced again on the routed wires before the tree's
# flavours are trimmed on the extracted wires
set trim_from balance

# resets, read after the other ports have been compared
# The block bounds its reset wires without a clock, which a model cannot
# carry. Here each reset switches at the mean clock arrival of each domain
# instead, and only its slacks are compared. presetn reaches the APB outputs
# without a register, which would hide their clock-to-output, so the resets
# are read last.
set resets [get_ports {rst_core_n presetn}]
set_input_delay -clock clk_core $core_arrival $resets
set_input_delay -clock pclk -add_delay $apb_arrival $resets

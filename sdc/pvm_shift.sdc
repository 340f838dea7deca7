# scan_en is left free, so that its tree and both the shift and the
# capture paths of every scan flop are timed at the shift clock
set scan_enable_timed 1

set core_period 10000
set apb_period 10000

# port budgets, 30% of the shift period everywhere
set cr_input_budget [expr {0.3 * $core_period}]
set apb_budget [expr {0.3 * $apb_period}]

source [file join [file dirname [info script]] pvm_common.sdc]

# Scan shift holds scan_en high, so every scan flop takes its chain input and
# every clock gate is open.
set scan_enable 1

set core_period 10000
set apb_period 10000

# port budgets, 30% of the shift period everywhere
set cr_input_budget [expr {0.3 * $core_period}]
set apb_budget [expr {0.3 * $apb_period}]

source [file join [file dirname [info script]] pvm_common.sdc]

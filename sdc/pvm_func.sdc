set core_period 889
set apb_period 5000

# port budgets
set cr_input_budget 355
set apb_budget 2500

# scan off, unless the flow leaves the enable free
if {![info exists scan_enable_free]} {
  set scan_enable 0
}

source [file join [file dirname [info script]] pvm_common.sdc]

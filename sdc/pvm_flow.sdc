# func timing with scan_en free, for the layout flow
set scan_enable_free 1
source [file join [file dirname [info script]] pvm_func.sdc]

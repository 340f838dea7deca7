# func timing for the hand-off views
# write_timing_model counts an input's driving cell into every arc, the clock
# port's included, so the func constraints are read with set_driving_cell
# made a no-op. The top drives the block's inputs with its own cells.
rename set_driving_cell func_set_driving_cell
proc set_driving_cell {args} {}
source [file join [file dirname [info script]] pvm_func.sdc]
rename set_driving_cell {}
rename func_set_driving_cell set_driving_cell

source flow/settings.tcl

set out $::env(BUILD_DIR)
set views $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
set_thread_count $::env(THREADS)

suppress_message STA 1212
suppress_message STA 1111

# A run without a corner writes the abstract, which needs no timing. Each
# timing model is written in a session with only its own corner loaded,
# because with two corners the fast model would take the slow clock-to-output.
# A run with a mode writes that mode's constraints as one flat SDC, for the
# hand-off, each mode in a session of its own.
set mode [expr {[info exists ::env(VIEWS_MODE)] ? $::env(VIEWS_MODE) : ""}]
if {$mode ne ""} {
  foreach lib [concat [corner_libs [dict get $corners $corner] $vt_tags] $macro_libs] {
    read_liberty $lib
  }
  read_db $out/final.odb
  set ::clock_tree_built 1

  # both blocks share the mode constraints
  read_sdc sdc/pvm_$mode.sdc
  write_sdc -no_timestamp $views/${design}_$mode.sdc
} elseif {$corner eq ""} {
  read_db $out/final.odb
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
} else {
  # the macros have a typical view only, read at both corners
  foreach lib [concat [corner_libs [dict get $corners $corner] $vt_tags] $macro_libs] {
    read_liberty $lib
  }
  read_db $out/final.odb
  read_spef $out/final.spef

  # port budgets follow the built tree
  set ::clock_tree_built 1
  read_sdc sdc/pvm_views.sdc
  report_parasitic_annotation
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1

  # scripts/timing_model.tcl replaces its port timing with flat values
  write_timing_model -library_name ${design}_$corner $views/${design}_${corner}_written.lib
  write_sdc -no_timestamp $views/${design}_$corner.sdc
}

source flow/settings.tcl

set out $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

suppress_message STA 1212
suppress_message STA 1111

# the macros have a typical view only, so each corner reads a run-time copy
# under a library name of its own, since a name can be loaded only once.
define_corners {*}[dict keys $corners]
dict for {corner kit_corner} $corners {
  foreach lib [corner_libs $kit_corner $vt_tags] {
    read_liberty -corner $corner $lib
  }
  foreach lib $macro_libs {
    set file [open $lib]
    set text [read $file]
    close $file
    regsub {library\s*\(\s*(\w+)\s*\)} $text "library(\\1_$corner)" text
    set copy $out/[file rootname [file tail $lib]]_$corner.lib
    set file [open $copy w]
    puts -nonewline $file $text
    close $file
    read_liberty -corner $corner $copy
  }
}

proc load_design {stage} {
  global out
  if {$stage eq "synth"} {
    read_verilog $out/synth.v
    link_design $::design
  } else {
    read_db $out/$stage.odb
  }
  set_dont_use [get_lib_cells $::dont_use]
  # from the clock tree on, port budgets follow the built tree
  if {[lsearch -exact $::tree_stages $stage] >= 0} {
    set ::clock_tree_built 1
  }
  read_sdc $::env(SDC_FLOW)
  source $::platform_dir/setRC.tcl
  # the platform estimates clock wires at 51 ohm/um, nearly three times M5,
  # the layer the tree is planned on
  set_wire_rc -clock -layer $::clock_wire_layer
}

proc save_stage {stage} {
  global out
  write_db $out/$stage.odb
  write_sdc -no_timestamp $out/$stage.sdc
}

yosys -import
source flow/settings.tcl

set out $::env(BUILD_DIR)
set rtl_files [lsort [glob rtl/*.sv]]
if {[info exists ::env(RTL_FILES)]} {
  set rtl_files $::env(RTL_FILES)
}

set synth_libs [concat [corner_libs SS $synth_vts] $macro_libs]
set all_libs [concat [corner_libs SS $vt_tags] $macro_libs]
set flop_lib [lindex [corner_libs SS $primary_vt] end]

set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
set lib_args {}
foreach lib $synth_libs {
  lappend lib_args -liberty $lib
}
set stat_args {}
foreach lib $all_libs {
  lappend stat_args -liberty $lib
}

# kit cells and macros as black boxes
read_liberty -overwrite -setattr liberty_cell -lib {*}$all_libs

read_slang -D SYNTHESIS --ignore-assertions -I rtl --top $design {*}$rtl_files
hierarchy -check -top $design

# registers declared keep stay apart, since synthesis merges equal registers
yosys proc
setattr -set keep 1 a:keep %ci1 {t:$*dff*} %i
flatten

# unpacked arrays are mapped to one register per element before the memory
# passes of synth can join their words, so the bits keep the element names
memory_collect
memory_map

# state machines keep their RTL encoding, since the RTL comparison does not
# follow a one-hot recoding
synth -top $design -flatten -booth -nofsm -noabc -run :fine \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# adders go to the carry-lookahead map instead of the kit's full adders, for speed
synth -top $design -flatten -booth -nofsm -noabc -run fine: \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# registers keep their RTL names
yosys rename -wire t:*DFF*

dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

setundef -zero

set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $synth_driver"
puts $file "set_load $synth_load_ff"
close $file

abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$dont_use_args \
  -constr $constraints -D $synth_clock_ps

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$synth_buffer

tee -o $out/synth_check.txt check
tee -o $out/synth_stat.txt stat {*}$stat_args
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out/synth.v

include = ["signoff/pvm_l8.limits.toml", "signoff/common.toml"]
design = "design_pvm_l8.json"

[files]
synth = "build/pvm_l8/synth.v"
odb = "build/pvm_l8/final.odb"
gds = "build/pvm_l8/final.gds"

# hand-off views: each committed copy equals the one that make views has just
# written (make views-commit copies them after a build)
[[rebuilt]]
committed = "views/pvm_l8/pvm_l8.lef"
built = "build/pvm_l8/views/handoff/pvm_l8.lef"

[[rebuilt]]
committed = "views/pvm_l8/pvm_l8_ss.lib"
built = "build/pvm_l8/views/handoff/pvm_l8_ss.lib"

[[rebuilt]]
committed = "views/pvm_l8/pvm_l8_ff.lib"
built = "build/pvm_l8/views/handoff/pvm_l8_ff.lib"

[[rebuilt]]
committed = "views/pvm_l8/pvm_l8_func.sdc"
built = "build/pvm_l8/views/handoff/pvm_l8_func.sdc"

[[rebuilt]]
committed = "views/pvm_l8/pvm_l8_shift.sdc"
built = "build/pvm_l8/views/handoff/pvm_l8_shift.sdc"

[[rebuilt]]
committed = "views/pvm_l8/pvm_l8_vt_leakage.txt"
built = "build/pvm_l8/views/handoff/pvm_l8_vt_leakage.txt"

include = ["signoff/pvm.limits.toml", "signoff/common.toml"]
design = "design.json"

[files]
synth = "build/pvm/synth.v"
odb = "build/pvm/final.odb"
gds = "build/pvm/final.gds"

# hand-off views: each committed copy equals the one that make views has just
# written (make views-commit copies them after a build)
[[rebuilt]]
committed = "views/pvm.lef"
built = "build/pvm/views/handoff/pvm.lef"

[[rebuilt]]
committed = "views/pvm_ss.lib"
built = "build/pvm/views/handoff/pvm_ss.lib"

[[rebuilt]]
committed = "views/pvm_ff.lib"
built = "build/pvm/views/handoff/pvm_ff.lib"

[[rebuilt]]
committed = "views/pvm_func.sdc"
built = "build/pvm/views/handoff/pvm_func.sdc"

[[rebuilt]]
committed = "views/pvm_shift.sdc"
built = "build/pvm/views/handoff/pvm_shift.sdc"

[[rebuilt]]
committed = "views/pvm_vt_leakage.txt"
built = "build/pvm/views/handoff/pvm_vt_leakage.txt"

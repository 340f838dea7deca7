include = ["signoff/pvm_l8.limits.toml", "signoff/common.toml"]
design = "design_pvm_l8.json"

[files]
synth = "build/pvm_l8/synth.v"
odb = "build/pvm_l8/final.odb"
gds = "build/pvm_l8/final.gds"

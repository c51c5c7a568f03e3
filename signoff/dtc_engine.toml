include = "signoff/dtc_engine.common.toml"
design = "design.json"

[vars]
build = "build/dtc_engine"   # a run of its own: signoff run ... -D build=build/r5

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

# Sign-off of the config_error ECO, run from the exported and patched tree:
# the changed RTL's netlist, and the spare patch routed on the base build
include = "signoff/dtc_engine.common.toml"
name = "dtc_engine-config_error"
design = "design.json"

[vars]
build = "build/eco/config_error"
base = "build/dtc_engine"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

[frozen]
start = "$base/6_final.odb"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
reason = "a metal-only ECO: spare cells take the change, so every cell stays where the base has it and only metal changes"

include = "signoff/dtc_engine.limits.toml"
design = "design.json"

[vars]
build = "build/dtc_engine"   # a run of its own: signoff run ... -D build=build/r5

[[mode]]
name = "func"
sdc = ["constraints/dtc_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dtc_engine.shift.sdc"]

# Ports that the specification leaves to the block: reset and scan take the
# budgets of the track stream and the trigger word, every input is driven by
# a BUFx2 of the chip and every output sees 10 fF.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.588]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after synthesis and the chains are stitched after global placement"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

# Modes, ports, SRAM, scan and allowances of every build of the block
include = "signoff/dtc_engine.limits.toml"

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

# Bits 93 to 52 of the track stream carry nothing the engine reads: the
# interface document (Input words: Track word, Configuration packet) marks
# them ignored in both word types.
[[allow]]
what = "unread_input"
names = ["trk_data[52]", "trk_data[53]", "trk_data[54]", "trk_data[55]", "trk_data[56]", "trk_data[57]", "trk_data[58]", "trk_data[59]", "trk_data[60]", "trk_data[61]", "trk_data[62]", "trk_data[63]", "trk_data[64]", "trk_data[65]", "trk_data[66]", "trk_data[67]", "trk_data[68]", "trk_data[69]", "trk_data[70]", "trk_data[71]", "trk_data[72]", "trk_data[73]", "trk_data[74]", "trk_data[75]", "trk_data[76]", "trk_data[77]", "trk_data[78]", "trk_data[79]", "trk_data[80]", "trk_data[81]", "trk_data[82]", "trk_data[83]", "trk_data[84]", "trk_data[85]", "trk_data[86]", "trk_data[87]", "trk_data[88]", "trk_data[89]", "trk_data[90]", "trk_data[91]", "trk_data[92]", "trk_data[93]"]
reason = "trk_data[93:52] are ignored bits of every track word and configuration packet"

# Hand-off views committed from the release run's build (make publish-views)
[[rebuilt]]
committed = "views/dtc_engine.lef"
built = "$build/views/dtc_engine.lef"

[[rebuilt]]
committed = "views/dtc_engine_ss.lib"
built = "$build/views/dtc_engine_ss.lib"

[[rebuilt]]
committed = "views/dtc_engine_ff.lib"
built = "$build/views/dtc_engine_ff.lib"

[[rebuilt]]
committed = "views/dtc_engine_func.sdc"
built = "$build/views/dtc_engine_func.sdc"

[[rebuilt]]
committed = "views/dtc_engine_shift.sdc"
built = "$build/views/dtc_engine_shift.sdc"

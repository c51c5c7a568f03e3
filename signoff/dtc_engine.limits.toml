# Limits of the displaced-track clustering engine, from its requirements
kind = "block"
kit = "asap7"
cells = 100000              # ceiling: twice the planned 50,000 placed instances

[limits]
ir_drop_pct = 2.0           # static drop per rail

[routing]
top_layer = "M7"            # signals on M1 to M7
top_supply_layer = "M9"     # M8 and M9 carry the chip's power

[power]
macro_mw.fakeregfile_128x64 = 2.5   # each SRAM, an estimate

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176           # 850 MHz
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0            # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = "trk_*"              # track stream from the abutting track finder
modes = ["func"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = "trig_*"             # trigger word to the serializer across the die
modes = ["func"]
output_ns = [0.0, 0.588]

[[goal]]
figure = "bench_event_interval_cycles"   # FIGURE event_interval_cycles, sustained workload
max = 382

[[goal]]
figure = "bench_event_latency_cycles"    # FIGURE event_latency_cycles, end-of-event to trigger word
max = 360

[[goal]]
figure = "die_area_um2"                  # outline fixed at RTL freeze: 226.26 x 113.13 um, 2:1 at 52% starting utilization
min = 25596
max = 25597

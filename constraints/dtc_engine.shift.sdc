# dtc_engine, scan shift mode

# Clock, scan shift at 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has only a typical view, so it gets twice the usual derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Scan shifting
set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*" *]
if {![llength $scan_flops]} {
    error "no scan flops (SDFH*): the shift mode needs a netlist after the scan swap"
}
# scan_en is held at 1 on the scan flops' SE pins, to select SI, and not on
# the port, because OpenSTA passes no clock through a clock gate whose SE is
# held at 1. The gates take scan_en as timed from the port.
set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]

# Drivers and loads
# The track finder abuts the west edge and drives our pins from its own
# output buffers; the chip drives clock, reset and scan pins the same way.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# The chip buffers the trigger word right at our east pins, before it
# crosses the die, and loads the scan outputs the same way.
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Track stream, west edge
set track_inputs [get_ports {trk_valid trk_eoe trk_data[*]}]
set_input_delay {*}$outside -max 470 $track_inputs
set_input_delay {*}$outside -min 0 $track_inputs

# Reset, south edge
# rst_n is synchronous and leaves the chip's reset synchronizer on clk,
# which sits beside the track finder, so it gets the track stream's budget.
set_input_delay {*}$outside -max 470 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Trigger word, east edge
set trigger_outputs [get_ports {trig_valid trig_data[*]}]
set_output_delay {*}$outside -max 588 $trigger_outputs
set_output_delay {*}$outside -min 0 $trigger_outputs

# Scan, south edge
# The scan pins come from the chip's test multiplexers next to the block
# and get the budgets of the functional ports.
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 470 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 588 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

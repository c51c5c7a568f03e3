# Settings of the dtc_engine block for every stage of the flow

set design_name dtc_engine
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set block_dir flow/$design_name

# Libraries
# LVT is the main flavour (flops, clock gates, clock buffers), SLVT is left
# to timing repair and capped by the leakage budget, and RVT is loaded only
# because the clock gate wrapper names an RVT ICG.
set vt_flavours {L R SL}
set vt_names {L LVT R RVT SL SLVT}
set macro_name fakeregfile_128x64

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavour $vt_flavours {
    lappend cell_lefs $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
set macro_lef $lef_dir/$macro_name.lef

# Cells kept out of mapping and repair
# DFFHQx4 has no scan twin, so flops must map to DFFHQNx*.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Synthesis
set clock_period_ps 1176
set inferred_gate ICGx1_ASAP7_75t_L
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}

# Floorplan
# The outline is fixed since RTL freeze, in um (doc/plan.rst, Floorplan).
set die_size {226.26 113.13}
set core_margin 2.16
set site asap7sc7p5t
set macro_halo 2.0

# Power grid
set supply_pin_layer M9

# Taps
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# Fill, after detailed route
# Fillers only: decap cells placed after routing can break spacing to the
# wires already there.
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# Scan
set scan_chains 8
set scan_cell_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# Placement
set place_density 0.62
set pin_gap_density 65
# The second global placement, after the repair, spreads to the utilization
# that the placer itself computes with its pin density (74% in r24).
set respread_density 0.75

# Spare cells
# Islands of spare_island_rows rows on a grid of at most spare_pitch um, so
# that no point of the core is more than about 17 um from one. Every island
# gets the base kit and those on the denser half of the placement the dense
# kit too. The kits and their counts are derived in the plan (ECO readiness).
set spare_pitch 25.0
set spare_island_rows 3
set spare_tie_fanout 16
set spare_kit {
    INVx2_ASAP7_75t_L INVx2_ASAP7_75t_L BUFx4f_ASAP7_75t_L
    NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L
    AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_L OR2x2_ASAP7_75t_L
    AOI22x1_ASAP7_75t_L OAI22x1_ASAP7_75t_L AO22x1_ASAP7_75t_L XOR2x1_ASAP7_75t_L
    DFFHQNx1_ASAP7_75t_L DFFHQNx1_ASAP7_75t_L
}
set spare_dense_kit {
    INVx2_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L
    AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_L DFFHQNx1_ASAP7_75t_L
}

# Routing
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
# Margins of the repair on global-route wires
# Timed on the same endpoints of r7 (scripts/report_wire_gap.tcl), the
# fitted wire model read the 500 worst setup endpoints at most 11.2 ps
# better than their extraction in nine cases of ten, and hold at FF 4.5 ps.
# The platform's model read setup 55.5 ps better. Slew and load were not
# measured that way and take 10%.
set grt_setup_margin_ps 15
# Hold takes the largest gap of each kind of endpoint, measured on r19
# against its sign-off (scripts/report_hold_gap.tcl): 12.2 ps between
# registers, 24.9 ps into the SRAMs and 15.0 ps from scan_in[1] (15.8 ps in
# r9). Paths from input ports and into SRAMs get their extra margin as hold
# uncertainty on the capturing clock pins.
set grt_hold_margin_ps 12
set grt_hold_margin_port_ps 20
set grt_hold_margin_sram_ps 25
set grt_slew_margin_pct 10
# Worst slack at the end of global route below which the flow stops
set grt_stop_setup_ps -30
set grt_stop_hold_ps -10
set grt_cap_margin_pct 10
# The ECO's slew rounds aim this many percent under the kit's slew limit,
# Liberty's max_transition of 320 ps on the cells at SS.
set slew_limit_ps 320
set eco_slew_margin_pct 5
# Antenna repair aims this many percent under the kit's ratio.
set antenna_ratio_margin 20

# Clock tree
# The ECO's SS threshold for register clock slew: 60 ps at TT read 1.13
# times as much at SS on r9's worst pin.
set clock_slew_limit_ss_ps 64
set clock_buffer BUFx12f_ASAP7_75t_L
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_leaf_size 16
set clock_leaf_diameter 25
set clock_gate_leaf_size 8
set clock_gate_max_sinks 8
set clock_gate_max_span 30
# Leaf drivers are sized so that their registers' late arrival at SS comes
# nearest the median of all registers, with the slew on the placement
# estimate kept under clock_leaf_slew_ps.
set clock_leaf_slew_ps 50
set clock_gate_sizes {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
set clock_leaf_sizes {BUFx4f BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f}

# Modes
# The flow times the functional mode with scan_en left free, so that repair
# also fixes hold on the chains; sign-off holds scan_en in each mode.
set sdc_files {
    func constraints/dtc_engine.func.sdc
    shift constraints/dtc_engine.shift.sdc
}
set flow_mode func
set flow_free_ports scan_en


source flow/common.tcl

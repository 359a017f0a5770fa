# GALLEY-FRC floorplan settings

# Outline
# The first full pass (run r06) ended with 978,542 um2 of standard cells and 1,692,862 um2 of macros, which fill a
# core 2,755 um wide to 53.1%. The die is 1.5 times as wide as tall.
set core_width 2755.0
set die_aspect 1.5
set core_margin 10.0

# Planned final area and utilization, for the floorplan check
set planned_cell_area 978542.0
set planned_utilization 53.0
set utilization_tolerance 1.0
set area_growth_after_placement 1.213

# Spines and channels
set spine_width 170.0
set north_channel_share 0.5
set minimum_channel 80.0

# Macro rows, north to south: name, orientation, edge and wrapper instances west to east
# R0 has the macro pins on its lower edge and MX on its upper edge, so every pin edge faces a channel.
# The word gap splits a row into a western group and an eastern group. Rows without a gap stand in columns.
set macro_rows {
  north        R0 top    {u_pt0 u_dt0 u_dt1}
  centre_upper MX centre {u_pt1 u_dt2 u_dt3}
  centre_lower R0 centre {u_fb0 u_fb1 u_ct0}
  south        MX bottom {u_fb2 u_fb3 gap u_ct1}
}

# Keep-outs around each macro: rows cut all round, and a deeper blockage along the pin edge
set macro_halo 10.0
set pin_edge_keepout 40.0
set centre_row_gap 3.78

# Routing
set signal_layers Metal1-Metal5
set clock_layers Metal2-Metal5
set track_pitch_x 0.48
set track_pitch_y 0.42

# Pins: interface, edge, layer, range along the edge as fractions, and port patterns
# Scan ports stand in three groups at the feet of the spines and in the south gap.
set pin_groups {
  receive      west  Metal3 {0.14 0.48} {rx_valid rx_sof rx_eof rx_be[*] rx_data[*]}
  status       west  Metal3 {0.52 0.86} {st_valid st_data[*]}
  fabric       east  Metal3 {0.14 0.86} {fab_valid fab_sof fab_eof fab_be[*] fab_tag[*] fab_data[*] fab_ready fab_credit}
  scan_west    south Metal2 {west_spine} {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}
  south_gap    south Metal2 {south_gap} {ring_in_valid ring_in_data[*] ring_clk ring_rst_n scan_en test_mode scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] core_clk core_rst_n scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] tck trst_n tms tdi tdo tdo_en ring_out_valid ring_out_data[*]}
  scan_east    south Metal2 {east_spine} {scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}
}
set pin_pitch 1.92

# Power grid
set rail_width 0.44
set top1_width 2.2
set top1_pitch 37.8
set top2_width 2.2
set top2_pitch 75.6
set macro_strap_width 2.0
set macro_strap_pitch 20.0
set feed_points_per_edge 5

# Placement
set placement_density 0.62

# Spare cells
# Every logic cell must lie within spare_distance of the centre of a cluster with one spare of each kind. The
# clusters stand on a diamond lattice of the planning radius, whose points move off the macros to the nearest free
# row. The 20 um left over cover the sampling of the free rows and the clusters' legalization (doc/plan.rst, Spare
# cells). The lattice offset gave the fewest clusters of a sweep over offsets in 30 um steps.
set spare_distance 200.0
set spare_spread 40.0
set spare_plan_radius 180.0
set spare_lattice_offset {120.0 90.0}
set spare_sample_step 10.0
set spare_cells {
  sg13g2_inv_1 inv sg13g2_buf_1 buf sg13g2_nand2_1 nand2 sg13g2_nor2_1 nor2 sg13g2_a21oi_1 a21oi sg13g2_o21ai_1 o21ai
  sg13g2_mux2_1 mux2 sg13g2_xor2_1 xor2 sg13g2_sdfrbpq_1 sdff
}
set spare_tie_fanout 7
set spare_clock core_clk

# Scan targets
set scan_chains 16
set scan_balance_pct 1.0
set scan_wire_per_flop 25.0

# Scan stitching
# The TAP's flip-flops stay off the chains and go back to plain masters.
set scan_excluded {u_tap.*}
set scan_plain_masters {sg13g2_sdfrbpq_1 sg13g2_dfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_dfrbpq_2 sg13g2_sdfrbp_1 sg13g2_dfrbp_1}
set scan_domains {core_clk ring_clk}
# Database names keep a backslash before each bracket (stage\[0\]), so the reset's first stage needs a second pattern.
set scan_first_stages {*_sync.stage* *_reset.stage?0?* *_reset.stage??0??*}
set lockup_latch {sg13g2_dllrq_1 D GATE_N Q RESET_B}

# Clock tree and repair
# Clock nets whose sinks see over 130 ps at the slow corner get a buffer for each group of sinks within 100 um.
# Buffering every clock wire over 250 um instead met the slew but doubled the spread of the core_clk arrivals
# to 0.87 ns (run r08 trials).
set ring_delay_cell sg13g2_dlygate4sd1_1
set clock_slew_target 130e-12
set clock_split_buffer sg13g2_buf_8
set clock_split_radius 100.0
# Setup is repaired to 0.3 ns, because the extracted routing of run r07 read 0.43 ns worse than its global
# routing estimate.
set setup_margin 0.3
set hold_margin 0.05

# Observation taps
# The registers that the macro wrappers fold their pins onto
set observe_sinks {*.observe_q* u_pt?.rdata*}

# Corners
# Sign-off times the slow corner with maximum and the fast corner with minimum parasitics, whose SPEF files
# differ from the nominal extraction only in their capacitance unit. The flow scales its estimates and its
# extraction the same way, since run r09's nominal extraction read 0.43 ns more setup slack than sign-off's.
set corner_cap_scale {slow 1.12 fast 0.88}

# Timing ECO on the routed database
# The margins cover the difference between OpenROAD's extraction here and sign-off's.
set eco_setup_margin 0.03
set eco_hold_margin 0.05
# Port registers of core_clk that the routed tree clocks over 0.3 ns before its mean arrival get a delay cell
# (about 0.2 ns at the slow corner) on their clock pin in each repair round, to keep the clock report's 0.4 ns
# port skew line with margin for the next routing.
set port_skew_clock core_clk
set port_skew_target 0.3e-9
set port_delay_cell sg13g2_dlygate4sd1_1
# Rounds of repair, each timed from an extraction of the round before
set eco_rounds 3
# A hold repair delay cell on a path short of setup becomes this buffer when the hold slack after it exceeds
# hold_cell_fast_delay plus the hold margin; the largest fast-corner delay read on the delay cells of run r09 was 0.38 ns
set hold_cell_fast_delay 0.45
set hold_swap_buffer sg13g2_buf_1

# Global routing
# The macros block Metal1 to Metal4, so every north-south net crosses the centre rows in their few vertical
# channels. Metal2 and Metal4 keep most of their capacity there: with 0.65 on Metal2 and 0.15 on Metal4 the
# router was still 1,985 gcells over after three passes.
set route_adjustments {Metal1 0.7 Metal2 0.4 Metal3 0.3 Metal4 0.05 Metal5 0.1}
set antenna_diode sg13g2_antennanp
# A macro input's diode, or the standard cell that drives its net, stands within this distance beyond the pin-edge
# keep-out; a diode of a gate that a macro drives stands within the second distance of the gate's pin
set macro_diode_input_slack 40.0
set macro_diode_load_reach 15.0
# A driver stands for an input's diode when placing diodes only if it lies this much within the reach, since
# legalization round a crowded diode can move it a few micrometres
set macro_diode_driver_margin 10.0
# A macro input that keeps an antenna violation after diode repair gets this buffer beside the macro
set antenna_buffer sg13g2_buf_2

# Fill, without decap cells
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ----------------------------------------------------------------------------
# skip_predictor_compact.tcl
# Layout settings of the compact derivative top, by stage
# ----------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

set floorplan_site          asap7sc7p5t

# The rate-control partition owns the northeast corner, as shares of the
# die's width and height.
set floorplan_notch_width   0.40
set floorplan_notch_height  0.50

# As in the released outline, the macros and their pin channels bind the
# outline and the top's utilization stays below this starting value.
set floorplan_utilization   52
set floorplan_cells_bind    0

# Tiles: the north leg fills the arm of the L, the east leg the east part of
# the south strip, each two rows of three around its middle channel, column
# k of a leg holding the leg's tiles 2k (lower row, R0) and 2k+1 (upper row,
# MX). The north leg keeps plain channels of 11.88 um, the operand bus
# turning north through the one between its columns 1 and 2; the east
# leg's tiles stand two halos apart.
set floorplan_tile_master   sad_tile
set floorplan_tile_pattern  u_tile_*
set floorplan_leg_columns   3
set floorplan_tile_channel  12.0
set floorplan_north_channel 12.0
set floorplan_east_channel  2.16
# The middle channels carry each leg's operand bus in, its entry registers
# and the column merges. At 17.28 um the detailed route kept about 130 shorts
# on M6 over the tiles; at 20.52 um the global route overflowed where the bus
# enters the east leg.
set floorplan_middle_min    21.6

# Leg entry registers by leg, placed where the operand bus enters the leg
set floorplan_leg_entries   {north u_operand_broadcast.u_north.* east u_operand_broadcast.u_east.*}
set floorplan_entry_overlap 6.5

# SRAM block, west of the east leg: three columns of bank pairs, back to
# back, in two rows, the decision buffer in the first slot at the southwest
# corner. The block buffer stands alone in a fourth column at the south end,
# pins west, so that the rest of that column is free for the rotation and the
# start of the operand bus, which leaves the block east along the row
# channel between the bank rows and north through the column.
set floorplan_slot_masters  {fakeram_256x64 fakeram_256x128}
set floorplan_column_masters {fakeram7_64x256}
set floorplan_pin_channel   9.0

# Macros by instance, their keep-out (left bottom right top, in um), their
# orientations and the free space before their pin edges
set floorplan_macros        {u_tile_* *u_bank.u_ram u_block_buffer.* *u_decision_ram.*}
set floorplan_macro_halo    {1.08 1.08 1.08 1.08}
set floorplan_macro_orient  {{u_tile_* {R0 MX}} {*u_bank* {R0 MY}} {*u_decision_ram* {R0 MY}} {* R0}}
set floorplan_pin_clearance {{u_tile_* 20.0} {* 9.0}}

# The die's edges and the grid that macros, rows and the outline snap to.
# Macros stand the core space inside the die's edges and the notch's, their
# halos lying in that space, where no cell is placed anyway. The vertical
# grid is four rows, so the outline's height can follow the tiles by 1.08 um.
set floorplan_core_space    1.08
set floorplan_edge_inset    1.08
set floorplan_grid_x        0.432
set floorplan_grid_y        1.08

# The SRAMs' pins lie on M4, whose track pitch of 48 nm divides 2.16 um but
# not 1.08 um. Placed on the 1.08 um grid, their 3,071 pins had no access
# point (DRT-0073).
set floorplan_sram_grid_y   2.16

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

# Sides by port pattern; the first pattern that fits a port binds. notch
# means the two notch edges near their inner corner.
set pin_sides               {{pix_* left} {desc_* left} {p* left} {clk left} {rst_n left} {scan_en left} {scan_in* left} {dec_* bottom} {chk_* bottom} {scan_out* bottom} {rc_* notch}}
set pins_layer_horizontal   M4
set pins_layer_vertical     M5
set pins_notch_reach        60.0
set pins_notch_setback      0.072

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------

set routing_signal_layers   M2-M7
set routing_clock_layers    M4-M7
set routing_top_layer       M7
set routing_top_supply_layer M9

# ---------------------------------------------------------------------------
# Taps
# ---------------------------------------------------------------------------

set tap_master              TAPCELL_ASAP7_75t_R
set tap_distance            25

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------

# Rails on M1 and M2 under every row, and M5 straps over the top's own
# cells, as in the tile. M6 and M7 reach down to the tiles' M5 supply pins
# and to M5 straps over the SRAMs, whose supply pins run across them on M4.
set grid_rail_width         0.018
set grid_rail_pitch         0.54
set grid_m5                 {0.12 0.072 5.4 0.3}
set grid_sram_m5            {0.12 0.072 5.4 1.0}
set grid_m6                 {0.288 0.096 10.8 1.08}
set grid_m7                 {0.544 0.096 10.8 2.16}

# Over the tiles, M6 straps every 5.4 um in place of the core grid's 10.8.
# A tile's M5 straps are 0.12 um wide, about 3.9 ohm/um, and with crossings
# every 10.8 um the sign-off drop at the top reached 4.08% (VDD) and 3.81%
# (VSS) at the tiles against 2%, the top's cells staying near 1.5%; the
# largest currents ran along the tiles' M5 straps between two crossings.
# The denser straps take 11% of M6 over the tiles, where the bus used 30 to
# 60% of it.
set grid_tile_m6            {0.288 0.096 5.4 2.7}

# M8 and M9 carry the mesh, which no signal uses: straps of 1.4 um, the two
# rails alternating every 2.5 um, so that each rail has a strap every 5 um
# and bump sites on a 50 um grid, the two rails 12.5 um apart, land on
# straps of their own rail. The wide-metal spacing is 1.0 um.
#
# On the third layout, with M7 every 10.8 um and each rail's M8 and M9 straps
# 25 um apart, the sign-off drop reached 2.91% (VDD) and 3.22% (VSS) at the
# tiles against 2%: the currents ran up to 12 um along M7 (0.74 ohm/um) to
# an M8 strap of their rail. Its grid was rebuilt on its routed design with
# other straps and the drop solved with sign-off's resistances, powers and
# sources (scratch runs, not sign-off): 2.91% and 3.22% as built; 1.44% and
# 1.77% with this mesh; 1.43% and 1.37% with M7 every 5.4 um over the tiles
# as well, whose global route then ended 13 tracks over the reserve at the
# bus turn south of the east leg (bound 8); 1.93% (VDD) with M7 every 5.4 um
# over the whole core and the old mesh, 14 tracks over.
set grid_m8                 {1.4 1.1 5.0 4.1}
set grid_m9                 {1.4 1.1 5.0 4.1}
set grid_cut_pitch_m6_m7    0.078
set grid_cut_pitch_m8_m9    0.114

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

# Chains 0 to 15 hold core flops and three tile chains each, chain 16 the
# register file's flops alone, so that no chain crosses clocks.
set scan_chains             17
set scan_clocks             {clk pclk}
set scan_chains_per_clock   {clk 16 pclk 1}
set scan_block_pattern      u_tile_*
set scan_block_clock        clk

# Each chain runs from its input on the west edge through its own flops'
# west half, the three tile chains, and its east half to its output on the
# south edge. It starts and ends on the flops nearest its ports, which are
# timed at speed in the functional mode.
set scan_out_edge           bottom
set scan_port_flops         1

# Registers that must not end a chain (first stages of synchronizers).
set scan_not_last           {*sync*stage_first*}

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

set place_density           0.45

# The resizer's utilization counts the macros over the whole core. In this
# outline the tiles and SRAMs alone bring it to 60% before any repair (first
# placement of the derivative, RSZ-9472), so its ceiling stands higher than
# in the released outline.
set place_max_utilization   80

# Setup slack that every repair aims for, from the tree on
set setup_margin            0

# Most of the top's nets cross slots, so the placer keeps the netlist as it
# is and the design is buffered and repaired for setup once it stands.
set place_repair_timing     1

# The operand bus and the results run over the tiles on M6 and M7, and in
# the channels on M4 and M5 too.
set place_upper_layer_blocks u_tile_*
set place_upper_layers      M4-M7
set place_congestion_map    1

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# SLVT buffers, as in the tile
set cts_wire_layer          M5
set cts_root_buffer         BUFx12f_ASAP7_75t_SL
set cts_buffers             {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set cts_max_skew            30

# SRAMs join the register tree after it is built, each through its own gate
# on the one of its nearest tree nets that clocks it closest to its target,
# ahead of the registers by the advance below (Skip Predictor
# Specification, section 15.5).
set cts_late_macros         fakeram*
set cts_macro_clock_pin     clk
set cts_macro_candidates    24
set cts_macro_max_shift     4
set cts_macro_buffer        BUFx8_ASAP7_75t_SL
set cts_macro_buffer_input  A
set cts_macro_buffer_output Y

# Each SRAM's clock gate stands between its buffer and its clock pin, at
# this size; the SRAMs are clocked this much (ps at SS) ahead of the
# registers' mean.
set cts_macro_gate_size     ICGx4_ASAP7_75t_SL
set cts_macro_gate_clock    CLK
set cts_macro_advance       40
# Delay of the SRAM's buffer, its wire and its gate, by which a candidate
# net's driver leaves ahead of the target (ps at SS)
set cts_macro_path          60

# Groups of port registers, by clock gate or leaf buffer, further than the
# tolerance (ps) from the other port registers' mean move to the best of the
# tree nets nearest their gate or buffer.
set cts_gate_master         ICGx*
set cts_register_clock_pin  CLK
set cts_head_inputs        {A CLK}
set cts_port_tolerance      12
set cts_port_candidates     40
set cts_port_rounds         3

# The gated groups of registers that capture the tiles' results are clocked
# at the registers' mean, less this advance (ps at SS)
set cts_tile_pattern        u_tile_*
set cts_gate_clock_pin      CLK
set cts_result_advance      0

# ---------------------------------------------------------------------------
# Hold repair
# ---------------------------------------------------------------------------

# Setup is held at SS while hold is repaired at both corners. The margin
# covers the estimate's error, 1.0 to 1.6 ps from global route to the final
# top in the release 1.4 trials, and the 1.4 ps by which flat timing read
# the tiles' interfaces worse than the top's models in release 1.3.
set repair_corners          {SS FF}
set hold_margin             5

# Hold repair takes the delay cell alone. With the smallest buffers it strung
# about seven on each path that the global routes left short, 2,154 cells for
# 312 endpoints, and the count swung by hundreds between layouts.
set hold_delay_cells        {HB4xp67_ASAP7_75t_R}

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------

# Capacity held back per layer for detailed routing. The top's wires are
# long and straight, and its pins are few: the tiles' on M5, the SRAMs' on
# M4. M6 and M7, the only layers over the macros, keep nothing back, the
# lower layers less than in the tile. The horizontal layers keep back 0.15.
#
# The operand bus's run east through the SRAM block's middle row, between the
# bank rows, fills the horizontal layers there. On the placement of the
# configuration-crossing fix's netlist, every trial route of the same
# placement ended with one to six gcell edges one track over their adjusted
# capacity, each with free tracks left, and the edges moved with each change:
# reserves of 0.20, 0.15 and 0.10 on M2 and M4 left 4, 2 and 1; 150 rounds in
# place of 50 left the same 2; M5 strap pairs 10.8 um apart left 6; taking the
# strap pair off the column that held most of them (x = 120.2 um, whose via
# stacks to the rails take M4 tracks) moved them to the east entry box's edge
# and a tile corner. Detailed routing starts from such a route as long as no
# edge is short of tracks and the overflow stays within the bound below.
#
# In this outline the edges over their adjusted capacity gather where the
# operand bus enters the east leg's middle channel, along the block buffer
# column's west edge and in the east leg's channel, and their count moves
# with small changes: 10 on the first outline, 0 and 27 on two placements
# of the present one that differ only in the SRAMs' rows, 53 with middle
# channels of 20.52 um. The routes of 10 and 27, each edge one track over
# with free tracks, routed clean; the route of 8 edges on 17.28 um channels
# kept about 130 shorts on M6 over the tiles (Run record: the compact
# derivative of the top). The count does not foretell detailed routing here,
# so the bound only stops a route that is plainly short of tracks. At 833 ps
# the hold repair's buffers add to the same places: a route with 62 tracks
# over routed clean, and one with 90, whose netlist still had one rotation
# register for both legs, kept 110 violations after 18 rounds.
set groute_overflow_bound   75
set groute_adjustments      {M2 0.15 M3 0.10 M4 0.15 M5 0.10 M6 0.0 M7 0.0}

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------

set route_rounds            3

# ---------------------------------------------------------------------------
# ECO
# ---------------------------------------------------------------------------

# Limits of the nets that the functional constraints hold constant, repaired
# on the routed top with these ports free, keeping a tenth of each slew limit
# in hand.
set eco_free_ports          {scan_en}
set eco_rounds              2
set eco_slew_margin         10

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------

# Plain fillers only, one for each threshold flavour, as in the tile
set fill_cells              {FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_SL}

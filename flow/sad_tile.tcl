# ----------------------------------------------------------------------------
# sad_tile.tcl
# Layout settings of the SAD tile, by stage
# ----------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

# Core from the measured cell area of the scan netlist. The north edge, which
# holds every pin, is set by the top's L: three tiles and two plain channels
# fill the north leg, whose width the top's SRAM block sets, so the tile is
# taller than it is wide and its height follows from the area. The edge
# still takes every pin at every second M5 track at C = 10.
set floorplan_utilization   58
set floorplan_pin_edge      62.0

# The outline of the 1.06 GHz grade, 61.992 x 82.080 um, stays in the 1.2 GHz
# grade, whose netlist is about 1% larger: 296 rows.
set floorplan_rows          296
set floorplan_core_space    1.08
set floorplan_site          asap7sc7p5t

# Macros and their keep-outs; the tile has none.
set floorplan_macros        {}
set floorplan_macro_halo    {}

# Every signal pin lies on the north edge. A lower-row tile of a leg stands
# as placed (R0) and faces north into the leg's middle channel; an upper-row
# tile is mirrored about the x axis (MX), so its north edge faces south into
# the same channel. The operand broadcast and the results both run there.
set pins_edge               top
set pins_layer_horizontal   M4
set pins_layer_vertical     M5
set pins_corner_avoidance   2.0

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------

set routing_signal_layers   M2-M5
set routing_clock_layers    M4-M5
set routing_top_layer       M5

# ---------------------------------------------------------------------------
# Taps
# ---------------------------------------------------------------------------

set tap_master              TAPCELL_ASAP7_75t_R
set tap_distance            25

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------

# Rails on M1 and M2 under every row; M5 straps carry the supply and are the
# tile's supply pins, which the top joins from M6 and M7.
set grid_rail_width         0.018
set grid_rail_pitch         0.54
set grid_strap_layer        M5
set grid_strap_width        0.12
set grid_strap_spacing      0.072
set grid_strap_pitch        5.4
set grid_strap_offset       0.3
set grid_pin_layer          M5

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

set scan_chains             4
set scan_clocks             {clk}

# Registers that must not end a chain (first stages of synchronizers).
set scan_not_last           {}

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

set place_density           0.66
set place_max_utilization   68

# Setup slack that every repair aims for, from the tree on. The tile's paths
# read worse in the flat timing across the top than alone, and the 1.2 GHz
# grade's first trial left every repaired path at about +0.2 ps.
set setup_margin            15

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# SLVT buffers take about a third off each stage of the tree, and with it the
# on-chip variation that hold repair pads out.
set cts_wire_layer          M5
set cts_root_buffer         BUFx12f_ASAP7_75t_SL
set cts_buffers             {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set cts_max_skew            30

# ---------------------------------------------------------------------------
# Port buffers and hold repair
# ---------------------------------------------------------------------------

# Each input's own buffer is a delay cell, about 12 ps slower than the
# smallest buffer at FF: the input paths then carry the hold that the tile's
# tree asks of them, in place of a second buffer on each.
set port_input_buffer       HB2xp67_ASAP7_75t_R

# Setup is held at SS while hold is repaired at both corners. The margin
# covers the estimate's error and the few picoseconds that flat timing at
# the top reads worse than the tile alone.
set repair_corners          {SS FF}
set hold_margin             10

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------

# Capacity held back per layer for detailed routing. A quarter on every layer
# is the most that still routes without overflow; more on M2 or M3 left two
# to four gcell edges over their capacity.
set groute_adjustments      {M2 0.25 M3 0.25 M4 0.25 M5 0.25}

# After the repair at global route, the tile's route leaves one gcell edge
# one track over its adjusted capacity, where nets of the quadrant best-select
# cross (13 of 15 tracks used against 11 adjusted). The edge keeps free
# tracks, and detailed routing starts from such a route as long as no edge is
# short of tracks and the overflow stays within the bound below.
set groute_overflow_bound   2

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------

set route_rounds            3

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------

# Plain fillers only: decap cells placed after routing can break spacing to
# the wires above them. Each threshold flavour has its own, since a gap
# takes the implant of the cells beside it.
set fill_cells              {FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_SL}

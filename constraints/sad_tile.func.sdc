# ----------------------------------------------------------------------------
# sad_tile.func.sdc
# SAD tile constraints in the functional mode
# ----------------------------------------------------------------------------

set constraints_dir [file dirname [file normalize [info script]]]
set period          833

# ---------------------------------------------------------------------------
# Core clock
# ---------------------------------------------------------------------------

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# Scan enable held low at speed
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------------------
# Environment
# ---------------------------------------------------------------------------

set_load 10 [all_outputs]

# Timing models are written with port_drivers set to 0, because a model would
# otherwise carry the driving cell's delay into every arc.
if {![info exists ::port_drivers] || $::port_drivers} {
    source [file join $constraints_dir port_drivers.sdc]
}
source [file join $constraints_dir ocv.sdc]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

# Every input is registered at the tile boundary and every output leaves
# straight from a register, so the tile needs only a buffer and a short wire
# on each side. The top keeps three quarters of the period for the operand
# broadcast and the result reduction across the channels.
#
# op_valid alone drives a clock gate's enable, the operand gate's, which sits
# at the root of the tile's tree and is clocked about 110 ps ahead of the
# registers' mean arrival, and whose setup time is about 63 ps. It gets 65% of
# the period, 541 ps, from the top; the top's timing sees the real arc through
# the tile's timing model.
#
# A functional input changes no earlier than 10 ps after the registers' mean
# arrival: the top's launching register, its clock-to-output and the bus's
# repeaters delivered at least 16.1 ps at FF, less a margin of 6 ps. The
# top's timing checks this through the tile's hold arcs, and flat timing
# reads the paths themselves. scan_in is timed in the shift mode.
source /opt/signoff/sdc.tcl
set outside     [at_mean_arrival clk]
set top_share   [expr {0.75 * $period}]
set valid_share 541
set top_minimum 10

# Operand broadcast
set_input_delay {*}$outside -max $valid_share [get_ports op_valid]
set_input_delay {*}$outside -min $top_minimum [get_ports op_valid]
set_input_delay {*}$outside -max $top_share [get_ports {op_row_first op_row_last op_ctu_first op_ctu_last}]
set_input_delay {*}$outside -min $top_minimum [get_ports {op_row_first op_row_last op_ctu_first op_ctu_last}]
set_input_delay {*}$outside -max $top_share [get_ports {op_ref op_cur}]
set_input_delay {*}$outside -min $top_minimum [get_ports {op_ref op_cur}]

# Predictor capture
set_input_delay {*}$outside -max $top_share [get_ports {pred_valid pred_candidate pred_round}]
set_input_delay {*}$outside -min $top_minimum [get_ports {pred_valid pred_candidate pred_round}]

# Synchronized reset from the top
set_input_delay {*}$outside -max $top_share [get_ports rst_n]
set_input_delay {*}$outside -min $top_minimum [get_ports rst_n]

# Results
set_output_delay {*}$outside -max $top_share [get_ports res_*]
set_output_delay {*}$outside -min 0          [get_ports res_*]

# Scan chains, static at speed
set_input_delay  {*}$outside -max $top_share [get_ports scan_in]
set_input_delay  {*}$outside -min 0          [get_ports scan_in]
set_output_delay {*}$outside -max $top_share [get_ports scan_out]
set_output_delay {*}$outside -min 0          [get_ports scan_out]

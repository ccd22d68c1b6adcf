# ----------------------------------------------------------------------------
# sad_tile.shift.sdc
# SAD tile constraints in the scan shift mode
# ----------------------------------------------------------------------------

set constraints_dir [file dirname [file normalize [info script]]]
set period          10000

# ---------------------------------------------------------------------------
# Core clock
# ---------------------------------------------------------------------------

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# Scan enable held high while shifting
set_case_analysis 1 [get_ports scan_en]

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

# The top's scan ports take 4 ns of the shift period, and the tile's ports get
# the same so that a chain can pass from tile to tile through the top.
source /opt/signoff/sdc.tcl
set outside    [at_mean_arrival clk]
set top_share  4000

# Scan chains
set_input_delay  {*}$outside -max $top_share [get_ports scan_in]
set_input_delay  {*}$outside -min 0          [get_ports scan_in]
set_output_delay {*}$outside -max $top_share [get_ports scan_out]
set_output_delay {*}$outside -min 0          [get_ports scan_out]

# Functional ports, timed at the shift clock
set_input_delay  {*}$outside -max $top_share [get_ports {op_* pred_* rst_n}]
set_input_delay  {*}$outside -min 0          [get_ports {op_* pred_* rst_n}]
set_output_delay {*}$outside -max $top_share [get_ports res_*]
set_output_delay {*}$outside -min 0          [get_ports res_*]

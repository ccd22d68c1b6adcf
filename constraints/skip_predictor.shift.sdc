# ----------------------------------------------------------------------------
# skip_predictor.shift.sdc
# Top constraints in the scan shift mode
# ----------------------------------------------------------------------------

set constraints_dir [file dirname [file normalize [info script]]]
set core_period     10000
set config_period   10000

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

create_clock -name clk  -period $core_period   [get_ports clk]
create_clock -name pclk -period $config_period [get_ports pclk]
set_clock_uncertainty -setup 28 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk pclk}]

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

# The SRAMs have a typical view only, so their arcs get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeram_256x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeram_256x64}]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core   [at_mean_arrival clk]
set config [at_mean_arrival pclk]

# Every port takes 4 ns of the shift period, on the clock of its flops.
set shift_share 4000

# Scan chains: chains 0 to 15 hold core flops, chain 16 the register file's.
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan_in  "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay  {*}$core   -max $shift_share [get_ports $core_scan_in]
set_input_delay  {*}$core   -min 0            [get_ports $core_scan_in]
set_output_delay {*}$core   -max $shift_share [get_ports $core_scan_out]
set_output_delay {*}$core   -min 0            [get_ports $core_scan_out]
set_input_delay  {*}$config -max $shift_share [get_ports {scan_in[16]}]
set_input_delay  {*}$config -min 0            [get_ports {scan_in[16]}]
set_output_delay {*}$config -max $shift_share [get_ports {scan_out[16]}]
set_output_delay {*}$config -min 0            [get_ports {scan_out[16]}]

# Core interfaces
set core_inputs  [get_ports {pix_tdata pix_tvalid pix_tlast desc_data desc_valid dec_ready chk_data chk_valid rc_scale}]
set core_outputs [get_ports {pix_tready desc_ready dec_data dec_valid chk_ready rc_frame_start rc_stat_*}]
set_input_delay  {*}$core -max $shift_share $core_inputs
set_input_delay  {*}$core -min 0            $core_inputs
set_output_delay {*}$core -max $shift_share $core_outputs
set_output_delay {*}$core -min 0            $core_outputs

# APB3
set_input_delay  {*}$config -max $shift_share [get_ports {paddr psel penable pwrite pwdata}]
set_input_delay  {*}$config -min 0            [get_ports {paddr psel penable pwrite pwdata}]
set_output_delay {*}$config -max $shift_share [get_ports {prdata pready pslverr}]
set_output_delay {*}$config -min 0            [get_ports {prdata pready pslverr}]

# ---------------------------------------------------------------------------
# Asynchronous inputs and crossings
# ---------------------------------------------------------------------------

# Reset pins keep the functional budget of their clock: the bound below
# covers every path from them, so they are not held to the shift budget. As
# in the functional mode, the budget counts from the clock's edge, not from
# the registers' mean arrival: the bound ignores clock latency, and a
# reference pin added the whole tree's latency (568 ps) to it, which missed
# by 21.7 ps at SS in the top's sign-off.
set_input_delay  -clock clk  -max 330 [get_ports rst_n]
set_input_delay  -clock clk  -min 0   [get_ports rst_n]
set_input_delay  -clock pclk -max 330 [get_ports presetn]
set_input_delay  -clock pclk -min 0   [get_ports presetn]

# Bounds of the asynchronous inputs and of the crossings, alike in every mode
source [file join $constraints_dir skip_predictor.crossings.sdc]

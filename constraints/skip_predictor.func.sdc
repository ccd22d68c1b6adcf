# ----------------------------------------------------------------------------
# skip_predictor.func.sdc
# Top constraints in the functional mode
# ----------------------------------------------------------------------------

set constraints_dir [file dirname [file normalize [info script]]]
set core_period     833
set config_period   5000

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

create_clock -name clk  -period $core_period   [get_ports clk]
create_clock -name pclk -period $config_period [get_ports pclk]
set_clock_uncertainty -setup 28 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk pclk}]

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

# The SRAMs have a typical view only, so their arcs get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeram_256x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeram_256x64}]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core   [at_mean_arrival clk]
set config [at_mean_arrival pclk]

# Pixel stream and CTU descriptor, west edge
set_input_delay  {*}$core -max 333 [get_ports {pix_tdata pix_tvalid pix_tlast desc_data desc_valid}]
set_input_delay  {*}$core -min 0   [get_ports {pix_tdata pix_tvalid pix_tlast desc_data desc_valid}]
set_output_delay {*}$core -max 333 [get_ports {pix_tready desc_ready}]
set_output_delay {*}$core -min 0   [get_ports {pix_tready desc_ready}]

# Decisions and check results, south edge
set_input_delay  {*}$core -max 417 [get_ports {dec_ready chk_data chk_valid}]
set_input_delay  {*}$core -min 0   [get_ports {dec_ready chk_data chk_valid}]
set_output_delay {*}$core -max 417 [get_ports {dec_data dec_valid chk_ready}]
set_output_delay {*}$core -min 0   [get_ports {dec_data dec_valid chk_ready}]

# Rate control, notch edges
set_input_delay  {*}$core -max 292 [get_ports rc_scale]
set_input_delay  {*}$core -min 0   [get_ports rc_scale]
set_output_delay {*}$core -max 292 [get_ports {rc_frame_start rc_stat_*}]
set_output_delay {*}$core -min 0   [get_ports {rc_frame_start rc_stat_*}]

# APB3 on the configuration clock, west edge
set_input_delay  {*}$config -max 2500 [get_ports {paddr psel penable pwrite pwdata}]
set_input_delay  {*}$config -min 0    [get_ports {paddr psel penable pwrite pwdata}]
set_output_delay {*}$config -max 2500 [get_ports {prdata pready pslverr}]
set_output_delay {*}$config -min 0    [get_ports {prdata pready pslverr}]

# Scan chains, static at speed: chains 0 to 15 hold core flops, chain 16 the
# register file's flops.
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan_in  "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay  {*}$core   -max 292 [get_ports $core_scan_in]
set_input_delay  {*}$core   -min 0   [get_ports $core_scan_in]
set_output_delay {*}$core   -max 292 [get_ports $core_scan_out]
set_output_delay {*}$core   -min 0   [get_ports $core_scan_out]
set_input_delay  {*}$config -max 292 [get_ports {scan_in[16]}]
set_input_delay  {*}$config -min 0   [get_ports {scan_in[16]}]
set_output_delay {*}$config -max 292 [get_ports {scan_out[16]}]
set_output_delay {*}$config -min 0   [get_ports {scan_out[16]}]

# ---------------------------------------------------------------------------
# Asynchronous inputs
# ---------------------------------------------------------------------------

# Reset pins get the port budget of their clock, from which the bound below
# counts. The budget counts from the clock's edge, not from the registers'
# mean arrival: the bound ignores clock latency, and a reference pin would
# add the whole tree's latency to it.
set_input_delay  -clock clk  -max 292 [get_ports rst_n]
set_input_delay  -clock clk  -min 0   [get_ports rst_n]
set_input_delay  -clock pclk -max 292 [get_ports presetn]
set_input_delay  -clock pclk -min 0   [get_ports presetn]

# Bounds of the asynchronous inputs and of the crossings, alike in every mode
source [file join $constraints_dir skip_predictor.crossings.sdc]

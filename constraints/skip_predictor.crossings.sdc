# ----------------------------------------------------------------------------
# skip_predictor.crossings.sdc
# Bounds of the resets and the clock crossings
# ----------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Asynchronous inputs
# ---------------------------------------------------------------------------

# rst_n and presetn are asynchronous and enter two-stage synchronizers, whose
# first stage may go metastable but must settle within one core period at
# speed; that bound holds in every mode.
set_max_delay 833 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# No hold check on the reset pins, which follow no clock
set_false_path -hold -from [get_ports {rst_n presetn}]

# ---------------------------------------------------------------------------
# Crossings between pclk and clk
# ---------------------------------------------------------------------------

# Synthesis keeps the module hierarchy and names a register by its path with
# slashes; the layout's flat netlist joins the same path with dots.
proc registers {path} {
    set flat [get_cells -quiet [string map {/ .} $path]]
    if {[llength $flat]} {
        return $flat
    }
    return [get_cells $path]
}

set config_crossing u_skip_control/u_config_crossing
set status_crossing u_skip_control/u_status_crossing

# Configuration and status cross by four-phase handshakes. Each request and
# acknowledge enters a two-stage synchronizer, and each bundle is held still
# by its handshake while the other side captures it, so every crossing path is
# bounded to one core period between the crossing's own registers instead of
# being timed against a phase that the asynchronous clocks do not have.
set config_request     [registers $config_crossing/request*]
set config_request_in  [registers $config_crossing/u_request_sync/stage_first*]
set config_held        [registers $config_crossing/held*]
set config_bundle      [registers $config_crossing/bundle*]
set config_ack         [registers $config_crossing/acknowledge*]
set config_ack_in      [registers $config_crossing/u_acknowledge_sync/stage_first*]
set status_request     [registers $status_crossing/request*]
set status_request_in  [registers $status_crossing/u_request_sync/stage_first*]
set status_held        [registers $status_crossing/held*]
set status_bundle      [registers $status_crossing/status*]
set status_ack         [registers $status_crossing/acknowledge*]
set status_ack_in      [registers $status_crossing/u_acknowledge_sync/stage_first*]

# Configuration request into the core's synchronizer
set_max_delay 833 -ignore_clock_latency -from $config_request -to $config_request_in
# Configuration bundle, held by the register file while the core captures it
set_max_delay 833 -ignore_clock_latency -from $config_held -to $config_bundle
# Configuration acknowledge back into the register file's synchronizer
set_max_delay 833 -ignore_clock_latency -from $config_ack -to $config_ack_in
# Status request into the register file's synchronizer
set_max_delay 833 -ignore_clock_latency -from $status_request -to $status_request_in
# Status bundle, held by the core while the register file captures it
set_max_delay 833 -ignore_clock_latency -from $status_held -to $status_bundle
# Status acknowledge back into the core's synchronizer
set_max_delay 833 -ignore_clock_latency -from $status_ack -to $status_ack_in

# No hold check on the configuration request, whose clocks have no phase
set_false_path -hold -from $config_request -to $config_request_in
# No hold check on the configuration bundle, whose clocks have no phase
set_false_path -hold -from $config_held -to $config_bundle
# No hold check on the configuration acknowledge, whose clocks have no phase
set_false_path -hold -from $config_ack -to $config_ack_in
# No hold check on the status request, whose clocks have no phase
set_false_path -hold -from $status_request -to $status_request_in
# No hold check on the status bundle, whose clocks have no phase
set_false_path -hold -from $status_held -to $status_bundle
# No hold check on the status acknowledge, whose clocks have no phase
set_false_path -hold -from $status_ack -to $status_ack_in

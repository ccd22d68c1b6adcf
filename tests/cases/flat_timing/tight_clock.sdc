# ----------------------------------------------------------------------------
# tight_clock.sdc
# Functional constraints with setup and hold out of reach
# ----------------------------------------------------------------------------

# 250 ps more setup uncertainty on clk than the specification's, and 150 ps of
# hold uncertainty: flat timing must fail both at SS and at FF.
source [file join [file dirname [file normalize [info script]]] .. .. .. constraints skip_predictor.func.sdc]
set_clock_uncertainty -setup 278 [get_clocks clk]
set_clock_uncertainty -hold  150 [get_clocks clk]

# ----------------------------------------------------------------------------
# layout_top.tcl
# The router's own settings for the top level
# ----------------------------------------------------------------------------

# Noise cures off
# laypnr's repair buffers nets into and over hardened blocks against
# switching neighbours, which no limit of the specification asks for. At the
# top's global route it added 17,947 buffers (RSZ-9972, 10,900 nets over
# blocks), most of them in the bus turn beside the last bank, which then
# overflowed. The setting is stored in the database and holds for the later
# stages.
set_signoff_parts -noise_cures 0

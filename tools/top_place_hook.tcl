# ------------------------------------------------------------------
# top_place_hook.tcl: router settings of the top's placement
# ------------------------------------------------------------------

# laypnr's repairs also buffer nets into and over hardened blocks against
# crosstalk, which no limit of the specification asks for. At the top
# that stacked thousands of repeaters beside the slices and overflowed
# the channels, so these cures are turned off.
set_signoff_parts -noise_cures 0

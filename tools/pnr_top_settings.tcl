# laypnr settings of the top, sourced before the clock tree

# laypnr cures nets into and over hardened blocks against switching neighbours,
# which no sign-off limit asks for. At the top that put 23,363 buffers into the
# strip after global route and left it overflowing by 11,970 tracks, so the
# cures are off.
set_signoff_parts -noise_cures 0

# The strip is under 6% full, so repair may spend area freely on the buses that
# cross it, and goes on closing the ends within reach when a few stay missed.
set_opt_config -area_per_period 20 -close_reachable 1

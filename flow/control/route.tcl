# Control partition routing settings

# Global route keeps a quarter of M2, where the cells' pins stand, for the detailed router's
# detours, and 15% of the layers above, where the horizontal tracks across the middle are scarce.
set route_adjustments {M2 0.25 M3 0.15 M4 0.15 M5 0.15 M6 0.15}

# Margins for the global route's repair. On the lane slice's first routed pass, the extracted
# wires read 32 ps of setup and 10 ps of hold worse than the global route's estimate (-7.8 to
# -40.0 ps setup, 6.1 to -4.4 ps hold), so the repair there aims that far beyond zero, and
# beyond the block's own hold margin.
set route_setup_margin 30

# A 16 ps hold margin found 3,573 endpoints here, most of them scan shift paths, so hold keeps
# the block's own margin, and the repair on the extracted routes takes the rest.
set route_hold_margin 6

# The lane slice's detailed route reached its last few markers by its 27th iteration and only
# repeated its stubborn tiles after that, at 5 to 14 minutes each, so control's first route also
# stops after 32 iterations, and the route after the repair, which starts from routed wires,
# after 12.
set route_iterations 32
set route_repair_iterations 12

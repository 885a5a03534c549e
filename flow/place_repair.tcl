# The stock flow repairs timing only behind the clock tree. Repairing here as well sizes and buffers the
# cells for the wires that placement gave them, before the tree and the routes are built around them.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100

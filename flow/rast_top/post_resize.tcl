# test_mode is held low again for the setup repair, after the design repair has buffered its net
# (pre_resize.tcl).
set_case_analysis 0 [get_ports test_mode]

# Setup repair at placement. The stock placement step repairs slew, load and fanout only, so the wide nets
# of the synchronized core reset (about 1,000 top registers, the eight tiles and the port gates at both
# edges) and the merge order's selects come out buffered for load and not for time. Repairing them here
# lets placed timing show the design's own paths; hold waits for the clock tree.
repair_timing_helper -setup

# Sourced by flow/post_cts.tcl once the clock root has moved toward the clk pin: the router's own command
# evens out the standing tree again, by skew alone, with the builder's limit.
repair_clock_tree -no_timing -max_skew 30

# dupion_bre, four-lane derivative: the block's settings, with these changes

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# timing repair
# The first layout (run r40) met 50 ps at global route and lost 16 ps to routing at sign-off on the
# lanes' multiply paths (+34.0 ps at SS). With a 60 ps margin (run r41, trial c) a reset path to
# fft_ready through a chain of length-repair buffers still came out at +19.5 ps, 41 ps below what the
# repair had seen at global route. The derivative repairs setup to 90 ps: 40 ps of goal and that loss.
export SETUP_SLACK_MARGIN = 90

# clock tree
# With the 90 ps margin the tree of the block's settings gave 47.5 ps of hold skew at FF (run r41,
# trial f), from a routed spread of 22 ps at FF and the derates below the root, which most pairs
# alone share. The builder's skew limit of 20 ps brought it to 42.0 ps (15 ps built the same tree),
# and leaf clusters of at most 30 um, whose shorter leaf wires spread less, to 38.3 ps (trial j).
export CTS_ARGS = -root_buf BUFx24_ASAP7_75t_R \
	-buf_list {BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R} \
	-sink_clustering_size 40 -sink_clustering_max_diameter 30 -max_skew 20 -apply_ndr none

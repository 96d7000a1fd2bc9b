# dupion_bre, four-lane derivative: the block's settings, with these changes

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# timing repair
# The first layout (run r40) met 50 ps at global route and lost 16 ps to routing at sign-off on the
# lanes' multiply paths (+34.0 ps at SS), so the derivative repairs setup to 60 ps.
export SETUP_SLACK_MARGIN = 60

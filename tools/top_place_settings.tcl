# laypnr settings of the top's placement repair, kept in the database for the later stages
# The gates in front of reset inputs stay as written, for the sign-off
# command's register-by-register checks.
set_opt_config -keep_reset_gates 1

# The top's core has about four times its cell area free, and setup repair stopped where a
# percent of period was worth 1.7% of area (RSZ-9933 in the ECO), with the arbiter's paths
# still short, so area is priced low here and repair runs more rounds.
set_opt_config -area_per_period 20 -effort high

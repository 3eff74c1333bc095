# laypnr settings of the top's placement repair, kept in the database for the later stages
# The gates in front of reset inputs stay as written, for the sign-off
# command's register-by-register checks.
set_opt_config -keep_reset_gates 1

# lcs_part repair after placement

# Slew, load and fanout, the shift enable's tree included
repair_design

# Setup at the slow corner
repair_timing -setup

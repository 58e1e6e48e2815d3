# Placement settings of the router

# Give the slack beyond the repair's target back as area
set_opt_config -spend_slack 1

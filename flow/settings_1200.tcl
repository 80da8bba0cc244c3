# 1.2 GHZ GRADE
# Values that differ from flow/settings.tcl. Since the RTL mends the base
# takes the grade's grid and global route settings (doc/plan.rst, "Routing at
# the read-back").

# ROUTED REPAIR
# Sign-off's extraction read the port path from pt_in_data[308] 13 ps slower
# than the router's (11.9 ps here, -1.4 ps at sign-off), so the routed repair
# keeps 20 ps of setup.
set routed_setup_margin 20

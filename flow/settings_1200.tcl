# 1.2 GHZ GRADE
# Values that differ from flow/settings.tcl. Since the RTL mends the base
# takes the grade's grid and global route settings (doc/plan.rst, "Routing at
# the read-back"), so none differ.

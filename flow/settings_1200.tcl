# 1.2 GHZ GRADE
# Values that differ from flow/settings.tcl, derived in doc/plan.rst,
# "1.2 GHz grade".

# POWER GRID
# Trial 3 of the plan's power grid section: wider M8 over the banks and the
# FIFO macros, the macros' stacks built with the kit's V5 via, six stack
# columns over the banks and M9 at 2.98 um, so that five or six straps stand
# under a bump.
set strap_pitch_ver 2.98
set table_strap_width 0.2
set table_strap_offset 0.624
set table_stack_columns 6
set fifo_strap_width 0.48
set macro_stack_vias VIA56

# GLOBAL ROUTE
# M4 holds back nothing: a stack column already takes two M4 tracks of a
# gcell, and any share rounds to one more there.
set route_adjustments {M2 0.20 M3 0.25 M4 0.0 M5 0.0 M6 0.0 M7 0.10}

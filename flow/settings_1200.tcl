# 1.2 GHZ GRADE
# Values that differ from flow/settings.tcl, derived in doc/plan.rst,
# "1.2 GHz grade".

# POWER GRID
# Trial 4 of the plan's power grid section: M9 at 2.98 um, so that five or
# six straps stand under a bump, wider M8 in the core and over the banks and
# FIFO macros, and the macros' stacks built with the kit's V5 via, six
# columns over the banks.
set strap_pitch_ver 2.98
set strap_width_hor 0.15           ;# the widest that keeps M8 spacing to the rail stacks' pads
set table_strap_width 0.2
set table_strap_offset 0.624
set table_stack_columns 6
set fifo_strap_width 0.48
set macro_stack_vias VIA56

# GLOBAL ROUTE
# M4 holds back nothing: a stack column already takes two M4 tracks of a
# gcell, and any share rounds to one more there.
set route_adjustments {M2 0.20 M3 0.25 M4 0.0 M5 0.0 M6 0.0 M7 0.10}

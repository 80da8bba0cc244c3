Trial floorplan at NUM_CLASSES = 5
==================================

NUM_CLASSES sets the number of prefix-length classes and with it the number of
prefix banks (2 x NUM_CLASSES). The planned value is 4 and 3 to 5 are accepted.
We wanted the value that comes nearest to the planned size of about 48,000
placed standard cells, and the design review (DR-10) asks for the 5-class
floorplan to be drawn before 5 is chosen. The trial set NUM_CLASSES = 5 in a
copy of the sources and ran the project's own synthesis and floorplan targets
with four threads and the flow settings unchanged (2:1 outline, 52% after scan
replacement, 11.5 um table channels). The RTL in the repository keeps 4.

Result
------

At 5 the netlist holds 16 table macros and 35,137 standard cells. The
floorplan stage sized the core to 345.55 x 172.53 um and placed the table row
from the west edge. Fifteen macros were placed, and the router's macro
placement refused the sixteenth (``u_encap.u_sid_bank3``), whose east edge
would be at 362.43 um against the core's east edge at 346.63 um. The stage
stopped with an error and wrote no floorplan. The row would be 361.35 um wide
in a 345.55 um core, 15.80 um too long before the 7.81 um strip that the
clock and test pins need, so 23.61 um short in all. The floorplan check then
had no floorplan to read and failed.

.. code-block:: text

   standard cells                        35137
   flops                                 12474
   macros                                   24

   make: *** [flow/stages.mk:19: build/layout/1_floorplan.odb] Error 1
   FAIL: cannot check: build/layout/3_scan_replace.def not found

For comparison we also synthesized the current RTL at 4 and ran its floorplan
stage. The layout in the build area was made from an earlier netlist of
32,472 cells, and six RTL files have changed since. The floorplan report and
check of that layout read as follows.

.. code-block:: text

   die 328.701 x 165.431 um, core 326.538 x 163.080 um
   cells 5343.1 um2, scan twins add 845.3 um2, macros 21535.4 um2
   utilization 50.47 % now, 52.06 % after scan replacement
   table row 316.15 um wide, ends 10.39 um from the core's east edge

   table row: 316.15 um of a 326.54 um core, 10.39 um left in the east
   9417 checks passed, 0 failed

Cell areas below are the library cell areas of the netlist, before and after
the scan swap, as the floorplan stage computes them. The placed count is taken
from the DEF after repair and leaves out the 22 macros and the 8,362 tap
cells (``TAPCELL_ASAP7_75t_L``, which also serves as the end cap). That DEF
holds no fill or decap cells yet. After detailed placement, before repair, the
count is 37,592.

=============================  ===================  ===================  ===================
                               4, layout in build   4, current RTL       5, current RTL
=============================  ===================  ===================  ===================
table macros                   14                   14                   16
synthesized standard cells     32,472               33,623               35,137
flops                          11,597               12,113               12,474
cell area, um2 (after scan)    5,343.1 (6,188.4)    5,555.3 (6,438.2)    5,799.5 (6,708.7)
macro area, um2                21,535.4             21,535.4             24,344.3
core width                     326.54 um            328.00 um            345.55 um
table row width                316.15 um            316.15 um            361.35 um
left east of the row           10.39 um             11.85 um             -15.80 um
floorplan stage                passed               passed               stopped
floorplan check                passed (placed)      not run              failed, no input
placed standard cells          38,505               not placed           not placed
=============================  ===================  ===================  ===================

The design plan (section Floorplan) expected a row of 355.5 um in a core of
about 350 um. The row is wider because each pair takes 45.20 um (11.5 um
channel, 0.2 um between pairs and the site grid) against the plan's 44.44 um,
and the core is narrower because the cell area came out lower than the plan's
7,500 um2. Channels at the check's lower bound of 10 um would still give a row
of about 349 um. A 2:1 core that holds the row and the pin strip would have to
be 369.2 um wide, which is about 45.6% utilization.

Decision
--------

We keep NUM_CLASSES = 4. A value of 5 does not fit the outline that the flow
settings define, and making it fit would change the outline or the channel
width, which is a change to the plan and was not part of this trial. A value
of 3 would move further from the planned size. At 4 the layout has 38,505
placed standard cells, about 20% under 48,000. Scaled by the same ratio of
placed to synthesized cells (1.19), 5 would give about 41,700 and still fall
short, so the class count cannot close that gap within the accepted range.
The trial figures should replace the plan's cell estimate at RTL freeze.

Not checked
-----------

- Nothing was placed, timed or routed at 5, and its congestion in the channels
  (DR-11) is unknown. The placed figure at 5 is an estimate.
- Neither simulation nor the equivalence proof ran on the 5-class RTL.
- The current RTL at 4 was taken only through the floorplan stage. The placed
  count and the passing floorplan check at 4 belong to the earlier netlist.
- The stage stopped in the macro placement command before the floorplan
  script's own row-width test, so its message names the macro and not the
  row. The floorplan check also expects 14 table macros, so it would fail a
  5-class layout on the count as well as on the row.

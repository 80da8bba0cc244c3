Clock tree and first global route
=================================

The placed block was taken through the clock tree and global route with
``make route`` at eight threads, from the RTL of commit e4300e7. The run
stopped at global route, which fails on any overflow. A rerun of the clock
tree on the RTL and budgets of commit 13e2fe1 gave the hold figures below.

Clock tree
----------

One tree is built from ``clk``. The 30 macro clock pins are taken off the net
before the tree and hung on ungated tree nets afterwards, ahead of the flops.

========================================  ===========  ===========
figure                                    SS           FF
========================================  ===========  ===========
mean register arrival                     383.9 ps     242.0 ps
register spread                           19.8 ps      22.6 ps
port registers, largest offset from mean  9.6 ps       10.5 ps
macro clock pins ahead of the mean        39.0-59.6    30.3-37.3
setup WNS after repair                    +103.4 ps
hold WNS after repair                     +18.8 ps     +6.2 ps
========================================  ===========  ===========

Hold at FF by macro pin group (DR-12), from the rerun at 13e2fe1:

.. code-block:: text

   macro              pin group            pins   ff hold ps   ss hold ps  ff misses
   fakeram_256x128    address               112         17.3         74.9          0
   fakeram_256x128    control                28         16.5         70.5          0
   fakeram_256x128    data                 1792         25.6         84.6          0
   fakeram_256x128    read data capture    1792        120.7         91.9          0
   fakeregfile_64x64  address                96         36.9        105.7          0
   fakeregfile_64x64  control                16         65.6        159.5          0
   fakeregfile_64x64  data                 1024         18.9         76.2          0
   fakeregfile_64x64  read data capture     512        127.4        103.7          0

These rest on the macros' typical-only view and are estimates.

Global route
------------

.. code-block:: text

   M6              1196598        422906           35.34%             2 /  0 / 377
   Total           6809086       1612819           23.69%             5 /  3 / 393
   387 gcell edges over capacity by 393 tracks
   over the lookup banks                    M6   106.8 % of the tracks at x 121.4 um

Of the 393 tracks of overflow, 377 are on M6 over the lookup banks, above
VNI bank 1. The table macros stand in R180 and MX orientation, which puts
their read-data pins in the top 36 um of each macro. The configuration
read-back gathers the ten banks' 128-bit read words into ``u_config``, and
the VNI words go to the VNI match, so about 770 nets run along the top of the
row on M6. This is more than the plan's channel budget (DR-11), which counts
one 128-bit read-back bus.

Variants judged at global route, in a copy of the build:

===================================================  ==================
variant                                              overflow (tracks)
===================================================  ==================
stock 25% reserve on every layer (older netlist)     4,659
M5 to M7 reserve 10% (older netlist)                 826
committed reserves (M4 15%, M5 to M7 10%)            393
no M6 reserve over the row                           379
pass-through pins spread over the middle half        4,956 (dropped)
table macros flipped to MY and R0                    29, then 27
===================================================  ==================

The flipped macros face their read data to the datapath band and nearly
clear the overflow, with SS setup at +42 ps and hold met, but nine macro
clock pins then fall outside the 30 to 40 ps window. Neither the flip nor an
RTL read-back bus chained through the channels is committed yet. Detailed
routing, GDS and the whole sign-off run have not been made.

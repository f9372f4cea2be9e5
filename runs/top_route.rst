.. ============================================================================
.. top_route.rst  Top clock tree and global route
.. ============================================================================

========================================
Run Record: Top Clock Tree and Routing
========================================

1. Flow
=======

The top's flow after placement is a chain of OpenROAD sessions, one a stage,
each reading the database of the stage before it. The table lists them with
their make targets in ``flow/top.mk``.

================  ====================  ===========================================
Target            Database              Work
================  ====================  ===========================================
top-cts           5_1_tree, 5_cts       trunk, band trees, balance, repair at SS
                                        and FF
top-groute        6_groute              global route, repair on routed parasitics
top-droute        7_route               detailed route, antenna check, fillers
top-eco           8_eco                 setup and hold ECO on extracted parasitics
top-final         final                 final.odb, .def, .v, SPEF of SS and FF
top-gds           final.gds             KLayout stream-out with cell and slice GDS
top-report        reports               one session a mode and corner
top-image         PNG                   layout or congestion picture
================  ====================  ===========================================

Runs used 8 threads. The slice views were written by the slice's own view
script from its clock-tree database, so they carry a built tree (latency
230.6 to 263.0 ps at SS, 147.1 to 162.0 ps at FF, clock pin 5.0 fF). The
first runs used views of a stock tree on the placed slice (329.6 to
376.3 ps).

The run times of the last pass through the stages are listed below.

==============================  ============
Stage                           Time
==============================  ============
placement (with the blockage)   3 min 22 s
trunk and band trees            1 min 19 s
repair after the tree           7 min 45 s
pin access                      4 min 47 s
global route, five passes       8 min 12 s
==============================  ============

2. Clock Tree
=============

The core clock enters on the east edge and is fed along the middle channel
to the middle of the slice rows. There it splits into a slice spine and a
band spine. Each spine is a binary tree along the channel whose nodes drive
the middle of each half below them, down to stretches of about 70 um. A
slice spine leaf drives a tap buffer beside each slice pin. A band spine
leaf drives one tap for each band of the top's registers (west band, each
vertical channel, and the stretch of the middle channel and of each edge row
along one slice column), and the tree builder makes the band's tree below
its tap. Taps are then balanced to the latest one by BUFx2 pads, slices
counting their latency from the view, the early group once at its spine's
root and each tap for what it still lacks.

The slice latency is the mean of the view's shortest and longest clock tree
path. A view whose fastest clock-to-output is below its shortest tree path
was written with an ideal clock, and the stage refuses it unless
``SLICE_CLOCK_LATENCY`` is given. The views of the placed slice failed this
check (116.2 ps against 1,307.7 ps), since they were written before the
slice had a tree.

The table gives the clock at the clock-tree stage, from ``top-report`` with
the placement estimate (ps).

==================================  ==============  ==============
Figure                              SS              FF
==================================  ==============  ==============
top registers, insertion            655.5 to 708.9  414.6 to 463.4
top registers, mean                 671.1           425.9
top registers, skew                 53.3            48.8
slice pins                          423.2 to 429.2  278.5 to 282.9
slice registers (pin and latency)   670.0 to 676.0  433.0 to 437.4
widest slice offset from the mean   4.9             11.5
worst clock pin slew                175.3           170.6
==================================  ==============  ==============

3. Runs
=======

3.1 Trunk
---------

The first trunk ran repeaters from the middle outwards and padded the near
taps. Balanced at SS, it left the west band 34 ps late at FF against the
register that the input budgets count from, because wire delay does not
scale with the corner and the pads do:

.. code-block:: text

   1,244 hold violations from flash_rsp_data to u_xbar.in_data_q, worst -85.4 ps
   [INFO RSZ-0032] Inserted 10035 hold buffers.

The buffers filled the west band, legalization moved cells by up to 70 um,
and setup TNS went from -21.7 ns to -100.3 ns. The binary spines give every
tap the same buffers and nearly the same wire. With the same views, on the
placement of section 3.2, the means of the seven large bands then lay
within 10 ps of the register mean at FF (west band +1.3 ps), and the skew
at FF fell from 53.7 to 42.3 ps.

3.2 Slice pins off track
------------------------

Pin access stopped on the first global route:

.. code-block:: text

   [ERROR DRT-0073] No access point for g_slice\[0\].u_slice/beat_data[0] (fse_slice).

The slice origins (29.97 um and 198.99 um for slice 0) were on the site and
row grid but not on the M4 and M5 tracks, where the slice's own pins lie.
The floorplan now moves each origin to the next position that puts a slice
M4 pin and M5 pin on track, and the column pitch is a whole number of M5
tracks (164.880 um). The channels became 11.952 um and 11.832 um. All 3,724
macro access points were then found. This placement gave -108.0 ps and a
TNS of -3.55 ns, against -79.5 ps and -1.84 ns before, with the same RTL.

3.3 Congestion
--------------

Global route then overflowed by 1,115,934, with M6 the worst layer
(386,233). The middle channel was 51% full of cells, and the overflow lay
over the slices along it and in the west band. Even with the blockage
below, 2,837 nets cross slice column 0 at x = 100 um, and 1,717 of them
have their pins around the middle channel. About 1,100 are two-pin nets
between long-wire repeaters, which repair placed on the straight line from
the channel input registers in the west band (u_xbar.in_data_q, 1,024 bits)
to the steering and crossbar registers of each slice. Every slice's
steering ORs all eight channels, so the whole 1,024-bit bus is carried to
all eight slices, and its repeaters hold its wires to the channel.

A partial blockage now holds the middle channel to 40% in global placement.
The M6 and M7 capacity adjustment was lowered from 0.25 to 0, because their
supply straps are already blockages and they are the only layers over the
slices. The table shows the effect, with P2 the placement of section 3.2
and P3 the placement with the blockage.

======================================  ============  ============  ============
Figure                                  P2            P3            P3, M6 M7 0
======================================  ============  ============  ============
middle channel cell area                51%           35%           35%
placement WNS, own paths (ps)           -108.0        -238.2        -238.2
placement TNS (ns)                      -3.55         -13.69        -13.69
overflow after 2 passes                 1,115,934     478,715       307,256
overflow after 5 passes (8 min)         not run       not run       238,394
======================================  ============  ============  ============

The overflow fell by about 8% a pass on the 0.57 um grid, and the route was
stopped there. The router's ``-use_cugr`` mode left a wire overflow of
557,900 on the same database.

3.4 Clock pin slew
------------------

An edge-row band of one register had 190 um of bare wire from its tap
across the slice, with 244 ps of slew at SS. repair_clock_nets after the
tree cut this to 175 ps. At TT, 16 of the 8,368 clock pins are above the
60 ps that sign-off allows, the worst at 171.9 ps, and all but a few of
them lie in the edge-row bands (u_bist.fail_in, u_apb.sb_rd_valid). Seven
slew violations of other nets remain at SS.

4. Timing
=========

The table gives the worst slack and TNS of the current flow at each stage
(func, and capture and bist alike; ps and ns).

=============================  ============  ============  ============  ============
Stage                          Setup SS      TNS SS        Hold SS       Setup, hold FF
=============================  ============  ============  ============  ============
4_place, ideal clocks          -238.2        -13.69        not read      not read
5_cts, placement estimate      -325.0        -46.90        +9.1          -77.9, +7.6
6_groute, before repair        -672.0        -330.18       not read      hold -95.7
=============================  ============  ============  ============  ============

Shift mode met setup at 5_cts (+138.2 ps SS, +350.9 ps FF). The 6_groute
figures come from the stage's own session with both corners loaded, so its
hold figure is the worse of the two. The FF setup miss at 5_cts runs from
rst_group_n[23] across the die to u_xbar.g_drop[6].count_q[4] through six
long-wire repeaters.

The input budgets count from the register nearest the mean arrival, and the
timer gives that launch no reconvergence credit. At 420 to 670 ps of
latency, the 5% derates alone cost about 40 ps of hold at FF on every
flash and core input, and repair added 7,557 hold buffers at the clock-tree
stage.

5. Still Open
=============

Detailed route, the ECO, the final database, the SPEF, the routed GDS and
the picture of the routed top were not made, because global route kept an
overflow of 238,394. The detailed route stage refuses a global route above
``TOP_MAX_OVERFLOW`` (1,000). The final stage and the stream-out were run
only on the clock-tree database. The stream-out wrote a GDS with the slice
as its abstract, and the final stage failed, as it should, on an empty
extraction.

The crossbar's wiring is the open cause. Selecting each slice's beat in the
west band, next to u_xbar.in_data_q, would send 128 bits to each slice
instead of the whole bus past every slice. TT was read only for the clock
pin slew, and no sign-off run was made.

``top_cts_congestion.png`` shows the routing demand of the clock-tree
database (``make top-image TOP_STAGE=5_cts TOP_IMAGE=congestion``), hottest
in the west band and along the middle channel out to the second column.

6. Crossbar Fence (T5)
======================

The crossbar's port registers, steering and beat registers (8,808 cells) were
then fenced in the west band next to ``u_xbar.in_data_q``, and the middle
channel's partial blockage was removed, as described in the Run Record: Top
Crossbar Fence. The floorplan, power grid and slice views were those of P3.

=============================================  ==============  ==============
Figure                                         P3              T5
=============================================  ==============  ==============
placement WNS, own paths (ps)                  -238.2          -315.2
middle channel cell area, placed               41.1%           61.6%
nets across x = 100 um, tree before repair     2,826           2,994
after the tree repair, setup and hold (ps)     -325.0, +7.9    -694.7, +8.7
global route overflow, 5 passes                238,394         296,495
=============================================  ==============  ==============

The overflow did not fall. The beats of the slices east of column 0 still
cross it, the fence pushed other logic into the middle channel, and the
fence's own wiring overflows in the west band. Detailed route and the later
stages were not run.

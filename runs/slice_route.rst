.. ============================================================================
.. slice_route.rst  Slice routing: channel width and read chain
.. ============================================================================

=====================================
Run Record: Slice Channels and Routes
=====================================

1. Cause
========

The record of the first global route (``slice_groute.rst``) left 9,042
gcells of overflow. The congestion report named nets whose pins all lay in
one pin channel, routed through macro gcells of zero capacity far from
their pins:

.. code-block:: text

   violation type: Horizontal congestion
       srcs: net:_07694_
       comment: capacity:0 usage:1 overflow:1
       bbox = (54.7200, 167.0100) - (55.2900, 167.5800) on Layer -

Those were detours. Counting the nets that cross a horizontal cut through
each 11 um channel gave up to 339 at the busiest height, against about 400
tracks of M3 and M5 after the 0.25 adjustment. The channels, not the strip,
were full.

The first detailed timing after the channels were widened showed a second
fault, in the read path. The worst path at global route ran from the page
select register in the logic column to a channel 30 um east of it, crossed
a macro at the height of window 1, and came back through the mux chain:

.. code-block:: text

     5  154.3  459.1 v u_rd.select_page[0]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
     2  390.0  849.1 ^ _09994_/Y (NAND2x1_ASAP7_75t_R)
    10  240.7 1089.8 ^ _10761_/Y (BUFx2_ASAP7_75t_R)
   ...
                -619.6   slack (VIOLATED)

The placer had put the chain's gates halfway between the window 0 read pins,
at the bottom of the lower macros, and the strip, so every hop from one
channel to the next detoured through the strip. The placement estimate does
not see such detours, so repair before routing left them in.

2. Fix
======

The pin channels were widened from 11 to 14.75 um, and the logic column
narrowed from 40 to 25 um, which keeps the outline. The read chain was
rebuilt in ``slice_rd``: each column registers its own one-hot select pair,
and the chain ORs the gated words. The window 0 row is mirrored (MX), so the
read pins of both rows lie next to the strip, where the chain crosses from
column to column.

3. Figures
==========

Each experiment below was run from synthesis to global route with repair, at
SS with ideal clocks and typical-only SRAM views (estimates). Column A is the
earlier run S2g.

==================================  =========  =========  ==========  ==========
Figure                              A          B          C           D
==================================  =========  =========  ==========  ==========
pin channel, logic column (um)      11, 40     14.75, 25  14.75, 25   14.75, 25
read chain                          shared     shared     per column  per column
window 0 orientation                R0         R0         R0          MX
global-route layers                 M2 to M6   M2 to M5   M2 to M5    M2 to M5
overflow, total                     9,042      55         5           4
WNS before repair (ps)              -1,021     -596.7     -231.8      -195.3
TNS before repair (ns)              not read   -41.4      -14.1       -9.0
WNS after repair (ps)               not run    not run    -62.2       +11.0
==================================  =========  =========  ==========  ==========

Run B was also routed in detail (M2 to M5, 64 iterations at most). The
router ended with no violations after 9 minutes on 6 threads, and the antenna
check found no net or pin violation. The M6 setting that ``slice_groute.rst``
introduced is no longer needed, and was dropped, because its guides put a
few nets on M6, which the detailed router refuses (DRT-0155).

4. Open Items
=============

Runs B to D have no clock tree. The figures of the main flow, with the tree,
are in the run table.

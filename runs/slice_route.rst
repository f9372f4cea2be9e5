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

4. Main Flow With the Tree
==========================

The main flow took the configuration of run D through the clock tree
(``cts.tcl``). Four faults followed, each found on its own run.

* The macro clock pins load 25 fF. The wrapper's ICGx1 drove them with a
  390 ps slew, and the tree builder delayed every register by 180 ps with a
  chain of 12 buffers to match. The stage now swaps each macro's gate to an
  ICGx5 placed at the macro's clock pin. Latency at SS fell from 196 to
  451 ps to 275 to 298 ps at the registers and macros alike.
* The root nets' double-spacing rule made global route drop it net by net,
  each time after another 20 rounds of rip-up (GRT-0273, over 40 minutes).
  The tree is now built with ``-apply_ndr none``.
* Without the kept read-chain wires of ``synth_keep.tcl``, ABC merged the
  columns' gating into wide cells fed from several channels, and global
  route overflowed by 50,077. The keep attributes stay, and the 768 drivers
  that ABC leaves on unused kept wires are removed at the floorplan.
* Mirrored about its 84 um height, a window 0 macro's pins lie half an M4
  pitch off the tracks, which the global router does not see. The detailed
  router stopped on them:

  .. code-block:: text

     [ERROR DRT-0255] Maze Route cannot find path of net u_mem_w0_p0.macro_clk
     in worker of routeBox ( 39900 0 ) ( 43890 3990 ).

  The mirrored row now sits 24 nm higher, which puts its pins on track.

Repair on global-route parasitics, followed by an incremental route of the
changed nets, ran for over an hour without ending, and a full second route
after the repair left WNS at -920.6 ps. Repair at that stage was therefore
dropped, and the remaining misses go to the ECO stage (``eco.tcl``) on
extracted parasitics.

The table gives the main flow's figures at SS (ps; hold at the worse corner
of the session).

==================================  ==========  ==========
Figure                              Value       Stage
==================================  ==========  ==========
setup WNS, placement estimate       +10.9       7_cts
hold WNS, placement estimate        +8.0        7_cts
global-route overflow               113         8_groute
setup WNS, global route             -291.8      8_groute
hold WNS, global route              -246.5      8_groute
==================================  ==========  ==========

The hold figure at global route is the scoreboard macro, whose clock the
estimate put 340 ps after the registers. Its 67 pins on a 6 um edge crowd
the gcells around it.

The run after the mirrored-row fix (S5 in the run table) routed in detail
with no violation after 8.6 minutes, and the antenna check found nothing.
Its figures at SS with extracted parasitics, from ``finish.tcl`` (ps):

==================================  ==========  ==========
Figure                              Value       Stage
==================================  ==========  ==========
setup WNS, placement estimate       +4.0        7_cts
hold WNS, placement estimate        +10.2       7_cts
global-route overflow               48          8_groute
setup WNS, global route             -364.4      8_groute
hold WNS, global route              -126.5      8_groute
router violations                   0           9_route
setup WNS, extracted                -249.3      final
setup TNS, extracted (ns)           -17.1       final
hold WNS, extracted                 -76.6       final
utilization (routed)                48.5%       final
==================================  ==========  ==========

The worst setup path runs from the read pins of the far column (window 0,
page 3) through the OR chain to ``core_rd_data``, on x1 and x2 gates that
drive 30 um hops.

5. Open Items
=============

The ECO stage on the routed slice did not finish. Its first session found
no setup violation and 52 hold violations, because it timed the extraction
without reading it back per corner (``finish.tcl`` does, and reads
-249.3 ps), and its incremental detailed route then ended with
``[ERROR DRT-0206] checkConnectivity error``. ``final.odb`` is therefore the
routed database without the ECO, and its setup and hold misses stand.

.. ============================================================================
.. top_droute.rst  Detailed route of the top (T6, T8, T20)
.. ============================================================================

================================
Run Record: Top Detailed Route
================================

1. Runs
=======

The global route of T6 (overflow 3,535, Run Record: Top Floorplan Change)
was routed in detail on M2 to M7 with the slice views of run S5. The first
run was left to converge and was stopped after three passes for time. The
second was limited to three passes (``TOP_DROUTE_END_ITER=2``, 10 threads).
The table gives the violations after each pass, the same in both runs.

=======  ===========  ===============  ===========
Pass     Violations   Wire (um)        Time (min)
=======  ===========  ===============  ===========
0        106,894      2,195,213        22.5
1        63,876       2,191,447        31.2
2        60,115       2,189,411        13.3
=======  ===========  ===============  ===========

Most violations lie on M2 to M4 (end-of-line keep-out, shorts and cut
spacing), where the crossbar fence and the repair buffers in the bands and
channels are densest:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0   1986      0   1695      0    203      0    404      0
   Short                0   5630    380   3343     88   3151     72    706     20    482     50    673
   eolKeepOut           0  10020      0   5554      0   9042      0   2411      0    870      0    321

2. Failure
==========

The second run then stopped in the filler placement, before the database
was written, and its routes were lost:

.. code-block:: text

   [INFO ANT-0002] Found 0 net violations.
   [ERROR DPL-0050] No fillers found for RVTN.

The filler list named only the LVT flavour. It now names the decap and
filler cells of all three flavours, as the slice's does, and the stage
writes ``7_route_unfilled.odb`` before the fill. A third run, limited to
pass 0 for time (``TOP_DROUTE_END_ITER=0``), routed the same global route.

3. Final Database (pass 0)
==========================

The third run stopped after pass 0 with 106,894 violations and 2,195,213 um
of wire (21.4 minutes on 14 threads), was filled and written, and the final
stage took it (``TOP_FINAL_INPUT=7_route``, no ECO): extraction of 76,324
nets in 83 s, SPEF for SS and FF, netlist and DEF. The GDS merged the
slice's GDS of run S8 with 0 errors. The slice abstract in the top's
database is that of run S5, whose signal pins and obstructions on the
routing layers are those of S8.

The table lists what ran on it.

===============================  =============================================
Check                            Result
===============================  =============================================
routed layout check              FAIL keepout (nets net1902 on M1 and
                                 net14548 on M2 inside the keep-out, left by
                                 the unconverged route); routing layers,
                                 pins, orientation, channels, 36 chains and
                                 SLVT share (16.9%) pass
scan shift, final netlists       SCAN PASS, 36 chains: slices 514 or 515
                                 flops and a lockup latch, top 3 x 2,503
                                 (clk) and 610 (pclk)
MBIST, final netlists            MBIST PASS from the TAP and from APB, 21,127
                                 cycles; one stuck bit in
                                 g_slice[6].u_mem_w0_p3 flags that macro
flat timing (sta)                every session FAIL, see below
===============================  =============================================

Flat timing (``make flat-timing``, both netlists, slice SPEF of S8, top
SPEF of this database), in ps and ns:

.. code-block:: text

   mode     corner  setup WNS    setup TNS   hold WNS     hold TNS  bnd setup   bnd hold  verdict
   func     SS        -1993.7     -1241.43     -423.5      -401.48    -1993.7     -423.5  FAIL
   func     FF        -1273.0      -384.75     -365.8      -483.34    -1273.0     -365.8  FAIL
   shift    SS           89.1         0.00     -423.5      -458.75       89.1     -423.5  FAIL
   shift    FF          265.9         0.00     -365.7      -522.48      265.9     -365.7  FAIL
   capture  SS        -1993.7     -2124.15     -423.5      -458.75    -1993.7     -423.5  FAIL
   capture  FF        -1273.0      -756.13     -365.8      -522.48    -1273.0     -365.8  FAIL
   bist     SS        -1993.7     -1241.43     -423.5      -401.48    -1993.7     -423.5  FAIL
   bist     FF        -1273.0      -384.75     -365.8      -483.34    -1273.0     -365.8  FAIL

The worst setup and hold paths cross the boundary (the beat registers in
the west band to the slices of the east column, the slices' request ports
to the translators). The global route's 20 passes had already made the
boundary nets long: its own estimate was -1,508.7 ps of setup and -436.9 ps
of hold, against -311.7 and -57.0 after 5 passes. No repair ran after the
tree.

4. Not Done
===========

The detailed route did not converge, so the top has no clean routed
database, and its ECO was not run. Repair after the global route is the
next step, once it can run in reasonable time at this size.

5. Run T8
=========

T8 (Run Record: Top Floorplan Change, section 5) was taken to a final
database with the slice views of S8. Its global route of 20 passes took 90
minutes and ended at 4,863 overflow, above the stage's limit of 4,000, so
the detailed route was started with ``TOP_MAX_OVERFLOW=5000`` for this run
only (the default stays 4,000) and limited to two passes
(``TOP_DROUTE_END_ITER=1``, 14 threads).

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2191855        612826           27.96%             5 /  0 / 102
   M3             2786390        849241           30.48%             1 /  7 / 218
   M4             2143991        493842           23.03%             6 /  1 / 275
   M5             2048304        500886           24.45%             1 /  7 / 409
   M6             4157636        867726           20.87%            14 /  1 / 2846
   M7             7459927        628569            8.43%             2 /  9 / 1013
   Total         20788103       3953090           19.02%            29 / 25 / 4863
   after global route: worst slack max -1169.42, worst slack min -280.40

=======  ======================  ======================  ===========
Pass     Violations T8           Violations T6           Time T8
=======  ======================  ======================  ===========
0        101,610                 106,894                 20.4 min
1        62,980                  63,876                  23.1 min
=======  ======================  ======================  ===========

The padding changed the violations by 5% at pass 0 and 1% at pass 1, so
cell density at the pins is not their cause. Of the 38,592 violations in
the router's report (which keeps at most 10,000 of each kind), 33,293 lie
between y = 150 and 200 um, in the middle channel and the west band at its
height (counts by 100 um of x and 50 um of y, the row named by its lower
edge):

.. code-block:: text

   y \ x     0    100    200    300    400    500    600    700
   200    2767      0    658      1     93      0      0      0
   150   12033   1645  14739   3933    871     72      0      0
   100     860      0     11      2      0      0      0      0

The middle channel is 11.8 um tall between the slice rows. The slices
obstruct M1 to M5 on either side, so the cells placed in it (the APB unit
and parts of the translators, section 2 of the floorplan record) are
reached on M2 to M5 only within its height. Keeping the channel for the
clock trunk and repeaters is the next placement change; it was not tried
here.

The final stage took the route (``TOP_FINAL_INPUT=7_route``, no ECO),
extracted it and wrote the SPEF for SS and FF, the netlist and the DEF; the
GDS merged the slice's GDS of S8 with 0 errors. Wire 2,261,159 um.

===============================  =============================================
Check on T8's final database     Result
===============================  =============================================
routed layout check (top)        FAIL keepout (net1903 on M1, net15226 on
                                 M2); pins, orientation, routing layers,
                                 channels, 36 chains and SLVT share (16.0%)
                                 pass
scan shift, final netlists       SCAN PASS, 36 chains: slices 514 or 515
                                 flops and a lockup latch, top 2,506, 2,506
                                 and 2,505 (clk) and 610 (pclk)
MBIST, final netlists            MBIST PASS from the TAP and from APB, 21,127
                                 cycles; one stuck bit in
                                 g_slice[6].u_mem_w0_p3 flags that macro
four-state reset simulation      XCHECK PASS
flat timing (sta)                every session FAIL, below
===============================  =============================================

Flat timing (``make flat-timing``, slice SPEF of S8, top SPEF of T8):

.. code-block:: text

   mode     corner  setup WNS    setup TNS   hold WNS     hold TNS  bnd setup   bnd hold  verdict time
   func     SS        -2046.0     -1031.12     -376.6      -118.99    -2046.0     -237.7  FAIL    220
   func     FF        -1349.2      -183.49     -320.5      -202.71    -1349.2     -215.9  FAIL    210
   shift    SS         -119.1        -0.12     -376.6      -122.02     -119.1     -237.7  FAIL    200
   shift    FF           72.6         0.00     -320.5      -211.03       72.6     -215.9  FAIL    216
   capture  SS        -2046.0     -1699.93     -376.6      -122.02    -2046.0     -237.7  FAIL    228
   capture  FF        -1349.2      -360.11     -320.5      -211.03    -1349.2     -215.9  FAIL    242
   bist     SS        -2046.0     -1031.12     -376.6      -118.99    -2046.0     -237.7  FAIL    233
   bist     FF        -1349.2      -183.49     -320.5      -202.71    -1349.2     -215.9  FAIL    243

``runs/top_route.png`` shows T8 after the two passes.

6. Run T20
==========

T20 takes T19's global route (Run Record: Top Floorplan Change, section
11) through the new repair stage (``flow/top/groute_repair.tcl``, f53bf54)
and into the detailed route. The stage opens an incremental global route,
repairs setup and then hold on the global-route parasitics at SS and FF,
legalizes, and routes again only the changed nets. It took 14 minutes on
7 threads.

.. code-block:: text

   before repair: worst slack max -443.10, worst slack min -91.98, tns max -88182.51
   [INFO RSZ-0045] Inserted 558 buffers, 1 to split loads.
   [INFO RSZ-0051] Resized 2185 instances: 835 up, 2 up match, 0 down, 1348 VT
   [INFO RSZ-0032] Inserted 337 hold buffers.
   [INFO GRT-0009] rerouting 6322 nets.
   after repair:  worst slack max -239.14, worst slack min -16.47, tns max -21448.04

The mode report (``flow/top/report_modes.tcl``, func at SS) counts 1,057
failing endpoints after the stage, against 1,684 before it. The classes
with the worst slack:

==========================================  ==========  ==========  ==========
Endpoint class                              T19 (ps)    T20 (ps)    T20 count
==========================================  ==========  ==========  ==========
``slice_req_enable``                        -443.1      -239.1      4
``g_cross.beat_data_n_q``                   -244.0      -166.1      24
``u_xbar.g_steer.hit_any``                  -71.0       -143.1      53
``g_cross.req_ack_valid``                   -202.7      -127.7      1
``g_xlate.s1_sum_q``                        -267.2      -90.0       66
``u_apb.sb_data_in``                        -323.2      -83.1       3
``core_rd_data`` (outputs)                  -86.6       -83.0       190
``u_apb.ns_offset``                         -295.8      -6.3        12
==========================================  ==========  ==========  ==========

The crossbar's ``hit_any`` registers got worse, which the repair's own
moves in the fence have not been traced to. ``slice_req_enable`` is still
one register in the west band driving eight copies beside the slices.

The detailed route (7 threads) read 132,840 violations after pass 0 (40.3
minutes) and 78,548 after pass 1 (39.1 minutes), against T8's 101,610 and
62,980, and was stopped in pass 2 for time, so no database was written and
the router wrote no report with locations. Pass 1 by layer:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0   2344      0   1751      0    182      0    117      0
   EOL                  0   3153      0   2411      0   1717      0    443      0    107      0     15
   Metal Spacing      348   2006      0   4333      0   1318      0    421      0    147      0     15
   Short                0  11516    658   4999     98   4781     69    631     14    578      8     31
   eolKeepOut           0  12939      0   7970      0   9957      0   2122      0    653      0     48

The global route's overflow was 112, so the router's trouble is local, on
M2 to M4. A second detailed route of the same database, limited to pass 0
(``TOP_DROUTE_END_ITER=0``, 8 threads, 41 minutes, again 132,840), wrote
the router's report, which keeps at most 10,000 violations of each kind
(57,527 in all). By 100 um of x and 50 um of y (the row named by its lower
edge), they lie in the west band over its whole height and in the middle
channel east of it:

.. code-block:: text

   y \ x     0    100    200    300    400    500    600    700
   350     395    270    148     67     48     17      6      1
   300    1365     19     52      0     14      1      0      0
   250    6991     20     39      0      3      1      0      0
   200    7793     11     89     19      0      0      0      0
   150   21579   6774   2616   1771     31      1      2      0
   100    4902     42     50      0      5      4      0      0
    50    1243     27    110      0      8      2      0      2
     0     506    202    139     80     36     16     10      0

T8's violations lay mostly in the middle channel's height (section 5);
T20's lie first in the west band, where the crossbar, translators and
scheduler are placed and the repair stage added its buffers, and then in
the middle channel. The band's placement density at the pins is the next
thing to measure; it was not changed here.

7. West Band Density and Layer Capacity (T21 to T23)
====================================================

T20's placement (``4_place.odb``) was measured in 20 um bins over the
west band (x 0 to 100 um). The band holds 71,485 of the top's 93,340
cells, 10,220 um2, which is 27% of its area, yet the placer packed them
to 53 to 57% in the strip at the flash pins (x 0 to 20 um, the scheduler)
and beside the slices (x 80 to 100 um), with 14 to 16.5 signal pins per
um2, and left x 40 to 60 um at 5 to 12%. The global placer's target
density (0.65) lets any bin fill to that level, and the whole design is
at 17.7% of its free area. Pass 0 of T20's detailed route had its
densest violations in those two strips (up to 2,373 in one 10 um square
at x 0 to 10, y 160 to 170, mostly M2 shorts and end-of-line keep-outs).

Three changes were tried from T20's databases, each judged at global
route and, where it passed the stage's overflow limit, at the first pass
of the detailed route:

- T21, layer capacity (from T20's tree). The global route takes 50% of
  M2's tracks and 35% of M3's (25% before), so that through-wires leave
  the layers that reach the cells' pins (``flow/top/route_layers.tcl``,
  shared by the global route and its repair). Overflow rose from 112 to
  1,455 (1,133 of it on M6), M2's demand fell from 559,897 to 422,910 and
  M3's from 814,933 to 723,823. Setup at global route fell from -443.1 to
  -1,143.0 ps (TNS -88.2 to -308.4 ns), and after the repair stage it
  stood at -586.2 ps (TNS -64.9 ns; T20 -239.1 ps, -21.4 ns). Pass 0 of
  the detailed route (6 threads, 65 minutes) read 111,997 violations
  against T20's 132,840, pass 1 62,303 (T20: 78,548) and pass 2 59,673,
  where the run was stopped: like T6 (63,876 and 60,115), the router
  gains little after its second pass.
- T22a and T22b, spread placement (from T20's floorplan, with T21's layer
  capacity). A target density of 0.40 (T22a) and three sites of padding
  on each side in place of one (T22b) took the band's densest 20 um bins
  from 57% to 42% and 48%, and its pin density from 16.5 to 11.3 and 12.3
  a um2; the global placer converged in both. A site of padding for the
  detailed placer as well (``set_placement_padding -global``) crashed it
  (signal 11 in ``checkPadding``) and was left out. Setup after the tree
  went from -66.7 ps (T20) to -146.5 and -91.3 ps. The global route then
  overflowed by 49,925 (T22a) and 10,446 (T22b, 8,592 on M6), with setup
  at -993.1 and -1,060.5 ps; both stopped there, above the detailed
  route's limit of 4,000.
- T23, T22b's spread placement with T20's layer capacity (25% of M2 to
  M5), to separate the two changes. The global route overflowed by 3,369
  (T20: 112), with setup at -676.2 ps (TNS -302.0 ns) and hold at
  -181.6 ps; the spread cells lengthen the nets enough to crowd the
  layers again. After the repair stage, the first pass of the detailed
  route (``TOP_DROUTE_END_ITER=0``, 8 threads) read 117,579 violations,
  11% fewer than T20's 132,840.

None of the three is kept. The band's density is not what holds the
router back alone: spreading it costs routing capacity elsewhere, and
reserving the pin layers costs timing. What remains to measure is where
the second pass's 60,000 violations stand, by net class (the crossbar's
upright steering wires, the scheduler's nets to the flash pins, the
channel stages' nets into the middle channel), since T6, T20 and T21 all
level off there.

8. Where the Second Pass Stands (T23c)
======================================

T23c is T23's repaired global route taken through three passes of the
detailed route (``TOP_DROUTE_END_ITER=2``, 6 threads, 2 h 54 min of
wall time including a pause of about 20 minutes while a sign-off run used
the cores): 117,579, 63,771 and
62,203 violations after passes 0 to 2, the same level as T6, T20 and T21.
The router's report (``reports/7_route_drc.rpt``, which holds at most
10,000 markers of one type, so 36,260 of the 62,203) was binned by place
and layer:

- 15,000 markers, about 40% of the report, lie at the mouth of the middle
  channel, x = 75 to 150 um and y = 185 to 200 um, where the west band
  meets the 11.8 um channel between the two slice rows (the channel runs
  from y = 187.1 to 199.0 um). Along the channel further east they fall
  to a few hundred per 25 um. In the channel (x = 100 to 250 um) M2 holds
  6,739 of them, M4 3,145, M3 2,455, M6 625 and M5 543.
- The west band (x = 0 to 100 um, y = 100 to 350 um) holds most of the
  rest, densest in its bottom-left corner (x = 0 to 25 um, y = 150 to
  160 um: 1,417).
- 3,000 markers involve a supply net; 282 are the router's own rechecks.

Of the named drivers of the nets with markers in x = 50 to 250 um and
y = 150 to 200 um, the APB unit's namespace offset registers
(``u_apb.ns_offset_reg``, 1,178 markers) and the translators
(``g_xlate``) are the largest groups; most nets there
are synthesis' unnamed cells and the repair's buffers, so the report alone
does not say which unit they belong to. The APB unit is spread over the
whole die (x = 28 to 587 um), which puts its registers into the channel's
mouth between the band and the slices. What to try next follows from
this: keep the APB unit out of the middle channel's mouth (a fence or
region for ``u_apb`` away from x = 75 to 150 um) and give the channel's
first 75 um a routing blockage for cells, so that the band's nets into
the channel do not meet placed cells there. Neither has been run.

9. APB Region and Channel Mouth at Global Route (T24)
=====================================================

T24 takes T20's floorplan and power grid and places with both changes
that section 8 points to (``TOP_APB_REGION=1``, ``TOP_MOUTH_BLOCKAGE=1``):
the 610 pclk registers of the APB unit in a 41 x 70 um region of the east
band beside their pins (``flow/top/apb_region.tcl``), and the middle
channel's first 75 um blocked for global placement alone. In T23 the
mouth held translator logic at 42 to 50% of its area, against 23 to 31%
in the band beside it, and the APB unit's registers filled the channel
from x = 150 to 450 um. It was judged at global route and not taken on
to the detailed route.

.. list-table:: T24 against T20 and T23
   :header-rows: 1

   * - Run
     - Setup after tree (ps)
     - Overflow
     - Demand
     - Setup after repair (ps)
     - TNS (ns)
     - Hold (ps)
   * - T20
     - -66.7
     - 112
     - 4,028,902
     - -239.1
     - -21.4
     - -16.5
   * - T23
     - -91.3
     - 3,369
     - 4,443,085
     - -391.6
     - -157.1
     - -107.1
   * - T24
     - -66.2
     - 753
     - 5,086,420
     - -472.8
     - -473.1
     - -203.0

Demand rose by a quarter over T20's. The worst endpoints after the repair
are the clk-side copies of the namespace offsets (``u_apb.ns_offset``,
with the translators in the west band), whose pclk source now stands in
the east band, about 700 um away, and the scoreboard read's registers
(``u_apb.sb_slice``). The held crossing's maximum delay of one clk period
does not cover that wire, so the region is not kept. The mouth blockage
was not judged on its own, since both changes ran together.

10. Channel Mouth Alone, and the Clock Taps on Global Routes (T25, T20b)
========================================================================

T25 takes T20's floorplan and power grid and places with the middle
channel's mouth blocked for global placement alone (``TOP_MOUTH_BLOCKAGE=1``,
x = 99.98 to 174.98 um, y = 187.13 to 198.96 um), without T24's APB region;
the tree, global route, repair stage and the first pass of the detailed
route follow unchanged (6 threads). The mouth held 2 to 3% cell area after
placement (x = 100 to 150 um), against 28% in T20.

.. list-table:: T25 against T20
   :header-rows: 1

   * - Run
     - Setup after tree (ps)
     - Overflow
     - Demand
     - Setup after global route (ps)
     - After repair: setup (ps), TNS (ns), hold (ps)
     - Pass 0 violations
   * - T20
     - -66.7
     - 112
     - 4,028,902
     - -443.1
     - -239.1, -21.4, -16.5
     - 132,840
   * - T25
     - -63.0
     - 83
     - 3,696,615
     - -243.4
     - -260.8, -9.7, -4.1
     - 122,206

The global route took 33 minutes (T20: 69 minutes). Demand fell by 8% and
TNS after the repair by more than half, while the worst path after the
repair is 21.7 ps worse than T20's. Pass 0 of the detailed route (39 minutes
of routing) left 8% fewer violations. The router's report (at most 10,000
of each kind, 57,368 markers), by 100 um of x and 50 um of y, against
T20's of section 6:

.. code-block:: text

   T25, pass 0
   y \ x      0    100    200    300    400    500    600    700
   350      415    145     80      0     41     20      3      1
   300     2633      0     32      1      8      1      0      0
   250    10747     10     66      0      3      4      0      0
   200     7805     15     87      0      0      0      0      0
   150    20196   1036   2087    762     16      2      2      0
   100     8783      8    146      0      7      0      0      0
    50     1283      0     63      0      7      1      0      1
     0      680     38     46      5     66     11      5      0

The middle channel east of the band went from 6,774 markers to 1,036
(x = 100 to 200 um, y = 150 to 200 um), so the mouth is cleared. The band
(x = 0 to 100 um) took the mouth's cells and rose from 44,774 markers to
52,542; it now holds 92% of the report (T20: 78%). The mouth blockage is now on by default
(``flow/top.mk``), and the band's density is the cause that remains.

Where in the band: T23c's report, binned by 10 um, puts the band's densest
square at its west edge, x = 0 to 10 um and y = 125 to 150 um, with 4,962
markers (1,506 more at y = 150 to 175 um). That strip holds 1,100 cells in
250 um2, 49% of its area, mostly the request channels' output multiplexers
(286 AO221x1, 234 AO22x1, 62 AO32x1), 140 hold buffers (HB4xp67) on the
flash inputs, and 98 flash pins in 25 um of edge. A lower density at the
pin edge (the multiplexers spread along the band, the hold buffers away from
the pins) is the next change this points to; it has not been run.

T20b tried the other open class, the clock. On T20's global route, the taps
at the west end of the trunk (the west band, slices 0, 1, 4 and 5) arrived
60 to 95 ps later than those at the east end (slices 2, 3, 6 and 7, the stage
registers of channel 2: 576.7 ps against 655 to 672 ps), although the tree
stage had balanced them on the placement estimate, and every failing path of
section 6's table runs from a west-band register to an east-end tap (the
derates add about 5% of each side's insertion on top). A new optional stage,
``flow/top/groute_balance.tcl`` (``TOP_GR_CLOCK_BALANCE=1``), measures each
tap's mean arrival on the global routes at SS in a session of its own, puts
the tree stage's pad buffers in front of every early tap, routes only the
changed nets again, and repeats up to three times. A first trial left the
west taps' pads outside the crossbar fence, 20 um from their taps, and one
pad added 57 to 67 ps; the pads now join their tap's fence. With that, 111
pads in three passes brought the taps within 695 to 716 ps (the flash input taps
25 ps ahead, as the tree stage leaves them), but the insertion rose by
about 40 ps, to a register mean of 703.5 ps.

.. list-table:: T20b against T20 (func, SS, global-route estimate)
   :header-rows: 1

   * - Run
     - Before repair: setup (ps), TNS (ns), failing endpoints
     - After repair: setup (ps), TNS (ns), hold (ps)
   * - T20
     - -443.1, -82.0, 1,684
     - -239.1, -21.4, -16.5
   * - T20b
     - -399.5, -111.3, 2,546
     - -337.9, -17.0, +0.04

The crossings to the east taps gained (``g_cross`` beat registers from
-244.0 to -183.4 ps before the repair, ``slice_req_enable`` from -443.1 to
-399.5 ps), but the paths inside the band lost to the higher insertion under
the derates (``u_xbar.in_data_q`` from 317 failing endpoints to 927), and
after the repair the worst path is 98.8 ps worse. The stage stays in the
flow, off by default. The insertion itself (about 700 ps, of which 242 ps
inside the slice) is what the derates charge, and lowering it is the
clock's open item.

T25c takes T25's repaired global route through three passes of the
detailed route (``TOP_DROUTE_END_ITER=2``, 10 threads): 122,206, 72,002 and
67,499 violations after passes 0 to 2 (T20: 132,840 and 78,548 after two
passes; T23c: 117,579, 63,771 and 62,203). The router again gains little
after its first pass. It was stopped there for time.

11. Crossbar Fence Narrowed (T26)
=================================

In T25 the crossbar's fence (x = 24.6 to 70.0 um, the band's full height)
stood 20 to 23% full, while the strips on either side of it held 40 to 53%
of their area where the router's markers were densest (section 10). T26 is
T25 with the fence narrowed to x = 30.6 to 54.9 um (``TOP_XBAR_EDGE_STRIP=30``,
``TOP_XBAR_LOGIC_STRIP=45``), which fills it to 37.8%. After placement the
strip at the flash pins (x = 0 to 20 um, y = 125 to 175 um) fell from 48% to
21% of its area and the band's east edge at y = 275 to 300 um from 48% to
13%, while the east edge at the middle channel stayed at 42% (T25: 40%) and
the fence itself rose to 44% where T25 had 19%.

.. list-table:: T26 against T25
   :header-rows: 1

   * - Run
     - Overflow
     - Demand
     - Setup after global route (ps), TNS (ns)
     - After repair: setup (ps), TNS (ns), hold (ps)
     - Pass 0 violations
   * - T25
     - 83
     - 3,696,615
     - -243.4, -37.8
     - -260.8, -9.7, -4.1
     - 122,206
   * - T26
     - 25
     - 3,938,264
     - -257.8, -61.9
     - -377.5, -6.8, -9.7
     - 159,251

T26's worst endpoints after the repair are six copies of the scoreboard
read index for slice 0 (``slice_sb_rd_index[0]``, -377.5 to -72.0 ps),
launched by the APB unit's ``sb_rd_index`` at 739 ps and captured at 556 ps
(with the derates): the copies' tap arrives that much before the band's
registers, the clock imbalance of section 10. The mode
report counts 395 failing endpoints at SS in func (T20: 1,057).
Pass 0 of the detailed route (5 threads) left 159,251 violations, 30% more
than T25's 122,206; at 30% of the pass it already stood at 42,102 against
T25's 27,842. Narrowing the fence moved the crowding from the strips into
the crossbar, whose steering needs about 1,024 upright wires at every
height of the band (``flow/top/xbar_region.tcl``), so T26 is not kept and
the strips' defaults stay 24 and 30 um. Against T20's first pass, layer
capacity (T21), spread placement (T23), the mouth blockage (T25) and the
fence width (T26) changed the violations by -16%, -11%, -8% and +20%; the
band's logic needs more room than its 100 um, or fewer wires, which is a
floorplan or RTL change for the next run.

12. Detailed Route Past Pass 2 (T25d)
=====================================

Every earlier top route was stopped after pass 2, where the router's
schedule changes. On the slice, passes 0 to 2 rip up every net of a worker
and pass 3 is the first that reroutes only around violations with higher
costs, and S16a's route fell from 533 violations to 27 there. T25d takes
T25's repaired global route into the detailed route with no pass limit
(12 threads) to see whether the top does the same. It does not.

The table gives the violations after each pass of T25d and of S16a's
slice route.

=======  ===========  ===========  ===========
Pass     T25d         Time (min)   S16a
=======  ===========  ===========  ===========
0        122,206      21.1         5,235
1        72,002       22.5         890
2        67,499       12.6         533
3        50,706       23.4         27
4        49,207 (*)   11.0 (*)     3
=======  ===========  ===========  ===========

(*) at half of pass 4, where the run was stopped. No database was written.

Pass 3 removed 25% of the top's violations, against 95% of the slice's,
and the first half of pass 4 removed 3%. Passes 0 to 2 are the same as
T25c's, so the run repeats exactly at a fixed thread count. The router is
not converging, so the statement of section 10 stands beyond pass 2 as
well: the band's crowding is the cause, and more passes do not remove it.
The best routed database of the top on this RTL is therefore T25c's
(67,499 violations after pass 2), which was finished without an ECO
(T25c-F) and taken through the full sign-off (Run Record: Top Sign-off,
section 5).

13. The Make Flow in an Empty Build Folder (T27)
================================================

T27 is ``make top-gds`` (6 threads, ``TOP_DROUTE_END_ITER=2``) in an empty
build folder on commit ffca4a4, the RTL of T25c-F with the corrected MBIST
select constraints, reading the views of the rebuilt slice (S18). It
therefore takes the final slice's abstract, which T25c-F did not. Synthesis
to the repaired global route took about an hour, and the three passes of the
detailed route 1 h 57 min.

=====================================  ============  ============
Figure                                 T25c          T27
=====================================  ============  ============
global-route overflow                  83            94
after the repair on the global route   -260.8 ps     -62.0 ps
(func SS, TNS, hold)                   -9.7 ns       -4.52 ns
                                       -4.1 ps       -0.59 ps
router violations, passes 0 to 2       122,206       125,244
                                       72,002        73,721
                                       67,499        70,895
before the ECO (func SS, TNS, hold)    not run       -153.5 ps
                                                     -37.2 ns
                                                     -13.3 ps
=====================================  ============  ============

The route again levels off in the west band, as in section 12. The ECO
stage stopped in its setup repair with a segmentation fault inside
OpenROAD's buffer-removal move (``rsz::Resizer::stitchTrees`` under
``UnbufferMove``), after RSZ-0075 warnings on the crossbar's repeaters, so
no final database, GDS or sign-off run was made from T27. The route was not
judged further, and the scheduler, APB and TAP repairs that came after
ffca4a4 have not been laid out.

14. The Repaired RTL Laid Out (T28)
===================================

T28 is ``make top-gds`` (11 threads, ``TOP_DROUTE_END_ITER=2``) in an empty
build folder on commit 766f15b: the repaired scheduler, APB and TAP units,
reading the views of S18. Synthesis gave 75,631 cells. Its ECO stage ran
with buffer removal and rebuffering left out of the setup repair
(649fb1d), the two moves in which T27's repair had crashed.

=====================================  ============  ============
Figure (func SS)                       T27           T28
=====================================  ============  ============
after the tree's repair                not read      -73.2 ps
(setup, TNS, hold)                                   -10.0 ns
                                                     +7.5 ps
global-route overflow                  94            12
global-route demand                    not read      3,801,143
before the repair on the global route  not read      -269.7 ps
(setup, TNS, hold)                                   -78.6 ns
                                                     -32.8 ps
after the repair on the global route   -62.0 ps      -208.7 ps
(setup, TNS, hold)                     -4.52 ns      -78.4 ns
                                       -0.59 ps      -4.4 ps
router violations, passes 0 to 2       125,244       123,826
                                       73,721        68,396
                                       70,895        66,076
before the ECO, extracted              -153.5 ps     -298.4 ps
(setup, TNS, hold)                     -37.2 ns      -156.4 ns
                                       -13.3 ps      -35.5 ps
=====================================  ============  ============

The repaired scheduler is the top's worst timing class. On the repaired
global route (timed again in a session of its own, TNS -97.4 ns), the
failing endpoints fall into these classes: inside ``u_rsp_sched`` 582
(worst -208.8 ps), ``flash_rsp_data`` into ``u_xbar`` 294 (-102.2 ps),
inside the translators ``g_xlate`` 262 (-131.2 ps), from the channel stages
``g_chan`` into ``u_rsp_sched`` 85 (-184.9 ps) and ``flash_rsp_tag`` into
``u_xbar`` 67. Inside the scheduler the paths start at the window-open
flops ``open_q``, each of which reaches the pair logic of all eight
channels (into ``owed_q`` 198 paths, the reach labels 62, ``age_q`` 56 and
the rank and match registers). The worst, ``open_q[11]`` into
``g_chan_state[2].age_q[5]``, spends 191 and 141 ps in two BUFx12f stages
on wires of about 42 fF, and its capture clock arrives 86 ps before its
launch clock (611.7 against 697.8 ps). A copy of each window's open state
for each channel, and a registered rank, would shorten these paths; they
have not been made.

The ECO's setup repair ran to its end on T28's route (on T27's route it
had taken setup from -153.5 to -88.9 ps and hold from -13.3 to +5.0 ps
with 2,044 cells): 2,623 new or resized cells, an estimate of -260.2 ps and
hold +5.0 ps, and 7,082 nets routed again, with 25 GRT-0304 warnings (the
global router could not restore segments from their guides). The ECO's
detailed route then rose from 2.19 million to 5.81 million violations at
70% of its first pass and was stopped, so no ECO database was written.
The cause of that growth was not traced.

15. The Make Flow Again, With the Flavour-Swap ECO (T29)
========================================================

T29 is ``make top-droute`` (11 threads, ``TOP_DROUTE_END_ITER=2``) in an
empty build folder on commit 439271a, the RTL and flow of T28, reading the
views of S19 (the slice rebuilt by make, whose sign-off figures equal
S18's), followed by the ECO stage with the flavour-swap ECO of 0cf7bb2
(``flow/top/eco_vt.tcl``). Synthesis (75,631 cells) and the tree stage's
figures equal T28's; the global route does not, so the run does not repeat
T28 from there.

=====================================  ============  ============
Figure (func SS)                       T28           T29
=====================================  ============  ============
after the tree's repair                -73.2 ps      -73.2 ps
(setup, TNS, hold)                     -10.0 ns      -10.0 ns
                                       +7.5 ps       +7.5 ps
global-route overflow                  12            18
global-route demand                    3,801,143     3,797,596
before the repair on the global route  -269.7 ps     -317.3 ps
(setup, TNS, hold)                     -78.6 ns      -73.9 ns
                                       -32.8 ps      -54.7 ps
after the repair on the global route   -208.7 ps     -253.1 ps
(setup, TNS, hold)                     -78.4 ns      -72.7 ns
                                       -4.4 ps       -6.4 ps
router violations, passes 0 to 2       123,826       131,764
                                       68,396        71,455
                                       66,076        69,304
before the ECO, extracted              -298.4 ps     -318.5 ps
(setup, TNS, hold)                     -156.4 ns     -147.5 ns
                                       -35.5 ps      -1.6 ps
=====================================  ============  ============

Before the ECO, T29 reads -24.2 ps of setup and -11.7 ps of hold at FF in
the ECO's own session (both corners loaded, one extraction), with 2,270
failing endpoints at SS. The ECO kept 6,968 cells on 1,875 paths within
15 ps of a hold miss, and its setup repair, restricted to flavour swaps,
then stopped with a segmentation fault inside OpenROAD
(``rsz::RepairSetup::repairSetup_Legacy``). The same stage had run to its
end on the placed top of this build, with the placement estimate (2,874
swaps, -473.6 to -398.4 ps), so the fault comes with the extracted
parasitics of the routed top; it was not traced further. Both ECOs have
now failed on an unconverged route of the top, so the flow's default
became no ECO (``TOP_ECO=none``), which finishes the route as it is, as
T25c-F was. T29's route was then finished so by ``make top-gds`` (560ff7c)
and taken through part of the sign-off (Run Record: Top Sign-off,
section 6): setup -318.5 ps at SS, hold -11.7 ps at FF, 7,912 slew pins
at SS, crossings pass.

16. The Flavour-Swap ECO on T29's Route (T29-V)
===============================================

The segmentation fault of section 15 lies in the global router's callback
of each swap, as OpenROAD's own trace shows:

.. code-block:: text

   Signal 11 received
    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
    3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
    4# odb::dbInst::swapMaster(odb::dbMaster*)
    5# rsz::BaseMove::replaceCell(sta::Instance*, sta::LibertyCell const*)
    6# rsz::VTSwapSpeedMove::doMove(sta::Path const*, float)

Three trials on T29's routed database (4 threads, a scratch build folder)
found the cause and the fix:

- Clearing every net's route guides before the repair left the fault as
  it was, so the guides do not set it off.
- With the router in incremental mode (``global_route
  -start_incremental``) the repair ran to its end, but the router then
  destroyed the detailed wires of every net that a swap touched: 92,154
  of 100,223 routed nets kept a wire, and the extracted timing without
  those wires (-228.4 ps, hold -54.7 ps) meant nothing. The ECO's old
  check had printed "no wire changed" without testing it; a check of
  every net's wire length and entry count caught the loss (``routed
  nets: 100223 before, 92154 after``).
- ``swapMaster`` in a session that holds only the database, with no router
  or resizer state, made the same 3,327 swaps with every wire unchanged.

The ECO is therefore two sessions (0af37ab): ``flow/top/eco_vt.tcl``
chooses the swaps with the router in incremental mode and writes them to
``8_eco_swaps.txt``, and ``flow/top/eco_vt_apply.tcl`` makes them on the
routed database, checks cells and wires, writes the database ahead of its
extraction (which rewrites each wire's encoding in connection order) and
keeps it only if setup is no worse. A swap list that turns an inverter
into a buffer was seen to fail the apply session's check (``cell _071607_
changed function or size``).

T29-V is that ECO on T29's ``7_route.odb`` (8 threads), then the final
stage and the GDS with the commands of ``make top-gds TOP_ECO=vt``. The
stages were run by hand in the same checkout, since make, which compares
dates, would have rebuilt the whole top in a checkout newer than its
database.

=====================================  ============  ============
Figure (extracted)                     T29           T29-V
=====================================  ============  ============
setup at SS                            -318.5 ps     -318.8 ps
TNS at SS                              -147.7 ns     -80.2 ns
failing endpoints at SS (repair)       2,276         958
setup at FF                            -24.2 ps      -24.2 ps
hold at SS, FF                         -1.6, -11.7   -1.6, -11.7
cells swapped                          none          3,333
SLVT share of logic cells              16.5%         20.0%
=====================================  ============  ============

The worst path's cells were already SLVT, so its slack did not improve,
and it lost 0.3 ps to the input capacitance of neighbours that became
SLVT; the apply check allows up to 1 ps there with no loss of TNS. Half
of the total negative slack is gone, and 6,968 cells on paths within
15 ps of a hold miss kept their flavour, so hold did not change.

17. The Return Scheduler Retimed (T30, T31)
===========================================

Commit e1dc2e2 retimes the return scheduler so that the pushes of a cycle
start from flops of their own pair: whether each window owes beats and how
a matched pair ends are formed a cycle ahead from the next state, so no
window-open flop feeds the pair logic of all eight channels within the
cycle. Grants are unchanged cycle for cycle (the unit bench prints the
same figures line for line; ``make sched-equiv`` compares the two
versions on random inputs). Alone at SS without wires (``make
sched-timing``), the latest arrival at a register from its own registers
goes from 522.6 ps to 465.5 ps.

T30 is the top from synthesis on e1dc2e2 with the stages of ``make
top-gds`` run by hand in a separate checkout (12 threads), reading S19's
views. Its placement was better than T29's (table), but on its tree the
scheduler's worst path came from the pins: e1dc2e2 had folded
``flash_rsp_avail``, which arrives 445 ps after the clock, into the next
state of each window's readiness and each pair's flags, so that input
reached those flags through six gates (``flash_rsp_avail[125]`` to
``last_open_q[62]``, -54.1 ps, with hold buffers on the same pins).
Commit 9011828 registers ``flash_rsp_avail`` at the input again, as before
e1dc2e2, and the budget check now times the paths from that input as well;
e1dc2e2 fails it at 568.7 ps. T30 was stopped in its repair on the global
route. Its global route had overflow 15 (T29: 18); before that repair its
worst path was ``req_enable`` to ``slice_req_enable[3]`` (-318.7 ps over
unbuffered wire; T29 -317.3 ps at the same point), and the scheduler's
worst -183.4 ps (``flash_flush`` of channel 4, whose fan-out was not yet
repaired).

T31 is the same on 9011828 (started 14:21, 12 threads). The scheduler's
paths are read with ``make top-sched-paths`` (``flow/top/sched_paths.tcl``):
the worst setup slack of the paths that end at one of its registers
("into") and of those that start at one ("out of").

=====================================  ============  ============  ============
Figure (func SS)                       T29           T30           T31
=====================================  ============  ============  ============
synthesis, cells                       75,631        77,307        77,294
placement, after its repair            -80.6 ps      -67.6 ps      -77.6 ps
(setup, TNS)                           -11.26 ns     -0.48 ns      -0.74 ns
scheduler at placement, into           not read      -21.9 ps      +1.6 ps
scheduler at placement, out of         not read      +20.1 ps      +8.1 ps
after the tree's repair                -73.2 ps      -54.4 ps      -52.2 ps
(setup, TNS, hold)                     -10.0 ns      -4.07 ns      -1.68 ns
                                       +7.5 ps       -28.0 ps      -37.6 ps
scheduler on the tree, into            not read      -54.1 ps      -18.5 ps
scheduler on the tree, out of          not read      +7.7 ps       +7.7 ps
global-route overflow                  18            15            21
before the repair on the global route  -317.3 ps     -318.7 ps     -465.4 ps
(setup, TNS, hold)                     -73.9 ns      -94.5 ns      -70.0 ns
                                       -54.7 ps      -56.6 ps      -65.8 ps
scheduler there, into                  not read      -183.4 ps     -465.4 ps
scheduler there, out of                not read      -54.8 ps      -464.7 ps
after the repair on the global route   -253.1 ps     not run       -210.9 ps
(setup, TNS, hold)                     -72.7 ns                    -14.5 ns
                                       -6.4 ps                     -15.2 ps
scheduler there, into                  not read                    -85.7 ps
scheduler there, out of                not read                    -85.7 ps
=====================================  ============  ============  ============

On T31's tree every path out of the scheduler's registers meets at SS
(+7.7 ps) and at FF, and no scheduler path misses hold at either corner.
The worst path into its registers, -18.5 ps at SS, is
``flash_rsp_avail[91]`` to ``avail_q[91]`` through two hold buffers of
101.0 and 130.7 ps, which the flash inputs' hold repair added (open item 4
of the project's README); it passes through no scheduler logic. The paths from the request channels into the
scheduler's pair flags, the worst into it at T30's placement (-21.9 ps),
meet at T31's placement.

On T31's global route, before its repair, the scheduler is again the
worst class: 642 failing endpoints into its registers and 219 out of
them. The worst path, ``flash_flush`` of channel 4 to
``last_open_q[39]``, is 13 gates, but two of its placement buffers each
drive one long route, of 279.9 and 384.9 ps, so the global routes of the
west band run far longer than the placement estimated. T30's worst path
at this point was not the scheduler's but ``req_enable`` to a slice copy.
After the repair on the global route T31's worst path is
``slice_req_enable[7]`` (-210.9 ps), no longer the scheduler's, and its
TNS is a fifth of T29's. The scheduler still misses: -85.7 ps at SS, 390
failing endpoints into its registers and 27 out of them, worst
``avail_q[78]`` to ``last_open_q[39]``, inside the scheduler (T28, on the
RTL before e1dc2e2: 582 failing endpoints inside it, worst -208.8 ps, at
the same point). T31's detailed route, ECO and final stage were still to
run when this record was written, and its sign-off and that of the slice
on the present RTL have not been run.

.. ============================================================================
.. top_floorplan.rst  Top floorplan change for the crossbar's wiring
.. ============================================================================

==================================
Run Record: Top Floorplan Change
==================================

1. Cause
========

Every beat bit ORs the same bit of all eight channels, so the return
crossbar needs every channel's 128 data bits at every slice's steering
gates. In runs T4 and T5 the flash pins sat together at mid-height of a
30 um west band, the placer put the steering and beat registers beside the
slices, and the whole input bus ran along the middle channel. The crossbar
fence of T5 was sized by cell area at 50% density, so its own wiring
overflowed. Global route overflow was 238,394 (T4) and 296,495 (T5).

The cells in the middle channel of the T6 placement (section 2) were also
counted, by the register that each gate's output reaches first, from a
sample of one gate in ten:

.. code-block:: text

   u_apb 584   g_xlate 556   g_chan 60   u_xbar 20   u_tap 18   u_bist 5

2. Change (T6)
==============

The west band was widened from 30 um to 100 um (outline 795.5 x 386.1 um).
Each flash channel got one slot of the west edge, 47.3 um tall, channel 0
to the north, with its pins in bus order at a pitch of 0.192 um. The
crossbar fence (port registers, steering and beat registers, 8,808 cells,
1,684 um2 with scan flops) now spans the full height of the band and 63 um
of its width, because the steering needs about 1,024 upright wires at every
height, not area. The slices, views (routed slice, run S5), power grid and
clock tree scripts were those of T4.

.. code-block:: text

   flash pins: 8 slots of 47.318 um, pitch 0.192 um
   crossbar fence: 2368 registers, 6440 steering cells, 1684.2 um2, (6.588 0.540) (69.960 385.560) um

The table compares the runs at the clock-tree and global-route stages
(func, SS, ps and ns).

===================================  ============  ============
Figure                               T4            T6
===================================  ============  ============
placement WNS, slices cut            -238.2        -449.6
after the tree repair, setup         -325.0        -476.5
after the tree repair, TNS           -46.9         -36.6
top register insertion, skew         655-709, 53   709-785, 76
global route overflow, 5 passes      238,394       7,946
global route overflow, 20 passes     not run       3,535
===================================  ============  ============

The last global route took 96 minutes. Its overflow lies on M6 (1,937,
at most 11 in one gcell) and M7 (790), with the rest spread over M2 to M5.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M6             4157636        849821           20.44%            11 /  1 / 1937
   M7             7459927        626674            8.40%             2 /  7 / 790
   Total         20794657       3833939           18.44%            29 / 20 / 3535

The worst setup paths at the clock tree (T6) run inside the translator of
slice 7, from ``req_ready`` out to a gate near the slice and back to
``s1_tag_q`` through 16 long-wire repeaters (-476.5 ps). The translators
were left to the placer, which spread them between the slices' request
pins, the channel arbiters and the APB unit.

3. Unit Fences (T7, not kept)
=============================

T7 added a fence for the translators, channel arbiters and scheduler
(27,776 cells, 29 um beside the crossbar) and one for the APB, TAP and
MBIST units (10,734 cells, east band), each gate taken with the register
that its output reaches first. The middle channel was then nearly empty
after placement. Legalization with the three fences did not end within 20
minutes, twice, so the fences were removed after global placement. The
timing was worse, because the configuration registers of the APB unit in
the east band now feed every translator and slice across the die:

.. code-block:: text

   g_slice[4].u_slice/sb_rd_index[4] (fse_slice)  755.07 1978.17 -1223.10 (VIOLATED)
   g_xlate[7].u_xlate.s1_offset_q[6]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  831.18 1509.08 -677.90 (VIOLATED)

Its global route, with the same 20 passes, was far worse. The demand on M2
to M5 rose by about half, from the translators, arbiters and scheduler
packed into the 29 um strip and from the long nets between the fences.

===================================  ============  ============
Figure                               T6            T7
===================================  ============  ============
placement WNS, slices cut            -449.6        -654.9
after the tree repair, setup         -476.5        -561.4
after the tree repair, TNS           -36.6         -143.1
global route overflow, 20 passes     3,535         232,303
global route demand (all layers)     3,833,939     5,851,153
===================================  ============  ============

T6 was taken on to detailed routing. T7's scripts were not kept.

4. Port Boxes (T8a, not kept)
=============================

The worst paths of T6 ran inside the translator of slice 7, whose cells the
placer had spread from x = 75 to 589 um: ``req_ready`` at x = 254.8 um in
the middle channel, the gate that ANDs it with ``req_valid`` at 584.8 um
beside the slice, and ``s1_tag_q`` at 587.7 um. T8a placed each slice's
translator (its registers and the gates of their fan-in cones) and its
beat registers with their inverters in a box of the
channel west of the slice, 11 um wide and 120 um tall, centred on the
slice's beat and request pins, and held them fixed during global
placement. It ran on the slice abstract of S8 and the T6 netlist.

.. code-block:: text

   port box 3: 1539 cells, (583.686 229.500) (593.122 349.500) um, 20% full
   port boxes: 12802 cells, 10194 from cones and beat inverters

The translators' request side became local, but every other path of the
translators crossed the die in one cycle with logic at its end: the
channel arbiters' pick logic behind the offers of all eight translators,
the translators' queue shift behind the arbiters' ``offer_ready``, the
channels' request words behind the offer data, and the beat registers
behind the steering gates in the west band. Placement timing, func SS,
slices cut in repair (``4_place.log``) and with the full constraints
(``report_modes.tcl``):

.. code-block:: text

   final | 368 | 5931 | 569 | 10 | 300 | +0.0% | -648.183 | -209273.8 | -219510.9 | 1630 | g_xlate\[5\].u_xlate.offer_next\[4\]$_SDFF_PN0_/D
   g_slice[7].u_slice/sb_rd_index[1] (fse_slice)  707.21 1639.36 -932.16 (VIOLATED)
   endpoints failing: u_xbar.beat_data_n_q 419, g_chan.u_chan.req_data_n_q 302,
                      g_xlate.u_xlate.queue_quotient_q 290, ... g_chan.u_chan.above_q 56

===================================  ============  ============
Figure                               T6            T8a
===================================  ============  ============
placement WNS, slices cut (ps)       -449.6        -657.0
placement TNS, slices cut (ns)       -40.7         -236.1
===================================  ============  ============

The placement estimate uses the platform's mean wire resistance (0.032 ohm
a um), nearly three times that of M6 and M7, where the long nets are meant
to run, so long paths read slow at this stage. T8a was judged against T6 on
the same estimate and not kept. Each translator sits between two
handshakes that cross the die (the slice's request and the channels'
offers), so one of them must become latency tolerant in the RTL (a
registered request link with credits) before placement alone can close the
translators.

5. Padding and Per-Slice req_enable (T8)
========================================

T8 is T6 rebuilt on the slice abstract of S8 (the routed slice with its
four M5 strap pairs), with two changes that the T6 reports called for:

- ``req_enable`` gets one flop per slice in the RTL (one flop for all eight
  reached the east column 156.2 ps late at the tree).
- Global placement pads each cell by a site on either side, as the slice
  does, since the detailed router's violations of T6 lay where the cells
  stood densest (the middle channel and the west band at mid-height).

A first attempt also lowered the target density from 0.65 to 0.50. The
placer diverged: the wire length rose tenfold by iteration 440 and the
overflow was still 0.41 after 4,440 iterations, when it was stopped. At
0.65 with the padding it converged in about 400 iterations.

.. code-block:: text

      440 |   0.5220 |  2.003431e+07 |   +9.07% |  3.50e-05 |      (density 0.50)
     4440 |   0.4055 |  2.544582e+07 |   +0.56% |  1.41e+15 |      (density 0.50, stopped)
      300 |   0.3341 |  1.438690e+06 |   +1.40% |  2.03e-06 |      (density 0.65)

===========================================  ============  ============
Figure (func SS)                             T6            T8
===========================================  ============  ============
placement, full constraints, WNS (ps)        -449.6        -363.7
placement, full constraints, TNS (ns)        -40.7         -45.2
after the tree repair, setup (ps)            -476.5        -287.5
after the tree repair, TNS (ns)              -36.6         -36.3
after the tree repair, hold (ps)             +16.3         -22.8
top register insertion (ps)                  709-785       659-871
slices' insertion with latency (ps)          not recorded  745.2-752.0
===========================================  ============  ============

The worst paths after placement are still the translators' (``s1_tag_q``
of slice 3 behind ``req_valid`` and ``req_ready``, -363.7 ps, and
``offer_next`` behind the arbiters' ``offer_ready``), then the beat pins of
the slices and the namespace offsets. Hold repair after the tree inserted
9,132 buffers and left -22.8 ps (RSZ-0064). The tree's spread grew from
76 ps to 212 ps, with the latest registers in the crossbar fence; its cause
was not looked into in this run.

6. Request Link, Tree by Quarters, Rows off the Slices (T9)
============================================================

T9 is T8 with three changes that its reports called for:

- Each slice's request reaches its translator through a registered link
  with three credits (design review row F2), so no handshake runs out to a
  slice's pins and back in one cycle.
- The clock tree builds the west band as four trees by height, each with
  its tap at the middle of its registers, gives the 1,216 registers behind
  the flash inputs trees of their own 25 ps ahead of the rest, and pads the
  leaves that are early against their band's third quartile. In T8 the one
  west tree of 4,796 registers was seven levels deep and spread 105 ps.
- The rows keep 0.81 um from the slices. The VSS rail of the row next to
  the north and south slice rows had lain too close to the end of the M5
  straps for a via, so over each slice it was fed only from the channels
  (6 vias against 120 on every other rail), and T8's VSS drop peak of
  3.40% sat in that row.

===========================================  ============  ============
Figure (func SS)                             T8            T9
===========================================  ============  ============
placement, full constraints, WNS (ps)        -363.7        -315.6
placement, full constraints, TNS (ns)        -45.2         -16.5
after the tree repair, setup (ps)            -287.5        -310.6
after the tree repair, TNS (ns)              -36.3         -16.6
after the tree repair, hold (ps)             -22.8         +7.1
hold buffers                                 9,132         5,842
top register insertion (ps)                  708.5-813.8   714.4-795.2
skew of the top's registers (ps)             105.3         80.8
slice mean less register mean (ps)           2.1           1.9
===========================================  ============  ============

The translators left the list of worst paths. The worst after placement
were now broadcasts from one flop to every slice, ``bist_start``
(-315.6 ps at slice 4), ``sb_rd_index`` (-309.3 ps) and the per-slice
``req_enable`` copies, which formed the flush and load condition from the
eight channels themselves (-290.2 ps), then the translator's sum, which the
placer left beside the slice while the queue stood in the west band
(-138.7 ps). These became the RTL changes of T10.

Hold repair still met 1,802 endpoints, the worst at ``in_data_q`` (-71.6 ps
at SS before repair). The input's minimum delay counts from the registers'
mean arrival with the early derate (717.1 ps) while the register is
captured with the late one (811.7 ps), so the 5% derates alone ask about
75 ps of every input path at SS and 50 ps at FF, however well the tree is
balanced. The early input trees took about a third of the buffers away.

7. Broadcast Registers, Translators in the West Band (T10, T11)
===============================================================

T10 took the RTL changes that T9's reports called for (a register stage of
its own for each slice's ``bist_start``, ``sb_rd_valid`` and
``sb_rd_index``, ``req_enable`` copied from one flop a cycle later, and the
translator's sum formed in its first stage). Its global placement then
diverged with the settings that had served since T6, as the trial at a
density of 0.50 had in T8. Three trials on T10's netlist, each stopped
after the placer ended or clearly diverged, decided the fix:

==========================================  ==============  ===========
Global placement settings                   Iterations      Wire (um)
==========================================  ==============  ===========
density 0.65, 128 bins (as T9)              4,550, stopped  2.92e7
density 0.70, 128 bins                      1,630, stopped  2.97e7
density 0.65, 64 bins                       407             1.50e6
density 0.65, 128 bins, phi step 1.02       1,080           1.45e6
==========================================  ==============  ===========

The flow now caps the density penalty's step at 1.02. With it, a density
of 0.50 converged too (T10d), but its repair ended at -700.9 ps on the
top's own paths, against -299.4 ps at 0.65 (T10), and was not kept.

The reports of T10 and the runs after it showed where each translator's
parts had gone, with the placer driven by wire length alone:

- T10: the link's entries and the translation stage were split across the
  die, so the link's read (entry valid against stage ready) ran out and
  back in one cycle (``s1_tag_q`` of slice 2, -299.4 ps). The translators'
  registers other than the credit count and ``req_ready`` joined the
  crossbar's region in the west band, and the region became inclusive, so
  that the arbiters, the scheduler and their buffers may share its room
  (T10f, -266.9 ps).
- T10f: the namespace select stood between the clk-side copy of the
  offsets in the middle channel and the translators, and the namespace
  bits ran out to it and back (``s1_sum_q``, -266.9 ps). The copy joined
  the region (T10i): the top's own paths improved to -152.1 ps (TNS
  -2.73 ns), and with the slices -414.5 ps.
- T10i: the eight ``sb_rd_index`` copies had been merged into one set of
  flops in synthesis (equal inputs, no reset), so one register still fed
  every slice (-414.5 ps at slice 7). They take their slice's reset in
  T11's RTL.
- T10j: each register that drives a slice pin was placed beside it, but
  not the inverter that follows a QN flop, which stayed where the placer
  had put it (-1,040.4 ps through it). The inverter now moves with its
  register. A translator's ``req_ready`` is left free: held beside the
  slice, its own input from the west band missed by 306.9 ps, and left
  free it misses by 184.1 ps at the slice's pin.

==========================================  ==========  ==========  ==========
Figure (func SS, placement)                 T9          T10         T10i
==========================================  ==========  ==========  ==========
full constraints, WNS (ps)                  -315.6      -300.0      -414.5
full constraints, TNS (ns)                  -16.5       -35.4       -21.3
top's own paths, WNS (ps)                   -290.2      -299.4      -152.1
top's own paths, TNS (ns)                   -5.2        -23.5       -2.7
==========================================  ==========  ==========  ==========

T11 is T10i with all eight ``sb_rd_index`` copies and with the registers
that drive slice pins placed beside them, inverters included. At placement
the top's own paths reach -65.2 ps (TNS -1.05 ns) and the full constraints
-178.2 ps (TNS -14.1 ns). What is left crosses the die in one cycle by
itself: the credit count's ``req_ready`` into slices 3 and 7 (-178.2 ps at
the pin, whose slice-side path takes about 320 ps), the request words of
slices 3 and 7 into their link entries in the west band (-165.5 ps), and
the beat pins of slices 3 and 7. A register stage in either direction
would cost a cycle that the request path's four does not have.

After the tree, T11's repair ended at -333.6 ps (TNS -52.8 ns) with hold
+4.9 ps and 8,004 hold buffers. Setup repair alone had reached -263.4 ps;
the hold buffers on the flash inputs took the rest. The worst path after
the tree was ``flash_rsp_data[607]`` into ``in_data_q[607]`` (-323.8 ps):
600 ps from the pin through eight buffers spread along the input wire.

.. code-block:: text

   hold21780/Y (BUFx2_ASAP7_75t_R)     16.6 fF   134.4 ps slew    72.7 ps
   input1344/Y (BUFx2_ASAP7_75t_L)     19.9 fF   128.5 ps slew    62.8 ps
   hold21782/Y (BUFx2_ASAP7_75t_R)     13.7 fF   112.8 ps slew   137.2 ps
   u_xbar.in_data_q[607]$_DFF_P_/D     arrival 1867.4, required 1543.6

T12 (not kept) placed the 1,096 registers behind the flash inputs at their
pins' height on the west edge of the crossbar's region. The top's own
paths were unchanged at placement (-60.7 ps), but hold repair then needed
10,691 buffers beside that one column of registers, and the legalizer
spread them so far that setup fell to -1,071.4 ps after the tree. The
registers are placed by wire length again, and hold repair may now use
the kit's delay cells (HB1xp67 to HB4xp67), which the platform's *xp*
pattern had barred (T11b).

===========================================  ============  ============
Figure (func SS, after the tree repair)      T11           T11b
===========================================  ============  ============
setup WNS (ps)                               -333.6        -271.5
setup TNS (ns)                               -52.8         -63.2
hold WNS (ps)                                +4.9          -11.1
hold cells                                   8,004         2,921
===========================================  ============  ============

The delay cells cut the hold cells to about a third and the worst setup
path by 62 ps, but each of them costs more setup at SS than the buffers
did, so TNS grew, and repair left 12.2 ps of hold at ``in_data_q[902]``
(RSZ-0064). Whether the smaller cell count pays at routing is judged at
global route.

T11's global route ended with an overflow of 70,146 after 20 passes
(T9 2,701, T8 4,863), 69,652 of it within 20 um of the west edge, where the
flash pins, their input buffers and hold cells meet the region's west edge,
and most of it on M2 to M5. Its estimate after the route was -1,512.2 ps
setup and -515.2 ps hold at SS. The inclusive region and the translators
and namespace copy in the west band gained placement timing at the cost
of the band's routing, so T11 is no candidate for detailed routing.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2189584        609195           27.82%            16 /  1 / 9531
   M3             2787004        917409           32.92%             1 / 24 / 29097
   M4             2144219        551709           25.73%            12 /  1 / 7785
   M5             2048901        573426           27.99%             1 / 11 / 12905
   M6             4157636        936443           22.52%            12 /  1 / 6454
   M7             7459927        335670            4.50%             1 /  7 / 4374
   Total         20787271       3923852           18.88%            43 / 45 / 70146

T11b's global route was stopped in its pass 19 of 20, after 107 minutes,
when the working session ended, so its overflow was not read. Its
placement is T11's, so the same crowding at the flash pins is expected.

8. West Band Clear of the Pins, Tree to the Port Registers (T13 to T16)
=======================================================================

8.1 Cause of the crowding at the flash pins
-------------------------------------------

T11's picture (``top_tree.png``) shows the crossbar packed against the
west edge of its fence, 6.6 to 25 um from the pins, and the fence empty
from 30 to 60 um. Its congestion report puts 69,652 of the 70,146
overflow within 20 um of the west edge, between heights 72 and 240 um.
The global placements of the runs since T9 separate T11's two changes
from this. The table gives the crossbar's registers and steering gates by
distance from the west edge, in um2, after global placement.

====  ============  ==================  ============  ============
Run   Region        Also in the region  x < 30 um     30 to 50 um
====  ============  ==================  ============  ============
T9    exclusive     nothing             63            1,437
T10   exclusive     nothing             1,493         3
T10e  exclusive     translators         1,507         0
T10f  inclusive     translators         1,507         0
T11   inclusive     translators, copy   1,506         1
T13   inclusive     translators, copy   298           1,197
====  ============  ==================  ============  ============

The crossbar moved to the pins in T10, before either change of T11, and
T10e and T10f, which differ only in the region type, placed every cell
alike. Wire length leaves the crossbar free in x, since each bit has one
net to its pin and one to its slice, and since T10 (new RTL and the
penalty step of 1.02) the placer has left it at the fence's west edge.
The translators and the namespace copy went to the fence's east edge (60
to 70 um), and the registers beside the slice pins are moved after global
placement, so neither of T11's changes crowds the pins.

Two further causes came to light there. The legalizer keeps every
ungrouped cell out of the fence, so of the 4,518 repeaters that
repair_design put inside it in T11, 3,633 were moved into the 6.6 um
strip at the pins. The clock tree's band buffers were moved out of the
fence in the same way, to its edges, up to 65 um from their registers.
After the tree the strip's rows at mid-height were 93 to 97% full, with
the input buffers, the repeaters and 6,155 hold buffers.

8.2 Fix and result (T13)
------------------------

T13 is T11 with the fence starting 24 um from the west edge instead of
6 um, and with every ungrouped cell inside the fence joined to it before
each legalization, in placement and in the tree. The crossbar then stands
25 to 45 um from the pins, and the scheduler and channel arbiters, which
read and drive flash pins, take the strip beside them. T13b is T13's
placement on the platform's wire estimate, which compares with T11.

The table compares T11 and T13.

==================================================  ============  =============
Figure (func, SS)                                   T11           T13
==================================================  ============  =============
placement, full constraints, WNS (ps)               -178.2        -174.3 (T13b)
placement, full constraints, TNS (ns)               -14.1         -13.3 (T13b)
placement, top's own paths, WNS (ps)                -65.2         -71.5 (T13b)
crossbar registers within 20 um of the pins         2,019         0
repeaters within 20 um of the pins, after the tree  3,636         310
hold cells within 20 um of the pins                 6,155         1,995
global route overflow, 20 passes                    70,146        78
overflow within 20 um of the west edge              69,652        0
global route demand (all layers)                    3,923,852     3,268,717
global route run time (min)                         118           31
==================================================  ============  =============

T13's overflow is all horizontal and none of it lies in the west band:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2188713        518670           23.70%             2 /  0 / 14
   M4             2144219        465243           21.70%             2 /  0 / 32
   M6             4157636        785972           18.90%             2 /  0 / 32
   Total         20786400       3268717           15.73%             6 /  0 / 78

Its 78 overflow lies between x = 100 and 250 um, at heights 160 to 200 um,
beside the middle channel over slices 0 and 4. T13b's worst paths are
T11's: ``req_ready`` into slices 3 and 7 (-174.3 ps), the request words
into the link entries of slice 7, and the beat pins of slices 3 and 7.

8.3 Clock tree (T13, T14)
-------------------------

Every register is padded to the slices' path, whose latency is the top's
trunk to the slice pin and the slice's own to its port registers, so that
path sets the insertion of the whole top. In T11 it ran through 12
buffers to the pin (425 ps at SS before repair). The spines split
stretches rather than taps, which left hops of 31 um, and the slices'
spine began behind the center buffer, 56 um east of its root. The top was
balanced to the mean of the slice view's tree (337.2 ps at SS), while the
slice's 445 port registers, read on the routed slice S8 with its
parasitics, sit at 335.0 to 370.7 ps with a mean of 352.8 ps at SS
(235.9 ps at FF).

The tree now puts each spine node midway between the taps it feeds, ends
the trunk at the slices' root, and balances to the port registers, which
``slice_ports.tcl`` measures for each corner. T13 has 9 buffers to the
slice pin (390 ps before repair) and T14 the same path in SLVT (335 ps).
The band trees' buffers stay in the fence. T15 is T14's tree on another
placement (section 8.4). The table gives the trees after their repair, on
the placement estimate. The port registers are the top's flash registers
and the slices (1,664), and their row gives the largest distance of one of
them from their mean, measured with a script of the run and not with
sign-off.

=============================================  ============  ============  ============  ============
Figure (after the tree repair)                 T11           T13           T14           T15
=============================================  ============  ============  ============  ============
buffers from the clock pin to a slice pin      12            9             9 (SLVT)      9 (SLVT)
slice pin arrival, SS (ps)                     414 to 419    385           330           330
register insertion, SS (ps)                    719.0-820.1   687.5-797.2   626.2-719.1   642.5-724.2
register mean, SS (ps)                         760.8         738.3         678.2         678.1
register skew, SS (ps)                         101.1         109.7         92.9          81.6
register insertion, FF (ps)                    467.7-533.1   442.7-508.5   422.5-479.6   435.7-484.9
slice less register mean, FF (ps)              11.6          22.6          22.9          23.4
clock-pin slew, SS (ps)                        98.4          35.2          35.2          52.8
clock-pin slew, TT (ps)                        88.1          not read      49.8          49.8
port registers, widest from the mean, SS (ps)  36.8          not read      35.8          34.6
port registers, widest from the mean, FF (ps)  28.0          not read      32.4          32.3
hold before repair, SS (ps)                    -91.7         -60.7         -45.4         -63.5
hold cells                                     8,004         2,587         2,216         2,014
setup after repair, SS (ps)                    -323.8        -22.7         -22.5         -279.8
hold after repair, SS (ps)                     +9.8          -36.9         -27.2         +0.6
hold after repair, FF (ps)                     +0.1          -28.9         -25.2         -0.2
=============================================  ============  ============  ============  ============

T11's hold cells are buffers, the others the kit's delay cells (T11b, T11
with delay cells, had 2,921). T11's and T15's setup figures are on the
platform's wire estimate and T13's and T14's on that of section 8.4, so
only the clock and hold rows compare directly. The lower insertion cut the
hold before repair by 28 to 46 ps and the hold cells by a quarter to a
third against T11b.

In T13 and T14 hold repair stopped (RSZ-0064) and left 3 to 6 endpoints
at SS (``in_valid_q``, ``hit_any``, at most 37 ps) and 17 to 36 at FF, where
a delay cell would break setup. T15 repaired every hold path. The delay cells on the flash inputs cost setup: at SS an HB4xp67
takes two to three times what it gives at FF, and ``flash_rsp_data[158]``
misses by 14.4 ps through two of them.

.. code-block:: text

   flash_rsp_data[158] (in)                       2.4 1173.8
   hold15311/Y (HB4xp67_ASAP7_75t_R)            103.0 1276.8
   input845/Y (BUFx2_ASAP7_75t_L)                36.8 1313.6
   hold15312/Y (HB4xp67_ASAP7_75t_R)            145.4 1459.0
   u_xbar.in_data_q[158]$_DFF_P_/D                1.0 1460.0   required 1445.6

At FF the slices sit 23 ps after the register mean, because the bands are
padded with buffers at SS while much of the slices' path is wire, whose
delay does not fall with the corner. On the global routes the balance
moved further. The trunk and spines were estimated as M5, the slices'
arrivals spread by 30 to 62 ps, and the worst clock-pin slew at SS rose
to 61 ps:

==============================  ============  ============  ============
Figure (global routes, SS)      T13           T14           T15
==============================  ============  ============  ============
register insertion (ps)         760.6-872.6   689.2-778.8   708.8-814.3
slices with their latency (ps)  763.9-826.0   705.7-748.0   705.6-735.5
clock-pin slew (ps)             not read      60.7          60.8
==============================  ============  ============  ============

8.4 Wire estimate and layers of the long nets (T13 to T16)
----------------------------------------------------------

The placement estimate takes one resistance for every signal net. T11's
global route put 51% of the nets of 100 um or more on M6 and 5% on M7,
and T13's 53% and 8% (63% and 9% of those that reach a slice). T13 and
T14 therefore estimated every signal net as M6 and M7 (``set_wire_rc
-signal -layers {M6 M7}``, 12 ohm/um against the platform's 32) in
placement, tree repair and reports. The tool has no estimate or layer
range for a single net, so the nets inside the bands got it too. T15 is
T14's tree on T13b's placement, so the two runs differ in the estimate
alone.

=====================================  ============  ==============
Figure (func, SS)                      T14 (M6, M7)  T15 (platform)
=====================================  ============  ==============
placement, full constraints, WNS (ps)  -24.3 (T13)   -174.3 (T13b)
repeaters added by placement repair    9,525         11,861
after the tree repair, setup WNS (ps)  -22.5         -279.8
after the tree repair, setup TNS (ns)  -0.8          -34.7
after the tree repair, hold (ps)       -27.2         +0.6
hold cells                             2,216         2,014
global route overflow, 20 passes       66            73
global route, setup WNS (ps)           -857.3        -689.0
global route, setup TNS (ns)           -45.4         -67.8
global route, hold (ps)                -38.6         -25.0
=====================================  ============  ==============

The estimate did not hold at global route. A beat net cannot be buffered
over a slice, so it crosses slice 4 in one segment of about 157 um, and
the global router took such segments on detours of up to 3.9 times their
span, up on M7 and back. Every slice's beat and request pins lie 60 to
120 um up its west edge, so the buses of slices 5 to 7 all cross slice 4
in that band of heights, on M6. T13's worst path after the route is a beat
of slice 7 (-360.8 ps), whose segment over slice 4 has 608 um of guides
(76 fF) and takes 358.5 ps. In T14 the same kind of segment had 111 fF and
took 864.0 ps.

.. code-block:: text

   wire11238/Y (BUFx6f_ASAP7_75t_L)   76.1 fF    30.5 1059.1
   wire11237/Y (BUFx6f_ASAP7_75t_L)    1.5 fF   358.5 1417.5
   net11234 guides: M5 98, M6 212, M7 241 um for 157 um between its pins

Across all nets of 100 um or more, the guides are 1.08 times the pins'
span at the median and 1.75 at the 90th percentile (T9: 1.52 and 2.69).

At global route T14 has 22.4 ns less TNS than T15 (-45.4 against
-67.8 ns) with about as many failing endpoints (1,018 and 958), so the
flow keeps the M6 and M7 estimate. Its worst path is no better, since
both worst paths are single beat segments: T14's the detour over slice 4
(-857.3 ps), T15's a segment of 561 um over slices 0 to 2 that kept no
repeater (137 fF, -689.0 ps). T14's hold repair stopped where T15's
finished.

The router can take timing into its layer assignment. T16 is T14's
global route with ``-resistance_aware -critical_nets_percentage 10``, the
10% most critical nets ranked on the platform's placement estimate. The
long nets (100 um or more) moved their upright runs from M3 and M5 to M7,
the clock arrived 55 to 71 ps earlier on the routes, and the worst beat
segment and the TNS fell by about 40%. The flow's global route now uses
it.

==============================  ============  ============
Figure (global routes, SS)      T14           T16
==============================  ============  ============
overflow, 20 passes             66            63
long nets on M6, M7 (%)         52.7, 8.0     53.8, 12.3
long nets on M3, M5 (%)         7.7, 8.0      5.6, 5.5
setup WNS (ps)                  -857.3        -472.2
setup TNS (ns)                  -45.4         -28.1
failing endpoints               1,018         881
hold (ps)                       -38.6         -27.2
register insertion (ps)         689.2-778.8   622.3-708.1
slices with their latency (ps)  705.7-748.0   650.8-689.2
==============================  ============  ============

8.5 Left open
-------------

- Setup after global route (-472.2 ps in T16): the beat buses of the east
  slices crossing the west slices in one band of heights, and the flash
  inputs' delay cells. The amended RTL's stage in a vertical channel is
  where the buses can be spread in height before they cross. Why T15's
  repair left a 561 um segment without a repeater was not traced.
- The clock balance on the routed trunk (slices 30 to 62 ps apart on the
  global routes), and the slices 23 ps late at FF. The trunk's nets are
  estimated as M5 and routed on M4 to M7.
- Hold at the flash inputs still needs delay cells (2,014 to 2,216), since
  the 5% derates act on about 680 ps of clock path. The clock pin on the
  east edge fixes the trunk's length, and every register waits for the
  farthest slice.
- No detailed route was started, since setup after the global route is far
  from met. Sign-off's own port skew and TT slew were not run.

9. Channel Stages on the Request-Ahead RTL (T17)
=================================================

The request-ahead RTL puts one register on every path between the west band
and a slice (``g_cross[s].u_cross``, 1,499 flops after synthesis) and a
register at every slice pin. Placement puts each stage register where the
line from the band's east edge to its slice's west pins has its middle: in
the nearest vertical channel, or at the band's edge for the first column.
Each register takes the height of the slice pin that it drives or reads.
The log reads::

    channel stage registers: 1499 at x 96.984 258.888 423.768 588.648 um

Slices 0 and 4 took the band's edge (x 96.4 um), slices 1, 2, 5 and 6 the
first channel (x 257.0 to 258.3 um) and slices 3 and 7 the second channel
(x 423.3 um), each over the 60 um of its slice's west pins. The longest
segment is then about 330 um (band to the second channel).

The slice views of T17 come from the request-ahead slice placed through
global placement (the CI flow's views), so the slice's own clock latency is
not in them, and the top ran through placement only. The table gives
placement estimates at SS in ``func``, with ideal clocks, once with every
signal wire estimated on M6 and M7 (as the flow repairs since T14) and once
with the platform's estimate (as T13b was placed). T13 is the run on the
RTL before request ahead (c10b648).

==========================================  ================  ================
Figure                                      T13               T17
==========================================  ================  ================
worst setup, M6 and M7 estimate             -24.3 ps          -62.1 ps
total negative slack, M6 and M7 estimate    -0.15 ns          -1.17 ns
worst setup, platform estimate              -404.1 ps         -429.0 ps
total negative slack, platform estimate     -21.2 ns          -35.7 ns
==========================================  ================  ================

The crossings themselves now have slack with either estimate. The worst
path of each kind, platform estimate first, reads:

==========================================  ==========  ==========
Path (worst of its kind)                    Platform    M6 and M7
==========================================  ==========  ==========
crossbar beat register to channel stage     +204.9 ps   +350.5 ps
channel stage to slice beat pin             +538.2 ps   +569.2 ps
slice request pin to channel stage          +725.4 ps   +770.6 ps
channel stage to translator link entry      +25.5 ps    +202.9 ps
==========================================  ==========  ==========

What misses instead is of two kinds. With the platform estimate, the
reset-group flop of slice 3 reaches its channel stage's synchronous resets
in one cycle (``rst_group_n[3]`` to ``g_cross[3].u_cross.req_ack_valid``,
-429.0 ps), as it reached slice 3's broadcast registers in T13
(-404.1 ps), because one flop serves loads in the west band, the channel and
beside the slice. A reset register of its own in each stage would cut it.
With either estimate, logic in the west band misses: a channel's request
word (``g_chan[5].u_chan.req_data_n_q``) through the scheduler's counts of
beats owed per channel, slice and window to its matching (``match_q``,
-62.1 ps, 22 cells), the translator's stage-ready to its offer
(-228.7 ps, platform estimate) and its link entry to its sum (-37.2 ps).
Registering the channel's report of each request before it reaches the
counts would cut the first. It costs no latency that the specification
gives, since a page cannot be ready at the back end in the cycle after its
request. Neither change was made.

Not run on T17: the clock tree, global route and everything after, since
they need the routed slice of the same RTL for its port registers' clock
arrival. ``top_stage.png`` shows T17 after placement.

10. Own Reset Groups, Tree and Global Route on the Request-Ahead RTL (T18)
==========================================================================

T18 runs the request-ahead RTL with a reset-group flop of its own for each
slice's channel stage and for its port registers (5be54f7), through
placement, tree and global route. The slice views are still those of the
request-ahead slice placed through global placement (T17's), so the slice's
own tree is not in them: the top ran with ``SLICE_CLOCK_LATENCY=352.8`` (the
slice's port-register latency at SS measured on S12, whose tree the request-
ahead slice shares) and with S12's port-register files. Boundary paths to
and from the slices are therefore off by the slice's tree, and hold at the
channel stages reads a miss of up to -364.1 ps before repair that comes from
the view, not the layout. Only paths inside the top are judged here.

==========================================  ================  ================
Figure (func, SS)                           T17               T18
==========================================  ================  ================
placement, worst setup (M6 and M7)          -62.1 ps          -51.7 ps
placement, total negative slack             -1.17 ns          -0.36 ns
registers on the tree                       not built         11,930
register insertion                          not built         952.0 to 1030.5
                                                              ps, mean 985.4
global route, worst setup                   not run           -417.1 ps
global route, total negative slack          not run           -167.8 ns
global-route overflow                       not run           129
slew pins at global route                   not run           4,660
==========================================  ================  ================

At placement the reset fanout is gone from the report, and what misses is
logic in the west band: the scheduler's open windows into its matching
(``u_rsp_sched.open_q[3]`` to ``match_q[9]``, -51.7 ps) and the translators'
sums (``u_apb.ns_offset`` to ``g_xlate[2].u_xlate.s1_sum_q[31]``, -34.2 ps).

The tree reaches 11,930 registers (8,538 on the RTL before request ahead),
the channel stages among them, and its register insertion rose from a mean
of 684.4 ps (T14) to 985.4 ps. At global route the worst paths read:

- ``req_enable`` to ``slice_req_enable[3]``, -417.1 ps: the flop in the
  west band is clocked at 1,170.3 ps and the copy beside slice 3 at
  898.8 ps, so the tree costs 271.5 ps of the path, and the copies still
  cross from the band to beside each slice in one cycle.
- The translator's link entry to its sum (``g_xlate[1]``'s
  ``link_data_q[0][36]`` to ``s1_sum_q[28]``, -384.9 ps): 158.4 ps of
  launch-capture skew inside the band and an unbuffered inverter at 482 ps
  of slew, since the flow repairs no slew between the tree and the
  detailed route.

T18 stopped at global route. Its causes for the next run: a tree that
reaches the channel stages without raising the band's insertion, the
``slice_req_enable`` copies placed with the channel stages rather than
beside the slices, and slew repair after global route; then the slice's
routed views and port-register files of the same RTL.

11. Views of the Routed Request-Ahead Slice (T19)
=================================================

T19 runs T18's netlist with two changes: the per-slice copies of
``req_enable`` and of the broadcasts are placed with their slice's channel
stage instead of beside the slice (74a965e), and the slice views and
port-register files come from the routed request-ahead slice (S14g's
detailed route before its ECO, views written one corner a session; port
registers at 242.4 ps at SS, 194.9 at TT and 167.8 at FF). Boundary paths
are therefore timed against the slice's own tree.

==========================================  ================  ================
Figure (func, SS)                           T18               T19
==========================================  ================  ================
placement, worst setup (M6 and M7)          -51.7 ps          -51.7 ps
register insertion after the tree           mean 985.4 ps     mean 609.8 ps
                                                              (580.1 to 702.9)
after the tree, worst setup                 -136.7 ps         -66.7 ps
after the tree, worst hold                  -129.3 ps         -42.7 ps
global route, worst setup                   -417.1 ps         -443.1 ps
global route, total negative slack          -167.8 ns         -82.0 ns
global route, worst hold                    -196.8 ps         -80.2 ps
global-route overflow                       129               112
slew pins at global route                   4,660             4,382
==========================================  ================  ================

The boundary misses of T18 came from its views: with the slice's tree in
them, the top's tree is balanced to 242.4 ps rather than 352.8 ps, and
its insertion falls by 376 ps. The worst paths at global route are now:

- ``req_enable`` to ``slice_req_enable[3]``, -443.1 ps (copies of slices 7,
  2 and 6 at -382.0, -355.5 and -341.2 ps). One register drives all eight
  copies over a net of 136.8 fF, its wire buffers take 384.0 and 236.8 ps,
  and the register in the west band is clocked 176 ps after the copy in
  the channel (712.2 against 536.2 ps). Moving the copies to the channels
  gained nothing here: the fanout and the skew remain.
- The APB unit's settings: ``u_apb.settle[1]`` into the namespace
  offsets (``ns_offset[417]``, -295.8 ps) and ``u_apb.sb_pick[6]`` into
  ``sb_data_in[13]`` (-323.3 ps), and ``u_apb.sb_rd_index[1]`` into the
  copies of slice 0 (-273.7 ps).
- Hold: -80.2 ps inside the APB unit and -43.1 ps at the flash tag inputs.

Not run on T19: detailed route and everything after.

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

.. ============================================================================
.. slice_closure.rst  Slice outline, read chain, scan_mode and clock tree
.. ============================================================================

==============================================
Run Record: Slice Outline and Tree (S9 to S12)
==============================================

1. Starting Point
=================

Run S8 (Run Record: Slice Closure) is the routed slice that the top uses.
Its sign-off run was OPEN on slack and electrical, and its outline is over
the die area goal of 26,300 um2. The table below gives the figures that this
record starts from (SS unless stated).

==============================  ==============================
Figure                          S8
==============================  ==============================
die                             152.928 x 183.33 um, 28,036 um2
utilization (routed)            48.7%
global-route overflow           26 (16 gcells)
router violations               0
setup, func and bist            -117.1 ps (16 endpoints)
setup, capture                  -18.2 ps (4 endpoints)
slew violations                 76 pins, worst 510 ps
clock insertion                 489 ps
port skew                       41.5 ps
hold, worst                     +9.7 ps (FF)
==============================  ==============================

2. Routing Demand of S8
=======================

The demand was counted on the routed S8 database (``final.def``). No layer
runs horizontally over the macros, so every net that joins two pin channels
crosses a macro column in the bus strip, or in the 2.75 um band between the
window 1 row and the die edge. The table gives the nets whose horizontal
wires cross the centre of each macro column.

===================  =========  ============  ===========
Macro column         strip      band above    band below
===================  =========  ============  ===========
0 (x = 49.6 um)      305        60            10
1 (x = 81.1 um)      285        50            4
2 (x = 112.5 um)     278        49            2
===================  =========  ============  ===========

Of the 305 strip nets at column 0, 76 are read chain hops, 146 are nets of
the column repeaters (write data, addresses and controls) and 83 are others,
mostly MBIST compare results. Of the 60 nets in the band above, 52 are read
chain hops. M2 and M4 give 25.9 and 20.8 tracks per um, and the global
router keeps 75% of them, so 375 nets need a strip of 375 / (0.75 x 46.7)
= 10.7 um if nothing may pass above or below the macro rows.

The pin channels were measured by the vertical wires (M3 and M5) that cross
a horizontal line. Their busiest line lies just above the strip in channel 1
(y = 98 um), with 284 M3 and 223 M5 wires against 410 and 307 tracks in
14.75 um. That is 71% of the raw tracks, or 94% after the adjustment, and
it is where S8's 16 congested gcells lie, so the channels cannot shrink. The
logic column's busiest line used 479 of its 1,262 tracks (38%).

3. Outline
==========

At an aspect of 1.2, the goal of 26,300 um2 allows a die of at most 147.744
x 177.39 um (653 rows). The macro stack takes 168.024 um of that, which
leaves 8.256 um for the bus strip and nothing above or below the macro rows.
The width leaves 79.8 um for the four pin channels and the logic column.
Three different floorplans were built: S8's structure at the goal outline
(S9a to S9c), a strip sized from the demand above (S10), and turned macros
at the goal outline (S9d). The first two were taken to global route, the
third to the power grid.

- S9a keeps S8's structure at the goal outline: an 8.256 um strip, 14.5 um
  channels and a 21.784 um logic column. The strip's channel rows end 1 um
  short of the last strap pair west of the field, and an M4 VDD and VSS
  pair along the strip joins the field's straps, which with no rows above
  or below the macro rows were islands (PSM-0069 without it).
- S9b adds the scan_mode tree (section 5) and the tree without the
  builder's delay buffers (section 6) to S9a. S9c also holds the read chain
  beside the strip (section 4) and gives the strip's M2 and M4 a global
  route adjustment of 0.05 instead of 0.25.
- S10 sizes the strip from the demand above (10.7 um) and keeps the
  channels at 14.75 um: 149.904 x 179.82 um.
- S9d turns every window macro a quarter (R270 with its pins up, MXR90 with
  its pins down), so that each page's two macros face one horizontal
  channel of 10.638 um, the read chain hops on M5 over the macros, and no
  strip is needed. Its logic column is 62.661 um wide.

Their figures on the global route are given below with S8's.

===========  ===================  =========  ==========  ==========  ==========
Run          die (um), area       strip      overflow    WNS (ps)    kept
===========  ===================  =========  ==========  ==========  ==========
S8           152.928 x 183.33,    12.0 um    26          -165.1      yes
             28,036
S9a          147.744 x 177.39,    8.256 um   6,678       -384.4      no
             26,208
S9b          as S9a               8.256 um   6,052       -310.3      no
S9c          as S9a               8.256 um   8,772       -1,184.8    no
S10          149.904 x 179.82,    10.704 um  3,552       -366.9      no
             26,956
S9d          as S9a               none       grid fails  not run     no
===========  ===================  =========  ==========  ==========  ==========

The overflow of S9a to S10 is horizontal, in macro gcells of zero capacity:
the read chain's hops and the column repeaters' nets that found no strip
track were routed straight over the window macros. S10 shows that the strip
alone does not carry S8's demand either, since S8 also used the band above
the macro rows. In S9d the turned fakeram's M4 supply stripes run upright,
parallel to the M5 straps, so VSS stayed unconnected, and a macro grid of M5
stripes laid on them produced no shapes (PDN-0232). The macro pins would
also lie on the macro's lower or upper edge, across the preferred direction
of M4, which the detailed router was not asked to reach.

The goal is therefore missed, and the routed slice keeps S8's outline.
Meeting it needs less horizontal demand across the field than 8.256 um of
strip carries (about 290 nets after the adjustment), or turned macros with a
grid that reaches their supply stripes.

4. Read Chain
=============

The worst path of S8 starts at the read pins of window 0, page 3, and runs
through one cell in each column to ``core_rd_data``:

.. code-block:: text

     1    1.4    7.4  239.8  557.4 ^ u_mem_w0_p3.u_macro/rd_out[80] (fakeram_256x128)
     1   15.0  180.1   73.5  631.0 v _11566_/Y (NOR2x1_ASAP7_75t_R)
     1   28.7  143.9   81.6  730.9 v _11568_/Y (OA33x2_ASAP7_75t_SL)
               264.6   81.2  812.1 v _11569_/B (AND2x2_ASAP7_75t_SL)
     1   29.2  139.0   76.8  888.9 v _11569_/Y (AND2x2_ASAP7_75t_SL)
               266.9   84.5  973.5 v _11570_/A (NAND2x2_ASAP7_75t_SL)
     1   33.1  266.2  121.2 1094.7 ^ _11570_/Y (NAND2x2_ASAP7_75t_SL)
               380.5  101.6 1196.2 ^ _11571_/B (OR2x2_ASAP7_75t_SL)
                              -117.1   slack (VIOLATED)

The cells of columns 3 to 0 (``_11568_`` to ``_11571_``) stand at x =
128.7, 95.7, 64.8 and 38.4 um, all at y = 118.3 to 118.5 um, beside the
bit's read pins and 22 um above the strip. Each hop between columns loads
its x2 driver with about 30 fF. The hops run down the channel, across the
strip and up again, or over the top of the window 1 row (46 nets at column
1 reach y = 181 to 183 um), because the strip's entrance in channel 1 is the
busiest place of the slice (S8's only congested gcells, capacity 21 and
usage 22 at y = 96.3 to 97.5 um). Each hop then costs 150 to 210 ps of wire
and cell. After the macro's output at 557.4 ps the chain has 618 ps. On
straight 30 um hops across the strip its seven cells would take about 320
ps, so a fourth read cycle is not needed by the chain's own timing, only by
its routes.

Run S11a moved the 484 chain cells into a 6 um band from 2 um off the strip
after global placement, held them there while the rest was placed again,
and legalized them with the rest. The band, beside the column repeaters,
became too dense for the wires to enter the strip, and global route put
the hops straight over the window 1 macros (overflow 4,072, WNS -818.8 ps).
It was not kept. The routed slice S12 keeps the chain as placed, with the
macro clocks balanced to the registers (section 6), and its ECO rounds.

5. scan_mode Tree
=================

Synthesis buffered ``scan_mode`` by logic, so its branches crossed the
field, and repair after routing left the bypass clock gates at 510 ps of
slew. ``scan_mode_tree.tcl`` now removes the synthesized buffers after
global placement and builds a tree by splitting the 2,144 placed loads in
halves across their longer side: 16 loads a BUFx4f leaf and six a BUFx8
branch, with a BUFx12f at the port. Every load more than 40 um from its
driver gets a BUFx12f halfway. The buffers are marked dont_touch, and the
nets are not, so that repair can still clone or buffer the gates they
drive. On the placement estimate its worst load read 288 ps of slew without
the repeaters and 77 ps with them (S11e).

6. Clock Tree
=============

A path between a top register and a slice port register shares the top's
trunk up to the slice's clock pin. The slice's insertion and the branch of
the top register, which is built to arrive with it, are not shared, so with
5% early and late derates each crossing pays about 10% of the slice's
insertion in setup and again in hold. The top's flash input registers are
balanced to the slices, so they pay the same share. At S8's 489 ps that is
49 ps a crossing.

The tree of S8 had three parts that set its insertion:

- The builder balanced the registers and the macro gates to the scan bypass
  flops, which are clocked only in shift and capture, with five and four
  delay buffers at the root (about 90 ps at SS).
- Eight registers (the read chain's select registers of columns 1 to 3
  and the reset synchronizer's two flops) stand in the pin channels, so the
  register tree's top level spanned the field from x = 0.7 to 93 um, and
  its nets detoured through the bus strip (one read 235 ps at SS on the
  global route of S11c).
- The macro gates were clustered four to a leaf within 168 um, and one leaf
  net read 200 ps on the global route of S11b.

The floor of the insertion is the macro clock path: the tree to the macro
gates and an ICGx5 into the macro's 25 fF clock pin, 384 to 423 ps on the
global route (S11f). The read chain from the macros is the slice's longest
path, so the registers are balanced to the macros, and the target is the
macro clock path, about 400 ps at SS, or 40 ps of derate a crossing.

``cts.tcl`` now takes the eight channel registers off the clock net while
the tree is built and clocks them from the leaf of their column's bypass
gate, clusters the macro gates two to a leaf within 40 um, removes the
builder's delay buffers, and puts three BUFx12f ahead of the register
tree's root. The bypass flops then arrive about 90 ps after the registers,
and their shift hold is repaired with the rest (780 hold buffers at the
tree stage).

The table gives the clock arrivals on each run's global route.

=====================  ==========  ==========  ==========  ==========  ==========
Arrival (ps, SS)       S8          S11b        S11c        S11f        S12
=====================  ==========  ==========  ==========  ==========  ==========
registers              364-461     283-379     406-581     326-374     323-393
macro clock pins       348-421     289-491     293-342     384-423     367-407
bypass flops           396-452     461-562     360-460     441-537     433-530
=====================  ==========  ==========  ==========  ==========  ==========

7. Hold
=======

Flat timing across the top reads 4 to 6 ps less hold inside a slice than the
slice alone, and S8 ended at +9.7 ps at FF. S12's ECO repaired hold to a
margin of 20 ps, and the route after it stalled (section 8). With 10 ps it
stalled too, and the margin is back at 10 ps. The database signed off had
no ECO, so its hold misses (-21.7 ps at FF in func) and no margin for flat
timing is shown.

8. Routed Slice (S12)
=====================

S12 is the flow of this record on S8's outline: the scan_mode tree, the
clock tree of section 6 and S8's ECO. Its global route overflowed by 19
(11 gcells, S8: 26), and the detailed route ended with no violation after
seven passes (1,139 s on four threads). The ECO did not finish, so the
database that was signed off is the routed one without the ECO
(``finish.tcl`` on ``9_route.odb``).

The ECO's first round on the routed slice repaired setup from -175.2 to
-56.1 ps on the placement estimate. Its full route then began at 8,131
violations with the 20 ps hold margin (1,672 new cells) and at 7,960 with
10 ps (629 new cells), against 4,590 for the first route, and both stalled
near 4,000 after two passes. Both were stopped for time, and the margin is
back at 10 ps. The figures of the flow's last session are below (SS, ps).

============================  ==========  ==========
Figure                        S8          S12
============================  ==========  ==========
setup WNS, global route       -165.1      -172.8
setup TNS, global route (ns)  -11.5       -6.7
setup WNS, routed, no ECO     not read    -175.2
setup WNS, after ECO          -117.1      not run
============================  ==========  ==========

On S12's extracted parasitics at SS, the registers are clocked at 286 to
358 ps, the macro clock pins at 329 to 358 ps and the bypass flops at 380 to
473 ps (S8: registers at 378 to 489 ps).

``signoff run signoff/fse_slice.toml --out build/so_S12 -j 4`` on S12 gave
the lines below (shortened).

.. code-block:: text

   OPEN  electrical   1 of 25 items passed, 923 s
           fail slew/func/SS: 346 pins over; worst _18200_/B 0.6108 ns (at most 0.32), _18842_/C 0.6102 ns (at most 0.32)
           fail capacitance/func/SS: 2 pins over; worst _12898_/Y 50.12 fF (at most 46.08), _13044_/Y 48.66 fF (at most 46.08)
   OPEN  slack        65 of 84 items passed, 923 s
           fail setup/func/SS: -0.17522 ns (at least 0), u_mem_w0_p3.u_macro/rd_out[85] to u_rd.core_rd_data[85]$_SDFFE_PP0P_/D; 87 of 3141 endpoints miss, by 5.203 ns in all
           fail hold/func/FF: -0.021663 ns (at least 0), u_req.ack_write_data[13]$_SDFF_PN0_/QN to u_mem_sb.u_macro/wd_in[13]; 36 of 3141 endpoints miss, by 0.41 ns in all
           fail setup/capture/SS: -0.093011 ns (at least 0), u_mem_w1_p3.bypass[97]$_DFF_P_/QN to u_rd.core_rd_data[97]$_SDFFE_PP0P_/D; 37 of 4115 endpoints miss, by 0.9706 ns in all
   FAIL  clocks       18 of 20 items passed, 1356 s
           fail port_skew/capture/SS/clk: 0.065796 ns (at most 0.04444), u_sb.read_index[5]$_SDFF_PN0_/CLK at 0.2877, mean 0.3535; 186 of 447 port registers over
           fail port_skew/capture/TT/clk: 0.050597 ns (at most 0.04444), u_sb.read_index[5]$_SDFF_PN0_/CLK at 0.2128, mean 0.2634; 22 of 447 port registers over
   PASS  mutants      2 of 2 items passed, 2223 s
   FAIL  goals        0 of 1 items passed, 0 s
           fail die_area_um2: 28036 (at most 26300)
   FAIL  record       14 of 17 items passed, 0 s
   SIGNOFF FAIL fse_slice (not signed off): 24 passed; failed: clocks, goals, record; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

None of the 346 slew pins is on the ``scan_mode`` tree or at a bypass clock
gate. They are the nets that S8's ECO repaired and S12's did not: MBIST
compare results, column repeater inputs and read chain hops. The port skew
of func passes (38.6 ps), and that of capture fails: its port registers'
mean (353.5 ps) lies 44 ps above func's (309.6 ps), which points at the
bypass flops' later clock; that was not traced further. The clock figure
of sign-off is the largest mean arrival at the port registers, capture's
353.5 ps, and the clock-pin slew at TT is 32.4 ps. The record check fails
because S12's slack and cell area differ from the figures recorded for
S8, and goals because the outline is S8's. The table compares the
sign-off figures (SS unless stated).

==============================  ========================  ========================
Figure                          S8                        S12
==============================  ========================  ========================
die (um)                        152.928 x 183.33          152.928 x 183.33
setup, func and bist            -117.1 ps (16)            -175.2 ps (87)
setup, capture                  -18.2 ps (4)              -93.0 ps (37)
hold, worst                     +9.7 ps (FF)              -31.8 ps (shift FF)
hold, func FF                   +9.7 ps                   -21.7 ps (36)
removal, reset synchronizer     met                       -7.2 ps (2)
slew pins, SS                   76 (510 ps)               346 (611 ps)
slew pins on scan_mode          8 bypass gates (509 ps)   0
capacitance pins                0                         2 (50.1 fF)
clock insertion (figure)        489 ps                    353.5 ps (310 func)
port skew, func                 41.5 ps                   38.6 ps
port skew, capture              passed                    65.8 ps
==============================  ========================  ========================

9. Request-Ahead Slice at Global Route (S13)
=============================================

The slice of the request-ahead RTL (frozen at e75d472) ran through the
committed flow to global route, on S8's outline with S12's tree and
scan_mode tree. Its netlist adds a register at every pin and the read
chain's fourth cycle, 256 flops of ``u_rd.pair_word``, which the RTL means
for the pin channels. The flow has no rule for them yet, so the placer put
them by wire length. The timing script's summary at SS reads::

    func        -399.7    -33711.7      41.5      449
    capture     -543.7     -2283.9      40.3       16
    bist        -399.7    -12955.0      41.5      171

========================================  ==============  ==============
Figure (global route, SS)                 S11f            S13
========================================  ==============  ==============
RTL                                       before          request ahead
worst setup, func                         -237.3 ps       -399.7 ps
total negative slack, func                -8.7 ns         -33.7 ns
global-route overflow                     23              7,979
========================================  ==============  ==============

The worst paths are new ones: the window state into a macro's clock-gate
enable (``u_cmd.window_ready[1]`` to ``u_mem_w1_p3.u_macro_gate``,
-399.7 ps), the read register to the output register (``u_rd.pair_valid``
to ``core_rd_data[13]``, -294.9 ps; capture -543.7 ps on the same kind of
path), a beat's tag into a macro (-244.5 ps) and a macro into the read
register (``pair_word[105]``, -200.0 ps). The overflow is mostly on M2
(5,929). Placing the read registers in the pin channels, where the plan
puts them, is the next step; the window state's path into the clock gates
was not traced further. S13 was judged at global route only and not kept.

10. Read Chain in Its Channels (S14)
====================================

S13 put the 256 read registers by wire length, and its global route
overflowed by 7,979, mostly with horizontal wires over the macro rows.
Counted on the RTL of the freeze, columns 1 and 0 merged into one register
in channel 0, so column 1's word and the registered pair word both crossed
column 0: 256 read wires where section 6.1 of the specification allows one
word. Four runs followed, each on the committed flow of its commit, judged at
global route (SS, ``func``; the flow's own summary before any repair after
the route, then the timing script's).

.. list-table::
   :header-rows: 1
   :widths: 8 52 12 28

   * - Run
     - Change
     - Overflow
     - Setup, func
   * - S13
     - request-ahead RTL, read registers by wire length
     - 7,979
     - -399.7 ps (449 endpoints, TNS -33.7 ns)
   * - S14a
     - columns 1 and 0 register their own words (7f68e39); the 384 read
       registers placed and fixed in their channels (9a95670)
     - 2,027
     - -697.5 ps (63 endpoints, TNS -4.8 ns)
   * - S14b
     - the merge of the pair word and column 1's word as a kept wire
       (651f0fe)
     - 2,134
     - not read
   * - S14c
     - the merge as a module kept through flattening (0665276)
     - 182
     - -400.1 ps (460 endpoints, TNS -18.1 ns)
   * - S14e
     - S14c with a 13 um strip and 1 um spare above the window 1 row (not
       committed)
     - 4,356
     - -641.3 ps (the flow's summary)
   * - S14g
     - S14c with the read registers 9 to 20 um from the strip edge, where
       they were 4.3 to 12 um (b3954fd)
     - 97
     - -464.9 ps (the flow's summary; TNS -15.0 ns, S14c -22.7 ns)
   * - S14h
     - S14g with a clock buffer for each group of channel registers
       (a34fce4)
     - 83
     - -345.0 ps (the flow's summary; TNS -12.2 ns; hold -76.6 ps, S14g
       -356.0 ps)

- S14a: the registers were first given an inclusive region each, and the
  global placer diverged (GPL-0307), so ``read_registers.tcl`` places them
  in every other row beyond the column repeaters' band and fixes them. Of
  the 2,027 overflow, about 1,100 gcells lay over column 0's macros: nets
  from column 0's registers to a gate in channel 1, at the registers'
  height.
- S14b: that gate was the output register's AND4, which took the pair word,
  column 1's and column 0's words together. Synthesis kept the wire
  ``east_word`` but left it unused and folded the OR into the output
  register's logic, so nothing changed.
- S14c: as a module kept through flattening (``slice_rd_merge``), the merge
  stands in channel 1 and one word crosses column 0. 361 nets then cross
  column 0 (128 merged read bits, about 140 feeds of the column repeaters,
  the rest control and test nets), against about 420 tracks in the 12 um
  strip after the router's derating. The worst paths at global route are
  the macros' inputs (``u_bist.bist_sel`` to a write-data pin of
  ``u_mem_w1_p1``, -400.1 ps; ``u_cmd.window_ready[1]`` to address pins,
  -318.9 ps; ``u_beat.beat_in_tag[3]`` to ``u_mem_w0_p3``, -209.2 ps),
  long wires that no repair after global route has buffered yet, behind
  hold buffers of up to 216 ps added after the tree.
- Detailed routing of S14c fell from 5,173 violations to 6 by its eleventh
  pass, then rose and stayed between 30 and 44: shorts on M4 with column
  0's window 1 macro, by nets from hold buffers at the logic column's edge
  (x 39.6 um) to repair buffers in channel 1 (x 59.2 um), 5 to 18 um above
  the strip. It was stopped in its 58th pass, at 4 to 5 minutes a pass.
- S14e widened the strip to 13 um with the 1 um taken from the band above
  the window 1 row (the top's outline allows the slice no more height). The
  same registers and merge gates, placed as in S14c, then overflowed by
  4,356 over the window 1 macros of columns 0 and 1: the pair word's nets
  from channel 2 to the merge in channel 1 crossed column 1 at the
  registers' height. Why a 1 um wider strip routed worse was not found. A
  13.5 um strip with 0.5 um spare failed the grid check (PSM-0069, the macro
  columns' straps unconnected). The strip stays at 12 um.
- S14g looked again at S14c's shorts: the nets come down into the strip
  through the channel rows next to it, where S14c had put the read
  registers. With the registers 9 to 20 um from the strip edge the overflow
  over the macros fell from 82 gcells to 26, and the total from 182 to 97.
  A region adjustment of the strip's M2 and M4 to 0.1 (S14f, not committed)
  gave the router resources that made no sense (M4 8.95 million, against
  0.44 million) and an overflow of 1,476, and was dropped.
- S14g's detailed route reached no violation in its seventh pass (5,867,
  826, 740, 18, 5, 5, 0; 649 s on eight threads). Before its ECO it reads
  -519.4 ps at SS (TNS -23.5 ns) and hold -304.5 ps in the ECO's session,
  whose first repair brought setup to +0.5 ps on the placement estimate of
  the changed nets and left hold at -238.3 ps on ``scan_en`` into the
  channels' scan flops, which the ECO leaves free and sign-off holds.
- The ECO's first round then met two stalls. Its incremental global route
  of the 3,345 changed nets had not ended after 30 minutes on one thread; a
  global route of the changed nets alone, with the other nets wired, ended
  in 3.4 minutes, but the full detailed route on those guides stayed near
  200 shorts beside the strip (10,858, 1,646, 1,248, 323, 229, 220, 213,
  209, 209, 200 in its first ten passes). The ECO now destroys every wire
  before a full global route, so its route starts as S14g's did.
- With that, and with ``scan_en``'s own paths taken out of the ECO's
  repair (sign-off holds it in every mode), the first round's repair added
  1,634 hold buffers (744 before, 2,378 after), about 100 wire buffers and
  61 rebuffers, and left hold at -182.2 ps, into the bypass flops of
  ``u_mem_w1_p2`` from ``u_bist.bist_sel`` and the write data. The ECO's
  global route then overflowed by 2,157 (97 before the ECO), and its
  detailed route fell slowly and did not converge (10,685, 1,796, 1,624,
  433, 283, 251, 217, 182, 154, 152, 142, 137, 137, 135, 130, 118, 116,
  431, 175 in its first 19 passes); it was stopped there. No ECO round of
  S14g ended, and S14g has no final database.
- The cause of those hold misses was traced afterwards on S14g's detailed
  route, in ``func`` at FF with its extracted parasitics: ``cts.tcl`` takes
  every register east of the first macro column off the register tree and
  hangs it on the clock net of the nearest bypass clock gate. That was
  four select registers before; with the read registers in channels 1 and
  2 it is 260 (``channel registers off the tree: 260``). ``u_rd.pair_word[125]``
  then takes its clock from ``clkbuf_leaf_5_clk`` at 293.7 ps and 265.8 ps
  of load and wire after it (559.6 ps), while its launching select register
  on the register tree is clocked at 196.3 ps: hold -84.7 ps in ``func`` at
  FF before any repair.
- S14h gives each group of channel registers, those nearest one bypass gate
  on one side of the strip, a BUFx12f at its centre fed from the gate's
  net (four buffers). After the tree's repair hold reads +9.0 ps and setup
  -45.8 ps on the placement estimate, with 295 fewer cells than S14g; at
  global route the overflow is 83 and the flow's summary reads -345.0 ps
  (TNS -12.2 ns) and hold -76.6 ps, against S14g's -464.9 ps, -15.0 ns and
  -356.0 ps. Its detailed route reached no violation in seven passes
  (5,804, 1,090, 792, 17, 7, 7, 0). The ECO's first round read -312.8 ps
  (TNS -7.1 ns) and hold -45.6 ps before repair, and +2.2 ps after it on
  the placement estimate of the changed nets, with 610 cells added (1,835
  in S14g's) and hold left at -45.6 ps (``scan_in[3]`` to
  ``u_rd.pair_word[114]``) and -15.3 ps (into the scoreboard macro). Its
  global route overflowed by 1,469, against 83 before the ECO, and its
  detailed route read 8,950, 1,373, 1,129, 286, 211, 186 and 162
  violations in its first seven passes. Run again from the same database
  and scripts, it repeated those counts and stayed at 62 from pass 40 to
  pass 43, when it was stopped (all shorts, most on M4 at the macros'
  edges, between a signal, the macro and its VDD or VSS pin).

S14h's ECO repairs hold with ``scan_mode`` free, as the repair after the
tree does. The first round's hold table starts at
``u_mem_w1_p2.bypass[0]`` (-48.8 ps, 525 endpoints, TNS -7.7 ns) and adds
about 500 cells, which is what the ECO's global route overflows with. Run
S14i (7e62645, stopped in its first ECO round) repaired hold instead in the
case values of two sign-off modes, ``func`` with ``scan_en`` free and then
``capture``. Its ``func`` pass found 56 endpoints (worst -42.6 ps into the
scoreboard macro's ``wd_in``) and added 3 buffers, but its ``capture`` pass
found 474 (worst -316.9 ps, a chain's SI into ``u_rd.pair_word[92]``) and
added 2,858 buffers, which broke setup (+10.9 to -128.4 ps). The capture
figures are false. ``clock_held_gates`` gives each held gate a clock of its
own on ``GCLK`` that starts there with no source latency, so a bypass flop
behind such a gate launches about 300 ps before the channel registers that
capture its scan data. The change was reverted (ec1f2bc).

S14h's routed database was then timed with extracted parasitics as sign-off
times it (each mode's SDC, propagated clocks, no clock of the flow's own):

==========  ===============  =================  ===============  ==================
Mode        Hold at FF (ps)  Hold endpoints     Setup at SS      Setup endpoints
==========  ===============  =================  ===============  ==================
func        -42.6            39                 -312.8           122
shift       -42.4            40                 met              0
capture     -42.4            40                 -112.1           29
bist        -42.6            38                 -176.8           33
==========  ===============  =================  ===============  ==================

The hold misses are at the scoreboard macro's ``wd_in`` and at its bypass
flops. This plain OpenSTA session leaves the window macros' bypass flops
unclocked in ``shift`` and ``capture``, since OpenSTA passes no edge
through a gate whose enable is held at 1, but sign-off times them. With
``scan_mode`` free their clock arrives through the gate as in those modes:
``u_mem_w1_p2.bypass[0]`` is clocked at 324.0 ps at FF (the macros' leaf,
the ``ICGx1`` gate and a three-level bypass tree), against 174.8 ps at the
register that launches its D, so the 525 hold misses of the ECO are real
and the ECO keeps repairing them with ``scan_mode`` free.

S14j (19e8ce9) gave those clock pins and the scoreboard macro's 50 ps more
hold uncertainty in the repair after the tree, so that their delay cells
would be placed before the global route. The global route overflowed by
99 and the detailed route was clean in seven passes, but before the ECO
setup read -643.7 ps (TNS -32.3 ns) and hold -134.0 ps, since the delay
cells on a bypass flop's D also lengthen its long paths (from
``u_bist.bist_sel`` in the session with ``scan_mode`` free). It was stopped
and reverted. S14k (f3235cb) keeps S14h's global route in the ECO and
routes again only the nets that the repair changes.

S14k's three rounds, each repaired on the extracted parasitics of the
round before (``scan_mode`` free, so the flow's own summaries include
paths that no mode times):

=========  ===============  ===============  ==========  ==================
Round      After repair     Routed           Changed     Router passes to 0
=========  ===============  ===============  ==========  ==================
1          +2.2 ps          -449.6 ps        1,343 nets  17 (581 s)
2          +11.4 ps         -215.3 ps        178 nets    9 (689 s)
3          +10.0 ps         -228.2 ps        279 nets    8 (669 s)
=========  ===============  ===============  ==========  ==================

The incremental global route rerouted 1,146, 80 and 147 nets with no
overflow among them. Each round's detailed route still starts from no
wires, so the unchanged nets are routed anew and their parasitics move:
after the last repair the column hop driven by ``column_repeater_2_136``
(115.8 um, four loads) reached its far load with 0.99 ns of slew. The
sign-off run on S14k's final database (``signoff run`` with 8 cores, 12
minutes) read SIGNOFF FAIL, 24 checks passed, and failed only the record
check, since ``runs/signoff.csv`` still held the freeze's figures. Run again
with ``--record`` (4 cores, 26 minutes), it read SIGNOFF OPEN with the same
24 checks passed and the same figures, now recorded:

=============  =========================================================
Check          S14k
=============  =========================================================
slack          setup -228.2 ps func SS (23 endpoints, TNS -1.09 ns), from
               ``u_bist.bist_sel`` over that column hop into
               ``u_mem_w1_p2``'s ``wd_in[97]``; -47.5 ps func TT; -83.4 ps
               bist SS (2); -1.1 ps capture SS (1). Hold -33.7 ps func SS,
               -15.0 ps FF, one endpoint (``scan_in[3]`` into
               ``u_rd.pair_word[114]``)
clocks         port skew 76.9 ps func SS (``u_rd.pair_word[114]`` alone),
               54.1 ps capture SS (135 of 418 port registers); clock-pin
               slew 80.4 ps at TT on three pins
electrical     307 slew pins at SS, 147 at TT, 99 at FF (worst 1.05 ns),
               on the column hops and the read chain's window words
               (``OAI22x1`` cells driving 31 um)
goals          die area 28,036 um2 against 26,300
=============  =========================================================

Placement, grid, LVS, DRC, routing, IR, power, equivalence, crossings,
constraints, exceptions, gate-level simulation, bench, coverage and
mutants pass. Against S8 (the last repaired slice, on the freeze's RTL):
setup -228.2 against -117.1 ps, but hold now misses at one endpoint only,
and DRC and LVS pass on the request-ahead slice for the first time.

S14l (0070e8d, reverted) kept the unchanged nets' wires in the ECO and
routed only the changed ones. Its first round's detailed route read 8,092,
474, 316, 87 and then 78 to 94 violations up to pass 24, when it was
stopped.

S14m (b6a7534) took each chain's first flop off the channel registers and
the bypass flops, the cause of S14k's only hold miss and of its port skew
in func, and ran from global placement with S14k's ECO. Chain 3 then began
at ``u_rd.select_w1[2]``, another register clocked in the channels, and
hold from ``scan_in[3]`` read -199.1 ps before the ECO; the scoreboard
macro's ``wd_in`` read -161.3 ps against S14h's -42.6 ps. The first round
added 1,673 cells and its detailed route read 10,086, 5,383 and 5,607
violations in its first three passes, and the run was stopped. The stitch
now takes each chain's head from outside ``u_rd`` and the memory
wrappers (e57bedf). In S14p that stopped placement, since chain 2's part
of the walk lies wholly in the macro field, and so does chain 3's; such a
chain now takes the last suitable flop of the nearest earlier chain that
has one to spare (09af780, d63c58d).

S14n took S14k's second round through a third that kept the unchanged
nets' wires (ffe4b0e) and repaired slew and capacitance to 80% of their
limits (cf176a0). The route converged after 15 passes and sign-off's hold
passed, but setup read -331.9 ps at func SS (26 endpoints), -220.8 ps in
bist, ``core_rd_data[6]`` -206.0 ps, and 320 pins missed slew at SS, on the
same column hops as before. Both changes were reverted. The changed nets
are still estimated at placement during the repair; a global-route
estimate of the same round (S14o) stopped at once with RSZ-0074 on
``net496``, as the comment in ``eco.tcl`` had recorded for earlier runs.

The scoreboard macro's hold moves most from run to run: -42.6 ps in S14h's
routed database, -161.3 ps in S14m's, and -292.0 ps at S14p's global route.
Its clock gate hangs on a level of the macro tree that drives seven loads
across the slice; at S14p's global route ``clkbuf_1_1_0_clk`` drives
77.7 fF with 145.3 ps of delay and the gate's ``GCLK`` comes 253.3 ps
later, 520.5 ps from the clock port, against 200.9 ps at the registers that
write the macro. S14p's first ECO round added 2,313 cells, most of them
hold buffers there and at the bypass flops, and its detailed route read
10,542, 4,642, 5,022, 3,335, 3,038 and 2,856 violations in six passes
before it was stopped. A BUFx12f beside the gate, inserted into S14p's tree
by hand and taken through the same global route, read -74.2 ps of hold
there (overflow 89) against -292.0 ps. In the flow (8325312, run S14q)
the tree's own hold repair then saw the earlier clock and added no delay
there, and at global route the buffer's input still hung on the long
net: ``clkbuf_1_1_0_clk`` 142.3 ps, the wire to the buffer 116.8 ps, GCLK at
408.4 ps, hold -177.7 ps. S14q's first ECO round read -346.7 ps and hold
-141.9 ps before repair, added 1,612 cells, and was stopped.

The gate now leaves the macro tree for the nearest leaf of the register
tree, 1.05 um away, which clocks the registers that write the macro
(b664a52). The tree and global route of that change, run on S14p's
placement, read:

===========================  ============  ============  ============
Global route (flow summary)  S14p          S14q          b664a52
===========================  ============  ============  ============
setup (ps)                   -507.4        -417.6        -217.6
TNS (ns)                     -14.2         -6.9          -19.3
hold (ps)                    -292.0        -177.7        -60.9
worst hold endpoint          ``u_mem_sb``  ``u_mem_sb``  a chain's SI
overflow                     74            79            106
===========================  ============  ============  ============

S14r (b664a52) ran the flow from the tree with it through S14k's three
ECO rounds. Before the ECO it read -131.0 ps (TNS -8.1 ns) and hold
-42.1 ps, against S14h's -312.8 ps and -45.6 ps; the rounds changed
1,064, 160 and 77 nets and added 521 cells in all (S14k: 730), and their
detailed routes reached no violation after 21, 9 and 16 passes. Sign-off
was run on its final database for slack, clocks and electrical only
(``signoff run --only slack,clocks,electrical``, 8 cores, 4 minutes):

=======================  ====================================  ====================================
Item                     S14k (full run)                       S14r (three checks)
=======================  ====================================  ====================================
setup, func SS           -228.2 ps, 23 endpoints               -90.3 ps, 11 endpoints (TNS -0.30 ns),
                                                               ``u_bist.bist_sel`` into
                                                               ``u_mem_w1_p1``'s ``addr_in[5]``
setup, func TT           -47.5 ps                              met
setup, bist and capture  -83.4 ps and -1.1 ps at SS            met
hold, every mode         -33.7 ps at one endpoint              met
port skew, func          76.9 ps at one register               met
port skew, capture       54.1 ps SS (135 of 418)               55.4 ps SS (148 of 416), 45.0 ps TT
clock-pin slew, TT       80.4 ps on three pins                 met
slew                     307 pins SS, 147 TT, 99 FF            288 pins SS (worst 668 ps), 148 TT,
                         (worst 1.05 ns)                       92 FF
=======================  ====================================  ====================================

The other checks were not run on S14r at first. The full run followed
(``signoff run signoff/fse_slice.toml -j 8 --record``, 11 minutes, GDS
streamed from S14r's final database): SIGNOFF OPEN, 24 checks pass (DRC,
LVS, routing, IR, power, equivalence, crossings, gate simulation, bench,
coverage, mutants and the rest), and slack, clocks, electrical and goals
stay open with the figures of the table above; hold's worst slack is
+9.9 ps, power 47.20 mW, wire 277,912 um. runs/signoff.csv now holds
S14r's figures (5bc4aa4).

The slew misses stand on nets that the ECO sees as well: the flow's own
extraction of S14k's final database gives the same 307 pins, for example
``_12891_/A2`` at 1,050.6 ps with 57.4 fF of wire on a 56.7 um net. Why the
last round's ``repair_design`` leaves them was not traced.

Port-register latency of S14g's routed tree, measured by
``flow/top/slice_ports.tcl`` on its detailed route with extracted
parasitics: 242.4 ps at SS (226.8 to 268.4), 194.9 ps at TT and 167.8 ps at
FF, against S12's 352.8, 277.7 and 235.9 ps. The views written from that
database (one session a corner) are the top's views in T19.

11. MBIST Select Tree, Drivers of Column Crossings, Bypass Gates (S14s to S14u)
================================================================================

S14r's two open causes were traced on its final database before these
runs:

- Slew. Of the 289 pins over the limit at SS, 109 nets, 57 are the pair
  word's nets (an SDFHx1 in channel 2 driving the merge in channel 1) and
  17 the window words of column 3 (an OAI22x1 in channel 3 driving the
  pair register's OR in channel 2); the rest are column repeaters' nets
  (6), a few other logic cells and a few buffers. Each crosses a macro
  column, and no layer runs horizontally over the macros (the fakeram's
  obstructions cover M1 to M4, the slice routes on M2 to M5). Where the
  strip was full, the router went round the end of the macro row:
  ``u_rd.window_word[493]`` has 31.5 um between its pins and about 165 um
  of M2 and M3, up to y = 180.9 um and back; its extracted wire is 34.9 fF
  against 5.5 fF in the placement estimate, and the OAI22x1 drives it with
  590 ps of slew at SS. ``repair_design`` finds such misses on the
  extracted parasitics but repairs each net on its own Steiner estimate,
  which sees none: S14r's last round found 109 slew misses and inserted 3
  buffers. The nets counted by channel-to-channel crossing in S14r's DEF
  (a horizontal M2 or M4 segment spanning a whole column): 130, 104 and
  157 cross columns 0, 1 and 2 in the strip, 21, 20 and 25 round the top
  end, 15, 15 and 14 round the bottom end.
- Setup. The worst path starts at ``u_bist.bist_sel``, which drives about
  270 gates of the macro input muxes in the logic column through four
  levels of BUFx2 and BUFx3 with ten loads each (synthesis' and the
  repair's), 394 ps from its clock pin to the mux gates at SS.

The runs:

- S14s (bist_sel tree and ECO drivers, from placement). A placed tree for
  the MBIST select, built by location like the scan_mode tree
  (``flow/slice/bist_sel_tree.tcl``, procedures shared in
  ``flow/slice/placed_tree.tcl``): 206 loads, 20 buffers, two levels; at
  global route the select reaches its mux gates 251 ps after its clock
  pin. The ECO gave each net with an extracted slew miss whose driver is a
  logic cell or register a BUFx6f beside that driver before
  ``repair_design``: the first round found 568 slew misses on 193 nets
  (the global route's detours) and buffered 162 drivers; setup before and
  after its repair -520.1 and +2.6 ps, hold -61.9 and +10.0 ps. Its
  detailed route went 6,718, 1,725, 1,702, 513, 287 and on to 5 violations
  after 24 passes and then made no progress: pass 49 ran for more than 25
  minutes without a line of output, with a short to VDD on M3 at (38.79,
  96.37) and spacing at ``u_mem_w1_p0``'s west edge on
  ``u_rd.east_word[11]``, ``[26]`` and ``_07551_``. Run again with 8
  threads instead of 6 the route gave the same counts pass by pass. Both
  were stopped, so S14s has no routed ECO.
- S14t (S14s, plus the bypass clock gates on the macro tree's first
  level). In capture the bypass flops are clocked; they are 1,052 of the
  2,435 registers and move the mean arrival that port budgets count from.
  In S14r's capture SS timing their clock came 0.37 to 0.49 ns after the
  clock port, except column 1's (0.32 ns, whose gates hang on the first
  level), against about 0.32 ns at the registers. Moving the other six
  gates to the first-level nets left the tree's own timing as before
  (setup -44.9 ps, hold +8.9 ps after the tree), but at global route the
  first-level net carried 111 fF and the leaf buffer that still fed the
  channel registers' clock buffer 31.9 fF for one load, and a channel
  register was clocked 632.8 ps after the port at FF: hold -334.5 ps, and
  -373.3 ps before the first ECO round. The run was stopped and the change
  reverted.
- S14u (S14s, with the drivers put in at placement). Each net across a
  macro column whose driver is a logic cell or register of drive 2 or
  less, or a BUFx2, gets a BUFx6f beside its driver after global placement
  (``flow/slice/crossing_drivers.tcl``): 464 nets. The global route's
  overflow fell to 22 (11 in the strip, 8 in the pin channels), against 79
  in S14s and 94 in S14r; its setup estimate is -515.6 ps, hold -35.0 ps.
  The worst path there is again a column repeater's net (one BUFx6f at the
  strip edge in channel 2 driving four loads up to 78 um above and 42 um
  below it), which the repair before the route does not change. The first
  route converged in 7 passes. The ECO's rounds read -290.3, -210.1 and
  -184.9 ps before their repairs (hold -44.0, +0.1 and +7.0 ps), and found
  313, 71 and 47 slew misses on 106, 30 and 20 nets, of which they
  buffered 83, 9 and 1 drivers; the rest are driven by buffers, most of
  them column repeaters. Two flow faults stopped the run and were fixed:
  the first round's route ended with one violation after 27 minutes, and
  ``eco_route.tcl`` failed every round that was not clean, although the
  next round destroys and routes every wire again (now only the last round
  must be clean); and the third round's repair upsized five FIRM column
  repeaters, which the legalizer then could not move (DPL-0033; such cells
  are now legalized with the new ones and fixed again). The last round's
  route ended with 3 violations, all M4 spacing to ``u_mem_w1_p0``'s west
  edge (``u_rd.east_word[26]`` at y = 104.1 um, ``_08574_`` at 122.1 um),
  the spot where S14s had stalled and where S14u's first round had left
  its one; an incremental route of those two nets stayed at 3. Sign-off of
  that database, with the 3 router violations, for slack, clocks and
  electrical only (``signoff run --only slack,clocks,electrical``):

  =======================  ==============================  ==============================
  Item                     S14r (full run)                 S14u (three checks)
  =======================  ==============================  ==============================
  setup, func SS           -90.3 ps, 11 endpoints          -158.3 ps, 14 endpoints (TNS
                           (TNS -0.30 ns)                  -1.20 ns), ``u_bist.bist_sel``
                                                           into ``u_mem_w1_p2``'s
                                                           ``wd_in[117]``
  hold                     met                             met
  slew, SS / TT / FF       288 / 148 / 92 pins,            45 / 40 / 32 pins, worst
                           worst 668 ps                    649 ps (column repeater nets)
  clock-pin slew, TT       met                             60.9 ps on one pin
                                                           (``u_bist.mem_ce[4]``)
  port skew, capture SS    55.4 ps (148 of 416)            51.2 ps (123 of 416)
  router violations        0                               3
  =======================  ==============================  ==============================

  The drivers took the logic cells' and registers' slew misses away; what
  is left, and the setup miss, lie on the column repeaters' nets: one
  BUFx6f a column at the strip edge drives that column's loads in both
  macro rows, and the AND gate at ``u_mem_w1_p2``'s ``wd_in[117]`` sees
  643 ps of slew on it. The drivers, the MBIST select tree and the ECO's
  drivers are in the flow behind ``SLICE_COLUMN_DRIVERS=1`` and off by
  default, since the last round does not yet route clean; the default
  flow is S14r's.

12. Open Items
==============

- The column repeaters' nets (one repeater a column for both macro rows)
  carry S14u's remaining slew misses and its setup miss; a repeater for
  each row, or the ECO's repair seeing their extracted wires, is the next
  change to try.
- The router leaves M4 spacing violations at ``u_mem_w1_p0``'s west edge
  once the crossing drivers are in (S14s, S14u); not yet traced.
- Capture's port skew: the bypass flops' late clock (0.37 to 0.49 ns
  against 0.32 ns); moving their gates up the macro tree (S14t) broke hold
  through the channel registers' clock.

- The die area goal (26,300 um2) is missed: the slice keeps S8's 28,036 um2
  (section 3).
- S14g has no finished ECO, so its setup and hold misses stand without
  repair, and no sign-off run has been made on the request-ahead slice.
  S14h, with the channel registers' clock buffered, is the run to take
  through its ECO (section 10).
- Why a 13 um strip (S14e) routed worse than the 12 um strip was not found.
- The macros' inputs from the logic column (write data, addresses, the
  window state into the address and clock-gate enables) are the worst paths
  at global route, behind hold buffers of up to 216 ps added after the
  tree.
- The bypass flops arrived about 90 ps after the registers in S12, and
  capture's port skew failed (65.8 ps); not yet measured on S14g.
- Section 6.1 of the specification still derives the outline from the
  planned area. The demand figures of section 2 replace that derivation.

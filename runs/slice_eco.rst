.. ============================================================================
.. slice_eco.rst  Slice clock tree, power grid and timing ECO
.. ============================================================================

=====================================
Run Record: Slice Closure (S6 to S8)
=====================================

1. Starting Point
=================

The first full sign-off run of the routed slice (S5, Run Record: Slice
Sign-off, First Run) failed slack, electrical, clocks and ir. Its ECO stage
timed the routed database without parasitics for each corner and saw no
setup miss, and its incremental detailed route stopped with DRT-0206.

2. Clock Tree (S6)
==================

The tree was built with ``scan_mode`` held at 0, which stops the clock at
every macro bypass gate. The balancer found no path to the bypass flops
and put 16 to 20 delay buffers ahead of each bypass gate:

.. code-block:: text

   [WARNING CTS-0179] ...
   bypass flops clocked at 636 to 750 ps, registers at 272 to 372 ps (SS)
   fail hold/shift/SS: -0.44592 ns ... to u_mem_sb.bypass[1]$_DFF_P_/SI

The same delay lifted the register mean in capture mode, so the port skew
there was 217 ps. ``scan_mode`` is now free while the tree is built and
repaired. The logic column holds most registers, so with the default
cluster balance the last tree level fed leaves up to 91 um away, and the
west-edge port registers arrived 70 ps after the mean.
``-clustering_unbalance_ratio 1.0`` cut that reach to 41 um. OpenSTA passes
no edge through an ICG whose fall arc condition is held, so the flow reads a
run-time copy of the kit's sequential Liberty with that condition removed.

3. Power Grid (S6)
==================

The worst drop (0.89% on VSS) lay at the east row ends of pin channels 2
and 3, beside the bus strip, 4 to 5 um from the nearest 5.4 um strap, under
the column repeaters. A VDD and VSS strap pair now stands 0.6 um inside
each row end of the macro field that lies more than 1.6 um from the strap
grid (x = 91.164, 102.108, 122.604 and 133.644 um for VSS, VDD 0.192 um
east). The slice abstract gains these M5 power pins. Outline, macros and
signal pins are unchanged.

4. ECO
======

The ECO is three rounds of repair and full detailed route, each on the
parasitics extracted from the routes before it:

- ``extract.tcl`` extracts in a session of its own.
- ``eco.tcl`` reads the SPEF for each corner, estimates only the nets it
  changes from global routes, repairs slew, capacitance, setup and hold
  (``scan_mode`` free), and legalizes only new and resized cells.
- ``eco_route.tcl`` destroys every signal and clock wire and routes in full
  on the guides, in a fresh session.

An incremental route stopped with DRT-1231 on an untouched bypass flop, and
a full reroute in the repair session stalled at 167 violations (passes 4 to
64 did nothing), so the route has its own session. Each round's route took
8 to 13 minutes with 0 violations at the end, and the antenna reports were
empty.

Runs S6, S7 and S8 are the flow with the new tree and grid and one, two
and three ECO rounds. The table gives their routed figures (func, SS, ps and
ns, extracted; hold at the worse of SS and FF).

==========================  ==========  ==========  ==========  ==========
Figure                      S5          S6 (1)      S7 (2)      S8 (3)
==========================  ==========  ==========  ==========  ==========
setup WNS                   -249.3      -260.4      -159.8      -117.1
setup TNS, func             -17.1       -7.6        -2.96       -0.94
hold WNS                    -76.6       +9.9        +7.8        +29.9
==========================  ==========  ==========  ==========  ==========

The setup miss left is in the read chain. Its column hops, 32 um apart,
route over the top of the macro rows (165 to 190 um for a 32 um span, for
example nets ``_08176_`` and ``_08177_`` up to y = 182.6 um), because the bus
strip is full, and the ``scan_mode`` net to the bypass gates does the same.
Repair estimates a changed net from its placement and misses that detour.
Three trials were made and not kept:

- A BUFx12f at the driver of each failing net longer than 80 um (170
  nets): the full route went from 7,271 to 1,776 violations in 8 passes of
  3 to 4 minutes, against 3 by pass 5 without them.
- The chain's channel cells on detoured nets moved to the strip edge (314
  cells): estimated -13.5 ps after repair, but the route started at 14,408
  and 9,668 violations in the crowded edge rows.
- The same cells moved 70% of the way: the route stalled at 4,350.

A fourth, repair_design with 30% slew and 20% capacitance margins, routed
from 6,230 to 630 violations in 10 passes and was stopped for time.

5. Sign-off Figures (S8)
========================

``signoff run signoff/fse_slice.toml --only slack,electrical,clocks,drc,lvs,routing,ir``
on S8 gave the lines below; the pending rows of clocks and ir were then
removed.

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 68 s
   PASS  routing      6 of 6 items passed, 216 s
   OPEN  electrical   13 of 25 items passed, 345 s
           fail slew/func/SS: 76 pins over; worst _09306_/A 0.5099 ns (at most 0.32), u_mem_w0_p3.u_bypass_gate.u_icg/ENA 0.5094 ns ...
   OPEN  slack        81 of 84 items passed, 345 s
           fail setup/func/SS: -0.11714 ns (at least 0), u_mem_w0_p3.u_macro/rd_out[80] to u_rd.core_rd_data[80]$_SDFFE_PP0P_/D; 16 of 3141 endpoints miss, by 0.9404 ns in all
           fail setup/capture/SS: -0.01823 ns (at least 0), u_rd.select_w0[3]$_SDFF_PN0_/QN to u_rd.core_rd_data[82]$_SDFFE_PP0P_/D; 4 of 4115 endpoints miss, by 0.04304 ns in all
   PASS  drc          3 of 3 items passed, 687 s

==========================  ===================  ===================
Figure                      S5                   S8
==========================  ===================  ===================
setup, func SS              -249.3 ps            -117.1 ps
setup, capture SS           -379.9 ps            -18.2 ps
setup, TT and FF            not read             +46.6, +137.7 ps
hold, worst                 -445.9 ps (shift)    +9.7 ps (FF)
slew violations, SS         385 (worst 685 ps)   76 (worst 510 ps)
capacitance violations      1                    0
port skew                   69.0 ps (func)       41.5 ps
static drop, VDD and VSS    0.78%, 0.89%         0.490%, 0.41%
wire                        264,793 um           264,175 um
==========================  ===================  ===================

The stages of S8 took 32 s (grid), 94 s (tree), 280 s (global route), 559 s
(detailed route), then 108 + 525 s, 52 + 474 s and 45 + 494 s for the three
ECO rounds, and 34 s to finish. The hold margin of +9.7 ps is thin against
the 4 to 6 ps that flat timing can add inside a block.

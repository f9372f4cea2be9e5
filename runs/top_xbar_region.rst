.. ============================================================================
.. top_xbar_region.rst  Crossbar fence in the west band
.. ============================================================================

====================================
Run Record: Top Crossbar Fence (T5)
====================================

1. Cause
========

The return crossbar registers each slice's beat at its output
(``u_xbar.beat_data_n_q``, ``beat_tag_n_q`` and ``beat_valid``), and each
beat register is fed by an AND-OR of all eight channels' ``in_data_q`` words
selected by ``hit_q``. In the last placement (P3 in section 3.3 of the
Run Record: Top Clock Tree and Routing) the placer put these registers and
their steering gates near the slices, while ``in_data_q`` stayed in the west
band. The whole
1,024-bit bus was therefore carried towards every slice, and its long-wire
repeaters were legalized into the middle channel. On the clock-tree database
2,837 nets crossed slice column 0 (x = 100 um), 1,821 of them with their pins
around the middle channel, and global route kept an overflow of 238,394
after five passes.

2. Attempt
==========

A script in the placement stage (not kept in the flow, see section 5) ran in the placement stage before global
placement. It finds the crossbar's port registers (``in_data_q``,
``in_tag_q``, ``in_valid_q``, the hit register and the grant delay flops)
and its beat registers by name, and then walks back from the D pin of
every data and tag beat register to the port registers. The walk stops with
an error if it reaches any other register or a port. The gates it passes are
the steering. The 2,368 registers and 6,440 steering cells, 1,684 um2 with
the flops counted as scan flops, form an exclusive region. The fence spans
the west band from 6 um off the die edge to the rows' end at the slices,
and is centred on the flash pins. Its height is set for a fill of 50%
(6.59 to 29.00 um by 118.80 to 269.19 um). The 6 um strip along the edge
holds the port buffers.

Two tool limits shaped the stage.

* The global placer counts every placement blockage of the die as fixed area
  inside each region, wherever the blockage lies. With the fuse keep-out
  alone, the fence reported 163% and the placer stopped:

  .. code-block:: text

     [INFO GPL-0017] Fixed instances area:         2352.191 um^2
     [ERROR GPL-0301] Utilization 163.405 % exceeds 100%.

  With the middle channel's partial blockages as well, the fence's reported
  utilization became negative and its overflow stayed at 1.9916 for 850
  iterations. The keep-out is therefore lifted during global placement
  (its rows are cut, so no cell goes there) and restored before
  legalization, and the middle channel's partial blockage was removed.

* The scan swap rebuilds each flop, and a rebuilt flop belongs to no group.
  The crossbar's flops rejoin the fence after the swap.

Repair and hold buffers join no group, so the legalizer moves any that
repair put inside the fence out of it. After the clock tree, hold repair
added 5,221 buffers, the worst endpoint being ``u_xbar.in_data_q[991]``.
Legalization then took about 12 minutes, moved cells by up to 89.5 um, and
setup fell from -304.4 ps to -850.7 ps. The stages
after placement now add every ungrouped cell inside the fence to it before
each legalization (a second script, also not kept), and stop if the fence is more
than 90% full.

3. Results
==========

The table compares the last run (P3, with the middle channel's partial
blockage) with the fenced placement (T5). Both used the slice views written
from the slice's clock-tree database (latency 246.8 ps) and the floorplan
and power grid of P3. Slack is from the stage logs, own paths at placement
and both corners loaded after the tree. Channel fill is the area of cells
whose centre lies in the channel, over the channel's row area.

=============================================  ==============  ==============
Figure                                         P3              T5
=============================================  ==============  ==============
crossbar cells in the fence                    none            8,808
repair_design buffers at placement             12,460          8,525
middle channel cell area, placed               41.1%           61.6%
west band cell area, placed                    31.3%           24.9%
nets across x = 100 um, tree before repair     2,826           2,994
of them with pins around the middle channel    1,813           1,489
placement WNS, own paths (ps)                  -238.2          -315.2
placement TNS, own paths (ns)                  -13.69          -17.29
after the tree, before repair (ps)             -648.5          -567.7
after the tree, before hold repair (ps)        -327.1          -302.6
hold buffers at the tree stage                 7,557           5,482
after the tree repair, setup and hold (ps)     -325.0, +7.9    -694.7, +8.7
global route overflow, 5 passes                238,394         296,495
=============================================  ==============  ==============

The P3 overflow was routed on its repaired clock-tree database, and the T5
figure on the tree database before repair, with the same layers and
adjustments as the global route stage:

.. code-block:: text

   P3  M6   3508463   1027760   29.29%   22 /  1 / 121096
   P3  Total  16412687  3539587  21.57%   48 / 32 / 238394
   T5  M6   3508463   1136793   32.40%   17 /  1 / 100542
   T5  Total  16412020  3568875  21.75%   44 / 45 / 296495

The router's congestion report lists 20,000 gcells in each case. Summed by
zone, the listed overflow in the west band rose from 11,458 to 34,428, while
the middle channel went from 11,680 to 9,948 and the area over the slices
stayed near 38,000.

The fence did what was planned for the crossbar. All 1,024 beat data
registers now lie in the west band, and the middle channel carries about
300 fewer of the nets across column 0. The total number of crossing nets did
not fall, because the beats of the six slices east of column 0 (828 nets)
still cross it, each with its repeaters. Other logic (translators,
scheduler), which had shared the west band, was pushed out by the exclusive
fence into the middle channel, which filled to 62%. The fence itself, with
about 8,800 cells and their 1,024 eight-way fan-outs in 22 um of width,
is now the densest routing in the west band.

A second placement with a target density of 0.45 and the fence at 40% held
the middle channel to 44.7% after repair_design (T5 51.6% at that point),
but placed at -470.9 ps
(TNS -35.40 ns) and was stopped after the tree's setup repair (-495.9 ps)
to free its threads.

4. Still Open
=============

The overflow stays far above the 1,000 at which detailed routing starts, so
detailed route, the ECO, the final database, SPEF, GDS and the routed
picture were not made. The global route stage's own run on the repaired
clock-tree database was stopped in its fifth pass, so T5 has no overflow or
slack figure from a repaired tree. FF figures at placement
were not compared, because P3 has none. With the full constraints (slice
boundaries included, ideal clocks) the T5 placement reads -509.2 ps at SS
and -355.8 ps at FF in ``func``.

Hold repair after the tree still costs setup (from -302.6 to -694.7 ps),
because the legalizer moves cells by up to 73 um around the fence and the
edge strip, where the hold buffers of ``flash_rsp_data`` land. The next
steps are a fence of the steering only, with the port registers and the
port buffers left free, and a non-exclusive region, so that other logic can
share the west band again.

5. Outcome
==========

The fence made the global-route overflow worse (296,495 against 238,394),
pushed the translators and the scheduler into the middle channel, and cost
setup at every stage. Its scripts and flow changes were therefore taken out
again, and the top flow stays that of run T4. The next attempt should fence
only the steering and beat registers, or lay the crossbar out bit by bit so
that each bit's eight channels and eight slices sit together.

.. ============================================================================
.. slice_groute.rst  Slice global-route overflow in the macro field
.. ============================================================================

=========================================
Run Record: Slice Global-Route Congestion
=========================================

1. Cause
========

The macros block M1 to M4, and M5 is vertical, so no layer of the slice runs
horizontally over them. Every net that joins two pin channels crosses the
macro column between them in the 12 um bus strip, which holds about 400
global-route tracks after the 0.25 adjustment. On the placed slice about 600
nets crossed each macro column, measured as nets whose pins lie on both sides
of its centre. Three of them per write-data bit came from repair_design,
which split each 16-load broadcast net into a tree for the window 1 gates at
their pin height, one for the window 0 gates, and one for the eight bypass
flops placed just above the strip. With the read chain (128) and the
addresses, the demand was about 1.5 times the strip's capacity.

A second effect was found in the global router itself. With M5 as the top
routing layer it gives M5 no capacity over the macros, although their LEF
obstructs only M1 to M4. The resource table shows it:

.. code-block:: text

   top layer M5   M5 Vertical   564208 original resources
   top layer M6   M5 Vertical   808944 original resources

Vertical wiring of the field is therefore confined to the channels in the
router's view, and once a channel fills, nets are pushed into macro gcells
of zero capacity. That is where most of the remaining overflow is reported.

2. Fix
======

``flow/slice/column_repeaters.tcl`` runs before global placement. Every net
whose sinks lie in three or more macro columns (140 nets, mostly write data)
gets one BUFx6f repeater per column, fixed in the channel rows next to the
strip, with the same order in every channel. The trunk then takes one strip
track and the branches stay in their channel. The crossing count fell to
356, 342 and 322 at the three inner columns, and the strip and channel
overflow almost vanished. The overflow over the macros did not fall, so the
total is unchanged and rule B1 of the design review is not yet met.

3. Figures
==========

The table compares the slice before and after the repeaters, at global route
with layers M2 to M5 and a 0.25 adjustment. Slack is at SS from
``slice-timing`` (ps).

=================================  ============  ============
Figure                             Before        After
=================================  ============  ============
overflow, total                    14,508        14,022
overflow, M2 / M3 / M4 / M5        10,766 /      9,696 /
                                   2,024 /       1,978 /
                                   1,565 / 153   2,255 / 93
congested gcells, bus strip        444           14
congested gcells, pin channels     337           150
congested gcells, elsewhere        8,726         10,183
nets across macro column 0         602           356
func WNS / TNS, placed             +83.2 / 0     +58.3 / 0
capture WNS / TNS, placed          +127.4 / 0    +116.7 / 0
bist WNS / TNS, placed             +83.2 / 0     +58.3 / 0
shift WNS, placed                  +893.3        +893.3
func WNS / TNS, global route       -636 /        -1,040 /
                                   -90,099       -70,454
capture WNS / TNS, global route    -596 /        -1,041 /
                                   -41,378       -58,764
bist WNS / TNS, global route       -596 /        -1,040 /
                                   -60,174       -67,206
utilization, placed                48.3%         48.3%
=================================  ============  ============

Slack at global route follows wires that detour through macro gcells of zero
capacity, so it is not a figure to close against until the overflow is gone.

4. Other Attempts
=================

Each attempt below was judged at global route on the same netlist.

=======================================================  ==============
Attempt                                                  Total overflow
=======================================================  ==============
column repeaters and window 0 macros placed MX           15,634
column repeaters, router layers M2 to M6, M6 at 1.0      9,042
=======================================================  ==============

Mirroring the window 0 row brings its read pins next to the strip, but the
overflow over macro column 0 stayed, so the orientation was left at R0.

Listing M6 with an adjustment of 1.0 gives M5 its capacity over the macros
(541,974 derated resources against 417,280) and puts no wire on M6. The
overflow fell to 3,404 on M2, 464 on M3, 4,649 on M4 and 525 on M5, with
15 congested gcells in the strip, 173 in the channels and 6,628 elsewhere,
and the stage summary read a WNS of -1,021 ps. ``flow/slice/groute.tcl`` now uses this
setting. The rest is horizontal overflow over the macros, so the next step
is to cut the horizontal demand between channels further, for example by
keeping the read chain and the wrapper logic of each column at the strip
height.

5. Open Items
=============

Detailed routing, which reads the LEF obstructions, was not
run, so it is unchecked whether the macro gcells are really short of
capacity. Repair at global route was not run, because its parasitics
follow the detours. The views in ``build/slice/views`` were not rewritten,
since pins and outline are unchanged.

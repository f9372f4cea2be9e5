.. ============================================================================
.. top_place.rst  Top placement flooded with repeaters
.. ============================================================================

=========================
Run Record: Top Placement
=========================

1. What Failed
==============

In run T1, repair_design after global placement inserted 27,000 to 40,000
repeaters, many of them over the slices, and detailed placement either
stopped with DPL-0036 after ten minutes or ran for over twenty. The global
placer also fell back to its best snapshot at an overflow of 0.242.

2. Diagnosis
============

Rows, slice pin capacitance, fanout limits and wire RC were each checked and
ruled out (the platform's wire RC and a per-layer setting gave 16,984 and
17,033 repeaters). Two causes remained. The scan stitching sorted the flops
by column and then by y with a stable sort, so the last sort won and every
chain ran in y order across the whole die. Nearly every scan link crossed
the top, which showed as 2,889 slew violations on SI pins and 2,816 on QN
pins before repair. The global placer with 256 bins diverged in the 12 um
channels and left 4,967 cells over the slices.

3. Fix
======

The two sorts were swapped so that chains run column by column. Global
placement uses 128 bins and converges (overflow 0.0987 in 49 s), and
repeaters are legalized where repair puts them. The repair margins for slew
and capacitance went from 20 to 10.

==================================  ==============  ==============
Figure                              T1              T2
==================================  ==============  ==============
repeaters from repair_design        49,548          8,295
placement run time                  not finished    3 min 39 s
check_placement                     not reached     clean
func WNS, own paths (ps)            not legal       -294
capture WNS, own paths (ps)         not legal       -154
shift WNS (ps)                      not legal       +8,958
==================================  ==============  ==============

4. Still Open
=============

539 of the 1,038 failing ``func`` endpoints start at the ``clk`` reset
synchronizer, which fans out to about 7,400 flops over the whole die. The
other failures run from translator to translator through the channel
arbitration and through the crossbar. Both need RTL changes. Paths to and
from the slices are cut during repair only, because the slice's views carry
the latency of an unbuilt clock tree. Hold was not repaired, and the east
band holds almost none of the APB, TAP and MBIST logic, which the placer
pulled into the channels.

5. Follow-up in the RTL (T3)
============================

The ``clk`` reset synchronizer now feeds 27 kept reset flops, one for each
group of units, instead of about 7,400 flops. The channel's grant to the
translators is a register, and each translator shows the channel of its next
request, so the handshake no longer closes a loop across the die in one
cycle while a request still reaches ``flash_req_valid`` three cycles after
the slice port. The crossbar decides a beat's slice at the input port.

=======================================  ===========  ===========
Figure                                   T2           T3
=======================================  ===========  ===========
func WNS, own paths (ps)                 -293.6       -79.5
func TNS, own paths (ns)                 -62.04       -1.84
failing endpoints                        1,037        82
capture WNS (ps)                         -153.9       -79.5
logic cells                              41,698       42,504
``window_cycles``                        1037.0       1037.5
=======================================  ===========  ===========

61 of the 82 endpoints are the wire from a channel's input register to a
slice's crossbar register, about 520 ps of wire. Near-identical RTL gave
-33 ps and -206 ps in two placements, because the translator's adder path
depends on where its offset register lands, so one placement is not yet a
reliable figure.

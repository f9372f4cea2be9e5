.. ============================================================================
.. spec.rst  Cinclodes-FSE block specification
.. ============================================================================

=============================================
Cinclodes-FSE Flash-to-Compute Staging Engine
=============================================

1. Design
=========

Cinclodes-FSE stages flash pages for the eight compute cores of a
computational-storage SSD controller. Each core owns one slice (``fse_slice``)
and issues logical reads of up to four 4 KB pages into one of the slice's two
windows. The top (``fse_top``) translates every page to a flash channel, die
and page by fixed striping, sends credit-based requests to eight flash
back-end channels, and steers the returning 128-bit beats to their slices. A
slice fills one window while its core drains the other, and takes one beat a
cycle.

The block is built in ASAP7 at 1.125 GHz. It has two levels: ``fse_slice`` is
a hardened partition placed eight times (``NUM_SLICES``), and ``fse_top``
holds the slices and the shared logic. The ports, data formats, protocols and
registers are given in the Cinclodes-FSE Interface Specification, which is
part of this specification.

The table below lists the main figures.

==============================  ==============================================
Item                            Value
==============================  ==============================================
Core clock                      1.125 GHz (888.8 ps) at SS, 0.63 V, 100 C
Slices                          8, each with 8 x ``fakeram_256x128`` and
                                1 x ``fakeram7_64x28``
Channels                        8
Window                          4 pages of 256 beats of 128 bits (16 KB)
Sustained rate                  one window a slice every 1,040 cycles or less
Size at first synthesis         about 142,000 cells and 72 macros
                                (section 6.3)
==============================  ==============================================

2. Function
===========

2.1 Commands and windows
------------------------

A command names a logical start page, a page count of one to four, a window
and a namespace. The slice queues two commands and starts the head command
once its window is free. Page ``p`` of the command lands in the window's page
slot ``p``, which is one 256x128 macro, so the pages of a window fill at the
same time. When every page of the window has all its beats, the slice raises
the window's ready bit. The core reads the window at one 128-bit word a cycle
and then releases it.

Each window is free, filling or ready. The command queue, the release rule and
the cases where requests meet are given in the interface specification,
section 4.

2.2 Translation
---------------

Each slice has its own translator in the top. The translator adds the 32-bit
offset of the command's namespace to each logical page. The low three bits of
the sum select the channel, and the quotient ``q = sum >> 3`` gives the die
(``q`` modulo ``2^die_bits``) and the flash page (``q >> die_bits``). The
offsets and ``die_bits`` are sampled once for each command, when its first
page is translated, so the pages of one command never mix two settings.

A slice can stand a die width from the channel arbiters, so its requests
reach the translator through a registered link with three credits. The
credit count and ``req_ready`` are registered beside the slice's pins, and
each request taken from the link returns its credit one cycle later. The
link adds one cycle to the request path and still passes one request a
cycle.

Consecutive logical pages fall on consecutive channels. A four-page window
whose first page maps to channel ``c`` therefore uses channels ``c`` to
``c + 3`` (modulo 8).

2.3 Requests and credits
------------------------

Each channel has a round-robin arbiter over the eight translators, a request
FIFO and a credit counter. Up to eight requests leave the top in one cycle,
one for each channel. A request carries a 12-bit tag ``{slice, window, page,
epoch, request ID}``. Credits start at zero after ``rst_n`` and are returned
by the back end after it has been flushed.

2.4 Return scheduling
---------------------

A slice takes one beat a cycle, and the eight channels together deliver one
beat a cycle to each slice in the sustained workload. An input-queued crossbar
would lose about a third of that rate to head-of-line blocking, so the top
schedules the return path instead. The scheduler counts the beats still owed
for each channel and slice pair (256 for each request sent, less one for each
grant) and reads ``flash_rsp_avail``, which tells it for which slices each
channel has a ready beat. A pair is eligible when both are non-zero.

The scheduler keeps a matching of eligible pairs in which each channel serves
at most one slice and each slice at most one channel. Pairs that stop being
eligible are dropped at once. An augmenting-path search then grows the
matching again, starting from the unmatched slice with the most beats owed, so
the matching is maximum and perfect whenever a perfect one exists. Pairs can
change between any two beats, because each page slot of a slice has its own
beat counter. Every matched pair is granted one beat a cycle. The back end
answers each grant exactly two cycles later with one beat of that slice or an
idle cycle, so the crossbar select is known in advance and no beat waits in
the top.

A grant for a page that is not ready is never issued, because the back end
reports ready beats. A channel whose first page for a slice is still being
read from the die therefore does not hold that slice, and the slice can take
ready pages from other channels meanwhile.

2.5 Beats in the slice
----------------------

The beat's tag selects its page slot directly. The slot's current epoch and
request ID are held in flops and compared with the tag, and a beat that does
not match, or that arrives for a slot that is not filling, is dropped and
counted as stale. Decode and bank enable finish in the cycle after the beat
arrives, and the beat counter of the slot is the word address. The window
becomes ready at most six cycles after its last beat enters the slice port.

The identity ``{epoch, request ID}`` repeats after 64 requests, so it
cannot by itself reject a beat left over from an earlier fill of the slot.
Such a beat cannot reach the slice: every page's 256 beats are owed and
counted, beats are granted only while owed, the top drops a beat without a
grant, and ``rst_n`` flushes the back end. Completion of a window fires once
for each fill, even when two pages complete on consecutive cycles.

The page scoreboard on the 64x28 macro keeps, for each ``{epoch, request
ID}``, the logical page, the channel, the slot and the status. It is written
when the translator answers and when the page completes, and the firmware can
read it through ``SB_CMD`` and ``SB_DATA``.

2.6 Control and test access
---------------------------

An APB3 slave on ``pclk`` holds the namespace offsets, ``die_bits``, the MBIST
start and the status registers. The ``clk`` side keeps a copy of the offsets
and ``die_bits``, loaded as one unit by a four-phase handshake. Status from
the ``clk`` side is read from a snapshot. An IEEE 1149.1 TAP on ``tck`` gives
IDCODE, BYPASS and the MBIST registers. The block has no boundary register.

3. Performance
==============

3.1 Latencies
-------------

The pipeline latencies, in ``clk`` cycles, are listed below.

==================================================  ==========  ==============
Path                                                Cycles      Set by
==================================================  ==========  ==============
beat at slice port to macro write                   1           architecture
last beat at slice port to window ready             6 or less   architecture
top input register to slice input register          2           plan
grant at the port to beat at the port               2           interface rule
command accepted to first request, no contention    6 or less   plan
read address to read data at the slice port         3           plan
==================================================  ==========  ==============

3.2 Window period
-----------------

Fill and drain overlap, so a slice's window period is

.. math::

   T = 1024 + (t_{ready} + t_{release} + t_{request}) / 2

where the three terms are the window-ready latency, the release handshake and
the request round trip from the release to the first beat of the next fill.
The target of 1,040 cycles leaves 32 cycles for the three terms together.

The sustained workload is the one in which core ``s`` reads four-page windows
whose first page maps to channel ``s`` and the back end has every page ready
within eight cycles of its request. Each channel then carries four pages of
four different slices in every period, and a perfect matching exists in every
cycle. When every core streams windows aligned to channel 0, window 0 of every
slice uses channels 0 to 3 and window 1 uses channels 4 to 7. If all slices
fill the same window at once, only four channels can serve eight slices, and
the period approaches 2 x 1,024 cycles. The slices drift out of phase, so the
period in this workload depends on the scheduler's priority rule. The
reference model gives 1,462 cycles with priority to the most beats owed and
1,039 with priority to the fewest, against the plan's estimate of 1,550. The
specification bounds the aligned period at 1,550 cycles, and the sustained
workload carries the 1,040-cycle target.

The figures measured by the reference model and by the testbench are given in
section 10.

4. Clocks, Resets and Modes
===========================

4.1 Clocks
----------

Three clocks enter the top, each asynchronous to the others.

========  ======  ================================  =========================
Clock     Port    Period                            Domain
========  ======  ================================  =========================
``clk``   clk     0.8888 ns; 10 ns in scan shift    slices, request and
                                                    return paths, MBIST
``pclk``  pclk    10 ns                             APB register file
``tck``   tck     40 ns                             TAP and its registers
========  ======  ================================  =========================

Timing uses 27 ps of setup and 8 ps of hold uncertainty on every clock, with
5% derates on cells and nets, early and late. The macro views are typical
only, so the macros carry a 10% derate.

4.2 Crossings
-------------

Every crossing is a two-flop synchronizer or data held stable under a
synchronized handshake. Each is bounded in the constraints by one ``clk``
period.

==================  ===============================  =========================
From, to            Signals                          Scheme
==================  ===============================  =========================
``pclk``, ``clk``   namespace offsets, ``die_bits``  held data, four-phase
                                                     request and acknowledge
``pclk``, ``clk``   snapshot and scoreboard read     four-phase request, held
                    requests, MBIST start            data where there is data
``clk``, ``pclk``   reload request after ``rst_n``,  synchronizer, then held
                    snapshot, scoreboard answer      data
``tck``, ``clk``    MBIST start                      four-phase request
``clk``, ``tck``    MBIST busy and results           synchronized busy, held
                                                     results
==================  ===============================  =========================

4.3 Resets
----------

Each domain has its own active-low reset. ``rst_n`` and ``presetn`` pass
through a synchronizer in each domain and in each slice, and the flops behind
them use a synchronous reset, because no ASAP7 scan flop has an asynchronous
one. In ``scan_mode`` the synchronizers are bypassed from the reset port. In the
top, the ``clk`` synchronizer feeds 27 reset flops, one for each translator,
channel and crossbar channel and one each for the scheduler, the MBIST and
TAP crossing and the APB unit, so that no reset net spans the die. They
assert with ``rst_n`` and release one cycle after the synchronizer. They are
not scanned and not bypassed in ``scan_mode``. The
TAP is cleared asynchronously by ``trst_n``, even with ``tck`` stopped, and its
flops are not scanned.

Every reset must be held low for at least 40 ns. That length covers four
``pclk`` cycles, so the other side of every ``pclk`` handshake sees the
request or acknowledge fall, and 45 ``clk`` cycles, which clear the reset
synchronizers and every ``clk`` pipeline. The flush that follows ``rst_n``
takes place after the reset ends and is not part of its length. What each
reset does alone is given in the interface specification, section 6.

4.4 Modes
---------

Four sign-off modes are timed, each at the slow and the fast corner.

===========  =============  ===========  ===========  ==================  ===================================
Mode         ``scan_mode``  ``scan_en``  ``clk``      MBIST select        Use
===========  =============  ===========  ===========  ==================  ===================================
``func``     0              0            0.8888 ns    free, timed         main mode
``shift``    1              1            10 ns        held 0              scan chains only
``capture``  1              0            0.8888 ns    held 0              launch on capture, SRAM bypass
``bist``     0              0            0.8888 ns    held 1              SRAM inputs from the MBIST engine
===========  =============  ===========  ===========  ==================  ===================================

The MBIST select is left free in ``func`` so that its own switch is timed at
speed.

5. Memories
===========

Each slice has nine macros.

=====================  =====  ==============  =================  ==========
Macro                  Count  Size (um)       Use                IR power
=====================  =====  ==============  =================  ==========
``fakeram_256x128``    8      16.72 x 84.00   window w, page p   4.0 mW
``fakeram7_64x28``     1      14.63 x 6.00    page scoreboard    1.0 mW
=====================  =====  ==============  =================  ==========

The pins of both lie on the macro's west edge on M4, and the macros block M1
to M4. The kit's model of the 256x128 macro ORs each write into the old word,
and the 64x28 macro has no model, so the project's own models (plain write,
the old word read on a write, output held with the chip enable low) are used
in every simulation and named in both sign-off configurations.

Every macro sits behind a wrapper (``sram_256x128``, ``sram_64x28``). The
wrapper gates the macro's clock with its chip enable through ``clock_gate``,
holds the address and write data of a macro that is not accessed, selects the
MBIST engine's port in MBIST, and in ``scan_mode`` holds the chip enable low
and feeds the read output from a register that captures the macro's inputs.

6. Floorplan
============

6.1 Slice
---------

The slice outline follows from its area. The table below gives the planned
budget, which the measured figures of section 10 replace.

=========================================  ============
Item                                       Area (um2)
=========================================  ============
8 x 256x128 macros (16.72 x 84.00)         11,236
1 x 64x28 macro (14.63 x 6.00)             88
24,000 cells at about 0.15 um2             3,600
scan, macro hold buffers, repair (25%)     900
Total                                      15,824
Core at 52% utilization                    30,430
=========================================  ============

With a height of 1.2 times the width, the core is about 159 um wide and 191 um
tall. The macro stack needs 2 x 84 um plus a 12 um bus strip, 180 um in all,
so the slice is at least 150 um wide. Four macro columns with their 14.75 um
pin channels take 126 um of that width, and the logic column takes the
remaining 25 um. The channel width is set by routing rather than by cells.
At its busiest height about 340 nets run upright through a channel, and an
11 um channel offers about 400 tracks of M3 and M5 after derating, which
global routing could not use without detours.

In the north-row view, the logic column runs along the west side and the macro
field lies east of it. The field has two rows of four 256x128 macros, window 1
above window 0, with page ``p`` in column ``p``. Window 1 macros are placed R0
and window 0 macros MX, so every macro's pins face west into its pin channel
and the read pins of both rows lie next to the bus strip. The channel holds the wrapper's MBIST
and bypass muxes and one stage of the read chain: each channel gates its
selected window with its own registered one-hot select pair and ORs the result
into the word arriving from the east. Only one 128-bit read word and one
128-bit write word therefore cross the bus strip between the rows. The select
registers stand in the channels, because a shared select in the logic column
reached the far column and came back through the chain in one cycle. The 64x28 macro sits in the logic column beside the request logic.

The ``beat_`` and ``req_`` pins are spread over about 60 um of the west edge,
centred on the bus strip, in the top's bus order. The ``core_``, ``bist_`` and
``scan_`` pins sit on the north edge above the logic column, and ``clk`` and
``rst_n`` on the south edge above it. The slice routes on M1 to M5.

6.2 Top
-------

The top holds two rows of four slices. North-row slices are placed R0 and
south-row slices MX, so their compute pins face the top's north and south
edges and their clock pins face the middle channel. The table gives the
widths and heights that make up the outline.

==============================  ============================================
Item                            Width or height (um)
==============================  ============================================
west data band                  100
four slices                     4 x 152.9
three vertical channels         3 x 12 or less
east test band                  48
outline width                   795.5
two slice rows                  2 x 183.3
middle channel                  12 or less
outline height                  386.1
==============================  ============================================

The west band holds the return crossbar and the flash logic in two fences.
Each flash channel has its own slot of the west edge, one eighth of its
height, channel 0 to the north, with the return pins first and the request
pins after them in bus order. Every beat bit ORs the same bit of all eight
channels, so the crossbar needs about 1,024 upright wires at every height of
the band. Its fence (port registers, steering and beat registers) therefore
spans the full height and about 63 um of the width. The translators, channel
arbiters and return scheduler fill the 29 um between that fence and the
slices, and the APB unit, TAP and MBIST controller are fenced in the east
band above the keep-out. A 6 um strip along each edge is left for the port
buffers. The channels then hold only repeaters and the clock trunk.

A 30 um band, as first planned, left the crossbar's steering and beat
registers to the placer, which put them beside the slices. The whole
1,024-bit input bus then ran past every slice, and the translators and APB
unit settled in the middle channel between their ports (global route
overflow 238,394). The run record of the top's routing gives the figures.

The beat and request wires run over the slices on M6 and M7, with repeaters
in the channels. The fuse keep-out (40 x 60 um at the south-east corner) is a
placement blockage and a routing blockage on M1 to M6. The east test band
lies north and west of it, and no east pin lies beside it. Flash channel
pins are on the west edge, APB, JTAG and scan pins on the east edge, and
compute pins on the north and south edges, each facing its row.

6.3 Measured size
-----------------

The first syntheses replaced the estimates. A slice has about half the cells
planned, and the top about three times, because the return crossbar, the
scheduler, eight translators and eight channel arbiters are larger than the
plan assumed. The requirements accept six to eight slices, with throughput
scaling with the count. Eight comes nearest to the planned 208,000 cells, so
``NUM_SLICES`` stays 8, and the planned size is corrected to the figures
below.

============================================  ==========  ============
Item                                          Plan        Measured
============================================  ==========  ============
slice cells (ORFS synthesis, no dead cells)   24,000      11,201
top cells of its own (logic cells)            16,000      41,698
top cells with buffers and ties               16,000      47,288
design cells (8 slices and the top)           208,000     about 137,000
slice outline (um)                            159 x 191   152.9 x 183.3
top outline (um)                              780 x 400   795.5 x 386.1
============================================  ==========  ============

The slice outline keeps the macro stack's 182 um or more, so with fewer cells
the routed utilization is expected below 52% (48.3% placed). The top outline
follows from the slice's, and from a west band widened for the crossbar's
wiring (section 6.2).

7. Clock Structure
==================

The core clock enters on the east edge at mid-height. A placed, balanced trunk
along the middle channel taps each slice's clock pin and each band. The band
trees are built to arrive with the slice's internal insertion delay, so paths
between the top and a slice see only skew. Inside the slice, each macro's
clock is gated by its chip enable, and the gated branches are balanced with
the register tree.

8. Power
========

The top has bumps at a 50 um pitch over the whole die, alternating VDD and
VSS, on a dense M9 and M8 mesh that carries nothing else. M7 and M6 straps
bring the supply down to the M5 straps of each slice, which are the slice's
power pins. The slice grid has M1 rails, M2 and M3 as ASAP7 requires, and M5
straps over the macros, whose supply pins are M4 stripes. The keep-out has no
supply shape below M7.

Static drop is at most 3% at 1.25 times the power of the sustained workload.
Drop is linear in current, so this equals 2.4% at the workload's power, which
is what sign-off measures. The drops of the two levels add, so the budget is
split as 0.6% in the slice and 1.8% in the top.

Sign-off adds the full-rate figures (4.0 mW for each 256x128 macro and 1.0 mW
for each 64x28 macro) to each macro's Liberty power. With gated macro clocks a
slice is planned at about 43 mW of macros and 15 mW of logic, and the design
at about 490 mW, or 1.6 W/mm2 over the planned outline.

9. Test
=======

9.1 Scan
--------

The design has 36 scan chains: four in each slice and four in the top, three
on ``clk`` and one on ``pclk``. Each slice's chains are within 2% of their mean
length, and every chain is ordered by placement. A chain that crosses a clock
domain has a lockup latch there, and every slice chain ends in a lockup latch
at its scan-out pin. TAP flops and reset synchronizer flops are not scanned.
Clock gates take ``scan_en`` on their test enable.

In ``scan_mode`` each macro wrapper holds the chip enable low and feeds the
read mux from its capture register, so the logic on both sides of every macro
port is tested.

9.2 MBIST
---------

The MBIST engine in each slice runs March C- (10N operations) on its nine
macros one at a time, at speed, with all slices in parallel. A run takes
8 x 2,560 + 640 = 21,120 cycles. A run is started from the TAP or from APB,
and a slice accepts it only when idle. During a run the slice's ready outputs
are low, and both windows are free afterwards. The 72 fail bits, 8 done bits
and 8 refusal bits are read through the TAP and mirrored in APB.

10. Verification and Measured Figures
=====================================

The testbench is self-checking and written from this specification. Its runs
and the measured figures are listed in the project's README with the run and
commit that produced them. The reference model (``model/fse_model.py``)
computes the window period of the scheduler for the sustained, aligned and
random workloads, and two Murphi models check the window, grant, credit and
flush protocol and the slice's beat pipeline.

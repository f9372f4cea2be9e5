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
Sustained rate                  one window a slice every 1,036 cycles or less
                                (section 3.2)
Size at first synthesis         about 142,000 cells and 72 macros
                                (section 6.3)
==============================  ==============================================

2. Function
===========

2.1 Commands and windows
------------------------

A command names a logical start page, a page count of one to four, a window
and a namespace. The slice queues two commands and starts them in order. Page
``p`` of the command lands in the window's page slot ``p``, which is one
256x128 macro, so the pages of a window fill at the same time. When every page
of the window has all its beats, the slice raises the window's ready bit. The
core reads the window at one 128-bit word a cycle and then releases it.

Commands are requested ahead. The head command sends its page requests as soon
as its window owes no page, that is, while the window is free and also while
it is ready and still being read. The back end fetches those pages during the
drain, and the top grants their beats only once the core has released the
window (section 2.4). The request round trip is therefore outside the window
period, and the paths between the top and the slices can take register stages.

Each window is in one of the four states below.

=====================  ======  ==================  ===========================
State                  Ready   Pages owed          Leaves for
=====================  ======  ==================  ===========================
free                   low     none                filling, when a command
                                                   starts
filling                low     its command's       ready, when every page is
                                                   complete
ready                  high    none                free, on a release; ready
                                                   with its next command
                                                   requested, when a command
                                                   starts
ready with its next    high    the next            filling, on a release
command requested              command's
=====================  ======  ==================  ===========================

A page is owed from its request until its last beat has reached the slice. A
command for a window that is filling, or ready with its next command
requested, waits at the head of the queue, so a window never owes pages of
two commands. The command
queue, the release and the cases where requests meet are given in the
interface specification, section 4.

2.2 Translation
---------------

Each slice has its own translator in the top. The translator adds the 32-bit
offset of the command's namespace to each logical page. The low three bits of
the sum select the channel, and the quotient ``q = sum >> 3`` gives the die
(``q`` modulo ``2^die_bits``) and the flash page (``q >> die_bits``). The
offsets and ``die_bits`` are sampled once for each command, when its first
page is translated, so the pages of one command never mix two settings.

A slice can stand a die width from the channel arbiters, so its requests
reach the translator through a link with credits, which crosses the register
stage of section 6.2 in each direction. The slice holds the link's six credits
and sends a request only with a credit in hand. The translator returns one
credit for each request that it takes from the link. Six credits cover the
round trip, so the link passes one request a cycle.

The round trip has six registers, each of one cycle: the slice's request
register, the channel stage, the link entry in the west band, the translator's
credit register, the channel stage, and the slice's credit input register.
A credit spent on a request is therefore in hand again six cycles later, and
one request a cycle needs six credits. A ready acted on by the slice in the
cycle of its arrival would take one register out of the loop and leave five
credits, but every slice input is registered at its pin (interface
specification, section 10).

The first page of a command carries the command's page count, from which the
top knows how many beats the window awaits (section 2.4).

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
schedules the return path instead.

The top grants beats of a window only while the window is open. A window is
open from reset, and from the arrival of its release at the top, until every
beat of its command has arrived at the top's input register. The number of
beats comes from the page count carried with the command's first page. The top
counts arrivals rather than grants, so a beat answered idle or dropped is
still awaited. The pages of a command requested ahead therefore wait in the
back end, ready, until the core releases the window that they will fill.

The scheduler counts the beats still owed for each channel, slice and window
(256 for each request sent, less one for each grant, plus one for each grant
answered idle or by a dropped beat) and reads ``flash_rsp_avail``, which tells
it for which slices and windows each channel has a ready beat. A channel and
slice pair is eligible when an open window of the slice has beats both owed
and ready on the channel. Every figure that the matching reads (eligibility,
the end of a page and the beats owed that set priority) counts open windows
only, so a page requested ahead never delays the end of the page before it.

The scheduler keeps a matching of eligible pairs in which each channel serves
at most one slice and each slice at most one channel. Pairs that stop being
eligible are dropped at once. An augmenting-path search then grows the
matching again, so the matching is maximum and perfect whenever a perfect one
exists. Each unmatched slice proposes to the next channel on its path, and
every channel can take one proposer in a cycle, so several pairs can form in
the same cycle. A channel takes the proposer of highest rank. A late slice
ranks first, then a pair in which one open window owes 128 beats or more, then
the most beats owed by the open windows in steps of 128 (three steps at most).
A tie goes to the first slice, in slice order, after the last one that the
channel took. A pair is free when neither its channel nor its slice is
matched. Pairs can
change between any two beats, because each page slot of a slice has its own
beat counter. Every matched pair is granted one beat a cycle, and the grant
names the window. When both windows of the slice are eligible on the channel,
the grant names the one with fewer beats still to arrive, window 0 on a tie.

A slice is late once it has been eligible for 512 cycles in a row without a
grant, and stays late until its next grant. A late slice can take a channel
from any pair except one near its end (each of its open windows owing fewer
than 16 beats) and, in its first 32 cycles, one that another late slice
formed. Any other proposer takes a channel from a pair only when the
displaced slice has a path to another channel. A late pair thus holds its
channel for at most 64 cycles (32 kept and up to 32 more near its end). No
eligible slice waits more than 1,024 cycles for a grant, because it is late
after 512 and then waits at most for the current pair and for those of six
other late slices, 64 cycles each, and for the search.

The back end answers each grant at a fixed delay with one beat of that slice
and window or an idle cycle, so the crossbar select is known in advance and no
beat waits in the top.

A grant for a page that is not ready is never issued, because the back end
reports ready beats. A channel whose first page for a slice is still being
read from the die therefore does not hold that slice, and the slice can take
ready pages from other channels meanwhile.

2.5 Beats in the slice
----------------------

The beat's tag selects its page slot directly. The slot's current epoch and
request ID are held in flops and compared with the tag. A beat that does not
match, or that arrives for a slot that is not filling (its window is not
filling, or its page is already complete), is dropped and counted as stale. A slot requested ahead takes its new request ID while
its window is still ready, and its beats can arrive only after the release.
Decode and bank enable finish in the cycle after the beat arrives, and the
beat counter of the slot is the word address.

The identity ``{epoch, request ID}`` repeats after 64 requests, so it
cannot by itself reject a beat left over from an earlier fill of the slot.
Such a beat cannot reach the slice: every page's 256 beats are owed and
counted, beats are granted only while owed and only for an open window, the
top drops a beat without a grant of its slice and window, and ``rst_n``
flushes the back end. Completion of a window fires once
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

Every signal between the top's logic and a slice is registered at both ends.
Each slice input goes to a flop at its pin, each slice output comes from a
flop at its pin, and each path between the west band and a slice has one
register stage in between, the channel stage (section 6.2). The channel stage
is the same for every slice, so every latency below holds for every slice.
The ``core_`` ports are wires from the top's pins to the slice's pins and
carry only the slice's registers.

The registers on each path are listed below, in ``clk`` cycles from the event
in the first row of the path. A register is named in the cycle in which it
holds the request, credit, release or beat.

.. list-table::
   :header-rows: 1
   :widths: 18 8 46 28

   * - Path
     - Cycle
     - Register or event
     - Unit, place
   * - Request
     - 0
     - command transfers at the core port
     - ``core_`` pins
   * -
     - 1
     - command input register
     - ``slice_cmd``
   * -
     - 2
     - request register, ``req_valid`` at the slice pin
     - ``slice_req``, slice west edge
   * -
     - 3
     - channel stage
     - ``top_cross``, channel
   * -
     - 4
     - link entry, taken by the translator
     - ``top_xlate``, west band
   * -
     - 5
     - translation stage
     - ``top_xlate``, west band
   * -
     - 6
     - offer queue head
     - ``top_xlate``, west band
   * -
     - 7
     - ``flash_req_valid``
     - ``top_chan``, west band
   * - Credit of the request link
     - 4
     - link entry taken
     - ``top_xlate``, west band
   * -
     - 5
     - credit register
     - ``top_xlate``, west band
   * -
     - 6
     - channel stage, ``req_credit`` at the slice pin
     - ``top_cross``, channel
   * -
     - 7
     - credit input register
     - ``slice_req``
   * -
     - 8
     - next request on that credit, at ``req_valid``
     - ``slice_req``
   * - Translation answer
     - 5
     - translation stage
     - ``top_xlate``, west band
   * -
     - 6
     - answer register
     - ``top_xlate``, west band
   * -
     - 7
     - channel stage, ``req_ack_valid`` at the slice pin
     - ``top_cross``, channel
   * -
     - 8
     - answer input register
     - ``slice_req``
   * - Release
     - 0
     - ``core_rel_valid`` at the core port
     - ``core_`` pins
   * -
     - 1
     - release input register
     - ``slice_cmd``
   * -
     - 2
     - ``core_rel_ready`` and ``win_release`` at the slice pins
     - ``slice_cmd``
   * -
     - 3
     - channel stage
     - ``top_cross``, channel
   * -
     - 4
     - window-open register, the window is open
     - ``top_rsp_sched``, west band
   * -
     - 8
     - first grant of the window at ``flash_rsp_grant``
     - ``top_rsp_sched``, west band
   * - Beat
     - 0
     - ``flash_rsp_grant``
     - ``top_rsp_sched``, west band
   * -
     - 2
     - beat at ``flash_rsp_valid``
     - back end
   * -
     - 3
     - input register, grant check, arrival count
     - ``top_xbar``, west band
   * -
     - 4
     - beat register, steered to its slice
     - ``top_xbar``, west band
   * -
     - 5
     - channel stage, ``beat_valid`` at the slice pin
     - ``top_cross``, channel
   * -
     - 6
     - beat input register, macro write at the end of the cycle
     - ``slice_beat``
   * - Window ready
     - 0
     - last beat of a window at the slice pin
     - ``beat_`` pins
   * -
     - 1
     - beat input register, macro write
     - ``slice_beat``
   * -
     - 2
     - page done
     - ``slice_beat``
   * -
     - 3
     - window state ready
     - ``slice_cmd``
   * -
     - 4
     - ``core_win_ready`` at the slice pin
     - ``slice_cmd``
   * - Read
     - 0
     - ``core_rd_en`` at the core port
     - ``core_`` pins
   * -
     - 1
     - read input register, macro access at the end of the cycle
     - ``slice_rd``
   * -
     - 2
     - column selects, macro output
     - ``slice_rd``, pin channels
   * -
     - 3
     - read chain registers: columns 3 and 2 merged in channel 2, column 1
       in channel 1, column 0 in channel 0
     - ``slice_rd``, pin channels
   * -
     - 4
     - ``core_rd_data``
     - ``slice_rd``

The first grant of a released window in cycle 8 of the release path assumes
that a page of the window is ready on the channel and that the channel and the
slice are free. Where several windows open in the same cycle and want the same
channel (run ``lockstep``), all but one wait for a channel, so the row for the
first grant and the loop bound of 24 cycles hold for the sustained workload
only. The read takes four cycles. With three, the slice's read chain
missed setup by 117 ps at SS, and the fourth cycle costs half a cycle of the
window period.

The latencies that verification checks are listed below. Each is exact unless
given as a bound.

=============================================================  ==============
Path                                                           Cycles
=============================================================  ==============
command transfer to ``req_valid`` at the slice pin, queue      2
empty, window owing no page and no completion entry waiting,
link credit in hand
last page request of a command to the first of the next        1
queued command, its window owing no page, credits in hand
command transfer to the first ``flash_req_valid``, no          10 or less
contention
request at ``req_valid`` to its credit at ``req_credit``, no   4
contention
credit at ``req_credit`` to a request on it at ``req_valid``   2
credits of each request link                                   6
request at ``req_valid`` to its answer at ``req_ack_valid``,   5
no contention
``flash_rsp_avail`` at the port to the first grant, pair       3
already matched through its other window
``flash_rsp_avail`` at the port to the first grant, pair that  6
must form, slice and channel free
grant at ``flash_rsp_grant`` to beat at ``flash_rsp_valid``    2
beat at ``flash_rsp_valid`` to ``beat_valid`` at the slice     3
pin
``beat_valid`` at the slice pin to the macro write (end of     1
that cycle)
last beat at the slice pin to ``core_win_ready``               4
``core_rd_en`` to ``core_rd_data``                             4
``core_rel_valid`` to ``core_rel_ready``, ready window         2
``core_rel_valid`` to ``core_rel_ready``, the release meeting  3
the rise of ``core_win_ready``
``core_rel_ready`` to ``win_release`` at the slice pin         0
``win_release`` at the slice pin to the window open at the     2
top
window open to its first grant at ``flash_rsp_grant``, page    4 or less
ready and pair free
window loop of section 3.2, sustained workload                 24 or less
=============================================================  ==============

3.2 Window period
-----------------

Fill and drain overlap, so a slice's window period is

.. math::

   T = 1024 + L / 2

where the loop ``L`` counts the cycles of one window's round in which the
window is neither filled nor drained. With request ahead the pages of the next
fill are ready in the back end before the release, so the loop is the
window-ready latency, the core's read and release, and the path from the
release to the first beat of the next fill. Its budget is 24 cycles, so the
period is at most 1,036 cycles in the sustained workload, four cycles inside
the 1,040-cycle target.

The loop in the sustained workload is broken down below, cycle by cycle, from
the last beat of one fill of a window to the first beat of its next fill. The
core reads from the cycle after ``core_win_ready`` rises, one word a cycle, and
raises ``core_rel_valid`` in the cycle after the data of its last read. The
loop cycles of a row are the cycles since the row before in which the window
is neither filled nor drained.

=====  ===================================================  =================
Cycle  Event                                                Loop cycles
=====  ===================================================  =================
0      last beat of the fill at the slice pin               0
4      ``core_win_ready`` at the slice pin                  4
5      first ``core_rd_en``, the drain begins               0
1028   last ``core_rd_en`` (1,024 reads)                    0
1032   data of the last read at ``core_rd_data``            4
1033   ``core_rel_valid``                                   1
1035   ``core_rel_ready`` and ``win_release``               2
1036   release in the channel stage                         1
1037   window open at the top                               1
1041   first grant of the window at ``flash_rsp_grant``     4
1043   beat at ``flash_rsp_valid``                          2
1044   beat in the top's input register                     1
1045   beat in the top's beat register                      1
1046   beat at the slice pin, the next fill begins          0
=====  ===================================================  =================

The loop is 21 cycles, so the period is 1,034.5 cycles, and three cycles of
the budget are left. The next fill's last beat reaches the slice pin in cycle
1046 + 1023 = 2069, which is two periods. With a three-cycle read the loop
would be 20 cycles. Any stage added later on these paths must fit the 24-cycle
budget.

The sustained workload is the one in which core ``s`` reads four-page windows
whose first page maps to channel ``s``, keeps its command queue full, and the
back end has every page ready within eight cycles of its request and eight
request slots a channel. Each channel then carries four pages of four
different slices in every period, and a perfect matching exists in every
cycle in which every slice has an open window with beats owed. Each slice has
none for half the loop in every period (10.5 cycles with the loop of 21).
When every core streams windows aligned to channel 0, window 0 of every
slice uses channels 0 to 3 and window 1 uses channels 4 to 7. If all slices
fill the same window at once, only four channels can serve eight slices, and
the period approaches 2 x 1,024 cycles. The slices drift out of phase, so the
period in this workload depends on the scheduler's priority rule. Before
request ahead, the reference model gave 1,462 cycles with priority to the
most beats owed and 1,039 with priority to the fewest, against the plan's
estimate of 1,550. With request ahead it gives 1,461.3 cycles. The
specification bounds the aligned period at 1,550
cycles, and the sustained workload carries the 1,036-cycle bound.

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
TAP crossing and the APB unit, so that no reset net spans the die. The
channel stage of each slice takes its translator's reset flop. They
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
speed. In the other modes it is held by case analysis on its flop, which is an
ordinary scan flop (``u_bist.bist_sel``). Capture patterns must therefore load
0 into that flop, and the pattern generator holds it as a cell constraint.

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
selected window with its own registered one-hot select pair. Column 3's word
crosses column 2 and merges with column 2's into a register in channel 2;
columns 1 and 0 each register their word in their own channel. In the next
cycle the registered pair word merges with column 1's register in channel 1
and column 0's in channel 0 on its way to the output register. Only one
128-bit read word and one 128-bit write word therefore cross the bus strip at
each macro column. The select
registers stand in the channels, because a shared select in the logic column
reached the far column and came back through the chain in one cycle. The 64x28 macro sits in the logic column beside the request logic.

The ``beat_``, ``req_`` and ``win_release`` pins are spread over about 60 um
of the west edge, centred on the bus strip, in the top's bus order. The
``core_``, ``bist_``, ``sb_rd_``, ``stat_`` and ``scan_`` pins sit on the north
edge above the logic column, and ``clk`` and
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
buffers. The channels then hold only repeaters, the clock trunk and the
channel stages.

A 30 um band, as first planned, left the crossbar's steering and beat
registers to the placer, which put them beside the slices. The whole
1,024-bit input bus then ran past every slice, and the translators and APB
unit settled in the middle channel between their ports (global route
overflow 238,394). The run record of the top's routing gives the figures.

Each path between the west band and a slice has one register stage, the
channel stage. The channel stage of slice ``s`` is one ``top_cross``
instance (``g_cross[s].u_cross``) and holds the stage's registers of every
path of that slice, about 190 bits: the request word and its valid, the link
credit, the translation answer, the beat with its tag and valid, and the
release. It is placed in the vertical channel nearest the midpoint of the
path, so that no segment is much longer than 300 um. The slices of the west
column, whose pins face the band, have theirs at the band's east edge.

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

With request ahead and the channel stages, the slice synthesizes to 11,003
cells and the top to 70,842 cells with its buffers and ties (the flow's
synthesis of the CI run), so the design holds about 159,000 cells. The
top's planned size is 96,000 cells, twice its size before the pipeline
stages.

The slice outline keeps the macro stack's 182 um or more, so with fewer cells
the routed utilization is expected below 52% (48.3% placed). The top outline
follows from the slice's, and from a west band widened for the crossbar's
wiring (section 6.2).

7. Clock Structure
==================

The core clock enters on the east edge at mid-height. A placed, balanced trunk
along the middle channel taps each slice's clock pin and each band. Both
levels' trees are built for the lowest insertion delay that meets skew, since
the 5% derates act on the whole clock path that two registers do not share.
The top's registers that face a slice, the channel stages included, are
balanced to the slices' port registers rather than to their internal mean, so
paths between the top and a slice see only skew. Inside the slice, each macro's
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
flush protocol and the slice's beat pipeline. Both models include request
ahead, the window-open state at the top, the release path to it and the
grant's window. The protocol model leaves out the request link and its six
credits, the command queue and the scheduler's priority rules, and its
limits are listed in the model's own documentation.

The reference model gives the figures below for the stage counts of section
3.1 (``python3 model/fse_model.py --table``, seed 1, 24 windows a slice).

======================================  ==========  ==========
Workload                                Period      Loop
======================================  ==========  ==========
sustained                               1,034.5     21.0
sustained, three-cycle read             1,034.0     20.0
sustained, counts per channel and       1,039.0     18.0
slice only (design review, row A1)
aligned                                 1,461.3     62.0
random                                  1,430.8     315.7
======================================  ==========  ==========

The aligned and random loops are means of the same events as the sustained
one, but there the fills wait for channels, so the period no longer follows
the loop formula. The random period moves by about 50 cycles with the seed
(1,345.6 to 1,430.8 for seeds 1 to 4).

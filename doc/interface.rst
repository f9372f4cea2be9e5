.. ============================================================================
.. interface.rst  Ports, protocols and registers of Cinclodes-FSE
.. ============================================================================

=====================================
Cinclodes-FSE Interface Specification
=====================================

1. Conventions
==============

All top ports are packed vectors. Field ``x`` of slice ``s`` lies at
``x[s*W +: W]``, and likewise for windows and channels. ``S`` is
``NUM_SLICES`` (8) and ``C`` is the channel count (8). Cycles are ``clk``
cycles unless stated. A valid/ready transfer happens in every cycle in which
both are high at the port, sampled at the rising edge that ends the cycle.
Once valid is high it stays high, with its data stable, until the transfer.
Reserved fields are written as zero and ignored on input.

Every port is timed against the clock of its interface, as given in the
specification, section 4.1.

2. Top Ports
============

2.1 Clocks, resets and test
---------------------------

The clock, reset and test ports are listed below.

================  ===  =====  ==============================================
Port              Dir  Width  Description
================  ===  =====  ==============================================
``clk``           in   1      core clock, 1.125 GHz
``rst_n``         in   1      core reset, active low, asynchronous assertion
``pclk``          in   1      APB clock, 100 MHz
``presetn``       in   1      APB reset, active low
``tck``           in   1      JTAG clock, 25 MHz
``trst_n``        in   1      JTAG reset, active low
``scan_mode``     in   1      test mode, static during test
``scan_en``       in   1      scan shift enable
``scan_in``       in   36     scan chain inputs
``scan_out``      out  36     scan chain outputs
================  ===  =====  ==============================================

``scan_mode`` and ``scan_en`` are low in functional use. Scan chain ``k`` for
``k < 32`` belongs to slice ``k/4``. Chains 32 to 34 are the top's ``clk``
chains and chain 35 is its ``pclk`` chain.

2.2 Compute ports
-----------------

Each compute core owns one slice and sees the ports below, in the ``clk``
domain.

===================  ===  ======  ===========================================
Port                 Dir  Width   Description
===================  ===  ======  ===========================================
``core_cmd_valid``   in   S       command valid
``core_cmd_ready``   out  S       command ready
``core_cmd_data``    in   64*S    command word (section 3.1)
``core_win_ready``   out  2*S     window ready, bit ``2*s + w``
``core_rd_en``       in   S       read enable
``core_rd_addr``     in   11*S    read address ``{window, page[1:0], word[7:0]}``
``core_rd_data``     out  128*S   read data, at the read latency of the
                                     specification, section 3.1
``core_rel_valid``   in   S       release valid
``core_rel_ready``   out  S       release ready
``core_rel_win``     in   S       window released
===================  ===  ======  ===========================================

2.3 Flash channel ports
-----------------------

Each of the eight flash back-end channels sees the ports below, in the
``clk`` domain.

=========================  ===  =======  ====================================
Port                       Dir  Width    Description
=========================  ===  =======  ====================================
``flash_req_valid``        out  C        request valid, one cycle a request
``flash_req_data``         out  48*C     request word (section 3.3)
``flash_req_credit``       in   C        one request slot freed
``flash_rsp_avail``        in   16*C     bit ``16*c + 2*s + w``: channel ``c``
                                         holds a ready beat of slice ``s``,
                                         window ``w``
``flash_rsp_grant``        out  C        grant of one beat
``flash_rsp_grant_slice``  out  3*C      slice granted, zero without a grant
``flash_rsp_grant_win``    out  C        window granted, zero without a grant
``flash_rsp_valid``        in   C        beat valid
``flash_rsp_tag``          in   12*C     beat tag (section 3.2)
``flash_rsp_data``         in   128*C    beat data
``flash_flush``            out  C        flush request
``flash_flush_done``       in   C        flush acknowledge
=========================  ===  =======  ====================================

2.4 APB and JTAG
----------------

The APB3 slave runs on ``pclk`` and ``presetn``. The TAP runs on ``tck`` and
``trst_n``.

================  ===  =====  ==============================================
Port              Dir  Width  Description
================  ===  =====  ==============================================
``apb_psel``      in   1      select
``apb_penable``   in   1      enable
``apb_pwrite``    in   1      write
``apb_paddr``     in   12     byte address, bits 1:0 ignored
``apb_pwdata``    in   32     write data
``apb_prdata``    out  32     read data
``apb_pready``    out  1      ready
``apb_pslverr``   out  1      error
``jtag_tms``      in   1      test mode select
``jtag_tdi``      in   1      test data in
``jtag_tdo``      out  1      test data out, changes on the falling edge
================  ===  =====  ==============================================

3. Data Formats
===============

3.1 Command word
----------------

The command word is laid out as follows.

=======  =================================================================
Bits     Field
=======  =================================================================
19:0     logical start page
21:20    page count minus one (1 to 4 pages)
22       window
26:23    namespace
63:27    reserved
=======  =================================================================

Page ``p`` of a command (``p`` from 0 to count - 1) is logical page
``start + p`` (modulo 2^20) and lands in page slot ``p`` of the window.

3.2 Tag
-------

Every request carries a 12-bit tag, and every beat returns it.

=======  =================================================================
Bits     Field
=======  =================================================================
11:9     slice
8        window
7:6      page slot within the window
5        epoch
4:0      request ID
=======  =================================================================

A slice gives request IDs in sequence from 0 after ``rst_n`` and toggles its
epoch each time the ID wraps from 31 to 0. ``{epoch, request ID}`` is the
scoreboard index.

3.3 Flash request word
----------------------

The translator adds the namespace's 32-bit offset to the logical page, modulo
2^32. The low three bits of the sum give the channel, and the quotient
``q = sum >> 3`` gives the die and the flash page.

=======  =================================================================
Bits     Field
=======  =================================================================
11:0     tag
15:12    die: ``q & (2^die_bits - 1)``, upper bits zero
44:16    flash page: ``q >> die_bits``, upper bits zero
47:45    reserved
=======  =================================================================

The offsets and ``die_bits`` are sampled once for each command, when its first
page is translated, and serve all its pages. An update of the namespace
registers therefore applies to the commands whose first page is translated
after the update has reached the ``clk`` side.

4. Compute Port Behaviour
=========================

4.1 Commands and windows
------------------------

A slice has two windows. Each is free, filling, ready, or ready with its next
command requested, as given in the specification, section 2.1.
``core_win_ready[2*s + w]`` is high while window ``w`` is ready, with or
without its next command requested. The core drains a ready window by reading
it and then releases it.

A command transfers on ``core_cmd_valid`` and ``core_cmd_ready``. The slice
queues up to two commands and starts them in order. A command starts when it
is at the head of the queue and its window owes no page, that is, when the
window is free or ready. It then sends its page requests at one a cycle while
the slice holds link credits, and the window moves as below.

====================  ===================================================
Window when the       Window after the start
command starts
====================  ===================================================
free                  filling. The top grants the command's beats once
                      they are ready and the window is open at the top,
                      which it is from reset and from the arrival of the
                      window's last release.
ready                 ready with its next command requested. The core
                      still reads the window's data, and the top grants no
                      beat of the command until the release of the window
                      has reached it.
====================  ===================================================

A command at the head for a window that is filling, or ready with its next
command requested, waits, and the command behind it waits too. A command also
waits while the scoreboard entry that completes a page of its window is still
to be written. That entry is written one cycle after the window becomes ready,
or later while translation answers of the other window hold the scoreboard
port. When every page of the window has all 256 beats, the window is ready.

With link credits in hand, the pages of two queued commands whose windows owe
no page are requested on consecutive cycles: the next command's first page
follows the last page of the command before in the next cycle.

``core_cmd_ready`` comes from a register, and the slice sees
``core_cmd_valid`` only through the register at its pin. So ``core_cmd_ready``
is high in cycle ``t + 1`` only if ``n + r`` is at most one, where ``n``
counts the commands held at the end of cycle ``t`` that have not started
(queue and command input register) and ``r`` is one when ``core_cmd_ready``
was high in cycle ``t``. A core that stops sending can therefore see
``core_cmd_ready`` fall and rise again in alternate cycles. It is also low while ``rst_n`` or its
synchronizer holds the slice in reset, until every channel has been flushed
and the namespace registers have reached the ``clk`` side after ``rst_n``, and
while an MBIST run or its start holds the slice.

4.2 Reads
---------

A read of word ``a = {w, p, i}`` with ``core_rd_en`` high returns word ``i``
of page ``p`` of window ``w`` on ``core_rd_data`` after the read latency of
the specification, section 3.1. ``core_rd_data`` holds its value in the
cycles after a read until the next read's data. The core may read a ready
window in any order, at one word a cycle, whether or not its next command has
been requested.

A read of a window that is not ready returns zero, leaves the window's
memories untouched, and counts as a read error (``SLICE_ERR``). A read of a
page slot beyond the command's count returns whatever that memory holds.

4.3 Release
-----------

The core releases window ``w`` with ``core_rel_valid`` and ``core_rel_win``.
If the window is ready, the slice first lowers ``core_win_ready`` for it, and
``core_rel_ready`` rises for one cycle in the same cycle or later. A release
counts as one of a ready window when ``core_win_ready`` of that window was high
at the port in the cycle before ``core_rel_ready`` rose. ``core_rel_ready`` is
therefore never high while ``core_win_ready`` of the released window is high,
so a core that sees the window ready after a release sees a new fill. From the
transfer on, a window that was ready is free, and one that was ready with its
next command requested is filling.

In the cycle of the transfer the slice raises ``win_release[w]`` toward the
top for one cycle. Its arrival at the top opens the window there (section
5.2), and the beats of the window's next command can then be granted.

A release of a window that is free or filling transfers, has no effect, sends
nothing to the top, and counts as a release error.

4.4 Order where requests meet
-----------------------------

The cases in which two requests meet on one window, one macro or one link are
listed below with their outcomes. Idle, for an MBIST start, is defined in
section 9.3.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests that meet
     - Outcome
   * - A read and a beat on one macro
     - Cannot meet. Beats of window ``w`` are granted only while ``w`` is
       open at the top, from reset or from the arrival of its release, so
       they reach the slice only while ``w`` is filling, and reads act only
       on a ready window. A beat that arrives
       for a window that is not filling is dropped as stale.
   * - A command and its window filling, or ready with its next command
       requested
     - The command waits at the head of the queue, and the command behind it
       waits too.
   * - A command and its window ready
     - The command starts as soon as it is at the head and is requested
       ahead. The window stays ready, its data untouched, until the core
       releases it.
   * - Two queued commands for the same window
     - They run in order. The second is requested ahead once the first's fill
       is ready, and its beats are granted after the release of that fill.
   * - A command and the window becoming ready, in one cycle
     - The command starts in a later cycle, with the window ready, and is
       requested ahead.
   * - A command start and a release of its window, in one cycle
     - The release acts first. The command finds the window free and starts a
       fill that is not ahead. The release still reaches the top and opens
       the window there.
   * - A release and the window becoming ready, in one cycle
     - The release counts as one of a ready window only if the slice has
       raised ``core_win_ready`` before it. Otherwise it is a release error
       and nothing is sent to the top.
   * - A release of a window that is ready with its next command requested
     - A release of a ready window. The window is filling from the transfer,
       and ``win_release`` opens it at the top.
   * - A release and the window's state at the top
     - The release always finds the window closed at the top, because the
       window became ready only after every beat of its command had arrived
       there. The top opens it. The count of beats to arrive and the window
       open are independent, so the next command's first page may reach the
       top before or after the release.
   * - A flush and commands requested ahead
     - A flush follows only ``rst_n``, which has already cleared every
       command and window. The back end drops every request of the channel,
       pages requested ahead included, and ``core_cmd_ready`` stays low until
       the flush is done.
   * - ``rst_n`` alone and commands requested ahead
     - Queued and started commands, those requested ahead included, are lost,
       and the core issues them again once ``core_cmd_ready`` rises. Their
       pages are dropped by the flush. Releases, credits, answers and beats
       in the channel stages are dropped. After the reset both windows are
       free in the slice and open at the top with no beat to arrive, and each
       slice holds all its link credits.
   * - An epoch change and pages requested ahead
     - Request IDs are given in request order, pages requested ahead
       included, and the epoch toggles when the ID wraps, whatever the window
       state. A slot requested ahead takes its new ID while its window is
       still ready. At most eight pages of a slice are owed at once, four a
       window, so no two owed pages share ``{epoch, request ID}``.
   * - An MBIST start and a command
     - A command or release that transfers by the cycle after ``bist_start``
       at the slice pin is taken into the idle check. From the second cycle
       after it, the slice takes neither until the run ends or the start is
       refused. A command so taken, whether queued, started or requested
       ahead, makes the slice not idle, and the start is refused.
   * - An MBIST start and a release
     - A release taken into the idle check that frees the last ready window
       lets the start be accepted. Its ``win_release`` still reaches the top
       and opens the window there during the run.
   * - An MBIST start and a window that is filling, ready, or ready with its
       next command requested
     - Refused. MBIST is therefore refused while a command is requested
       ahead.

5. Flash Channel Behaviour
==========================

5.1 Requests and credits
------------------------

A channel sends a request on ``flash_req_valid`` only while it holds a
credit, and uses one a request. ``flash_req_data`` is zero in cycles without
a request. Credits are zero after ``rst_n``. The back end
returns one ``flash_req_credit`` pulse for each request slot that it frees,
and after a flush one for each slot that it has. The top counts at most 63
credits a channel. Each channel takes requests from the slices in round robin.

5.2 Return grants
-----------------

A page is 256 beats of 128 bits, sent in order. The top grants beats. In cycle
``t`` it raises ``flash_rsp_grant[c]`` with ``flash_rsp_grant_slice`` naming
slice ``s`` and ``flash_rsp_grant_win`` naming window ``w``. After the grant
latency of the specification, section 3.1, the back end answers with one beat
of a ready page of slice ``s``, window ``w`` (``flash_rsp_valid`` high), or
with an idle cycle. A channel is granted to at most one slice and each slice
to at most one channel in a cycle.

The top keeps, for each slice and window, an open state and a count of the
beats still to arrive. They change on the events below.

=================================================  ============================
Event                                              Effect
=================================================  ============================
``rst_n``                                          open, count zero
the first page of a command for the window is      count set to 256 times the
taken by its translator                            page count carried with the
                                                   page (``req_data[38:37]``
                                                   plus one)
a beat of the window, answering a grant of its     count less one; the window
slice and window, enters the top's input register  closes when the count
                                                   reaches zero
``win_release[w]`` of the slice reaches the        open
window-open register
=================================================  ============================

A window that is open with a count of zero, after reset or after a release
with no command behind it, stays open. Idle answers and dropped beats leave
the count unchanged, so their beats are still awaited. A command's first page
always reaches the top after every beat of the window's previous command, so
a count is never set while beats of an earlier command are awaited.

The top grants window ``w`` of slice ``s`` on channel ``c`` only while the
window is open, ``flash_rsp_avail[16*c + 2*s + w]`` is high and beats of the
window are owed on the channel. The beats owed are counted for each channel,
slice and window: 256 for each request of the window sent on the channel,
less one for each grant, plus one for each grant answered idle or by a dropped
beat. A grant answered idle, or by a dropped beat, at ``flash_rsp_valid`` in
cycle ``a`` can be granted again from cycle ``a + 5``. A pair ``(c, s)`` is eligible when one of its windows can be granted.
The top keeps a maximum matching of eligible pairs, so a perfect one is found
whenever it exists, and pairs may change between any two beats. A pair is
dropped in the cycle in which it stops being eligible. When both
windows of a matched pair can be granted, the grant names the one with fewer
beats still to arrive, window 0 on a tie. Eligibility, the end-of-page rule
below and the priority by beats owed count open windows only. A grant
answered by an idle cycle costs only that cycle.

A beat that answers no grant, or whose tag names another slice or another
window than the grant that it answers, is dropped and counted in
``CHAN_DROP``, and the granted beat is owed again as after an idle answer. The
dropped beat itself is lost to its own page: that page never completes, and
its later beats land one word early, until ``rst_n``. Only a back end that
breaks the answer rule sends such a beat. A
slice drops a beat whose slot is not filling (its window is not filling, or
its page is already complete), or whose epoch and request ID are not the
slot's current ones, and counts it as stale. The top cannot see
that drop, so a stale beat uses up the grant it answered and the page it was
owed to never completes. A back end that keeps the rules of this section
never sends one.

The scheduler sees ``flash_rsp_avail`` through two registers, so a grant
follows the bit by the latency of the specification, section 3.1, and up to
three grants can follow its fall. The back end answers those with idle cycles. A pair each
of whose open windows owes fewer than 16 beats on the channel is never taken
apart by the search, so the next pairing is ready when a page ends. The
search prefers pairs in which one open window owes 128 beats or more, both in
a slice's choice of channel and in a channel's choice among the slices that
propose to it. A channel takes a late slice first, then such a pair, then the
most beats owed by the open windows in steps of 128, and on a tie the first
slice after the last one that it took. The 16-beat and 128-beat rules read
each window's count, not the sum of the two.

A slice is late after 512 cycles eligible without a grant, and no eligible
slice waits more than 1,024 cycles for a grant (specification, section 2.4).

5.3 Flush
---------

From ``rst_n`` until the flush ends, ``flash_flush[c]`` is high. The back end
drops every request and beat of the channel and raises
``flash_flush_done[c]``. The top lowers ``flash_flush[c]`` two cycles after
it sees the rise, and the back end then lowers ``flash_flush_done[c]`` and
returns its credits. While ``flash_flush[c]`` is high the top sends no
request or grant on the channel, and ignores its credits and its beats, which
are not counted as drops. A flush drops pages requested ahead like any other
request. A credit beyond 63 is lost unless a request leaves
in the same cycle.

6. Resets
=========

Each domain has its own reset. ``rst_n`` and ``presetn`` are synchronized
inside the design, and ``trst_n`` acts asynchronously. Each must stay low for
at least 40 ns, which covers four ``pclk`` cycles, 45 ``clk`` cycles and one
``tck`` cycle.

==============  ===========================================================
Reset           Effect of that reset alone
==============  ===========================================================
``rst_n``       the ``clk`` side returns to its reset state: queues,
                windows, scoreboard state, credits, beats owed, MBIST state
                and results, and counters. Commands requested ahead are
                lost with the others, and each slice holds all its link
                credits. Both windows of every slice are free in the slice
                and open at the top with no beat to arrive. Each channel is
                flushed, which drops the pages requested ahead. The
                ``clk`` copy of the namespace registers is not cleared, but
                it is marked stale, the ``clk`` side asks for a reload, and
                ``core_cmd_ready`` rises once the reload and the flush are
                done.
``presetn``     the APB registers return to their reset values.
                ``apb_pready`` is low until the ``pclk`` domain leaves reset.
                The reset values then reach the ``clk`` side as one update.
                Commands already started keep the values they sampled.
``trst_n``      the TAP is reset (section 8.2). An MBIST start is never
                issued by the reset. The ``clk`` side is untouched.
==============  ===========================================================

No port accepts a transfer while the logic behind it is in reset. The top's
``clk`` side leaves reset one cycle after the slices, and holds its outputs to
the slices at their reset values in that cycle.

7. APB Registers
================

Registers are 32 bits wide. An access to an address not listed completes with
``apb_pslverr`` high, reads zero and changes nothing. Counters saturate.
Values from the ``clk`` side are read from a snapshot that a write to
``SNAP`` refreshes.

==========  =============  ====  ============================================
Address     Name           Type  Fields
==========  =============  ====  ============================================
0x000       ``ID``         RO    0x4653_4501
0x004       ``CTRL``       WO    [0] MBIST start, reads zero
0x008       ``DIE_BITS``   RW    [2:0] die bits, 0 to 4; a larger value is
                                 refused with ``apb_pslverr``
0x00C       ``STATUS``     RO    [0] namespace copy current, [1] snapshot
                                 busy, [2] scoreboard read busy
0x010       ``SNAP``       WO    any value: take a snapshot of the ``clk``
                                 side
0x020       ``BIST``       RO    [7:0] done, [15:8] refused, [16] busy
                                 (snapshot)
0x024       ``FAIL0``      RO    MBIST fail bits 31:0 (snapshot)
0x028       ``FAIL1``      RO    fail bits 63:32 (snapshot)
0x02C       ``FAIL2``      RO    [7:0] fail bits 71:64 (snapshot)
0x030       ``SB_CMD``     WO    [2:0] slice, [13:8] scoreboard index; starts
                                 a read
0x034       ``SB_DATA``    RO    [27:0] entry, [31] valid
0x040+4n    ``NS_OFF``     RW    offset of namespace ``n``, n = 0 to 15
0x080+4c    ``CHAN_DROP``  RO    [15:0] beats dropped at channel ``c``
                                 (snapshot)
0x0A0+4s    ``SLICE_ERR``  RO    [15:0] stale beats, [23:16] read errors,
                                 [31:24] release errors of slice ``s``
                                 (snapshot)
==========  =============  ====  ============================================

A write to a read-only register is ignored, and a read of a write-only
register returns zero, both without an error. A write to ``NS_OFF`` or
``DIE_BITS`` is held with ``apb_pready`` low while an update of the ``clk``
copy is on its way (a few ``pclk`` cycles, or as long as ``rst_n`` holds the
``clk`` side in reset during an update), and after ``presetn`` until the
registers have been cleared. A read of ``BIST``, ``FAIL0`` to ``FAIL2``,
``CHAN_DROP`` or ``SLICE_ERR`` is held while a snapshot can land, so it
returns either the old or the new snapshot, never a mix. Snapshot registers
read zero until the first snapshot after ``presetn``. ``apb_pready`` stays low for
three ``pclk`` cycles after the reset synchronizer releases, so that the
acknowledge synchronizers settle. ``STATUS[0]`` is high when no write has
been made since the last completed update, no update is in flight and no
reload is pending. A write to ``SNAP`` during a snapshot queues one more, so
when ``STATUS[1]`` falls the values were taken after the last write. A write
to ``SB_CMD`` while a read runs is ignored, and ``SB_DATA`` reads zero with
its valid bit low until the answer arrives. A read cut by ``rst_n`` ends with
the valid bit low, and ``SB_DATA`` then reads zero. A read whose ``SB_CMD`` is
written while ``rst_n`` holds the ``clk`` side also ends with the valid bit
low. A read made during an MBIST run is answered after the run, with the entry
that the run leaves (zero). The MBIST start and results are described in
sections 9.3 and 9.4.

A scoreboard entry holds the logical page in [19:0], the channel in [22:20],
the slot ``{window, page}`` in [25:23] and the status in [27:26] (1 sent, 2
complete). A read waits for a cycle in which the slice does not write its
scoreboard.

8. JTAG Data Registers
======================

The TAP is an IEEE 1149.1 controller on ``tck`` and ``trst_n`` with the
IDCODE and BYPASS instructions and two MBIST instructions. The block has no
boundary register (specification, section 2.6), so EXTEST and SAMPLE/PRELOAD
are not implemented. ``jtag_tms`` and ``jtag_tdi`` are sampled on the rising
edge of ``tck``. ``jtag_tdo`` changes on the falling edge, is always driven
(it has no output enable), and is zero outside Shift-IR and Shift-DR.

8.1 Instructions
----------------

The instruction register is four bits long and captures 0001 in Capture-IR.
The code shifted in takes effect in Update-IR. The instruction register and
every data register shift from ``jtag_tdi`` to ``jtag_tdo`` with the least
significant bit first. The instructions and the action of each data register
are listed below.

============  ====  ======  ========================  ======================
Instruction   Code  Length  Capture-DR                Update-DR
============  ====  ======  ========================  ======================
IDCODE        0001  32      loads the identification  no action
                            code (section 8.3)
MBIST_START   1000  1       loads 0                   a 1 in the register
                                                      sends an MBIST start
                                                      (section 9.3)
MBIST_STATUS  1001  89      loads the status copy     no action, the bits
                            (section 8.4)             shifted in are lost
BYPASS        1111  1       loads 0                   no action
============  ====  ======  ========================  ======================

Every code not listed selects BYPASS.

8.2 Reset state
---------------

The TAP is reset by ``trst_n`` or by Test-Logic-Reset, with the effects
below.

======================  =====================================================
Event                   Effect
======================  =====================================================
``trst_n`` low          asynchronous, also with ``tck`` stopped. The
                        controller goes to Test-Logic-Reset, IDCODE is
                        selected, the instruction shift register holds 0001,
                        the data register and the status copy are cleared,
                        ``jtag_tdo`` is low, and a start that has not left
                        the TAP is dropped.
Test-Logic-Reset by     IDCODE is selected and a start that has not left the
``jtag_tms``            TAP is dropped. The status copy is kept.
======================  =====================================================

8.3 IDCODE
----------

The identification code 0x1F5E_0001 is split into the fields of the
standard as follows.

=======  =====================  ========
Bits     Field                  Value
=======  =====================  ========
31:28    version                0x1
27:12    part number            0xF5E0
11:1     manufacturer identity  0x000
0        fixed                  1
=======  =====================  ========

The manufacturer field is zero and names no JEP106 manufacturer.

8.4 MBIST_STATUS
----------------

MBIST_STATUS holds the fields below. The bit of each slice and macro and the
meaning of each field are given in section 9.4.

=======  ==========
Bits     Field
=======  ==========
71:0     fail
79:72    done
87:80    refused
88       busy
=======  ==========

Capture-DR loads a copy of the ``clk`` side's MBIST status. A four-phase
handshake refreshes the copy continuously while ``tck`` runs and ``rst_n`` is
high, and busy and the results are taken in the same ``clk`` cycle, so they
always agree. The copy can be up to about nine ``tck`` cycles old. The first
capture after ``tck`` has been stopped can therefore show an older status, and
so can a capture made within that time after a start. A refresh under way
when ``rst_n`` falls is completed. A capture made while ``rst_n`` is low or in
the first nine ``tck`` cycles after it rises can show the status from before
the reset, and every later capture shows the reset state or a newer status.

9. MBIST
========

Each slice has an MBIST engine that tests its nine macros with March C-, one
operation a cycle, and the eight slices run in parallel. The engine runs on
``clk`` at the core clock, in the ``bist`` mode of the specification, section
4.4, with ``scan_mode`` and ``scan_en`` low. The top sends the start to the
slices and collects their results for the TAP and APB.

9.1 Algorithm
-------------

The engine applies the six March C- elements below to every address of a
macro, ten operations an address (10N). Every bit of a word is written with
the same value, so 0 and 1 stand for words of all zeros and all ones.

=======  =============  ==========
Element  Address order  Operations
=======  =============  ==========
M0       up             w0
M1       up             r0, w1
M2       up             r1, w0
M3       down           r0, w1
M4       down           r1, w0
M5       up             r0
=======  =============  ==========

March C- leaves the order of M0 and M5 free, and both run upward here. A read
fails when any bit of the word differs from the expected value, and the fail
bit of that macro is then set for the rest of the run. The engine does not
stop on a failure. A window macro's word is compared after the slice's read
chain and ``core_rd_data`` register, so the run also tests that path. A
scoreboard word is compared at the macro output. Every macro holds zeros
after a run.

9.2 Order and run length
------------------------

A slice tests its macros one at a time in the order below, each directly
after the one before. The order is also the macro number ``m`` of the fail
bits (section 9.4).

=====  ====================  ===============  =====  =======
Order  Macro                 Instance         Words  Cycles
=====  ====================  ===============  =====  =======
0      window 0, page 0      ``u_mem_w0_p0``  256    2,560
1      window 0, page 1      ``u_mem_w0_p1``  256    2,560
2      window 0, page 2      ``u_mem_w0_p2``  256    2,560
3      window 0, page 3      ``u_mem_w0_p3``  256    2,560
4      window 1, page 0      ``u_mem_w1_p0``  256    2,560
5      window 1, page 1      ``u_mem_w1_p1``  256    2,560
6      window 1, page 2      ``u_mem_w1_p2``  256    2,560
7      window 1, page 3      ``u_mem_w1_p3``  256    2,560
8      scoreboard            ``u_mem_sb``     64     640
Total                                                21,120
=====  ====================  ===============  =====  =======

Macro ``4*w + p`` thus holds page ``p`` of window ``w``. The instances lie in
``g_slice[s].u_slice`` of the top.

The run is timed below in ``clk`` cycles from the cycle in which the top takes
the start.

=================  ==========================================================
Cycle              Event
=================  ==========================================================
0                  the top takes the start and clears its results
1                  busy at the top
2                  ``bist_start`` at the slice pins
3                  start register of the slice, which holds its core ports
                   from cycle 4
4 to 6             idle check, ``bist_busy`` high at the slice pin
7 to 21,126        March C- on macros 0 to 8
21,127 to 21,129   compare of the last reads
21,130             ``bist_done`` at the slice pins, ``bist_busy`` low
21,131             ``core_cmd_ready`` high again
21,132             done and fail bits set at the top
21,133             busy low at the top
=================  ==========================================================

A full run thus takes 21,132 cycles from the start to the results, about
18.8 us at 1.125 GHz, and holds the core ports of every slice for 21,127
cycles (cycles 4 to 21,130), the figure measured in the netlist simulation
of runs S8 and T8. A slice that refuses pulses ``bist_refused`` in cycle 7,
and its refused bit is set at the top in cycle 9. When every slice refuses,
busy falls in cycle 10.

9.3 Start, idle rule and refusal
--------------------------------

A run is started from either interface as follows.

- TAP. Select MBIST_START, shift a 1 into it and pass through Update-DR. The
  TAP sends the start at the rising edge of ``tck`` one cycle after the edge
  that leaves Update-DR, outside Test-Logic-Reset, so ``tck`` must run for at
  least that cycle, for example in Run-Test/Idle. A Test-Logic-Reset before
  that edge drops the start.
- APB. Write 1 to ``CTRL[0]``. The start is sent in the next ``pclk`` cycle.

At either interface, a start made while the previous one is still crossing is
held and sent afterwards. Each start crosses into ``clk`` by a four-phase
handshake (specification, section 4.2) and reaches the top about three ``clk``
cycles after it is sent. A start that meets ``rst_n`` on its way is dropped.
The top takes a start only while its busy is low. A start taken clears the
done, refused and fail bits at the top and goes to all eight slices. A start
that arrives while busy is high is ignored and clears nothing. Neither
``presetn`` nor the flush of the channels is needed for a run from the TAP.

In the third cycle of its idle check (cycle 6 in section 9.2) each slice
accepts the start if it is idle, which holds when all of the following are
true:

- no command is queued, held in the command input register or being split
  into page requests,
- both windows are free, so no page is owed,
- no request is at ``req_valid`` or waits for its translation answer, and no
  answer is being taken or written to the scoreboard,
- no page completion waits to be written to the scoreboard, and the clearing
  of the scoreboard that follows reset is done.

Counted from the first rising edge of ``clk`` after ``rst_n`` rises at the
port (edge 1), the clearing is done for a start that reaches the slice pins in
the cycle that begins at edge 62 or later. A start that the top takes in the
cycle that begins at edge 60 or later therefore finds every slice idle. When
``rst_n`` rises within the setup or hold window of the synchronizer's first
stage, each figure can be one cycle later.

A command or release that transfers by the cycle after ``bist_start`` at the
slice pin is taken into the check (section 4.4). MBIST is therefore refused
while any window is filling or ready, also when its next command is
requested ahead. During the idle check the slice takes no command or release,
and ``core_win_ready`` and reads go on.

A slice that is not idle refuses the start. It pulses ``bist_refused``,
releases its core ports, and leaves its queue, windows, macros and own fail
bits as they were. Its done bit stays low and its fail bits at the top read
zero.

A slice that accepts clears its own fail bits and runs. During the run
``core_cmd_ready``, ``core_win_ready`` and ``core_rel_ready`` are low,
``core_rd_data`` is undefined and a read counts as a read error. A release
waits until the run ends and then counts as a release error, because both
windows are free afterwards. ``rst_n`` during a run ends it and clears the
results (section 6).

9.4 Results
-----------

The results of the last start taken are held at the top until the next start
taken or ``rst_n``. They are read through MBIST_STATUS (section 8.4) and,
after a snapshot, through the APB registers of section 7. The table gives the
bits of slice ``s`` and macro ``m`` (section 9.2).

=======  ==================================  ==================  =============
Result   Meaning                             APB                 MBIST_STATUS
=======  ==================================  ==================  =============
fail     a read of macro ``m`` of slice      fail bit            bit
         ``s`` differed in the last run      ``9*s + m`` in      ``9*s + m``
                                             ``FAIL0`` to
                                             ``FAIL2``
done     slice ``s`` has completed its run   ``BIST[s]``         bit ``72 + s``
refused  slice ``s`` refused the start       ``BIST[8 + s]``     bit ``80 + s``
busy     a start is being checked or a run   ``BIST[16]``        bit 88
         is in progress
=======  ==================================  ==================  =============

A slice with a failing macro still completes its run, so its done bit is set
together with its fail bits. Busy falls only after every slice has set its
done or refused bit. A run passes when busy is low, all eight done bits are
set and every refused and fail bit is clear. Through APB, ``BIST`` then reads
0x0000_00FF and ``FAIL0`` to ``FAIL2`` read zero.

10. Slice Partition Ports
=========================

``fse_slice`` is hardened and placed eight times. Its compute ports carry the
top's names at one slice's width. Every input of the slice goes to a flop at
its pin and every output comes from a flop at its pin, the clock, reset and
scan ports aside. In the top, the ``core_`` ports are wires from the top's
pins to the slice's pins, with no register and no logic. The ``req_``,
``beat_`` and ``win_release`` ports cross the channel stage (specification,
section 6.2), and the other top-facing ports keep their registers in the top.
The ports below face the top.

==================  ===  =====  =============================================
Port                Dir  Width  Description
==================  ===  =====  =============================================
``clk``             in   1      core clock
``rst_n``           in   1      core reset, synchronized inside the slice
``scan_mode``       in   1      test mode
``scan_en``         in   1      scan shift enable
``scan_in``         in   4      chain inputs
``scan_out``        out  4      chain outputs
``req_enable``      in   1      the top takes commands (flush and namespace
                                load done)
``req_valid``       out  1      page request, one cycle a request
``req_credit``      in   1      one request-link credit returned, one cycle
                                a credit
``req_data``        out  39     [11:0] tag, [31:12] logical page,
                                [35:32] namespace, [36] first page of a
                                command, [38:37] the command's page count
                                minus one
``req_ack_valid``   in   1      translation answer, one per request
``req_ack_id``      in   6      ``{epoch, request ID}`` answered
``req_ack_chan``    in   3      channel of that request
``beat_valid``      in   1      beat valid
``beat_tag``        in   12     beat tag
``beat_data``       in   128    beat data
``win_release``     out  2      bit ``w``: one-cycle pulse when a release of
                                ready window ``w`` transfers
``bist_start``      in   1      one-cycle MBIST start
``bist_busy``       out  1      run in progress, including the idle check
``bist_done``       out  1      one-cycle pulse at the end of an accepted run
``bist_refused``    out  1      one-cycle pulse when a start is refused
``bist_fail``       out  9      fail bit of each macro, held until the next
                                accepted start
``sb_rd_valid``     in   1      scoreboard read request, one cycle
``sb_rd_index``     in   6      scoreboard index
``sb_rd_done``      out  1      one-cycle pulse with the data
``sb_rd_data``      out  28     scoreboard entry
``stat_stale``      out  1      pulse for each stale beat dropped
``stat_rd_err``     out  1      pulse for each read error
``stat_rel_err``    out  1      pulse for each release error
==================  ===  =====  =============================================

Request ahead changed four ports. ``req_credit`` replaces ``req_ready``,
``req_data`` gains the page count in bits 38:37, ``win_release`` is new, and
``core_rd_data`` follows its address by one cycle more.

The slice drives the slice field of its tags (``req_data[11:9]``) as zero,
since the eight placements share one netlist, and the top inserts the slice
number. The slice ignores ``beat_tag[11:9]``. ``req_data[38:37]`` is the same
on every page of a command, and the top reads it on the first page.
``bist_fail`` is cleared by an accepted start only, while the top's results
are cleared by every start.

The request link runs on credits. The slice holds all the link's credits
(specification, section 3.1) after ``rst_n``, raises ``req_valid`` for one
cycle for each request, only with a credit in hand, and spends that credit.
Each cycle with ``req_credit`` high returns one credit. The top's end of the
link holds as many requests as there are credits and returns a credit for
each request that its translator takes. The top answers each
request on ``req_ack_valid`` in request order. ``beat_valid`` is a one-cycle
strobe, and the slice takes one beat in every cycle.

``win_release[w]`` is high for one cycle, in the cycle in which
``core_rel_ready`` rises for a release of window ``w`` that counts as one of a
ready window (section 4.3). At most one bit is high in a cycle, and a release
error raises neither.

The latencies at these ports, and through the top between them and the flash
ports, are given in the specification, section 3.1.

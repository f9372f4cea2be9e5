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
specification, section 2.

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
``core_rd_data``     out  128*S   read data, 3 cycles after the address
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
``flash_rsp_avail``        in   8*C      bit ``8*c + s``: channel ``c`` holds a
                                         ready beat for slice ``s``
``flash_rsp_grant``        out  C        grant of one beat
``flash_rsp_grant_slice``  out  3*C      slice granted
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

A slice has two windows, and each is free, filling or ready. The core drains
a ready window by reading it and then releases it.

A command transfers on ``core_cmd_valid`` and ``core_cmd_ready``. The slice
queues up to two commands and starts them in order. The head command waits
until its window is free. The window is then filling, and its pages are
requested at one a cycle. When every page of the window has all 256 beats,
the window is ready and ``core_win_ready[2*s + w]`` is high, at most six
cycles after the last beat enters the slice port.

``core_cmd_ready`` is low while the queue is full, while ``rst_n`` or its
synchronizer holds the slice in reset, until every channel has been flushed
and the namespace registers have reached the ``clk`` side after ``rst_n``, and
while an MBIST run or its start holds the slice.

With no contention, the first ``flash_req_valid`` of a command rises at most
six cycles after the cycle in which the command transferred: two in the slice
and four in the top.

4.2 Reads
---------

A read of word ``a = {w, p, i}`` with ``core_rd_en`` high in cycle ``t``
returns word ``i`` of page ``p`` of window ``w`` on ``core_rd_data`` in cycle
``t + 3``. ``core_rd_data`` holds its value in the cycles after a read until
the next read's data. The core may read a ready window in any order, at one
word a cycle.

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
so a core that sees the window ready after a release sees a new fill. The
window is free from the transfer on.

A release of a window that is free or filling transfers, has no effect, and
counts as a release error.

4.4 Order where requests meet
-----------------------------

The cases below are where two requests can meet on one resource.

* A read and a beat on one macro cannot meet: beats go only to a filling
  window, and reads act only on a ready one.
* A command for a window that is not free waits. Two queued commands for the
  same window run in order, and the second starts after the release of the
  first.
* A release and a command for the same window in one cycle: the release acts
  first, and the command then finds the window free.
* A release in the cycle in which a window becomes ready is taken as a release
  of a ready window only if the slice has raised ``core_win_ready`` before it.
  Otherwise it is a release error.
* An MBIST start while the slice is not idle is refused. Idle means no queued
  command, both windows free and no page owed.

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

A page is 256 beats of 128 bits, sent in order. The top grants beats: in
cycle ``t`` it raises ``flash_rsp_grant[c]`` with ``flash_rsp_grant_slice``
naming slice ``s``. The back end answers in cycle ``t + 2`` with one beat of a
ready page of slice ``s`` (``flash_rsp_valid`` high) or with an idle cycle. A
channel is granted to at most one slice and each slice to at most one channel
in a cycle.

The top grants only pairs ``(c, s)`` with ``flash_rsp_avail[8*c + s]`` high
and beats still owed on channel ``c`` to slice ``s``. It keeps a maximum
matching of such pairs, so a perfect one is found whenever it exists. Pairs
may change between any two beats. A grant answered by an idle cycle costs
only that cycle.

A beat with no grant two cycles earlier, or whose tag names another slice than
the grant, is dropped and counted in ``CHAN_DROP``, and the granted beat is
owed again as after an idle answer. A slice drops a beat whose slot is not
filling or whose epoch and request ID are not the slot's current ones, and
counts it as stale. The top cannot see that drop, so a stale beat uses up the
grant it answered and the page it was owed to never completes. A back end
that keeps the rules of this section never sends one.

The scheduler sees ``flash_rsp_avail`` through a register, so a grant follows
the bit by two cycles, and up to two grants can follow its fall. The back end
answers those with idle cycles. A pair that owes fewer than 16 beats is never
taken apart by the search, so the next pairing is ready when a page ends.

5.3 Flush
---------

From ``rst_n`` until the flush ends, ``flash_flush[c]`` is high. The back end
drops every request and beat of the channel and raises
``flash_flush_done[c]``. The top lowers ``flash_flush[c]`` two cycles after
it sees the rise, and the back end then lowers ``flash_flush_done[c]`` and
returns its credits. While ``flash_flush[c]`` is high the top sends no
request or grant on the channel, and ignores its credits and its beats, which
are not counted as drops. A credit beyond 63 is lost unless a request leaves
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
                and results, and counters. Each channel is flushed. The
                ``clk`` copy of the namespace registers is not cleared, but
                it is marked stale, the ``clk`` side asks for a reload, and
                ``core_cmd_ready`` rises once the reload and the flush are
                done.
``presetn``     the APB registers return to their reset values.
                ``apb_pready`` is low until the ``pclk`` domain leaves reset.
                The reset values then reach the ``clk`` side as one update.
                Commands already started keep the values they sampled.
``trst_n``      the TAP goes to Test-Logic-Reset with IDCODE selected. An
                MBIST start is never issued by the reset. The ``clk`` side is
                untouched.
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
the valid bit low. An MBIST start made while the previous start is still
crossing is held and sent afterwards. A start that meets ``rst_n`` on its way
is dropped.

MBIST fail bit ``9*s + m`` belongs to macro ``m`` of slice ``s``: macro
``4*w + p`` holds page ``p`` of window ``w``, and macro 8 is the scoreboard.

A scoreboard entry holds the logical page in [19:0], the channel in [22:20],
the slot ``{window, page}`` in [25:23] and the status in [27:26] (1 sent, 2
complete). A read waits for a cycle in which the slice does not write its
scoreboard.

8. JTAG Data Registers
======================

The instruction register is four bits long and selects IDCODE after
Test-Logic-Reset.

=============  =====  ======  ===============================================
Instruction    Code   Length  Register
=============  =====  ======  ===============================================
IDCODE         0001   32      0x1F5E_0001
MBIST_START    1000   1       a 1 shifted in starts MBIST at Update-DR
MBIST_STATUS   1001   89      [71:0] fail, [79:72] done, [87:80] refused,
                              [88] busy, captured at Capture-DR
BYPASS         1111   1       bypass; every other code selects it too
=============  =====  ======  ===============================================

``jtag_tdo`` is zero outside Shift-IR and Shift-DR. MBIST_STATUS is taken from
a copy of the ``clk`` side's status that is refreshed continuously by a
four-phase handshake, so busy and the results always agree. The copy can be
up to about nine ``tck`` cycles old, so the first capture after ``tck`` has
been stopped can show an older status.

9. MBIST
========

A start from the TAP or from ``CTRL`` is sent to every slice. A slice accepts
it only when idle and otherwise refuses it, and sets its refused bit. The fail
bits of a slice that refused read zero. An
accepted slice tests its nine macros one at a time with March C- at speed:
2,560 cycles for each window macro and 640 for the scoreboard, 21,120 in all.
During the run ``core_cmd_ready``, ``core_win_ready`` and ``core_rel_ready``
are low, ``core_rd_data`` is undefined and a read counts as a read error.
Afterwards both windows are free. A start clears the earlier
results, and one during a run is ignored.

10. Slice Partition Ports
=========================

``fse_slice`` is hardened and placed eight times. Its compute ports carry the
top's names at one slice's width, and every port is registered inside the
slice. The ports below face the top.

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
``req_valid``       out  1      page request valid
``req_ready``       in   1      page request ready
``req_data``        out  37     [11:0] tag, [31:12] logical page,
                                [35:32] namespace, [36] first page of a
                                command
``req_ack_valid``   in   1      translation answer, one per request
``req_ack_id``      in   6      ``{epoch, request ID}`` answered
``req_ack_chan``    in   3      channel of that request
``beat_valid``      in   1      beat valid
``beat_tag``        in   12     beat tag
``beat_data``       in   128    beat data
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

The slice drives the slice field of its tags (``req_data[11:9]``) as zero,
since the eight placements share one netlist, and the top inserts the slice
number. The slice ignores ``beat_tag[11:9]``. ``bist_fail`` is cleared by an
accepted start only, while the top's results are cleared by every start.

``req_valid`` and ``req_ready`` follow the valid/ready rule of section 1. The
top answers each request on ``req_ack_valid`` within a bounded time and in
request order. ``beat_valid`` is a one-cycle strobe, and the slice takes one
beat in every cycle.

The slice's latencies at its own ports are: command transfer in cycle ``t``
to ``req_valid`` in ``t + 2``; beat at ``beat_valid`` in ``t`` to the memory
write at the end of ``t + 1``; last beat in ``t`` to ``core_win_ready`` by
``t + 6``; read address in ``t`` to data in ``t + 3``. In the top, a request
at the slice port in ``t`` reaches ``flash_req_valid`` by ``t + 4`` (the
design takes all four), and a
beat at ``flash_rsp_data`` in ``t`` reaches the slice port in ``t + 2``.

.. ============================================================================
.. integration.rst  Integration notes for the SoC
.. ============================================================================

=================================
Cinclodes-FSE Integration Notes
=================================

Cinclodes-FSE is integrated as one hard block, ``fse_top``, which holds the
eight placements of the hardened slice ``fse_slice``. Each level is handed
over with its GDS, abstract, Liberty views for each corner, netlist,
parasitics and the constraints of the four modes of the specification,
section 4.4. The constraints of each mode are written from a timing session
on the routed level and its parasitics. Every port delay names as its
reference pin the clock pin of the register nearest the mean clock arrival
at every corner, so the files need no procedure beyond standard SDC and can
be read with the level's netlist and Liberty views alone. The top also comes
with its scan chain description, traced from its netlist. The register
stages between the top's logic and the slices are inside the block, so they
set no obligation on the SoC.

1. Flash Back End
=================

The top relies on the flash back end for the rules below. A back end that
breaks them loses beats, which the top drops and counts in ``CHAN_DROP``, or
loses throughput.

========================  ===================================================
Rule                      Obligation of the back end
========================  ===================================================
ready report              ``flash_rsp_avail[16*c + 2*s + w]`` is high only
                          while channel ``c`` holds a beat of slice ``s``,
                          window ``w``, that it can send on the next grant.
grant answer              Every grant is answered at the grant latency of
                          the specification, section 3.1, with one beat of
                          the granted slice and window or with an idle
                          cycle, and never with a beat of another slice or
                          window. The grants that follow a fall of
                          ``flash_rsp_avail`` are answered with idle cycles
                          (interface specification, section 5.2).
page order                The beats of one page are sent in order. Pages of
                          one slice may interleave between grants.
hold until granted        A ready page is held until its beats are granted,
                          however long that takes, because a page requested
                          ahead is granted only after the core has released
                          its window. No beat is sent without a grant.
request slots             At least two request slots for each slice that the
                          channel serves, because a page requested ahead
                          holds its slot from its window's previous ready
                          until its last beat. The sustained workload of the
                          specification, section 3.2, assumes the slot count
                          given there.
credits                   One ``flash_req_credit`` pulse for each request
                          slot freed, none before the flush after ``rst_n``
                          ends, and no more slots than the top counts
                          (interface specification, section 5.1).
flush                     On ``flash_flush`` every request and beat of the
                          channel is dropped, pages requested ahead
                          included. ``flash_flush_done`` is raised and held
                          until ``flash_flush`` falls, and then all credits
                          are returned.
========================  ===================================================

With fewer slots than the rule asks, requests wait for credits and the
sustained workload loses throughput, but no beat is lost.

2. Compute Cores
================

Each core drives the ports of its own slice by the rules below, which include
those of request ahead.

=========================  ==================================================
Rule                       Behaviour at the core's ports
=========================  ==================================================
command queue              A core may keep its command queue full, and
                           must do so for the sustained rate, so that the
                           next command of each window is queued before the
                           window becomes ready.
command for a ready        The command transfers and is requested ahead.
window                     ``core_win_ready`` stays high and the window's
                           data is untouched until the core releases it.
reads                      A core reads a window only while its
                           ``core_win_ready`` bit is high. Data follows the
                           address at the read latency of the
                           specification, section 3.1.
release                    A core releases a window once it has received
                           the data of its last read of it.
                           ``core_win_ready`` is low from the release
                           transfer on, and a window released with its next
                           command requested starts filling at once.
holding a window           A ready window whose next command is requested
                           ahead holds back-end request slots until it is
                           released, so a core that keeps a window for long
                           slows the other slices on those channels.
after ``rst_n``            Every queued or started command is lost, those
                           requested ahead included, and the core sends them
                           again once ``core_cmd_ready`` rises.
=========================  ==================================================

3. Physical Integration
=======================

3.1 Outline and pins
--------------------

The outline, the rows of slices and the bands are given in the
specification, section 6.2. The pins lie on the edges listed below.

=====  ====================================================================
Edge   Pins
=====  ====================================================================
west   ``flash_`` ports. Each channel has its own slot of the edge, channel
       0 to the north, with its return pins first. Among its return pins a
       slot holds the 16 ``flash_rsp_avail`` pins and the
       ``flash_rsp_grant_win`` pin of its channel.
north  ``core_`` ports of slices 0 to 3, each group above its own slice
south  ``core_`` ports of slices 4 to 7, each group below its own slice
east   ``clk`` at mid-height, and above the keep-out every other pin
       (``apb_``, ``jtag_`` and ``scan_`` ports, ``scan_mode``, ``scan_en``,
       ``pclk``, ``tck`` and the three resets)
=====  ====================================================================

3.2 Keep-out, layers and supply
-------------------------------

The fuse keep-out at the south-east corner is kept free of cells, signal
wires and supply shapes on the layers given in the specification, sections
6.2 and 8, and no pin lies beside it.

The block's signals use M1 to M7. The supply enters through bumps over the
whole die on a mesh of the two top layers that carries nothing else
(specification, section 8), so no signal of the SoC can cross the block.
The bump pitch, the static drop budget of each level and the planned power
are given in the specification, section 8. The power and drop measured by
the last sign-off run are listed, with the run, in the table of the
project's README.

4. Clocks, Resets and Test
==========================

4.1 Clocks and port budgets
---------------------------

``clk``, ``pclk`` and ``tck`` are asynchronous to each other, with the periods
of the specification, section 4.1. ``clk`` enters on the east edge at
mid-height (specification, section 7). The constraints allow for clock jitter
only through the setup and hold uncertainty given in section 4.1 of the
specification.

Every port is timed against the clock of its interface. The table gives the
part of the clock period left to the SoC, as the largest delay outside the
block, counted from the clock edge at the block's registers. The smallest
delay outside the block is zero for every port.

==================================  =======  ==========  ===========
Ports                               Clock    Inputs      Outputs
==================================  =======  ==========  ===========
``core_``                           clk      400 ps      400 ps
``flash_``                          clk      445 ps      445 ps
``apb_``                            pclk     4.0 ns      4.0 ns
``jtag_``                           tck      16.0 ns     16.0 ns
``scan_in``, ``scan_out``, shift    clk and  4.0 ns      4.0 ns
                                    pclk
==================================  =======  ==========  ===========

``scan_mode`` and ``scan_en`` are fixed by case analysis in each mode, so
their own paths are not timed, and the tester lets them settle before it
clocks the block in the next mode. They are tied low in functional use.

4.2 Resets
----------

The block has no power-on reset, so all three resets must be asserted at
power-up. Each must stay low for at least the time given in the interface
specification, section 6, which also lists what each reset alone does.
``rst_n`` and ``presetn`` enter synchronizers and reach flops with a
synchronous reset (specification, section 4.3), so ``clk`` must run while
``rst_n`` is low and ``pclk`` while ``presetn`` is low. ``pclk`` may stop
between APB transfers, except while it answers the reload that follows
``rst_n`` (see the table). ``trst_n`` clears the
TAP without ``tck``. ``rst_n`` and ``presetn`` can be asserted and released
at any time relative to their clocks. The table gives what the SoC must
provide around each reset.

===========  ================================================================
Reset        Obligation of the SoC
===========  ================================================================
``rst_n``    The back end answers the flush of every channel that follows
             the reset. ``core_cmd_ready`` rises only after that flush and a
             reload of the namespace registers from the ``pclk`` side, so
             ``pclk`` must run and ``presetn`` must be released before the
             cores can send commands.
``presetn``  The namespace offsets and ``die_bits`` return to zero and reach
             the ``clk`` side as one update. The firmware writes them again
             before it lets the cores send commands that need them. Commands
             already started keep the values they sampled.
``trst_n``   The TAP alone is reset. MBIST results and the ``clk`` side are
             kept.
===========  ================================================================

4.3 Scan
--------

The block has the scan chains of the specification, section 9.1, on the
``scan_in`` and ``scan_out`` bits of the interface specification, section
2.1. A scan test runs as follows.

- ``scan_mode`` is held high for the whole test. It bypasses the reset
  synchronizers from the reset ports, holds the chip enable of every macro
  low and feeds each macro's read output from its capture register
  (specification, sections 4.3 and 5).
- Shift runs with ``scan_en`` high, on ``clk`` and ``pclk`` at the shift
  period of the specification, section 4.4. The ``pclk`` chain shifts on
  ``pclk`` and the others on ``clk``.
- Capture runs with ``scan_en`` low at the core clock (launch on capture, the
  ``capture`` mode of section 4.4 of the specification).

The TAP and the reset synchronizer flops are not on the chains. The netlist
simulation shifts with ``rst_n`` and ``presetn`` high and ``trst_n`` low.

The chain description gives, for each chain, its ports, its length, its
flops and lockup latches, its shift cycles, its clock and whether it
inverts, and lists its cells in order. It is traced from the delivered
netlist and replaces any earlier figure. On the final netlists of runs S19
and T29, each slice's chains hold 605, 603, 606 and 606 flops and a
lockup latch, the top's chains hold 4,063 flops each on ``clk`` and 610 on
``pclk``, and all 36 chains shift in the netlist simulation.

4.4 MBIST on the tester
-----------------------

MBIST needs ``clk`` at the core clock, ``scan_mode`` and ``scan_en`` low, and
``rst_n`` and ``trst_n`` released. A run from the TAP needs neither
``presetn`` nor the flush of the channels. The core inputs must stay quiet
so that every slice is idle (interface specification, section 9.3). A run
from the TAP takes the steps below.

1. Reset the TAP with ``trst_n`` or with ``jtag_tms`` high for five ``tck``
   cycles, then go to Run-Test/Idle.
2. Load MBIST_START, shift a 1 into it, pass through Update-DR and return to
   Run-Test/Idle.
3. Keep ``tck`` running in Run-Test/Idle for at least 500 cycles. At the
   core clock a run lasts about 470 ``tck`` cycles (interface specification,
   section 9.2), and the rest covers the lag of the status copy (section 8.4
   there).
4. Load MBIST_STATUS and shift out all its bits. If busy is still high,
   capture again.

The run passes when the bits read as section 9.4 of the interface
specification gives, and each fail bit that is set names its slice and macro.
From APB, the same run is started by writing 1 to ``CTRL[0]``. After the same
wait, a write to ``SNAP`` and a read of ``STATUS`` until bit 1 is low make
``BIST`` and ``FAIL0`` to ``FAIL2`` current. The netlist simulation of runs S19
and T29 started MBIST from both interfaces and read the results through the
TAP and APB.

5. Open Items
=============

The design is not signed off. The open items of the project's README list
what remains, and its table gives the latest measured figure of each target
with the run that made it. The items below bear on integration.

- The slice meets setup and hold in every mode and corner (runs S19 and
  S20). The present RTL's top (run T32), of which only part has been
  signed off, misses setup at the slow corner by 314.5 ps (by 170.0 ps in
  the return scheduler) and hold by 20.2 ps at the fast corner, at the
  slices' MBIST results. The top laid out from the RTL before the
  return scheduler's retiming missed setup at the slow corner by 318.8 ps
  and hold by up to 11.7 ps at the slice request ports (run T29-V).
- The top's detailed route has not converged (75,370 router violations
  after two passes on T32, 69,304 after three on T29), so its routing, DRC
  and LVS checks fail (run T29).
- The top has 7,542 pins over the slew limit at the slow corner (run T29-V).
  Static drop is within budget at both levels.
- The slice misses its area goal (28,036 um2 against 26,300 um2).
- The macro views are typical only, so every figure that includes a macro
  path is an estimate (specification, section 4.1).

.. ============================================================================
.. top_exceptions.rst  The top's timing exceptions by class
.. ============================================================================

=======================================
Run Record: Top Timing Exceptions
=======================================

1. How the Figures Were Made
============================

``flow/top/exceptions.tcl`` (``make top-exceptions``, one session a mode)
reads one mode's constraints on a top database and prints a row for every
exception command: its line, its class, the endpoints that it reaches and
its written reason, the comment above it or above its block. It traces the
endpoints on the netlist, because the timer of this build has no
``all_fanout``:

- ``-from`` ports: the timing endpoints in the ports' fanout, through every
  combinational cell, ending at a register's or a slice's input (clock pins
  excepted) and at an output port;
- ``-to`` ports: the ports themselves;
- ``-from`` and ``-to`` clocks: the endpoints captured by a ``-to`` clock
  (its registers, and the slices for ``clk``) in the fanout of the ``-from``
  clocks' registers and of the data inputs timed against them.

It stops with an error on an exception of another form, one that reaches no
endpoint, and one without a reason of three words or more. It was seen to
fail on a copy of the func constraints with the comment above the reset
bounds removed (exit 1, ``set_max_delay has no reason of three words or
more above it``).

The figures below come from T20's repaired global route
(``6_repaired.odb``, the request-ahead RTL, runs/README.rst), with the
constraints of this commit. The exceptions follow the netlist, not the
placement, so a later database of the same RTL changes them only where
repair adds a buffer in front of an endpoint, which does not change the
count. The sign-off's exceptions check counts in its own way: its early run
on the synthesized netlist of this RTL (the flow group of ``make ci``, clean
clone of deb8feb) gives 46 exceptions and 8,040 excepted endpoints over the
four modes, and the top's recorded figures (runs/signoff.csv, from the RTL
before the request ahead) 46 and 7,976, with every exception matching a path
and none without a reason or a blanket. This record does not reproduce
those figures; its counts are the traced ones below.

2. Exceptions by Class
======================

The four modes (func, shift, capture, bist) carry 38 exception commands: the
same ten in func, capture and bist, and eight in shift, which times the scan
ports and so has no test-port exception. Per mode, the commands reach 1,050
endpoints in func, capture and bist, and 978 in shift.

.. list-table::
   :header-rows: 1

   * - Class
     - Command (modes)
     - Endpoints
     - Where
     - Written reason
   * - Test port
     - ``set_false_path -setup -from scan_in[*]`` (func, capture, bist)
     - 36
     - the first cell of each chain: 32 slice ``scan_in`` pins, 2 in the
       translators, 1 in the APB unit, 1 in the crossbar
     - The tester drives ``scan_in`` and strobes ``scan_out`` only while
       shifting at 10 ns, never at the functional clock; setup is dropped
       and hold is kept.
   * - Test port
     - ``set_false_path -setup -to scan_out[*]`` (func, capture, bist)
     - 36
     - the 36 ``scan_out`` ports
     - as above
   * - Reset
     - ``set_max_delay`` one ``clk`` period ``-from rst_n`` (all)
     - 53
     - 43 reset-group flops, the 8 slices' ``rst_n`` pins, 2 in the ``clk``
       reset synchronizer
     - Each reset is asynchronous and enters a reset synchronizer (or the
       TAP's asynchronous clears); it is bounded by one period of its own
       domain instead of an input delay, and carries no hold check.
   * - Reset
     - ``set_max_delay`` one ``pclk`` period ``-from presetn`` (all)
     - 87
     - 85 in the APB unit, 2 in the ``pclk`` reset synchronizer
     - as above
   * - Reset
     - ``set_max_delay`` one ``tck`` period ``-from trst_n`` (all)
     - 206
     - the TAP
     - as above
   * - Reset
     - ``set_false_path -hold -from`` the three resets (all)
     - 346
     - the union of the three rows above
     - Hold at an asynchronous reset input has no launching edge to hold
       against.
   * - Clock crossing
     - ``set_max_delay`` one ``clk`` period ``-ignore_clock_latency`` from
       ``pclk`` and ``tck`` to ``clk`` (all)
     - 541
     - 539 ``clk`` registers in the APB unit (the namespace copies,
       controls and held data), 2 in the TAP (the MBIST start)
     - Namespace registers, controls and the MBIST start cross into ``clk``
       as held data behind a synchronized handshake; the data must settle
       within one ``clk`` period.
   * - Clock crossing
     - ``set_false_path -hold`` from ``pclk`` and ``tck`` to ``clk`` (all)
     - 541
     - as above
     - Held data behind a handshake has no hold requirement at the
       receiver.
   * - Clock crossing
     - ``set_max_delay`` one ``clk`` period ``-ignore_clock_latency`` from
       ``clk`` to ``pclk`` and ``tck`` (all)
     - 157
     - 91 ``tck`` registers in the TAP (the MBIST status copy), 66 ``pclk``
       registers in the APB unit
     - Status and MBIST results cross out of ``clk`` as held data after a
       synchronized done, under the same one-period bound.
   * - Clock crossing
     - ``set_false_path -hold`` from ``clk`` to ``pclk`` and ``tck`` (all)
     - 157
     - as above
     - Held data behind a handshake has no hold requirement at the
       receiver.

3. Against the Specification
============================

The specification times the functional paths of ``clk`` in one period, the
crossings (``pclk`` to ``clk``, ``tck`` to ``clk``, ``clk`` to ``pclk`` and
``tck``) within one ``clk`` period, and the scan ports at the tester's
10 ns shift. Read against that:

- No exception lies inside one clock: there is no multicycle path and no
  false path within ``clk``, ``pclk`` or ``tck``, so none hides a
  functional path of the specification.
- The crossings are bounded, not cut: their setup is held to the
  specification's one ``clk`` period, and only their hold is dropped,
  which the handshake makes unneeded. The endpoints are the receiving
  registers of the APB unit and the TAP, which are the crossing registers
  that the specification lists.
- The test-port exceptions drop only setup, only in the modes where the
  tester does not shift; shift mode times the same ports.
- The resets are bounded by one period of their domain; only their hold is
  dropped.

4. Not Done
===========

- The counts were made on T20's database, not on a routed top, since no
  top route has converged. They are to be made again on the final
  database (``make top-exceptions TOP_STAGE=final``).
- The sign-off's exception count (46) was not reconciled with the 38
  commands traced here.

5. The Sign-off's Endpoint Count
================================

The full sign-off run on T25c-F (Run Record: Top Sign-off, section 5)
reports 46 exceptions and 8,064 excepted endpoints. Its per-mode audit
files list each exception command that covers a path, with the number of
endpoints it covers. The table gives their sums.

=======  ========  =========
Mode     Commands  Endpoints
=======  ========  =========
func     10        1,908
shift    8         2,088
capture  10        2,160
bist     10        1,908
Total    38        8,064
=======  ========  =========

The endpoint figure is therefore the sum over modes and commands, and an
endpoint reached by two commands counts twice (each crossing has a maximum
delay and a false path for hold over the same 541 and 157 endpoints). In
func the audit's commands cover 1,908 endpoints where the commands of
section 3 sum to 2,160 (1,050 distinct). The difference, 252, lies wholly
in the resets: the audit gives 11, 3 and 220 endpoints for the ``rst_n``,
``presetn`` and hold rows, where the trace gives 53, 87 and 346. The test
port, ``trst_n`` and crossing rows agree. Why the sign-off counts fewer
reset endpoints, and what its figure of 46 exceptions counts beyond the 38
commands that its audit lists, was not found.

.. ============================================================================
.. design_review.rst  Review of the plan: cases, fixes and tests
.. ============================================================================

=================================
Cinclodes-FSE Design Review Table
=================================

1. Scope
========

The plan was reviewed against the requirements before design work, by
working concrete cases through it and recomputing its budgets. A second
review of the plan followed. Each row below gives the failing case, its
severity, the fix now in the specification, and the testbench run, model or
flow run that covers it. Run names are those of the testbench
(``+test=NAME``).

2. First Review
===============

The rows of the first review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - Every core streams windows aligned to channel 0: each slice gets half
       a beat a cycle and the period is about 1,550 cycles. With balanced
       demand a greedy matching serves only six of eight pairs.
     - serious
     - Maximum matching kept from cycle to cycle, augmenting paths, priority
       to the most beats owed. The sustained workload starts core ``s`` on
       channel ``s``, and the aligned figure is stated as a property of fixed
       striping.
     - Reference model (sustained, aligned, random); runs ``workload``,
       ``aligned`` and ``lockstep`` (six-of-eight demand must grant all eight)
   * - O2
     - The kit's 256x128 model ORs each write into the old word, so March C-
       fails on every window macro and a second fill returns the OR of two
       pages.
     - serious
     - The project's own models of both macros, named in both sign-off
       configurations and used by every simulation.
     - Wrapper test (write A, write B, read B); run ``workload`` refills
       every window at least twice; MBIST simulation on the final netlist
       with 72 passes
   * - O3
     - One ready bit per slice: window 1 completes first while window 0 still
       fills, and a read and a beat meet on one single-port macro.
     - moderate
     - One ready bit per window; a read of a window that is not ready returns
       zero and is counted.
     - Runs ``random`` (window 1 first) and ``release`` (read of a window
       not ready)
   * - O4
     - A back end that pushes pages as soon as they are ready sends four
       beats to one slice in one cycle, and three are lost.
     - moderate
     - The grant rules are obligations on the back end, written in the
       interface specification and the integration notes. A beat without a
       grant or with another slice's tag is dropped and counted.
     - Grant assertions in the testbench's back-end model; run ``backend``
       (late answer and wrong tag counted)
   * - O5
     - One translator and one arbiter: eight four-page commands in one cycle
       take 32 cycles, and slice 7's first request waits 13 cycles.
     - moderate
     - A translator per slice and a round-robin arbiter per channel.
     - Run ``lockstep`` (command-to-request latency of every slice)
   * - L1
     - ``rst_n`` alone with pages outstanding: the back end keeps old
       requests, a repeated command reuses the old tag, and old data completes
       a new slot.
     - serious
     - ``flash_flush`` after ``rst_n``, credits from zero, an epoch bit in the
       tag, ungranted beats dropped, a minimum reset length.
     - Run ``rst_core``; reset rule in every state of the protocol model
   * - L2
     - A toggle handshake for the namespace copy: ``rst_n`` alone after an
       even number of writes leaves the ``clk`` copy at reset values.
     - serious
     - Four-phase request and acknowledge with a full reload after either
       reset; ``core_cmd_ready`` low until the copy is loaded.
     - Runs ``rst_apb`` and ``resets``; four-state simulation
   * - L3
     - MBIST started in mid-traffic overwrites windows; case analysis on the
       select in every mode leaves its switch untimed.
     - serious
     - A slice accepts a start only when idle, else refuses it with an error
       bit; ready outputs low during a run; select free in ``func``.
     - Run ``mbist``; timing of the select's paths in ``func`` at SS and FF
   * - L4
     - A synchronous TAP reset never acts with ``tck`` stopped, so a start
       bit can power up high. APB writes just after ``presetn`` are lost.
     - serious
     - ``trst_n`` clears the TAP asynchronously, Test-Logic-Reset forces the
       start low, ``apb_pready`` low until the ``pclk`` domain leaves reset.
     - Four-state simulation with ``trst_n`` low and ``tck`` stopped; run
       ``resets``
   * - L5
     - Merged into O2.
     - moderate
     - As O2.
     - Run ``mbist_fault`` (one stuck bit in a window macro of one slice and
       in the scoreboard macro of another flags exactly those two macros);
       the same on the final netlist
   * - B1
     - A read mux in the logic column needs about 930 wires through the 12 um
       bus strip, which has about 420 usable tracks.
     - serious
     - The read chain runs through the pin channels, each column gating its
       word with its own registered select. The channels are 14.75 um wide,
       since about 340 nets run upright through each, and the logic column
       narrows to 25 um.
     - Run S5 (runs/slice_route.rst): global-route overflow 48, detailed
       route with no violation
   * - B2
     - Sign-off adds the full-rate macro figures to the Liberty power, so the
       macro power is about twice the plan's first basis.
     - serious
     - Macro clocks gated by chip enable, idle inputs held, drop budget 0.6%
       slice and 1.8% top, dense M8 and M9 mesh, bumps as pad footprints.
     - Sign-off power on the sustained workload; sign-off IR at both levels
   * - B3
     - 181 ``beat_`` and ``req_`` pins inside the 12 um strip crowd the top's
       repeaters.
     - moderate
     - Pins spread over about 60 um of the west edge, centred on the strip,
       in the top's bus order.
     - Layout check of pin sides; top global route beside each slice
   * - B4
     - 52% of a core sized from synthesized area rises to 56 to 58% after
       scan, hold buffers and repair.
     - moderate
     - Utilization held on the routed slice, outline sized from the placed
       scan netlist plus hold buffers, height at least 182 um.
     - Layout check on the placed slice; utilization of the routed slice

3. Second Review
================

The second review found four cases.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The scheduler grants pages without knowing whether they are ready. A
       channel paired with a slice whose page needs another 20,000 cycles
       idles while another slice's page waits.
     - serious
     - ``flash_rsp_avail`` reports ready beats for each channel and slice,
       and only available pairs are granted. The rule is an obligation on
       the back end.
     - Runs ``random`` (random ready times) and ``backend``
   * - R2
     - Keeping a pair until its page ends: with pages ending one cycle apart
       in slice order 7, 1, 2, 3, 4, 5, 6, 0, slice 0 and channel 5 idle for
       about 250 cycles.
     - serious
     - Pairs may change between any two beats, and augmenting paths restore
       a maximum matching after every change.
     - Reference model (the case above); scheduler unit test; run
       ``workload``
   * - R3
     - A namespace update in the middle of a four-page command fills one
       window from two flash regions.
     - moderate
     - Offsets and ``die_bits`` are sampled once for each command, at its
       first page.
     - Run ``rst_apb`` (update during a command)
   * - R4
     - ``core_win_ready`` is still high in the cycle after a release, so a
       core that waits for its next fill reads the old window.
     - moderate
     - ``core_rel_ready`` rises only once ``core_win_ready`` of the released
       window is low at the port.
     - Run ``release`` (assertion on every release)

4. Floorplan Change
===================

The top's first floorplan was changed after its global route. The row below
gives the case and the fix, in the form of the rows above.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - Each beat bit ORs the same bit of all eight channels. With a 30 um
       west band and the flash pins placed together at mid-height, the
       placer put the steering and beat registers beside each slice, so the
       whole 1,024-bit input bus ran past every slice, and the translators
       and APB unit settled in the middle channel. Global route overflow
       238,394 (run T4).
     - serious
     - West band widened to 100 um. Each flash channel has its own slot of
       the west edge, in bus order. The crossbar is fenced over the band's
       full height, the translators, channel arbiters and scheduler beside
       it, and the APB, TAP and MBIST units in the east band, for global
       placement.
     - Top global route (runs T6 and T7); the routed top

5. Request Link
===============

The translator's request handshake was changed after the top's placement
timing (RTL change after the freeze). The row below gives the case and the
fix.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F2
     - Each translator sat between two handshakes that cross the die in one
       cycle, the slice's request (``req_valid`` out to the translator and
       ``req_ready`` back) and the channel arbiters' offers in the west
       band. Placed beside the arbiters, the translator of slice 3 missed
       setup by 363.7 ps at SS (run T8), and placed beside the slices the
       offers missed by 657.0 ps (run T8a).
     - serious
     - The request crosses in a registered link with three credits, whose
       count and ready are registered at the slice's pins. The request path
       in the top takes four cycles, the most that the interface allows,
       and command to first request stays at six.
     - Unit test ``xlate`` (four cycles to the flash port, eight requests
       at one a cycle); bench runs ``lockstep`` and ``rst_core`` (first
       request six cycles after the command) and ``workload``
       (1039.2 cycles)

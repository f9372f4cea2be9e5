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

6. Request Ahead and Pipelined Crossings
========================================

The change to request ahead, with one register stage on every path between
the west band and a slice, was reviewed in two steps. Rows A1 to A5 were
found in the plan and fixed before the specification was changed. Rows P1 to
P5 were found in the changed specification, by working the sustained, aligned
and random workloads, the resets, MBIST and the back-end rules through it
cycle by cycle and recomputing its budgets. The last column names the tests
and model runs that cover each row.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - With one count of beats owed per channel and slice, a page of window 0
       requested ahead on channel 1 adds 256 beats to the pair that is
       finishing a page of window 1. The pair never owes fewer than 16 beats,
       never counts as ending, and is matched again late at every page end,
       which costs 2 to 6 cycles of the window period.
     - serious
     - Beats owed are counted per channel, slice and window. Eligibility, the
       end-of-page rule and the priority by beats owed read open windows only
       (specification, section 2.4, and interface specification, section
       5.2).
     - bench tests ``workload`` (period), ``ahead_ending`` and
       ``owed_window``; unit test ``sched``; reference model test of counts
       per window; protocol model run ``fse_protocol_a1`` (must fail)
   * - A2
     - A register at the top end of the ``core_`` ports puts a third register
       in the loop of ``core_cmd_valid`` and ``core_cmd_ready``. The core can
       transfer two commands after the queue fills, so one is lost, a release
       is seen twice, and window-ready and read data arrive a cycle late.
     - serious
     - The ``core_`` ports are wires from the top's pins to the slice's pins
       and keep only the slice's registers (specification, section 3.1, and
       interface specification, section 10).
     - bench test ``queue_stream`` and the latency checks of every run;
       unit test ``fse_slice_tb``
   * - A3
     - A window counted down by grants: the two grants that follow a fall of
       ``flash_rsp_avail`` are answered idle and owed again, but the grant
       count reaches zero and the window closes with beats still owed. The
       slice then waits for them until ``rst_n``.
     - serious
     - The count is loaded with 256 times the page count carried by the
       command's first page and falls on each beat of the window that enters
       the top's input register. Idle answers and dropped beats leave it
       unchanged, and the window closes at zero (interface specification,
       section 5.2).
     - bench tests ``idle_answers`` and ``idle_last``; unit test
       ``sched`` (last beat answered idle four times); protocol model run
       ``fse_protocol_a3`` (must fail)
   * - A4
     - The top checked only the slice field of a beat's tag. A beat of window
       1 that answers a grant of window 0 reaches the slice and is dropped
       there as stale, no drop is counted, and both windows wait for ever.
     - moderate
     - Grants name the window (``flash_rsp_grant_win``) and
       ``flash_rsp_avail`` reports each slice and window. A beat whose window
       bit differs from the grant is dropped, counted in ``CHAN_DROP`` and
       owed again, and the integration notes add the window to the answer
       rule.
     - bench test ``other_window``; unit test ``xbar``; protocol model
       runs ``fse_protocol_window`` and ``fse_protocol_a4`` (must fail)
   * - A5
     - A page requested ahead holds its back-end slot from its window's
       previous ready until its last beat, so a channel of the sustained
       workload holds eight pages at once, two for each of four slices. With
       fewer slots the requests wait for credits.
     - moderate
     - The integration notes ask for at least two request slots for each
       slice that a channel serves, eight a channel in the sustained workload,
       which is defined with eight. Fewer slots cost throughput and lose no
       beat.
     - bench run ``backend`` (eight slots, peak occupancy 8);
       reference model test of six slots; protocol model run
       ``fse_protocol_slots``
   * - P1
     - Several windows that become eligible in one cycle. In run ``lockstep``
       the first pages of all eight slices become available together, and in
       the rounds after the start all eight releases reach the top together
       (cycle 1037 of the loop table in section 3.2) with every channel free.
       The latency table asks for each first grant four cycles after the open
       (cycle 1041), but the specification does not say how many pairs the
       augmenting-path search adds in a cycle, and its wording ("starting
       from the unmatched slice with the most beats owed") reads as one. With
       one pair a cycle the first grants fall in cycles 1041 to 1048, seven
       slices break the four-cycle row, the loops are 21 to 28 cycles (four
       over the 24-cycle row), and the mean period of that round is 1,036.25
       cycles, over the 1,036-cycle bound. "Pair free" is not defined.
     - moderate
     - Specification, section 2.4: every free channel can take one slice in
       a cycle, so several pairs form in the same cycle, and a pair is free
       when neither its channel nor its slice is matched. Section 3.1: where
       several windows open together and want one channel, all but one
       wait, so the first-grant row and the 24-cycle loop bound hold for the
       sustained workload only.
     - bench test ``open_together``; unit test ``sched`` (eight
       windows opened together)
   * - P2
     - The slice registers ``core_cmd_valid`` at its pin and drives
       ``core_cmd_ready`` from a flop, so ready in cycle t+1 is set before
       the slice has seen a transfer made in cycle t. With one command queued
       and ready high, a core transfers in cycles t and t+1. The first fills
       the queue in cycle t+2, and the second reaches the input register with
       no place left. Read as "high whenever the queue is not full", the rule
       of the interface specification, section 4.1, either loses that
       command or needs a third place that the specification does not give.
       A slice that lowers ready a cycle early is correct, but the testbench
       has no rule against which to check it.
     - moderate
     - Interface specification, section 4.1: ``core_cmd_ready`` is high in
       cycle t+1 only if n + r is at most one, where n counts the commands
       held at the end of cycle t that have not started and r is one when
       ``core_cmd_ready`` was high in cycle t. The rule is "only if", so the
       testbench checks that no transfer is lost or taken twice and that
       ready is low while two commands are held behind a busy window.
     - bench test ``queue_stream``; unit test ``fse_slice_tb``
   * - P3
     - Section 3.2 says that in the sustained workload a perfect matching
       exists in every cycle. With a loop of 21 cycles a slice has no open
       window with beats owed for 10.5 cycles of every period (1,034.5 less
       1,024), from the last grant of one fill to the first grant of the
       next (about cycles 1030 to 1040 of the loop table). In those cycles
       at most seven pairs can be matched, so a bench assertion of eight
       grants in every steady-state cycle fails.
     - moderate
     - Section 3.2: a perfect matching exists in every cycle in which every
       slice has an open window with beats owed. Each slice has none for
       half the loop in every period, 10.5 cycles with the loop of 21.
     - bench run ``workload`` asserts no grant count; reference model
       loop table (specification, section 10)
   * - P4
     - Section 6.1 places the ``beat_`` and ``req_`` pins on the west edge
       and the ``core_``, ``bist_`` and ``scan_`` pins on the north edge, but
       the new ``win_release`` port belongs to neither group, so the pin-side
       check of the placed slice has no rule for it. On the north edge above
       the logic column, its segment from slice 3 to a channel stage in the
       first vertical channel is about 340 um across and 90 um down, against
       the 300 um of section 6.2. The ``sb_rd_`` and ``stat_`` ports have no
       side either.
     - moderate
     - Section 6.1: the ``win_release`` pins join the ``beat_`` and ``req_``
       pins on the west edge, and the ``sb_rd_`` and ``stat_`` pins sit on
       the north edge with the ``bist_`` pins.
     - layout check ``pin_sides`` on every slice placement (seen to fail
       without the rule)
   * - P5
     - Section 10 says that the reference model and the protocol model
       include request ahead, the window-open state and the release path.
       Neither does in this revision. The reference model has no window-open
       state and no counts per window, and the protocol model has a one-entry
       queue and grants whenever beats are owed, so it cannot reach the case
       of A3. The period of 1,034.5 cycles rests on the hand count of
       section 3.2, and the aligned bound of 1,550 cycles on figures taken
       before request ahead.
     - moderate
     - Extend both models before the RTL: request ahead with the four window
       states, the window-open state and count at the top, owed counts per
       window, the window bit of the grant, and the six-credit link. Section
       3.2 then gives the sustained, aligned and random periods that the
       reference model measures. Until then, section 10 says that the models
       cover the design as it was before request ahead.
     - ``make model``; reference model table (specification, section
       10)

7. Return Scheduler Rank and Wait Bound
=======================================

The return scheduler's rank of proposers, its takeover rule and the wait
bound of 1,024 cycles (specification, section 2.4, and interface
specification, section 5.2) were reviewed against the RTL by working cases
in the unit testbench. Eight late slices on one channel behind a pair that
never ends wait at most 898 cycles, light late slices whose pages end
without a near-end tail wait 754 to 898 cycles, and the latency rows of 2
and 5 cycles from ``flash_rsp_avail`` and of 4 cycles from the window open
hold through the scheduler's registers. The two rows below failed, and both
fixes are now in the RTL, the reference model and section 2.4.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Slice 1 holds channel 3 with pages of both windows, topped up as they
       drain. Slices 0 and 2 to 7 each owe 79 beats of window 0 and 15 of
       window 1 there, with both windows open. All eight become ready
       together, slice 1 takes the channel by rank, and the other seven turn
       late in cycle 515 and take it in turn order from slice 2. After its
       64 kept cycles each late pair owes fewer than 16 beats in each window,
       so it cannot be taken and runs to its end, 94 cycles in all. Slice 1
       is late again 512 cycles after it was displaced and, being heavy,
       ranks above slice 0. Slice 0 waits 1,144 cycles. The bound of section
       2.4 counts 64 cycles for each late pair, but a late pair holds its
       channel for the kept period plus a near-end tail of up to 30 beats
       (15 in each window) and two cycles of the hop, 96 cycles. Seven such
       pairs after 512 cycles give 1,184.
     - moderate
     - Keep a late slice's pair from other late slices for 32 cycles
       (``KEEP_CYCLES``) in the RTL, the reference model and section 2.4.
       A late pair then holds its channel for at most 32 + 30 + 2 = 64
       cycles, and the bound is 512 + 7 x 64 = 960 cycles plus the five
       cycles from ``flash_rsp_avail`` to a grant. No slice displaced after
       the start of a wait can be late again within it. Section 2.4 must
       name the near-end tail in the bound. With 32 the case waits 718
       cycles.
     - unit test ``sched`` (late tails, 718 cycles)
   * - R2
     - Slice 1 holds channel 4, and slices 2 and 3 each owe 100 beats of
       window 0 there. Both turn late in cycle 515, and slice 2 takes the
       channel. Slice 3's ready bit falls for two cycles inside the 64 kept
       cycles of slice 2's pair and rises again in cycle 537. Section 2.4
       says that a late slice stays late until its next grant, so slice 3
       should take the channel when the kept period ends. The RTL and the
       reference model clear the late state whenever the slice is not
       eligible, so slice 3 waits another 512 cycles and is granted in cycle
       1052. A back end whose ready bit falls briefly can in this way hold a
       slice beyond the bound.
     - minor
     - Clear the late state only on a grant to the slice (in the RTL, late
       is set by the count and held while the slice has no matched eligible
       pair), and reset the count in the reference model the same way. With
       that change slice 3 is granted in cycle 549.
     - unit test ``sched`` (late gap)

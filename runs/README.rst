.. ============================================================================
.. README.rst  Implementation runs of Cinclodes-FSE
.. ============================================================================

=======================
Cinclodes-FSE Run Table
=======================

1. Runs
=======

Each row is one run of a level's flow. Slack is at the slow corner (SS) in
``func`` unless stated, with ideal clocks before the clock tree. The SRAM
views are typical only, so every figure that includes a macro path is an
estimate. DRC was not run at this stage.

.. list-table::
   :header-rows: 1
   :widths: 10 8 18 10 10 10 10 8 16

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - S1
     - slice
     - detailed placement
     - +83.2
     - 0
     - +9.5
     - not run
     - not run
     - cells 1,874; core 28,036
   * - S1g
     - slice
     - global route
     - -636.0
     - -90.1
     - not read
     - 14,508
     - not run
     - as S1
   * - S2
     - slice
     - global placement (CI path), column repeaters
     - +61.8
     - 0
     - not read
     - not run
     - not run
     - core 28,036; utilization 48.3%
   * - S2g
     - slice
     - global route, M2 to M6 capacity
     - -1,021
     - not read
     - not read
     - 9,042
     - not run
     - as S2
   * - T1
     - top
     - global placement, not legalized
     - -1,409.5
     - -1,307.8
     - -1,207.8
     - not run
     - not run
     - core 280,154
   * - T2
     - top
     - detailed placement
     - -294 (own paths)
     - -62.0
     - -1,209
     - not run
     - not run
     - core 280,154; 59,479 cells
   * - T3
     - top
     - detailed placement, reset distribution and registered grant
     - -79.5 (own paths)
     - -1.84
     - not repaired
     - not run
     - not run
     - core 280,154; 42,504 logic cells

   * - S3
     - slice
     - global route with repair, no tree (experiments B to D; B also
       routed in detail)
     - +11.0 (D)
     - not read
     - not read
     - 4 (D)
     - 0 (B, routed)
     - core 27,674
   * - S4
     - slice
     - clock tree, then global route without repair
     - -291.8
     - -32.8
     - -246.5
     - 113
     - not run
     - cells and macros 13,405
   * - S5
     - slice
     - detailed route, fill and extraction (final.odb; ECO not applied)
     - -249.3
     - -17.1
     - -76.6
     - 48
     - 0 (router)
     - utilization 48.5%; wire 264,793 um
   * - T4
     - top
     - clock tree, then global route (5 passes)
     - -325.0 (tree, placement estimate)
     - -46.90
     - +9.1
     - 238,394
     - not run
     - 725.538 x 386.1 um
   * - T5
     - top
     - crossbar fenced in the west band, clock tree (not kept)
     - -694.7 (tree, both corners)
     - not read
     - +8.7
     - 296,495
     - not run
     - as T4

   * - S6
     - slice
     - tree with scan_mode free, strap pairs at the row ends, one ECO round
     - -260.4
     - -7.6
     - +9.9
     - 16
     - 0 (router)
     - as S5
   * - S7
     - slice
     - as S6, two ECO rounds
     - -159.8
     - -2.96
     - +7.8
     - 16
     - 0 (router, sign-off drc)
     - wire 264,739 um
   * - S8
     - slice
     - as S6, three ECO rounds (final.odb)
     - -117.1
     - -0.94
     - +9.7 (FF)
     - 16
     - 0 (router, sign-off drc)
     - wire 264,175 um
   * - T6
     - top
     - 100 um west band, flash pins in channel slots, crossbar fenced over
       the band; tree, global route (20 passes), detailed route (3 passes)
     - -476.5 (tree, placement estimate)
     - -36.6
     - +16.3
     - 3,535 (7,946 after 5 passes)
     - 106,894 after pass 0 (router)
     - 795.522 x 386.1 um
   * - T7
     - top
     - T6 with the translators and APB unit fenced (not kept)
     - -561.4 (tree)
     - -143.1
     - +5.7
     - 232,303 (20 passes)
     - not run
     - as T6
   * - T8a
     - top
     - each slice's translator and beat registers fixed in a box beside
       its pins during global placement (not kept)
     - -657.0 (placement, slices cut)
     - -236.1
     - not repaired
     - not run
     - not run
     - as T6
   * - T8
     - top
     - T6 on the slice abstract of S8, a req_enable flop per slice, a site
       of placement padding on each side; tree, global route, detailed
       route (2 passes), final database and GDS
     - -287.5 (tree, placement estimate)
     - -36.3
     - -22.8
     - 4,863 (20 passes)
     - 62,980 after pass 1 (router; 101,610 after pass 0)
     - as T6
   * - T9
     - top
     - T8 with the request link in the RTL, the west band's tree in
       quarters with early flash input trees, rows 0.81 um off the slices;
       tree, global route
     - -310.6 (tree, placement estimate)
     - -16.6
     - +7.1
     - 2,701 (20 passes)
     - not run
     - as T6
   * - T10
     - top
     - T9 with register stages for the slice broadcasts and the sum formed
       beside the link; global placement diverged (stopped), then placed
       with the penalty step capped (variants T10d to T10j, not kept)
     - -300.0 (placement, full constraints)
     - -35.4
     - not repaired
     - not run
     - not run
     - as T6
   * - T11
     - top
     - T10 with the translators and the namespace copy in the west
       region (inclusive), registers beside the slice pins they drive,
       all eight sb_rd_index copies; tree, global route
     - -178.2 (placement); -333.6 (tree)
     - -14.1; -52.8
     - +4.9 (8,004 hold buffers)
     - 70,146 (20 passes; -1,512.2 ps setup after the route)
     - not run
     - as T6
   * - T12
     - top
     - T11 with the flash input registers at their pins (not kept)
     - -1,071.4 (tree)
     - -87.7
     - -3.3 (10,691 hold buffers)
     - not run
     - not run
     - as T6
   * - T11b
     - top
     - T11's tree with hold repair on the kit's delay cells; global route
     - -271.5 (tree)
     - -63.2
     - -11.1 (2,921 hold cells)
     - not read (global route stopped in its pass 19 of 20 at the end of
       the session)
     - not run
     - as T6
   * - S13
     - slice
     - request-ahead RTL (e75d472), S12's flow; global route (not kept)
     - -399.7
     - -33.7
     - 41.5
     - 7,979
     - not run
     - die 28,036
   * - T13
     - top
     - T11 with the fence 24 um off the flash pins, ungrouped cells inside
       it joined to it, the tree's spines at the taps' midpoints and
       balanced to the slices' port registers, signal nets estimated as M6
       and M7; tree, global route
     - -22.7 (tree); -360.8 (global route)
     - -5.0; -64.8
     - -36.9 (2,587 hold cells)
     - 78 (20 passes)
     - not run
     - as T6
   * - T13b
     - top
     - T13's placement on the platform's wire estimate
     - -174.3 (placement)
     - -13.3
     - not repaired
     - not run
     - not run
     - as T6
   * - T14
     - top
     - T13's placement, the clock trunk in SLVT; tree, global route
     - -22.5 (tree); -857.3 (global route)
     - -0.8; -45.4
     - -27.2 (2,216 hold cells)
     - 66 (20 passes)
     - not run
     - as T6
   * - T15
     - top
     - T14's tree on T13b's placement, platform wire estimate; tree,
       global route
     - -279.8 (tree); -689.0 (global route)
     - -34.7; -67.8
     - +0.6 (2,014 hold cells)
     - 73 (20 passes)
     - not run
     - as T6
   * - T16
     - top
     - T14's tree, global route with resistance-aware layer assignment for
       the 10% most critical nets
     - -472.2 (global route)
     - -28.1
     - -27.2 (2,216 hold cells)
     - 63 (20 passes)
     - not run
     - as T6
   * - T17
     - top
     - request-ahead RTL with channel stages placed by query, slice views
       from the slice placed through global placement; placement
     - -62.1 (M6 and M7 estimate; -429.0 with the platform's)
     - -1.17 (-35.7)
     - not run
     - not run
     - not run
     - as T6
   * - S14a
     - slice
     - columns 1 and 0 register their own read words (7f68e39), read
       registers fixed in their channels (9a95670); global route (not kept)
     - -697.5
     - -4.8
     - not read
     - 2,027
     - not run
     - die 28,036
   * - S14b
     - slice
     - S14a with the merge as a kept wire (651f0fe); global route (not kept)
     - -726.0 (flow summary)
     - -39.9 (flow summary)
     - not read
     - 2,134
     - not run
     - die 28,036
   * - S14c
     - slice
     - the merge as a kept module (0665276); global route, detailed route
       stopped in its 58th pass at 30 to 44 shorts (not kept)
     - -400.1
     - -18.1
     - -61.6 (flow summary)
     - 182
     - not run
     - die 28,036
   * - S14e
     - slice
     - S14c with a 13 um strip (not committed); global route (not kept)
     - -641.3 (flow summary)
     - -51.9 (flow summary)
     - -530.0 (flow summary)
     - 4,356
     - not run
     - die 28,036
   * - S14g
     - slice
     - S14c with the read registers 9 to 20 um from the strip (b3954fd);
       global route
     - -464.9 (flow summary)
     - -15.0 (flow summary)
     - -356.0 (flow summary)
     - 97
     - not run
     - die 28,036
   * - S14h
     - slice
     - S14g with a clock buffer for each group of channel registers
       (a34fce4); global route, detailed route with no violation, ECO's
       first round not converged (162 violations after seven passes)
     - -345.0 (flow summary)
     - -12.2 (flow summary)
     - -76.6 (flow summary)
     - 83
     - not run
     - die 28,036
   * - S14i
     - slice
     - S14h's detailed route, ECO with hold repaired in the case values
       of func and capture (7e62645, reverted); stopped in its first round
     - -312.8 (before ECO); +10.9 after setup repair, -128.4 after hold
       repair
     - -7.1
     - -45.6 (scan_mode free)
     - not run
     - not run
     - die 28,036
   * - S14j
     - slice
     - S14h with 50 ps more hold uncertainty at the bypass flops and the
       scoreboard macro in the tree's repair (19e8ce9, reverted); global
       route, detailed route with no violation, stopped in its first ECO
     - -290.2 (flow summary); -643.7 (routed, before ECO)
     - -19.8; -32.3
     - -141.2; -134.0
     - 99
     - not run
     - die 28,036
   * - S14k
     - slice
     - S14h's detailed route, three ECO rounds with an incremental global
       route (f3235cb), each round's detailed route from no wires (0
       violations after 17, 9 and 8 passes); sign-off run, SIGNOFF FAIL
       (record), open slack, clocks, electrical, goals
     - -228.2 (sign-off, func SS, 23 endpoints)
     - -1.09
     - -33.7 (sign-off, func SS, 1 endpoint)
     - not read
     - 0 (router); sign-off drc PASS
     - die 28,036
   * - S14m
     - slice
     - chain heads off the channel registers (b6a7534), from global
       placement with S14k's ECO; global route, detailed route with no
       violation, first ECO round's route stopped (5,607 violations after
       three passes)
     - -503.2 (flow summary); -314.3 (routed, before ECO)
     - -13.9; -13.0
     - -223.6; -199.1
     - 122
     - not run
     - die 28,036
   * - S14n
     - slice
     - S14k's second round, third round keeping the unchanged nets' wires
       with a 20% slew margin (ffe4b0e, cf176a0, both reverted); sign-off
       slack, clocks, electrical
     - -331.9 (sign-off, func SS, 26 endpoints)
     - -2.11
     - met (sign-off)
     - not read
     - 0 (router)
     - die 28,036
   * - S14p
     - slice
     - chain heads outside the read unit and the memory wrappers
       (d63c58d), from global placement with S14k's ECO; global route,
       detailed route with no violation, first ECO round's route stopped
       (2,856 violations after six passes)
     - -507.4 (flow summary); -436.1 (routed, before ECO)
     - -14.2; -13.4
     - -292.0; -251.3
     - 74
     - not run
     - die 28,036
   * - S14q
     - slice
     - S14p's placement, a clock buffer beside the scoreboard macro's gate
       (8325312); global route, detailed route with no violation, first
       ECO round stopped
     - -417.6 (flow summary); -346.7 (routed, before ECO)
     - -6.9; -7.8
     - -177.7; -141.9
     - 79
     - not run
     - die 28,036
   * - S14r
     - slice
     - chain heads outside the read unit (d63c58d), the scoreboard gate on
       the register tree (b664a52), from the tree with S14k's ECO; three
       rounds, each route to 0 violations (21, 9, 16 passes); sign-off of
       slack, clocks and electrical, then a full sign-off run
       (``--record``): SIGNOFF OPEN, 24 checks pass
     - -90.3 (sign-off, func SS, 11 endpoints)
     - -0.30
     - met (sign-off, every mode)
     - 106
     - 0 (router)
     - die 28,036
   * - T18
     - top
     - request-ahead RTL with own reset groups per channel stage and port
       registers (5be54f7), slice views from S13's global placement with
       the slice latency given as 352.8 ps; placement, tree, global route
     - -51.7 (placement); -417.1 (global route)
     - -0.36; -167.8
     - -196.8 (from the views, see the record)
     - 129
     - not run
     - as T6
   * - T19
     - top
     - T18's netlist, per-slice copies with the channel stages (74a965e),
       views and port-register latency of S14g's detailed route;
       placement, tree, global route
     - -51.7 (placement); -66.7 (tree); -443.1 (global route)
     - -0.36; -82.0 (global route)
     - -80.2 (global route)
     - 112
     - not run
     - as T6
   * - T20
     - top
     - T19's global route, setup and hold repair on the global-route
       parasitics with an incremental route (f53bf54); detailed route
       stopped in pass 2 (132,840 and 78,548 violations after passes 0
       and 1); pass 0 again with the router's report (west band)
     - -239.1 (after repair)
     - -21.4
     - -16.5
     - 112 (T19)
     - 78,548 (router, pass 1)
     - as T6
   * - S14s
     - slice
     - placed tree for the MBIST select, a BUFx6f in the ECO at each
       driver of an extracted slew miss, from placement; the first ECO
       round's route stalled at 5 violations in pass 49 (6 and 8 threads
       alike), stopped
     - -496.8 (global route); -520.1 (routed, before ECO)
     - -14.5; -26.0
     - -54.9; -61.9
     - 79
     - 5 (router, stalled)
     - die 28,036
   * - S14t
     - slice
     - S14s with six bypass clock gates moved to the macro tree's first
       level, from the tree (not kept); stopped in the first ECO round
     - -269.4 (global route); -190.8 (routed, before ECO)
     - -16.9; -10.3
     - -334.5; -373.3
     - 85
     - not run
     - die 28,036
   * - S14u
     - slice
     - S14s with a BUFx6f at each weak driver of a net across a macro
       column, put in after global placement (``SLICE_COLUMN_DRIVERS=1``);
       three ECO rounds, the last route left 3 violations at
       ``u_mem_w1_p0``'s west edge; sign-off of slack, clocks and
       electrical only
     - -515.6 (global route); -158.3 (sign-off, func SS, 14 endpoints)
     - -24.4; -1.20
     - -35.0; met (sign-off)
     - 22
     - 3 (router)
     - die 28,036
   * - S14v
     - slice
     - S14u with a column repeater for each macro row
       (``SLICE_ROW_REPEATERS=1``), 8 threads; three ECO rounds, every
       route clean; full sign-off run (not recorded)
     - -132.0 (global route); +5.1 (sign-off, every mode)
     - -39.4; met
     - -11.4; +9.0 (sign-off)
     - 0
     - 0 (router), sign-off DRC pass
     - die 28,036
   * - S14w
     - slice
     - S14v's placement, each bypass gate an ICGx5 over one leaf buffer
       per 32 flops (``SLICE_BYPASS_TREE=1``), from the tree; three ECO
       rounds, every route clean; sign-off of slack, clocks and electrical
     - -152.3 (global route); +6.8 (sign-off)
     - -9.0; met
     - -11.9; +9.3 (sign-off)
     - 1
     - 0 (router)
     - die 28,036
   * - S14x
     - slice
     - S14w with a clock buffer beside each bypass gate whose leaf stands
       beyond a macro column (``SLICE_BYPASS_TREE=2``) and a repeater
       halfway along each routed detour in the ECO
       (``SLICE_ROUTE_REPEATERS=1``); full sign-off run (not recorded)
     - -90.2 (global route); +1.5 (sign-off)
     - -14.1; met
     - -23.0; +9.0 (sign-off)
     - 1
     - 0 (router), sign-off DRC pass
     - die 28,036
   * - S14y
     - slice
     - S14x with the scoreboard's bypass flops on two leaves, one each
       side of its macro; the third ECO round run again after the
       resizer's RSZ-0074 (setup repaired without buffering); sign-off of
       slack, clocks and electrical
     - -159.6 (global route); +16.6 (sign-off)
     - -47.4; met
     - -18.0; +9.7 (sign-off)
     - 2
     - 0 (router)
     - die 28,036
   * - S14z
     - slice
     - S14y with a fourth ECO round on its routed database (the flow's
       default from this run); full sign-off run, recorded: SIGNOFF OPEN
       on electrical (3 slew pins at SS, worst 331 ps) and goals
     - +23.9 (sign-off)
     - met
     - +8.4 (sign-off)
     - 2
     - 0 (router)
     - die 28,036
   * - S15a
     - slice
     - S14z's flow with a trunk repeater in channel 1 for the row
       repeaters of columns 2 and 3 (``SLICE_TRUNK_REPEATERS=1``), from
       placement; four ECO rounds, every route clean; sign-off of slack,
       clocks and electrical: slack and electrical pass, one clock pin
       over 60 ps at TT (65.8 ps)
     - -160.2 (global route); +8.7 (sign-off)
     - -42.1; met
     - -26.3; +8.9 (sign-off)
     - 8
     - 0 (router)
     - die 28,036
   * - T21
     - top
     - T20's tree; global route with 50% of M2 and 35% of M3 taken (not
       kept), repair on the global route, detailed route (pass 0)
     - -1,143.0 (global route); -586.2 (after repair)
     - -308.4; -64.9
     - -160.3; -56.0
     - 1,455
     - 111,997 (router, pass 0)
     - as T6
   * - T22a
     - top
     - T20's floorplan, global placement at a target density of 0.40,
       T21's layer capacity; placement, tree, global route (stopped)
     - -171.7 (placement); -146.5 (tree); -993.1 (global route)
     - -14.8; -21.9; -1,036.3
     - 6.7 (tree); -359.2
     - 49,925
     - not run
     - as T6
   * - T22b
     - top
     - as T22a with three sites of padding a side and the density at
       0.65; placement, tree, global route (stopped)
     - -98.4 (placement); -91.3 (tree); -1,060.5 (global route)
     - -4.3; -19.3; -313.2
     - 3.8 (tree); -140.7
     - 10,446
     - not run
     - as T6
   * - T23
     - top
     - T22b's placement and tree with T20's layer capacity; global route,
       repair on the global route, detailed route (pass 0)
     - -676.2 (global route)
     - -302.0
     - -181.6
     - 3,369
     - 117,579 (router, pass 0)
     - as T6
   * - T23c
     - top
     - T23's repaired global route, detailed route to pass 2
       (``TOP_DROUTE_END_ITER=2``), for where the violations stand
     - not read
     - not read
     - not read
     - 3,369
     - 117,579, 63,771, 62,203 (router, passes 0 to 2)
     - as T6
   * - S15b
     - slice
     - S15a's placement with register-tree leaves split at macros
       (``SLICE_LEAF_SPLIT=1``); four ECO rounds; sign-off of slack, clocks
       and electrical: a level-1 clock net routed round macro column 0
       (533 ps of slew at a bypass gate)
     - met (sign-off)
     - met
     - -165.7 (sign-off)
     - not read
     - 0 (router)
     - die 28,036
   * - S15c
     - slice
     - S15b and a fifth ECO round with clock nets on the route repeaters
     - +20.8 (sign-off)
     - met
     - -59.3 (sign-off)
     - not read
     - 0 (router)
     - die 28,036
   * - S15d
     - slice
     - S15c and a sixth ECO round
     - -5.9 (sign-off)
     - -0.006
     - +5.6 (sign-off)
     - not read
     - 0 (router)
     - die 28,036
   * - S16a
     - slice
     - S14z's routed database and the final ECO (``eco_final.tcl``):
       repeaters on seven near-limit slew nets, 14 nets routed in place;
       full sign-off
     - +24.0 (sign-off)
     - met
     - +8.1 (sign-off)
     - not read
     - 0 (router)
     - die 28,036
   * - S17
     - slice
     - ``make slice-final`` from S16a's detailed placement: tree, route,
       four ECO rounds, final ECO, finish; final DEF and netlist identical
       to S16a's; partial sign-off (slack, clocks, electrical)
     - +24.0 (sign-off)
     - met
     - +8.1 (sign-off)
     - not read
     - 0 (router)
     - die 28,036
   * - S18
     - slice
     - ``make slice-gds`` in an empty build folder with the MBIST select's
       case analysis corrected in shift, capture and bist; full sign-off
       (``runs/slice_closure.rst`` section 16)
     - +24.0 (sign-off)
     - met
     - +8.1 (sign-off)
     - not read
     - 0 (router)
     - die 28,036
   * - S19
     - slice
     - ``make slice-gds`` (8 threads) in an empty build folder on ff825fa;
       sign-off (``--record``) on 439271a: SIGNOFF OPEN on the area goal
       alone, 26 checks pass, every recorded figure equal to S18's
     - +24.0 (sign-off)
     - met
     - +8.1 (sign-off)
     - not read
     - 0 (router)
     - die 28,036
   * - S20
     - slice
     - ``make slice-gds`` and ``make slice-views`` (8 threads) in an empty
       build folder on a new machine, at 37b7c5b; sign-off (``--record``)
       on 5e7a0e0: SIGNOFF OPEN on the area goal alone, 27 checks pass,
       every recorded figure equal to S19's but the bench's aligned,
       random and lockstep window periods
     - +24.0 (sign-off)
     - met
     - +8.1 (sign-off)
     - not read
     - 0 (router)
     - die 28,036
   * - T24
     - top
     - T20's floorplan; APB pclk registers in an east-band region and the
       middle channel's mouth blocked for global placement; tree, global
       route and its repair (not kept)
     - -472.8
     - -473.1
     - -203.0
     - 753
     - not run
     - as T6
   * - T20b
     - top
     - T20's global route; clock taps balanced again on the global routes
       (``TOP_GR_CLOCK_BALANCE=1``), then the repair stage (not kept)
     - -337.9
     - -17.0
     - +0.04
     - 112
     - not run
     - as T6
   * - T25
     - top
     - T20's floorplan; the middle channel's mouth blocked for global
       placement alone; tree, global route, repair, first pass of the
       detailed route
     - -260.8
     - -9.7
     - -4.1
     - 83
     - 122,206 (pass 0)
     - as T6
   * - T25c
     - top
     - T25's repaired global route, detailed route to pass 2 (stopped)
     - -260.8
     - -9.7
     - -4.1
     - 83
     - 67,499 (pass 2)
     - as T6
   * - T25d
     - top
     - T25's repaired global route, detailed route with no pass limit (12
       threads), stopped in pass 4 (not written)
     - -260.8
     - -9.7
     - -4.1
     - 83
     - 50,706 (pass 3)
     - as T6
   * - T25c-F
     - top
     - T25c's route (pass 2) finished without ECO: extraction, netlist,
       GDS, views; full sign-off
     - -181.3 (sign-off)
     - -38.9 (sign-off)
     - -20.9 (sign-off, FF)
     - 83
     - 67,499 (pass 2)
     - die 307,151
   * - T27
     - top
     - ``make top-gds`` in an empty build folder (RTL of T25c-F, slice
       views of S18), three detailed-route passes; the ECO stage crashed
       in its setup repair (``runs/top_droute.rst`` section 13)
     - -153.5 (before the ECO)
     - -37.2
     - -13.3
     - 94
     - 70,895 (pass 2)
     - die 307,151
   * - T28
     - top
     - ``make top-gds`` in an empty build folder on the repaired RTL
       (766f15b, slice views of S18), three detailed-route passes; the
       route ECO's detailed route grew to 5.81 million violations and was
       stopped (``runs/top_droute.rst`` section 14)
     - -298.4 (before the ECO)
     - -156.4
     - -35.5
     - 12
     - 66,076 (pass 2)
     - die 307,151
   * - T29
     - top
     - ``make top-droute`` in an empty build folder on 439271a (slice views
       of S19), three detailed-route passes; the flavour-swap ECO stopped
       with a segmentation fault in its setup repair; route finished
       without an ECO, full sign-off: SIGNOFF FAIL on the stale macros row
       alone, open on routing, DRC, LVS, slack, clocks, electrical and
       levels; 61,571 router violations in the routing check
       (``runs/top_droute.rst`` section 15, ``runs/signoff_top.rst``
       sections 6 and 7)
     - -318.5 (sign-off)
     - -147.2
     - -11.7 (sign-off, FF)
     - 18
     - 69,304 (pass 2)
     - die 307,151
   * - T29-V
     - top
     - T29's route with the flavour-swap ECO in two sessions (3,333
       swaps, no wire changed; 0af37ab), final stage and GDS; full
       sign-off: SIGNOFF OPEN on routing, DRC, LVS, slack, clocks,
       electrical and levels (``runs/top_droute.rst`` section 16,
       ``runs/signoff_top.rst`` section 8)
     - -318.8 (sign-off)
     - -80.0
     - -11.7 (sign-off, FF)
     - 18
     - 69,304 (pass 2)
     - die 307,151
   * - T30
     - top
     - the stages of ``make top-gds`` from synthesis on e1dc2e2 (return
       scheduler retimed), 12 threads; stopped in the repair on the global
       route, after ``flash_rsp_avail`` was found folded into the
       scheduler's flags (``runs/top_droute.rst`` section 17)
     - -54.4 (tree)
     - -4.07
     - -28.0 (tree)
     - 15
     - not run
     - die 307,151
   * - T31
     - top
     - as T30 on 9011828 (``flash_rsp_avail`` registered at the input
       again); recorded through its global route, before that route's
       repair (``runs/top_droute.rst`` section 17)
     - -465.4 (global route)
     - -70.0
     - -65.8 (global route)
     - 21
     - not run
     - die 307,151
   * - T32
     - top
     - ``make top-gds`` on 5e7a0e0 (eligibility and pair flags
       registered, 6611492): two detailed-route passes (130,065 and 75,370
       violations), no ECO, final stage and GDS; the scheduler misses by
       170.0 ps at SS and 3.5 ps of hold at FF on the final database
       (``runs/top_droute.rst`` section 18)
     - -275.3 (after the repair on the global route)
     - -60.0
     - -8.1 (global route)
     - 102
     - not run
     - die 307,151
   * - T26
     - top
     - T25 with the crossbar fence narrowed to x = 30.6 to 54.9 um; tree,
       global route, repair, first pass of the detailed route
     - -377.5
     - -6.8
     - -9.7
     - 25
     - 159,251 (pass 0)
     - as T6
   * - S9a
     - slice
     - goal outline (147.744 x 177.39 um), 8.256 um strip, 14.5 um
       channels, strip supply pair; global route (not kept)
     - -384.4
     - -48.3
     - -12.5
     - 6,678
     - not run
     - die 26,208
   * - S9b
     - slice
     - S9a with the scan_mode tree and no balancing delay buffers; global
       route (not kept)
     - -310.3
     - -22.6
     - -25.7
     - 6,052
     - not run
     - as S9a
   * - S9c
     - slice
     - S9b with the read chain held beside the strip and a strip
       adjustment of 0.05; global route (not kept)
     - -1,184.8
     - -91.0
     - -31.1
     - 8,772
     - not run
     - as S9a
   * - S9d
     - slice
     - goal outline with turned window macros and four horizontal
       channels; power grid failed (not kept)
     - not run
     - not run
     - not run
     - not run
     - not run
     - as S9a
   * - S10
     - slice
     - strip sized from S8's demand (10.704 um), 14.75 um channels;
       global route (not kept)
     - -366.9
     - -51.1
     - -23.5
     - 3,552
     - not run
     - die 26,956
   * - S11a
     - slice
     - S8 outline, read chain held beside the strip; global route (not
       kept)
     - -818.8
     - -191.9
     - -186.7
     - 4,072
     - not run
     - die 28,036
   * - S11b
     - slice
     - S8 outline, scan_mode tree, no balancing delay buffers; global
       route (not kept)
     - -216.2
     - -12.8
     - -58.7
     - 22
     - not run
     - as S11a
   * - S11c
     - slice
     - S11b with macro gates two to a leaf; global route (not kept)
     - -336.1
     - -76.1
     - -21.9
     - 23
     - not run
     - as S11a
   * - S11d
     - slice
     - S11c's tree, global route by CUGR (not kept)
     - -663.7
     - -37.0
     - -167.6
     - 21,792 (wire)
     - not run
     - as S11a
   * - S11e
     - slice
     - S11b's placement with repeaters on the scan_mode tree's long
       branches (global placement)
     - not read
     - not read
     - not read
     - not run
     - not run
     - as S11a
   * - S11f
     - slice
     - S11c with the channel registers off the register tree; global
       route
     - -237.3
     - -8.7
     - -9.3
     - 23
     - not run
     - as S11a
   * - S11g
     - slice
     - S11f with three buffers at the register tree's root (tree only)
     - not read
     - not read
     - not read
     - not run
     - not run
     - as S11a
   * - S12
     - slice
     - S8 outline, scan_mode tree, register tree in the logic column
       without balancing delay buffers; detailed route (final.odb, ECO
       stopped in its first route)
     - -175.2
     - -5.20 (sign-off)
     - -31.8 (shift FF)
     - 19
     - 0 (router, sign-off drc)
     - die 28,036

2. Records
==========

The runs that decided something have a record each.

============================  ================================================
Record                        Subject
============================  ================================================
``top_synth_area.rst``        top synthesis over its cell limit, and the fix
``bench_aligned.rst``         aligned workload against the planned figure
``slice_groute.rst``          slice global-route congestion (S1g, S2g)
``top_place.rst``             top placement flooded with repeaters, then the
                              RTL fixes of its long paths (T1 to T3)
``slice_route.rst``           slice pin channels, read chain and routing
                              (S3, S4)
``top_route.rst``             top clock trunk, band trees and the crossbar's
                              global-route overflow (T4)
``top_xbar_region.rst``       the crossbar fenced in the west band (T5),
                              which made the overflow worse
``signoff_slice.rst``         first full sign-off run of the routed slice
                              (S5)
``slice_eco.rst``             slice tree, power grid and ECO rounds (S6 to
                              S8)
``top_floorplan.rst``         the top's wider west band, flash pin slots and
                              crossbar fence (T6), unit fences (T7), port
                              boxes (T8a), placement padding (T8), request
                              link and tree by quarters (T9), broadcast
                              registers and translators in the west band
                              (T10 to T12), the band clear of the pins, the
                              tree to the port registers and the long nets'
                              layers (T13 to T16), the channel stages on
                              the request-ahead RTL (T17), own reset
                              groups, tree and global route (T18), views
                              of the routed request-ahead slice (T19)
``top_droute.rst``            the top's detailed route (T6, T8, T20 to
                              T26), the channel mouth, the clock taps on
                              global routes (T20b), the crossbar fence's
                              width (T26), the route past pass 2 (T25d)
                              and the finished route of T25c (T25c-F)
``signoff_top.rst``           full sign-off runs of the top (T6, T8)
``top_exceptions.rst``        the top's timing exceptions by class, with
                              their endpoints and reasons (on T20)
``slice_closure.rst``         slice outline against the area goal, read
                              chain, scan_mode tree and clock tree (S9 to
                              S12), the request-ahead slice at global
                              route (S13), the read chain in its channels
                              (S14a to S14u), row repeaters, bypass clock
                              trees and repeaters on routed detours (S14v
                              to S15a), the final ECO (S15b to S16a) and
                              the make flow's rerun (S17)
============================  ================================================

``slice_place.png`` and ``top_place.png`` show the placed slice (S2) and the
placed top (T2), ``slice_route.png`` the routed slice (S5),
``top_cts_congestion.png`` the top's global-route congestion (T4),
``top_route.png`` the top of T8 after two passes of detailed routing,
``top_t25c_route.png`` the top of T25c-F (detailed route stopped after pass 2),
``top_t29_route.png`` the finished top of T29 (``make top-image
TOP_STAGE=final``, scaled to 1,400 pixels),
``top_tree.png`` the top of T11b after its tree, ``top_band.png`` the top of
T14 after its tree, ``top_stage.png`` the top of T17 after placement,
``slice_goal_outline.png`` the placed slice of S9a at the goal outline,
``slice_s12_route.png`` the routed slice of S12, ``slice_s14g_route.png``
the detailed route of S14g before its ECO, ``slice_s14k_route.png`` the
final database of S14k after its three ECO rounds, and
``slice_s14z_route.png`` the final database of S14z after its four (all
three written by ``flow/slice/picture.py`` from the route's DEF).

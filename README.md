# Cinclodes-FSE

Cinclodes-FSE is the flash-to-compute staging engine of a computational-storage
SSD controller, built in ASAP7 at 1.125 GHz. Each of eight compute cores owns a
slice (`fse_slice`, a hardened partition with eight 256x128 window macros and a
64x28 scoreboard macro) and reads four-page windows from it, while the top
(`fse_top`) translates every page to one of eight flash channels, sends
credit-based requests, and schedules the returning beats onto a crossbar so that
each slice takes one beat a cycle. Control is APB3 on its own clock, and test
access is an IEEE 1149.1 TAP with MBIST of all 72 macros.

![Routed request-ahead slice (run S16a): logic column on the west, two rows of four window macros, bus strip between them](runs/slice_s16a_route.png)

![Top of run T25c-F on the request-ahead RTL, detailed route stopped after three passes: west band, two rows of four slices, east test band and keep-out](runs/top_t25c_route.png)

The design is **not signed off**. The latest RTL changes (section RTL freeze) repair the return scheduler, which starved slices that share a channel (each channel now ranks its proposers and no eligible slice waits more than 1,024 cycles for a grant), and the snapshot, scoreboard-read and TAP status crossings, which could complete with stale data across `rst_n`; the MBIST select's case analysis in shift, capture and bist now holds the configuration of the specification, and the hand-off carries resolved constraints of every mode. The slice, whose RTL did not change, was rebuilt by make and signed off again (S18, and S19 with equal figures, `runs/slice_closure.rst` section 16): SIGNOFF OPEN on the area goal alone, every mode met. The top was laid out on the repaired RTL by make twice (T28 and T29, `runs/top_droute.rst` sections 14 and 15): three detailed-route passes leave 66,076 and 69,304 violations, setup before the ECO reads -298.4 and -318.5 ps at SS, and the return scheduler's window-open fan-out is the worst timing class; neither ECO finished (the route ECO's detailed route grew to 5.81 million violations on T28, the flavour-swap ECO stopped with a segmentation fault inside OpenROAD on T29), so T29's route was finished without one (`TOP_ECO=none`). A partial sign-off run on it (crossings, slack, clocks, electrical; `runs/signoff_top.rst` section 6) passes crossings on the changed APB and TAP units and reads setup -318.5 ps at SS (2,120 endpoints), hold -11.7 ps at FF and 7,912 slew pins at SS; the top's full sign-off figures below are T25c-F's, on the RTL before the repairs. The RTL requests a window's pages ahead of its release and registers every path between the west band and a slice once, in a vertical channel, so the request round trip has left the window loop (section RTL freeze; the change is in `doc/spec.rst`, `doc/interface.rst` and `doc/integration.rst`, and its review in `doc/design_review.rst`, section 6). The bench's sustained window period is 1034.6 cycles against 1,040. Since the freeze, the slice's read chain registers each column's word in its own pin channel and merges the pair word with column 1's in channel 1, so one read word crosses each macro column, and each slice's channel stage and port registers have reset groups of their own (section RTL freeze). The request-ahead slice has been routed, repaired in three ECO rounds and run through sign-off (run S14k, `runs/slice_closure.rst` section 10): SIGNOFF OPEN, with 24 checks passing, DRC and LVS among them; setup -228.2 ps at SS on one column hop, hold -33.7 ps at one scan input, 307 slew pins, port skew and the area goal stay open. With each scan chain's head kept off the channel registers and the scoreboard macro's gate on the register tree (run S14r), the slice was SIGNOFF OPEN on setup (-90.3 ps), 288 slew pins, capture's port skew (55.4 ps) and the area goal. With a column repeater for each macro row, strong drivers on the nets across a macro column, bypass clock trees whose gates take their own buffers, repeaters halfway along routed detours and a fourth ECO round (run S14z, full sign-off run, `--record`, `runs/slice_closure.rst` section 12), slack passes in every mode and corner (setup +23.9 ps, hold +8.4 ps) and so do the clocks; 3 slew pins at SS (worst 331 ps against 320 ps, on one write-data trunk) and the area goal remained. A final ECO on S14z's routed database that puts repeaters on the seven nets within 10 ps of the slew limit and routes only the nets it changes (run S16a, `flow/slice/eco_final.tcl`, full sign-off run, `--record`, `runs/slice_closure.rst` section 13) leaves the slice SIGNOFF OPEN on the area goal alone: 27 checks pass, setup +24.0 ps, hold +8.1 ps, no slew pin over. `make slice-final` from S16a's placement, with that stage in the flow, gives a final DEF and netlist byte for byte equal to S16a's (run S17, `runs/slice_closure.rst` section 15). The top on this RTL reads -443.1 ps after its global route with the views of the routed request-ahead slice (T19) and -239.1 ps after the new repair on the global route (T20); its detailed route did not converge (78,548 violations after two passes, `runs/top_droute.rst` section 6). With the middle channel's mouth kept free of cells (T25, now the default), global-route overflow is 83, TNS after the repair -9.7 ns (worst -260.8 ps), and the first detailed-route pass leaves 122,206 violations, 92% of the router's report now in the west band (`runs/top_droute.rst` section 10). Past its third pass the top's router does not converge: 50,706 violations after pass 3 and 49,207 halfway through pass 4 (T25d, against the slice's fall from 533 to 27 at pass 3), so the band's crowding is the cause and more passes do not remove it (`runs/top_droute.rst` section 12). T25c's route (three passes, 67,499 violations), finished without an ECO (T25c-F), is the top's best routed database on this RTL and was run through the full sign-off (`runs/signoff_top.rst` section 5): SIGNOFF OPEN, 21 checks pass (static drop 1.56%, power 441.5 mW among them), setup -181.3 ps and hold -20.9 ps, 7,267 slew pins at SS, and routing, DRC and LVS fail on the router's violations. The older routed layouts are the slice of run S8 (setup -117.1 ps at SS, on the freeze's RTL) and the dirty top of run T8. The table gives the
measured figures, each with the run that made it (run names as in
`runs/README.rst`; bench figures from `make bench` and `signoff run --only
bench`). Every figure that includes an SRAM path rests on the typical-only
SRAM views and is an estimate.

| Target (requirements) | Measured | Run | Status |
|---|---|---|---|
| core clock 1.125 GHz at SS, 27 ps setup uncertainty, 5% OCV | slice routed and extracted: func -117.1 ps at SS (16 endpoints, TNS -0.94 ns), capture -18.2 ps; TT +46.6, FF +137.7; hold met in every mode (worst +9.7 ps) | S8 | missed |
| | top at the clock tree: func -287.5 ps at SS (TNS -36.3 ns), hold -22.8 ps (placement estimate, RTL of the freeze commit) | T8 | missed |
| | top on the RTL before request ahead: placement -174.3 ps at SS (TNS -13.3 ns); after global route -472.2 ps (TNS -28.1 ns), hold -27.2 ps with 2,216 hold cells | T13b, T16 | missed |
| | top on the request-ahead RTL, placement only: -62.1 ps at SS (TNS -1.17 ns) with the M6 and M7 estimate, -429.0 ps (TNS -35.7 ns) with the platform's; every crossing has slack (worst +25.5 ps) | T17 | missed |
| | top with own reset groups per channel stage: placement -51.7 ps (TNS -0.36 ns); global route -417.1 ps (TNS -167.8 ns) with slice views that leave out the slice's tree (T18), -443.1 ps (TNS -82.0 ns) with the views of the routed request-ahead slice (T19), on `req_enable`'s copies and the APB unit's settings | T18, T19 | missed |
| | top on the repaired RTL, make builds, routed (three passes) and extracted, before the ECO: -298.4 ps at SS (TNS -156.4 ns), hold -35.5 ps (T28); -318.5 ps (TNS -147.5 ns), hold -1.6 ps at SS and -11.7 ps at FF (T29); worst class inside the return scheduler (window-open flops into every channel's pair logic) | T28, T29 | missed |
| | top after setup and hold repair on its global route with an incremental route: -239.1 ps at SS (TNS -21.4 ns), hold -16.5 ps (global-route estimate) | T20 | missed |
| | top with the middle channel's mouth free of cells, after the same repair: -260.8 ps at SS (TNS -9.7 ns), hold -4.1 ps (global-route estimate); with the clock taps balanced again on the global routes instead (T20b): -337.9 ps (TNS -17.0 ns), hold +0.04 ps | T25, T20b | missed |
| | slice on the request-ahead RTL, routed, three ECO rounds, sign-off run: func -228.2 ps at SS (23 endpoints, TNS -1.09 ns), -47.5 ps at TT; bist -83.4 ps, capture -1.1 ps at SS; hold -33.7 ps at SS and -15.0 ps at FF, one endpoint (`scan_in[3]` into a channel register) | S14k | missed |
| | slice with the chain heads outside the read unit and the scoreboard gate on the register tree, full sign-off run: func -90.3 ps at SS (11 endpoints, TNS -0.30 ns), met at TT and in bist and capture; hold met in every mode (worst +9.9 ps) | S14r | missed |
| | slice with row repeaters, drivers on nets across a macro column, bypass clock trees and four ECO rounds, full sign-off run: setup met in every mode and corner (worst +23.9 ps, func SS), hold met (worst +8.4 ps) | S14z | met (slice) |
| | flat, both levels, extracted (top route stopped after two passes): func -181.3 ps at SS (TNS -38.3 ns; `g_cross[6]` beat data into slice 6 and the scoreboard read index of slice 0), +61.4 ps at FF; hold -36.1 ps at SS (slice 1's request data into its channel stage); every mode fails. Before: -2,046.0 ps, hold -376.6 ps (T8 with S8) | T25c-F with S17, `make flat-timing` | missed |
| | top sign-off on the same route: setup -181.3 ps func SS (1,072 of 26,808 endpoints, TNS -38.9 ns), output setup -74.7 ps (`flash_flush[7]`), hold -16.8 ps at SS and -20.9 ps at FF (slice request ports into the channel stages), recovery -38.2 ps in capture | T25c-F | missed |
| window every 1,040 cycles or less (sustained workload) | 1034.6 cycles (bench, request ahead; was 1039.2); 1034.5 (model, loop 21 cycles) | bench `workload`; `model/fse_model.py --table` | met |
| SLVT at most 35% of cells | slice 20.8% routed; top 21.7% at synthesis | S8, top-synth | met |
| slice aspect 1:1.2 | 152.93 x 183.33 um (1.1988) | S8 | met |
| slice utilization 52% (locked goal: die at most 26,300 um2) | 48.7% routed, die 28,036 um2 (S8, S12); three floorplans at the goal tried to global route: S9a (26,208 um2, overflow 6,678), S10 (26,956 um2, overflow 3,552), S9d (grid failed) | S8, S9a, S10, S9d, `runs/slice_closure.rst` | missed: 375 nets cross the busiest macro column and need a 10.7 um strip where the goal leaves 8.256 um |
| slice routing M1 to M5 | global route overflow 16 (was 9,042); detailed route with no violation, 264,175 um of wire | S8 | met: 0 router violations, sign-off DRC and LVS pass, nothing above M5 |
| top: two equal rows, channels at most 12 um, routing to M7 | 795.522 x 386.1 um, channels 11.952 and 11.832 um, die 307,151 um2 against the locked ceiling of 307,200; global route overflow 83 (T25; T8: 4,863); detailed route 122,206, 72,002 and 67,499 violations after passes 0 to 2 (T25c), 50,706 after pass 3 and 49,207 halfway through pass 4 (T25d), not converged; sign-off's routing check reads 58,828 router violations and 16,077 shorts on T25c-F; on the repaired RTL, overflow 12 and 18, and 66,076 and 69,304 violations after pass 2 (T28, T29) | T25, T25c, T25d, T25c-F, T28, T29, `runs/top_droute.rst` | routing missed |
| pins by side; fuse keep-out 40 x 60 um | pins by side met at both levels (routed); the top's keep-out holds three wires of the unconverged route (`scan_en` and net1973 on M1, net14189 on M2) | S8, T25c-F (`make routed-layout-check`) | keep-out missed |
| at most 36 scan chains, slice chains within 2% | 36 chains: each slice 605, 603, 606 and 606 flops and a lockup latch, within 0.4% of their mean (605); the top's 3,962, 3,962 and 3,961 (clk) and 610 (pclk); all 36 shift on the final netlists of T25c-F and S17 (`make scan-sim-top`; the top's route is not converged) | `make scan-sim-slice` on S16a; `make scan-sim-top` on T25c-F with S17 | met |
| MBIST of 72 macros, March C-, from TAP and APB | 21,127 cycles from the TAP and from APB; 72 pass and 8 done bits read through the TAP; one stuck bit flags exactly its macro | `make mbist-sim` on the final netlists of T25c-F with S17 (before: S8, T8); bench `mbist`, `mbist_fault` | met |
| top size (planned 96,000 cells) | 75,631 cells after synthesis with the repaired scheduler (70,842 before it; 42,504 logic cells in T3) | CI flow's synthesis on e91de03, T17 | met |
| slice size (limit 1.5 x 48,000) | 11,410 cells after synthesis with the read chain registered in every channel (11,003 on the request-ahead RTL of the freeze, 11,969 before it) | slice-synth | met |
| testbench, coverage 90% | 12 runs holding 38 named tests pass on the repaired RTL, the shared-channel, paused-pair, most-owed, owed-both, pair-kept, eight-slice path and reset-crossing tests among them; the coverage check passes (its line and branch figures were not read; 99.3% and 96.2% on e75d472) | `signoff --only bench,coverage` in CI on 94ece35 | met |
| mutants (26 of 30, 14 of 20) | slice 90% and 85% by the design's own bench (survivor #101); top: all-modules draw 28 caught with survivors #5 and #23, control draw 20 of 20 (the scheduler's #28 and #31 caught by owed_both, pair_kept and path_eight) | `signoff --only bench,mutants` on a56f479 and in CI on 94ece35; slice in S19's run | met |
| full sign-off of the slice: DRC, LVS, routing, equivalence, crossings, gate simulation, power, timing in every mode at SS and FF, static IR | S18 (`make slice-gds` in an empty build folder, select case analysis corrected, `runs/slice_closure.rst` section 16, `--record`): SIGNOFF OPEN, 26 checks pass; setup at SS +24.0 ps func, +42.0 ps capture, +140.9 ps bist; hold +8.1 ps; open: goals (die area). Before it, S16a (`runs/slice_closure.rst` section 13, `--record`): SIGNOFF OPEN, 27 checks pass, electrical among them (no slew pin over; setup +24.0 ps, hold +8.1 ps, power 47.57 mW); open: goals (die area 28,036 um2 against 26,300). Before it, S14z (section 12, `--record`): SIGNOFF OPEN, 26 checks pass (slack: setup +23.9 ps, hold +8.4 ps; clocks: capture port skew 37.1 ps; DRC, LVS, routing, IR 0.35%, power 47.58 mW, equivalence, crossings, gate simulation, bench, coverage, mutants and the rest); open: electrical (3 slew pins at SS, worst 331 ps against 320 ps), goals (die area). S14r before it: setup -90.3 ps, 288 slew pins, capture port skew 55.4 ps. S8 on the freeze's RTL: slack -117.1 ps, 76 slew pins | S18, S16a, S14z, S14r, S8 | missed: die area goal |
| full sign-off of the top | partial run on T29, the repaired RTL finished without an ECO (`--only crossings,slack,clocks,electrical`, `runs/signoff_top.rst` section 6): crossings pass; slack open (setup -318.5 ps func SS, 2,120 of 27,416 endpoints, TNS -147.2 ns; hold -11.7 ps at FF, 18 endpoints; recovery -153.4 ps in capture); electrical open (7,912 slew pins at SS); routing, DRC, LVS and the rest not run. Full: second run on T25c-F with the slice GDS that S16a's run judged (`runs/signoff_top.rst` section 5, `--record`): SIGNOFF OPEN, 21 checks pass (static drop 1.47% VDD and 1.56% VSS against 1.8%, power 441.5 mW with each slice at its run's 47.57 mW, and the rest); open, all in signoff/pending: slack (setup -181.3 ps, hold -20.9 ps), electrical (7,267 slew pins at SS), clocks (one clock pin at 77.3 ps of slew at TT), routing (58,828 router violations), DRC (16 of 19 judged items), LVS (1,418 shorts), macros (the layout was made with S14g's slice abstract), levels (the slice's run is OPEN). The first run on a rebuilt slice GDS counted no slice power (60.9 mW). Before: T8 (SIGNOFF FAIL; setup -1,250.5 ps, 6,311 slew pins, VSS drop 3.40%) | T29, T25c-F, T8 | missed |

## Documents

| Document | Content |
|---|---|
| `doc/spec.rst` | the specification: function, performance, clocks, resets, modes, memories, floorplan, power and test |
| `doc/interface.rst` | ports, data formats, protocols, APB registers and TAP data registers |
| `doc/integration.rst` | obligations on the flash back end and the compute cores |
| `doc/design_review.rst` | the review table of the plan, with fixes and covering tests |
| `model/README.rst` | the Murphi models: what they check and leave out |
| `runs/` | the run table and the record of each run that decided something |

## Tools

The flow needs the tools of the `chip` machine image: `signoff` (the project's
sign-off command), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform,
OpenSTA (`sta`), KLayout, Yosys with read_slang, Verilator 5, Icarus Verilog 13
and Python 3.11 with pytest. `make model` also needs Debian's `rumur`.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off of lock, design, bench, coverage and mutants, unit tests, reference model tests, the slice flow through global placement with its layout and constraint checks, and the early sign-off of both levels |
| `make bench` | the top-level testbench, every run |
| `make xcheck` | the four-state reset simulation (Icarus) |
| `make model` | the Murphi models (outside CI) |
| `make slice-final`, `make slice-gds`, `make slice-views` | the slice through routing, ECO, fill and extraction, its GDS, and its abstract and Liberty views (one session a corner) |
| `make top-place`, `make top-groute`, `make top-final`, `make top-gds` | the top through placement, global route, its final database and GDS; `TOP_ECO` picks the ECO on the route: `none` (the default), `vt` (flavour swaps, no routing change) or `route` (sizing, new cells and a route of the changed nets) |
| `make netlist-sim` | scan shift through every chain and MBIST from the TAP and APB, on the final netlists |
| `make flat-timing` | both levels' netlists timed flat in `sta`, every mode at SS and FF |
| `make signoff` | both levels from a clean checkout, `signoff` on each, then the own checks |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF, SDC and the scan chain description of both levels |

## RTL freeze

The RTL is frozen again at commit e75d472 ("Top: slices hooked up through
their channel stages"), after the request-ahead change. A later RTL change
needs a reason from a report, a review or a failing test, named in its
commit message.

The first freeze was at b8b057f. The changes since, each for paths that the
top's placement reports showed crossing the die in one cycle, are listed
below.

| Commit | Change | Report line it answers |
|---|---|---|
| 0716865 | each slice's request reaches its translator through a registered link with three credits (design review row F2); the top's request path takes four cycles, the interface's limit, and the window period is 1039.2 cycles (was 1037.5) | translator of slice 3, -363.7 ps (T8) |
| 35390f7 | `bist_start`, `sb_rd_valid` and `sb_rd_index` reach each slice through a register of its own, the per-slice `req_enable` copies one flop a cycle later, and the translator forms its sum beside the link | `bist_start` -315.6 ps, `sb_rd_index` -309.3 ps, `req_enable` -290.2 ps, translator queue -138.7 ps (T9) |
| c10b648 | the `sb_rd_index` copies take their slice's reset, since synthesis had merged the eight into one | `sb_rd_index` -300.0 ps (T10) |
| 2031c3a, 07b0c3d, 37c61e1, 43b5bea, 31c22c2 | slice: a fourth read cycle with a register in the pin channels, six link credits held in the slice and the page count on each request, every port registered at its pin, request ahead with four window states and `win_release` (design review rows A1 to A5, P1 to P5) | read chain -117.1 ps (S8); `req_ready` of slices 3 and 7 -178.2 ps, link data from slice 7 -165.5 ps, beat pins of slices 3 and 7 (T11); window period 1039.2 of 1,040 cycles |
| b0b2267, 075eb4f, d114918, 014baa3, 363c960, 2138594, e75d472 | top: one register stage per slice on every path between the west band and the slice (`g_cross[s].u_cross`), the window-open state and beats owed per channel, slice and window in the scheduler, the grant's window on `flash_rsp_grant_win`, `flash_rsp_avail` per slice and window, and the window bit checked against the grant; no request taken in the first cycle of reset (bench run `rst_core`) | as above |
| 7f68e39, 651f0fe, 0665276 | slice: columns 1 and 0 register their read words in their own channels, and the pair word merges with column 1's word in channel 1 in a module kept through synthesis, so one read word crosses each macro column; outputs unchanged cycle for cycle (3-induction of the old and new `slice_rd` in a Yosys miter) | global-route overflow 7,979 (S13), 2,134 (S14b) |
| 5be54f7 | top: each slice's channel stage and its port registers get reset-group flops of their own, releasing in the same cycle as the translator's | `rst_group_n[3]` to `g_cross[3].u_cross.req_ack_valid` -429.0 ps (T17) |
| d8c9e5c | top: the APB unit acknowledges a snapshot only with its capture, and a scoreboard read acknowledged while the `clk` side settles after `rst_n` ends with the valid bit low | bench runs `snap_rst`, `sb_rst` and the APB unit bench (stale snapshot and scoreboard data after `rst_n`) |
| ae4b56f | top: the TAP's status refresh is not reset by `rst_n`, and its acknowledge rises only with a write of the held status | TAP unit bench (a never-written or pre-reset status after `rst_n`) |
| d4bce90 | top: the return scheduler drops a pair that stops being eligible, ranks each channel's proposers (late slice, 128 beats owed, beats owed, turn) and bounds an eligible slice's wait at 1,024 cycles | bench runs `chan_eight`, `chan_three`, `chan_pairs`, `paused_pair`, `most_owed` and the scheduler unit bench (slices sharing a channel starved) |

## Open items

`signoff/pending` lists every miss of the last full sign-off runs, with its
figure. The misses above are the project's own and are recorded in `runs/`.
Next in order:

1. The slice on the request-ahead RTL to SIGNOFF PASS. S16a
   (`runs/slice_closure.rst` section 13) is OPEN on the area goal alone,
   after a final ECO on S14z's routed database; `make slice-final` with
   that stage reproduces it byte for byte (S17). Before it, S14z,
   passes slack, clocks, DRC, LVS and the rest; 3 pins miss slew at SS
   (worst 331 ps against 320 ps) on one write-data trunk, a net from the
   logic column's west edge to the eight row repeaters of one bit, about
   125 um of the strip, which sits near the limit without any detour, so
   each ECO round's full route leaves one or two of them over. A trunk
   repeater in channel 1 (S15a, `SLICE_TRUNK_REPEATERS=1`, off by
   default) passed slack and electrical, but one register's clock pin then
   read 65.8 ps of slew at TT (limit 60 ps), its leaf reaching flops on
   both sides of the scoreboard macro. The area goal stays missed (item 4).
2. The top on the request-ahead RTL through a converged detailed route.
   Its router levels off in the west band: 67,499 violations after pass 2
   (T25c), 50,706 after pass 3 and 49,207 halfway through pass 4 (T25d),
   where the slice's route falls to a few dozen at pass 3
   (`runs/top_droute.rst` section 12). Layer capacity (T21), a spread band
   (T23), the mouth blockage (T25, kept) and the crossbar fence's width
   (T26) changed the first pass by -16%, -11%, -8% and +20%. The band is
   densest at the flash pins (the request channels' output multiplexers and
   the flash inputs' hold buffers) and at its east edge by the middle
   channel, and the crossbar needs about 1,024 upright wires at every height,
   so the band needs more room or fewer wires: a floorplan or RTL change,
   not yet made. The sign-off run on T25c-F (`runs/signoff_top.rst`
   section 5) puts setup at -181.3 ps (slice 0's scoreboard read index copy
   and slice 6's beat data, the classes whose west-band launch taps lagged
   the east taps on the global routes, T20b), hold at -20.9 ps at the slice request ports, and 7,267 slew pins
   at SS, none repaired after the route. The top's next build from
   placement must also take the final slice's views (the macros check).
3. Hold on the flash inputs: about 2,200 delay cells after the lower tree
   of T14 (was 8,004 buffers in T11), since the 5% derates still act on
   about 680 ps of clock path (`runs/top_floorplan.rst`, section 8).
4. The slice's outline against the locked area goal, missed in three
   floorplans (`runs/slice_closure.rst`).
5. The specification has the SRAM wrapper hold the write data of a macro
   that is not accessed, but the RTL drives a window macro's write data
   pins whenever a beat for its page slot arrives (a dropped beat too) and
   on every MBIST write. The chip enable stays low, so only the pins'
   switching power differs. The slice bench's macro pin monitor checks the
   RTL's rule, and neither the specification nor the RTL has been changed.
6. Mutant survivors with no test the specification supports: slice #101
   (MBIST read strobe stuck at 1, which reloads `core_rd_data` with a word
   that a fault-free run leaves at zero), top #5 (a bypass gate's test
   enable stuck at 1, power only) and top #23 (a scheduler case that the
   interface's ordering rules out). The tests that catch the scheduler's
   #28 and #31 catch each only on the trials of its exact slice and
   channel pair, and pair_kept rests on the scheduler's hop latency.
7. The repaired scheduler is the top's worst timing class. On T28's
   repaired global route 582 failing endpoints lie inside it (worst
   -208.8 ps) and 85 more run into it from the channel stages (-184.9 ps):
   each window-open flop reaches the pair logic of all eight channels
   through long buffered wires (`runs/top_droute.rst` section 14). A copy
   of the open state for each channel and a registered rank would shorten
   them; neither has been made. The wait bound of 1,024 cycles rests on
   the derivation in the specification, section 2.4, and on the unit
   bench's cases (longest wait 898 cycles), not on a proof. With two-page
   windows on two channels, 277 of 1,314 hand-overs come after fewer than
   four cycles; the unit bench allows a quarter. The top bench bounds the
   gap between a slice's completed fills (8,192 cycles), not its wait for
   a grant.
8. No top on the repaired RTL has had a full sign-off run. T28 and T29
   reached three detailed-route passes; the route ECO's detailed route
   grew to 5.81 million violations on T28, and the flavour-swap ECO
   (`flow/top/eco_vt.tcl`) stopped with a segmentation fault inside
   OpenROAD's setup repair on T29's extracted route, after it had run to
   its end on the placed top (`runs/top_droute.rst` sections 14 and 15).
   With `TOP_ECO=none` the route is finished as it is; T29 so finished
   passes the crossings check and misses slack and slew (section 6 of
   `runs/signoff_top.rst`). The full sign-off on the repaired RTL and the
   hand-off's resolved top constraints from a routed top (`make top-sdc`)
   are still to be made.

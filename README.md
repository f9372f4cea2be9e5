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

![Top of run T32 on the present RTL, detailed route stopped after two passes: west band, two rows of four slices, east test band and keep-out](runs/top_t32_route.png)

The design is **not signed off**. The slice is SIGNOFF OPEN on its area goal
alone: every mode meets timing at SS and FF, and DRC, LVS, routing, IR and the
rest pass (runs S18 to S20). The present RTL's top is run T32 (commit
6611492 on): two detailed-route passes, which leave 75,370 router
violations (93.8% of those that the router's report lists lie in the west
band), no ECO, the final stage and GDS.
Only part of its sign-off has been run (crossings, slack and electrical):
setup misses by 314.5 ps at SS in func, capture and bist (2,294 of 28,056
endpoints, TNS -130.1 ns, worst from the APB unit's scoreboard read index to
a slice's copy), by 136.0 ps at TT and by 54.5 ps at FF; output setup by
93.5 ps at `flash_flush[7]`; hold by 20.2 ps at FF (38 endpoints, slice
MBIST results into the top's collector); 7,877 pins exceed the slew limit
at SS; crossings pass (`runs/top_droute.rst` section 18). The return
scheduler misses on it by 170.0 ps at SS (open item 2). The top's last full sign-off is of the RTL before commit
e1dc2e2, on run T29-V (T29's three detailed-route passes and a flavour-swap
ECO that changes no wire): SIGNOFF OPEN on routing, DRC and LVS, on slack
(setup -318.8 ps at SS with 845 failing endpoints, hold -11.7 ps at FF), on
7,542 slew pins and two clock pins, and on the slice's open verdict
(`runs/signoff_top.rst` sections 7 and 8), with power, static IR drop,
equivalence, crossings, gate simulation, the bench, coverage, mutants and
the constraint checks passing. The hand-off views of both levels, with each
mode's constraints resolved from the routed databases, the flat timing and
the netlist simulations were last made on T29 and T29-V, and have not been
made on T32.

The table gives the measured figures, each with the run that made it (run
names as in `runs/README.rst`; bench figures from `make bench` and `signoff
run --only bench`). Every figure that includes an SRAM path rests on the
typical-only SRAM views and is an estimate. Earlier runs and their figures
are in `runs/`.

| Target (requirements) | Measured | Run | Status |
|---|---|---|---|
| core clock 1.125 GHz at SS, 27 ps setup uncertainty, 5% OCV, every mode at SS and FF | slice, sign-off: setup at SS +24.0 ps func, +42.0 ps capture, +140.9 ps bist; hold +8.1 ps; every mode met | S18, S19, S20 | met (slice) |
| | top on the RTL before e1dc2e2, sign-off: setup -318.8 ps at SS in func, capture and bist (845 of 27,416 endpoints, TNS -80.0 ns; the return scheduler's window-open flops into every channel's pair logic), -107.1 ps at TT, -24.2 ps at FF; shift met; hold -1.6 ps at SS and -11.7 ps at FF (18 endpoints, slice request data into the channel stages); recovery -72.4 ps in capture. Before the ECO (T29): -318.5 ps, 2,120 endpoints, TNS -147.2 ns | T29-V, T29 | missed |
| | flat, both levels, extracted (RTL before e1dc2e2): func -318.8 ps at SS (TNS -79.6 ns), hold -20.6 ps at SS and -21.8 ps at FF (slice outputs into the top); every mode fails | T29-V with S19, `make flat-timing` | missed |
| | top on the present RTL (6611492), partial sign-off of T32's final database: setup -314.5 ps at SS in func, capture and bist (2,294 of 28,056 endpoints, TNS -130.1 ns, `u_apb.sb_rd_index[5]` to a slice copy), -136.0 ps at TT, -54.5 ps at FF; output setup -93.5 ps; hold -20.2 ps at FF (38 endpoints); recovery and shift met; 7,877 slew pins at SS; the return scheduler -170.0 ps at SS in func, capture and bist (788 endpoints into its registers and 316 out of them, worst from the window-open flop `open_q[0]` to a channel's rank flop) and -3.5 ps of hold at FF (scan paths inside it); `make top-sched-check` FAIL, 14 of 32 figures | T32 (`runs/top_droute.rst` section 18) | missed |
| | return scheduler alone at SS, no wires: latest arrival at its registers 466.8 ps (from a channel's rank flops to `reach_q`; `flash_rsp_avail` at 445 ps reaches its register at 460.1 ps) against its budget of 480 ps; 454.4 ps at 9011828, 522.6 ps before e1dc2e2 and 568.7 ps at e1dc2e2 | `make sched-timing` | met (budget) |
| window every 1,040 cycles or less (sustained workload) | 1034.6 cycles (bench, request ahead); 1034.5 (model, loop 21 cycles) | bench `workload`; `model/fse_model.py --table` | met |
| SLVT at most 35% of cells | slice 11.4%, top 19.9% (routed, after the flavour-swap ECO) | S19, T29-V (`make routed-layout-check`) | met |
| slice aspect 1:1.2 | 152.93 x 183.33 um (1.1988) | S8, S19 | met |
| slice utilization 52% (locked goal: die at most 26,300 um2) | 49.5% routed, die 28,036 um2; three floorplans at the goal tried to global route: S9a (26,208 um2, overflow 6,678), S10 (26,956 um2, overflow 3,552), S9d (grid failed) | S19, S9a, S10, S9d, `runs/slice_closure.rst` | missed: 375 nets cross the busiest macro column and need a 10.7 um strip where the goal leaves 8.256 um |
| slice routing M1 to M5 | no router violation; sign-off routing, DRC and LVS pass; nothing above M5 | S18, S19 | met |
| top: two equal rows, channels at most 12 um, routing to M7 | 795.522 x 386.1 um, channels 11.952 and 11.832 um, die 307,151 um2 against the locked ceiling of 307,200; T32: global-route overflow 102, 130,065 and 75,370 router violations after passes 0 and 1; T29: global-route overflow 18; 131,764, 71,455 and 69,304 router violations after passes 0 to 2; sign-off's routing check reads 61,571 violations and 16,531 shorts, 94.8% at x below 100 um (west band); earlier, 50,706 after pass 3 and 49,207 halfway through pass 4 (T25d) | T32, T29, T25d, `runs/top_droute.rst` | routing missed |
| pins by side; fuse keep-out 40 x 60 um | pins by side met at both levels (routed); the top's keep-out holds two wires of the unconverged route (net1970 on M1, net14221 on M2) | S19, T29-V (`make routed-layout-check`) | keep-out missed |
| static IR drop at most 3% at 1.25 times workload power (0.6% slice, 1.8% top) | top 1.56% at 442.3 mW, each slice counted at its run's 47.57 mW; slice 0.36% | T29-V, S19 | met |
| at most 36 scan chains, slice chains within 2% | 36 chains: each slice 605, 603, 606 and 606 flops and a lockup latch, within 0.4% of their mean; the top's 4,063, 4,063 and 4,063 (clk) and 610 (pclk); all 36 shift on the final netlists | `make netlist-sim` on T29 and T29-V with S19 | met |
| MBIST of 72 macros, March C-, from TAP and APB | 21,127 cycles from the TAP and from APB; 72 pass and 8 done bits read through the TAP; one stuck bit flags exactly its macro | `make netlist-sim` on T29 and T29-V with S19; bench `mbist`, `mbist_fault` | met |
| top size (planned 96,000 cells) | 75,623 cells in sign-off's synthesis (75,631 in the flow's), 97,604 placed and routed | T29 | met |
| slice size (limit 1.5 x 48,000) | 11,410 cells after synthesis | S19 | met |
| testbench, coverage 90% | 12 runs holding 38 named tests pass on the RTL; top lines 99.5% and branches 96.8%, slice 100% and 100% | S19, T29 sign-off runs; top: `make ci` on 6611492 | met |
| mutants (26 of 30, 14 of 20) | slice 100% of the all-modules draw and 95% of the control draw; top 93.3% of the all-modules draw (survivors #5 and #24) and 100% of the control draw | S19; top: `make ci` on 9011828 and on 6611492 | met |
| full sign-off of the slice | SIGNOFF OPEN, 27 checks pass (26 in S18 and S19); open: goals (die area) | S20, S18, S19 (`runs/slice_closure.rst` section 16, `runs/top_droute.rst` section 18) | missed: die area goal |
| full sign-off of the top | SIGNOFF OPEN: 21 checks pass (power, IR, macros, equivalence, crossings, gate simulation, bench, coverage, mutants, constraints among them); open, all in signoff/pending: routing (61,571 router violations), DRC (16 of 19 judged items), LVS (1,664 shorts), slack, clocks (two clock pins at 79.2 ps of slew at TT), electrical (7,542 slew pins at SS), levels (the slice's run is OPEN). T29 before the ECO: SIGNOFF FAIL on a stale macros row, since removed | T29-V (`runs/signoff_top.rst` section 8, `--record`), T29 (section 7) | missed |
| hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) | both levels written by `make handoff` (T29); the top's views and resolved SDCs written again from T29-V; each mode's resolved SDC read by a plain timer against the netlist: pass at both levels | S19, T29, T29-V | met |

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
| `make top-place`, `make top-groute`, `make top-final`, `make top-gds` | the top through placement, global route, its final database and GDS; `TOP_ECO` picks the ECO on the route: `vt` (the default: flavour swaps chosen in one session and made in another, no routing change), `none` or `route` (sizing, new cells and a route of the changed nets) |
| `make sched-timing` | the return scheduler synthesized alone and timed at SS without wires against its budget (in `make ci`) |
| `make top-sched-paths` | the scheduler's worst paths on the top database that `TOP_STAGE` names, every mode at SS and FF |
| `make top-sched-check` | fails where a path into or out of the scheduler's registers misses at SS or FF in any mode on the final top database (`TOP_SCHED_STAGE`); one of the own checks of `make signoff`. `make top-sched-verdict` judges the eight reports alone |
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
| e1dc2e2, 9011828 | top: the return scheduler's pushes start from flops of their own pair; whether each window is ready, whether a pair is matched and ready, and how it ends are formed a cycle ahead from the next state, so no window-open flop feeds the eight channels' pair logic within the cycle; `flash_rsp_avail` stays registered at the input (9011828); grants unchanged cycle for cycle (unit bench line for line, and a co-simulation of both versions on random inputs) | `u_rsp_sched.open_q[11]` to `u_rsp_sched.g_chan_state[1].age_q[3]` -318.8 ps at SS (T29-V); the scheduler alone 522.6 ps against its budget of 480 ps (`make sched-timing`) |
| 6611492 | top: each scheduler pair's eligibility is a flop formed a cycle ahead, from a second register behind `flash_rsp_avail` and the channel's flush of the next cycle (`top_chan`'s `flush_next`), and a matched pair's flags carry its match and eligibility, so the matching starts from flops of the pair; `flash_rsp_avail` reaches the first grant a cycle later (3 and 6 cycles, specification section 3.1); grants otherwise unchanged cycle for cycle (`make sched-equiv` with that input through a register) | T31 after the repair on its global route: the scheduler -85.7 ps at SS, worst `avail_q[78]` to `last_open_q[39]`; before it, `flash_flush` of channel 4 to `last_open_q[39]` through 13 gates |

## Open items

`signoff/pending` lists every miss of the last full sign-off runs, with its
figure. The misses above are the project's own and are recorded in `runs/`.
Next in order:

1. The top's detailed route does not converge. Its router levels off in
   the west band: 69,304 violations after pass 2 (T29), and 50,706 after
   pass 3 and 49,207 halfway through pass 4 on the RTL before the repairs
   (T25d), where the slice's route falls to a few dozen at pass 3
   (`runs/top_droute.rst` section 12). Layer capacity (T21), a spread band
   (T23), the mouth blockage (T25, kept) and the crossbar fence's width
   (T26) changed the first pass by -16%, -11%, -8% and +20%. The band is
   densest at the flash pins (the request channels' output multiplexers and
   the flash inputs' hold buffers) and at its east edge by the middle
   channel, and the crossbar needs about 1,024 upright wires at every height,
   so the band needs more room or fewer wires: a floorplan or RTL change,
   not yet made. Routing, DRC, LVS, the slew pins (none repaired after the
   route) and the keep-out's two wires all follow from it.
2. The return scheduler misses setup on the laid-out top. Before commit
   e1dc2e2 each window-open flop reached the pair logic of all eight
   channels within the cycle (setup -318.8 ps at SS on T29-V,
   `runs/signoff_top.rst` sections 7 and 8). Commits e1dc2e2, 9011828 and
   6611492 form the pair's readiness, eligibility, flush and ending flags a
   cycle ahead, so the matching of a cycle starts from flops of the pair.
   On T32's final database the scheduler still misses by 170.0 ps at SS
   (788 endpoints into its registers and 316 out of them) and by 3.5 ps of
   hold at FF (scan paths inside it, with no hold repair after the detailed
   route), and `make top-sched-check` fails. The worst paths run from the
   window-open flops, which still feed the 16-beat, 128-beat and weight
   terms of all eight channels' pairs, through chains of buffers of 559 ps,
   and from the request channels' page-sent decode into the test of
   whether a matched pair stays. Registering the pages sent and the beats
   given back made the scheduler unit bench fail its limit on short
   hand-overs (385 of 1,400 against a quarter), so that form was not kept.
   T32's global route had an overflow of 102 against T31's 21, and its
   repair left -275.3 ps and TNS -60.0 ns (T31: -210.9 ps, -14.5 ns), so
   the two runs do not compare the RTL alone (`runs/top_droute.rst`
   sections 17 and 18).
3. The route ECO does not finish on the unconverged top route: its
   detailed route grew to 5.81 million violations on T28
   (`runs/top_droute.rst` section 14), and the cause was not traced. The
   flavour-swap ECO (`TOP_ECO=vt`, the default) runs in two sessions,
   since OpenROAD's setup repair either stops in the global router's
   callback or, with the router in incremental mode, destroys the wires of
   the nets it touches (section 16). It repairs no hold miss.
4. Hold on the flash inputs: about 2,200 delay cells after the lower tree
   of T14 (was 8,004 buffers in T11), since the 5% derates still act on
   about 680 ps of clock path (`runs/top_floorplan.rst`, section 8).
   Hold at sign-off misses by 11.7 ps at FF at the slices' request ports,
   and flat timing reads 21.8 ps there.
5. The slice's outline against the locked area goal, missed in three
   floorplans (`runs/slice_closure.rst`); the slice's sign-off is open on
   this goal alone (S18, S19).
6. The specification has the SRAM wrapper hold the write data of a macro
   that is not accessed, but the RTL drives a window macro's write data
   pins whenever a beat for its page slot arrives (a dropped beat too) and
   on every MBIST write. The chip enable stays low, so only the pins'
   switching power differs. The slice bench's macro pin monitor checks the
   RTL's rule, and neither the specification nor the RTL has been changed.
7. Mutant survivors with no test the specification supports: slice #101
   (MBIST read strobe stuck at 1, which reloads `core_rd_data` with a word
   that a fault-free run leaves at zero), top #5 (a bypass gate's test
   enable stuck at 1, power only) and top #24 (the scheduler's count of
   beats owed by one window takes a page sent in the cycle that grants the
   window's last owed beat on that channel as owing none; the interface
   requests a window's next command only once every beat of its fill has
   arrived, so no test the specification supports sends it then; draws of
   `make ci` on 9011828 and 6611492). In the draw on the RTL before e1dc2e2, the tests
   that caught the scheduler's #28 and #31 caught each only on the trials
   of its exact slice and channel pair, and pair_kept rests on the
   scheduler's hop latency.
8. The scheduler's wait bound of 1,024 cycles rests on the derivation in
   the specification, section 2.4, and on the unit bench's cases (longest
   wait 898 cycles), not on a proof. With two-page windows on two channels,
   277 of 1,314 hand-overs come after fewer than four cycles; the unit
   bench allows a quarter. The top bench bounds the gap between a slice's
   completed fills (8,192 cycles), not its wait for a grant.

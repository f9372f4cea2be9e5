# Cinclodes-FSE

Cinclodes-FSE is the flash-to-compute staging engine of a computational-storage
SSD controller, built in ASAP7 at 1.125 GHz. Each of eight compute cores owns a
slice (`fse_slice`, a hardened partition with eight 256x128 window macros and a
64x28 scoreboard macro) and reads four-page windows from it, while the top
(`fse_top`) translates every page to one of eight flash channels, sends
credit-based requests, and schedules the returning beats onto a crossbar so that
each slice takes one beat a cycle. Control is APB3 on its own clock, and test
access is an IEEE 1149.1 TAP with MBIST of all 72 macros.

![Routed slice: logic column on the west, two rows of four window macros, bus strip between them](runs/slice_route.png)

The design is **not signed off**. The slice is routed with no router or sign-off DRC violation, passes LVS, hold in every mode, port skew and static IR drop, and misses setup by 117.1 ps at SS in its read chain (run S8). The top's only routed database (run T8) is dirty (62,980 router violations after two passes, flat setup -2.0 ns at SS) and predates three RTL changes made after the freeze for its timing (section RTL freeze). On the current RTL the top's placement reaches -178.2 ps at SS against T8's -363.7 ps (run T11), but with the translators and the namespace copy moved into the crossbar's west band its global route overflows by 70,146, nearly all within 20 um of the flash pins, where T9's arrangement routed with 2,701. The table gives the
measured figures, each with the run that made it (run names as in
`runs/README.rst`; bench figures from `make bench` and `signoff run --only
bench`). Every figure that includes an SRAM path rests on the typical-only
SRAM views and is an estimate.

| Target (requirements) | Measured | Run | Status |
|---|---|---|---|
| core clock 1.125 GHz at SS, 27 ps setup uncertainty, 5% OCV | slice routed and extracted: func -117.1 ps at SS (16 endpoints, TNS -0.94 ns), capture -18.2 ps; TT +46.6, FF +137.7; hold met in every mode (worst +9.7 ps) | S8 | missed |
| | top at the clock tree: func -287.5 ps at SS (TNS -36.3 ns), hold -22.8 ps (placement estimate, RTL of the freeze commit) | T8 | missed |
| | top on the current RTL: placement -178.2 ps at SS (TNS -14.1 ns); after the tree -271.5 ps (TNS -63.2 ns), hold -11.1 ps (placement estimates) | T11, T11b | missed |
| | flat, both levels, extracted (top route stopped after two passes): func -2,046.0 ps at SS, -1,349.2 at FF; hold -376.6 ps | T8, S8, `make flat-timing` | missed |
| window every 1,040 cycles or less (sustained workload) | 1039.2 cycles (bench); 1039.0 (model) | bench `workload`; `model/fse_model.py` | met |
| SLVT at most 35% of cells | slice 20.8% routed; top 21.7% at synthesis | S8, top-synth | met |
| slice aspect 1:1.2 | 152.93 x 183.33 um (1.1988) | S8 | met |
| slice utilization 52% | 48.7% routed (cells, taps and macros over the core of 27,674 um2) | S8 | missed: outline at its minimum for the macro stack, cells half the plan |
| slice routing M1 to M5 | global route overflow 16 (was 9,042); detailed route with no violation, 264,175 um of wire | S8 | met: 0 router violations, sign-off DRC and LVS pass, nothing above M5 |
| top: two equal rows, channels at most 12 um, routing to M7 | 795.522 x 386.1 um, channels 11.952 and 11.832 um; global route overflow 4,863 (T6: 3,535; T4: 238,394); detailed route 101,610 violations after pass 0 and 62,980 after pass 1, not converged; on the current RTL global route overflow 2,701 (T9) and 70,146 (T11) | T8, T9, T11, `runs/top_droute.rst` | routing missed |
| pins by side; fuse keep-out 40 x 60 um | pins by side met at both levels (routed); the top's keep-out holds two wires of the unconverged route (net1903 on M1, net15226 on M2) | S8, T8 | keep-out missed |
| at most 36 scan chains, slice chains within 2% | 36 chains: each slice 514, 514, 514 and 515 flops and a lockup latch, top 2,506, 2,506 and 2,505 (clk) and 610 (pclk); every chain shifts in simulation of the final netlists | `make scan-sim-top` on S8 and T8 | met |
| MBIST of 72 macros, March C-, from TAP and APB | 21,127 cycles; 72 pass and 8 done bits read through the TAP; one stuck bit flags exactly its macro | `make mbist-sim` on the final netlists (S8, T8); bench `mbist`, `mbist_fault` | met |
| top size (limit 1.5 x 32,000) | 42,504 logic cells | T3 | met |
| slice size (limit 1.5 x 48,000) | 11,201 cells after synthesis and dead-cell removal | slice-synth, floorplan | met |
| testbench, coverage 90% | 12 runs pass; lines 99.3%, branches 96.2% | `signoff --only bench,coverage` | met |
| mutants (26 of 30, 14 of 20) | slice 27 and 18; top 28 and 20 | `signoff --only mutants` (CI) | met |
| full sign-off of the slice: DRC, LVS, routing, equivalence, crossings, gate simulation, power, timing in every mode at SS and FF, static IR | see `runs/signoff_slice.rst`: slack (setup -117.1 ps) and electrical (76 slew pins at SS, worst 510 ps) stay open in `signoff/pending`; port skew 41.5 ps, static drop 0.490% VDD and 0.41% VSS | S8 | missed |
| full sign-off of the top | run on T8 (`runs/signoff_top.rst`, `--record`): SIGNOFF FAIL, 20 checks pass (lock, size, placement, design, structure, equivalence, bench, grid, coverage, gate simulation, rtl, crossings, power 425.4 mW, mutants, parasitics, corners, exceptions, constrained, sdc, goals); open: slack (setup -1,250.5 ps, hold -376.6 ps), electrical (6,311 slew pins), clocks (port register spread 56.9 ps), LVS (974 shorts), routing, DRC; failed: IR (VSS 3.40% against 1.8%, now pending), levels (the slice's run predates the frozen RTL, now pending), macros (only its stale pending row, now removed). T6's second run: SIGNOFF FAIL, 20 pass | T8, T6 | missed |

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
| `make top-place`, `make top-groute`, `make top-final`, `make top-gds` | the top through placement, global route, its final database and GDS |
| `make netlist-sim` | scan shift through every chain and MBIST from the TAP and APB, on the final netlists |
| `make flat-timing` | both levels' netlists timed flat in `sta`, every mode at SS and FF |
| `make signoff` | both levels from a clean checkout, `signoff` on each, then the own checks |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF, SDC and the scan chain description of both levels |

## RTL freeze

The RTL is frozen at commit b8b057f ("Top: one req_enable flop per slice").
A later RTL change needs a reason from a report, a review or a failing test,
named in its commit message.

Three changes have been made since, each for a path that the top's
placement reports showed crossing the die in one cycle:

| Commit | Change | Report line it answers |
|---|---|---|
| 0716865 | each slice's request reaches its translator through a registered link with three credits (design review row F2); the top's request path takes four cycles, the interface's limit, and the window period is 1039.2 cycles (was 1037.5) | translator of slice 3, -363.7 ps (T8) |
| 35390f7 | `bist_start`, `sb_rd_valid` and `sb_rd_index` reach each slice through a register of its own, the per-slice `req_enable` copies one flop a cycle later, and the translator forms its sum beside the link | `bist_start` -315.6 ps, `sb_rd_index` -309.3 ps, `req_enable` -290.2 ps, translator queue -138.7 ps (T9) |
| c10b648 | the `sb_rd_index` copies take their slice's reset, since synthesis had merged the eight into one | `sb_rd_index` -300.0 ps (T10) |

## Open items

`signoff/pending` lists every miss of the last full sign-off runs, with its
figure. The misses above are the project's own and are recorded in `runs/`.
Next in order:

1. A west band that keeps T11's placement timing and T9's routing: the
   crossbar's region exclusive again and the translators and namespace
   copy in a region of their own beside it, then the top on the current
   RTL through detailed routing, its ECO and a full sign-off run.
2. The paths that still cross the die in one cycle: `req_ready` into
   slices 3 and 7 and their request words into the link entries in the
   west band, and the beat pins of slices 3 and 7. A register stage on
   either would cost a cycle that the request path (four of four) and the
   window period (1039.2 of 1,040 cycles) do not have, so it needs a
   change of the plan's latency budget and its review.
3. Hold on the flash inputs: their minimum delay counts from the
   registers' mean arrival, so the 5% derates on about 770 ps of clock
   path ask about 75 ps of every input path at SS and 50 ps at FF, and
   the cells that give it cost setup on the same paths
   (`runs/top_floorplan.rst`, section 7).
4. The slice's read chain, whose column hops route over the macro rows
   because the paths between the pin channels and the bus strip are full
   (setup -117.1 ps, `runs/slice_eco.rst`).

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

The design is **not signed off**. The slice is routed with its clock tree (no router violation) and has its GDS and views, but misses setup and hold after extraction; its timing ECO did not finish. The top has its clock tree and global route, which still overflows, so it is not routed. The slice's first full `signoff` run ended SIGNOFF FAIL (`runs/signoff_slice.rst`); the top's has not been made. The table gives the
measured figures, each with the run that made it (run names as in
`runs/README.rst`; bench figures from `make bench` and `signoff run --only
bench`). Every figure that includes an SRAM path rests on the typical-only
SRAM views and is an estimate.

| Target (requirements) | Measured | Run | Status |
|---|---|---|---|
| core clock 1.125 GHz at SS, 27 ps setup uncertainty, 5% OCV | slice at the clock tree: func +4.0 ps, hold +10.2 ps (placement estimate) | S5 | met at the tree |
| | slice routed and extracted: func -249.3 ps at SS (TNS -17.1 ns), hold -76.6 ps; no ECO | S5 | missed |
| | top at the clock tree: func -325.0 ps at SS (TNS -46.9 ns), -77.9 ps at FF; hold +9.1 ps | T4 | missed |
| window every 1,040 cycles or less (sustained workload) | 1037.5 cycles (bench); 1039.0 (model) | bench `workload`; `model/fse_model.py` | met |
| SLVT at most 35% of cells | slice 20.6% routed; top 21.7% at synthesis | S5, top-synth | met |
| slice aspect 1:1.2 | 152.93 x 183.33 um (1.1988) | S5 | met |
| slice utilization 52% | 48.5% routed (cells, taps and macros over the core) | S5 | missed: outline at its minimum for the macro stack, cells half the plan |
| slice routing M1 to M5 | global route overflow 48 (was 9,042); detailed route with no violation, 264,793 um of wire | S5 | met: 0 router violations, 0 antenna violations, nothing above M5 |
| top: two equal rows, channels at most 12 um, routing to M7 | 725.538 x 386.1 um, channels 11.952 and 11.832 um; global route overflow 238,394 | T4 | routing missed |
| pins by side; fuse keep-out 40 x 60 um | slice checked routed, top placed | S5, T4 | met |
| at most 36 scan chains, slice chains within 2% | 36 chains: slices 4 x 514 each (513 flops and a lockup latch), top 3 x 2,503 and 610; every chain shifts in simulation | netlist-sim on the placed netlists | met on placed netlists |
| MBIST of 72 macros, March C-, from TAP and APB | 21,127 cycles; 72 pass and 8 done bits read through the TAP; one stuck bit flags exactly its macro | netlist-sim on the placed netlists; bench `mbist`, `mbist_fault` | met on placed netlists, final netlist open |
| top size (limit 1.5 x 32,000) | 42,504 logic cells | T3 | met |
| slice size (limit 1.5 x 48,000) | 11,201 cells after synthesis and dead-cell removal | slice-synth, floorplan | met |
| testbench, coverage 90% | 12 runs pass; lines 99.3%, branches 96.2% | `signoff --only bench,coverage` | met |
| mutants (26 of 30, 14 of 20) | slice 27 and 18; top 28 and 20 | `signoff --only mutants` (CI) | met |
| full sign-off of the slice: DRC, LVS, routing, equivalence, crossings, gate simulation, power, timing in every mode at SS and FF, static IR | SIGNOFF FAIL: 22 checks pass (DRC, LVS, routing, equivalence, crossings, gate simulation, bench, mutants, coverage, power 47.1 mW); slack, electrical, clocks (port skew 69 ps), IR drop 0.89% against 0.6%, record fail | S5, `runs/signoff_slice.rst` | missed, in `signoff/pending` |
| full sign-off of the top | not run: the top is not routed | T4 | open |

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

## Open items

`signoff/pending` lists every miss of the slice's first full sign-off run,
with its figure. The misses above are the project's own and are recorded in
`runs/`. Next in order: the slice's timing ECO on the routed database (its
incremental detailed route stopped with DRT-0206); the top's crossbar, whose
1,024-bit input bus still runs past every slice (a fence in the west band made
the overflow worse, `runs/top_xbar_region.rst`); then the full `signoff` run of
both levels, the own checks on the final netlists, and RTL freeze.

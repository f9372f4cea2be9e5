# Cinclodes-FSE

Cinclodes-FSE is the flash-to-compute staging engine of a computational-storage
SSD controller, built in ASAP7 at 1.125 GHz. Each of eight compute cores owns a
slice (`fse_slice`, a hardened partition with eight 256x128 window macros and a
64x28 scoreboard macro) and reads four-page windows from it, while the top
(`fse_top`) translates every page to one of eight flash channels, sends
credit-based requests, and schedules the returning beats onto a crossbar so that
each slice takes one beat a cycle. Control is APB3 on its own clock, and test
access is an IEEE 1149.1 TAP with MBIST of all 72 macros.

![Placed slice: logic column on the west, two rows of four window macros, bus strip between them](runs/slice_place.png)

The design is **not signed off**. Both levels are synthesized at full size and
placed on their designed floorplans; no level has a clock tree or routing yet,
and no full `signoff` run has been made. The table gives the measured figures,
each with the run that made it (run names as in `runs/README.rst`; bench
figures from `make bench` and `signoff run --only bench`). Timing is at SS with
ideal clocks and typical-only SRAM views, so it is an estimate.

| Target (requirements) | Measured | Run | Status |
|---|---|---|---|
| core clock 1.125 GHz at SS, 27 ps setup uncertainty, 5% OCV | slice placed: func +61.8 ps, capture +118.1, bist +61.8, shift +892.3 | S2 | met at placement; no tree, no FF corner |
| | top placed, own paths: func -79.5 ps (TNS -1.84 ns, 82 endpoints), capture -79.5, shift +9,032 | T3 | missed |
| window every 1,040 cycles or less (sustained workload) | 1037.5 cycles (bench); 1039.0 (model) | bench `workload`; `model/fse_model.py` | met |
| SLVT at most 35% of cells | slice 24.7%, top 21.7% at synthesis | slice-synth, top-synth | met |
| slice aspect 1:1.2 | 152.93 x 183.33 um (1.1988) | S2 | met |
| slice utilization 52% | 48.3% placed | S2 | missed: outline at its minimum for the macro stack, cells half the plan |
| slice routing M1 to M5, global route without overflow in strip and channels | overflow 9,042 (strip 15 and channels 173 congested gcells) | S2g | missed |
| top: two equal rows, channels at most 12 um | 725.6 x 386.1 um, channels 11.99 um | T2 | met |
| pins by side; fuse keep-out 40 x 60 um | checked on the placed databases | S2, T2 | met at placement |
| at most 36 scan chains, slice chains within 2% | 32 slice chains of 513 (0.0%), top 3 x 2,463 and 1 x 610 | S2, T2 | met; not simulated yet |
| MBIST of 72 macros, March C- | 21,127 cycles in RTL simulation; faults flag exactly their macro | bench `mbist`, `mbist_fault` | RTL only; netlist run open |
| top size (limit 1.5 x 32,000) | 42,504 logic cells | T3 | met |
| slice size (limit 1.5 x 48,000) | 11,889 cells | slice-synth | met |
| testbench, coverage 90% | 12 runs pass; lines 98.9%, branches 95.7% | `signoff --only bench,coverage` | met |
| mutants (26 of 30, 14 of 20) | slice 26 and 18; top 24 and 20 | `signoff --only mutants` | top two short |
| static IR drop, modes at FF, DRC, LVS, hand-off views | not run | | open |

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
Yosys with read_slang, Verilator 5, Icarus Verilog 13 and Python 3.11 with
pytest. `make model` also needs Debian's `rumur`.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off of lock, design and bench at both levels, unit tests, reference model tests, the slice flow through global placement with its layout check, and the early sign-off of both levels |
| `make bench` | the top-level testbench, every run |
| `make xcheck` | the four-state reset simulation (Icarus) |
| `make model` | the Murphi models (outside CI) |
| `make slice-place`, `make top-place` | the flow of each level through placement |
| `make signoff` | every level from a clean checkout, then the full sign-off |

## Open items

`signoff/pending` lists every miss that sign-off sees, with its figure. The
layout misses above (top timing, slice utilization and congestion) are the
project's own and are recorded in `runs/`. The next stages are the clock trees,
routing, the full `signoff` run in every mode, and the own scripts of scan shift,
MBIST on the final netlist and flat timing.

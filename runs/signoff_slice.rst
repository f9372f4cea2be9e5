.. ============================================================================
.. signoff_slice.rst  First full sign-off run of the routed slice
.. ============================================================================

=====================================
Run Record: Slice Sign-off, First Run
=====================================

1. Run
======

``signoff run signoff/fse_slice.toml -j 8`` on the routed slice of run S5
(``final.odb`` without the ECO, ``final.gds``), before the ``[[allow]]``
entries for structure were added. The verdict and the lines of the checks
that failed are below, as the tool printed them.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 19 s
   FAIL  structure    3 of 6 items passed, 31 s
   PASS  size         2 of 2 items passed, 31 s
   PASS  design       14 of 14 items passed, 42 s
   PASS  grid         7 of 7 items passed, 65 s
   PASS  equiv        6 of 6 items passed, 79 s
   PASS  lvs          7 of 7 items passed, 93 s
   PASS  crossings    6 of 6 items passed, 99 s
   PASS  routing      6 of 6 items passed, 178 s
   PASS  macros       11 of 11 items passed, 299 s
   PASS  parasitics   3 of 3 items passed, 328 s
   FAIL  electrical   1 of 25 items passed, 329 s
   PASS  corners      17 of 17 items passed, 329 s
   FAIL  slack        62 of 84 items passed, 329 s
   PASS  bench        15 of 15 items passed, 563 s
   PASS  rtl          6 of 6 items passed, 576 s
   PASS  power        3 of 3 items passed, 605 s
   PASS  coverage     3 of 3 items passed, 664 s
   PASS  exceptions   3 of 3 items passed, 672 s
   PASS  constrained  33 of 33 items passed, 672 s
   FAIL  clocks       11 of 20 items passed, 672 s
   PASS  sdc          38 of 38 items passed, 673 s
   PASS  gatesim      24 of 24 items passed, 732 s
   PASS  drc          3 of 3 items passed, 766 s
   FAIL  ir           0 of 2 items passed, 799 s
   PASS  mutants      2 of 2 items passed, 929 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s

   fail slew/func/SS: 385 pins over; worst column_repeater_3_139/A 0.685 ns (at most 0.32), column_repeater_2_139/A 0.6766 ns (at most 0.32)
   fail capacitance/func/SS: 1 pins over; worst _13130_/Y 51.46 fF (at most 46.08)
   fail setup/func/SS: -0.2493 ns (at least 0), u_mem_w0_p3.u_macro/rd_out[85] to u_rd.core_rd_data[85]$_SDFFE_PP0P_/D; 88 of 3141 endpoints miss, by 9.057 ns in all
   fail hold/func/FF: -0.076559 ns (at least 0), u_req.slot_lpn[98]$_DFFE_PP_/QN to u_mem_sb.u_macro/wd_in[18]; 289 of 3141 endpoints miss, by 4.991 ns in all
   fail hold/shift/SS: -0.44592 ns (at least 0), u_beat.page_done[5]$_SDFF_PN0_/QN to u_mem_sb.bypass[1]$_DFF_P_/SI; 503 of 4116 endpoints miss, by 57.62 ns in all
   fail port_skew/func/SS/clk: 0.068967 ns (at most 0.04444), u_req.req_data[12]$_SDFFE_PN0P_/CLK at 0.3722, mean 0.3033; 55 of 448 port registers over
   fail port_skew/capture/SS/clk: 0.21703 ns (at most 0.04444), u_rd.core_rd_data[52]$_SDFFE_PP0P_/CLK at 0.2724, mean 0.4895; 447 of 447 port registers over
   fail drop/VSS: 0.89186 % (at most 0.6), 6.24 mV at _14281_ (102.762, 97.2)
   fail drop/VDD: 0.78157 % (at most 0.6), 5.47 mV at _14278_ (102.762, 83.97)
   SIGNOFF FAIL fse_slice (not signed off): 22 passed; failed: structure, ir, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

2. Figures
==========

The run's own figures are listed below.

=============================  ==================
Figure                         Value
=============================  ==================
die (um)                       152.928 x 183.33
utilisation                    48.5%
wire length (um)               264,431
router violations              0
setup slack (ns)               -0.380
hold slack (ns)                -0.446
clock latency (ns)             0.489
clock slew (ps)                49.2
power (mW)                     47.1
macro power (mW)               39.0
IR drop                        0.89% (6.24 mV)
=============================  ==================

3. Open Items
=============

Structure passes with the allowances now in ``signoff/fse_slice.toml``
(``--only structure``: 7 of 7). The timing, electrical and clock misses are
for the ECO stage, which did not finish. The drop exceeds the slice's 0.6%
share, and the grid (M5 straps every 5.4 um) has not been revised. Each miss
stands in ``signoff/pending``.

Second Run (S8)
===============

``signoff run signoff/fse_slice.toml -j 5 --record`` on the slice of run S8
(Run Record: Slice Closure), with the pending rows of clocks and ir removed
and those of slack and electrical given the new figures. The verdict was
SIGNOFF OPEN: every check that failed is on the pending list, and the run
wrote the first row of ``runs/signoff.csv``.

.. code-block:: text

   OPEN  electrical   13 of 25 items passed, 414 s
   OPEN  slack        81 of 84 items passed, 414 s
   PASS  clocks       20 of 20 items passed, 737 s
   PASS  ir           2 of 2 items passed, 805 s
   PASS  drc          3 of 3 items passed, 1068 s
   PASS  mutants      2 of 2 items passed, 1231 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=2004.6 wire_length_um=2.6418e+05 power_mw=46.407 period_ns=0.8888 setup_slack_ns=-0.11714 hold_slack_ns=0.0097 ...
   SIGNOFF OPEN fse_slice (not signed off): 25 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

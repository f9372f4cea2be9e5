.. ============================================================================
.. signoff_top.rst  Full sign-off runs of the top
.. ============================================================================

=========================
Run Record: Top Sign-off
=========================

1. Run
======

``signoff run signoff/fse_top.toml -j 8`` on the top of run T6 (detailed
route stopped after pass 0, no ECO; Run Record: Top Detailed Route), with
the slice views and GDS of run S8. The configuration had no crossing or
allow entries yet. The lines below are those that the run had printed when
this record was written, as the tool printed them.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 29 s
   PASS  placement    4 of 4 items passed, 70 s
   PASS  design       14 of 14 items passed, 74 s
   FAIL  structure    4 of 6 items passed, 81 s
   PASS  equiv        6 of 6 items passed, 151 s
   PASS  bench        17 of 17 items passed, 189 s
   FAIL  crossings    3 of 6 items passed, 194 s
   PASS  coverage     3 of 3 items passed, 195 s
   PASS  grid         7 of 7 items passed, 204 s
   FAIL  macros       6 of 7 items passed, 399 s
   PASS  gatesim      24 of 24 items passed, 640 s
   PASS  rtl          6 of 6 items passed, 774 s
   PASS  power        5 of 5 items passed, 851 s
   PASS  parasitics   3 of 3 items passed, 940 s
   FAIL  electrical   1 of 25 items passed, 942 s
   PASS  corners      17 of 17 items passed, 944 s
   FAIL  slack        33 of 78 items passed, 945 s
   FAIL  lvs          6 of 7 items passed, 1178 s
   PASS  ir           2 of 2 items passed, 1534 s
   PASS  mutants      2 of 2 items passed, 1778 s
   FAIL  routing      4 of 46 items passed, 4976 s
   FAIL  drc          3 of 25 items passed, 5343 s

   fail lef/fse_slice: 13 differences from the LEF that the layout was made with: the obstructions on LVTN, ...
   fail slew/func/SS: 4240 pins over; worst _71122_/A1 2.125 ns (at most 0.32), _65979_/B2 2.125 ns (at most 0.32)
   fail capacitance/func/SS: 50 pins over; worst _54983_/Y 153.7 fF (at most 92.16), ...
   fail setup/func/SS: -1.4863 ns (at least 0), u_xbar.beat_data_n_q[947]$_DFF_P_/QN to g_slice[7].u_slice/beat_data[51]; 3544 of 18056 endpoints miss, by 850.6 ns in all
   fail hold/func/SS: -0.40352 ns (at least 0), g_slice[6].u_slice/req_data[8] to g_xlate[6].u_xlate.s1_tag_q[8]$_DFFE_PP_/D; 1850 of 18072 endpoints miss, by 154 ns in all
   fail output_hold/func/SS: -0.2403 ns (at least 0), g_slice[3].u_slice/core_win_ready[0] to core_win_ready[6]; 1046 of 1535 endpoints miss, by 131.3 ns in all
   fail recovery/func/SS: -0.12945 ns (at least 0), rst_n to u_reset_sync_clk.stage[0]$_DFF_PN0_/RESETN; 2 of 237 endpoints miss, by 0.2554 ns in all
   fail shorts: 2384 shorts: VDD to VSS to _00001_ to _00004_, core_rd_addr[55] to net7961, ...

The static drop was 1.54% on VDD and 1.64% on VSS (limit 1.8%), with the
bumps as sources, at 0.424 W. Routing failed on the router's own
violations (cut shorts, cut spacing, end-of-line) and DRC on the same. The
clocks, exceptions, constrained and sdc checks had not ended when this
record was written, about 95 minutes into the run, so the run has no verdict
line.

2. Diagnosis
============

- structure and crossings: the configuration lacked the top's entries. They
  were added (reset synchronizers and their scan bypass, the APB and TAP
  handshakes and their held data, ``trst_n``, ``scan_in``, the slices'
  resets, the reserved request bits and the APB byte offset), and
  ``--only crossings,structure`` then passed 13 of 13 and 7 of 7 items.
- macros: the top was placed and routed on the slice abstract of run S5,
  before the slice's power grid gained its strap pairs (S6).
- slack and electrical: no repair ran after the clock tree, and the global
  route's 20 passes detoured the boundary nets. The worst paths run from the
  beat registers in the west band to the slices of the east column and from
  the slices' request ports to the translators.
- lvs, routing and drc: the shorts and spacing errors are those of the
  unconverged detailed route.

Each failing check has a row in ``signoff/pending``.

3. Second Run, to a Verdict
===========================

The same top (T6) was run again, whole, from a checkout of the commit of
the first run's record (d6b9c50) with its own copies of the top's and the
slice's files, so that the next top run could use the build folder:
``signoff run signoff/fse_top.toml -j 6``, 12:39 to 14:45 (about 126
minutes; the clocks check ended at 6,878 s and drc at 7,363 s). The run was not
recorded (``--record`` was not given), and the checkout had no slice run of
its own, so ``record`` and ``levels`` fail for those reasons alone. The
configuration now holds the crossing and allow entries, and ``structure``
and ``crossings`` pass. Its lines:

.. code-block:: text

   PASS  size         2 of 2 items passed, 34 s
   PASS  structure    7 of 7 items passed, 102 s
   PASS  design       14 of 14 items passed, 117 s
   PASS  equiv        6 of 6 items passed, 140 s
   PASS  placement    4 of 4 items passed, 166 s
   PASS  bench        17 of 17 items passed, 225 s
   PASS  crossings    13 of 13 items passed, 266 s
   PASS  grid         7 of 7 items passed, 379 s
   PASS  coverage     3 of 3 items passed, 416 s
   OPEN  macros       6 of 7 items passed, 418 s
   PASS  power        5 of 5 items passed, 902 s
   PASS  rtl          6 of 6 items passed, 1142 s
   PASS  gatesim      24 of 24 items passed, 1393 s
   PASS  parasitics   3 of 3 items passed, 1416 s
   OPEN  electrical   1 of 25 items passed, 1420 s
   OPEN  slack        33 of 78 items passed, 1423 s
   PASS  corners      17 of 17 items passed, 1423 s
   OPEN  lvs          6 of 7 items passed, 1528 s
   PASS  ir           2 of 2 items passed, 1793 s
   OPEN  routing      4 of 46 items passed, 4531 s
   PASS  mutants      2 of 2 items passed, 5237 s
   FAIL  clocks       31 of 44 items passed, 6878 s
   PASS  constrained  33 of 33 items passed, 6879 s
   PASS  exceptions   3 of 3 items passed, 6879 s
   PASS  sdc          40 of 40 items passed, 6885 s
   OPEN  drc          3 of 25 items passed, 7363 s
   FAIL  levels       0 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF FAIL fse_top (not signed off): 20 passed; failed: clocks, levels, record; open: macros, routing, drc, lvs, slack, electrical; not applicable: lock, frozen, antenna, rebuilt, faults

   fail port_skew/func/SS/clk: 0.11978 ns (at most 0.04444), u_xbar.in_data_q[485]$_DFF_P_/CLK at 1.777, mean 1.658; 925 of 1656 port registers over
   fail slew/func/TT: 138.95 ps (at most 60), u_apb.sb_rd_valid[4]$_SDFF_PN0_/CLK; 13 of 8360 pins over
   fail levels fse_slice: no run of its own has judged this GDS; see 'signoff help levels'
   error run: runs/signoff.csv has no row for fse_top: run once with --record, and commit it
   figures: ... power_mw=53.092 period_ns=0.8888 setup_slack_ns=-1.4863 hold_slack_ns=-0.40352 timed_endpoints=79228

``clocks`` fails on the port registers' spread (119.8 ps at SS against
44.4 ps: the flash input registers in the crossbar fence arrive 119 ps
after the mean of the port registers) and on 13 clock pins with over 60 ps
of slew at TT (worst ``u_apb.sb_rd_valid[4]``, 139 ps). The T6 tree
balances its taps, not the registers behind them, and the crossbar fence's
band tree (4,796 registers in T8) is the deepest. It has a pending row. The slack, electrical, lvs, routing and drc figures are those of the
first run; the first run's ``macros`` FAIL is now OPEN against its pending
row.

4. Run on T8
============

``signoff run signoff/fse_top.toml -j 8 --record`` on the top of run T8
(detailed route stopped after two passes, no ECO; Run Record: Top Detailed
Route, section 5), with the slice views and GDS of S8, 16:10 to 17:55
(6,243 s). Its lines, as the tool printed them:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 49 s
   PASS  placement    4 of 4 items passed, 79 s
   PASS  design       14 of 14 items passed, 90 s
   PASS  structure    7 of 7 items passed, 94 s
   PASS  equiv        6 of 6 items passed, 188 s
   PASS  bench        17 of 17 items passed, 206 s
   PASS  grid         7 of 7 items passed, 233 s
   PASS  coverage     3 of 3 items passed, 308 s
   FAIL  macros       7 of 8 items passed, 490 s
   PASS  gatesim      24 of 24 items passed, 848 s
   PASS  rtl          6 of 6 items passed, 1009 s
   PASS  crossings    13 of 13 items passed, 1049 s
   PASS  power        5 of 5 items passed, 1138 s
   PASS  mutants      2 of 2 items passed, 1218 s
   PASS  parasitics   3 of 3 items passed, 1238 s
   OPEN  electrical   1 of 25 items passed, 1243 s
   OPEN  slack        43 of 78 items passed, 1247 s
   PASS  corners      17 of 17 items passed, 1248 s
   OPEN  lvs          6 of 7 items passed, 1764 s
   FAIL  ir           1 of 2 items passed, 2083 s
   OPEN  routing      4 of 43 items passed, 5713 s
   OPEN  clocks       31 of 44 items passed, 6181 s
   PASS  exceptions   3 of 3 items passed, 6182 s
   PASS  constrained  33 of 33 items passed, 6182 s
   PASS  sdc          40 of 40 items passed, 6190 s
   OPEN  drc          3 of 22 items passed, 6243 s
   FAIL  levels       0 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF FAIL fse_top (not signed off): 20 passed; failed: macros, ir, levels; open: routing, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

   fail pending/*: nothing fails under the pending row fse_top:macros: remove the row
   fail setup/func/SS: -1.2505 ns (at least 0), u_xbar.beat_data_n_q[457]$_DFF_P_/QN to g_slice[3].u_slice/beat_data[73]; 3512 of 18072 endpoints miss, by 772.5 ns in all
   fail hold/func/SS: -0.37655 ns (at least 0), u_bist.bist_start$_SDFF_PN0_/QN to u_bist.guard[0]$_SDFFE_PP0P_/SI; 1004 of 18088 endpoints miss, by 108.6 ns in all
   fail removal/func/SS: -0.15821 ns (at least 0), u_reset_sync_clk.stage[1]$_DFF_PN0_/QN to rst_group_n[18]$_DFF_PN0_/RESETN; 1 of 27 endpoints miss, by 0.1582 ns in all
   fail output_setup/shift/SS: -0.09019 ns (at least 0), g_slice[4].u_slice/scan_out[1] to scan_out[17]; 1 of 1535 endpoints miss, by 0.09019 ns in all
   fail slew/func/SS: 6311 pins over; worst _66475_/A1 2.454 ns (at most 0.32), _64748_/A1 2.423 ns (at most 0.32)
   fail capacitance/func/SS: 129 pins over; worst _52879_/Y 174.8 fF (at most 92.16), _53561_/Y 153.6 fF (at most 92.16)
   fail shorts: 974 shorts: VDD to VSS to _00018_ to _00045_, flash_rsp_data[410] to net22635, ...
   fail drop/VSS: 3.3993 % (at most 1.8), 23.8 mV at wire11598 (172.098, 382.86)
   fail port_skew/func/SS/clk: 0.056864 ns (at most 0.04444), u_xbar.g_steer[1].hit_any[1]$_SDFF_PN0_/CLK at 1.434, mean 1.378; 28 of 1656 port registers over
   fail slew/func/TT: 88.949 ps (at most 60), g_xlate[3].u_xlate.req_ack_id[0]$_SDFFE_PN0P_/CLK; 19 of 8368 pins over
   fail fse_slice: build/signoff/fse_slice/report.json says OPEN, but changed since: rtl/top/fse_top.sv
   figures: ... cell_area_um2=10687 wire_length_um=2.2612e+06 power_mw=425.41 period_ns=0.8888 setup_slack_ns=-1.2505 hold_slack_ns=-0.37655 timed_endpoints=79292

Diagnosis:

- macros passes on T8's own abstract; only the stale pending row failed it,
  and the row is removed.
- ir: VDD passes; VSS drops 3.40% (limit 1.8%) at a buffer in the rows
  between the north slice row and the die edge, where 1,258 logic cells
  stand. How the grid feeds those rows was not examined. The row was added
  to ``signoff/pending`` after the check had run, so this run reports it as
  failed; it has a pending row now.
- levels: the slice's own sign-off run (S8) predates the RTL change of
  b8b057f, and that run read ``rtl/top/fse_top.sv`` too (the slice is
  tested where it stands, in the top's bench), so the check takes it as
  stale. The slice's layout did not change; its run is to be made
  again on the frozen RTL.
- slack, electrical, clocks, lvs, routing, drc: the unconverged route with
  no repair after the global route, and the translators' handshakes; the
  pending rows carry the figures. drc fails 19 of 22 deck items, nearly all
  on M4 to M7 spacing and bends (M4.S.2 3,034, M5.S.2 930, M4.AUX.3 758,
  M4.S.1 654, M6.S.2 346).
- power: 425.4 mW at the top, each slice counted with the 46.41 mW of its
  own run (T6's second run, made from a checkout without the slice's run,
  counted the slices by their Liberty only and reported 53.1 mW).

5. Run on T25c-F
================

``signoff run signoff/fse_top.toml -j 10 --record`` on the top of run
T25c-F: the request-ahead RTL, T25's floorplan with the middle channel's
mouth free of cells, the repair on the global route, three passes of the
detailed route (67,499 violations) and the final stage without an ECO
(Run Record: Top Detailed Route, sections 10 and 12). The slice's views
and GDS are those of S16a and S17, while the top's layout was made with the
abstract of S14g. Its lines, as the tool printed them:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 32 s
   PASS  design       14 of 14 items passed, 68 s
   PASS  structure    7 of 7 items passed, 88 s
   PASS  bench        17 of 17 items passed, 126 s
   PASS  equiv        6 of 6 items passed, 133 s
   PASS  coverage     3 of 3 items passed, 173 s
   PASS  placement    4 of 4 items passed, 176 s
   PASS  crossings    13 of 13 items passed, 213 s
   PASS  grid         7 of 7 items passed, 287 s
   PASS  gatesim      24 of 24 items passed, 622 s
   PASS  rtl          6 of 6 items passed, 861 s
   PASS  mutants      2 of 2 items passed, 874 s
   FAIL  macros       6 of 7 items passed, 884 s
   PASS  power        5 of 5 items passed, 1185 s
   PASS  parasitics   3 of 3 items passed, 1381 s
   OPEN  electrical   13 of 25 items passed, 1385 s
   OPEN  slack        59 of 78 items passed, 1388 s
   PASS  corners      17 of 17 items passed, 1388 s
   FAIL  ir           2 of 3 items passed, 1719 s
   OPEN  lvs          6 of 7 items passed, 4059 s
   OPEN  drc          3 of 19 items passed, 4126 s
   OPEN  routing      4 of 40 items passed, 5080 s
   OPEN  clocks       40 of 44 items passed, 5115 s
   PASS  constrained  33 of 33 items passed, 5116 s
   PASS  exceptions   3 of 3 items passed, 5116 s
   PASS  sdc          40 of 40 items passed, 5120 s
   OPEN  levels       0 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF FAIL fse_top (not signed off): 20 passed; failed: macros, ir; open: routing, drc, lvs, slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

   fail lef/fse_slice: 11 differences from the LEF that the layout was made with: the obstructions on LVTN, ...
   fail pending/*: nothing fails under the pending row fse_top:ir: remove the row
   fail setup/func/SS: -0.18128 ns (at least 0), u_apb.sb_rd_index[3]$_DFFE_PP_/QN to slice_sb_rd_index[0][21]$_SDFF_PN0_/D; 1072 of 26808 endpoints miss, by 38.88 ns in all
   fail output_setup/func/SS: -0.074734 ns (at least 0), g_chan[7].u_chan.flash_flush$_SDFFE_PN1P_/QN to flash_flush[7]; 5 of 1507 endpoints miss
   fail hold/func/FF: -0.020885 ns (at least 0), g_slice[0].u_slice/req_valid to g_cross[0].u_cross.band_req_valid$_SDFF_PN0_/D; 58 of 26832 endpoints miss
   fail recovery/capture/SS: -0.03815 ns (at least 0), rst_n to rst_group_n[30]$_DFF_PN0_/RESETN; 3 of 253 endpoints miss
   fail slew/func/SS: 7267 pins over; worst u_xbar.beat_data_q[180]$_DFF_P_/SI 0.9724 ns (at most 0.32), _111725_/A1 0.7924 ns (at most 0.32)
   fail slew/func/TT: 77.292 ps (at most 60), u_bist.fail_in[44]$_DFF_P_/CLK; 1 of 12752 pins over
   fail shorts: 1418 shorts: VDD to VSS to _000026_ to _000031_, ...
   fail rule/M4.S.2: 3012 of 'Min. horizontal spacing between M4 : 40nm' at (9.24, 148.43) in fse_top, ...
   fail fse_slice: no run of its own has judged this GDS; see 'signoff help levels'
   figures: ... cell_area_um2=13851 wire_length_um=2.1456e+06 power_mw=60.913 setup_slack_ns=-0.18128 hold_slack_ns=-0.020885 timed_endpoints=1.1434e+05 exceptions=46 excepted_endpoints=8064

The table compares it with the run on T8.

==========================  ========================  ========================
Check                       T8                        T25c-F
==========================  ========================  ========================
setup, func SS              -1,250.5 ps, 3,512 ends   -181.3 ps, 1,072 ends
hold                        -376.6 ps                 -20.9 ps (FF)
slew pins at SS             6,311 (worst 2,454 ps)    7,267 (worst 972 ps)
capacitance pins at SS      129                       0
port register spread, clk   56.9 ps                   33.7 ps
clock pins over 60 ps, TT   19                        1 (77.3 ps)
static drop                 VSS 3.40%                 1.04% (see below)
LVS shorts                  974                       1,418
routing rule items failing  39 of 43                  36 of 40
DRC deck items failing      19 of 22                  16 of 19
==========================  ========================  ========================

Diagnosis:

- macros fails because the top's layout was made with the slice abstract
  of S14g, and the run compares it with the final slice's (S16a). The next
  top build from placement takes the final views.
- ir passes on both nets (1.04% here, 1.56% in the second run below, limit 1.8%); the row kept open
  from T8 failed it and is removed. The rows kept 0.81 um from the slices
  (the floorplan fix after T8) feed the rails next to the slice rows.
- levels and power: the slice's GDS in the build folder was the one that
  S17's rerun of the flow wrote, which no run of the slice's own had
  judged, so the top counted the slices by their Liberty views alone and
  its power (60.9 mW) and drop leave the slices' current out.
- slack: the worst setup paths end in slice 0's copy of the scoreboard read
  index and in slice 6's beat data from its channel stage, the classes of
  Run Record: Top Detailed Route, section 10. Hold misses only at the slices'
  request ports into their channel stages, by up to 20.9 ps at FF.
- electrical: no repair ran after the detailed route. The worst pin is a
  crossbar register's scan input (972 ps).
- routing, LVS and DRC fail on the router's own violations. Of the 58,828
  in the routing check's list, 55,698 (95%) lie at x below 100 um, in the
  west band, and 2,236 more in the middle channel up to x = 250 um.

A second run (``-j 12 --record``, 4,727 s) read the slice GDS of S16a, which
S16a's own run judged, in place of S17's rebuilt copy, with the top's GDS
merged again from it:

.. code-block:: text

   PASS  power        5 of 5 items passed, 1032 s
           note: each fse_slice counts with the 47.57 mW of its own run
   PASS  ir           2 of 2 items passed, 3310 s
   SIGNOFF OPEN fse_top (not signed off): 21 passed; open: macros, routing, drc, lvs, slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

Power is 441.5 mW and the static drop 1.47% on VDD and 1.56% on VSS (limit
1.8%). Every other figure is that of the first run. Its figures replace the
first run's in ``runs/signoff.csv`` (``--record``).

6. Partial Run on T29, the Repaired RTL
=======================================

T29's route (three passes, 69,304 violations) was finished without an ECO
(``TOP_ECO=none``): extraction, netlist and GDS by ``make top-gds`` on
560ff7c. The run ``signoff run signoff/fse_top.toml --only
crossings,slack,clocks,electrical -j 12`` was made in a separate checkout
at ce89d05; routing, DRC, LVS, IR, power, gate simulation and the other
checks were not run on it, for time, and the clocks check had not
printed its line 38 minutes into the run, when this record was written.
The lines that it had printed:

.. code-block:: text

   PASS  crossings    13 of 13 items passed, 99 s
   OPEN  electrical   13 of 25 items passed, 712 s
   OPEN  slack        50 of 78 items passed, 713 s

   fail setup/func/SS: -0.3185 ns (at least 0), u_rsp_sched.open_q[11]$_SDFF_PN1_/QN to u_rsp_sched.g_chan_state[1].age_q[3]$_SDFFE_PP0N_/D; 2120 of 27416 endpoints miss, by 147.2 ns in all
   fail setup/func/TT: -0.10708 ns (at least 0), req_enable$_SDFF_PN0_/QN to slice_req_enable[3]$_SDFF_PN0_/D; 241 of 27416 endpoints miss, by 13.38 ns in all
   fail setup/func/FF: -0.024195 ns (at least 0), req_enable$_SDFF_PN0_/QN to slice_req_enable[3]$_SDFF_PN0_/D; 2 of 27416 endpoints miss
   fail output_setup/func/SS: -0.021515 ns (at least 0), u_rsp_sched.flash_rsp_grant_slice[6]$_SDFF_PN0_/QN to flash_rsp_grant_slice[6]; 4 of 1507 endpoints miss
   fail hold/func/SS: -0.001619 ns (at least 0), g_slice[6].u_slice/req_data[29] to g_cross[6].u_cross.band_req_data[29]$_DFF_P_/D; 1 of 27439 endpoints miss
   fail hold/func/FF: -0.011673 ns (at least 0), g_slice[0].u_slice/req_data[37] to g_cross[0].u_cross.band_req_data[37]$_DFF_P_/D; 18 of 27439 endpoints miss
   fail recovery/func/SS: -0.080258 ns (at least 0), u_reset_sync_clk.stage[1]$_DFF_PN0_/QN to rst_group_n[34]$_DFF_PN0_/RESETN; 4 of 254 endpoints miss
   fail recovery/capture/SS: -0.15336 ns (at least 0), rst_n to rst_group_n[34]$_DFF_PN0_/RESETN; 10 of 254 endpoints miss
   fail slew/func/SS: 7912 pins over; worst g_xlate[1].u_xlate.link_data_q[0][72]$_DFFE_PP_/SI 1.223 ns (at most 0.32)
   fail slew/func/TT: 3476 pins over
   fail slew/func/FF: 2701 pins over

The crossings check passes on the changed APB and TAP units. The worst
setup path is the return scheduler's window-open flop into a channel's
age counter, the class of Run Record: Top Detailed Route, section 14.
Against T25c-F (section 5), on the RTL before the repairs: setup at SS
-318.5 ps against -181.3 ps (2,120 failing endpoints against 1,072), hold
at FF -11.7 ps against -20.9 ps, slew pins at SS 7,912 against 7,267.

7. Full Run on T29
==================

``signoff run signoff/fse_top.toml -j 8 --record`` on T29's finished route
(the database of section 6), in a separate checkout at 751ad47, with the
slice views and GDS of S19. It took 5,450 s. The lines as the tool printed
them:

.. code-block:: text

   PASS  size         2 of 2 items passed, 45 s
   PASS  placement    4 of 4 items passed, 50 s
   PASS  design       14 of 14 items passed, 90 s
   PASS  structure    7 of 7 items passed, 96 s
   PASS  equiv        6 of 6 items passed, 111 s
   PASS  bench        17 of 17 items passed, 139 s
   PASS  grid         7 of 7 items passed, 158 s
   PASS  coverage     3 of 3 items passed, 371 s
   FAIL  macros       7 of 8 items passed, 394 s
   PASS  crossings    13 of 13 items passed, 398 s
   PASS  gatesim      24 of 24 items passed, 875 s
   PASS  power        5 of 5 items passed, 960 s
   PASS  parasitics   3 of 3 items passed, 1146 s
   OPEN  electrical   13 of 25 items passed, 1150 s
   OPEN  slack        50 of 78 items passed, 1153 s
   PASS  corners      17 of 17 items passed, 1153 s
   PASS  rtl          6 of 6 items passed, 1292 s
   PASS  ir           2 of 2 items passed, 1496 s
   PASS  mutants      2 of 2 items passed, 3247 s
   OPEN  lvs          6 of 7 items passed, 3772 s
   OPEN  routing      4 of 41 items passed, 5143 s
   OPEN  clocks       40 of 44 items passed, 5432 s
   PASS  constrained  33 of 33 items passed, 5433 s
   PASS  exceptions   3 of 3 items passed, 5433 s
   PASS  sdc          40 of 40 items passed, 5438 s
   OPEN  drc          3 of 19 items passed, 5450 s
   OPEN  levels       0 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF FAIL fse_top (not signed off): 20 passed; failed: macros; open: routing, drc, lvs, slack, clocks, electrical, levels; not applicable: lock, frozen, antenna, rebuilt, faults, record

   fail pending/*: nothing fails under the pending row fse_top:macros: remove the row
   fail setup/func/SS: -0.3185 ns (at least 0), u_rsp_sched.open_q[11]$_SDFF_PN1_/QN to u_rsp_sched.g_chan_state[1].age_q[3]$_SDFFE_PP0N_/D; 2120 of 27416 endpoints miss, by 147.2 ns in all
   fail hold/func/FF: -0.011673 ns (at least 0), g_slice[0].u_slice/req_data[37] to g_cross[0].u_cross.band_req_data[37]$_DFF_P_/D; 18 of 27439 endpoints miss, by 0.1286 ns in all
   fail recovery/capture/SS: -0.15336 ns (at least 0), rst_n to rst_group_n[34]$_DFF_PN0_/RESETN; 10 of 254 endpoints miss, by 0.6446 ns in all
   fail slew/func/TT: 79.172 ps (at most 60), u_apb.sb_rd_valid[7]$_SDFF_PN0_/CLK; 2 of 13057 pins over
   fail shorts: 1664 shorts: VDD to VSS to _000004_ to _000036_, _019690_ to _019729_, ...
   fail rule/M4.S.2: 2988 of 'Min. horizontal spacing between M4 : 40nm' at (9.03, 227.48) in fse_top, ...
   fail fse_slice: /var/cache/fse/build/signoff_slice/report.json says OPEN

The only failed check is ``macros``, and it fails on the project's own
list: T29 was laid out with the views of S19, the slice that the run
judges, so the pending row kept from T25c-F (laid out with S14g's
abstract) has nothing left to cover and was removed (4502160). A run
at that commit with ``--only macros,levels,goals -j 4`` then printed
``PASS  macros  7 of 7 items passed`` and levels open as before; its goals
check ended in an error, since that run measured neither goal figure
(bench and size were not in it), so the choice of checks, not the design,
made it. Every other miss is open under its pending row, each row now with
T29's figures. The table compares the run with the one on T25c-F (section 5),
on the RTL before the scheduler, snapshot and select repairs.

==========================  ========================  ========================
Check                       T25c-F                    T29
==========================  ========================  ========================
setup, func SS              -181.3 ps, 1,072 ends     -318.5 ps, 2,120 ends
setup TNS, func SS          -38.9 ns                  -147.2 ns
setup at TT, FF             not read                  -107.1 ps, -24.2 ps
setup, shift SS             not read                  +190.9 ps
hold (worst corner)         -20.9 ps (FF)             -11.7 ps (FF)
recovery, capture SS        -38.2 ps                  -153.4 ps
slew pins at SS             7,267 (worst 972 ps)      7,912 (worst 1,223 ps)
clock pins over 60 ps, TT   1 (77.3 ps)               2 (79.2 ps)
port register spread, clk   33.7 ps                   36.9 ps
power                       441.5 mW                  442.1 mW
static drop                 1.56% (VSS)               1.56%
router violations (check)   58,828                    61,571
LVS shorts                  1,418                     1,664
routing rule items failing  36 of 40                  37 of 41
DRC deck items failing      16 of 19                  16 of 19 (7,593 markers)
mutants                     pass                      pass (93.3%, control 100%)
coverage                    pass                      pass (99.5% lines, 96.8% branches)
==========================  ========================  ========================

Diagnosis:

- slack: the worst class is the return scheduler's window-open state. In
  the worst path the launch flop ``open_q[11]`` drives three stacked
  buffers (47, 214 and 203 ps, most of it wire) before the first gate, and
  the path then needs 584 ps of logic through the pair logic to channel
  1's age counter; the launch tap (west 1) also arrives 96.5 ps after the
  capture tap (west 0). The data path is 1,118 ps against the 889 ps
  period. The scheduler's cells spread over 94 x 165 um of the west band
  (x = 3 to 97 um, y = 19 to 184 um on the repaired global route). A copy
  of the window-open state beside each channel's pair logic would remove
  most of the 464 ps of buffered wire; it is not in the RTL (README,
  open items). The capture and bist modes share func's worst path, so
  the select's case analysis (section 4.4 of the specification) leaves
  their worst paths unchanged.
- hold misses only at the slices' request data into their channel
  stages, by up to 11.7 ps at FF, in every mode.
- recovery: the reset group flop ``rst_group_n[34]`` of a channel stage is
  reached through eight repeaters from the reset synchronizer in the
  middle channel (func, 80.3 ps) and from the ``rst_n`` port in capture, where the
  synchronizer is bypassed (153.4 ps).
- routing, LVS and DRC fail on the router's own violations: 58,387 of the
  61,571 in the routing check's list (94.8%) lie at x below 100 um, in
  the west band, and 1,776 more in the middle channel up to x = 250 um.
  One DRC spot (M3.W.1 at 292.6, 196.8 um) lies in the east band.
- electrical: no repair ran after the detailed route. The worst pin is a
  translator link register's scan input (1,223 ps).

The project's own checks on the same databases (own-checks of ``make
signoff``, run one by one in the same checkout):

============================  =============================================
Check                         Result
============================  =============================================
``make netlist-sim``          cell models pass; scan shift through all 36
                              chains passes (slice chains 603 to 606 flops,
                              the top's three clk chains 4,063 each and the
                              pclk chain 610); MBIST from the TAP and from
                              APB in 21,127 cycles, 72 pass and 8 done bits,
                              and one stuck bit flags exactly its macro
                              (slice 6, macro 3)
``make flat-timing``          FAIL in all eight sessions: func SS setup
                              -318.5 ps (TNS -145.0 ns), hold -20.6 ps at SS
                              and -21.8 ps at FF (slice request and MBIST
                              result outputs into the top); shift setup met
                              (+163.2 ps at SS)
``make routed-layout-check``  slice FAIL on utilization (49.5% of
                              27,674 um2 against 51 to 53%, the area goal's
                              miss); top FAIL on the keep-out (net1970 on
                              M1, net14221 on M2 of the unconverged route),
                              every other item passes (SLVT 16.5%, 36
                              chains, channels at most 12 um)
``make handoff``              GDS, LEF, Liberty per corner, netlist, SPEF
                              and resolved SDC of both levels written; each
                              delivered SDC (four modes a level, no source
                              line and no helper call) read by a plain timer
                              against the delivered netlist: SDC CHECK PASS
                              at both levels
============================  =============================================

8. Full Run on T29-V
====================

``signoff run signoff/fse_top.toml -j 12 --record`` on T29-V, T29's route
with the flavour-swap ECO (Run Record: Top Detailed Route, section 16),
in a separate checkout at 0af37ab, with the slice views and GDS of S19.
It took 5,594 s. The lines that differ from section 7:

.. code-block:: text

   PASS  macros       7 of 7 items passed, 858 s
   OPEN  electrical   13 of 25 items passed, 1239 s
   OPEN  slack        53 of 78 items passed, 1243 s
   SIGNOFF OPEN fse_top (not signed off): 21 passed; open: routing, drc, lvs, slack, clocks, electrical, levels; not applicable: lock, frozen, antenna, rebuilt, faults, record

   fail setup/func/SS: -0.3188 ns (at least 0), u_rsp_sched.open_q[11]$_SDFF_PN1_/QN to u_rsp_sched.g_chan_state[1].age_q[3]$_SDFFE_PP0N_/D; 845 of 27416 endpoints miss, by 80.02 ns in all
   fail output_setup/func/SS: -0.001984 ns (at least 0), u_rsp_sched.flash_rsp_grant_slice[2]$_SDFF_PN0_/QN to flash_rsp_grant_slice[2]; 1 of 1507 endpoints miss
   fail recovery/capture/SS: -0.072421 ns (at least 0), rst_n to rst_group_n[34]$_DFF_PN0_/RESETN; 8 of 254 endpoints miss
   fail slew/func/SS: 7542 pins over; worst g_xlate[1].u_xlate.link_data_q[0][72]$_DFFE_PP_/SI 1.223 ns (at most 0.32)

The run is SIGNOFF OPEN: no check fails, and every open one is under its
pending row, now with T29-V's figures. Routing, DRC, LVS and the clocks
check read exactly as on T29, since the ECO changed no wire.

==========================  ========================  ========================
Check                       T29                       T29-V
==========================  ========================  ========================
setup, func SS              -318.5 ps, 2,120 ends     -318.8 ps, 845 ends
setup TNS, func SS          -147.2 ns                 -80.0 ns
setup at TT, FF             -107.1 ps, -24.2 ps       -107.1 ps, -24.2 ps
output setup, SS            -21.5 ps, 4 ends          -2.0 ps, 1 end
hold (worst corner)         -11.7 ps (FF)             -11.7 ps (FF)
recovery, func SS           -80.3 ps                  met
recovery, capture SS        -153.4 ps                 -72.4 ps
slew pins at SS             7,912                     7,542
power                       442.1 mW                  442.3 mW
static drop                 1.56%                     1.56%
SLVT share (layout check)   16.5%                     19.9%
router violations (check)   61,571                    61,571
LVS shorts                  1,664                     1,664
==========================  ========================  ========================

The own checks on T29-V, in the same checkout: ``make netlist-sim``
passes as on T29 (36 chains shift, MBIST from the TAP and APB with 72
pass bits, the stuck bit flags slice 6, macro 3); ``make flat-timing``
reads func SS -318.8 ps (TNS -79.6 ns) and hold -20.6 ps at SS and -21.8 ps
at FF, failing in all eight sessions; the top's routed-layout check fails
only on the keep-out's two wires. The top's views (``flow/top/views.tcl``,
one session a corner) and resolved SDCs (``make top-sdc``) were written
again from T29-V, and ``make top-sdc-check`` passes on all four modes.
These were run by hand or as single make targets without prerequisites,
since make, which compares dates, would have rebuilt both levels in a
checkout newer than the databases.

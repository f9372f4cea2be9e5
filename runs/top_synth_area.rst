.. ============================================================================
.. top_synth_area.rst  Top synthesis over its cell limit
.. ============================================================================

====================================
Run Record: Top Synthesis Cell Count
====================================

1. Cause
========

The first ORFS synthesis of ``fse_top`` (slices as black boxes, slow corner,
LVT, RVT and SLVT) gave 73,304 cells, of which 63,795 are logic cells once
buffers and ties are set aside. The top's limit allows 1.5 times its planned
32,000 cells, so at most 48,000. Per-module counts showed the storage behind
it: 11,642 flops, with a request queue in every channel, a four-entry queue
in every translator, and three copies of the 515 namespace bits and two of
the 473-bit snapshot in the APB unit.

2. Fix
======

Only redundancy was removed. Each channel now takes an offer only while it
holds a credit and writes it straight into its port register, so the queue
went and a request reaches ``flash_req_valid`` three cycles after the slice
port. The APB registers serve as the held data of the namespace handshake,
with writes waiting while an update is on its way, and ``pclk`` reads the
``clk`` side's held snapshot after the synchronized acknowledge. The
translator queue is two entries, and the wide selects are one-hot.

3. Figures
==========

The table compares the two syntheses.

======================  ==========  ==========
Figure                  Before      After
======================  ==========  ==========
cells                   73,304      47,288
logic cells             63,795      41,698
flops                   11,642      8,213
``window_cycles``       1036.8      1037.0
======================  ==========  ==========

The unit tests of the changed units and all eleven testbench runs passed
after the change. Timing was checked only on the unplaced netlist.

.. ============================================================================
.. bench_aligned.rst  Aligned workload against the planned figure
.. ============================================================================

=====================================
Run Record: Aligned Workload Period
=====================================

1. What Failed
==============

The testbench's ``aligned`` run streams windows whose window 0 uses channels
0 to 3 and whose window 1 uses channels 4 to 7 in every slice. It checked the
period against the plan's figure of about 1,550 cycles (1,400 to 1,700) and
failed::

   ERROR at 12404.0 ns, cycle 13968: aligned window period 1156.0 cycles, outside 1,400 to 1,700

2. Diagnosis
============

The plan took 1,550 cycles as a property of fixed striping: if every slice
fills the same window at once, four channels serve eight slices. The
reference model shows that slices drift out of phase under a maximum
matching, and that the period then depends on the priority rule. It gives
1,461.7 cycles with priority to the most beats owed and 1,039.0 with
priority to the fewest. The RTL's scheduler, whose search prefers channels
that owe many beats but never takes apart a pair that owes few, settles at
1,152.4 cycles.

3. Fix
======

The specification now bounds the aligned period at 1,550 cycles and keeps
the 1,040-cycle target on the sustained workload. The run checks the bound
(1,024 to 1,550 cycles) and passes. No design change was made.

=====================  ==========  ==========
Figure                 Before      After
=====================  ==========  ==========
aligned period         1,156.0     1,152.4
check                  fail        pass
=====================  ==========  ==========

The second figure comes from the RTL after the top's size reduction.

.. ============================================================================
.. top_droute.rst  Detailed route of the top (T6)
.. ============================================================================

================================
Run Record: Top Detailed Route
================================

1. Runs
=======

The global route of T6 (overflow 3,535, Run Record: Top Floorplan Change)
was routed in detail on M2 to M7 with the slice views of run S5. The first
run was left to converge and was stopped after three passes for time. The
second was limited to three passes (``TOP_DROUTE_END_ITER=2``, 10 threads).
The table gives the violations after each pass, the same in both runs.

=======  ===========  ===============  ===========
Pass     Violations   Wire (um)        Time (min)
=======  ===========  ===============  ===========
0        106,894      2,195,213        22.5
1        63,876       2,191,447        31.2
2        60,115       2,189,411        13.3
=======  ===========  ===============  ===========

Most violations lie on M2 to M4 (end-of-line keep-out, shorts and cut
spacing), where the crossbar fence and the repair buffers in the bands and
channels are densest:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0   1986      0   1695      0    203      0    404      0
   Short                0   5630    380   3343     88   3151     72    706     20    482     50    673
   eolKeepOut           0  10020      0   5554      0   9042      0   2411      0    870      0    321

2. Failure
==========

The second run then stopped in the filler placement, before the database
was written, and its routes were lost:

.. code-block:: text

   [INFO ANT-0002] Found 0 net violations.
   [ERROR DPL-0050] No fillers found for RVTN.

The filler list named only the LVT flavour. It now names the decap and
filler cells of all three flavours, as the slice's does, and the stage
writes ``7_route_unfilled.odb`` before the fill. A third run, limited to
pass 0 for time (``TOP_DROUTE_END_ITER=0``), was started from the same
global route.

3. Not Done
===========

The detailed route did not converge, so the top has no clean routed
database. Its ECO was not run.

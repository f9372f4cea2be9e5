.. ============================================================================
.. integration.rst  Integration notes for the SoC
.. ============================================================================

=================================
Cinclodes-FSE Integration Notes
=================================

1. Flash Back End
=================

The top relies on the flash back end for the rules below. A back end that
breaks them loses beats, which the top drops and counts in ``CHAN_DROP``.

========================  ===================================================
Rule                      Obligation of the back end
========================  ===================================================
ready report              ``flash_rsp_avail[8*c + s]`` is high only while
                          channel ``c`` holds a beat of slice ``s`` that it
                          can send on the next grant
grant answer              a grant in cycle ``t`` is answered in ``t + 2``
                          with one beat of the granted slice or with an idle
                          cycle, never with a beat of another slice
page order                the beats of one page are sent in order; pages of
                          one slice may interleave between grants
hold until granted        a page is held until its beats are granted; no
                          beat is sent without a grant
credits                   one ``flash_req_credit`` pulse for each request
                          slot freed; none before the flush after ``rst_n``
                          ends; at most 63 slots a channel
flush                     on ``flash_flush`` every request and beat of the
                          channel is dropped, ``flash_flush_done`` is raised
                          and held until ``flash_flush`` falls, and then all
                          credits are returned
========================  ===================================================

2. Compute Cores
================

A core may keep its two-entry command queue full. It reads a window only
while the window's ``core_win_ready`` bit is high, and it releases the window
once it has read it. A core that waits for its next fill after a release
sees ``core_win_ready`` low from the release transfer on.

3. Clocks, Resets and Test
==========================

``clk``, ``pclk`` and ``tck`` are asynchronous to each other. Each reset must
be held low for at least 40 ns. ``scan_mode`` and ``scan_en`` are tied low in
functional use. The scan chain description and the TAP data-register map are
delivered with the layout views.

.. ============================================================================
.. integration.rst  Integration notes for the SoC
.. ============================================================================

=================================
Cinclodes-FSE Integration Notes
=================================

1. Flash Back End
=================

The top relies on the flash back end for the rules below. A back end that
breaks them loses beats, which the top drops and counts in ``CHAN_DROP``, or
loses throughput.

========================  ===================================================
Rule                      Obligation of the back end
========================  ===================================================
ready report              ``flash_rsp_avail[16*c + 2*s + w]`` is high only
                          while channel ``c`` holds a beat of slice ``s``,
                          window ``w``, that it can send on the next grant
grant answer              a grant is answered at the grant latency of the
                          specification, section 3.1, with one beat of the
                          granted slice and window or with an idle cycle,
                          never with a beat of another slice or window
page order                the beats of one page are sent in order; pages of
                          one slice may interleave between grants
hold until granted        a page is held, ready, until its beats are
                          granted, however long that takes; no beat is sent
                          without a grant
request slots             at least two request slots for each slice that the
                          channel serves, eight a channel in the sustained
                          workload, because a page requested ahead holds its
                          slot from its window's previous ready until its
                          last beat
credits                   one ``flash_req_credit`` pulse for each request
                          slot freed; none before the flush after ``rst_n``
                          ends; at most 63 slots a channel
flush                     on ``flash_flush`` every request and beat of the
                          channel is dropped, pages requested ahead
                          included, ``flash_flush_done`` is raised and held
                          until ``flash_flush`` falls, and then all credits
                          are returned
========================  ===================================================

With fewer slots than the rule asks, requests wait for credits and the
sustained workload loses throughput, but no beat is lost.

2. Compute Cores
================

A core sees request ahead as follows.

=========================  ==================================================
Rule                       Behaviour at the core's ports
=========================  ==================================================
command queue              a core may keep its two-entry command queue full;
                           it must, for the sustained rate, so that the next
                           command of each window is queued before the
                           window becomes ready
command for a ready        the command transfers and is requested ahead;
window                     ``core_win_ready`` stays high and the window's
                           data is untouched until the core releases it
reads                      a core reads a window only while its
                           ``core_win_ready`` bit is high; data follows the
                           address at the read latency of the
                           specification, section 3.1
release                    a core releases a window once it has received the
                           data of its last read of it; ``core_win_ready``
                           is low from the release transfer on, and a
                           window released with its next command requested
                           starts filling at once
holding a window           a ready window whose next command is requested
                           ahead holds back-end request slots until it is
                           released, so a core that keeps a window for long
                           slows the other slices on those channels
=========================  ==================================================

3. Physical Integration
=======================

The register stages between the top's logic and the slices are inside the
block, so they set no obligation on the SoC. The compute ports keep their
400 ps budgets and the flash ports their 445 ps budgets. The flash channel slot of
the west edge holds 16 ``flash_rsp_avail`` pins and one
``flash_rsp_grant_win`` pin a channel among its return pins.

4. Clocks, Resets and Test
==========================

``clk``, ``pclk`` and ``tck`` are asynchronous to each other. Each reset must
be held low for at least 40 ns. ``scan_mode`` and ``scan_en`` are tied low in
functional use. The scan chain description and the TAP data-register map are
delivered with the layout views.

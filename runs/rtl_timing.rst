.. ==========================================================================
.. rtl_timing.rst : top-level placed timing after the RTL changes
.. ==========================================================================

============================================
Run record: top-level timing after RTL fixes
============================================

1 Cause
=======

The first placement of the top missed setup by up to 307.4 ps at 10,039
endpoints. Three RTL structures caused almost all of it. The synchronised
core reset left one flop and reached every data register of the die in one
cycle. The packetizer's buffer read flag and landing select drove the 2,048
skid flops directly. The pause of each stream entered the issue unit's
arbitration unregistered, through about eighteen gates to the extractor
ownership.

2 Fix
=====

Each unit now registers the synchronised reset once, and the skid entries
lost their reset. Landings and refills reach the skid through one write
register with a registered source select, and the buffer's read data is
registered at the macro. The issue unit registers the pause and the next
priority order, prepares each stream's request and the ownership after a
slot from registers, and lets one stream take a new extractor in a
partition per cycle. The read latency is unchanged.

3 Results
=========

The table compares the placed top before and after, at SS with 5%
derates, 30 ps setup uncertainty, ideal clocks, wires estimated from
placement and ``scan_en`` held at 0. Both runs used the project's flow
through detailed placement, the second in a build root of its own
(``make BUILD_ROOT=build/rtltiming``), and the same timing script.

.. table:: Placed top-level timing

   ========================  ============  ==============  =========  ================
   RTL                       WNS (ps)      TNS (ps)        Failing    pixels_per_cycle
   ========================  ============  ==============  =========  ================
   before the fixes          -307.4        -1,489,695      10,039     31.51
   after the fixes           -32.2         -70.4           3          31.26
   ========================  ============  ==============  =========  ================

The three endpoints left are two ``out_data`` pins of stream 3 (-32.2 and
-11.1 ps) and one skid write register of packetizer 3 (-27.1 ps), mostly
wire: the placer put that packetizer at x = 777 um, while its stream buffer
and its pins lie near x = 450 um. ``repair_timing -setup -max_passes 2`` on
the placed database cleared all three in about a minute, by resizing four
cells, but that run was a trial and is not part of the flow.

Placement of the top varies widely from run to run. Four placements of
intermediate RTL gave WNS of -170.7, -115.6 and -338 ps and the figure
above, so one run does not settle the margin. Keeping each packetizer near
its stream buffer by a placement region, and setup repair at placement,
which the flow switched off when 10,539 endpoints failed, are the next
steps.

The figure ``pixels_per_cycle`` fell by 0.25 because the skid write
register adds a cycle to the loop that returns places to the issue unit.

4 Checks
========

The unit benches of the issue unit, the top and the scheduler, the
four-state reset check and the top-level bench (16 of 16 items) pass on the
changed RTL. The Murphi models were not run again with the rule that one
stream takes a new extractor per partition per cycle.

Top routing and the spine's width
=================================

The top on RTL ``622b80e8b913``, with the routed channel's final views, does not route
on the planned floorplan. Global routing stops on the rows of the engine banks::

    [WARNING GRT-1285] 1354 nets must cross the edge of the area from (0.0, 792.0) to
    (3243.8, 1483.2) um, but at these settings the router counts 666 tracks across it
    [ERROR GRT-0116] Global routing finished with congestion.

Cause
-----

Each bank is 596 um wide in a spine of 656 um, so beside a bank the spine keeps a channel
of 30 um on each side (10 um of partition halo and 20 um of bank halo). Banks block
Metal1 to Metal4, and the partitions block everything up to TopMetal1, so a net that
crosses a bank's rows runs on Metal2 or Metal4 in those two channels or on TopMetal1 over
the bank. The placed netlist has 465 to 745 nets across each bank's rows: bank data
between the pairs and the engine, the link registers of the four partitions, the
register chain and the scan chains. Two channels of 30 um and TopMetal1 give about 500
tracks without the routing margins.

The rows at the die's west and east edges are a second fault. The partitions stand 20 um
from the edge, and their 10 um halo with the core's 10 um margin leaves no row there. The
``rx*`` and ``tx*`` ports go straight into the partitions, and sign-off wants a buffer at
each port. With no row nearby, their buffers stand in the spine, and the 104 sample
nets cross the partitions twice: at the clock stage the ``rx`` inputs then miss setup by
0.360 ns.

A third fault shows at some sizes. The east partitions' clock pins stand at their west
edge, and where one of the top's TopMetal1 straps, on a 50.4 um pitch from the core's
edge, lands 2.2 um from the pin, the router finds no way in (``DRT-0073 No access point
for u_channel2/clk``).

Trials
------

Each trial widened the channel beside the banks by the same amount on both sides
(``gutter``), and some moved the partitions in from the die's edges (``edge``), in a copy
of ``flow/dahlgren_ec/floorplan.tcl`` outside the repository. Every other script was the
repository's.

=======  ======  =================  =================================================
Edge um  Gutter  Die um             Result
=======  ======  =================  =================================================
20       0       3243.84 x 2026.08  global route fails, 651% at the worst place
20       50.4    3344.64 x 2026.08  global route congested, 228% at the worst place
20       60      3363.84 x 2026.08  global route passes; no access to the east taps
20       75.6    3395.04 x 2026.08  routes clean; 104 sample ports unbuffered
40       75.6    3434.64 x 2066.40  no access to the east taps
45.2     75.6    3445.44 x 2079.00  with port buffers, 157 router markers left
45.2     100.8   3495.84 x 2079.00  routes clean, 0 antenna violations
20       120     3483.84 x 2026.08  global route passes (not routed further)
=======  ======  =================  =================================================

Gutters of a whole number of strap pitches (50.4 um pairs) and an edge of 20 um plus half
a pitch keep the straps where the planned floorplan has them beside every clock pin,
10.2 um and more away. With 45.2 um at the edges the outer rows hold the port buffers.

Result
------

With an edge of 45.2 um and a gutter of 100.8 um the die grows from 6.57 to 7.27 mm2
(10.6%). The router ends with no marker, and the checker finds no antenna violation. The
flow's own timing after the ECO stage, at nominal RC with the slow and fast corners, is
0.215 ns of setup and 0.058 ns of hold slack. Hold buffers take 1.14% of the cell area,
and no TopMetal2 line is wider than 5 um. Sign-off on that layout, with the scan inputs
of `top-scan-inputs.rst`_:

===================  ==========================  ==============================
Check                planned floorplan           wider spine
===================  ==========================  ==============================
routing              no layout                   6 of 6 passed
antenna              no layout                   1 of 1 passed
slack                no layout                   setup 0.146 ns, hold 0.046 ns
clocks               no layout                   10 of 10 passed
electrical           no layout                   19 of 19 passed
equiv, rtl           no layout                   6 of 6, 7 of 7 passed
===================  ==========================  ==============================

The change to the floorplan script is two numbers: ``edge`` from 20 to 45.2 um, and a
routing channel of 100.8 um added to each side of the spine's width.

Not checked
-----------

The planned floorplan was not routed with congestion allowed. The wider spine was not
placed again with the channels kept free of cells, which could let a smaller gutter
route. Flat timing across both levels was not run on either layout.

.. _top-scan-inputs.rst: top-scan-inputs.rst

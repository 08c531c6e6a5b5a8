Channel placement
=================

The channel was placed on RTL ``fcee04b461a8`` with two complex multipliers, and meets
setup at the slow corner with 0.471 ns to spare under ideal clocks.

Floorplan
---------

The core width is set by the two coefficient SRAMs side by side along the north edge,
each with its 20 um halo: 2 x 596.48 + 3 x 20 = 1,252.96 um, rounded up to 2,611 sites
of 0.48 um, or 1,253.28 um.

The core height is set by the synthesized cell area, so that cells fill 56% of the rows
outside the SRAMs and their halos:

=======================================  ==============
Item                                     Value
=======================================  ==============
synthesized cell area (no SRAMs)         414,618 um2
free area at 56%                         740,389 um2
coefficient strip with halos             1,252.96 x 158.78 = 198,945 um2
spectrum SRAM with halo                  824.48 x 158.78 = 130,911 um2
workspace SRAM with halo                 742.83 x 176.97 = 131,459 um2
core height                              (740,389 + 461,315) / 1,253.28 = 958.8, 254 rows = 960.12 um
each of the two logic bands              (960.12 - 2 x 118.78 - 136.97 - 6 x 20) / 2 = 232.8 um
die (10.08 and 11.34 um pin margins)     1,273.44 x 982.80 um
=======================================  ==============

The first estimate was 1,270 x 810 um for 16,000 cells; the RTL has 29,830, so the
partition is 150 um taller. The floorplan check measured the synthesized cells at 56.5%
of the rows that ``cut_rows`` left (the rows snap to whole sites), and the placed cells at
66.5% after the scan swap, tie cells and repair.

Timing
------

The worst paths of each group after placement:

==========  ======  ===========================================================
Group       Slack   Path
==========  ======  ===========================================================
clk         0.471   ``u_multiplier0.re_re_low[8]`` to ``u_multiplier0.p_re[40]``
inputs      0.560   ``test_mode`` to ``u_transform.words_read[0]``
outputs     1.847   ``u_error.cancel_sample[10]`` to ``cancel_sample[10]``
hold, clk   -0.579  ``u_update.weight_q[0][21]`` to ``u_coef_even.u_macro``
hold, in    -0.186  ``tx_sample[8]`` to ``u_sample_in.u_tx_stream.in_sample[8]``
==========  ======  ===========================================================

No path in the RTL is long: the multiplier and accumulator stages hold 0.47 ns in hand
before the tree. Synthesis names ``u_sequencer.block_position[0]`` to the second
multiplier's operand registers as its latest path. The ``test_mode`` paths exist only
because the flow leaves the test controls free.

Two hold misses are left for the clock tree stage. The SRAM inputs need 0.96 ns of hold
at the slow corner, and the sample inputs may change 0.4 ns before the mean clock. Plan
for hold buffers on the SRAM write data and on ``tx_*`` and ``rx_*``.

Scan
----

3,288 flops became ``sg13g2_sdfrbpq_1`` (3,257) and ``_2`` (31). The two chains hold
1,644 flops each, north and south halves of the die, and each ends in a lockup latch and
an AND gate with ``scan_en`` in front of its ``scan_out`` pin.

Not checked
-----------

Routing, the clock tree, hold repair and the fast corner are not run yet. The abstract's
timing views (slow, typical and fast, each from a session of its own) have ideal clocks
and are written from the functional SDC, whose ``set_driving_cell`` lines the final views
must leave out. The early sign-off check passed on the placed DEF (sdc 20 of 20,
constrained 19 of 19, exceptions 3 of 3).

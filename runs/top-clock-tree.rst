Top clock tree
==============

The H-tree and the spine's tree were built on RTL ``622b80e8b913`` with the routed
channel's final views, by ``flow/dahlgren_ec/clock.tcl``, and checked on the routed top
with ``make htree-report-dahlgren_ec``. The figures below come from the layout with the
wider spine of `top-routing.rst`_, since the planned floorplan does not route. The tree
script finds its objects by query and builds the same structure on both floorplans.

Structure
---------

Every H-tree buffer is a ``sg13g2_buf_16`` with a fixed place, and the buffers of one
level drive equal loads. The router holds the trunk and the legs to TopMetal1 and the bar
to TopMetal2 by a rule for each net. Routed lengths on the final layout:

=================  ==============================================  =========  ==========
Net                From, to                                        Layer      Length um
=================  ==============================================  =========  ==========
``clk``            port to ``clock_trunk_0`` at the south edge     Metal4-5   15
trunk 0            ``clock_trunk_0`` to ``clock_trunk_1``          TopMetal1  521
trunk 1            ``clock_trunk_1`` to the H centre               TopMetal1  607
bar                ``clock_bar`` to the four leg drivers           TopMetal2  830
legs 0 to 3        ``clock_leg_N`` to ``u_channelN/clk``           TopMetal1  506 to 513
=================  ==============================================  =========  ==========

At the H centre ``clock_trunk_1`` also drives the spine's root ``clock_spine`` through a
delay chain, and a bank root ``clock_banks``. The tree builder grows the spine's tree
from ``clock_spine/X``, where a clock is defined for it alone, so that it balances the 16
gated branches against the rest and leaves the H-tree above as it is.

The delay chain brings the spine's registers to the partitions' mean arrival, which is
the tap's arrival plus the partition's own latency, read from its timing view at the
tap's slew. The clock stage chooses the chain on placement estimates, and the ECO stage
swaps its cells for the set that comes nearest on extracted wires. The engine banks are
clocked from the chain through ``clock_banks`` and one buffer in each pair's band,
delayed to about 0.3 ns ahead of the spine's mean.

Tap arrivals
------------

The report extracts the routed wires with the flow's nominal rules at both corners::

    htree: early tap spread 3.1 ps against 60 ps: PASS
    htree: late tap spread 3.4 ps against 60 ps: PASS
    htree: partitions' mean arrival 2.039 ns, spine's 2.030 ns

==========  =================  =================
Tap         slow ns            fast ns
            (early, late)      (early, late)
==========  =================  =================
u_channel0  0.582, 0.644       0.249, 0.275
u_channel1  0.583, 0.644       0.249, 0.275
u_channel2  0.580, 0.641       0.248, 0.274
u_channel3  0.583, 0.644       0.249, 0.275
spread      3.4 ps             1.5 ps
==========  =================  =================

==============================  ==========  ==========
Mean arrival                    slow ns     fast ns
==============================  ==========  ==========
partitions (tap and own)        2.039       0.865
spine's registers               2.030       0.857
engine banks                    1.697       0.715
banks ahead of the spine        0.333       0.142
==============================  ==========  ==========

The banks are less far ahead at the fast corner because the delay cells ahead of the spine's
root speed up more than the tree's buffers. Sign-off, at the slow corner's widest RC,
measured a mean insertion of 2.09 ns to the spine's registers, a skew of 0.25 ns among
them, a port register skew of 0.10 ns (at most 0.5 ns) and a clock slew of 111 ps.

What changed on the way
-----------------------

=========================================  ======================  =========================
Figure                                     first routed build      final
=========================================  ======================  =========================
east legs                                  Metal4, 496 and 413 um  TopMetal1, 508 and 506 um
tap arrival at the clock stage, estimated  0.735 ns                0.613 ns
tap arrival, extracted                     0.60 ns                 0.61 ns
spine after partitions, slow, extracted    0.245 ns                -0.009 ns
banks ahead of the spine, slow             0.19 ns                 0.33 ns
fanout of ``clock_spine``                  10 (limit 8)            2
=========================================  ======================  =========================

The legs end on the partitions' clock pins, so the clock layer range of the router does
not hold them, and the east legs went down to Metal4. A rule for each H-tree net keeps
them on TopMetal1. The clock stage first estimated the taps on the signal layers, 0.13 ns
too late, so it set the spine's chain too long; the clock layer range is now set before
the tree is built. The tree builder left nine loads on the spine's root, and the bank
root made ten: the stage now splits the root's loads into even groups behind one buffer
each, and feeds the banks from the delay chain.

Not checked
-----------

The report extracts at nominal RC at both corners, where sign-off takes the maximum at
the slow corner and the minimum at the fast one. The clock and routing stages time the
slow corner alone; the ECO stage adds the fast corner for hold, which took sign-off's
hold slack from 6 ps to 46 ps. The skew across the whole domain, top and partition
registers together, is the project's own check and was not run on this layout.

.. _top-routing.rst: top-routing.rst

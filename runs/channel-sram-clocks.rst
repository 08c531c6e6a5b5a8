Channel SRAM clocks and clock gate groups
=========================================

The channel's clock stage now hangs the SRAM clocks on feeds of their own and checks the
clock gate groups against the registers' mean, and the ECO stage brings the SRAM clocks
to their target on extracted wires. The changes are in ``scripts/sram_clocks.tcl`` and
the SRAM and gate blocks of ``flow/ec_channel/``. Release 3.0's channel builds of both
grades (RTL ``10d21810a056``) were taken again from their placement with ``make
clock-ec_channel route-ec_channel eco-ec_channel finish-ec_channel``, once with
``GRADE=150``, and judged with ``signoff run ... --only clocks`` and ``--only
slack,electrical``.

Cause
-----

In the speed grade the clock stage hung the work SRAM's port A capture gate, the
buffers of both work SRAM clock pins and the spectrum SRAM's buffer on one
``sg13g2_buf_2`` leaf, ``clknet_leaf_18_clk``. The stage chose the leaf by its arrival
before the three ``sg13g2_buf_8`` inputs and the 357 um wire to the spectrum SRAM were
added. On the final layout those SRAMs came 0.31 ns after their target instead of
0.3 ns before the registers, and the capture gate's group 0.41 ns after the mean::

    sram u_spectrum.u_macro/A_CLK slow 1.534 (+0.016) fast 0.584 (-0.009)
    gate u_work.u_a_capture_gate.u_cell n=32 slow +0.411, fast +0.143

Fix
---

Each SRAM has a feed cell (``sram_feed_N``) that drives nothing but the buffers of its
clock pins (``sram_clock_N``), one beside each pin. The feed stands beside the driver of
an ungated tree net, so that net takes one small input. The clock stage ranks the tree
nets by the arrival that the branch would give, measures the best eight with the feed's
load in place, and keeps the one whose SRAM comes nearest the registers' mean less
0.3 ns, counting what the load delays the net's other sinks and 0.1 ns a millimetre of
branch. It then sizes the feed and the buffers. Before that, it compares each gate's
group with the mean and moves a group more than 0.06 ns off, half the tree builder's
skew bound, to another tree net or behind a delay cell. No group of these builds stood
that far off once the SRAM buffers had left its leaf. On release 3.0's clock stage of the
speed grade, the correction took the work capture group from +0.296 ns to +0.006 ns (a
move to ``clknet_leaf_6_clk`` and an ``sg13g2_buf_8`` ahead of the gate), and the
registers' spread from 0.361 ns to 0.111 ns on estimates.

Routed, the feed nets moved their SRAMs by up to 0.05 ns against the estimates. The ECO
stage therefore sizes each feed and its buffers on extracted wires wherever a pin misses
by more than 0.025 ns, half the tolerance, because sign-off's extraction put the pins up
to 0.01 ns further off than the flow's. Rerouted in the ECO, a feed net of about 360 um fell from
0.112 pF to 0.072 pF and moved its SRAM by 0.04 ns, so the stage corrects again after its
reroute, up to two rounds. A second reroute kept the path within 4 ps. A longer branch
cost made every branch short, and the speed grade's spectrum SRAM then stayed 0.082 ns
late. Moving a buffer to another SRAM's feed was tried and dropped, since the
extraction holds no wire for the new load: it put two SRAMs 0.09 and 0.12 ns late.

Each of the stages clock, route and ECO writes ``reports/STAGE.sram_clocks.rpt``, and
``own-clock-targets`` bars the skew at 0.25 ns with ``GRADE=150``. On release 3.0's
speed grade the check fails, as it must::

    clock targets slow: skew_ns 0.519 (at most 0.25) FAIL

Results
-------

.. list-table:: Channel at sign-off, slow corner, against release 3.0
   :header-rows: 1
   :widths: 34 16 16 16 16

   * - Figure
     - 136 MHz before
     - 136 MHz after
     - 150 MHz before
     - 150 MHz after
   * - clock skew
     - 0.160 ns
     - 0.179 ns
     - 0.501 ns
     - 0.196 ns
   * - setup slack
     - 0.152 ns
     - 0.163 ns
     - 0.034 ns
     - 0.039 ns
   * - hold slack
     - 0.060 ns
     - 0.079 ns
     - 0.069 ns
     - 0.078 ns
   * - flat skew, own clock targets
     - 0.173 ns
     - 0.193 ns
     - 0.519 ns
     - 0.209 ns
   * - largest SRAM miss, sign-off's extraction
     - 0.086 ns
     - 0.013 ns
     - 0.302 ns
     - 0.031 ns

The flat figures link release 3.0's top over each channel. ``slack`` and
``electrical`` pass in both grades, in both modes at every corner.

.. list-table:: SRAM clock pins against the target, slow corner, final layout
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Pin
     - 136 MHz ECO
     - 136 MHz sign-off
     - 150 MHz ECO
     - 150 MHz sign-off
   * - ``u_coef_even`` A_CLK
     - +0.022 ns
     - +0.013 ns
     - -0.021 ns
     - -0.028 ns
   * - ``u_coef_odd`` A_CLK
     - -0.004 ns
     - +0.003 ns
     - -0.026 ns
     - -0.031 ns
   * - ``u_spectrum`` A_CLK
     - +0.003 ns
     - +0.008 ns
     - -0.002 ns
     - -0.007 ns
   * - ``u_work`` A_CLK
     - -0.001 ns
     - +0.001 ns
     - +0.015 ns
     - +0.016 ns
   * - ``u_work`` B_CLK
     - -0.014 ns
     - -0.011 ns
     - +0.004 ns
     - +0.006 ns

Release 3.0's misses were -0.085, -0.086, -0.013, +0.036 and +0.037 ns at 136 MHz, and
-0.087, +0.009, +0.302, +0.288 and +0.292 ns at 150 MHz, on sign-off's extraction.

.. list-table:: Gate groups against the mean register arrival, final layout, slow / fast
   :header-rows: 1
   :widths: 40 30 30

   * - Group
     - 150 MHz before
     - 150 MHz after
   * - ``u_work.u_a_capture_gate``
     - +0.411 / +0.143 ns
     - +0.007 / +0.010 ns
   * - latest other group
     - +0.098 / +0.030 ns (``u_sequencer.u_store_gate``)
     - +0.089 / +0.030 ns (the same)
   * - earliest group
     - -0.093 / -0.027 ns (``u_sample_in.u_rx_stream.g_entry[2]``)
     - -0.091 / -0.027 ns (the same)

At 136 MHz the groups lie from -0.060 to +0.074 ns before and from -0.052 to +0.079 ns
after. On placement estimates the clock stage found every group of both grades within
0.041 ns.

Each stage took 14 to 20 s for the clock tree, 17 s for routing, 14 to 16 s for the
ECO and 4 s for fill, with both grades side by side at four threads each. Each sign-off
run took 60 to 64 s for ``clocks`` and 33 s for ``slack,electrical``.

Open
----

Routing spreads the gate groups to about twice their spread on estimates, so 2 groups
of the mission grade's final layout and 10 of the speed grade's stand 0.063 to 0.091 ns
off the mean, beyond the clock stage's threshold, which only the clock stage applies. The mission grade's skew rose by 0.019 ns, and stays far below its 0.7 ns
bar. The top, the channel's abstracts and views, and the remaining sign-off checks
(DRC, LVS, antenna, equivalence and the testbench runs) were not run on these layouts.

Since these runs the channel builds its tree, the SRAM feeds and the gate groups in a
stage of its own, ``tree``, ahead of the clock stage's setup repair, and release 3.1's
figures are those of its run record.

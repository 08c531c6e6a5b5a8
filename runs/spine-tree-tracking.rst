Spine tree tracking and sample-band spares
==========================================

Release 2.1 keeps the period, the outputs and the timing targets of release 2.0.
This record covers three layout changes: no spare flop in the top's sample bands,
a spine's tree that tracks the partitions' trees at both corners, and the end of
the top's extra 0.1 ns output hold margin. Both levels were laid out on the RTL
of release 2.0 (commit ``aac35cb``), before the power recovery's RTL, with
``make gds-ec_channel abstract-ec_channel place-dahlgren_ec gds-dahlgren_ec`` and
extracted with ``signoff run ... --only timing`` at each level. The flat checks
read those extractions. Release 2.1's own figures are in run record *Release 2.1*.

Sample-band spare flops
-----------------------

The line from each sample band to the spine in the top's spare picture is not one
net. In release 2.0's final database each band's flop had four nets of its own
running 1.4 to 1.9 mm across its partition, and a fifth returning its scan output:

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 22 18

   * - Group
     - Clock branch
     - Reset
     - Scan in, scan enable
     - Scan out
   * - ``spare_2`` (west, south)
     - ``clknet_5_0__f_clock_spine_net``, 1,521 um, TopMetal2
     - ``net2323``, 1,497 um, Metal5
     - ``net1128`` 1,527 um TopMetal2, ``net3178`` 1,544 um Metal5
     - ``net1261``, 1,351 um
   * - ``spare_3`` (west, north)
     - ``clknet_5_31__f_clock_spine_net``, 1,778 um, TopMetal2
     - ``net4148``, 1,399 um, TopMetal2
     - ``net1256`` 1,408 um, ``net2755`` 1,495 um, TopMetal2
     - into the spine
   * - ``spare_46`` (east, south)
     - ``clknet_5_3__f_clock_spine_net``, 1,602 um, TopMetal2
     - ``net2921``, 1,658 um, TopMetal2
     - ``net1109`` 1,559 um TopMetal2, ``net3180`` 1,541 um Metal5
     - into the spine
   * - ``spare_47`` (east, north)
     - ``clknet_5_26__f_clock_spine_net``, 1,937 um, TopMetal2
     - ``net4150``, 1,405 um, TopMetal2
     - ``net1268`` 1,402 um, ``net2616`` 1,438 um, TopMetal2
     - ``net1270``, 1,369 um

Each clock branch is a spine tree buffer at the spine edge driving a buf_2 leaf
in the band. The cause stated in the brief is confirmed, with scan enable and
scan output added. In the channel the groups beside the sample pins (``spare_7``,
``spare_12``, ``spare_32``) share leaf clock nets with the sample stream and MAC
registers, take their scan input from a neighbouring register and hang on the
channel's reset tree, so no net of theirs crosses the partition.

The floorplan now records each level's port bands (four at the top, none in the
channel). Insertion leaves the flop out of a group in a port band, the spare
report gives each group's band and contents, and the floorplan check fails on a
flop in such a group unless a reason is written for its band.

.. code-block:: text

   check spare_bands: ok (4 port bands, 4 groups in them spare_2 spare_3 spare_46 spare_47, 0 flops without a written reason )
   check spare_bands: FAIL (..., 1 flops without a written reason {spare_2_flop in samples_u_channel1})
   spare band fault: the check refused the flop in the port band, as it must

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Spare figure, top
     - Release 2.0
     - Release 2.1
   * - groups, cells
     - 48 reduced, 432
     - 48 reduced (4 without a flop), 428
   * - area, share at placement, final
     - 6,706 um², 2.59%, 2.42%
     - 6,452 um², 2.50%, 2.37%
   * - reach to a cell, to a centre
     - 118.1 um, 138.3 um
     - 118.8 um, 139.2 um

The channel is unchanged: 34 full groups, 1.23% at placement, 1.19% final,
113.9 um.

Clock skew
----------

The flat clock target report of release 2.0 gave:

.. code-block:: text

   clock targets slow: 14426 flops, arrival 1.810 ns (spare_7_flop/CLK) to 2.287 ns (u_channel3/u_transform.u_job_bank.q[7]$_DFF_P_/CLK)
   clock targets fast: 14426 flops, arrival 0.752 ns (spare_47_flop/CLK) to 0.989 ns (u_channel3/u_sequencer.store_bin[1]$_DFF_P_/CLK)

At the slow corner the earliest pin is ``spare_7_flop`` in the south band, on the
leaf of the output stage's ``cancel_sample`` registers. Its branch is the trunk
(0.17 ns), one ``sg13g2_dlygate4sd2_1`` ahead of the spine's root (0.39 ns), and
six tree buffers (1.09 ns). The latest pin sits behind the transform's job bank
clock gate in ``u_channel3``, 1.64 ns after the tap. At the fast corner the
earliest pin is the sample-band flop ``spare_47_flop``, whose branch is the same
trunk and chain cell, then five tree buffers and 1.9 mm of TopMetal2 to its leaf
(0.752 ns). It stands only 8 ps before the spine's earliest register, so the
sample-band flop is not the cause of the skew.

The cause at both corners is the spine's offset. The spine's registers stood
0.275 ns (slow) and 0.130 ns (fast) before the partitions' register mean. The
clock stage aimed the chain at the tap plus the midpoint of the view's clock
paths, and the view's earliest path is an SRAM clock pin, clocked 0.3 ns ahead,
so the target lay 0.13 ns (slow) and 0.06 ns (fast) early. The ECO stage could
only swap the one chain cell, and the nearest cell left the spine a further
0.13 ns early (``balance: clock_spine_delay_0 from sg13g2_dlygate4sd3_1 to
sg13g2_dlygate4sd2_1, 0.130 ns off the target``).

The abstract stage now records the registers' offset from the view's midpoint at
each corner (0.129 ns slow, 0.061 ns fast). The clock stage times both corners,
and builds the chain one cell at a time from clock buffers and a small delay
cell, taking at each step the cell that most reduces the larger of the two
corners' relative misses. The ECO stage swaps each chain cell by the same measure
on extracted wires:

.. code-block:: text

   clock: slow, 5 chain cells, spine's mean 2.049 ns against the partitions' 2.026 ns
   clock: fast, 5 chain cells, spine's mean 0.870 ns against the partitions' 0.867 ns
   eco: slow, spine's mean 1.992 ns against the partitions' 2.006 ns
   eco: fast, spine's mean 0.799 ns against the partitions' 0.801 ns

The chain ended as ``sg13g2_buf_2``, ``buf_2``, ``buf_4``, ``buf_4``, ``buf_8``.

Output hold margin
------------------

With the spine on the partitions' mean, the routed repair no longer holds the
outputs 0.1 ns beyond their budget. Flat hold at the fast corner passes without
it.

Results
-------

Flat figures are from ``make own-clock-targets`` and ``make own-flat-timing`` on
sign-off's extraction. Spine and partition means are the mean clock arrival of
each group's registers in the same sessions.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.0
     - Release 2.1
   * - spine against partitions, slow
     - 1.865 against 2.140 ns (-0.275)
     - 2.087 against 2.127 ns (-0.040)
   * - spine against partitions, fast
     - 0.778 against 0.908 ns (-0.130)
     - 0.872 against 0.903 ns (-0.031)
   * - skew, slow and fast
     - 0.477, 0.237 ns
     - 0.255, 0.148 ns
   * - insertion, slow
     - 2.287 ns
     - 2.273 ns
   * - tap spread, slow and fast
     - 2.08, 1.10 ps
     - 2.76, 0.76 ps
   * - flat setup, func, slow
     - 0.213 ns
     - 0.213 ns
   * - flat hold, func, fast
     - 0.047 ns (with the 0.1 ns margin)
     - 0.072 ns (without it)
   * - flat shift setup, slow
     - 6.481 ns
     - 6.176 ns
   * - top sign-off setup, hold
     - 0.694, 0.072 ns
     - 0.821, 0.069 ns
   * - hold buffers, channel and top
     - 0.94%, 0.83%
     - 0.94%, 0.96%
   * - final cell area, top
     - 277,355 um²
     - 271,799 um²

Every flat check passes in both modes at both corners. Channel sign-off timing:
setup 0.213 ns, hold 0.076 ns.

What failed or went unchecked
-----------------------------

* The top's sign-off timing read the channel's views of release 2.0's sign-off
  (``build/ec_channel/views``), since the channel's views were not written
  again. The channel's layout differs from release 2.0's only where the stage
  scripts changed, and its own sign-off timing matches release 2.0's.
* The H-tree report, the scan shift run, the equivalence proofs and the whole
  sign-off were not run on these layouts. The RTL with the new clock gates was
  not laid out.
* The layout pictures were not drawn again.

Top placement
=============

The top was placed on RTL ``fcee04b461a8`` with the placed channel abstract in all four
partitions, and meets setup at the slow corner with 0.181 ns to spare under ideal clocks.

Floorplan
---------

The die follows from the partition (1,273.44 x 982.80 um) and a spine that holds one
engine bank with its halos:

===================================  ==================================================
Item                                 Value
===================================  ==================================================
spine width                          596.48 + 2 x 20 (bank halos) + 2 x 10 (partition halos) = 656.48, 656.64 um on sites
die width                            2 x (20 + 1,273.44) + 656.64 = 3,243.52, 3,243.84 um on sites
die height                           2 x (20 + 982.80) + 20 = 2,025.60, 2,026.08 um on rows
channel between partitions           20 um on each side (limit 40 um)
===================================  ==================================================

The first estimate was 3,230 x 1,700 um; the taller partition adds 326 um of height. The
banks stand as two facing pairs in the spine (bank 0 R0 over bank 1 MX, bank 2 R0 over
bank 3 MX, 120 um between each pair), with the configuration decoder and output stage
below them at the south end. West partitions are MY and east ones R0, so their clock and
link pins face the spine.

Timing
------

==============  ======  ==================================================================
Group           Slack   Path
==============  ======  ==================================================================
clk             0.181   ``u_engine.u_datapath.diff_im_a[15]`` to ``u_engine.u_datapath.product_ir[36]``
inputs          0.212   ``test_mode`` to ``u_channel3/rst_n``
macro reads     4.534   ``u_channel3`` to ``spine_link_up_valid[3]``
outputs         2.736   ``u_config_decoder.cfg_ready`` to ``cfg_ready``
hold, clk       -0.627  ``u_engine.write_even_data[2]`` to ``u_engine.u_bank0.u_macro``
==============  ======  ==================================================================

The engine's multiplier stage is the closest path of the top. The partition paths are
timed by the abstract's ideal-clock view, so the link and chain paths show the wire
delay alone.

Scan
----

The eight top chains hold between 194 and 285 top flops each, the flops shared out to the
nearest partition and split in two by position. Each chain enters partition chain
``k mod 2`` of ``u_channel(k div 2)`` and leaves it through that partition's lockup latch,
then an AND gate with ``scan_en`` at the top's ``scan_out[k]``.

Not checked
-----------

The H-tree, hold repair, routing and flat timing are not run. The early sign-off check
passed on the placed DEF (sdc 20 of 20, constrained 19 of 19, exceptions 3 of 3), with
the channel's placed views at all three corners.

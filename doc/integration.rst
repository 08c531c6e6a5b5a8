=========================
Dahlgren-EC integration
=========================

Dahlgren-EC is the four-channel echo canceller of a four-pair full-duplex cable
transceiver, built in IHP SG13G2 for a single 136 MHz clock (7.35 ns). You place it as
one hard block, ``dahlgren_ec``, which holds four copies of the partition
``ec_channel`` around a central spine. Its function is described in *Dahlgren-EC
specification* and its ports and registers in *Dahlgren-EC interface*.

Unless a table names another run, the figures come from the sign-off of release 3.1,
commit ``1be7f1b``, built from a clean clone for each grade. Release 3.3, commit
``e2211cd``, changes the channel's frame rule and sample rings and keeps both outlines
and the top's RTL, constraints and floorplan, as release 3.2 (commit ``40726b9``) did.
Its clock, power, IR drop and DRC figures are given below, and the other tables stay
those of release 3.1 until they are measured again. Release 3.0 added a speed
grade at 150 MHz beside the mission grade at 136 MHz (section Grades). Release 3.1
repairs both levels in sign-off's two modes against measured margins and clocks the
partitions' SRAMs from feeds of their own; its RTL and outlines are release 3.0's.
Figures that only an earlier release gives say so. Release 3.0 builds from commit
``aab8288``, release 2.1 from ``1062058``, release 2.0 from ``f3c52e3``,
releases 1.3 and 1.4 from ``1746094`` and release 1.2 from ``9eb72b6``. A figure
marked as an estimate rests on the partition's timing views or on power taken at the
typical corner alone.


Grades
======

The block comes in two grades of the same RTL, ports and function. Pick the views of
the grade that your chip runs. Do not mix them: the partitions inside each top are
that grade's own layout.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Mission grade
     - Speed grade
   * - ``clk`` in mode ``func``
     - 136 MHz, 7.35 ns
     - 150 MHz, 6.667 ns
   * - sample rate a pair
     - 4.25 MS/s
     - 4.6875 MS/s
   * - sign-off configurations
     - ``ec_channel``, ``dahlgren_ec``
     - ``ec_channel-150``, ``dahlgren_ec-150``
   * - hand-off views
     - ``build/handoff/``
     - ``build/150/handoff/``
   * - top outline
     - 3,294.24 x 2,003.40 um, 6.600 mm²
     - 3,294.24 x 2,026.08 um, 6.674 mm²
   * - partition outline
     - 1,273.44 x 945.00 um
     - 1,273.44 x 956.34 um
   * - top port budgets
     - as in Port budgets
     - the same absolute figures
   * - insertion delay, slow / fast
     - 2.067 / 0.905 ns
     - 2.164 / 0.928 ns
   * - skew across both levels, slow / fast
     - 0.319 / 0.170 ns
     - 0.165 / 0.104 ns
   * - workload power over both levels
     - 105.17 mW
     - 119.51 mW
   * - static IR drop over both levels, VDD / VSS
     - 0.101% / 0.085%
     - 0.090% / 0.083%

Both grades have the same ports on the same edges and layers, but not all in the
same places: take the pin positions from each grade's LEF. The speed grade's
partitions are 11.34 um higher, so its north partitions, the die's north edge and the
receive pins of channels 0 and 3 move up by 22.68 um. The pin placement follows each
grade's own netlist, so the transmit pins move along the west and east edges and the
south edge's pins by up to 103 um. Only 43 of the 222 pins stand in the same place in
both grades. The
speed grade's power and IR figures come from its own sign-off on its own workload run
at 6.667 ns. The rest of this document gives the mission grade's figures where the
grades differ, and the speed grade's hand-off README gives its own.


Outline
=======

.. list-table::
   :header-rows: 1
   :widths: 22 26 16 36

   * - Level
     - Outline (um)
     - Area
     - Layers used
   * - ``dahlgren_ec``
     - 3,294.24 x 2,003.40
     - 6.600 mm²
     - Metal1 to TopMetal2
   * - ``ec_channel``
     - 1,273.44 x 945.00
     - 1.2034 mm²
     - Metal1 to TopMetal1

The partitions stand 45.2 um from the west, east and south edges of the die and
48.2 um from its north edge, with 20 um between the two partitions of a side. The
west copies are mirrored in x, so that each partition has its clock and link pins on
the spine side, and the north copies are turned over in y as well, so that the link
pins of all four meet at the die's waist. The engine banks stand at the spine's ends,
a pair against the north edge of the core and a pair above a 150 um band at the
south edge.

.. list-table::
   :header-rows: 1
   :widths: 20 30 20 30

   * - Instance
     - Origin (um)
     - Orientation
     - Place
   * - ``u_channel0``
     - 45.20, 1,010.20
     - S (R180)
     - north-west
   * - ``u_channel1``
     - 45.20, 45.20
     - FN (MY)
     - south-west
   * - ``u_channel2``
     - 1,975.28, 45.20
     - N (R0)
     - south-east
   * - ``u_channel3``
     - 1,975.28, 1,010.20
     - FS (MX)
     - north-east
   * - ``u_engine.u_bank0.u_macro``
     - 1,348.80, 1,871.10
     - N (R0)
     - spine, north end
   * - ``u_engine.u_bank1.u_macro``
     - 1,348.80, 1,689.66
     - N (R0)
     - spine, north
   * - ``u_engine.u_bank2.u_macro``
     - 1,348.80, 362.88
     - FS (MX)
     - spine, south
   * - ``u_engine.u_bank3.u_macro``
     - 1,348.80, 181.44
     - FS (MX)
     - spine, south end


Pins
====

The positions below are pin centres, read from the top's final DEF and its LEF
abstract, which agree. Signal pins are 0.2 um wide and 0.72 um deep. The ``clk`` pin
is 1.64 um wide and 3.28 um deep.

.. list-table::
   :header-rows: 1
   :widths: 34 12 20 34

   * - Ports
     - Side
     - Layers
     - Position along the edge (um)
   * - ``clk``
     - south
     - TopMetal1
     - x = 1,647.62, the spine centre
   * - ``rst_n``, ``test_mode``, ``scan_en``
     - south
     - Metal2
     - x = 1,477.44, 1,591.68 and 1,608.00
   * - ``cfg_valid``, ``cfg_data``, ``cfg_ready``
     - south
     - Metal2, Metal4
     - x = 1,422.72 to 1,542.72
   * - ``rsp_valid``, ``rsp_data``, ``rsp_ready``
     - south
     - Metal2, Metal4
     - x = 1,548.48 to 1,567.68
   * - ``cancel0_*``, ``cancel1_*``
     - south
     - Metal2, Metal4
     - x = 1,345.92 to 1,373.76
   * - ``cancel2_*``, ``cancel3_*``
     - south
     - Metal2, Metal4
     - x = 1,941.12 to 1,965.12
   * - ``scan_in``
     - south
     - Metal2, Metal4
     - x = 1,328.64 to 1,331.52
   * - ``scan_out``
     - south
     - Metal2
     - x = 1,594.56 to 1,693.44
   * - ``rx0_*``, ``tx0_*``
     - west
     - Metal3, Metal5
     - y = 1,718.64 to 1,766.52
   * - ``rx1_*``, ``tx1_*``
     - west
     - Metal3, Metal5
     - y = 234.36 to 282.24
   * - ``rx2_*``, ``tx2_*``
     - east
     - Metal3, Metal5
     - y = 234.36 to 282.24
   * - ``rx3_*``, ``tx3_*``
     - east
     - Metal3, Metal5
     - y = 1,718.64 to 1,766.52
   * - ``VDD``, ``VSS``
     - whole die
     - TopMetal2
     - straps, see Supplies


Supplies
========

The supply pins are TopMetal2 straps, 4 um wide, which run east to west. The full
straps span the die from x = 10.08 um to 3,284.16 um. VDD and VSS alternate every
30 um, so each net has a strap every 60 um. Your bumps or redistribution layer must
land on these straps.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Net
     - Straps
     - Centre lines (y, um)
   * - VSS
     - 33 + 2
     - 21.34 to 1,941.34, and two shorter pieces at 1,962.00, from x = 20.68 to
       1,335.08 and from 1,935.88 to 3,284.16
   * - VDD
     - 33 + 2
     - 51.34 to 1,971.34, and two shorter pieces at 34.00, from x = 10.08 to
       1,360.28 and from 1,961.08 to 3,275.48

Static IR drop
--------------

Sign-off computes the static drop at the power of its workload run, 105.17 mW in the
mission grade and 119.51 mW in the speed grade, at the typical corner (1.20 V, 25 °C)
in mode ``func``, with ideal sources. Its own figure feeds every TopMetal2 strap along
its whole length. To help you place bumps, the command ``make ir-bumps`` feeds the top
from a square bump array at 150 um and at 200 um pitch instead. The array is centred
on the straps, and VDD and VSS alternate in a checkerboard with VDD at the south-west
site. Each bump is moved north or south onto the nearest strap of its net, by at most
30 um. Every site of the array is a supply bump, so sites that you give to signals
will raise the drop.

The top's drop is added to the partition's own drop (VDD and VSS 0.064% and 0.037% in
the mission grade, 0.051% and 0.030% in the speed grade, fed on its TopMetal1 straps),
as the project's IR check does. The supply is 1.2 V, and the 3% limit is 36 mV. All
drops in this table are estimates, because the power comes from the typical corner
alone, each partition counts as a fixed load from its own run, and no bump or package
resistance is included.

.. list-table::
   :header-rows: 1
   :widths: 30 8 16 16 15 15

   * - Feed
     - Net
     - Top, mission
     - Both levels, mission
     - Top, speed
     - Both levels, speed
   * - every strap (sign-off)
     - VDD
     - 0.037%
     - 0.101%
     - 0.039%
     - 0.090%
   * -
     - VSS
     - 0.048%
     - 0.085%
     - 0.052%
     - 0.083%
   * - 150 um pitch, 154 bumps a net
     - VDD
     - 0.047% (0.57 mV)
     - 0.111%
     - 0.049% (0.59 mV)
     - 0.100%
   * -
     - VSS
     - 0.058% (0.70 mV)
     - 0.095%
     - 0.060% (0.72 mV)
     - 0.090%
   * - 200 um pitch, 85 bumps a net
     - VDD
     - 0.053% (0.64 mV)
     - 0.117%
     - 0.058% (0.70 mV)
     - 0.109%
   * -
     - VSS
     - 0.064% (0.76 mV)
     - 0.100%
     - 0.067% (0.80 mV)
     - 0.097%

The bump rows come from ``make ir-bumps`` and ``make GRADE=150 ir-bumps`` on the layouts
of release 3.3 (commit ``e2211cd``). The target writes one sign-off configuration for each pitch with
``scripts/bump_sources.py``, which adds the bump points as ``power.sources`` to the
grade's top configuration, and runs ``signoff run CONFIG --only ir`` on it, about two
minutes a pitch. Inside the block the limit is split into 2.0% for the partition and
1.0% for the top, and at 200 um the top uses at most 0.067% of its 1.0%.


Power on the workload
=====================

Sign-off's power check gives the block's power on the testbench's sustained
workload (one block of 64 samples every 2,048 cycles in every channel, with the
constraint engine and the configuration traffic running), at the typical corner
(1.20 V, 25 °C) in mode ``func``. The activity comes from a gate-level run of the
workload without cell delays, so glitch power is not counted. Use these figures
for the supply's average current, not for its peaks.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Level
     - SRAMs
     - Registers and clock
     - Other logic
     - All
   * - ``ec_channel``, each, mission grade
     - 7.78 mW
     - 10.42 mW
     - 3.80 mW
     - 22.00 mW
   * - ``dahlgren_ec``, own logic, mission grade
     - 6.42 mW
     - 8.09 mW
     - 2.68 mW
     - 17.18 mW
   * - block, mission grade
     - 37.54 mW
     - 49.75 mW
     - 17.87 mW
     - 105.17 mW
   * - ``ec_channel``, each, speed grade
     - 8.58 mW
     - 12.06 mW
     - 4.49 mW
     - 25.12 mW
   * - ``dahlgren_ec``, own logic, speed grade
     - 7.08 mW
     - 8.88 mW
     - 3.06 mW
     - 19.02 mW
   * - block, speed grade
     - 41.38 mW
     - 57.10 mW
     - 21.03 mW
     - 119.51 mW

At 1.2 V the mission grade draws about 88 mA on average and the speed grade about
100 mA. Leakage is under 0.01 mW at the typical corner. The figures are release 3.3's
(commit ``e2211cd``). Release 2.1 drew 104.97 mW on the same workload, release 3.0
105.23 mW, release 3.1 103.96 mW and release 3.2 105.41 mW. The tables *Power by unit,
release 3.3* and its speed grade's copy give the power of every unit.

Clock
=====

``clk`` is the only clock, rising edge, 7.35 ns in mode ``func`` (6.667 ns in the
speed grade) and 40 ns (25 MHz) in mode ``shift``. Sign-off drives it with
``sg13g2_buf_4``. An H-tree of placed buffers runs from the pin up the spine to the four
partition taps, and each partition and the spine build their own trees from there.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Corner, grade
     - ``clk`` to the taps
     - Arrival at the flops, earliest to latest
     - Mean at the top's port registers
   * - slow, 1.08 V, 125 °C, mission
     - 0.644 ns
     - 1.749 to 2.067 ns
     - 1.761 ns (estimate)
   * - typical, 1.20 V, 25 °C, mission
     - not measured
     - not measured
     - 1.106 ns (estimate)
   * - fast, 1.32 V, -40 °C, mission
     - 0.277 ns
     - 0.735 to 0.905 ns
     - 0.739 ns (estimate)
   * - slow, speed grade
     - 0.650 to 0.654 ns
     - 1.998 to 2.164 ns
     - 1.958 ns (estimate)
   * - typical, speed grade
     - not measured
     - not measured
     - 1.226 ns (estimate)
   * - fast, speed grade
     - 0.278 to 0.280 ns
     - 0.824 to 0.928 ns
     - 0.817 ns (estimate)

Expect an insertion delay of 2.067 ns at the slow corner and 0.905 ns at the fast
corner in the mission grade, and 2.164 and 0.928 ns in the speed grade, against the
block's limit of 5.1 ns. The skew across both levels is 0.319 ns slow and 0.170 ns fast
in the mission grade, and 0.165 and 0.104 ns in the speed grade, against 0.7 ns (the
speed grade's own check holds it to 0.25 ns). Each partition clocks its SRAMs from feeds
of their own, 0.3 ns ahead of its registers' mean. The four taps arrive within 0.6 ps of
each other at slow and 0.2 ps at fast (3.9 and 2.5 ps in the speed grade), against
60 ps, and the H-tree tap reports of the hand-off give 1.2 ps and 0.4 ps for the late
arrivals (1.9 and 0.9 ps). The tap and flop figures come from the project's clock
targets check on the flat netlist of both levels with sign-off's parasitics. SRAM clock
pins are left out of them, because they are clocked about 0.3 ns early on purpose. The
means come from sign-off's clocks check on the top with the partitions' timing views,
midway between early and late arrival. The spine's tree is delayed by a chain of clock
buffers chosen at both corners, so that its registers arrive with the partitions'
registers at slow and at fast.

Port budgets
============

Every budget counts from the top's mean clock arrival, given in the table above. An
input delay is the time that your side may take to bring a signal to the pin after
the clock edge. An output delay is the time that your side needs from the pin to its
register, setup included. A minimum of 0 means that an input must hold until the mean
arrival and that your side needs no hold time at an output. Sign-off drives each input
with ``sg13g2_buf_4`` and loads each output with 20 fF.

.. list-table::
   :header-rows: 1
   :widths: 44 10 23 23

   * - Ports
     - Dir
     - ``func``, max and min
     - ``shift``, max and min
   * - ``rx0_*`` to ``rx3_*``
     - in
     - 4.0 ns, 0
     - 10.0 ns, 0
   * - ``tx0_*`` to ``tx3_*``
     - in
     - 2.9 ns, 0
     - 10.0 ns, 0
   * - ``cancel0_*`` to ``cancel3_*``
     - out
     - 3.3 ns, 0
     - 10.0 ns, 0
   * - ``cfg_valid``, ``cfg_data``, ``rsp_ready``
     - in
     - 3.7 ns, 0
     - 10.0 ns, 0
   * - ``cfg_ready``, ``rsp_valid``, ``rsp_data``
     - out
     - 3.7 ns, 0
     - 10.0 ns, 0
   * - ``rst_n``, ``scan_in``
     - in
     - 3.7 ns, 0
     - 10.0 ns, 0
   * - ``scan_out``
     - out
     - 3.7 ns, 0
     - 10.0 ns, 0
   * - ``scan_en``, ``test_mode``
     - in
     - held at 0
     - held at 1

The clock uncertainty is 0.22 ns for setup and 0.05 ns for hold, with derates of 0.95
early and 1.05 late. If your registers on these paths are clocked earlier or later
than the block's mean arrival, the difference comes off the budget. The project's SDC
files find the mean arrival through a procedure of the sign-off command. Use the
hand-off SDC files instead, which carry the reference already resolved.

Every input port but ``clk`` drives exactly one buffer, placed on the free site
nearest its pin before the first placement and held there through repair. Your
driver therefore sees the buffer's input and a few rows of wire. ``clk`` drives the
first buffer of the H-tree. The floorplan check requires every port buffer's input
within 50 um (x plus y) of its pin.

.. list-table::
   :header-rows: 1
   :widths: 44 24 32

   * - Ports
     - Buffer
     - Buffer input from the pin
   * - ``rst_n``
     - ``sg13g2_buf_8``
     - 18.7 um
   * - every other input but ``clk`` (132 ports)
     - ``sg13g2_buf_2``
     - 23.5 um at most (``tx1_sample[7]``), 15.4 um at the median


Reset
=====

``rst_n`` is synchronous and active low, so the clock must run while it is asserted.
Hold it low for at least 8 cycles. A reset returns every register to its reset value,
empties the sample FIFOs, restarts the block counts, zeroes the error signs, disarms
``underrun`` and abandons any constraint job, packet, response or chain message in
flight. From the third edge at which ``rst_n`` is sampled low, ``cfg_ready``,
``rsp_valid`` and ``cancel0_valid`` to ``cancel3_valid`` are low.

In mode ``func`` the only register that ``rst_n`` reaches is the first stage of the
top's reset pipe, and its 3.7 ns input delay is timed to that register alone. The
top's constraints set the port's path through the pipe's test select false in that
mode, because the select's consensus term gives your timer a path that no value of
``rst_n`` can use while ``test_mode`` is 0 (*Dahlgren-EC specification*, section Reset
and SRAM clear). Keep that exception, or an equal one, when you time the block flat
in your chip.

After reset each partition writes zeros to all four of its SRAMs, which takes 256
cycles and ends about cycle 260 after the first edge with ``rst_n`` high. The top
raises ``cfg_ready`` and sends its first constraint fetch at T0, 512 cycles after it
leaves reset. Samples offered during the clear are ignored, and samples offered
between the end of the clear and T0 count toward block 0, so start your sample
streams at or after T0, both from the same sample index. Either stream may then
lead the other, as a converter's latency gives them, and both may pause together,
within the limits of *Dahlgren-EC interface*, section Samples. The details are in
*Dahlgren-EC specification*, section Reset and SRAM clear, and
*Dahlgren-EC interface*, section Reset.


Scan
====

The block has eight scan chains. Each runs from ``scan_in[c]`` through a share of the
top's flops and one partition chain of 1,544 flops, then through a lockup latch to
``scan_out[c]``. You shift at 25 MHz with ``scan_en`` and ``test_mode`` at 1. Both
are static. They reach the flops, clock gates and reset selects through buffers
alone, and sign-off times each mode with them held constant, so give them time to
settle before the next clock edge, for example by stopping ``clk`` while they change.
With ``test_mode`` at 1 the ``rst_n`` port resets every flop directly. Note that
sign-off has no mode for a capture cycle with ``test_mode`` at 1 and ``scan_en`` at 0.

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 20 22

   * - Chain
     - Ports
     - Partition
     - Top flops
     - Length
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - ``u_channel0``
     - 246
     - 1,790
   * - 1
     - ``scan_in[1]``, ``scan_out[1]``
     - ``u_channel0``
     - 245
     - 1,789
   * - 2
     - ``scan_in[2]``, ``scan_out[2]``
     - ``u_channel1``
     - 329
     - 1,873
   * - 3
     - ``scan_in[3]``, ``scan_out[3]``
     - ``u_channel1``
     - 328
     - 1,872
   * - 4
     - ``scan_in[4]``, ``scan_out[4]``
     - ``u_channel2``
     - 214
     - 1,758
   * - 5
     - ``scan_in[5]``, ``scan_out[5]``
     - ``u_channel2``
     - 213
     - 1,757
   * - 6
     - ``scan_in[6]``, ``scan_out[6]``
     - ``u_channel3``
     - 248
     - 1,792
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``u_channel3``
     - 247
     - 1,791

The chains hold 14,422 flops in all, the spare flops of both levels among them. The
lengths and top flops come from the hand-off's scan chain list, traced in the final
DEF, and the project's scan shift check on the final netlists measured the same
lengths. In mode ``shift`` the setup slack on the flat design is 6.533 ns at the slow
corner. Hold ``rst_n`` high while you shift, because in test it drives the reset pins
of the spare flops, which are links of the chains.


Configuration and response streams
==================================

The host writes and reads registers with two-word packets on ``cfg_*`` and gets one
two-word response for each packet on ``rsp_*``. The streams are specified in
*Dahlgren-EC interface*, sections Configuration stream, Registers and Register chain,
and their back-pressure in section Requests that meet, Response back-pressure.


Hand-off views
==============

``make handoff`` writes the views of each level to ``build/handoff/LEVEL/``, and
``make GRADE=150 handoff`` those of the speed grade to ``build/150/handoff/LEVEL/``. The
speed grade's constraints are written with its period resolved, so each SDC names
its own grade's clock. The top's
GDS already contains the partitions. The partition's netlist and parasitics let you
time the block flat, as the flat timing reports do.

.. list-table::
   :header-rows: 1
   :widths: 22 14 28 36

   * - View
     - Levels
     - Corners or modes
     - Notes
   * - GDS
     - both
     - none
     - top merged with the partitions' GDS
   * - LEF abstract
     - both
     - none
     - outline, pins and blockages
   * - Liberty timing model
     - both
     - ``func`` and ``shift`` at slow, typical and fast
     - ``LEVEL_MODE_CORNER.lib``, written after sign-off (section Timing views)
   * - netlist
     - both
     - none
     - final, scan chains stitched
   * - SPEF
     - both
     - maximum RC (slow), nominal (typical), minimum RC (fast)
     -
   * - SDC
     - both
     - ``func`` and ``shift``
     - mean-arrival reference resolved
   * - H-tree tap report
     - top
     - slow, fast
     - tap arrivals against the 60 ps spread
   * - flat timing reports
     - both, flat
     - ``func`` and ``shift`` at slow and fast
     - the project's flat timing check
   * - scan chain list
     - both
     - none
     - ports, length and lockup latches of each chain, and at the top its
       flops and partition chain
   * - README
     - both
     - none
     - the files, the corners and sign-off's verdict on the layout

The corners are slow at 1.08 V and 125 °C, typical at 1.20 V and 25 °C, and fast at
1.32 V and -40 °C. The kit's SRAM views of the fast corner are characterized at
-55 °C.

The SRAM views are the kit's, from its SRAM library.


Timing views
============

Two sets of Liberty views exist for each level. The layout flow writes its own
from the final database on its own extraction (``build/LEVEL/abstract/``), and
the top's layout reads the channel's while it places, builds the tree and
repairs, so these stay as the layout's scripts write them. After sign-off,
``make views-ec_channel`` and ``make views-dahlgren_ec`` write the views that
are signed off and handed off (``build/LEVEL/views/``) from sign-off's netlist
and extraction. The top's sign-off configurations read the channel's ``func``
views, and ``make handoff`` hands off both modes of both levels.

.. list-table::
   :header-rows: 1
   :widths: 16 14 20 50

   * - Level
     - Mode
     - Corners
     - File
   * - ``ec_channel``
     - ``func``, ``shift``
     - slow, typical, fast
     - ``ec_channel_MODE_CORNER.lib``
   * - ``dahlgren_ec``
     - ``func``, ``shift``
     - slow, typical, fast
     - ``dahlgren_ec_MODE_CORNER.lib``, written from the flat design: the top's
       netlist with the four partitions' netlists and parasitics

Each view is merged by ``scripts/merge_views.py`` from two sessions with one
corner loaded, one with the constraints' derates for the check arcs and one
without for the delay arcs. In mode ``func`` a view holds ``test_mode`` at 0
and leaves ``scan_en`` free, so the scan ports keep their arcs. In mode
``shift`` it holds both at 1, which gives ``rst_n`` the arcs of the reset
bypass of test.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Arc
     - Contents
     - Slews and loads
   * - setup, hold, recovery and removal at an input
     - inside clock from ``clk`` to the capturing register, late for hold and
       early for setup, the register's check, and the data from the pin, each
       with the 5% derate
     - table in the ``clk`` slew and the data pin's slew, 0 to 2.5 ns
   * - clock to output
     - inside clock and data to the pin, without derates; the early arc stands
       in the group with an ``sdf_cond``
     - table in the ``clk`` slew and the output load
   * - ``clk`` pulse width and period
     - with the derates
     - table in the ``clk`` slew
   * - ``clk`` insertion (clock tree path)
     - early and late, without derates
     - table in the ``clk`` slew

Your timer must derate cell and net delays, the views' delay arcs among them,
as the constraints do (``set_timing_derate -early 0.95`` and ``-late 1.05``),
and must not derate timing checks, since the check arcs already hold the inside
derates. That way nothing is counted twice. The views hold no driving cell:
the clock port's driving cell of the constraints was left out of the sessions,
and a view written with it gives the same arcs.

A view pin is one lumped capacitance, which gives the driver of a long port
wire more delay than the wire does. Every input of the top drives its buffer
within a few rows of its pin (section Port budgets), so no top input carries
more than 0.005 pF of wire at the slow corner's RC (``tx3_sample[7]``), where
the ``scan_in`` ports of release 1.4 carried up to 0.13 pF. The arcs of each
top input are still moved by the difference between the hand-off driver's delay
into the view's pin and into the extracted wire, which is at most 0.1 ps, and
every arc by that difference at ``clk`` (0.5 to 0.7 ps) and along the ``clk``
slew from the view pin's to the wire's. The top's views thus assume ``clk`` and
the inputs driven by ``sg13g2_buf_4``, which gives a ``clk`` slew at the pin of
54.4 ps at slow, 35.2 ps at typical and 24.1 ps at fast.

``make own-views`` times the top on the channel's views, and a wrapper that
holds only the top's view with the top's hand-off constraints, against flat
timing at every partition pin and top port, in both modes at the slow, typical
and fast corners. At typical, flat timing reads sign-off's nominal extraction
(``typ_1p20V_25C.spef``) with the constraints' 5% derates, as sign-off does.
The band measured on release 2.1, as slack on the view less flat slack, is:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Views, both modes
     - Corner
     - Most optimistic
     - Most pessimistic
   * - ``ec_channel``
     - slow
     - +1.3 ps
     - -1.7 ps
   * - ``ec_channel``
     - typical
     - +0.7 ps
     - -1.0 ps
   * - ``ec_channel``
     - fast
     - +0.5 ps
     - -0.7 ps
   * - ``dahlgren_ec``
     - slow
     - +0.6 ps
     - -4.8 ps
   * - ``dahlgren_ec``
     - typical
     - +0.5 ps
     - -2.1 ps
   * - ``dahlgren_ec``
     - fast
     - +0.3 ps
     - -0.8 ps

Every pin check of both halves lies within the bounds of 2 ps optimism and 20 ps
pessimism, and the check passes with no listed exception. In mode ``func`` the
views keep the scan arcs, which case analysis on ``scan_en`` cannot switch off
in a view, so set ``scan_in`` and ``scan_out`` false in your mode ``func``.

Sign-off takes one view a corner, so the top's sign-off reads the channel's
``func`` views in mode ``shift`` too and leaves out the reset bypass of test
inside the partitions. The flat timing reports of mode ``shift`` cover it.


Spare cells
===========

Both levels carry groups of spare cells for a metal-only change. The channel
takes full groups. The top takes reduced groups of nine cells, one gate of every
type and the flop, because full groups would have taken 3.40% of its cell area
against a target of 2.8%. Every spare cell's name begins with ``spare_`` and its
group's number, for example ``spare_12_nand1`` in the channel, ``spare_12_nand``
at the top or ``spare_12_flop`` at either level, so ``get_cells spare_*`` or a
search of the netlist finds them. ``reports/final.spares.rpt`` of each level
gives the group contents and lists every group with the centre of its cells, its
capture region if any, and its flop's clock source, reset net and scan input.

.. list-table::
   :header-rows: 1
   :widths: 20 20 18 22 20

   * - Master
     - Full group (``ec_channel``)
     - Reduced group (``dahlgren_ec``)
     - Inputs
     - Output
   * - ``sg13g2_inv_1``
     - ``inv0``, ``inv1``
     - ``inv``
     - tied low
     - open
   * - ``sg13g2_nand2_1``
     - ``nand0``, ``nand1``
     - ``nand``
     - tied low
     - open
   * - ``sg13g2_nor2_1``
     - ``nor0``, ``nor1``
     - ``nor``
     - tied low
     - open
   * - ``sg13g2_mux2_1``
     - ``mux``
     - ``mux``
     - tied low
     - open
   * - ``sg13g2_a21oi_1``
     - ``aoi``
     - ``aoi``
     - tied low
     - open
   * - ``sg13g2_buf_4``
     - ``buf``
     - ``buf``
     - tied low
     - open
   * - ``sg13g2_sdfrbpq_1``
     - ``flop``
     - ``flop``
     - D tied low, ``SCE`` on ``scan_en``, ``SCD`` in a chain, ``CLK`` on the
       clock tree, ``RESET_B`` on the reset select
     - ``Q`` to the next scan input of its chain
   * - ``sg13g2_tielo``
     - ``tie0`` to ``tie2``
     - ``tie0``, ``tie1``
     -
     - nets ``spare_N_low0`` and up, one a tie

.. list-table::
   :header-rows: 1
   :widths: 16 14 24 22 24

   * - Level
     - Groups
     - Cells and area
     - Share of the cell area
     - Farthest logic row point
   * - ``ec_channel``
     - 34 full
     - 442 cells, 5,675 um²
     - 1.25% at placement, 1.19% final
     - 113.9 um from a group's nearest cell, 137.8 um from a group centre
   * - ``dahlgren_ec``
     - 48 reduced, four without a flop
     - 428 cells, 6,452 um²
     - 2.53% at placement, 2.40% final
     - 117.8 um from a group's nearest cell, 138.6 um from a group centre

To use a gate, take its inputs off the ``spare_N_low`` net and join them to the
nets that the change needs, and join its output to the new load. To use the
flop as a register, join ``D`` to its next value and ``Q`` to its loads beside
the chain, which stays as stitched. The flop is clocked on the ungated tree in
every cycle, so a register that must hold needs an enable: build it on ``D``
with the group's mux, ``Q`` fed back on one input. Its reset pin follows the
level's reset, so it is 0 after reset. Keep the other cells' outputs open and
their inputs tied.

Every point of the logic rows lies within 120 um (x plus y) of a group's
nearest cell. At the top, one group stands in the capture region of each outer
bank, ``u_bank0`` and ``u_bank3``. The cells are held in place and kept from
repair, and they are left out of the hold-buffer figure. The four groups in the
top's sample-port bands hold no flop, since a flop there would draw its clock,
reset and scan nets across the partition from the spine. No spare cell is in use
in release 2.1.

A change that puts spares to work lists them in a text file, one cell a line,
with the instance name, its master and what it does now, separated by spaces.
Lines that begin with ``#`` are comments, for example::

    # spare cells used by the change
    spare_21_nand0 sg13g2_nand2_1 decodes a local STATUS message, low active
    spare_21_flop  sg13g2_sdfrbpq_1 holds the new flag

Give the file's path in ``USED_SPARES`` (or as the last argument of
``checks/remove_spares.tcl`` and of ``report_spares``), and the spare checks
treat the listed cells as logic. An empty or unset ``USED_SPARES`` means that
no spare is used, and the results are those of the release.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Reader
     - Listed cells
   * - Equivalence netlist copy (``checks/remove_spares.tcl``)
     - kept, with any tie that one of their inputs still reads, while the other
       spares are taken out. An unlisted spare whose output is joined fails.
   * - Hold-buffer figure (``checks/hold_buffers.tcl``)
     - counted in the cell area, and their number is printed
   * - Spare report (``reports/final.spares.rpt``)
     - listed with master, centre and use, and counted as logic. The spare
       area is what remains. The reach still counts every group's cells.
   * - Floorplan check (``scripts/check_floorplan.tcl``)
     - free of the tie, open-output and flop pin rules, but held to the group
       contents, placement and dont-touch rules

Every reader fails if the list names a cell that the design lacks, gives a
master other than the design's, or has a line without a use.


Release 1.3
===========

Release 1.3 added the sticky ``overrange`` flag, bit 2 of every channel's
``STATUS`` (*Dahlgren-EC interface*, section Registers), as a metal-only change
of spare cells and new wires on the routed channel of release 1.2. Release 1.4
kept those layouts and wrote the timing views anew. Both build from commit
``1746094``. Release 2.0 takes the flag into its RTL and places and routes it
with the rest of the channel, so no spare cell of the delivered block is in use.


Known weaknesses
================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - State
   * - DRC of the top
     - The sign-off of release 3.3 ran as a release, which leaves out the
       kit's extra DRC rules. The whole deck ran in each grade's recording
       sign-off (commit ``86cd299`` in the mission grade, ``78afa0e`` in the
       speed grade), whose GDS of both levels is byte-equal to the released
       one, with no marker. The top's sign-off reads each
       partition as a black box after its own sign-off. Density is not checked
       at the top, and the top carries no metal fill of its own.
   * - Reset port timing
     - ``rst_n`` reaches the partitions and the spare flops' reset pins through
       the buffer beside its pin and the reset select, whose consensus term
       leaves a path in the netlist that no value of ``rst_n`` can use while
       ``test_mode`` is 0. The top's constraints set that path false in mode
       ``func``, where the 3.7 ns input budget of ``rst_n`` is timed to the
       first stage of the reset pipe alone. In mode ``shift`` the path through
       the select is timed. Keep the exception when you time the block flat
       (see Reset).
   * - IR drop with your bumps
     - The drops above assume ideal bumps in a full checkerboard. The drop of your
       real bump map and package is not measured yet.
   * - Mutant survivors
     - The mutant check meets both bars at both levels (channel 90% of all
       mutants and 80% of control mutants caught, top 86.7% and 85%, against
       85% and 70%). Sign-off's report lists each survivor.
   * - Spare cells
     - Every logic row point is within 120 um of a group's nearest cell, but
       up to 138.6 um from a group's centre. The spare flops' reset pins take
       an asynchronous reset from the synchronous reset register. Sign-off
       times it as recovery and removal, with at least 0.453 ns of slack in the
       channel and 0.207 ns at the top in mode ``func``.
   * - Thin margins
     - The speed grade's channel meets setup by 0.012 ns and hold by 0.021 ns at
       sign-off, and the mission top meets hold by 0.011 ns on a scan input path. Both grades carry the same
       spare cells for a metal-only change, but a change must be made and signed
       off in each grade's own layout.

=========================
Dahlgren-EC integration
=========================

Dahlgren-EC is the four-channel echo canceller of a four-pair full-duplex cable
transceiver, built in IHP SG13G2 for a single 136 MHz clock (7.35 ns). You place it as
one hard block, ``dahlgren_ec``, which holds four copies of the partition
``ec_channel`` around a central spine. Its function is described in *Dahlgren-EC
specification* and its ports and registers in *Dahlgren-EC interface*.

Unless a table names another run, the figures come from the sign-off of commit
``9eb72b6``, release 1.2 (RTL ``622b80e8b913``, frozen), as recorded in *Release 1.2*.
Release 1.2 keeps the outlines of release 1.1 and adds spare cells at both levels for
metal-only changes. Release 1.3 changes only the channel's wiring, and section
Release 1.3 gives what it changes. Release 1.4 (commit ``1746094``) changes no layout
and writes the timing views anew, as section Timing views gives. A figure marked as
an estimate rests on the partition's abstract views or on power taken at the typical
corner alone.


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
     - 3,294.24 x 2,079.00
     - 6.849 mm²
     - Metal1 to TopMetal2
   * - ``ec_channel``
     - 1,273.44 x 982.80
     - 1.2515 mm²
     - Metal1 to TopMetal1

The partitions stand 45.2 um from the die edges. The west copies are mirrored in x, so
that each partition has its clock and link pins on the spine side, and the north copies
are turned over in y as well, so that the link pins of all four meet at the die's waist.
The engine banks stand at the spine's ends, a pair against the north edge of the core
and a pair above a 150 um band at the south edge.

.. list-table::
   :header-rows: 1
   :widths: 20 30 20 30

   * - Instance
     - Origin (um)
     - Orientation
     - Place
   * - ``u_channel0``
     - 45.20, 1,048.00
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
     - 1,975.28, 1,048.00
     - FS (MX)
     - north-east
   * - ``u_engine.u_bank0.u_macro``
     - 1,348.80, 1,946.70
     - N (R0)
     - spine, north end
   * - ``u_engine.u_bank1.u_macro``
     - 1,348.80, 1,765.26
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
     - x = 1,582.08, 1,626.24 and 1,598.40
   * - ``cfg_valid``, ``cfg_data``, ``cfg_ready``
     - south
     - Metal2, Metal4
     - x = 1,418.88 to 1,536.96
   * - ``rsp_valid``, ``rsp_data``, ``rsp_ready``
     - south
     - Metal2, Metal4
     - x = 1,521.60 to 1,544.64
   * - ``cancel0_*``, ``cancel1_*``
     - south
     - Metal2, Metal4
     - x = 1,341.12 to 1,368.00
   * - ``cancel2_*``, ``cancel3_*``
     - south
     - Metal2, Metal4
     - x = 1,948.80 to 1,965.12
   * - ``scan_in``
     - south
     - Metal2, Metal4
     - x = 1,328.64 to 1,331.52
   * - ``scan_out``
     - south
     - Metal2
     - x = 1,595.52 to 1,689.60
   * - ``rx0_*``, ``tx0_*``
     - west
     - Metal3, Metal5
     - y = 1,783.32 to 1,842.12
   * - ``rx1_*``, ``tx1_*``
     - west
     - Metal3, Metal5
     - y = 234.36 to 293.16
   * - ``rx2_*``, ``tx2_*``
     - east
     - Metal3, Metal5
     - y = 234.36 to 293.16
   * - ``rx3_*``, ``tx3_*``
     - east
     - Metal3, Metal5
     - y = 1,783.32 to 1,842.12
   * - ``VDD``, ``VSS``
     - whole die
     - TopMetal2
     - straps, see Supplies


Supplies
========

The supply pins are TopMetal2 straps, 4 um wide, which run east to west across the
die from x = 10.08 um to 3,284.16 um. VDD and VSS alternate every 30 um, so each net
has a strap every 60 um. Your bumps or redistribution layer must land on these straps.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Net
     - Straps
     - Centre lines (y, um)
   * - VSS
     - 35
     - 21.34 to 2,061.34
   * - VDD
     - 34 + 4
     - 51.34 to 2,031.34, and four shorter pieces at 34.00 and 2,050.00 that
       stop at x = 1,360.28 and 1,961.08 on either side of the spine centre

Static IR drop
--------------

Sign-off computes the static drop at the power of its workload run, 127.3 mW at the
typical corner (1.20 V, 25 °C) in mode ``func``, with ideal sources. Its own figure
feeds every TopMetal2 strap along its whole length. To help you place bumps, the
command ``make ir-bumps`` feeds the top from a square bump array at 150 um and at 200
um pitch instead. The array is centred on the straps, and VDD and VSS alternate in a
checkerboard with VDD at the south-west site. Each bump is moved north or south onto
the nearest strap of its net, by at most 15 um at 150 um pitch and 30 um at 200 um.
Every site of the array is a supply bump, so sites that you give to signals will raise
the drop.

The top's drop is added to the partition's own drop (0.052% on VDD and 0.022% on VSS,
or 0.63 mV and 0.26 mV, fed on its TopMetal1 straps), as the project's IR check does.
The supply is 1.2 V, and the 3% limit is 36 mV. All drops in this table are estimates,
because the power comes from the typical corner alone, each partition counts as a
fixed 26.17 mW from its own run, and no bump or package resistance is included.

.. list-table::
   :header-rows: 1
   :widths: 28 8 22 22 20

   * - Feed
     - Net
     - Top level
     - Both levels
     - Left to you of 3%
   * - every strap (sign-off)
     - VDD
     - 0.058% (0.696 mV)
     - 0.110% (1.320 mV)
     - 2.890% (34.7 mV)
   * -
     - VSS
     - 0.053% (0.636 mV)
     - 0.075% (0.900 mV)
     - 2.925% (35.1 mV)
   * - 150 um pitch, 154 bumps a net
     - VDD
     - 0.069% (0.828 mV)
     - 0.121% (1.452 mV)
     - 2.879% (34.5 mV)
   * -
     - VSS
     - 0.066% (0.792 mV)
     - 0.088% (1.056 mV)
     - 2.912% (34.9 mV)
   * - 200 um pitch, 94 VDD and 93 VSS bumps
     - VDD
     - 0.079% (0.948 mV)
     - 0.131% (1.572 mV)
     - 2.869% (34.4 mV)
   * -
     - VSS
     - 0.074% (0.888 mV)
     - 0.096% (1.152 mV)
     - 2.904% (34.8 mV)

The bump rows come from ``make ir-bumps`` on the layout of release 1.2, commit ``9eb72b6``. The
target writes one sign-off configuration for each pitch with
``scripts/bump_sources.py``, which adds the bump points as ``power.sources`` to the
top's configuration, and runs ``signoff run CONFIG --only ir`` on it, about two
minutes a pitch. Inside the block the limit is split into 2.0% for the partition and
1.0% for the top, and at 200 um the top uses 0.079% of its 1.0%.


Clock
=====

``clk`` is the only clock, rising edge, 7.35 ns in mode ``func`` and 40 ns (25 MHz) in
mode ``shift``. Sign-off drives it with ``sg13g2_buf_4``. An H-tree of placed buffers
runs from the pin up the spine to the four partition taps, and each partition and the
spine build their own trees from there.

.. list-table::
   :header-rows: 1
   :widths: 22 22 28 28

   * - Corner
     - ``clk`` to the taps
     - Arrival at the flops, earliest to latest
     - Mean at the top's port registers
   * - slow, 1.08 V, 125 °C
     - 0.650 ns
     - 1.984 to 2.316 ns
     - 1.983 ns (estimate)
   * - typical, 1.20 V, 25 °C
     - not measured
     - not measured
     - 1.243 ns (estimate)
   * - fast, 1.32 V, -40 °C
     - 0.277 to 0.278 ns
     - 0.833 to 0.967 ns
     - 0.827 ns (estimate)

Expect an insertion delay of 2.316 ns at the slow corner and 0.967 ns at the fast
corner, against the block's limit of 5.1 ns. The skew across both levels is 0.332 ns
slow and 0.134 ns fast. The tap and flop figures come from the project's clock targets
check on the flat netlist of both levels with sign-off's parasitics. SRAM clock pins
are left out of them, because they are clocked about 0.3 ns early on purpose. The
means come from sign-off's clocks check on the top with the partitions' abstracts,
midway between early and late arrival. The top's port registers lie within
0.057 ns of that mean at the slow corner. The figures are those of release 1.2.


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


Reset
=====

``rst_n`` is synchronous and active low, so the clock must run while it is asserted.
Hold it low for at least 8 cycles. A reset returns every register to its reset value,
empties the sample FIFOs, restarts the block counts, zeroes the error signs, disarms
``underrun`` and abandons any constraint job, packet, response or chain message in
flight. From the third edge at which ``rst_n`` is sampled low, ``cfg_ready``,
``rsp_valid`` and ``cancel0_valid`` to ``cancel3_valid`` are low.

After reset each partition writes zeros to all four of its SRAMs, which takes 256
cycles and ends about cycle 260 after the first edge with ``rst_n`` high. The top
raises ``cfg_ready`` and starts the superframe at T0, 512 cycles after it leaves
reset. Samples offered during the clear are ignored, and samples offered between the
end of the clear and T0 count toward block 0, so start your sample streams at or after
T0. The details are in *Dahlgren-EC specification*, section Reset and SRAM clear, and
*Dahlgren-EC interface*, section Reset.


Scan
====

The block has eight scan chains. Each runs from ``scan_in[c]`` through a share of the
top's flops and one partition chain of 1,661 flops, then through a lockup latch to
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
     - 223
     - 1,884
   * - 1
     - ``scan_in[1]``, ``scan_out[1]``
     - ``u_channel0``
     - 223
     - 1,884
   * - 2
     - ``scan_in[2]``, ``scan_out[2]``
     - ``u_channel1``
     - 368
     - 2,029
   * - 3
     - ``scan_in[3]``, ``scan_out[3]``
     - ``u_channel1``
     - 367
     - 2,028
   * - 4
     - ``scan_in[4]``, ``scan_out[4]``
     - ``u_channel2``
     - 267
     - 1,928
   * - 5
     - ``scan_in[5]``, ``scan_out[5]``
     - ``u_channel2``
     - 266
     - 1,927
   * - 6
     - ``scan_in[6]``, ``scan_out[6]``
     - ``u_channel3``
     - 200
     - 1,861
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``u_channel3``
     - 199
     - 1,860

The chains hold 15,401 flops in all, the spare flops of both levels among them. The
top flops per chain were traced in the placed top of release 1.2 by the floorplan
check, and the project's scan shift check on the final layouts measured lengths of
1,860 to 2,029 cycles. In mode ``shift`` the setup slack on the flat design is
6.416 ns at the slow corner. Hold ``rst_n`` high while you shift: in test it drives
the reset pins of the spare flops, which are links of the chains.


Configuration and response streams
==================================

The host writes and reads registers with two-word packets on ``cfg_*`` and gets one
two-word response for each packet on ``rsp_*``. The streams are specified in
*Dahlgren-EC interface*, sections Configuration stream, Registers and Register chain,
and their back-pressure in section Requests that meet, Response back-pressure.


Hand-off views
==============

``make handoff`` writes the views of each level to ``build/handoff/LEVEL/``. The top's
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
     - top
     - none
     - ports, partition and length of each chain

The corners are slow at 1.08 V and 125 °C, typical at 1.20 V and 25 °C, and fast at
1.32 V and -40 °C. The kit's SRAM views of the fast corner are characterized at
-55 °C.

The SRAM views are the kit's, from its SRAM library.


Timing views
============

Two sets of Liberty views exist for each level. The layout flow writes its own
from the final database on its own extraction (``build/LEVEL/abstract/``), and
the top's layout reads the channel's while it places, builds the tree and
repairs, so these stay as release 1.2's scripts write them. After sign-off,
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

A view pin is one lumped capacitance. The top's ``scan_in`` ports run on wires
of up to 0.13 pF before their first buffer, and a driver sees such a wire as
less load than its whole capacitance. The arcs of each top input are therefore
moved by the difference between the hand-off driver's delay into the view's
pin and into the extracted wire (up to 29 ps at ``scan_in[7]`` at the slow
corner, under 1 ps at most ports), and every arc by that difference at
``clk`` (0.5 to 0.7 ps) and along the ``clk`` slew from the view pin's to the
wire's. The top's views thus assume ``clk`` and the inputs driven by
``sg13g2_buf_4``, which gives a ``clk`` slew at the pin of 54.2 ps at slow, 35.2
ps at typical and 24.1 ps at fast. A stronger driver of a ``scan_in`` port
makes the views pessimistic there, a weaker one optimistic.

``make own-views`` times the top on the channel's views, and a wrapper that
holds only the top's view with the top's hand-off constraints, against flat
timing at every partition pin and top port, in both modes at both corners. The
band measured on release 1.4, as slack on the view less flat slack, is:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Views
     - Slow, most optimistic
     - Slow, most pessimistic
     - Fast, most optimistic
     - Fast, most pessimistic
   * - ``ec_channel``, both modes
     - +1.3 ps
     - -1.7 ps
     - +0.8 ps
     - -0.8 ps
   * - ``dahlgren_ec``, both modes
     - +3.1 ps (``scan_in[7]`` hold), +0.6 ps elsewhere
     - -4.3 ps
     - +2.0 ps
     - -2.3 ps

The top's hold at ``scan_in[7]`` at the slow corner is 1.1 ps over the 2 ps
bound and stands open (see Known weaknesses). In mode ``func`` the views keep
the scan arcs, which case analysis on ``scan_en`` cannot switch off in a view,
so set ``scan_in`` and ``scan_out`` false in your mode ``func``.

Sign-off takes one view a corner, so the top's sign-off reads the channel's
``func`` views in mode ``shift`` too and leaves out the reset bypass of test
inside the partitions. The flat timing reports of mode ``shift`` cover it.


Spare cells
===========

Both levels carry groups of spare cells for a metal-only change. Every spare
cell's name begins with ``spare_`` and its group's number, for example
``spare_12_nand1`` or ``spare_12_flop``, so ``get_cells spare_*`` or a search of
the netlist finds them. ``reports/final.spares.rpt`` of each level lists every
group with the centre of its cells, its capture region if any, and its flop's
clock source, reset net and scan input.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Cells of a group
     - Inputs
     - Output
   * - ``inv0``, ``inv1`` (``sg13g2_inv_1``)
     - tied low
     - open
   * - ``nand0``, ``nand1`` (``sg13g2_nand2_1``)
     - tied low
     - open
   * - ``nor0``, ``nor1`` (``sg13g2_nor2_1``)
     - tied low
     - open
   * - ``mux`` (``sg13g2_mux2_1``)
     - tied low
     - open
   * - ``aoi`` (``sg13g2_a21oi_1``)
     - tied low
     - open
   * - ``buf`` (``sg13g2_buf_4``)
     - tied low
     - open
   * - ``flop`` (``sg13g2_sdfrbpq_1``)
     - D tied low, ``SCE`` on ``scan_en``, ``SCD`` in a chain, ``CLK`` on the
       clock tree, ``RESET_B`` on the reset select
     - ``Q`` to the next scan input of its chain
   * - ``tie0`` to ``tie2`` (``sg13g2_tielo``)
     -
     - nets ``spare_N_low0`` to ``spare_N_low2``

To use a gate, take its inputs off the ``spare_N_low`` net and join them to the
nets that the change needs, and join its output to the new load. To use the
flop as a register, join ``D`` to its next value and ``Q`` to its loads beside
the chain, which stays as stitched. The flop is clocked on the ungated tree in
every cycle, so a register that must hold needs an enable: build it on ``D``
with the group's mux, ``Q`` fed back on one input. Its reset pin follows the
level's reset, so it is 0 after reset. Keep the other cells' outputs open and
their inputs tied.

Every point of the logic rows lies within 120 um (x plus y) of a group's
nearest cell. The cells are held in place and kept from repair, and they are
left out of the hold-buffer figure.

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

Release 1.3 adds the sticky ``overrange`` flag to every channel, bit 2 of
``STATUS`` (*Dahlgren-EC interface*, section Registers). It is a metal-only
change on the routed channel database of release 1.2, made of spare cells and
new wires inside the channel. The channel's ports, the chain's message format
and the top do not change, so your connections, budgets and pin positions stay
as given above.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Item
     - Release 1.3 against release 1.2
   * - Cells
     - 18 spare gates of groups 11, 17, 21 and 26 and the spare flop of group
       21 are put to work. No cell is added, removed, moved or resized.
   * - Nets
     - 38 nets are rewired, 18 new nets and 20 existing nets whose pins
       changed. Only these nets' wires change, which the change checks net by
       net against release 1.2.
   * - Routing
     - The rewired nets are routed on Metal2 to Metal5 in a session in which
       every other net is held as fixed shapes, and their wires are then
       spliced into the released database.
   * - Masks
     - Metal1 to Metal5 and Via1 to Via4, in the four channel copies. The base
       layers, TopVia1, TopMetal1 and every shape of the top's own stay as
       they are.
   * - Antennas
     - 0 violations, with no new diode
   * - Outline, pins, clock tree, supplies
     - unchanged at both levels
   * - Scan chains
     - stitched as in release 1.2, the flag's flop included
   * - Top database
     - release 1.2's placement, netlist and wires

The flag register is the spare flop of group 21. Its reset pin is held high by
a spare inverter whose input is tied low, and the flag resets through its data
input like every other register. One functional pin moves. The data input of
the register behind ``chain_out_data[2]`` now comes from a spare NAND that ORs
the flag into a ``STATUS`` read. The port still comes straight from that
register. The change lists the 19 cells that it uses in
``build/overrange/layout/ec_channel/used_spares.txt``, in the format given in Spare
cells, and the checks of the change (``make own-checks-overrange``) read it.

The change adds two paths. Their slacks below come from the flow's extraction
in mode ``func`` at the slow corner. Sign-off's figures of both levels are
given in the run record *Release 1.3*, and until it gives them the other
figures of this document are those of release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Path end
     - Setup slack
     - Hold slack
   * - Flag register (``spare_21_flop``)
     - 1.800 ns
     - 0.423 ns
   * - Register behind ``chain_out_data[2]``
     - 2.597 ns
     - 0.511 ns

Release 1.2's RTL, scripts and constraints are kept as they are. The change
lives under ``eco/overrange/``: the patches of the RTL, the model and the
testbench, which make applies to a copy in ``build/overrange/src/``, the
scripts of the change, and a digest of release 1.2's placement and base layers.
Before it edits anything, the change checks the rebuilt start against that
digest and stops if they differ, so the new wires always meet the released
base layers.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - View
     - ``ec_channel``
     - ``dahlgren_ec``
   * - GDS
     - written again with the new wires
     - merged again with the changed channel, the top's own shapes those of
       release 1.2
   * - LEF abstract
     - written again, outline and pins unchanged
     - release 1.2's
   * - Liberty timing model
     - written again at slow, typical and fast
     - written on the changed channel's models; release 1.4 writes both
       levels' views again after sign-off (section Timing views)
   * - netlist and DEF
     - written again
     - release 1.2's
   * - SPEF
     - written again from the flow's extraction
     - release 1.2's
   * - SDC
     - release 1.2's
     - release 1.2's

``make change-overrange`` writes the changed channel's database, netlist and
parasitics to ``build/overrange/layout/ec_channel/``, and ``make gds-overrange``
adds its views and GDS there and writes the top's merged GDS to
``build/overrange/layout/dahlgren_ec/``, where ``make abstract-overrange``
writes the top's views on the changed channel's models. ``make
signoff-ec_channel-overrange`` and ``make signoff-dahlgren_ec-overrange`` sign
the change off, and ``make handoff`` hands off release 1.3 from these folders
and their sign-off runs.


Known weaknesses
================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - State
   * - DRC of the top
     - The top's sign-off runs the kit's whole deck, extra rules included, with
       each partition read as a black box after its own sign-off. Density is
       not checked at the top, and the top carries no metal fill of its own.
   * - Reset port timing
     - The top's setup slack, 0.347 ns, is on the path from ``rst_n`` into the
       configuration decoder's state. The reset select is synthesized with a
       consensus term, so ``rst_n`` paths stay timed with ``test_mode`` at 0.
       Keep the 3.7 ns input budget of ``rst_n``.
   * - IR drop with your bumps
     - The drops above assume ideal bumps in a full checkerboard. The drop of your
       real bump map and package is not measured yet.
   * - Mutant survivors
     - The mutant check meets both bars at both levels. The mutants that survive
       change nothing that a port shows.
   * - Timing views against flat timing
     - The views of both levels bound flat timing within 2 ps of optimism and
       20 ps of pessimism at every pin, but for hold at the top's
       ``scan_in[7]`` at the slow corner, where they are 3.1 ps optimistic. Its
       0.13 pF wire gives the driver a delay that a lumped pin cannot hold, and
       the moved arcs leave that much. It is listed in ``signoff/pending``.
   * - Spare cells
     - Every logic row point is within 120 um of a group's nearest cell, but up
       to 141 um from a group's centre. The spare flops' reset pins take an
       asynchronous reset from the synchronous reset register.
   * - Top's frozen check in release 1.3
     - Sign-off's frozen check refuses a start equal to the final layout, and
       the top's DEF is release 1.2's byte for byte, so the top's frozen table
       compares only ports, netlist, logic and clock tree with release 1.2's
       top netlist. ``make overrange-top-unchanged`` compares the DEF and the
       merged top's placement and base layers.

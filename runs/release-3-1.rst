Release 3.1
===========

Release 3.1 holds the layout's repairs at both levels to sign-off's two modes,
to the corner that binds and to margins measured against sign-off's
extraction, and clocks the channel's SRAMs from feeds of their own. The RTL
(hash 10d21810a056), the testbench, the floorplans and both outlines are those
of release 3.0.

Release 3.1 was built twice. The first build, from commit ``211353a``, passed
sign-off in all four configurations, but its mission channel's timing views failed
the project's view check. The second build, from commit ``ef32336``, puts the
channel's root clock buffer at its ``clk`` pin and is the release. The sections up to
*First build* describe the work and the first build's figures, and *Second build*
gives the release's. A third build, from commit ``1d7914e``, holds each repair to
the paths and nets that caused it and takes the repaired-cell check from hundreds of
refusals to a handful, but its mission channel misses its power target, so it was
recorded and not released (*Third build*).

Setup repair in four scenes
---------------------------

Release 3.0's mission top ended with 279,561 um² of cells against 272,140 um²
in release 2.1. Its route stage was run again from release 3.0's clock-stage
database, once as released, with setup repair in the four scenes of both modes
at both corners, and once with setup repair in mode ``func`` at the slow corner
alone. Both runs start at 0.768 ns of setup in mode ``func`` at slow, with no
endpoint under the 0.15 ns margin::

   four scenes:      2f |  0 | 1520 | 0 | 0 | 135 | +0.1% | 0.738 | 0.0 | 0 | ...
                     [INFO RSZ-0051] Resized 1520 instances: 1498 up, 0 up match, 22 down, 0 VT
                     [INFO RSZ-9969] Before detailed routing all cells are sized together,
                     for slack and area, whichever ends fail: most of these are on paths that met.
   func at slow:     2fx |  0 |    0 | 0 | 0 |   0 | +0.0% | 0.738 | 0.0 | 0 | ...

.. list-table:: Route-stage setup repair from release 3.0's clock-stage database
   :header-rows: 1
   :widths: 40 20 20 20

   * - Run
     - Cells added
     - Cells resized
     - Setup after, ns
   * - Four scenes, as released
     - 10 (hold buffers)
     - 1,526 (1,498 up)
     - 0.880
   * - Mode func at slow alone
     - 4 (hold buffers)
     - 4 (hold cells)
     - 0.768

The 1,498 upsizes come from the repair's finishing step, which sizes every cell
for slack and area. In four scenes the step is kept though no scene has an
endpoint under the margin; in mode ``func`` at slow alone it is taken back
(``2fx``). The largest groups of the four-scene list are 316 ``sg13g2_inv_2``,
235 ``sg13g2_sdfrbpq_2`` and 149 ``sg13g2_nand2_2``.

Setup repair now runs in mode ``func`` at slow alone, only where an endpoint
is under its margin, without the finishing step, without sizing down and
without rebuilding logic. The fast corner and mode ``shift`` are checked after
it. The top's tree, global routing and rebalance need the fast corner before
the repair, so they now run in stages of their own (``tree``, ``global`` and
``rebalance``) and the repairs in sessions that start in mode ``func`` at slow.

Estimators against sign-off
---------------------------

Release 3.0's final layouts of both levels and grades were timed four times in
one timer, with the same constraints in both modes (``make estimator-errors``,
scripts/estimator_errors.tcl): on placement estimates, on estimates from the
route stage's saved guides, on the flow's extraction and on sign-off's
extraction. Timed on sign-off's extraction, every configuration reproduces
sign-off's own worst slacks within 0.8 ps at the worst endpoint and 6 ps over
the sample. The sample is the 20 worst endpoints of each path group by sign-off
slack. The pooled figures (runs/estimator-release-3-0/margins.rst, written by
scripts/margin_table.py) are:

.. list-table:: Estimator error against sign-off, both grades, mode func, ns
   :header-rows: 1
   :widths: 16 18 10 14 14 14 14

   * - Level
     - Estimator
     - Check
     - Worst
     - Mean
     - Spread
     - Margin
   * - channel
     - placement
     - setup
     - +0.652
     - -0.024
     - 0.122
     - 0.775
   * - channel
     - global route
     - setup
     - +1.177
     - +0.114
     - 0.179
     - 1.356
   * - channel
     - extraction
     - setup
     - +0.029
     - -0.048
     - 0.041
     - 0.070
   * - channel
     - extraction
     - hold
     - +0.036
     - +0.005
     - 0.011
     - 0.047
   * - top
     - placement
     - setup
     - +0.488
     - +0.047
     - 0.153
     - 0.641
   * - top
     - global route
     - setup
     - +0.470
     - +0.059
     - 0.104
     - 0.575
   * - top
     - extraction
     - setup
     - +0.051
     - -0.019
     - 0.031
     - 0.083
   * - top
     - extraction
     - hold
     - +0.027
     - +0.002
     - 0.015
     - 0.042

The large errors of the early estimators sit on long nets with time to spare.
The worst is the channel's link group at the speed grade, 1.18 ns optimistic on
global routes at ``u_link_port.link_up_data[24]``, which has 2.86 ns of slack
at sign-off. One cause is the platform's wire values, which give Metal5 about
half the capacitance of Metal2 to Metal4: a 454 um Metal5 guide is estimated at
55 fF where sign-off extracts 115 fF. Timing the estimates with the extraction
rules in place of those values made placement worse (channel worst +0.507,
top +0.710 at the mission grade) and global routes only partly better, so the
platform's values stay and the margins carry the error.

A single margin per stage would make the route stage repair every channel path
to 1.36 ns. The margins are therefore kept by group, as the specification's
table under Repair margins gives them, and each repair puts each endpoint's own
group margin on its paths. The flow's extraction is within 0.065 ns of
sign-off in every group, and the ECO margins come out at 25 to 65 ps, against
the 0.1 ns (channel) and 0.3 ns (top) that release 3.0 used. The top's ports
and reset groups keep 0.3 ns at the ECO stage, for the ``rst_n`` case of DR44.

Repairs and their causes
------------------------

Both levels now time mode ``func`` and mode ``shift``, each with its own
constraints and case analysis, from placement on. The channel no longer leaves
``scan_en`` and ``test_mode`` switching. In release 3.0 its speed grade's clock
stage reported 31 paths from ``test_mode`` into the spare flops' reset pins at
down to -0.207 ns (recovery checks that neither mode has)::

   Startpoint: test_mode (input port clocked by clk)
   Endpoint: spare_26_flop (recovery check against rising-edge clock clk)
                                       -0.207   slack (VIOLATED)

Under case analysis these paths are gone, and the channel's scan ports get
their buffers as the top's do: ``buffer_ports`` leaves ports under case
analysis and outputs that mode ``func`` holds constant, so the clock stage
buffers them by name, and design repair buffers the test controls' nets on
request (``-case_ports``).

Each repair writes what it was asked to mend before it runs
(``reports/STAGE.N.KIND.before``): every endpoint within 0.5 ns of its group's
margin with its slack, or every net over or near a limit. It lists every cell
that it adds or resizes with the endpoint or net that caused it
(``reports/STAGE.repairs``). While setup repair runs, each endpoint under its
margin carries that margin as a path margin, and the endpoints that meet their
margins by less than 0.5 ns are relaxed by 0.15 ns, past the repair's own aim
for wires to come, so that it sizes no cell for them. A round that leaves
other endpoints under their margins is followed by another, up to three.

Three attempts at a setup repair whose every cell serves an endpoint under its
margin were made and measured on the channel's placement:

* Taking back every change without a cause after the repair (resizes undone,
  buffers and inverter pairs taken out) left the speed grade's clock stage at
  -1.189 ns: the repair had also slowed paths that other, uncaused changes then
  mended.
* Changing a few cells at a time (``-few_cells``) closes small misses with no
  uncaused cell, but at placement it changed 20 cells and left the channel at
  -1.652 ns and the top's ``rst_n`` paths at -0.64 ns.
* Relaxing the near endpoints by 0.5 ns let a round give away more slack than
  they had; at 0.15 ns the clock, route and ECO stages list no setup cell
  without a cause.

.. list-table:: Cells of each repair, added / resized / without a cause, release 3.1, first build (record runs)
   :header-rows: 1
   :widths: 18 10 24 24 24

   * - Level, grade
     - Stage
     - Design
     - Setup
     - Hold
   * - channel, mission
     - place
     - 2,799 / 331 / 78
     - 513 / 797 / 130
     - 15 / 0 / 0
   * - channel, mission
     - clock
     - 21 / 7 / 0
     - 0 / 15 / 0
     - 17 / 0 / 0
   * - channel, mission
     - route
     - 137 / 79 / 1
     - 0 / 363 / 10
     - 4 / 0 / 0
   * - channel, mission
     - ECO
     - 11 / 0 / 9
     - none
     - 206 / 1 / 1
   * - top, mission
     - place
     - 2,402 / 703 / 206
     - 154 / 66 / 185
     - 2 / 0 / 0
   * - top, mission
     - clock
     - 0 / 1 / 0
     - 0 / 6 / 0
     - 11 / 0 / 0
   * - top, mission
     - ECO
     - 12 / 7 / 5
     - none
     - 44 / 16 / 1
   * - channel, speed
     - place
     - 2,858 / 420 / 147
     - 586 / 974 / 134
     - 20 / 0 / 0
   * - channel, speed
     - clock
     - 157 / 244 / 2
     - 151 / 252 / 237
     - 13 / 0 / 0
   * - channel, speed
     - route
     - 142 / 79 / 5
     - 913 / 1,885 / 29
     - 2 / 0 / 0
   * - channel, speed
     - ECO
     - 14 / 2 / 11
     - none
     - 185 / 4 / 0
   * - top, speed
     - place
     - 2,303 / 478 / 150
     - 145 / 311 / 100
     - 7 / 0 / 0
   * - top, speed
     - clock
     - 25 / 67 / 0
     - 9 / 14 / 13
     - 4 / 0 / 0
   * - top, speed
     - ECO
     - 47 / 42 / 8
     - none
     - 30 / 14 / 2

Release 3.0 listed the top's repairs alone, without causes. Its cells by stage,
added / resized, against release 3.1's (the placement rows of release 3.0 add the
timing-driven placer's own buffering, which release 3.1 leaves to the recorded
repairs):

.. list-table:: The top's repaired cells, added / resized
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Stage and repair
     - 3.0 mission
     - 3.1 mission
     - 3.0 speed
     - 3.1 speed
   * - place, design
     - 3,061 / 396
     - 2,402 / 703
     - 3,049 / 663
     - 2,303 / 478
   * - place, setup
     - 83 / 573
     - 154 / 66
     - 144 / 373
     - 145 / 311
   * - clock, setup
     - 0 / 0
     - 0 / 6
     - 364 / 694
     - 9 / 14
   * - clock, hold
     - 15 / 5
     - 11 / 0
     - 12 / 0
     - 4 / 0
   * - route, setup
     - 10 / 1,526
     - none
     - 2 / 243
     - none
   * - route, hold
     - 197 / 48
     - none
     - 112 / 12
     - none
   * - ECO, design
     - 1 / 1
     - 12 / 7
     - 3 / 2
     - 47 / 42
   * - ECO, hold
     - 139 / 35
     - 44 / 16
     - 120 / 28
     - 30 / 14

Hold cells in the place, clock and route rows are those that setup repair adds for
hold misses it finds at zero; hold repair itself runs at the ECO stage alone. The
speed grade's channel needs full setup repair at its clock and route stages, where
endpoints stand more than 0.1 ns under their margins; those rounds leave 237 and 29
cells without a cause.

Hold buffers
------------

Release 3.0's route stage padded endpoints that met hold narrowly, and 159 hold
buffers stood before the mission top's link-up and chain registers, on paths that met
hold by 0.15 to 0.25 ns at fast without them. Hold repair now runs at the ECO stage
alone, against each group's hold margin for the flow's extraction (25 to 47 ps), and
pads no endpoint that meets its margin. On global routes the margins are 0.03 to
0.2 ns, and repaired there the speed grade's channel took 367 hold cells and its top
152, against 178 and 65 at the ECO stage alone.

.. list-table:: Hold buffers by the register group they feed (own hold buffer check)
   :header-rows: 1
   :widths: 34 16 16 16 16

   * - Group
     - 3.0 mission
     - 3.1 mission
     - 3.0 speed
     - 3.1 speed
   * - top, ``spine_link_up_data``
     - 95
     - 0
     - 63
     - 0
   * - top, ``spine_chain_data``
     - 64
     - 0
     - 56
     - 0
   * - top, bank inputs (``A_DIN``, ``A_ADDR``)
     - 209
     - 91
     - 189
     - 74
   * - top, all
     - 399 (1.14%)
     - 141 (0.51%)
     - 316 (0.99%)
     - 77 (0.34%)
   * - channel, all
     - 354 (0.91%)
     - 267 (0.77%)
     - 519 (1.18%)
     - 222 (0.63%)

The check of repaired cells holds each remaining hold chain to its need: its path's
hold slack on the final layout without the chain must be under the margin at the
corner that asked for it.

SRAM clocks and gate groups
---------------------------

Each SRAM now has a feed buffer that drives only its clock buffers, hung on the tree
net chosen with the feed's own load in place, 0.3 ns ahead of the registers' mean.
The ECO stage takes the target from the routed registers' mean on its extraction and
resizes the feed and buffers of a pin more than 0.025 ns off (run record *Channel SRAM
clocks and clock gate groups*). The ECO stage's report (``reports/eco.sram_clocks.rpt``):

.. list-table:: SRAM clock pins against their target at slow, ns (flow's extraction)
   :header-rows: 1
   :widths: 34 16 16 16 16

   * - Pin
     - Mission, arrival
     - Mission, miss
     - Speed, arrival
     - Speed, miss
   * - ``u_coef_even.u_macro/A_CLK``
     - 1.054
     - -0.008
     - 1.098
     - +0.005
   * - ``u_coef_odd.u_macro/A_CLK``
     - 1.048
     - -0.014
     - 1.113
     - +0.020
   * - ``u_spectrum.u_macro/A_CLK``
     - 1.051
     - -0.011
     - 1.073
     - -0.020
   * - ``u_work.u_macro/A_CLK``
     - 1.067
     - +0.004
     - 1.096
     - +0.003
   * - ``u_work.u_macro/B_CLK``
     - 1.065
     - +0.003
     - 1.110
     - +0.017
   * - target (registers' mean less 0.3)
     - 1.062
     -
     - 1.093
     -

At the tree stage every clock gate group of the mission grade lies within 0.043 ns of
the registers' mean and of the speed grade within 0.061 ns. After routing, 3 groups of
the mission grade and 4 of the speed grade stand more than 0.06 ns off (at most 0.070
and 0.113 ns, ``u_sequencer``'s gates); the correction runs at the tree stage only.
The channel's skew at sign-off is 0.204 ns (mission) and 0.171 ns (speed grade,
0.501 ns in release 3.0), and the own clock check gives 0.198 and 0.241 ns over both
levels against 0.7 and 0.25 ns.

Both grades against release 3.0
-------------------------------

Sign-off and own-check figures of release 3.1 (commit ``211353a``, the ``--release``
runs on clean checkouts) against release 3.0 (commit ``aab8288``).

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 18 18

   * - Figure
     - 3.0 mission
     - 3.1 mission
     - 3.0 speed
     - 3.1 speed
   * - top cell area, um²
     - 279,561
     - 269,547
     - 272,503
     - 269,972
   * - channel cell area, um²
     - 480,544
     - 475,708
     - 496,970
     - 492,174
   * - setup slack, channel / top, ns
     - 0.152 / 0.795
     - 0.125 / 0.266
     - 0.034 / 0.290
     - 0.040 / 0.092
   * - hold slack, channel / top, ns
     - 0.060 / 0.090
     - 0.030 / 0.025
     - 0.069 / 0.065
     - 0.012 / 0.005
   * - flat setup, func / shift (slow), ns
     - 0.151 / 6.838
     - 0.125 / 7.218
     - 0.173 / 7.751
     - 0.055 / 7.006
   * - flat hold at fast, func / shift, ns
     - 0.075 / 0.075
     - 0.030 / 0.030
     - 0.070 / 0.070
     - 0.012 / 0.012
   * - skew at slow / fast, ns
     - 0.173 / 0.073
     - 0.198 / 0.098
     - 0.519 / 0.181
     - 0.241 / 0.096
   * - insertion at slow / fast, ns
     - 2.303 / 0.963
     - 2.035 / 0.855
     - 2.631 / 1.063
     - 2.215 / 0.937
   * - tap spread at slow / fast, ps
     - 3.07 / 1.19
     - 2.18 / 0.83
     - 1.71 / 0.19
     - 4.61 / 2.00
   * - hold buffers, channel / top
     - 0.91% / 1.14%
     - 0.77% / 0.51%
     - 1.18% / 0.99%
     - 0.63% / 0.34%
   * - IR drop over both levels, VDD / VSS
     - 0.068% / 0.073%
     - 0.063% / 0.054%
     - 0.079% / 0.112%
     - 0.103% / 0.079%
   * - power, channel / top's own / all, mW
     - 21.96 / 17.39 / 105.23
     - 21.89 / 17.25 / 104.81
     - 24.50 / 18.93 / 116.94
     - 24.44 / 18.86 / 116.62

By group over both levels (mW), mission grade 3.0 to 3.1: registers 32.11 to 32.61,
clock tree and gates 17.15 to 16.76, other logic 18.44 to 17.92, SRAMs 37.53 to
37.53; speed grade: 35.26 to 35.83, 18.82 to 18.15, 21.50 to 21.27, 41.36 to 41.37.
At the mission top, ``u_engine`` fell from 13.910 to 13.691 mW and the top's clock tree
rose from 2.101 to 2.189 mW (*Power by unit, release 3.1*).

The targets of both grades are met but one: the mission top's own power is 17.25 mW,
0.12 mW over release 2.1's 17.13 mW, while the total of 104.81 mW stays under
104.97 mW and the channel's 21.89 mW under 21.96 mW. The speed grade's top is at
269,972 um² (at most 272,503) and its power 116.62 mW (at most 116.94). Hold
is thinner than in release 3.0, by the ECO margins of 25 to 47 ps that the
measurement gives.

Margins confirmed on release 3.1
--------------------------------

``make estimator-errors`` was run on the first build's layouts and their sign-off
runs in both grades (the second build's tables replace them in
``runs/estimator-release-3-1/``; see *Second build*). It lists every endpoint that the flow's
extraction puts inside its group's ECO margin, setup at slow and hold at fast in both
modes, with its slack on sign-off's extraction:

.. list-table::
   :header-rows: 1
   :widths: 22 18 22 38

   * - Level, grade
     - Inside the margin
     - Worst at sign-off
     - Nearest to its margin in the flow
   * - channel, mission
     - 0
     - -
     - ``u_work.u_macro/B_DIN[0]`` hold, 0.037 against 0.034 ns; 0.030 ns at sign-off
   * - top, mission
     - 0
     - -
     - ``u_engine.u_bank0.u_macro/A_DIN[15]`` hold, 0.027 against 0.025 ns; 0.055 ns
   * - channel, speed
     - 2
     - 0.012 ns
     - ``u_work.u_macro/A_DIN[12]`` hold, 0.017 against 0.034 ns; 0.012 ns
   * - top, speed
     - 18 (ports and reset at 0.3 ns)
     - 0.005 ns
     - ``u_channel0/rst_n`` setup, 0.102 against 0.300 ns; 0.082 ns

No endpoint inside its final margin goes under zero at sign-off, and of the 201, 161,
264 and 170 endpoints within 0.05 ns above their margins the worst reads 0.030, 0.024,
0.012 and 0.005 ns at sign-off. Measured again on these layouts, the flow's
extraction stays within 0.052 ns of sign-off in every group but the channel's SRAM
writes of the mission grade, 0.089 ns optimistic at ``u_coef_even.u_macro/A_ADDR[0]``,
which has 1.19 ns of slack; the group's worst endpoint has 0.50 ns. The placement and
global-route estimates are up to 2.4 and 2.0 ns optimistic on the channel's long nets,
so the early margins rest on release 3.0's sample.

Repaired-cell check
-------------------

``make own-repair-paths`` now covers both levels and judges each listed cell on the
final layout, timed in both modes at both corners on the flow's extraction. On the
release builds it refuses:

.. list-table:: Refused cells by stage, release 3.1, first build
   :header-rows: 1
   :widths: 24 15 15 15 15 16

   * - Level, grade
     - place
     - clock
     - route
     - ECO
     - refused of listed
   * - channel, mission
     - 587
     - 10
     - 11
     - 13
     - 621 of 4,476
   * - top, mission
     - 526
     - 0
     - 0
     - 4
     - 530 of 3,012
   * - channel, speed
     - 624
     - 249
     - 35
     - 15
     - 923 of 6,294
   * - top, speed
     - 383
     - 10
     - 1
     - 7
     - 401 of 2,967

At placement the repairs start from synthesis's sizes with every multiplier path
under its margin, and they size and buffer paths near the failing ones and nets that
no limit names; the setup repair there runs once and in full, since rounds with
relaxed near endpoints traded the speed top's reset paths against each other. Some
design cells of placement also stand on nets that the following setup repair
rebuilt. The speed grade channel's clock stage repairs endpoints up to 0.22 ns under
their margins in full and leaves 249 cells without a cause. The check's three faults,
a setup upsizing on a path with 4.3 ns of slack, two delay cells before a register
with 0.47 ns of hold slack and a buffer behind ``test_mode``'s port buffer, are each
refused by their own rule at both levels and add no other refusal
(``make own-repair-paths-fault``). The check stays open in ``signoff/pending``.

First build
-----------

On clean checkouts of commit ``211353a``, ``make signoff SIGNOFF_FLAGS=--release``
(mission) and ``make GRADE=150 signoff SIGNOFF_FLAGS=--release`` (speed) ran side by
side with seven sign-off threads each, in 39.3 and 41.4 minutes::

   SIGNOFF PASS ec_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dahlgren_ec: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS ec_channel-150: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dahlgren_ec-150: 31 passed; not applicable: frozen, rebuilt, faults

LOCK PASS on all four configurations. The project's own checks passed on both grades
but two: the repaired-cell check above, and the view check of the mission grade's
channel, whose slow and typical views stand 3.3 to 4.6 ps optimistic at every port pin
against a bound of 2 ps (the speed grade's and the fast views pass), because its root
clock buffer stands 720 um from the ``clk`` pin. Both are in
``signoff/pending``. The recording runs of commit ``94216f4`` ran the whole DRC deck
and wrote ``runs/signoff.csv``; their DEF files are byte-equal to the release builds'.
``make handoff`` built and loaded the hand-off views of both grades (33 and 35 s).
The placement and base-layer digests are ``eco/release-3-1.digest`` and
``eco/release-3-1-150.digest``; each check passes on its own layouts and fails on a
moved cell.

``make ir-bumps`` fed each grade's top from bump arrays (*Dahlgren-EC integration*,
Static IR drop): at 200 um pitch the drop over both levels is 0.079% (VDD) and 0.069%
(VSS) in the mission grade and 0.118% and 0.094% in the speed grade. The speed grade's
target first wrote its configurations on top of the mission grade's and failed on the
missing channel abstract; the fix (commit after the release) makes it read the grade's
own configuration, and it was run again on the release layouts.

CI (``.ci/run`` on a clean clone of commit ``5335cda`` with an empty ``HOME``, which
differs from the release commit in documents and generated records alone) passed in
17 min 18 s, with the channel's new tree stage and the repairs' snapshots in its flow.

After the first build
---------------------

The first buffer of a tree that design repair builds drives only other new
buffers, so the flow named no cause for it, and the check refused the trees on
``scan_en`` and ``test_mode`` at the channel's placement (70 cells). The flow now
traces an added cell's input up, and its output down, through the cells that the
same repair added, and names a resized cell's output net before its input nets
(commit ``6a3e38f``). The check no longer stops on a cell without an output pin or
without a path through it; such a cell is refused. With these two commits the flow
rebuilds release 3.1's layouts with byte-equal DEF files in both grades, and the
check refuses:

.. list-table:: Refused cells on the first build's layouts, commit ``6a3e38f``
   :header-rows: 1
   :widths: 30 35 35

   * - Level
     - Mission grade
     - Speed grade
   * - channel
     - 479 of 4,476 (was 621)
     - 712 of 6,294 (was 923)
   * - top
     - 404 of 3,012 (was 530)
     - 332 of 2,967 (was 401)

Most of the rest stand at placement. There setup repair takes out 1,148 of the
buffers that design repair has just placed in the channel and puts in 988 of its
own, so 320 design buffers of the mission channel no longer stand on the net that
they were put on. At the top, the same repair sizes up 219 registers whose output
nets no limit names and which lie on no path under a margin, and adds 127 buffers
that reach no endpoint of its snapshot.

Three more attempts were run from commit ``6a3e38f`` with a patch of
``runs/release-3-1-attempts/`` applied (``git apply``), both levels and both grades
from the floorplan on, and judged by the check and the flow's final figures:

* ``setup-keeps-buffers.patch``: setup repair takes out no buffer. The channel's
  refusals fall to 68 (mission) and 98 (speed), but the channel grows by 5,061 and
  11,659 um², and the speed grade's top ends at -0.155 ns of setup in the flow,
  since its reset paths need buffers taken out to close.
* ``hold-cells-at-eco-only.patch``: the hold cells that setup repair adds before
  the ECO stage, on estimates from before the tree, are taken out again. The
  refusals barely move (455 and 397, 681 and 365), the mission channel ends with
  0.011 ns of hold in the flow, and together with the root buffer below the speed
  grade's channel ends at -0.091 ns of setup.
* ``root-buffer-at-pin.patch``: the channel's root clock buffer is moved to the
  free site nearest the ``clk`` pin after the tree is built, from 718.7 to 23.3 um
  (mission) and from 52.3 to 25.8 um (speed), measured from the pin's centre to the
  buffer's input pin. The 13 um that earlier notes gave for the speed grade was the
  buffer's x position, not its distance. The view check passes in both grades, every
  channel view within 1.3 ps of flat timing, and the own clock check reads 0.166 ns
  of skew (was 0.198). The registers are clocked 0.10 ns earlier, and the route
  stage's estimate then reads 27 internal paths up to 0.19 ns under their margins
  (10 in the release). Its two repair rounds add 771 cells and resize 1,079, so the
  mission channel grows by 6,157 um², and sign-off's power check reads 22.022 mW
  for it (``signoff run --only power`` on that layout), over the channel's 21.96 mW
  and, four times, over the total of 104.97 mW.

.. list-table:: Attempts after the first build, the flow's final figures (setup and hold in ns, cell area in um²)
   :header-rows: 1
   :widths: 22 12 22 22 22

   * - Attempt
     - Grade
     - Channel setup / hold / area
     - Top setup / hold / area
     - Refused channel / top
   * - release 3.1
     - mission
     - 0.036 / 0.037 / 475,708
     - 0.180 / 0.130 / 269,547
     - 479 / 404
   * - release 3.1
     - speed
     - 0.039 / 0.016 / 492,174
     - 0.088 / 0.150 / 269,972
     - 712 / 332
   * - keeps buffers
     - mission
     - 0.090 / 0.027 / 480,769
     - 0.302 / 0.165 / 269,564
     - 68 / 405
   * - keeps buffers
     - speed
     - 0.026 / 0.034 / 503,833
     - -0.155 / 0.110 / 271,761
     - 98 / 333
   * - hold at ECO only
     - mission
     - 0.086 / 0.011 / 476,412
     - 0.473 / 0.130 / 268,450
     - 455 / 397
   * - hold at ECO only
     - speed
     - 0.053 / 0.031 / 486,305
     - 0.242 / 0.165 / 269,638
     - 681 / 365
   * - hold at ECO only, root buffer at pin
     - mission
     - 0.116 / 0.038 / 476,532
     - 0.367 / 0.127 / 269,010
     - 446 / 423
   * - hold at ECO only, root buffer at pin
     - speed
     - -0.091 / 0.034 / 492,100
     - 0.176 / 0.118 / 270,538
     - 690 / 339
   * - root buffer at pin
     - mission
     - 0.045 / 0.036 / 481,865
     - 0.391 / 0.162 / 268,339
     - 567 / 419
   * - root buffer at pin
     - speed
     - 0.033 / 0.033 / 493,457
     - 0.266 / 0.153 / 272,267
     - 733 / 455

The first two attempts are not taken into the flow: each gives up a target that the
first build meets (the speed top's setup or the channel's area, or setup in the flow)
for fewer refusals. The root buffer at the pin is taken, with a smaller relaxation of
the near endpoints (below).

Second build
------------

The root buffer now stands at the ``clk`` pin in both grades (commit ``3bbae92``).
With it, the relaxation of 0.15 ns that the repair rounds after placement give the
endpoints within 0.5 ns above their margins let the channel's route stage trade:
its first round left 31 endpoints under their margins for the 27 that it mended,
and its second round added 210 cells and resized 443 more. The repair aims at most
1.5% of the period beyond each margin for the wires to come (0.10 ns at the speed
grade's period, less on global routes), so a relaxation of 0.1 ns still keeps it off
those endpoints and lets a round give away less. With 0.1 ns the mission channel
ends at 477,441 um² (first build 475,708) and 21.92 mW in a trial of the flow, and
the recording runs of commit ``3bbae92`` passed sign-off in all four configurations
(commit ``7dc2f73`` holds their figures).

.. list-table:: Second build against the first (sign-off and own checks; ns, um², mW)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Mission, first
     - Mission, second
     - Speed, first
     - Speed, second
   * - setup channel / top
     - 0.125 / 0.266
     - 0.179 / 0.309
     - 0.040 / 0.092
     - 0.062 / 0.145
   * - hold channel / top
     - 0.030 / 0.025
     - 0.025 / 0.016
     - 0.012 / 0.005
     - 0.030 / 0.026
   * - flat setup at slow / hold at fast
     - 0.125 / 0.030
     - 0.179 / 0.034
     - 0.055 / 0.012
     - 0.087 / 0.030
   * - flat setup, mode shift
     - 7.218
     - 7.203
     - 7.006
     - 7.087
   * - cell area channel / top
     - 475,708 / 269,547
     - 477,441 / 268,580
     - 492,174 / 269,972
     - 484,249 / 271,556
   * - power channel / top own / all
     - 21.89 / 17.25 / 104.81
     - 21.92 / 17.29 / 104.95
     - 24.44 / 18.86 / 116.62
     - 24.29 / 18.91 / 116.08
   * - skew slow / fast
     - 0.198 / 0.098
     - 0.193 / 0.111
     - 0.241 / 0.096
     - 0.221 / 0.115
   * - insertion slow / fast
     - 2.035 / 0.855
     - 2.062 / 0.883
     - 2.215 / 0.937
     - 2.218 / 0.942
   * - tap spread slow / fast (ps)
     - 2.18 / 0.83
     - 6.77 / 2.51
     - 4.61 / 2.00
     - 1.57 / 0.51
   * - hold buffers channel / top
     - 0.77% / 0.51%
     - 0.76% / 0.35%
     - 0.63% / 0.34%
     - 0.63% / 0.34%
   * - IR VDD / VSS, both levels
     - 0.063% / 0.054%
     - 0.072% / 0.073%
     - 0.103% / 0.079%
     - 0.088% / 0.066%

The view check passes in both grades and both modes. At slow, typical and fast the
channel's views stand at most +1.4/-1.0, +0.8/-1.1 and +0.6/-0.9 ps from flat timing in
the mission grade (first build +4.6/-6.1, +3.3/-3.2, +1.8/-2.1) and +1.6/-1.3,
+0.9/-0.9 and +0.6/-0.8 ps in the speed grade. The mission top's hold at sign-off is
0.016 ns, the thinnest of the four, at the fast corner. The estimator confirmation
(``make estimator-errors``) finds 0, 0, 2 and 29 endpoints inside their ECO margins
in the flow (mission channel and top, speed channel and top), none under zero at
sign-off (worst 0.030 and 0.147 ns); ``runs/estimator-release-3-1/`` holds the
second build's tables. Every SRAM clock pin is within 0.016 ns (mission) and
0.023 ns (speed) of its target on routed wires; after routing 2 clock gate groups of
the mission grade and 4 of the speed grade stand 0.06 to 0.11 ns off the registers'
mean.

The repaired-cell check refuses 503 of 4,753 channel cells and 394 of 2,950 top
cells (mission), and 767 of 4,956 and 468 of 3,249 (speed), and each of its three
faults is refused at both levels and grades. It stays in ``signoff/pending``.

A seventh attempt was run on the second build's flow (commit ``8a014bb`` with
``runs/release-3-1-attempts/design-cells-off-cause-taken-out.patch``): after each
stage's setup repair, every design buffer of that stage or an earlier one that no
longer stands on its cause is taken out, every such resize taken back, and design
repair runs again on what that leaves over a limit; the check counts a resize taken
back as no repair. The mission grade's refusals fall to 436 of 5,311 (channel) and 187
of 2,822 (top), and the speed channel's to 318 of 4,964, but design cells put in by the
later stages fall off their nets in turn (68 at the mission channel's clock stage),
setup repair's own cells without a cause stay (124 at the mission channel's
placement), and the speed top's route stage stopped: with 163 register resizes taken
back at the clock stage, legalization was 35 sites short in a capture region
(DPL-0036). It is not taken into the flow.

On clean checkouts of commit ``ef32336`` (which differs from ``3bbae92`` in records
and documents alone), ``make signoff SIGNOFF_FLAGS=--release`` (mission) and ``make
GRADE=150 signoff SIGNOFF_FLAGS=--release`` (speed) ran side by side with seven
sign-off threads each, in 33.7 and 34.7 minutes::

   SIGNOFF PASS ec_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dahlgren_ec: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS ec_channel-150: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dahlgren_ec-150: 31 passed; not applicable: frozen, rebuilt, faults

LOCK PASS on all four configurations, and the project's own checks passed on both
grades but the repaired-cell check. The DEF files of all four are byte-equal to the
recording runs'. ``make handoff`` built and loaded the hand-off views of both grades
(26 s each). The digests ``eco/release-3-1.digest`` and ``eco/release-3-1-150.digest``
were made again; each check passes on its own layouts and fails on a moved cell.
``make ir-bumps`` fed each grade's top from bump arrays: at 200 um pitch the drop over
both levels is 0.088% (VDD) and 0.089% (VSS) in the mission grade and 0.103% and
0.078% in the speed grade. The power tables ``power-release-3-1.rst`` and
``power-release-3-1-150.rst`` were made again from these builds; the top's own
``u_engine`` takes 13.795 mW (first build 13.691).

CI (``.ci/run`` on a clean clone of commit ``3265d01`` with an empty ``HOME``, whose
flow is that of the release commit) passed in 16 min 11 s.

Third build
-----------

The second build's refusals were traced cell by cell on its own layouts, and three
causes were found, each in the repairs rather than in the check.

The router's timing repair reuses the buffers that it takes out of a tree for the
buffers that it puts in, under their old names and often on another net. Design
repair at the mission channel's placement put ``load_slew15306`` on the tree of
``_00385_``, where it drove three spare flops' reset pins; after the setup repair
that followed, the same instance hung on the tree of ``_02029_`` and drove six logic
pins. The lists still named it a design cell with cause ``_00385_``, which the check
then refused. Counted by the driver that each buffer hangs on, up through other
buffers, placement's setup repair reused 267 buffers in the mission channel and 336
in the speed channel, the route stage 81 and 98, and the speed channel's clock stage
224. Each repair now lists such a buffer as its own cell (commit ``1d7914e``), and the
check judges a cell by the repair that last added it (commit ``727d15c``). The same
commits stop naming a clock net as a cause: at the mission top's placement, setup
repair had upsized 211 registers without a late path, and the lists gave them the
gated clock net on their clock pin as a design cause. A resized cell now reads its
input nets as a cause only where the resize made it smaller. On the second build's
own layouts, whose DEF files these changes leave byte-equal, the refusals went from
503, 394, 767 and 468 to 392, 410, 685 and 530 (mission channel and top, speed
channel and top).

The setup repair sizes far more than the endpoints under their margins need. At the
mission top's placement its first step resized 802 cells for seven endpoints and took
the worst from -1.495 to -0.467 ns (the log lines of this section are in
``tools/log-excerpts/release-3-1-third-build.txt``).

While setup repair runs, every cell that lies on no path to an endpoint under its
margin is now marked dont_touch, and so is every net whose driver lies on no such
path; a net driven from such a path stays open, so that a buffer can take its other
loads off it. At the mission channel's placement this holds the repair to 12,648
cells on the paths to 179 endpoints: it adds 405 cells and resizes 569, none of them
without a cause, where it added 916 and resized 880, 119 without a cause. With this
alone the refusals fell to 13, 14, 36 and 14.

After routing, design repair also sharpens the edges of nets that no limit names: the
router reports five nets ahead of reset pins or into blocks that switching neighbours
could flip. At the mission channel's ECO stage it put four buffers on a net of ``test_mode``'s
tree, which both modes hold constant, and two on ``_00384_``, one gate ahead of the
spare flops' resets. After placement, design repair now works only on the nets that
its snapshot lists, and on the test controls' nets only where they are over or near
a slew, capacitance or fanout limit. Its snapshot now lists nets that run over a
block and nets ahead of reset pins as well.

Holding setup repair to its paths moved the speed grade channel's timing: at its ECO
stage the hold cells on the receive ports took setup from 0.146 ns to -0.007 ns at
the final extraction. Hold repair now keeps every setup endpoint's own margin as a
path margin while it inserts cells.

The speed grade top's reset paths from ``rst_n`` into the partitions need the most
care. With design repair held to its list at placement as well, they were built on
chains of four ``sg13g2_buf_16`` repeaters and missed by 0.235 ns after the tree, and
the setup repair after the tree took back each of its steps as not worth its area, at
a price of 2.7% of the area for 1% of the period.

Placement's design repair, which builds every buffer tree, is therefore left free, and
the top's setup repair prices 1% of the period at 10% of the area (the default is 1.2%
far from the target and 3% near it). The top then ends its ECO stage at 0.198 ns in the
flow with 20 endpoints under their 0.3 ns margins, against 0.040 ns and 51 at the
default price.

Two other variants were run and dropped. Leaving the cells off the paths free to
move and giving their sizes back after each setup repair let the speed grade
channel's route stage leave 97 endpoints under their margins and list 6,186 cells.
Opening the test controls' nets to design repair only over a limit, not near one,
changed nothing that the check needs, but moved the speed grade channel's route stage
to 42 endpoints under their margins and its final setup to -0.017 ns in the flow:
at the speed grade small changes in the repairs move the layout by up to 0.2 ns.

The recording runs of commit ``1d7914e`` (``make signoff SIGNOFF_FLAGS=--record``
on clean checkouts, commit ``73a7be6`` holds their figures) pass sign-off in all four
configurations::

   SIGNOFF PASS ec_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS dahlgren_ec: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS ec_channel-150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS dahlgren_ec-150: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table:: Third build (recording runs of commit 1d7914e) against the second (sign-off and own checks; ns, um², mW)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Mission, second
     - Mission, third
     - Speed, second
     - Speed, third
   * - setup channel / top
     - 0.179 / 0.309
     - 0.126 / 0.418
     - 0.062 / 0.145
     - 0.023 / 0.162
   * - hold channel / top
     - 0.025 / 0.016
     - 0.014 / 0.022
     - 0.030 / 0.026
     - 0.017 / 0.039
   * - flat setup at slow / hold at fast
     - 0.179 / 0.034
     - 0.125 / 0.030
     - 0.087 / 0.030
     - 0.121 / 0.017
   * - cell area channel / top
     - 477,441 / 268,580
     - 477,732 / 266,521
     - 484,249 / 271,556
     - 487,707 / 269,083
   * - power channel / top own / all
     - 21.92 / 17.29 / 104.95
     - 22.08 / 17.14 / 105.47
     - 24.29 / 18.91 / 116.08
     - 24.35 / 19.00 / 116.39
   * - skew slow / fast
     - 0.193 / 0.111
     - 0.189 / 0.083
     - 0.221 / 0.115
     - 0.186 / 0.078
   * - hold buffers channel / top
     - 0.76% / 0.35%
     - 0.68% / 0.29%
     - 0.63% / 0.34%
     - 0.62% / 0.31%
   * - repaired cells refused, channel / top
     - 503 / 394
     - 2 / 4
     - 767 / 468
     - 5 / 6

The project's own checks pass on both grades but two. The repaired-cell check fails
(below), and the view check fails in the speed grade on one pin check of the channel's
views, mode ``shift`` at slow, by 0.001 ps beyond its bound::

   u_channel3/cancel_sample[6] hold: +2.0 ps, optimistic (view 1.694179, flat 1.692178)

Flat timing, scan shift, the four-state run, the clock targets (skew 0.189 and 0.186 ns
at slow), hold buffers, utilization, IR drop (0.074% and 0.098% on VDD over both
levels), TopMetal2 spacing, the stricter antenna deck and the equivalence proofs pass.

The mission channel's workload power rises by 0.17 mW, to 0.12 mW over its 21.96 mW
target, and the mission total to 105.47 mW against 104.97. Summed by instance from
sign-off's power run, 0.11 mW of the rise is in the clock tree, which the tree stage
built on another placement (67 leaf buffers for 88, and 29 upper buffers for 13), and
0.07 mW in the data buffers; registers, logic and SRAMs are within 0.01 mW. The top's
own power falls to 17.14 mW. No attempt at the channel's power was made on this build,
so it is not released: release 3.1 stays the second build, commit ``ef32336``.

One trial for the channel's power followed the recording runs. The tree builder times
the data paths to try skew on purpose, and on both builds it kept none. Built without looking at the data paths (``clock_tree_synthesis -no_timing``), the
mission channel's tree of the third build has eight levels at 1.337 to 1.449 ns
instead of nine at 1.440 to 1.547 ns, the channel ends at 474,854 um² of cells, and
sign-off's power check alone (``signoff run --only power``) reads 21.918 mW. The speed
grade's top, placed against the changed channel views, then ended at -0.104 ns in the
flow on its ``rst_n`` paths into the partitions, so the trial was not taken.

The refusals that remain have three causes. Design repair at placement, which stays
free, puts repeaters on ``scan_en``'s port buffer net at the top (three cells in each
grade), a net that both modes hold constant and that no snapshot lists over a limit,
and the speed top's ECO repair buffers ``test_mode``'s port buffer net, which is near
its fanout limit. Hold cells of the ECO stage before SRAM data pins and partition
inputs meet their margins on the final layout without them by up to 26 ps, from slack
under the margin in the ECO stage's own timing (``u_engine.u_bank3.u_macro/A_DIN[25]``:
0.0201 ns before the repair, 0.0507 ns without the cell at the end). Five hold cells,
in four chains, mend endpoints that met their margins before the repair and that the
repair itself pushed under, such as ``u_work.u_macro/A_DIN[15]``, 0.0096 ns without its cell, which
the snapshot cannot show. One route-stage design buffer of the speed channel stands off
its cause net. The check's three faults are each refused by their own rule at both
levels in both grades.

CI (``.ci/run`` on clean clones with an empty ``HOME``) passed in 15 min 37 s on
commit ``6fa56d8``, whose flow is that of commit ``1d7914e``, and in 16 min 5 s on
commit ``78fcbea``, which sets the price of period through the layout hooks.

Failed or not checked
---------------------

* The repaired-cell check fails in all three builds: 503 and 394 cells (mission) and
  767 and 468 (speed) in the second, the release, and 2 and 4, 5 and 6 in the third.
* The third build's speed grade channel views miss the view check's +2.0 ps bound by
  0.001 ps at one pin in mode ``shift`` at slow.
* The third build's mission channel takes 22.08 mW against its 21.96 mW target, and
  the mission total 105.47 mW against 104.97 mW; no attempt at it was made. The third
  build was not released and had no hand-off, digest, bump feed, power table or
  estimator confirmation of its own.
* The first build's mission channel views at slow and typical failed the view check
  by up to 2.6 ps beyond its bound. The second build passes it.
* The attempts after the first build were judged on the flow's own figures and on the
  check; none of them was signed off, and only the root buffer's layout had sign-off's
  power and parasitics runs before its recording runs.
* The mission top's own power misses release 2.1's 17.13 mW by 0.16 mW in the second
  build, and the total is 0.02 mW under its 104.97 mW. One attempt beyond the new
  repairs was made: a power recovery pass (``repair_timing -recover_power 100``) at
  the top's ECO stage, after setup repair, with a setup margin of 0.3 and then 0.12 ns,
  changed no cell: the router ran its setup steps and took each of them back (rows
  marked x in its table), with 0.198 ns at the worst endpoint in the flow. Why it
  recovered nothing was not found.
* Hold at the mission top is 0.016 ns at sign-off in the second build.
* The placement and global-route margins rest on release 3.0's sample; on release
  3.1's layouts those estimators read up to 1.5 and 1.0 ns optimistic on long nets
  with time to spare (second build), and the table was not derived again.
* The clock gate groups are corrected at the tree stage only.

Runs
====

Each row is one run of the flow on the RTL named by its hash (the first 12 digits of the
SHA-256 of ``rtl/*.sv`` read in name order). ``make figures`` prints the row of the last
build. Times are in ns at the slow corner (1.08 V, 125 C) with 5% derates and 220 ps of
setup uncertainty, under ideal clocks. Hold before the clock tree is shown for reference
only. Overflow is the global placer's last density overflow, and DRC counts wait for
routing. Cell areas leave out SRAMs and partitions. Rows of the stage ``final`` give
sign-off's figures instead: the worst slack over both modes and all corners, with the
built tree and extracted wires, and the router's markers.

===========  ============  ========  ======  ======  ======  ========  ===  ===========  ============  =============  ========================
Level        RTL           Stage     WNS     TNS     Hold    Overflow  DRC  Synth cells  Placed cells  Cell area um2  Record
===========  ============  ========  ======  ======  ======  ========  ===  ===========  ============  =============  ========================
ec_channel   fcee04b461a8  place     -1.425  -2.810  -0.567  0.0992    -    29830        33265         -              `scan-output-gate.rst`_
ec_channel   fcee04b461a8  abstract  0.471   0.000   -0.579  0.0989    -    29830        33094         487491         `channel-placement.rst`_
dahlgren_ec  fcee04b461a8  place     0.181   0.000   -0.627  0.0996    -    13361        16232         259352         `top-placement.rst`_
ec_channel   622b80e8b913  final     0.136   0.000   0.060   0.0989    0    29830        35669         511819         `channel-route.rst`_
ec_channel   622b80e8b913  final     0.340   0.000   0.063   0.0989    0    29830        34390         507255         `channel-route.rst`_
dahlgren_ec  622b80e8b913  clock     -0.360  -16.04  0.152   0.0996    -    13361        17052         273922         `top-routing.rst`_
dahlgren_ec  622b80e8b913  final     0.146   0.000   0.046   0.0993    0    13361        18462         286955         `top-clock-tree.rst`_
dahlgren_ec  622b80e8b913  final     0.069   0.000   0.076   0.0998    0    13361        18045         278561         `clean-signoff.rst`_
ec_channel   622b80e8b913  final     0.290   0.000   0.061   0.0989    0    29830        34511         508008         `clean-signoff.rst`_
dahlgren_ec  622b80e8b913  final     0.163   0.000   0.073   0.0998    0    13361        18253         287572         `clean-signoff.rst`_
dahlgren_ec  622b80e8b913  route     -       -       -       0.1030    550  13361        -             -              `spine-at-bank-width.rst`_
dahlgren_ec  622b80e8b913  final     -0.009  -0.009  -       0.1039    0    13361        17541         276750         `spine-at-bank-width.rst`_
dahlgren_ec  622b80e8b913  final     0.100   0.000   0.068   0.1039    0    13361        17526         273234         `spine-at-bank-width.rst`_
ec_channel   622b80e8b913  final     0.225   0.000   0.066   0.0991    0    29830        35061         512851         `release-1-2.rst`_
dahlgren_ec  622b80e8b913  final     0.654   0.000   0.087   -         0    13361        18169         285276         `release-1-2.rst`_
dahlgren_ec  622b80e8b913  final     0.347   0.000   0.042   0.1039    0    13361        18402         288559         `release-1-2.rst`_
ec_channel   e55f2ffa8673  change    0.224   0.000   0.066   0.0991    0    29887        35061         512851         `release-1-3.rst`_
dahlgren_ec  e55f2ffa8673  change    0.347   0.000   0.042   0.1039    0    13361        18402         288559         `release-1-3.rst`_
ec_channel   46218c4c9089  final     0.213   0.000   0.076   0.0989    0    27901        32977         478784         `release-2-0.rst`_
dahlgren_ec  46218c4c9089  final     0.694   0.000   0.072   0.1006    0    12585        17323         277355         `release-2-0.rst`_
ec_channel   10d21810a056  final     0.152   0.000   0.060   0.0987    0    28017        33021         480544         `release-2-1.rst`_
dahlgren_ec  10d21810a056  final     0.678   0.000   0.086   0.1002    0    12705        17041         272140         `release-2-1.rst`_
ec_channel   10d21810a056  at 6.667  -0.531  -80.6   0.060   0.0987    0    28017        33021         480544         `release-3-0.rst`_
dahlgren_ec  10d21810a056  at 6.667  -0.005  -0.005  0.086   0.1002    0    12705        17041         272140         `release-3-0.rst`_
ec_channel   10d21810a056  place     -0.106  -0.413  -0.575  0.0985    -    28740        32434         470630         `release-3-0.rst`_
dahlgren_ec  10d21810a056  place     0.386   0.000   -0.428  0.1006    -    12827        16032         259922         `release-3-0.rst`_
ec_channel   10d21810a056  final     0.034   0.000   0.069   0.0985    0    28740        34381         496970         `release-3-0.rst`_
dahlgren_ec  10d21810a056  final     0.290   0.000   0.065   0.1006    0    12827        17084         272503         `release-3-0.rst`_
ec_channel   10d21810a056  final     0.152   0.000   0.060   0.0987    0    28017        33021         480544         `release-3-0.rst`_
dahlgren_ec  10d21810a056  final     0.795   0.000   0.090   0.1005    0    12705        17295         279561         `release-3-0.rst`_
ec_channel   10d21810a056  final     0.125   0.000   0.030   0.0996    0    28013        32015         475708         `release-3-1.rst`_
dahlgren_ec  10d21810a056  final     0.266   0.000   0.025   0.0999    0    12697        16768         269547         `release-3-1.rst`_
ec_channel   10d21810a056  final     0.040   0.000   0.012   0.0998    0    28736        33372         492174         `release-3-1.rst`_
dahlgren_ec  10d21810a056  final     0.092   0.000   0.005   0.0997    0    12819        16767         269972         `release-3-1.rst`_
ec_channel   10d21810a056  final     0.179   0.000   0.025   0.0996    0    28013        32228         477441         `release-3-1.rst`_
dahlgren_ec  10d21810a056  final     0.309   0.000   0.016   0.1005    0    12697        16597         268580         `release-3-1.rst`_
ec_channel   10d21810a056  final     0.062   0.000   0.030   0.0998    0    28736        32866         484249         `release-3-1.rst`_
dahlgren_ec  10d21810a056  final     0.145   0.000   0.026   0.0994    0    12819        16795         271556         `release-3-1.rst`_
ec_channel   10d21810a056  final     0.126   0.000   0.014   0.0996    0    28013        32280         477732         `release-3-1.rst`_
dahlgren_ec  10d21810a056  final     0.418   0.000   0.022   0.0994    0    12697        16523         266521         `release-3-1.rst`_
ec_channel   10d21810a056  final     0.023   0.000   0.017   0.0998    0    28736        33187         487707         `release-3-1.rst`_
dahlgren_ec  10d21810a056  final     0.162   0.000   0.039   0.0995    0    12819        16694         269083         `release-3-1.rst`_
ec_channel   10d21810a056  final     0.184   0.000   0.022   0.0996    0    28013        32089         474640         `release-3-1.rst`_
dahlgren_ec  10d21810a056  final     0.346   0.000   0.053   0.0998    0    12697        16458         265256         `release-3-1.rst`_
ec_channel   10d21810a056  final     0.024   0.000   0.020   0.0998    0    28736        33254         490641         `release-3-1.rst`_
dahlgren_ec  10d21810a056  final     0.251   0.000   0.032   0.0998    0    12819        16632         267461         `release-3-1.rst`_
ec_channel   f2f0c0d959b3  final     0.184   0.000   0.027   0.0992    0    28312        32233         480633         `release-3-2.rst`_
dahlgren_ec  f2f0c0d959b3  final     0.393   0.000   0.024   0.0998    0    12697        16001         265407         `release-3-2.rst`_
ec_channel   f2f0c0d959b3  final     0.084   0.000   0.025   0.0989    0    29126        33183         490567         `release-3-2.rst`_
dahlgren_ec  f2f0c0d959b3  final     0.327   0.000   0.016   0.0989    0    12819        16214         267845         `release-3-2.rst`_
ec_channel   87484188ca53  final     0.198   0.000   0.024   0.0999    0    28553        32700         484111         `release-3-3.rst`_
dahlgren_ec  87484188ca53  final     0.426   0.000   0.011   0.0779    0    12697        16037         265708         `release-3-3.rst`_
ec_channel   87484188ca53  final     0.012   0.000   0.021   0.0989    0    29390        33680         500780         `release-3-3.rst`_
dahlgren_ec  87484188ca53  final     0.244   0.000   0.051   0.0995    0    12819        16220         268660         `release-3-3.rst`_
===========  ============  ========  ======  ======  ======  ========  ===  ===========  ============  =============  ========================

The RTL is frozen at ``622b80e8b913`` (commit ``e30d145``): coverage passes, and the first
full pass signed off both levels (`top-signoff.rst`_). A later RTL change needs a reason
from a report, a review or a failing test.

Release 1.0 is commit ``adf9bc8``: a clean checkout signed off both levels, passed the
own checks and ``signoff run --release`` (`clean-signoff.rst`_). The top's row before it
is the first clean-checkout run (commit ``86dbe4a``), which failed on its record.

The last three top rows are the spine at one bank's width (`spine-at-bank-width.rst`_):
the first layout, whose detailed route stopped with 550 violations, the layout with
three-row capture regions, whose reset port path missed setup at sign-off, and the
layout of release 1.1. Release 1.1 is commit ``9b40bf6``: a clean checkout signed off
both levels, passed the own checks and ``signoff run --release`` (`release-1-1.rst`_).
Release 1.0 still builds from commit ``adf9bc8``.

The last three rows are release 1.2 (`release-1-2.rst`_): the channel with spare cells
and the kit's SRAM views, the top whose ring rows were taken out, on which sign-off's
placement check stopped without a verdict, and the top of the release, with the ring
closed by blockages. Release 1.2 is commit ``9eb72b6``.

The last two rows are release 1.3 (`release-1-3.rst`_), the overrange flag made on
release 1.2's routed channel from spare cells and new wires, with the top's database
unchanged. Their RTL is the patched copy of release 1.2's, and the stage ``change``
gives sign-off's figures of the configurations ``ec_channel-overrange`` and
``dahlgren_ec-overrange``. Release 1.3 is commit ``b9c3ce9``.

Release 1.4 (`release-1-4.rst`_) adds no row: it changes no layout and writes the
Liberty views of both levels anew after sign-off, so that they bound flat timing.
Release 1.4 is commit ``1746094``.

The last two rows are release 2.0 (`release-2-0.rst`_), a full-layer revision that
recovers area: three-product complex multipliers, registers that only repeated a value
taken out, the overrange flag in the sources, and a partition and die sized again by
the 56% rule. The RTL is frozen again at ``46218c4c9089`` (commit ``3e7ac6d``).
Release 2.0 is commit ``f3c52e3``. Releases 1.3 and 1.4 build from commit
``1746094``.

The last two rows are release 2.1 (`release-2-1.rst`_), a full-layer revision that
recovers power on the workload with clock gates and held multiplier inputs, with the
spine's clock tree built to track the partitions' at both corners and no spare flop in
the top's sample bands (`spine-tree-tracking.rst`_). The RTL is frozen at
``10d21810a056`` (commit ``d56d6cd``). Release 2.1 is commit ``1062058``, and release
2.0 builds from ``f3c52e3``.

Further records: `channel-multipliers.rst`_ (cell counts with one and two complex
multipliers), `kit-views.rst`_ (which technology views the flow reads),
`floorplan-check-fault.rst`_ (the floorplan check on a damaged layout) and
`top-scan-inputs.rst`_ (the partitions' scan inputs in the top's equivalence checks),
`boundary-antennas.rst`_ (pin diodes and the stricter antenna deck) and
`top-full-deck.rst`_ (the top's DRC with the kit's extra rules), `sram-read-buffers.rst`_
(buffers at SRAM read pins and their cause) and the area tables `area-release-1-4.rst`_
`area-release-2-0.rst`_ and `area-release-2-1.rst`_ (written by ``make area-records``),
the power tables `power-release-2-0.rst`_, `power-release-2-1.rst`_,
`power-release-3-0.rst`_ and `power-release-3-0-150.rst`_ (written by
``make power-record``), `top-repair-modes.rst`_ (the top's repairs and reports in
sign-off's two modes, and its hold buffers at the spine) and `channel-sram-clocks.rst`_
(the channel's SRAM clock feeds and clock gate groups in both grades).

A power table names the build that it reads by the commit and the make target that
built it, and its monitor run takes the RTL and testbench of that commit. You write it
again from a copy of that build, given as ``POWER_BUILD``. The table refuses a build
whose sign-off inputs differ from the commit's files. Release 2.1's table was written
with::

    make power-record RELEASE=2-1 POWER_BUILD=RELEASE_2_1_BUILD POWER_COMMIT=1062058 \
      POWER_TARGET='make signoff SIGNOFF_FLAGS=--release' \
      POWER_BEFORE=RELEASE_2_0_BUILD POWER_BEFORE_RELEASE=2-0 POWER_BEFORE_COMMIT=f3c52e3

With ``GRADE=150`` the table reads the sign-off runs ``ec_channel-150`` and
``dahlgren_ec-150``, the monitor runs at the grade's period, and the table is written
to ``power-release-RELEASE-150.rst``.

The last eight rows are release 3.0 (`release-3-0.rst`_). The first two are release
2.1's routed layouts timed with the speed grade's constraints at 6.667 ns. The next four
are the speed grade's placement and sign-off at 6.667 ns, and the last two the mission
grade's sign-off at 7.35 ns, whose channel is byte-equal to release 2.1's and whose top
was rebuilt with the repair in both modes (`top-repair-modes.rst`_). Release 3.0 is
commit ``aab8288`` for both grades; the RTL did not change.

The last four rows are release 3.3 (`release-3-3.rst`_), commit ``e2211cd`` for both
grades, mission grade first: complete blocks taken in order and a transmit ring of four
slots packed at 12 bits, on the RTL ``87484188ca53``, with one raised hold margin in the
channel's ECO stage. Its power tables are `power-release-3-3.rst`_ and
`power-release-3-3-150.rst`_, and the estimator table of its first mission layout is
in ``estimator-release-3-3/``.

The four rows before them are release 3.2 (`release-3-2.rst`_), commit ``40726b9`` for both
grades, mission grade first: the sample rings that hold an offset between the two
streams, on the RTL ``f2f0c0d959b3``, with the channel's outline frozen and its spare
rows standing as margin. Its power tables are `power-release-3-2.rst`_ and
`power-release-3-2-150.rst`_.

The sixteen rows before those are release 3.1 (`release-3-1.rst`_), the sign-off of both levels in
the mission grade and then in the speed grade, with repairs held to sign-off's modes,
the slow corner and measured margins by path group, and the channel's SRAMs clocked
from feeds of their own. The first four are its first build, commit ``211353a``, the
next four its second, with the channel's root clock buffer at its pin, which was
released first, the next four the recording runs of a third build, commit ``1d7914e``,
with every repair held to the paths and nets that caused it, which was not released,
and the last four its fourth build, the release, commit ``1be7f1b`` for both grades,
with hold repaired on extracted wires and the ``rst_n`` paths through the reset select
untimed in mode ``func``. The RTL did not change. Its power tables are
`power-release-3-1.rst`_ and `power-release-3-1-150.rst`_, and the estimator tables of
releases 3.0 and 3.1 (second build) are in
``estimator-release-3-0/`` and ``estimator-release-3-1/`` (``make estimator-errors``).

.. _top-signoff.rst: top-signoff.rst
.. _release-3-2.rst: release-3-2.rst
.. _release-3-3.rst: release-3-3.rst
.. _power-release-3-3.rst: power-release-3-3.rst
.. _power-release-3-3-150.rst: power-release-3-3-150.rst
.. _power-release-3-2.rst: power-release-3-2.rst
.. _power-release-3-2-150.rst: power-release-3-2-150.rst
.. _release-3-1.rst: release-3-1.rst
.. _power-release-3-1.rst: power-release-3-1.rst
.. _power-release-3-1-150.rst: power-release-3-1-150.rst
.. _release-1-2.rst: release-1-2.rst
.. _release-1-3.rst: release-1-3.rst
.. _release-1-4.rst: release-1-4.rst
.. _release-2-0.rst: release-2-0.rst
.. _release-2-1.rst: release-2-1.rst
.. _spine-tree-tracking.rst: spine-tree-tracking.rst
.. _top-repair-modes.rst: top-repair-modes.rst
.. _area-release-2-1.rst: area-release-2-1.rst
.. _power-release-2-0.rst: power-release-2-0.rst
.. _power-release-2-1.rst: power-release-2-1.rst
.. _sram-read-buffers.rst: sram-read-buffers.rst
.. _area-release-1-4.rst: area-release-1-4.rst
.. _area-release-2-0.rst: area-release-2-0.rst
.. _scan-output-gate.rst: scan-output-gate.rst
.. _channel-placement.rst: channel-placement.rst
.. _top-placement.rst: top-placement.rst
.. _channel-route.rst: channel-route.rst
.. _top-routing.rst: top-routing.rst
.. _top-clock-tree.rst: top-clock-tree.rst
.. _top-scan-inputs.rst: top-scan-inputs.rst
.. _channel-multipliers.rst: channel-multipliers.rst
.. _kit-views.rst: kit-views.rst
.. _floorplan-check-fault.rst: floorplan-check-fault.rst
.. _clean-signoff.rst: clean-signoff.rst
.. _boundary-antennas.rst: boundary-antennas.rst
.. _top-full-deck.rst: top-full-deck.rst
.. _spine-at-bank-width.rst: spine-at-bank-width.rst
.. _release-1-1.rst: release-1-1.rst
.. _release-3-0.rst: release-3-0.rst
.. _power-release-3-0.rst: power-release-3-0.rst
.. _power-release-3-0-150.rst: power-release-3-0-150.rst
.. _channel-sram-clocks.rst: channel-sram-clocks.rst

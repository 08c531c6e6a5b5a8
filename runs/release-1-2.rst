Release 1.2: spare cells, the kit's SRAM views and views at corner RC
=====================================================================

Release 1.2 keeps the RTL, the testbench and both outlines of release 1.1 and changes
four things at both levels. Every SRAM view now comes from the kit's SRAM library,
spare cell groups are placed for metal-only changes, each corner's Liberty view is
written on wires at that corner's RC, and the top's final netlist is proved equal to its
RTL. The merged GDS also carries no time stamp any more, so a database always streams
the same file. The channel was rebuilt from synthesis.

Both levels were rebuilt from a fresh clone of commit ``9eb72b6`` with an empty build
folder, on the pinned thread counts (``THREADS = 4``, ``SIGNOFF_THREADS = 8``), with::

    make signoff && make handoff
    signoff run signoff/ec_channel.toml --release -j 8 --out build/release/ec_channel
    signoff run signoff/dahlgren_ec.toml --release -j 8 --out build/release/dahlgren_ec

and then ``make worst-paths``, ``make sram-read-paths``, the floorplan checks of both
placed levels and ``make ir-bumps`` on the same build. Releases 1.0 and 1.1 still build
from commits ``adf9bc8`` and ``9b40bf6``.

Results
-------

``make signoff`` took 42 min 39 s of wall time (peak 4.2 GB) and ``make handoff``
39 s. The DEF and GDS of both levels were equal, byte for byte, to those of the working
tree, on which the figures of ``runs/signoff.csv`` had been recorded. Streamed again,
a database gives the same GDS file, so the top's ``lvs`` and ``power`` read the
channel's own signed-off GDS in any build.

``make signoff``::

    PASS  drc          3 of 3 items passed, 837 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS ec_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  drc          3 of 3 items passed, 663 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS dahlgren_ec: 31 passed; not applicable: frozen, rebuilt, faults
    equivalence: PASS after 23 s of a budget of 900 s
    equivalence: PASS after 9 s of a budget of 300 s
    own checks: all passed

``signoff run --release``, 9 and 10 minutes::

    SIGNOFF PASS ec_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  drc          3 of 3 items passed, 363 s
            note: black boxes, not checked inside: ec_channel (passed in .../release/ec_channel/report.json)
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    SIGNOFF PASS dahlgren_ec: 31 passed; not applicable: frozen, rebuilt, faults

``make worst-paths``, ``make sram-read-paths`` and the floorplan checks of both placed
levels passed on the same build, with the figures of the working tree.

The two equivalence lines are the placed channel and the final top, the partitions as
black boxes. The top's ``drc`` ran the kit's whole deck with its extra rules and the
partitions read as black boxes after their own sign-off. Each hand-off SDC loaded alone
within 3 ps of sign-off in mode ``func`` (top: setup 0.350 ns slow, hold 0.044 ns fast),
and the H-tree report gives a tap spread of 0.7 ps at the slow corner and 0.2 ps at the
fast corner.

SRAM views and read paths
-------------------------

The flow platform's copies of the 256x48 and 256x64 timing views give the read-data
capacitance limit as 6.4e-14 pF where the kit's SRAM library gives 0.064 pF. Both levels
now read every SRAM view (Liberty, LEF and GDS) from the kit's SRAM library, as sign-off
does, and the top's patched run-time copy is gone. The LEF and GDS files were already
equal.

``make sram-read-paths`` reports each SRAM's worst read path at the slow corner, and how
many of its read pins drive a cell other than a capture flop. Placement is timed on
estimated wires, sign-off on sign-off's netlist and parasitics. Slacks in ns.

============================  =====================  =====================  ===========
SRAM                          1.1 place, sign-off    1.2 place, sign-off    buffered
                                                                            pins, 1.1
                                                                            to 1.2
============================  =====================  =====================  ===========
``u_coef_even`` (channel)     1.033, 1.327           1.206, 1.456           48 to 0
``u_coef_odd`` (channel)      0.926, 1.085           1.041, 1.286           48 to 1
``u_spectrum`` (channel)      0.922, 1.070           0.932, 1.189           64 to 17
``u_work`` (channel)          0.882, 1.236           0.859, 1.201           1 to 1
``u_bank0`` (top)             1.214, 1.456           0.783, 1.078           0 to 22
``u_bank1`` (top)             0.687, 0.865           0.776, 1.065           13 to 20
``u_bank2`` (top)             1.222, 1.385           1.227, 1.436           0 to 0
``u_bank3`` (top)             1.213, 1.421           1.218, 1.412           0 to 0
============================  =====================  =====================  ===========

In the channel 141 of the 160 one-drive buffers at the coefficient and spectrum read
pins went, and each coefficient SRAM's read path gained 0.13 to 0.20 ns at sign-off. The
repair kept a buffer on 17 read pins of ``u_spectrum``; which limit it met there was not
traced. ``u_work``, a two-port macro, always had the kit's view. At the top the banks read the same limit as in release 1.1 through the
patched copy. The outer north bank, ``u_bank0``, now has a one-drive buffer on
22 of its read pins and 0.38 ns less slack (1.078 ns); its capture region also holds a
spare group, which takes 44 um of its rows. The outer south bank holds one as well and
kept its figures, so the group alone does not explain it, and the cause was not traced.
The inner north bank gained 0.20 ns. Every read path keeps more than 1 ns at sign-off.

Spare cells
-----------

The groups follow *Dahlgren-EC specification*, Spare cells: two inverters, two NAND2,
two NOR2, a mux, an AND-OR-invert, a buf_4, one ``sg13g2_sdfrbpq_1`` and three tie cells,
166.9 um² a group. They are added after the first global placement, before the chains
are stitched and the tree is built.

The first grid held every row point within 118 um of a compact group's centre. It
needed 81 groups at the top, because a grid snapped to the nearest row point lost most
of its reach at the band edges. Fitting a staggered pattern to each rectangle of rows
brought it to 55, 3.3% of the top's cell area, against the range of 1% to 3%. Measured
to the nearest cell of a group, which the legalizer had spread over about 20 um, and
planned 126 um from the centres, it was 51 groups, 3.19% at placement. Laying each group
out as one row of 44.16 um and planning the reach on its cells brought it to 46, and the
final layout has 48 (see below), 2.97% of the cell area at placement and 2.78% at the
end. The channel needs 34 groups, 1.11% of its cells.

Two faults showed on the way:

* With the spare flops free in the clock stage, the setup repair moved them towards the
  reset driver, up to 108 um from their groups. The groups are now held in place from
  their insertion on and are freed only for the legalizations that follow the H-tree's
  placed buffers, so they can step aside for those.
* The first choice of reset net was the select output with the most loads. At the top
  that is the copy that drives the partitions' ``rst_n``, which then carried 51 spare
  reset pins as well and missed setup by 0.605 ns at placement. The nets that equal the
  select are now ranked by their distance from the reset register, and the top's spares
  hang on the first one.

The top at first had no rows in the ring around the partitions outside the sample
bands. Sign-off's placement check stopped on it without a verdict
(``vector::_M_range_check``), with rows missing at some heights of the core, so the rows
came back and ten hard blockages close the ring instead. The grid treats blocked rows as
no logic rows, and the top then takes 48 groups.

The floorplan check of CI holds the groups to their rules. On release 1.1's placed
design, which has no spares, it fails with seven faults at both levels::

    check spare_groups: FAIL (0 groups named spare_*)
    check spare_regions: FAIL (2 faults {capture_u_engine_u_bank0 holds 0 groups}
      {capture_u_engine_u_bank3 holds 0 groups}, one group in each of 2 regions)
    floorplan check: 7 faults

On release 1.2 every rule holds, for example::

    ec_channel
    check spare_groups: ok (34 groups named spare_*)
    check spare_flops: ok (0 faults , reset on _02341_)
    check spare_regions: ok (0 faults , one group in each of 0 regions)
    check spare_reach: ok (farthest logic row point 115.5 um from a group, limit 120)
    check spare_area: ok (5675 um2, 1.15% of the cell area, target 1% to 3%)
    dahlgren_ec
    check spare_groups: ok (48 groups named spare_*)
    check spare_flops: ok (0 faults , reset on _00565_)
    check spare_regions: ok (0 faults , one group in each of 2 regions)
    check spare_reach: ok (farthest logic row point 116.6 um from a group, limit 120)
    check spare_area: ok (8012 um2, 2.97% of the cell area, target 1% to 3%)

The spare flops reach no output with ``scan_en`` at 0, but a spare flop reset from logic
has no partner in the RTL, and the equivalence checker left the placed channel's proof
undecided on it (control hazard). The netlist under proof now leaves the spare cells out
and joins each spare flop's scan input to its scan output.

Views at each corner's RC
-------------------------

Each timing view is written in a session of its corner on the final extraction with the
capacitance that sign-off uses there (1.12 at slow, 0.88 at fast), with ``test_mode``
held at 0. The ECO stages of both levels and the final reports read the same scaled
extractions. On nominal wires, the channel's first sign-off of this release found three
read pins 30 ps over their slew limit and a path 4.5 ps short of setup, which the repair
had not seen.

With ``test_mode`` free, the channel's view held the reset bypass of test, and its
``rst_n`` setup arc was 1.3 ns longer than any path of mode ``func``. That arc set the
top's setup slack in release 1.1 (0.100 ns). Held at 0, the arc leaves the top's ``rst_n``
paths into the partitions with 0.882 ns on the views and 0.753 ns flat at slow.

``make view-compare`` times the top on the channel's views and flat, pin by pin at the
partitions' ports, in mode ``func``. Difference is flat slack less views slack, in ps:

======================  =====  ====  =================  =================
Pins of each partition  Check  Pins  Slow, min to max   Fast, min to max
======================  =====  ====  =================  =================
``rst_n``               setup     4  -128.4 to -128.0   -24.3 to -24.1
``rst_n``               hold      4  +113.5 to +113.9   +13.6 to +13.8
``rx_valid``            setup     4  -125.4 to -125.3   -20.4 to -20.4
``rx_valid``            hold      4  +112.1 to +112.2   +10.8 to +10.9
``rx_sample``           setup    48  -124.6 to -115.4   -20.6 to -17.0
``rx_sample``           hold     48  +102.2 to +111.4   +7.8 to +11.4
``tx_valid``            setup     4  -108.3 to -108.2   -14.1 to -14.1
``tx_valid``            hold      4  +98.6 to +98.7     +5.5 to +5.6
``tx_sample``           setup    48  -122.4 to -105.3   -19.0 to -11.8
``tx_sample``           hold     48  +92.0 to +109.1    +2.4 to +9.6
``frame_start``         setup     4  +3.4 to +3.8       +33.5 to +33.5
``frame_start``         hold      4  -4.2 to -3.8       -37.5 to -37.4
``link_fetch``          setup     4  +4.5 to +4.6       +38.0 to +38.2
``link_fetch``          hold      4  -9.4 to -9.2       -43.4 to -43.3
``link_block``          setup    12  -13.5 to -1.9      +30.1 to +35.1
``link_block``          hold     12  +0.9 to +13.8      -40.1 to -35.6
``link_dn_valid``       setup     4  -8.6 to -8.2       +25.0 to +25.2
``link_dn_valid``       hold      4  +2.0 to +2.4       -30.2 to -30.1
``link_dn_data``        setup   192  -16.8 to +7.3      +27.7 to +42.0
``link_dn_data``        hold    192  -5.7 to +18.2      -45.9 to -32.4
``chain_in_valid``      setup     4  +8.8 to +9.0       +44.8 to +44.8
``chain_in_valid``      hold      4  -8.6 to -8.4       -49.3 to -49.2
``chain_in_data``       setup    84  -8.6 to -2.9       +34.5 to +36.4
``chain_in_data``       hold     84  +4.1 to +9.4       -40.2 to -38.3
``cancel_valid``        setup     4  +17.7 to +19.1     -36.1 to -35.2
``cancel_valid``        hold      4  -16.7 to -15.9     +32.2 to +33.2
``cancel_sample``       setup    56  -6.8 to +22.3      -50.9 to -34.4
``cancel_sample``       hold     56  -19.7 to +5.6      +31.5 to +45.9
``link_up_valid``       setup     4  +2.5 to +4.2       -44.9 to -43.8
``link_up_valid``       hold      4  -2.9 to -2.4       +40.0 to +40.8
``link_up_data``        setup   192  +16.9 to +36.5     -31.6 to -24.5
``link_up_data``        hold    192  -31.0 to -16.6     +22.7 to +28.4
``chain_out_valid``     setup     4  +1.9 to +3.3       -47.4 to -46.7
``chain_out_valid``     hold      4  -1.9 to -1.2       +42.8 to +43.4
``chain_out_data``      setup    79  -4.9 to +14.4      -49.9 to -37.5
``chain_out_data``      hold     79  -11.9 to +3.7      +34.3 to +45.3
======================  =====  ====  =================  =================

Pin counts add the four partitions. At slow 863 of the 1,568 pin checks differ by more
than 10 ps, at fast 1,408. ``scan_in``, ``scan_out`` and the test controls carry no
data in mode ``func`` and are not timed; ``clk`` is listed only on the views.

Every difference over 10 ps has one of two causes.

* Pins reached from a top port (``rst_n``, ``rx_*``, ``tx_*``) differ by the port
  budgets' reference. The budgets count from the mean clock arrival at the registers of
  the design that is loaded. On the views, the partitions' registers are hidden, and the
  reference is a spine register; flat, it is a register inside a partition, 130 ps
  later at slow and 57 ps later at fast. Every such pin moves by that amount.
* At the spine-side pins the views stand for the partition's inside clock as if it
  came 35 to 50 ps earlier than flat timing finds at fast, and up to about 30 ps later
  at slow: inputs lose hold and gain setup on flat timing at fast, outputs the reverse,
  and the signs turn at slow. On ``u_channel0/chain_in_valid`` at fast, the view's hold
  arc is 0.390 ns, while the flat path gives 0.439 ns (an inside clock of 0.652 ns, a
  hold time of -0.094 ns and 0.119 ns of data inside). A view is a single arc at its
  corner's delays, written with an ideal edge at ``clk`` and without the 5% derates that
  flat timing applies to the partition's cells, and both bear on the inside clock. Which
  one turns the sign between the corners was not worked out. The views are optimistic
  for hold by up to 49 ps at fast and 31 ps at slow, and for setup by up to 51 ps at
  fast. Flat timing covers both: it closes hold at 0.038 ns and setup at 0.217 ns.

Sign-off of the top reads the views as given (``note: timed by the project's Liberty
views as given, not flat``), and the project's flat timing closes both corners and both
modes.

Before and after
----------------

Sign-off figures at the slow corner for setup and the fast corner for hold, except where
a row names another source. The read-path slack of each SRAM is in the table above.

==============================  ======================  ======================
Figure                          release 1.1             release 1.2
==============================  ======================  ======================
channel placed cells            34,511                  35,061
channel cell area               508,008 um²             512,851 um²
channel spare groups            none                    34, 5,675 um², 1.11%
channel final utilization       68.5%                   69.1%
channel setup, hold             0.290, 0.061 ns         0.225, 0.066 ns
channel hold buffers            0.91%                   0.78%
channel read pins buffered      161 of 224              19 of 224
top placed cells                17,526                  18,402
top cell area                   273,234 um²             288,559 um²
top spare groups                none                    48, 8,012 um², 2.78%
top setup, hold                 0.100, 0.068 ns         0.347, 0.042 ns
top hold buffers                0.53%                   0.49%
flat setup slow, hold fast      0.124, 0.050 ns         0.217, 0.038 ns
insertion, flat                 2.484, 1.008 ns         2.316, 0.967 ns
tap spread, flat                2.38, 0.72 ps           0.85, 0.58 ps
skew, flat                      0.344, 0.120 ns         0.332, 0.134 ns
power, workload                 124.8 mW                127.3 mW
IR drop, both levels            VDD 0.081%, VSS 0.072%  VDD 0.110%, VSS 0.075%
die                             6,848,725 um²           6,848,725 um²
==============================  ======================  ======================

The hold-buffer shares of release 1.2 leave the spare cells out of the cell area. The
channel's setup slack fell by 0.065 ns: its worst path, from the sequencer's block
position into a multiplier's partial product, is 6.41 ns of cells, and sign-off now
times it on wires of 1.12 times nominal capacitance that the flow repairs against, where
release 1.1 was repaired on nominal wires and kept more margin by chance. The top's
setup rose by 0.247 ns, because its ``rst_n`` paths no longer meet the test bypass in
the channel's view. Its worst path is now ``rst_n`` into the configuration decoder's
state (0.347 ns). Top hold is set at the fast corner by the ports ``scan_in[2]`` to
``scan_in[5]``, whose chains now start at a spare flop in the south band beside the
ports (0.042 ns), and flat hold by a cancelled-sample output (0.038 ns).

What was not done
-----------------

* The spare groups' reach is measured from each row point's centre line to the nearest
  cell of a group. Measured to the group's centre it is up to 141 um, because a group is
  a row of 44 um.
* The top's spare area takes 2.97% of the cell area at placement, 0.03 points under the
  bar that the floorplan check applies there.

Release 3.0: a 150 MHz speed grade
==================================

Release 3.0 adds a speed grade at 150 MHz (6.667 ns) beside the mission grade at
136 MHz. A faster variant of the transceiver runs each pair at 4.6875 MS/s, the
clock divided by 32, with the same block of 2,048 cycles. The speed grade is a
second implementation of the same RTL, with its own constraints, outline, layouts,
sign-off configurations (``ec_channel-150`` and ``dahlgren_ec-150``) and hand-off
views, built with ``make GRADE=150`` into ``build/150``. The mission grade keeps
``ec_channel``, ``dahlgren_ec``, the locked limits and every target of release 2.1.
The release also fixes two weaknesses of release 2.1's top flow at their cause, in
both grades, and the power records now name their builds by commit and make target.

Each grade was rebuilt from its own clean clone of commit ``aab8288`` with an empty
build folder and the pinned thread count (``THREADS = 4``), the two side by side with
``SIGNOFF_THREADS = 7`` each::

    make SIGNOFF_THREADS=7 signoff SIGNOFF_FLAGS=--release
    make handoff
    make GRADE=150 SIGNOFF_THREADS=7 signoff SIGNOFF_FLAGS=--release
    make GRADE=150 handoff

The RTL is that of release 2.1 (RTL hash ``10d21810a056``). The figures below come
from those runs unless a row names another.

.. code-block:: text

   SIGNOFF PASS ec_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dahlgren_ec: 31 passed; not applicable: frozen, rebuilt, faults
   own checks: all passed
   real    35m50.922s

   SIGNOFF PASS ec_channel-150: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dahlgren_ec-150: 31 passed; not applicable: frozen, rebuilt, faults
   own checks: all passed
   real    36m45.720s

Both lock checks passed (``signoff lock`` and the lock item of every run). A release run
leaves out the kit's extra DRC rules. The recording runs of the same commit's layouts
(``make signoff SIGNOFF_FLAGS=--record`` for each grade on the working builds), whose DEF
and GDS of both levels are byte-equal to the release's in both grades, ran the whole deck
with no marker. ``make handoff`` passed in 29 s and 26 s. ``make release-digest-record
RELEASE=3.0`` wrote ``eco/release-3-0.digest`` and, with ``GRADE=150``,
``eco/release-3-0-150.digest``; ``release-digest-check`` matches each, and
``release-digest-fault`` fails on a channel cell moved by one site, as it must.

Release 2.1 at 6.667 ns
-----------------------

Before anything changed, release 2.1's routed layouts (commit ``1062058``, its
release build) were timed with the speed grade's constraints. Sign-off's timing
(``signoff run signoff/ec_channel-150.toml --only slack`` and the same for the top,
with the release build in place of ``build/150``) gave::

   fail setup/func/slow_1p08V_125C: -0.5314 ns (at least 0), u_sequencer.last_processed[0]$_DFF_P_/Q
        to g_multiplier1.u_multiplier1.im_im_high[30]$_DFF_P_/D; 348 of 6583 endpoints miss, by 80.6 ns in all
   fail setup/func/slow_1p08V_125C: -0.004839 ns (at least 0), u_engine.tag[3][10]$_DFF_P_/Q
        to u_engine.u_datapath.twiddle_sum_a[15]$_DFF_P_/D; 1 of 4779 endpoints miss, by 0.004839 ns in all

Hold does not depend on the period and stayed at 0.060 ns (channel) and 0.086 ns
(top). ``make path-groups`` (``scripts/worst_paths.tcl`` and
``scripts/path_groups.py``) lists every setup endpoint under zero and sums them by
start and end register group. Cell delay counts the launch's clock-to-output, or an
SRAM capture register's, and skew is capture clock less launch clock. The channel's
48 groups at the slow corner:

.. code-block:: text

   start group                                end group                                   ends   slack   cell   wire   skew
   u_sequencer.last_processed                 g_multiplier1.u_multiplier1.im_im_high        13  -0.532  6.406  0.052 -0.176
   u_sequencer.last_processed                 g_multiplier1.u_multiplier1.re_re_high        14  -0.506  6.399  0.053 -0.157
   u_spectrum.read_data                       u_multiplier0.sum_sum_low                     19  -0.504  6.364  0.058 -0.188
   u_spectrum.read_data                       u_multiplier0.sum_sum_high                    19  -0.503  6.343  0.066 -0.194
   u_coef_odd.read_data                       g_multiplier1.u_multiplier1.sum_sum_low        9  -0.502  6.394  0.033 -0.187
   u_sequencer.last_processed                 g_multiplier1.u_multiplier1.re_re_low          2  -0.499  6.407  0.038 -0.157
   u_sequencer.last_processed                 g_multiplier1.u_multiplier1.sum_sum_high      21  -0.498  6.376  0.048 -0.178
   u_mac.flags                                u_mac.g_lane.lane_re                          10  -0.497  6.482  0.031 -0.089
   u_spectrum.read_data                       u_multiplier0.im_im_low                        8  -0.494  6.330  0.057 -0.214
   u_sequencer.last_processed                 g_multiplier1.u_multiplier1.im_im_low         12  -0.489  6.362  0.047 -0.181
   u_mac.g_lane.lane_re                       u_mac.total_re                                 3  -0.484  6.428  0.033 -0.126
   u_coef_even.read_data                      u_multiplier0.sum_sum_high                     1  -0.484  6.367  0.049 -0.178
   u_multiplier0.re_re_low                    u_multiplier0.p_re                             6  -0.472  6.330  0.061 -0.084
   u_sequencer.last_processed                 u_multiplier0.re_re_low                        7  -0.468  6.367  0.046 -0.159
   u_coef_odd.read_data                       g_multiplier1.u_multiplier1.sum_sum_high       1  -0.460  6.326  0.042 -0.195
   u_update.even_address_delay                u_update.gradient_q                           15  -0.456  6.400  0.060 -0.101
   u_transform.u_job_bank.q                   u_transform.u_out_bank.q                      30  -0.448  6.204  0.032 -0.197
   u_spectrum.read_data                       g_multiplier1.u_multiplier1.sum_sum_low       10  -0.436  6.236  0.053 -0.207
   u_sequencer.last_processed                 u_multiplier0.re_re_high                       9  -0.428  6.321  0.051 -0.157
   u_multiplier0.im_im_low                    u_multiplier0.p_im                            15  -0.424  6.393  0.049 -0.072
   u_mac.g_lane.lane_im                       u_mac.total_im                                 3  -0.424  6.384  0.015 -0.130
   u_sequencer.last_processed                 u_update.gradient_q                            3  -0.415  6.342  0.052 -0.124
   u_spectrum.read_data                       g_multiplier1.u_multiplier1.re_re_low          9  -0.410  6.253  0.068 -0.189
   g_multiplier1.u_multiplier1.sum_sum_low    g_multiplier1.u_multiplier1.p_im               5  -0.402  6.359  0.017 -0.103
   u_sequencer.last_processed                 u_multiplier0.im_im_high                      11  -0.394  6.232  0.061 -0.181
   g_multiplier1.u_multiplier1.im_im_low      g_multiplier1.u_multiplier1.p_im               3  -0.338  6.332  0.018 -0.092
   u_transform.pass$_DFFE_PP_                 u_transform.u_operand_bank.q                   2  -0.250  6.315  0.027  0.000
   u_transform.pass$_DFFE_PP_                 u_transform.u_upper_a_bank.q                  14  -0.245  6.335  0.024 -0.010
   u_transform.u_job_bank.q                   u_transform.u_upper_a_bank.q                  15  -0.242  6.206  0.039 -0.119
   u_multiplier0.p_im                         u_mac.g_lane.lane_im                           4  -0.207  6.188  0.047 -0.085
   g_multiplier1.u_multiplier1.re_re_low      g_multiplier1.u_multiplier1.p_re               4  -0.206  6.207  0.018 -0.086
   u_sequencer.last_processed                 u_multiplier0.im_im_low                        2  -0.173  6.057  0.053 -0.161
   u_spectrum.read_data                       u_multiplier0.re_re_high                       4  -0.159  6.004  0.064 -0.192
   u_sample_in.u_rx_stream.blocks$_DFFE_PP_   u_sequencer.transform_mode$_DFFE_PP_           2  -0.158  6.207  0.030 -0.024
   u_transform.u_job_bank.q                   u_transform.u_upper_b_bank.q                  14  -0.144  6.068  0.038 -0.129
   u_sample_in.u_rx_stream.blocks$_DFFE_PP_   u_sequencer.overflow_set                       1  -0.140  6.124  0.026 -0.078
   u_transform.u_job_bank.q                   u_transform.u_operand_bank.q                   7  -0.120  6.025  0.073 -0.101
   u_sample_in.u_rx_stream.blocks$_DFFE_PP_   u_sequencer.rx_free_block                      2  -0.109  6.097  0.031 -0.079
   u_mac.flags                                u_mac.g_lane.lane_im                           4  -0.104  6.114  0.022 -0.064
   u_error.active$_DFFE_PP_                   u_sample_in.u_tx_stream.count                  1  -0.095  6.007  0.031 -0.167
   tx_valid                                   u_sample_in.u_tx_stream.in_valid               1  -0.069  5.986  0.002 -0.190
   rx_sample                                  u_sample_in.u_rx_stream.in_sample              5  -0.064  5.999  0.009 -0.168
   u_transform.pass$_DFFE_PP_                 u_transform.u_upper_b_bank.q                   1  -0.061  6.101  0.024 -0.022
   rx_valid                                   u_sample_in.u_rx_stream.in_valid$_SDFF_P       1  -0.061  5.978  0.003 -0.190
   tx_sample                                  u_sample_in.u_tx_stream.in_sample              3  -0.035  5.940  0.005 -0.190
   u_link_port.job_block$_DFFE_PP_            u_coef_even.u_macro/A_DIN                      1  -0.034  6.787  0.071 -0.477
   u_transform.u_job_bank.q                   u_transform.u_lower_a_bank.q                   1  -0.020  5.934  0.029 -0.139
   u_transform.u_job_bank.q                   u_transform.u_lower_b_bank.q                   1  -0.009  5.934  0.029 -0.128

The top has one group, ``u_engine.tag`` to ``u_engine.u_datapath.twiddle_sum_a``, one
endpoint at -0.005 ns (cell 5.923 ns, wire 0.035 ns, skew -0.142 ns). Flat timing of
both levels (``checks/flat_design.tcl``) has 1,353 endpoints under zero in the same
groups, each channel's 338 internal ones four times and the top's one. No path between
a partition and the spine fails, and the channel's ten port endpoints that fail against
its budgets (``tx_valid``, ``rx_sample`` and the like, -0.035 to -0.069 ns) pass flat.
The estimate of the plan, about -0.53 ns in the channel and flat and about 0 at the
top with more than one group failing, holds.

The failing groups are deep logic between registers: the multipliers' first product
stage from the capture registers and from the block position, their second stage, the
MAC's lane sums, the update's gradient and the transform's butterfly selection. Cell
delay is 5.9 to 6.5 ns of each path and wire delay under 0.1 ns, so placement alone
cannot mend them. Logic synthesized against 7.35 ns is what they share. One group ends
at an SRAM pin (``u_link_port.job_block`` to ``u_coef_even``'s ``A_DIN``, -0.034 ns),
which loses 0.477 ns to the macro's early clock.

Closing the speed grade
-----------------------

The speed grade was first closed by physical means: synthesis and every repair
against 6.667 ns, with the same floorplan scripts, the same SRAM capture rows and the
partition's outline from the size formula. Each placement was judged by its path
groups (each stage now writes its setup endpoints under zero beside its timing report,
and ``scripts/path_groups.py`` sums them) before it was routed.

.. list-table:: Placements of the speed grade
   :header-rows: 1
   :widths: 18 22 60

   * - Level
     - Setup at placement
     - Path groups under zero
   * - ``ec_channel-150``
     - -0.106 ns, 7 endpoints, -0.413 ns in all
     - ``rst_n`` to the reset pins of seven spare flops (``spare_1_flop`` and six
       more), one endpoint each, cell 2.09 to 2.19 ns after the 4.0 ns budget and
       wire 0.08 to 0.13 ns. No group inside the RTL's logic.
   * - ``dahlgren_ec-150``
     - +0.386 ns (+0.418 ns in the first layout, before the top's repair in both modes)
     - none

The placement of each grade's release run was the same as the first (the channel's
figures are equal; the top's changed with its new repair). The channel's seven endpoints
are the spare flops' asynchronous reset pins, which
hang on the reset select. They are timed as recovery against the spine-side budget of
4.0 ns, and they pass once the tree is built. No placement named a group in the
RTL, so the RTL did not change, and the decode of ``last_processed`` that the plan
named first was not registered (design review DR39). The routed layouts then closed
at both levels:

.. list-table:: The speed grade from placement to sign-off
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - place
     - clock
     - route
     - ECO, final
   * - channel setup, flow's extraction
     - -0.106 ns
     - -0.207 ns
     - -0.005 ns
     - 0.065 ns
   * - channel hold
     - (ideal clocks)
     - 0.049 ns
     - 0.019 ns
     - 0.055 ns

The clock stage's -0.207 ns lies on paths from ``test_mode`` into the spare flops'
reset pins (31 endpoints), which neither of sign-off's modes has: the channel's flow
still leaves the test controls switching (see below). The route stage's one endpoint
(``u_mac.flags`` into multiplier 1's first stage, -0.005 ns) is a real path, which the
ECO stage's repair closed. Sign-off's extraction at the slow corner's widest wires gave the channel 0.034 ns of
setup and the top 0.290 ns. The worst SRAM read at sign-off has 0.551 ns of slack
(``u_spectrum``), inside the 0.87 ns row of the plan, with no buffer at any read pin. Synthesis against 6.667 ns adds 7,542 um² (1.9%) of standard cells to the
channel and 1,412 um² (0.7%) to the top, mostly in the multipliers (area table with
each module kept):

.. list-table:: Standard-cell area by unit at each grade's period, ``ec_channel``
   :header-rows: 1
   :widths: 40 20 20 20

   * - Unit
     - 7.35 ns (um²)
     - 6.667 ns (um²)
     - Change
   * - ``ec_complex_multiplier`` (two)
     - 152,463.8
     - 157,897.4
     - +5,433.6
   * - ``ec_channel`` (own cells)
     - 3,178.0
     - 3,857.3
     - +679.3
   * - ``ec_update``
     - 45,759.0
     - 46,394.5
     - +635.5
   * - ``ec_mac``
     - 33,526.4
     - 34,008.9
     - +482.5
   * - ``ec_transform``
     - 37,495.0
     - 37,764.6
     - +269.6
   * - the rest
     - 118,285.1
     - 118,538.2
     - +253.1
   * - all, modules kept
     - 390,707.3
     - 398,460.9
     - +7,753.6

No RTL change was made, so no shared change had to be held against the mission
grade's 244-row window, and no define selects a stage. Sign-off's function checks
(the locked testbench, coverage and mutants against their bars) ran on both grades'
configurations, whose design descriptions differ only in the clock period.

Outline
-------

The speed grade's partition follows the size formula of the specification (Partition)
on its own synthesis. The floorplan sums 395,434 um² of cells, so the core is
(395,434 / 0.56 + 461,315) / 1,253.28 = 931.5 um high, 247 rows or 933.66 um, and the
partition is 1,273.44 x 956.34 um (1,217,839 um²), three rows over the mission grade's.
The die follows with the same 20 um channels and spine at 3,294.24 x 2,026.08 um
(6,674,418 um²), 1.1% over the mission grade's and under the speed grade's goal of
6,930,000 um². The partition's goal of 1,218,000 um² was added to its limits at the
freeze.

The top's repair and the spine's hold buffers
---------------------------------------------

Both are fixed in the top's flow, so they apply to both grades. The run record *Top
repair in sign-off's modes* gives the causes, the fixes and the figures on the mission
grade. In short:

* The top's flow left ``scan_en`` and ``test_mode`` switching, so its ECO stage reported
  -1.375 ns of setup on paths that neither of sign-off's modes has, and its design and
  hold repair saw them too. Every stage from placement on now times mode ``func`` and
  mode ``shift`` side by side, each with its own constraints and case analysis. The ECO
  stage's setup before repair reads 0.767 ns. Each repair lists its cells, and
  ``make own-repair-paths`` shows each on a path that one of the modes times
  (``own-repair-paths-fault`` fails on a buffer behind ``test_mode``).
* The extra hold buffers before the spine's link-up and chain registers did not come
  from late gated subtrees: those registers sit within 0.025 ns of the top's mean
  arrival. They came from the spine that release 2.1 moved onto the partitions' mean
  on purpose, which took away release 2.0's 0.12 to 0.16 ns of early capture, and from
  a route-stage repair that ran while the spine still stood 0.27 ns (slow) and 0.14 ns
  (fast) after the partitions. The route stage now rebalances the spine before it
  repairs, and the spine's tree is built without timing-driven placement of its gated
  branches. The link-up registers' hold buffers fell from 155 to 95 and the top's
  share from 1.48% to 1.14%. 159 buffers stay before the link-up and chain registers,
  whose paths meet hold by 0.15 to 0.25 ns at fast and are still padded.

The two grades
--------------

.. list-table:: Release 3.0 by grade
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Mission grade, 136 MHz
     - Speed grade, 150 MHz
   * - cells as synthesized, channel / top
     - 28,017 / 12,705
     - 28,740 / 12,827
   * - standard-cell area as synthesized, channel / top
     - 387,796 / 200,171 um²
     - 395,338 / 201,583 um²
   * - partition
     - 1,273.44 x 945.00 um, 244 rows
     - 1,273.44 x 956.34 um, 247 rows
   * - die
     - 3,294.24 x 2,003.40 um
     - 3,294.24 x 2,026.08 um
   * - setup at slow, channel / top
     - 0.152 / 0.795 ns
     - 0.034 / 0.290 ns
   * - hold, channel / top
     - 0.060 / 0.090 ns
     - 0.069 / 0.065 ns
   * - flat ``func``: setup at slow, hold at fast
     - 0.151 / 0.075 ns
     - 0.173 / 0.070 ns
   * - flat ``shift``: setup at slow, hold at fast
     - 6.838 / 0.075 ns
     - 7.751 / 0.070 ns
   * - hold buffers, channel / top
     - 0.91% / 1.14%
     - 1.18% / 0.99%
   * - insertion, slow / fast
     - 2.303 / 0.963 ns
     - 2.631 / 1.063 ns
   * - skew, slow / fast
     - 0.173 / 0.073 ns
     - 0.519 / 0.181 ns
   * - tap spread, slow / fast
     - 3.07 / 1.19 ps
     - 1.71 / 0.19 ps
   * - static IR drop over both levels, VDD / VSS
     - 0.068% / 0.073%
     - 0.079% / 0.112%
   * - final utilization of the partition
     - 69.2%
     - 70.1%
   * - power: clock tree and gates (both levels)
     - 17.15 mW
     - 18.82 mW
   * - power: registers
     - 32.11 mW
     - 35.26 mW
   * - power: other logic
     - 18.44 mW
     - 21.50 mW
   * - power: SRAMs
     - 37.53 mW
     - 41.36 mW
   * - power: all, of which channel each / top own
     - 105.23 mW, 21.96 / 17.39 mW
     - 116.94 mW, 24.50 / 18.93 mW

The speed grade's skew is larger than the mission grade's but within 0.7 ns. Its latest
registers are the work SRAM's port A capture registers behind ``u_work.u_a_capture_gate``:
the gate hangs on a ``sg13g2_buf_2`` leaf (``clkbuf_leaf_18_clk``) that also drives the
work and spectrum SRAM clocks, and its own subtree adds two levels. The spectrum and work
SRAMs are therefore clocked about 0.23 ns later than the clock stage's SRAM target. The
read path from ``u_work`` has 0.91 ns of slack at 6.667 ns, so the tree was left as it is.

Power
-----

Sign-off's power check on the workload, each grade at its own period (tables by unit:
*Power by unit, release 3.0* and *Power by unit, release 3.0, 150 MHz grade*, written by
``make power-record`` from the release builds):

.. list-table:: Workload power over both levels, mW
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Group
     - Release 2.1
     - 3.0, mission grade
     - 3.0, speed grade
     - Limit
   * - clock tree and gates
     - 17.24
     - 17.15
     - 18.82
     -
   * - registers
     - 32.08
     - 32.11
     - 35.26
     -
   * - other logic
     - 18.12
     - 18.44
     - 21.50
     -
   * - SRAMs
     - 37.53
     - 37.53
     - 41.36
     -
   * - all
     - 104.97
     - 105.23
     - 116.94
     - 109.2 / 121.5

The mission grade's channel is byte-equal to release 2.1's and draws the same
21.959 mW. Its top draws 0.263 mW more, all in ``u_engine`` (+0.340 mW) against a
smaller clock tree (-0.101 mW): the route stage now times the fast corner, and its setup
repair upsizes cells that met setup (2.7% more cell area at the top, run record *Top
repair in sign-off's modes*). The speed grade's channel draws 24.501 mW, 11.6% over the
mission grade's for 10.3% more cycles a second. Its four SRAMs (+0.795 mW) scale with
the clock alone. Its logic adds 1.747 mW (+12.3%), a little over the clock's share
because of the faster cells of its synthesis, with multiplier 0 the largest unit
(+0.481 mW).

Continuous integration
----------------------

CI keeps the mission grade's flow (the function checks, the channel through placement
with its floorplan checks and faults, the equivalence proof of the placed channel and
the early runs of both placed levels) and adds sign-off's early run of both speed grade
configurations on their netlists synthesized at 6.667 ns (``make GRADE=150
early-synth-ec_channel early-synth-dahlgren_ec`` inside ``make ci``), about 26 s with
the two syntheses. A dry run of ``.ci/run`` on a clean clone of ``aab8288`` with an
empty ``HOME`` passed in 1,015 s (16.9 minutes), while the release builds' last checks
ran beside it, and on the documentation commit ``7cf7afd`` in 975 s alone; release
2.1's took 905 s. The early runs do not judge the partition's
paths at the top, since the speed grade's channel has no views before its layout.

What failed or went unchecked
-----------------------------

* No RTL change was made, so the plan's first RTL fix (registering the
  ``last_processed`` decode) was not tried, and the mission grade's area window was
  not exercised by a shared change. The speed grade's channel meets setup by 0.034 ns
  at sign-off, the thinnest margin of the four configurations.
* The path list of release 2.1 at 6.667 ns was made in a scratch checkout of this
  commit's configurations with ``build/150`` pointing at release 2.1's release build;
  no make target of the project reproduces that pairing.
* The speed grade's skew (0.52 ns at slow) comes from the work SRAM's capture gate on a
  weak leaf; the tree was left as it is.
* 159 hold buffers stay before the spine's link-up and chain registers, whose paths meet
  hold by 0.15 to 0.25 ns at fast. An earlier capture or a smaller padding allowance was
  not tried.
* The channel's flow still repairs with ``scan_en`` and ``test_mode`` switching; only the
  top's repairs are held to sign-off's modes and listed.
* The top's new repair upsizes about 1,500 cells at the route stage that met setup,
  2.7% more cell area and 0.26 mW.
* The static IR drop of both grades feeds each level over its own top straps. The bump
  feeds of *Dahlgren-EC integration* (``make ir-bumps``) were not run again for release
  3.0.
* The power tables rest on one routed layout of each grade and on zero-delay activity,
  so glitch power is not counted.
* Flat timing runs at slow and fast only; the typical corner is compared through the
  view check alone.
* The items carried over from release 2.1 stand: the multipliers' and the engine's
  equivalence to release 1.4 undecided, the enables of release 2.1 never drawn as
  mutants, ``cancelN_sample`` held between bursts, scan arcs in the ``func`` views, no
  density check or fill at the top, and random cycles for the multipliers in sign-off's
  ``rtl`` check.

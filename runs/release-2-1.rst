Release 2.1: power recovery on the workload
===========================================

Release 2.1 recovers power in a full-layer revision. Release 2.0 (commit
``f3c52e3``) was signed off at 121.3 mW on the testbench's sustained workload,
24.8 mW for each channel and 22.2 mW for the top's own logic, with no breakdown
of that power on record. The block period of 2,048 cycles, every output bit and
every timing target stay as they were. The revision also fixes three weaknesses
of release 2.0's layout at their cause: the spare flops in the top's sample
bands, the spine's clock tree that ran early against the partitions, and the
0.1 ns of extra output hold margin that the top's repair kept because of it.

Both levels were rebuilt from a clean clone of commit ``1062058`` with an
empty build folder and the pinned thread counts (``THREADS = 4``,
``SIGNOFF_THREADS = 8``)::

    make signoff SIGNOFF_FLAGS=--release
    make handoff

The RTL is frozen at commit ``d56d6cd`` (RTL hash ``10d21810a056``). The figures
below come from that run unless a row names another.

.. code-block:: text

   SIGNOFF PASS ec_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dahlgren_ec: 31 passed; not applicable: frozen, rebuilt, faults
   power: pass, 104.97 mW over both levels, limit 109.2 mW
   own checks: all passed
   real    31m34.022s

A release run leaves out the kit's extra DRC rules. The working build's sign-off
of the same commit, whose DEF and GDS of both levels are byte-equal to the
release's, ran the whole deck of 862 rules on both levels with no marker.
``make handoff`` passed in 27 s. ``make release-digest-record`` wrote
``eco/release-2-1.digest``, ``make release-digest-check`` matches it, and
``make release-digest-fault`` fails on a channel cell moved by one site, as it
must.

Measured first
--------------

``make power-record`` (``scripts/power_table.py``) reads sign-off's power check of
a build: its figures by group and its power for every instance of the final
netlist. Named cells go to the first level of their RTL path; the flat netlist's
unnamed cells go to the units that their outputs reach first, and clock buffers to
the gate that they serve. A monitor bound into the RTL (``tests/power/``) counts on
the same workload each clock gate's open cycles, each SRAM's enabled, read and
written cycles, and each multiplier's used products against its input changes.
The whole table of release 2.0 is ``runs/power-release-2-0.rst``. Its main lines
were:

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Finding
     - What it meant
   * - SRAM macros 7.78 mW a channel, 6.42 mW at the top, 37.5 mW in all
     - Every SRAM enable already belongs to an access; the access count is set by
       the algorithm, so this part stays.
   * - 764 of the channel's 3,054 register bits and 970 of the top's 2,026 on a
       free clock
     - A free-clock flop draws about 5.5 uW with still data, about five times a
       gated one. The update's pipeline (335 bits, 1.87 mW with its logic), the
       transform's tokens and the spine's link, chain and cancel registers (2.8 mW)
       load in a few percent of cycles.
   * - multiplier 1's inputs change in 20.8% of cycles, its product is used in
       10.8%
     - The MAC lane took its operands straight from the capture registers, which
       the update and the link reload while the MAC idles (DR36).
   * - the engine multiplier's inputs change for 67 of a job's 577 operations
       whose product is unused
     - The operand registers loaded with every operation.

Recoveries
----------

Each row was measured by sign-off's power check on a routed layout of both levels
(``signoff run ... --only power`` with its own ``--out``), and the table of
release 2.1 (``runs/power-release-2-1.rst``) gives every unit before and after.
A channel saving counts four times.

.. list-table::
   :header-rows: 1
   :widths: 30 40 15 15

   * - Row
     - Change
     - Saving, each
     - Both levels
   * - update pipeline (``u_update``)
     - Four gates: the cycle count and address delays while the update runs,
       ``gradient_q``, ``step_q`` and ``weight_q`` each in the cycle that carries
       an issued bin
     - 1.38 mW
     - 5.50 mW
   * - MAC lane inputs (multipliers 0 and 1)
     - Lane 1's operands are zero outside the MAC's operand cycles, and
       multiplier 0 selects the transform's held operand register there
     - 0.34 mW
     - 1.36 mW
   * - error unit (``u_error``)
     - ``estimate_word`` loads only when its pair is issued
     - 0.19 mW
     - 0.76 mW
   * - transform tokens (``u_transform``)
     - ``token_index`` and ``token_valid`` clocked only while a transform runs
     - 0.10 mW
     - 0.40 mW
   * - channel clock tree
     - Fewer free-clock sinks on the tree
     - 0.75 mW
     - 3.00 mW
   * - spine registers
     - Link, chain and cancel registers behind one gate per partition and group
     - 2.49 mW
     - 2.49 mW
   * - top clock tree
     - Fewer free-clock sinks, and no spare flop in the sample bands
     - 1.42 mW
     - 1.42 mW
   * - engine (``u_engine``)
     - Tag pipeline and link word behind gates, multiplier operands loaded only
       for used products
     - 0.79 mW
     - 0.79 mW
   * - output stage and decoder
     - ``cancel_sample`` and ``chain_return_data`` behind gates
     - 0.33 mW
     - 0.33 mW

The rest of the channel's 2.83 mW (about 0.07 mW) is spread over the SRAM
wrappers, the link port and the sequencer. At the top, 0.31 mW of the saving came
from the layout changes alone (a layout of release 2.0's RTL with the new flow:
121.02 mW), the sample-band spare flops' long nets and the spine's delay chain.

Not taken: the chain node's ``in_data`` and ``chain_out_data`` (0.24 mW a channel)
drive a partition output every cycle, so a gate there would not be local; the
sample streams' ``in_sample`` and the link port's ``dn_data_q`` (0.48 mW a
channel) would take a gate's enable straight from a partition input; the MAC's
``step`` and ``flags`` (about 0.1 mW) would have taken the channel over its
244-row window. No isolation gate was added: where a held register could not do
the job, the existing multiplexer at multiplier 0 and an AND in lane 1 do it.

Power before and after
----------------------

.. list-table:: Workload power by group, mW
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Group
     - ``ec_channel``, 2.0
     - ``ec_channel``, 2.1
     - top own, 2.0
     - top own, 2.1
   * - clock
     - 4.014
     - 3.498
     - 4.401
     - 3.248
   * - sequential
     - 8.638
     - 6.811
     - 8.405
     - 4.838
   * - combinational
     - 4.356
     - 3.873
     - 2.969
     - 2.627
   * - macro
     - 7.777
     - 7.777
     - 6.419
     - 6.419
   * - all
     - 24.785
     - 21.959
     - 22.194
     - 17.131

Over both levels the workload takes 104.97 mW against 121.34 mW, 16.37 mW
less (13.5%), against a target of at most 109.2 mW (``make own-power``). The
register bits behind a gate rose from 75.0% to 89.6% in the channel and from
52.1% to 91.7% at the top.

Tests and mutants
-----------------

The unit benches assert each enable on the workload's schedule. The channel's
bench (``unit-test-channel``) checks that every SRAM enable belongs to a write or
a used read, that every multiplier input value reaches a used product, and that
every gated group equals a free-running copy wherever it is read. Two input
changes feed no product and are allowed by name: each multiplier's change in the
cycle after the MAC's last operand, when the isolation closes, and the
transform's operand for bin 0 of each split or merge pass. The top's spine bench
(``tests/unit/top/tb_dahlgren_ec.sv``) runs the top with stand-in channels that
put random data on every output while its valid is low; the engine and decoder
benches check the bank enables and the multiplier's operands.
``unit-test-channel-enable-fault`` (15 copies) and ``unit-test-top-enable-fault``
(22 copies) hold each enable open or shut, or take the isolation out, and each
copy fails with the expected checks. With an enable held open, the benches'
output checks still pass, so only the power checks see it.

``signoff run ... --only mutants`` ran at both levels on the frozen RTL before the
freeze was declared. ``ec_channel``: 27 of 30 and 16 of 20 in control logic, with
multiplier 0's pipeline enable stuck at 1 replaced as proved equal. ``dahlgren_ec``:
26 of 30 and 17 of 20, with no mutant drawn in a new enable, so none of them was
proved or left open. The survivors are those of release 2.0's draw.

Area
----

The whole tables are ``runs/area-release-2-0.rst`` and ``runs/area-release-2-1.rst``
(``make area-records``).

.. list-table:: Synthesized standard cells
   :header-rows: 1
   :widths: 22 26 26 26

   * - Level
     - Release 2.0
     - Release 2.1
     - Change
   * - ``ec_channel``
     - 27,901 cells, 387,255 um²
     - 28,017 cells, 387,796 um²
     - +116, +541 um², in the 244-row window (386,329 to 388,982 um²)
   * - ``dahlgren_ec``
     - 12,585 cells, 198,532 um²
     - 12,705 cells, 200,171 um²
     - +0.95% cells, +0.83% area, under the 1% allowed

The outline follows the size formula and stays at 1,273.44 x 945.00 um for the
partition and 3,294.24 x 2,003.40 um for the die. The top's multiplier row alone
took 85 cells and 1,025 um², most of it synthesis mapping the engine's multiplier
again once its worst path ran through the new operand enable.

Layout weaknesses fixed at their cause
--------------------------------------

Run record *Spine tree tracking and sample-band spares* gives the traces and the
clock reports. Each sample band's spare flop had five nets of 1.35 to 1.94 mm
across its partition (clock branch, reset, scan in, scan enable and scan out). The
floorplan now records the port bands, a group there holds no flop, and
``check-spare-band-fault-dahlgren_ec`` shows the floorplan check failing on one
that has. The top keeps 48 reduced groups, four of them without a flop.

The skew came from the spine's offset at both corners. The clock stage aimed the
spine's chain at the midpoint of the channel view's clock paths, whose earliest
path ends at an SRAM clock pin 0.3 ns ahead of the registers, and the ECO stage
could only swap the one delay cell. The abstract stage now records the registers'
offset at each corner, and the clock and ECO stages build the chain from clock
buffers, cell by cell, against the larger of the two corners' misses. In release
2.0 the spine's mean stood 0.275 ns (slow) and 0.130 ns (fast) before the
partitions' mean; in release 2.1 it stands 0.055 ns
(slow) and 0.025 ns (fast) after it, on the ECO stage's extraction
(``eco: slow, spine's mean 2.187 ns against the partitions' 2.132 ns``). The
chain is ``buf_8``, ``buf_2``, ``buf_2`` and one ``dlygate4sd1_1``. The flat clock
targets now run from 2.163 to 2.336 ns at slow and from 0.899 to 0.972 ns at
fast, so the skew across the domain is 0.174 ns and 0.074 ns (0.477 ns and
0.237 ns in release 2.0). Flat hold at fast is 0.068 ns without the margin. The extra 0.1 ns of output hold margin in the
top's repair is gone.

Release 2.0 against release 2.1
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.0
     - Release 2.1
   * - cells as synthesized, channel / top
     - 27,901 / 12,585
     - 28,017 / 12,705
   * - standard-cell area as synthesized, channel / top
     - 387,255 / 198,532 um²
     - 387,796 / 200,171 um²
   * - final cell area, channel / top
     - 478,784 / 276,972 um²
     - 480,544 / 272,140 um²
   * - partition
     - 1,273.44 x 945.00 um
     - 1,273.44 x 945.00 um
   * - die
     - 3,294.24 x 2,003.40 um
     - 3,294.24 x 2,003.40 um
   * - power, clock / sequential / combinational / macro, both levels
     - 20.46 / 42.96 / 20.39 / 37.53 mW
     - 17.24 / 32.08 / 18.12 / 37.53 mW
   * - power, channel / top own / both levels
     - 24.79 / 22.19 / 121.34 mW
     - 21.96 / 17.13 / 104.97 mW
   * - setup at slow, channel / top / flat
     - 0.213 / 0.694 / 0.213 ns
     - 0.152 / 0.678 / 0.151 ns
   * - hold, channel / top / flat at fast
     - 0.076 / 0.072 / 0.047 ns
     - 0.060 / 0.086 / 0.068 ns
   * - scan shift setup, flat at slow
     - 6.481 ns
     - 6.302 ns
   * - hold buffers, channel / top
     - 0.94% / 0.83%
     - 0.91% / 1.48%
   * - insertion, slow / fast
     - 2.287 / 0.989 ns
     - 2.336 / 0.972 ns
   * - skew, slow / fast
     - 0.477 / 0.237 ns
     - 0.174 / 0.074 ns
   * - tap spread, slow / fast
     - 2.08 / 1.10 ps
     - 3.73 / 1.21 ps
   * - static IR drop over both levels, VDD / VSS
     - 0.079% / 0.067%
     - 0.066% / 0.071%
   * - spares at the top, share at placement / reach
     - 2.59% / 118.1 um
     - 2.48% / 117.9 um
   * - top input port buffers, worst / median
     - 24.3 / 16.5 um
     - 23.5 / 15.4 um
   * - views against flat, channel at slow / typical / fast
     - +1.7/-1.2, not compared, +0.7/-0.9 ps
     - +1.3/-1.7, +0.7/-1.0, +0.5/-0.7 ps
   * - views against flat, top at slow / typical / fast
     - +0.6/-4.3, not compared, +0.3/-1.0 ps
     - +0.6/-4.8, +0.5/-2.1, +0.3/-0.8 ps

The channel's setup slack fell by 0.061 ns and the flat one with it. The worst
path is the same as in release 2.0, from the sequencer's ``last_processed`` (the
block position) to a first-stage register of multiplier 1, and now also passes
lane 1's operand selection. The top's hold buffers rose from 0.83% to 1.48% of its
cell area (419 buffers, 3,923 um²), still far under the 10% limit. The new
buffers sit on the data inputs of the spine's link-up and chain registers (103
and 44 buffers drive those pins directly, none in release 2.0): these registers
now take their clock through a gate and a subtree of their own, while their data
still comes from the partitions' boundary registers. Their clock arrival was not
compared with release 2.0's, so a later clock behind the gates is the likely
cause rather than a measured one.
The views compare at typical for the first time, within the same bars as the
other corners.

What failed or went unchecked
-----------------------------

* The saving per row comes from the units of one routed layout with all rows in,
  not from one layout per row. Rows in different units are separate in the
  table; the clock tree rows cannot be split between the units whose registers
  left the free tree.
* Sign-off's power counts no glitches, and the monitor's activity is that of the
  RTL. The glitch power of the multipliers' arrays, which a held input also
  saves, is not measured.
* The new enables were not drawn in either level's mutant draw, so sign-off's
  proof was never run on one. Their locality rests on the design and on the unit
  tests' copies with each enable held open, whose outputs still pass.
* The engine datapath's equivalence proof against release 1.4 ties the new
  ``product_unused`` input to 0 in the netlist and ends undecided, as it did in
  release 2.0 (not proved).
* ``cancelN_sample`` now holds the last sample of a burst while its valid is low.
  *Dahlgren-EC interface* leaves the port undefined then, and the locked
  testbench does not compare it there.
* The top's ECO log shows ``before repair, setup -1.375 ns`` on the test-control
  paths while the test controls are free (-1.724 ns in release 2.0). The final
  sign-off times them with the controls set, and passes.
* Not taken, with their reasons above: the chain node's words, the sample
  streams' ``in_sample`` and the link port's ``dn_data_q``, and the MAC's step
  count and flags.
* Carried over: the func views keep the scan arcs, IR drop with ideal bumps (and
  ``make ir-bumps``), no density or fill at the top, the rtl check's random cycles
  on the multipliers, the echo turn of ten blocks, and the multipliers'
  equivalence to release 1.4's logic undecided.

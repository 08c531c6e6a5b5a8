Release 2.0: area recovery in a full-layer revision
===================================================

Release 2.0 recovers area at both levels with new RTL, new netlists and a new
outline. Release 1.4 (commit ``1746094``) was signed off at 129,789 cells as
synthesized against the plan's 78,000, with partitions at 56% utilization at the
start, so the cell area sets the partition and the die. The revision also takes the
``overrange`` flag of release 1.3 into the sources and fixes three layout
weaknesses at their cause: the long wire of some top input ports, the spare share
at the top, and the buffers at SRAM read pins.

Both levels were rebuilt from a clean clone of commit ``f3c52e3`` with an
empty build folder and the pinned thread counts (``THREADS = 4``,
``SIGNOFF_THREADS = 8``)::

    make signoff SIGNOFF_FLAGS=--release
    make handoff

The run started on commit ``ef1c6b0``, and the clone was moved to ``f3c52e3``, which
only drops the view check's listed miss at ``scan_in[7]`` and its row in
``signoff/pending``, before the top's sign-off and the own checks; no input of a
layout stage differs between the two. The RTL is frozen at commit ``3e7ac6d``. The
figures below come from that run unless a row names another.

.. code-block:: text

   SIGNOFF PASS ec_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dahlgren_ec: 31 passed; not applicable: frozen, rebuilt, faults
   own checks: all passed
   real    31m28.218s

A release run leaves out the kit's extra DRC rules. The whole deck, 862 rules, passed
with no marker on the released top (``signoff run ... --only drc``, 494 s) and on the
channel in the working build's sign-off, whose channel GDS and DEF are byte-equal to
the release's. ``make handoff`` passed in 26 s, with the H-tree report and flat timing in both
modes at both corners. ``make release-digest-check`` matches the recorded digest,
and ``make release-digest-fault`` fails on a channel cell moved by one site, as it
must.

The sources
-----------

The patches of ``eco/overrange/`` were applied to ``rtl/``, ``model/``, ``tb/`` and
``tests/``, and the project's copies of the lock were brought up to date, so that
``tb/`` equals the locked testbench of release 1.3. The change's configurations,
make rules and CI steps left main, since main no longer builds the release 1.2
database that they started from. Releases 1.3 and 1.4 build from commit
``1746094``. The digest script stays as ``eco/release_digest.py`` with the release
as an argument, and ``make release-digest-record`` wrote release 2.0's digest to
``eco/release-2-0.digest``.

Area before the change
----------------------

``make area-records`` synthesizes both levels flat and with every module kept, and
``scripts/area_table.py`` writes the table of units and register groups with the
rows that no recovery may change marked fixed: the decoder to the chain, each chain
hop, the error unit to the cancel ports, the reset pipes, ``frame_start`` and
``link_fetch``, the boundary and SRAM capture registers and the 44-bit MAC
accumulators (DR31, DR33). The kept totals lie within 0.5% (channel) and 1% (top) of
the flat runs. The whole tables are ``runs/area-release-1-4.rst`` (commit
``c816aea``, release 1.4 with the flag) and ``runs/area-release-2-0.rst``.

.. list-table:: Standard-cell area by unit, hierarchy kept (um²)
   :header-rows: 1
   :widths: 34 20 20 26

   * - Unit
     - Release 1.4
     - Release 2.0
     - Change
   * - ``ec_complex_multiplier`` (two)
     - 175,130.6
     - 153,244.2
     - -21,886.4, three products
   * - ``ec_update``
     - 47,815.7
     - 45,317.9
     - -2,497.8, address delays
   * - ``ec_error``
     - 40,064.6
     - 39,689.0
     - -375.6, ``pair_delay``
   * - ``ec_transform``
     - 36,877.9
     - 37,276.3
     - +398.4, not changed
   * - ``ec_mac``
     - 34,731.5
     - 32,891.7
     - -1,839.8, bin delay
   * - ``ec_sequencer``
     - 14,696.8
     - 13,871.0
     - -825.8, block copies
   * - other channel units
     - 67,678.1
     - 67,589.6
     - -88.5, not changed
   * - **channel**
     - **416,995.2**
     - **389,879.7**
     - **-27,115.5 (-6.5%)**
   * - ``ec_engine_datapath`` with ``ec_engine_multiplier``
     - 112,881.2
     - 105,812.6
     - -7,068.6, three products
   * - ``ec_constraint_engine``
     - 35,370.1
     - 33,150.5
     - -2,219.6, tag index
   * - other top units
     - 60,223.8
     - 60,200.1
     - -23.7, not changed
   * - **top**
     - **208,475.1**
     - **199,163.2**
     - **-9,311.9 (-4.5%)**

Flat synthesis, which the layout reads, gives the channel 29,887 cells and
413,773 um² before and 27,901 cells and 387,255 um² after, and the top 13,361 cells
and 207,430 um² before and 12,585 cells and 198,532 um² after.

The multipliers
---------------

Both complex multipliers now form ``P1 = a_re b_re``, ``P2 = a_im b_im`` and
``P3 = (a_re + a_im)(b_re + b_im)``, with ``re = P1 - P2`` and
``im = P3 - P1 - P2`` at 41 bits. The channel's keeps latency 2 with its 25- and
17-bit pre-adders ahead of the first product stage and its byte split of ``b``; its
twiddle ROM stays (DR29). The engine's product is the new module
``ec_engine_multiplier``, and the datapath registers the sum of the saturated
differences and the sum of the twiddle parts in its operand stage (DR30), so
neither latency nor any schedule changed (DR34).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - Figure
     - Release 1.4
     - Release 2.0
     - Note
   * - channel multiplier, one instance
     - 7,710 cells, 87,300 um²
     - 6,930 cells, 77,061 um²
     - hierarchy kept, ``u_multiplier0``
   * - channel multiplier registers
     - 339 bits
     - 277 bits
     - eight 32-bit partials become four and two of 33
   * - engine datapath and product
     - 9,369 cells, 112,881 um²
     - 8,633 cells, 105,813 um²
     - hierarchy kept
   * - latency
     - 2 and 2
     - 2 and 2
     - channel, engine product stages
   * - worst path, channel sign-off
     - 0.224 ns into ``u_multiplier0.re_im_low[31]``
     - 0.213 ns, ``u_sequencer.last_processed[0]`` to
       ``u_multiplier1.re_re_low[30]``
     - slow corner, mode func

The unit tests compare each module with the four-product formula at all 625
combinations of the corner operands (most negative, most positive, 0, 1 and -1 on
each input), in both modes for the channel's, and at a million random operands
with enable gaps (``make unit-test-multiplier``, ``unit-test-engine``). The
datapath's test runs the butterfly, merge and split with differences at plus and
minus full scale against the model, 150 cases. The fault targets show each test
failing: a 24-bit a-side or 16-bit b-side pre-adder in the channel (264 corner
mismatches each), and in the engine a 24-bit pre-adder (107 of 150 datapath
cases), the pre-adder ahead of the saturation (108), a 16-bit twiddle sum (144) and
a 40-bit ``P3``.

The equivalence attempts against release 1.4's logic end undecided, so neither
multiplier is proved equal to it:

.. code-block:: text

   equiv-multiplier         INCONCLUSIVE (exit 2) after 29 s of 600 s: no relation between the registers was found
   equiv-engine             exit 2 after 32 s of 600 s: 353 product registers have no partner
   equiv-engine-multiplier  exit 2 after 262 s of 600 s

The checker pairs registers, and the new first-stage registers hold sums that no
release 1.4 register holds. The same setup proves each new netlist equal to its
new RTL in 1 to 2 s, and ``equiv-engine-fault`` shows a damaged netlist found
not equivalent in 2 s.

Further recoveries
------------------

Each came from a row of the area table, and each keeps every output bit-exact.
The locked testbench, the unit tests and the model tests passed after each one.

.. list-table::
   :header-rows: 1
   :widths: 30 46 24

   * - Row
     - Reason
     - Saving (unit, kept)
   * - ``ec_update`` ``odd_address_delay``, ``bin_delay`` (52 bits)
     - the bin is held three times; the odd address is the even one less
       ``~previous_block[0]`` in its block bits
     - 2,528.5 um²
   * - ``ec_constraint_engine`` tag index (42 bits)
     - ``result_index_q`` is ``result_index_p | half`` while the drain covers
       the tag stages
     - 1,987.3 um²
   * - ``ec_mac`` bin flags, ``complete_bin``, ``total_bin`` (33 bits)
     - Y is written in bin order, so a bin-zero flag and a 6-bit counter address it
     - 1,496.8 um²
   * - ``ec_sequencer`` ``block``, ``block_position``, ``rx_block_slot`` (13 bits)
     - held again in ``last_processed`` and ``tx_slot_new`` whenever read
     - 803.9 um²
   * - ``ec_error`` ``pair_delay`` (10 bits)
     - equals ``read_pair - 1``
     - 417.4 um²

Larger rows were left: the error unit's deferred words (192 bits, about
11,600 um²) would need a new workspace map and new overflow runs, and folding the
engine's four twiddle tables saved under 1,100 um² flat. The mutant checks pass at
both levels (channel 27 of 30 and 16 of 20, top 26 of 30 and 17 of 20). The one
survivor in changed logic, stage 1 of ``u_mac.flags`` out of the reset, shows only
after a reset during the echo estimate, which the locked testbench never drives;
a new case of the channel unit test resets at estimate offsets 700 to 707 and
kills it (``make unit-test-channel-fault``). No mutant drawn in the new multiplier
logic survived.

The outline
-----------

The partition follows the rule of release 1.0: the width from the coefficient row,
and the height such that the synthesized cells take 56% of the area outside the
macros and their halos::

    height = (387,354 um² / 0.56 + 461,315 um²) / 1,253.28 um = 920.0 um

that is 244 rows or 922.32 um of core, and 1,273.44 x 945.00 um with the pin
margins. The die follows with 20 um between the partitions and the spine at the
bank's width::

    width  = 2 x (45.2 + 1,273.44) + 656.64 = 3,294.24 um
    height = 2 x (45.2 + 945.00) + 20 = 2,000.4 um, 2,003.40 um on rows

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Outline
     - Release 1.4
     - Release 2.0
   * - partition
     - 1,273.44 x 982.80 um, 1,251,537 um²
     - 1,273.44 x 945.00 um, 1,203,401 um² (-3.8%)
   * - die
     - 3,294.24 x 2,079.00 um, 6,848,725 um²
     - 3,294.24 x 2,003.40 um, 6,599,680 um² (-3.6%)
   * - engine band
     - y 501.66 to 1,745.26 um
     - y 501.66 to 1,669.66 um

The partition loses 37.80 um rather than the plan's 57 um because the multipliers
gave 22,000 um² a channel and not 40,000: the wider third product and the
pre-adders take back part of the fourth product, and the byte split keeps a 9-bit
high part. The floorplan, pin, grid, spare and H-tree scripts take the outline from
the synthesized netlist and find every object by query. One script broke on it: the
shorter die put the H-tree's trunk driver on the site of a bank's clock buffer, and
a tree cell now steps along its row clear of earlier ones.

First placement of the top
--------------------------

Before routing, the top's first placement on the new outline gave
(``place.spine_bands.rpt``, ``make spine-paths``):

.. code-block:: text

   band                       y low    y high    rows um2   cells um2   util
   north capture rows       1808.44   1871.10       12034        5206  43.3%
   engine band               481.66   1689.66      741019      239091  32.3%
   south capture rows        300.22    362.88       12032        6653  55.3%
   south band                 11.34    181.44       93835        5920   6.3%

The global placer ended at an overflow of 0.1006 (target 0.10), and global routing
left 2 gcell edges 2 tracks over, near the south band, which detailed routing
cleared. The worst setup paths on estimated wires, against release 1.4's placed top:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Group
     - Release 1.4 (ns)
     - Release 2.0 (ns)
   * - outer north bank read (``u_bank0``)
     - 0.783
     - 1.252
   * - outer south bank read (``u_bank3``)
     - 1.218
     - 1.253
   * - inner banks read (``u_bank1``, ``u_bank2``)
     - 0.776, 1.227
     - 1.250, 1.251
   * - capture to engine, outer banks
     - 4.440, 4.921
     - 5.124, 4.988
   * - engine to outer banks
     - 2.959, 4.976
     - 4.002, 5.068
   * - link up, worst channel
     - 5.273 (``u_channel3``)
     - 5.464 (``u_channel3``)
   * - link down, worst channel
     - 5.533
     - 5.722

The band is 76 um shorter and 0.5 points fuller than release 1.4's (31.8%), and no
bank or link path lost slack.

Layout weaknesses fixed at their cause
--------------------------------------

*Input ports.* Each input of the top but ``clk`` gets its own buffer on the free
site nearest its pin before the first placement, held FIRM and dont_touch, and the
loads that the spare cells and the scan stitch put on a port net move behind it.
``scan_in[0]``, ``[1]``, ``[6]`` and ``[7]`` had carried 0.07 to 0.10 pF of wire, up
to 820 um, to a buffer that placement repair had set. The floorplan check now
measures every input (133 ports, worst 24.3 um, median 16.5 um, limit 50 um), and
``make check-port-buffers-fault`` moves one buffer 80 um away and sees the check
fail. The top's views now bound flat timing at every port, ``scan_in[7]`` included.

*Spare groups.* The reach stays measured to a group's nearest cell. The report adds
each row point's distance to the nearest group centre, and the level takes a reduced
group of nine cells where full groups would exceed 2.8% of its cell area (DR32).

.. list-table::
   :header-rows: 1
   :widths: 18 16 22 22 22

   * - Level
     - Groups
     - Share at placement
     - Nearest cell
     - Nearest centre
   * - channel
     - 34 full
     - 1.23% (1.15%)
     - 113.9 um
     - 137.8 um
   * - top
     - 48 reduced
     - 2.59% (2.97%)
     - 118.1 um
     - 138.3 um

Release 1.4's shares are in brackets. With full groups the top's planned share
would have been 3.41%.

*SRAM read pins.* Every capture register is fixed in one of the two rows nearest its
read pin from the spare insertion until design repair is done (run record *Buffers
at SRAM read pins*). ``make sram-read-paths`` lists every read pin and gives each
buffer on one its stage and reason, failing on a buffer without one, and no read
pin has a buffer at either level (17 in the channel and 22 at ``u_bank0`` in
release 1.4).

Closure
-------

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Class
     - Cause
     - Fix and result
   * - clock tree, top
     - two FIRM tree cells on one site after the die got shorter; the clock stage
       stopped at legalization
     - a tree cell steps along its row clear of earlier ones
   * - setup, channel
     - the pre-adders lengthen the first product stage; the worst path runs from
       the sequencer through the operand select into ``u_multiplier1``
     - none needed: 0.213 ns at sign-off (0.224 ns in release 1.4)
   * - hold, flat, fast
     - five ``cancel*_sample`` outputs at -0.018 ns in flat timing; flat timing's
       port reference, the mean of every partition register, stands later than the
       top's own mean at fast, and the output stage's registers are clocked about
       0.2 ns before it
     - the routed repair holds every top output to a minimum output delay of
       -0.1 ns; flat hold at fast 0.047 ns
   * - routing, DRC, antennas
     - none
     - 0 router markers and 0 antenna violations at both levels

Release 1.4 against release 2.0
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Release 1.4
     - Release 2.0
   * - cells as synthesized, channel and top
     - 29,826 and 13,353 (129,789 in all)
     - 27,897 and 12,577 (124,165 in all)
   * - standard-cell area as synthesized (floorplan)
     - 414,618 and 207,489 um²
     - 387,354 and 198,584 um²
   * - final cell area, channel and top
     - 512,851 and 288,559 um²
     - 478,784 and 277,355 um²
   * - partition
     - 1,251,537 um²
     - 1,203,401 um²
   * - die
     - 6,848,725 um²
     - 6,599,680 um²
   * - power on the workload
     - 26.2 mW a channel, 127.3 mW in all
     - 24.8 mW a channel, 121.3 mW in all
   * - setup, slow (channel, top, flat)
     - 0.224, 0.347, 0.217 ns
     - 0.213, 0.694, 0.213 ns
   * - hold (channel, top, flat at fast)
     - 0.066, 0.042, 0.038 ns
     - 0.076, 0.072, 0.047 ns
   * - scan shift setup, flat, slow
     - 6.448 ns
     - 6.481 ns
   * - hold buffers (channel, top)
     - 0.78%, 0.49%
     - 0.94%, 0.83%
   * - clock insertion, skew, tap spread (slow)
     - 2.32 ns, 0.33 ns, 0.85 ps
     - 2.29 ns, 0.48 ns, 2.08 ps
   * - static IR drop over both levels
     - VDD 0.110%, VSS 0.075%
     - VDD 0.079%, VSS 0.067%
   * - views against flat timing
     - +2.0 to -4.3 ps, ``scan_in[7]`` +3.1 ps open
     - channel +1.7 to -1.2 ps at slow, +0.7 to -0.9 ps at fast; top +0.6 to -4.3 ps at slow, +0.3 to -1.0 ps at fast; no pin open

What failed or went unchecked
-----------------------------

* Neither multiplier is proved equal to release 1.4's logic: all three equivalence
  attempts end undecided. The locked testbench, the unit tests at the corner and
  random operands, and sign-off's equivalence of each netlist to the new RTL stand
  for it.
* The recoveries of ``ec_sequencer`` and ``ec_constraint_engine`` rest on
  simulation, the locked testbench and lockstep runs of the old and new units with
  resets mid-traffic, not on a proof.
* The clock skew across the domain rose from 0.33 to 0.48 ns at slow (limit 0.7 ns),
  and the spine's registers stand earlier against the partitions' at fast than in
  release 1.4; the output hold margin covers the ports, and the skew was not
  worked down.
* The partition lost 37.80 um of height, not the plan's 57 um.

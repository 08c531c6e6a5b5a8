Release 3.3
===========

Release 3.3 changes the channel's frame rule and transmit ring so that no
cancelled sample comes from a receive sample that has not arrived, no block is
skipped at the nominal rate, and either stream may lead by a whole block. It
changes the channel's RTL, its unit testbenches, the system model and the
top's overflow test case, one repair margin of the flow and the documents, and
is laid out and signed off again at both levels in both grades. The top's own
RTL, the constraints and the floorplans are those of release 3.2.

Faults
------

Release 3.2 took a block once its transmit block was complete and 32 of its
receive samples were in, took the newest ready block, and kept three 32-word
transmit slots. Four cases failed on it.

* A pause of both streams. On the top with channel 2's streams 22 cycles apart
  and both paused for 8,224 cycles before receive sample 383, the frame of
  cycle 12,930 took block 5 with 63 receive samples in and sent a cancelled
  sample made from a stale ring word. At N = 1 below the nominal rate the first
  block was taken with 32 samples in and cancelled samples 61 to 63 came from
  the cleared ring.
* Jitter at a frame start. With the last sample of every third block two
  cycles early, two blocks were ready at one frame start and none at the next.
  The frame took the newer block, skipped the older (``overflow``) and the next
  frame idled (``underrun``), so blocks 1, 4 and 7 were never cancelled.
* A transmit lead of 64 samples dropped transmit samples (``STATUS`` 0x0002).
* At N = 1 a burst set ``underrun`` on a receive block that the error step
  read in time, because the block was checked as the step started.

Repair
------

* A block is ready only when all 64 samples of both streams are in the rings.
  The error-step check of release 3.2 is gone, and only idle frames set
  ``underrun``.
* Frames take waiting blocks in order. A frame skips to the newest block, and
  sets ``overflow``, when three blocks wait, or two of which the newer has been
  ready for ``BLOCK_CYCLES / 16`` cycles. At the nominal rate within the burst
  limit the newer of two waiting blocks is at most two sample periods old, so
  only input faster than one block a frame skips. A sticky flag holds a decided
  skip until a frame takes it, so that no 8-bit count wraps past it.
* The transmit ring packs its samples at 12 bits, in the order in which the
  transform's first stage reads pairs ``u`` and ``u + 16``, so its 96 words hold
  four slots of 24. The first sample of a high pair keeps its top 4 bits for
  the second sample's write, and the transform keeps the byte of the high pair
  that it reads with the low pair's word (*Dahlgren-EC specification*, SRAMs).
* The first layout's worst path ran from the transform's job register through
  the new read-data select into the operand bank (0.024 ns by the flow's timing
  in the mission grade). The select now comes from a register of the pass
  decode.

Tests
-----

The channel unit testbench (``make unit-test-channel-offsets``, in CI) has 48
runs at N = 1 and 2: the four cases, transmit leads of 64 and 66 and receive
leads of 64, 85, 86 and 87, each with and without groups of three samples in
consecutive cycles, the same leads with two blocks waiting at every frame
start, both sides of the skip age, the fast start and 270 frames past the wrap
of the block counts. On release 3.2's RTL, 22 of its first 36 runs failed,
every new case among them. The first run on the new RTL failed the jitter case
at both N: the age of the newest block read as stale in the cycle in which a
new block arrived, which the model did not, and the age is now held at zero in
that cycle. The transform unit testbench packs its transmit slots in the new
order and checks that no pair is released before its read and none read after
a masked write replaced it; on a copy that released each low pair one unit
early it failed at the first pair. The system model follows the frame rule,
the locked test cases are byte-equal, and the top's overflow case, generated
again with the same parameters, skips blocks 6, 10, 14 and 18 where it skipped
4, 8, 12 and 16.

The change was reviewed after it was built (rows DR58 to DR65 of *Design
review*). The review ran the channel testbench at over-rate input, at the
limits and around the skip age and found no overwrite of a block still to be
read. It found the testbench's model one cycle early at the skip age, a state
with a period gained at one block boundary in which the leads held are a period
lower, and six places where the documents said less or other than the RTL does.

Limits
------

``make unit-sweep-channel-offsets`` runs the channel testbench at leads around
each limit with the frame phase and the leading stream's part of a period
swept, with and without groups of three samples in consecutive cycles, and
counts dropped samples. A lead is held when no point at or below it drops a
sample.

.. list-table:: Stream leads in sample periods, ``make unit-sweep-channel-offsets``, commit ``86cd299``
   :header-rows: 1
   :widths: 28 18 27 27

   * - Lead
     - Bursts
     - N = 2: held, first drop
     - N = 1: held, first drop
   * - transmit ahead
     - none
     - 68.50, 68.97
     - 68.33, 68.98
   * - transmit ahead
     - groups of three
     - 66.50, 66.97
     - 66.33, 66.98
   * - transmit ahead
     - groups of three, a period gained
     - 66.50, 66.97
     - 66.50, 66.98
   * - receive ahead
     - none
     - 88.00, 88.62
     - 97.42, 97.98
   * - receive ahead
     - groups of three
     - 86.00, 86.62
     - 95.42, 95.98
   * - receive ahead
     - groups of three, a period gained
     - 86.00, 86.50
     - 86.98 run, none dropped

The sweep ran 7,032 points in 1,841 s at two at a time. The state with a period
gained is the later stream one period less a cycle early from sample 276 on, after
which frames take the older of two waiting blocks at every start (DR64); its points
run leads of 64 to 66 transmit and 85 and 86 receive samples only. The transmit limit
with bursts rose from 35.5 to 66.5 sample periods against release 3.2, and the receive
limit fell by one, to 86. *Dahlgren-EC interface*, Samples, states 65 and 85 sample
periods, at least one below every lead held. A run of the sweep before the skip age
was mended held transmit leads of 67.5 with bursts, because frames then skipped where
they now take the older block.

Layout
------

The new RTL adds 24 registers (the transmit carry, the two kept bytes, the
select register, the block age and the skip flag, less the slot counters) and
3,175 um² of synthesized cells in the mission grade (394,478 um², 247 of the 248
core rows that the frozen outline holds) and 2,993 um² in the speed grade
(403,555 um², 250 of 251).

On the first mission layout, sign-off's slack check failed hold at one
endpoint::

   fail hold/func/fast_1p32V_m40C: -0.006518 ns (at least 0), spare_17_flop/Q to u_spectrum.read_data[0]$_DFF_P_/SCD; 1 of 6712 endpoints miss

The ECO stage had read 0.031 ns there, against a margin of 0.028 ns for the
group of the SRAM capture rows. ``make estimator-errors`` on that layout
(``runs/estimator-release-3-3``) read the flow's extraction up to 0.045 ns
optimistic at fast over the group's 20 worst endpoints, all of them scan inputs
of capture registers behind the capture gates. By the table's rule that gives a
margin of 0.059 ns, which the channel's ECO stage now uses for that group; the
other margins stay at release 3.0's measurement. The same measurement gives
other groups margins of up to 0.087 ns, where release 3.0's gave 0.025 to 0.047
ns, but no endpoint of those groups came within 0.05 ns of zero at sign-off, and
the measurement's own reproduction of sign-off's timing missed its bar of
0.01 ns at one check, as on release 3.1.

Sign-off
--------

.. list-table:: Sign-off of release 3.3 against release 3.2, recording runs
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Figure
     - Mission 3.2
     - Mission 3.3
     - Speed 3.2
     - Speed 3.3
   * - setup, channel / top
     - 0.184 / 0.393 ns
     - 0.198 / 0.426 ns
     - 0.084 / 0.327 ns
     - 0.012 / 0.244 ns
   * - hold, channel / top
     - 0.027 / 0.024 ns
     - 0.024 / 0.011 ns
     - 0.025 / 0.016 ns
     - 0.021 / 0.051 ns
   * - synthesized cells, channel
     - 28,312
     - 28,553
     - 29,126
     - 29,390
   * - cell area, channel / top
     - 480,633 / 265,407 um²
     - 484,111 / 265,708 um²
     - 490,567 / 267,845 um²
     - 500,780 / 268,660 um²
   * - power, channel / total
     - 22.06 / 105.41 mW
     - 22.00 / 105.17 mW
     - 24.53 / 117.12 mW
     - 25.12 / 119.51 mW
   * - skew, slow (own clock targets)
     - 0.424 ns
     - 0.319 ns
     - 0.236 ns
     - 0.165 ns (at most 0.25)

The mission top's hold of 0.011 ns is ``scan_in[4]`` into ``spare_44_flop``'s
scan input, the path whose hold cell the ECO stage now takes out; the flow read
0.029 ns there against the port group's margin of 0.029 ns, and sign-off times
port paths against another reference register (README, open items). The speed
channel's setup of 0.012 ns is the ``tx_sample`` port path into its capture
register, 2.27 ns inside the partition at 6.667 ns; it read 0.084 ns in release
3.2's layout. The speed channel spends 10,213 um² and 0.59 mW more than in
release 3.2, of which 2,993 um² is synthesis and the rest repair (5,310 repaired
cells against 4,735).

The release runs, ``make signoff SIGNOFF_FLAGS=--release`` and ``make GRADE=150
signoff SIGNOFF_FLAGS=--release`` on clean checkouts of commit ``e2211cd``, gave::

   SIGNOFF PASS ec_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dahlgren_ec: 31 passed; not applicable: frozen, rebuilt, faults
   own checks: all passed
   SIGNOFF PASS ec_channel-150: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dahlgren_ec-150: 31 passed; not applicable: frozen, rebuilt, faults
   own checks: all passed

and DEF files of both levels and grades byte-equal to the recording runs'.

The synthesis and router lines behind this record are in
``tools/log-excerpts/release-3-3.txt``.

Failed or not checked
---------------------

* The first recording run of the mission grade, from commit ``78afa0e``, passed
  sign-off at both levels but failed ``own-repair-paths`` at the top and the setup
  fault of ``own-repair-paths-fault`` at the channel. The ECO stage had found
  ``hold28049``, between the ``scan_in[4]`` port buffer and ``spare_44_flop``'s scan
  input, needed by no endpoint under its margin, but ``remove_buffers`` kept it::

     [WARNING RSZ-0097] Instance hold28049 cannot be removed because it is not a buffer, functions as a feedthrough port buffer, or is constrained
     repair paths: refused hold28049 (eco hold added): chain hold28049 to hold28049 reaches no endpoint under its margin in eco.2.hold.before, worst spare_44_flop/SCD at 0.0240 ns without it

  The take-back now bypasses such a cell by hand. The setup fault had upsized
  ``_25660_``, whose input net was late in the route stage's snapshot, so the check
  passed it by its loads-a-late-net rule; the fault now skips such cells. The
  mission grade was recorded again from commit ``86cd299``. Neither change moves a
  cell of the speed grade, whose DEF files are byte-equal to its first recording
  run, and whose own checks passed again at ``86cd299``. With the hold cell gone,
  the mission top's hold is 0.011 ns at sign-off (0.026 ns before).
* The mission channel's ``u_coef_even`` clock pin arrives 0.104 ns after its SRAM
  clock target at slow, against the 0.05 ns of release 3.1's target; the ECO stage's
  resizing of ``sram_feed_0`` could not reach it.
* The mission channel draws 22.00 mW and both levels 105.17 mW, over release 3.1's
  own targets of 21.96 and 104.97 mW. The speed grade draws 119.51 mW, over release
  3.1's 116.94 mW, within the requirements' 121.5 mW.
* ``make estimator-errors`` ran on the first mission layout at the channel alone, and
  only the SRAM capture rows' margin was derived again. On the mission grade's release
  layouts it confirms that no endpoint inside its ECO margin goes under zero at
  sign-off (four in the channel, worst 0.036 ns, none at the top), but fails its own
  reproduction of sign-off's timing (channel sample within 0.036 ns against 0.01 ns,
  four top checks on port paths). It was not run on the speed grade's release. The
  gate groups were not measured again.
* The sweep runs the frame phase in steps of 3 to 8 cycles and the leading stream's
  part of a period at three values, so a lead between the points is not run. The
  stated limits keep a period below the leads held for that reason.
* The locked testbench misses four mutants that the unit tests kill (README, open
  items).

CI (``.ci/run`` on a clean clone with an empty ``HOME``) passed in 23 min 3 s on commit
``86cd299``, which has the release's code, while the recording and release runs ran
beside it, and in 19 min 27 s on commit ``c735104``, which adds the transform bench's
release timing check. The channel's 50 offset runs took 51 to 59 s of it, builds
included.

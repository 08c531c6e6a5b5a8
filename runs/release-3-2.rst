Release 3.2
===========

Release 3.2 changes the channel's sample rings so that the transmit and
receive streams may reach the channel with an offset, as a converter's latency
gives them, without losing a sample. It changes the channel's RTL, the
partition's floorplan margins and the documents, and is laid out and signed off
again at both levels in both grades. The top's RTL, constraints and floorplan
are those of release 3.1.

Fault
-----

Sample ``k`` of the transmit stream is paired with sample ``k`` of the receive
stream. Each ring had three 32-word slots behind a 4-entry FIFO, and a frame
took the newest block complete in both streams at its start. In the built
design (N = 2), with ``tx0_valid`` in cycles 1,455 + 32 k and ``rx0_valid`` in
cycles 1,711 + 32 k, transmit 8 samples ahead, receive block 1 completes 13
cycles after the frame start of cycle 5,762. That frame processes block 0 and
keeps transmit blocks -1 and 0, while transmit samples 128 to 134 of block 2
have already arrived. Samples 132, 133 and 134 find the FIFO full and are
dropped, ``STATUS`` reads 0x0002, and the transmit stream stays three samples
off its receive samples until reset. With the receive stream 32 samples ahead,
receive samples 196 to 203 are dropped while the error step still reads the
slot that they need. After reset the transmit ring kept block -1 until the
first frame, so with two complete blocks before that frame, transmit samples
132 to 135 were dropped. Drops started at a transmit lead of 6 samples (5 at
N = 1) and a receive lead of about 28 (35 at N = 1).

Repair
------

* The receive ring packs samples at 12 bits, eight in three words, so its 96
  words hold four slots of 24 words. A sample that crosses a word boundary
  writes its high bits with the next sample's write, and the error step reads
  24 words for its 32 pairs, keeping the upper half of the previous word.
* A frame takes a block once its transmit block is complete and 32 of its
  receive samples are in. The error step reads the receive block about 1,360
  cycles later.
* Every block is released as soon as no frame still to come can read it,
  which frees block -1 once two blocks are ready.
* The transmit ring, the FIFOs, the frame table and the top are unchanged.

The repair was reviewed before layout (rows DR49 to DR57 of *Design review*).
The review found the transmit limit one sample too high and the receive limit
one too high at N = 2, which the sweep below confirmed, and three behaviours
that the documents now state: bursts across a frame's choice skip a block,
indices count from reset, and at N = 1 a burst can set ``underrun`` without
cause.

Limits
------

``make unit-sweep-channel-offsets`` (``tests/unit/channel/sweep_offsets.sh``)
runs the channel testbench at leads around each limit, with the leading
stream's extra part of a period and the frame phase swept, with and without
groups of three samples in consecutive cycles, and counts dropped samples.

.. list-table:: Stream leads in sample periods, ``make unit-sweep-channel-offsets``, commit ``52846df``
   :header-rows: 1
   :widths: 28 18 27 27

   * - Lead
     - Bursts
     - N = 2: held, first drop
     - N = 1: held, first drop
   * - transmit ahead
     - none
     - 36.50, 36.97
     - 36.33, 36.98
   * - transmit ahead
     - groups of three
     - 35.50, 35.97
     - 35.33, 35.98
   * - receive ahead
     - none
     - 88.00, 88.62
     - 97.42, 97.98
   * - receive ahead
     - groups of three
     - 87.00, 87.62
     - 96.42, 96.98

The sweep ran 5,100 points, leads of 33 to 37 transmit and 85 to 89 and 94 to
98 receive samples, each with 0, 16 or 20, or a period less one cycle more, at
frame phases in steps of 2 to 4 cycles over the worst sample period. A lead is
held when no point at or below it drops a sample::

   sweep: n2, receive ahead, no bursts: no drop up to 88.00 sample periods, first drop at 88.62
   sweep: n2, transmit ahead, groups of three: no drop up to 35.50 sample periods, first drop at 35.97
   == sweep done after 869 s

*Dahlgren-EC interface*, Samples, states 34 and 86 sample periods with at most
``n + 2`` samples in any ``n`` sample periods, a period below the leads held
with bursts, because the sweep's steps leave parts of a period untested. A
transmit lead of a whole block would need a fourth transmit slot of 32 words,
and the workspace has none: 96 words
for each ring and 64 for the transform area fill its 256. The channel unit
test (``make unit-test-channel-offsets``, in CI) runs the three reported cases,
both limits with and without groups, a receive lead of 64, and 270 frames past
the wrap of the block counts with each stream ahead, at N = 1 and 2. On the
RTL of release 3.1 it fails cases 1 and 3 at both N, case 2 at N = 2, the
receive lead of 64 and the transmit lead at its worst phase. Case 2 passes
there at N = 1, where drops start at 35 samples.

Layout
------

The first synthesis of the new RTL gave 392,003 um² in the mission grade
against 388,982 um² for the 244 rows of the released outline, with a path of
-1.13 ns from the receive block count through the block choice into the
release registers. Registering the choice took that path out, but runs of
nearly equal netlists then scattered by about 2,000 um² (393,992, 395,183 and
392,301 um²), and a speed-grade run reached 402,983 um², one row over its
outline goal. The floorplan now keeps each grade's frozen outline and lets the
rows that the core does not need stand as margin on the north and south sides,
which carry no pins (*Dahlgren-EC specification*, Partition).

The channels' worst setup paths then ran from the processed-block register
through the MAC's operand selects into the multipliers: 0.037 ns in the mission
channel and -0.067 ns in the speed channel by the flow's timing. The register
had taken new loads (the receive slot, the late-block check). A two-cycle
exception from the select into the multipliers was tried and taken back: the
flow drops an exception whose cells it replaces, and the hold repair then
padded 4.6 ns into a multiplier input under a one-cycle hold requirement
(``hold19005`` to ``hold19011`` on ``u_multiplier0.re_re_low[0]``), which cost
setup. The release has the receive slot and the late-block check taken from the
receive release register, and four copies of the block parity for the MAC's
four groups of 16 operand selects.

.. list-table:: Channel layouts of the last RTL, flow's timing, mode func
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Mission grade
     - Speed grade
   * - synthesized cells
     - 28,312 (391,199 um²)
     - 29,126 (400,457 um²)
   * - core rows (outline rows)
     - 245 (250)
     - 249 (253)
   * - setup, slow
     - 0.085 ns
     - 0.117 ns
   * - hold, fast
     - -0.004 ns (``chain_out_data[20]``)
     - 0.020 ns
   * - sign-off ``--only slack``
     - setup 0.184 ns, hold 0.027 ns
     - setup 0.084 ns, hold 0.025 ns

The mission channel's -0.004 ns at the flow's final stage is an output port's
hold against the port reference register that the flow's last session picks,
which is not the one that the ECO stage (0.034 ns) or sign-off (0.027 ns)
picks (README, open items).

Repair causes
-------------

The recording run of the speed grade, from commit ``11052bc``, passed sign-off
in both configurations, but the repaired-cell check refused 577 of the
channel's 4,735 repaired cells::

   repair paths:    96 refused, place design added, recorded with a cause: not on its cause, on a constant net over no limit
   repair paths:   480 refused, place design added, recorded with a cause: not on its cause
   repair paths:     1 refused, place design added, recorded without a cause: no cause recorded

Placement's design repair had buffered ``scan_en``'s port net for slew with
several of its buffers straight on the port net, so the tree stage put
``port_buffer_scan_en`` between the port and all of them. The check traced each
buffer back to the port buffer's net and stopped there. It now traces through
a ``port_buffer_`` cell to its port net. The one cell without a cause,
``load_slew16107``, split ``_25897_``, a 732 um net from an ``o21ai_1`` to
``u_link_port.link_up_data[31]`` whose slew was 1.52 ns against 2.51, which the
repair buffered for its length while the causes listed nets over 800 um. Nets
over 700 um are now listed. Neither change moves a cell: the DEF files of both
levels and grades are byte-equal to the recording runs, and the check passes
at both levels in both grades with its setup, hold and constant faults still
refused.

Sign-off
--------

.. list-table:: Sign-off of release 3.2 against release 3.1, recording runs
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Figure
     - Mission 3.1
     - Mission 3.2
     - Speed 3.1
     - Speed 3.2
   * - setup, channel / top
     - 0.184 / 0.346 ns
     - 0.184 / 0.393 ns
     - 0.024 / 0.251 ns
     - 0.084 / 0.327 ns
   * - hold, channel / top
     - 0.022 / 0.053 ns
     - 0.027 / 0.024 ns
     - 0.020 / 0.032 ns
     - 0.025 / 0.016 ns
   * - synthesized cells, channel
     - 28,013
     - 28,312
     - 28,736
     - 29,126
   * - cell area, channel / top
     - 474,640 / 265,256 um²
     - 480,633 / 265,407 um²
     - 490,641 / 267,461 um²
     - 490,567 / 267,845 um²
   * - power, channel / total
     - 21.72 / 103.96 mW
     - 22.06 / 105.41 mW
     - 24.44 / 116.77 mW
     - 24.53 / 117.12 mW
   * - skew, slow (own clock targets)
     - 0.274 ns
     - 0.424 ns
     - 0.195 ns
     - 0.236 ns (at most 0.25)

Power rises by 0.35 mW a channel in the mission grade: 0.12 mW in ``u_sequencer``
(0.272 to 0.396 mW), whose registered block choice and release registers are
clocked in most cycles, 0.10 mW in the channel's clock tree (2.091 to 2.191 mW), and
the rest spread over the units (*Power by unit, release 3.2* against *Power by unit,
release 3.1*).

The synthesis and router lines behind this record are in
``tools/log-excerpts/release-3-2.txt``.

Failed or not checked
---------------------

* The transmit stream's lead stays short of a whole block, which the repair was
  asked to reach; the reason is in *Repair* and in the README's open items.
* The sweep runs the frame phase in steps of 2 to 4 cycles and the leading stream's
  part of a period at three values, so a lead between the points is not run. The
  stated limits keep a period below the leads held for that reason.
* The recording run of the speed grade failed the repaired-cell check (*Repair
  causes*); the release runs carry the fixed check.
* ``make estimator-errors`` was not run on release 3.2, and the gate groups were not
  measured again.
* The locked testbench misses three mutants that the unit tests kill (README, open
  items).

CI (``.ci/run`` on a clean clone with an empty ``HOME``) passed in 23 min 44 s on
commit ``182b540``, which has the release's code and the fixed error unit test, while
the hand-off and digest targets of both grades ran beside it. The channel's offset
runs took 52 s of it, builds included.

===========================
Dahlgren-EC design review
===========================

Each row is a fault that was shown by working a concrete case through the
architecture before design work started, with its fix and the check that
covers it. Rows SR1 to SR4 come from a second review of the number formats and
the sample path, and rows SR5 to SR7 from a review of the signed-off layout and
its tests. Sections named in the table are those of Dahlgren-EC
specification.

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 27 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR1
     - The transmit window held only blocks m-1 and m, and the receive area
       two blocks. The top fixes the frame starts, so block m+1 arrives while
       frame m runs. At a sample phase of 1,000 cycles, 31 new transmit
       samples overwrite block m-1 before the transform reads it, and receive
       block m+2 overwrites block m before the error is formed. Three of the
       four channels fail at any converter phase.
     - serious
     - Transmit and receive rings of three blocks (96 words each). Y, the
       error block and E use the 64-word transform area. See Sample rings.
     - Bench runs phase_sweep (four sample phases) and frame_edge (block
       ends swept across the frame start)
   * - DR2
     - Bin 0 holds DC and Nyquist as its real and imaginary parts, but the MAC
       and the update used the complex product there. With Xdc = 0,
       Xny = 1,000, Wdc = 2^20 and Wny = 0 the Nyquist estimate was
       2^20 x 1,000 instead of 0, and the Nyquist error sign steered Wdc.
     - serious
     - At bin 0 the MAC multiplies real by real and imaginary by imaginary,
       and the update steps each part by its own error sign.
     - Model test of DC and Nyquist. Bench run workload, with an echo whose
       DC and Nyquist gains differ.
   * - DR3
     - The superframe started at reset, so slot 0 fetched from channel 0 at
       cycle 0, during its reset and SRAM clear. The fetch was either refused,
       which stalls the engine, or made a second access to a single-port SRAM
       and wrote random coefficients back into filter block 0.
     - serious
     - The superframe starts 512 cycles after reset, when every channel has
       cleared its SRAMs, and a channel ignores frame_start until its clear
       is done.
     - Bench runs reset_minimum and reset_mid_traffic. Link window assertion
       in ec_link_port.
   * - DR4
     - scan_en, test_mode and the partition's rst_n went straight into flops,
       which are all scan flops. In shift the registered scan_en loads its
       neighbour's bit and drops the partition into capture, and the bypassed
       reset follows a shifting top flop.
     - serious
     - scan_en and test_mode reach flops, clock gates and reset selects
       through buffers only. In test both levels select the rst_n port, and
       the top drives each partition's rst_n after its own select.
     - Scan shift simulation through every chain. Constant checks of mode
       shift.
   * - DR5
     - Halving at every stage of every transform divided a constrained block
       by 128 on each pass through the engine (an impulse of 2^20 came back as
       2^13). In the channel a bin 8 tone of amplitude 1,024 needed
       Y = 64 x 1,024, twice the 16-bit range.
     - serious
     - The channel's forward transforms halve and its inverse is unscaled.
       The engine's inverse halves and its forward transform is unscaled.
       Both round trips have unit gain, and every stage saturates.
     - Model test of a constrained block. Bench run workload at full scale.
   * - DR6
     - Two 596.48 um coefficient SRAMs side by side with 20 um halos need
       1,253 um, but the partition was 1,230 um wide.
     - serious
     - First estimate 1,270 x 810 um for a partition and 3,230 x 1,700 um for
       the die. The core is derived from the synthesized area at 56%. See
       Floorplan.
     - Floorplan check in CI
   * - DR7
     - Each transform phase held only the bare transform (478 cycles in 480).
       The inverse phase also had to read the receive block and write the
       errors, and the transmit phase could store X only on odd cycles, so the
       MAC would have read X(m) before it was stored.
     - serious
     - A 608-cycle transmit phase with the MAC after it and a separate
       64-cycle error phase, as in Frame schedule. The fetch starts at offset
       896 (1,152 at N = 1), and the round trip takes at most 1,008 cycles.
     - FIGURE block_cycles of run workload. The sequencer's assertion that
       every frame ends before the next frame start, and the link window
       assertions in ec_link_port.
   * - DR8
     - With 4.4 ns budgets on both sides, a chain hop from one partition into
       the next had 7.35 - 0.22 - 2 x 2.73 = 1.67 ns for 850 um of wire, OCV
       and a hold delay cell, which does not close.
     - serious
     - Every hop passes through a top register. Each crossing then goes from a
       partition to the spine, with about 4.0 ns for the wire.
     - Flat timing across the hierarchy
   * - DR9
     - The engine's parity bank map puts bins k and 64-k in one bank for 10 of
       the 31 pairs, so the split and merge steps stall.
     - minor
     - Those steps are budgeted at 42 cycles and the job at about 700, well
       inside the 1,008-cycle round trip.
     - Assertion on the engine's job length
   * - DR10
     - The first frame after reset never has a complete block, and every reset
       set the sticky underrun flag.
     - minor
     - underrun is armed only after the first complete block since reset.
     - Bench run underrun_overflow
   * - DR11
     - A transmit input with 2.9 ns of input delay could change 0.2 ns before
       the clock of its capturing partition flop under late OCV, and fail hold
       by about 0.15 ns.
     - minor
     - The partition budget gives tx_* and rx_* a -min of -0.4 ns, and the
       partition holds them itself.
     - Hold at the fast and slow corners, in the partition run and in flat
       timing
   * - DR12
     - The south-edge output registers seemed to miss setup by 0.1 to 0.3 ns
       when the output delay was counted from the clock port.
     - not a fault
     - Port budgets count from the level's mean clock arrival, so a port
       register near the mean has about 2.9 ns for its wire. Port registers
       of both levels stay within 300 ps of that mean.
     - Sign-off timing check on port registers
   * - SR1
     - The error spectrum E = DFT([0, e]) / 128 is so small that its signs are
       lost while the residual echo is still large. For a white residual of
       5 LSB rms each part of E is 0.22 LSB rms, most parts round to 0, and a
       zero read as +1 moves the coefficients even when the error is zero.
     - serious
     - The error block is shifted left before its transform until its largest
       word uses 14 magnitude bits. The signs are ternary, and a zero part
       makes no update.
     - Model test of error signs at 1 LSB and of zero error
   * - SR2
     - A truncating step shift pushes every coefficient downward, because
       +40 >> 6 is 0 but -40 >> 6 is -1.
     - serious
     - The step is sgn(G) x ((abs(G) << 10) >> step_shift), symmetric about
       zero, with X aligned 10 bits above the coefficient's LSB.
     - Model test of symmetric steps
   * - SR3
     - A frozen channel's coefficients keep changing, because the constraint
       engine still rewrites them. With 16-bit twiddles (32767 for unity) the
       round trip shrinks a block by about 0.01% to 0.03% on every pass.
     - serious
     - A frozen channel takes the engine's words and discards them. Its
       coefficients stay as they are.
     - Model test of frozen coefficients over many slots. Bench run freeze.
   * - SR4
     - The transmit ring drops samples at some legal phases and from then on
       shifts transmit against receive. The first sample of block m+2 arrives
       while the first butterfly stage still reads the slot of block m-1,
       which counted as in use.
     - serious
     - A word of that slot is free as soon as the first stage has read it. A
       sample whose word is not free waits in its FIFO and is dropped only
       when the FIFO is full.
     - Bench run frame_edge (block ends from 6 cycles before to 17 cycles
       after the frame start, no overflow allowed), the model test of the
       release rule, and the FIFO-wait rule in ec_sample_in.
   * - SR5
     - No test showed that the canceller cancels. A format or rounding fault
       that stalls adaptation passed every test, because the RTL and the
       model agree bit for bit.
     - serious
     - The specification states the ERLE against block count for a
       step-shift schedule, as minimums at least 1 dB below the bit-exact
       model's values, and bounds the bit-exact steady state to 2 dB below
       a floating-point model of the same algorithm. See Cancellation.
     - Model tests test_frame_driver_matches_the_system_model,
       test_bit_exact_erle_meets_the_specification,
       test_float_model_follows_the_convergence,
       test_bit_exact_steady_state_is_near_floating_point,
       test_a_stalled_update_is_detected,
       test_a_step_four_times_too_small_is_detected and
       test_a_coarse_echo_estimate_is_detected
   * - SR6
     - The channel's abstract has no antenna values, so the top's checks see no
       gate behind a partition input, and the kit's deck counts a diode that
       only a higher metal joins. A ``link_dn_data`` net of 500 um on Metal2
       to Metal4 into ``u_channelN`` could break the ratio with the router,
       ``check_antennas`` and sign-off all passing.
     - serious
     - A diode inside the channel beside every input pin but ``clk``, joined
       on the pin's layer or below, and a stricter copy of the antenna deck on
       the merged top.
     - make own-antenna on the merged top (0 markers), make antenna-probe
       (a diode joined on Metal3 is caught), run record *Antennas across the
       partition boundary*
   * - SR7
     - The top's DRC ran without the kit's extra rules, so a marker of those
       rules in the spine, the H-tree or the joins to the partitions would not
       be seen.
     - minor
     - The whole deck runs in the top's sign-off (about 12 minutes, the
       partitions read as black boxes after their own sign-off).
     - Run records *Top DRC with the kit's extra rules* and *Clean-checkout
       sign-off*


Release 1.1 floorplan
=====================

The floorplan of release 1.1 narrows the spine to one bank's width (see Spine
and die in the specification). It was reviewed twice in the same way. Rows DR13
to DR15 come from the review of the plan, and rows FR1 to FR6 from a review of
the specification's floorplan, clock tree and power sections as built, made with
only those sections, the requirements and the kit's views.

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 27 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR13
     - The engine and link registers were to fill only the link band at the
       waist, y = 625 to 1,451 um and 636 um wide (0.526 mm²). The spine's
       287,572 um² of cells would fill it to about 49% before the capture
       rows and hold buffers, and to over 70% on a worse reading.
     - serious
     - The north pair stands against the core's north edge and the south pair
       above a 150 um band, so the engine band runs from y = 501.66 to
       1,745.26 um (0.792 mm²). The band is sized from the placed cell area.
     - Band report at placement (``place.spine_bands.rpt``): 30.9% in the
       engine band. Run record *Spine at the bank's width*.
   * - DR14
     - Each outer bank faces the back of its inner bank, so its 111 nets pass
       the inner bank with the north partitions' nets and the scan segments,
       160 to 200 nets against 248 Metal2 and Metal4 tracks beside the bank
       and the TopMetal1 tracks over it.
     - minor
     - TopMetal1 over the banks is left free of signal blockages for the
       outer bank's bus.
     - Crossing report at global route (``route.bank_crossings.rpt``) and the
       global route's overflow. Run record *Spine at the bank's width*.
   * - DR15
     - The outer bank's captured read data runs 1.0 to 1.3 mm to the engine,
       0.2 to 0.45 ns more in the engine's first stage, which the frozen RTL
       cannot pipeline further.
     - minor
     - Judged at the first placement. The capture registers stand in the rows
       beside the bank's pins.
     - Paths from the capture registers at placement (4.8 ns of slack) and
       ``make worst-paths`` after sign-off
   * - FR1
     - The die-port budgets were read as counted from the ``clk`` port. With
       3.1 ns of insertion the response stream's output register would leave
       -0.37 ns, and the sample inputs would fail hold by 2.6 ns.
     - not a fault
     - Port budgets count from the level's mean clock arrival, as in DR12.
       The constraints set every port delay against that reference, and
       sign-off times the ports so.
     - Sign-off timing and port checks of the top, and flat timing at both
       corners
   * - FR2
     - The specification did not state the spine's power grid. Metal1 rails
       and TopMetal2 straps both run east to west and never cross, so rows
       would have no supply path, and the TopMetal1 tracks over a bank could
       not be derived.
     - minor
     - The Power section now gives the spine's TopMetal1 straps and the banks'
       Metal5 straps. The TopMetal1 tracks over a bank are counted on the
       2.28 um grid, less the straps.
     - The power grid stage's checks, sign-off's grid and IR checks, and the
       crossing report
   * - FR3
     - The kit's own view of the 256x48 macro gives the read-data pins
       0.064 pF. Only the flow platform's copy has 6.4e-14 pF. Read from that
       copy, every read-data pin would break its limit.
     - minor
     - The specification names the platform's copy as the source of the
       slip. The top's run-time copy gives 0.064 pF, the figure of the kit's
       own view.
     - Sign-off's electrical check of the top
   * - FR4
     - The partition origins (x = 45.20 and 1,975.28, y = 45.20 and
       1,048.00) put the partitions' pins 0.08 to 0.26 um off the top's
       Metal2 to Metal4 tracks.
     - not a fault
     - The router reaches pins off its tracks. Release 1.0 used the same
       origins and routed clean, and no failing case was shown.
     - Detailed routing violations of the top and sign-off's DRC
   * - FR5
     - The text gave the banks of a pair as 58.9 um apart, but the origins put
       them 62.66 um apart.
     - minor
     - The text now gives at least two halos and five rows, 62.66 um on the
       row grid.
     - The floorplan check of the top
   * - FR6
     - Read literally, a bank root at the H centre clocks the banks at about
       1.3 ns, 1.5 ns ahead of the engine's registers, which breaks the
       0.7 ns skew limit.
     - minor
     - The root is fed from the spine's delay chain and delayed to 0.3 ns
       ahead of the spine's mean arrival. The text now says so.
     - Clock stage report (banks 0.33 ns ahead) and sign-off's skew check


Release 1.2 spare cells and views
=================================

Release 1.2 adds spare cells at both levels, reads the SRAM views from the kit
and writes the timing views at each corner's RC (see Spare cells in the
specification). The plan was reviewed with only the requirements and the plan,
working the spare cells through scan shift, reset, the clock tree, a later
metal-only change and their area at each level.

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 27 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR16
     - Every IHP flop has an active-low reset pin. With every spare input tied
       low, each spare flop is held in reset with Q at 0, so every chain that
       runs through one shifts zeros from its first spare on. Tied high, the
       flop is never reset, and a control register made from it by a
       metal-only change is unknown after reset.
     - serious
     - Each spare flop's reset pin joins the level's reset select output, the
       net that equals ``test_mode ? rst_n : reset register`` and lies nearest
       the register. In shift it follows ``rst_n``, which stays high. The
       other flops reset through their data inputs and keep the pin tied
       high. The top's spares hang on the select's first output, off the
       copies that drive the partitions' ``rst_n``.
     - Scan shift simulation through every chain and the four-state run on
       both final netlists (``make own-checks``). The top's ``rst_n`` paths in
       ``make worst-paths``. Sign-off's recovery and removal checks.
   * - DR17
     - A spare flop clocked from its nearest leaf breaks a leaf's fanout of 8
       if joined after the tree, sits on a gated branch (clocked only in part
       of the frame) if joined before it, or on an SRAM branch 0.3 ns early.
     - serious
     - Each spare flop's clock pin joins the level's ungated clock root
       before the tree is built, so the tree clusters and balances it as an
       ordinary sink.
     - The clock targets check (insertion, tap spread, skew), sign-off's
       clocks and fanout checks, and the clock column of the spare report,
       which traces each flop back through buffers alone to ``clk``.
   * - DR18
     - At the top, 2% of about 280,000 um² allows 35 groups, but a staggered
       grid at 120 um over the engine band, the south band and the sample-port
       sides needs about 52. The rows between the banks of a pair hold only
       the outer capture region, which admits no other cell, so those rows
       would be 159 to 170 um from any group.
     - minor
     - The 120 um rule sets the number of groups, within 1% to 3% of each
       level's cell area. One group is a member of each outer bank's capture
       region.
     - The spare report's reach and area, and the spare rules of the
       floorplan check in CI.


Release 1.3 overrange flag
==========================

Release 1.3 adds the ``overrange`` flag to every channel as a metal-only change
on the routed channel of release 1.2 (see Overrange flag in the
specification). Rows DR19 to DR23 come from the review of the change's plan.
Row DR24 is a case that was checked and needs no fix.

.. list-table:: Review of the release 1.3 change
   :header-rows: 1
   :widths: 6 36 9 27 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR19
     - The own proofs, the spare report, the hold-buffer figure and the
       floorplan check took every cell named ``spare_*`` as unused, and the
       proof netlists dropped them. The own proof of the changed channel
       would either fail on a missing register or, run against the unpatched
       RTL, pass without seeing the change. The hold-buffer figure would leave
       the flag's cells out.
     - serious
     - The change writes the list of the spares that it used
       (``used_spares.txt``), and every script that treats spares as unused
       reads it. The own proofs keep the used spares. See Spare cells in
       Dahlgren-EC integration.
     - Sign-off's equiv and rtl checks of ec_channel-overrange. make
       own-equiv-channel-overrange, and make
       own-equiv-channel-overrange-fault, whose proof must fail on a copy
       with the flag's set input moved to bit 13 of the magnitude OR.
   * - DR20
     - Sign-off's frozen table and the goals that nothing moved compare the
       change with a rebuild of release 1.2. If a tool update or another
       thread count moved one cell in the rebuild, every comparison would
       still pass, and the new metal would be fitted to base layers other
       than the released ones.
     - serious
     - Release 1.2's placement (instance, master, location and orientation)
       and the base layers of its GDS are recorded once as a digest
       (``eco/overrange/release-1-2.digest``, written by
       ``eco/overrange/release_digest.py``). The change stops when the
       rebuilt start gives another digest.
     - make overrange-digest-check, the first step of the change, and make
       overrange-digest-fault, which moves one cell by one site and must
       fail.
   * - DR21
     - The plan gave the threshold as a magnitude of 16,384 or more. That is
       wrong for e = -16,384, whose magnitude word is 16,383 with bit 14
       clear, so the flag stays 0.
     - serious
     - The rule is stated exactly, e >= 16,384 or e <= -16,385, with both
       boundaries in Dahlgren-EC interface, section Registers.
     - make overrange-unit-test (the error unit against the model at
       e = 16,383, 16,384, -16,384 and -16,385) and the echo turn of bench
       run underrun_overflow
   * - DR22
     - The four-state reset run checked control outputs only, so a flag left
       unknown after reset would pass.
     - minor
     - The run reads ``STATUS`` of every channel after reset.
     - own-xstate on the changed netlists (make own-checks-overrange)
   * - DR23
     - An incremental route may use TopMetal1 and move neighbouring wires,
       clock wires among them, so that more masks change than the flag
       needs.
     - minor
     - The changed nets are routed on Metal2 to Metal5 with every other net
       held as fixed shapes. The run record lists every net whose wires
       changed and each mask touched.
     - Sign-off's frozen check of ec_channel-overrange (base layers,
       placement, clock tree, pins, outline, TopMetal1 and TopVia1). The
       wire comparison of the change (``eco/overrange/wire_diff.py``,
       ``reports/wires.rpt``), which must find no changed net outside the
       change's own list. Run record *Release 1.3*.
   * - DR24
     - Bit 14 of the magnitude OR could be out of reach if the error word were
       limited like the cancelled sample, and a clear that meets a set could
       need a second flop to keep the set.
     - not a fault
     - The error word is saturated to 16 bits and only the cancelled sample
       to 14, so e reaches -32,768 and 32,767. A ``STATUS`` clear acts at
       once on the flag's next value, and a set in the same cycle wins, so
       one flop holds the flag.
     - Model tests test_overrange_needs_bit_14_of_the_magnitude and
       test_overrange_set_wins_over_a_clear_in_its_cycle. The echo turn of
       bench run underrun_overflow.


Release 1.4 timing views
========================

Release 1.4 writes new Liberty views of both levels so that they bound flat
timing (see Timing views in the specification), with no change to any layout,
RTL, constraint or testbench. Rows DR25 to DR28 come from the review of that
plan.

.. list-table:: Review of the release 1.4 views
   :header-rows: 1
   :widths: 6 36 9 27 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR25
     - The plan named the ``clk`` slew and the derates. At slow the derate
       alone is 58 to 95 ps of an inside clock of 1.2 to 1.6 ns, yet the worst
       slow hold optimism on record was 31 ps, so a third term of at least
       27 ps had to work the other way: the data pin's slew. With the derates
       added and nothing else, slow hold would end 27 to 64 ps pessimistic.
     - serious
     - The terms were measured first. The writer's check arcs are tables in
       the ``clk`` slew and the data pin's slew and already held the derates,
       so neither slew nor derate was missing. All but 1 ps of the
       difference, up to 50 ps at fast, came from the layout flow's
       extraction, on which release 1.3's views were written. The views are
       now written on sign-off's extraction, and each copy is looked up at its
       own slews.
     - The term table of run record *Release 1.4* (``make view-terms``) on
       ``u_channel0/chain_in_valid`` and one pin of every port group at slow
       and fast. make own-views.
   * - DR26
     - The slowest tap slew is pessimistic for input hold and output setup but
       optimistic for input setup and output hold, and one clock-to-output
       arc serves both checks, so a copy with a faster tap can show more hold
       slack on the views than flat.
     - minor
     - The clock-to-output and check arcs are tables in the ``clk`` slew, so
       each copy is timed at its own tap slew. The copies' taps differ by
       0.6 ps of arc at slow and 0.4 ps at fast.
     - make own-views at the output pins of all four copies, and the term
       table's spread over the copies.
   * - DR27
     - In mode ``shift`` the top's sign-off reads the ``func`` views, which
       have no arcs for the reset bypass of test, so ``rst_n`` through the
       test-mode select inside a partition is not timed at the top on views.
       With no shift views in release 1.3 the shift half of a comparison could
       not be shown to fail, and a check that skips a pin without an arc
       passes silently.
     - serious
     - Both levels get views of mode ``shift`` at each corner. A pin with a
       flat path and no arc fails the check unless it is listed with its
       reason (``checks/view_exceptions.txt``). The documents say that the
       top's sign-off leaves the reset bypass out in mode ``shift``, and flat
       timing in mode ``shift`` covers it.
     - make own-views in mode ``shift``; make own-views-fault, whose shift
       views written without derates must fail at both levels; flat timing
       in mode ``shift``.
   * - DR28
     - The comparison covered partition pins only, so the top's views, on
       which a chip is integrated, were never compared with flat timing.
     - serious
     - The top's views are written from the flat design by the same rules,
       with the ``clk`` slew that they assume in Dahlgren-EC integration. The
       check times a wrapper that holds only the top's view, with its hand-off
       constraints, against flat timing at every top port. The wrapper showed
       the top's ``scan_in`` ports up to 26 ps optimistic for hold, because a
       view pin is one lumped capacitance; the arcs of each input and of
       ``clk`` are moved for the hand-off driver. ``scan_in[7]`` keeps 3.1 ps
       at slow and is listed open.
     - make own-views, top half; ``signoff/pending``.


Release 2.0 area recovery
=========================

Release 2.0 is a full-layer revision that recovers area: the three-product
complex multipliers, further register recoveries from the area table, a new
partition outline and die, and three layout weaknesses fixed at their cause.
Rows DR29 to DR34 come from the review of that plan.

.. list-table:: Review of the release 2.0 plan
   :header-rows: 1
   :widths: 6 36 9 27 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR29
     - A twiddle ROM that holds ``b_re + b_im`` is right only for the merge
       and the forward transform, because the transform derives its inverse
       and split twiddles from the merge table by swapping and negating
       parts. Split ``k = 1`` with ``d = (1,000, 0)`` would give
       ``im = +32,728,000`` for -32,728,000. The channel's multipliers also
       take spectrum words for the MAC, so they need a pre-adder anyway.
     - serious
     - The channel forms ``b_re + b_im`` with an adder ahead of the first
       product stage and keeps its ROM. The engine forms the twiddle sum
       with an adder in its operand stage, so no sum word is stored.
     - The locked testbench. make unit-test-multiplier (625 corner
       combinations in both modes, a million random operands at latencies 2
       and 3). make unit-test-engine.
   * - DR30
     - The engine's product sat inline in ``ec_engine_datapath``, outside a
       unit test or proof, and the locked testbench keeps coefficients near
       unity. A 24-bit pre-adder wraps ``d = (5,000,000, 5,000,000)`` with
       forward twiddle 1 to a saturated ``im`` of -8,388,608, and a pre-adder
       fed before the saturation makes 16,777,215 of ``x0 = 8,388,607``,
       ``x1 = -8,388,608``.
     - serious
     - ``ec_engine_multiplier`` is a module of its own. The 25-bit pre-adder
       takes the differences after their saturation, in the operand stage.
     - make unit-test-engine (the module at the corner operands and a
       million random ones; the datapath against the model on butterflies,
       merges and splits of saturating and full-scale blocks). make
       unit-test-engine-fault (24-bit pre-adder, pre-adder ahead of the
       saturation, 16-bit twiddle sum, 40-bit ``P3``). make equiv-engine and
       equiv-engine-multiplier end undecided and are not proved.
   * - DR31
     - A recovery of "a register that only delays a value" could take one off
       the cancel path. The locked testbench holds ``CHAIN_DELAY``,
       ``CHAIN_HOP`` and ``OVERRANGE_LEAD`` as constants, so the burst would
       move a cycle and the overrange clear would land in the cycle of its
       set.
     - serious
     - No register goes on a path whose latency Dahlgren-EC interface states
       or the locked testbench holds, nor any boundary or SRAM capture
       register. The area table marks these rows fixed.
     - The locked testbench at both levels. The area table of run record
       *Release 2.0* (make area-report).
   * - DR32
     - A reach measured to a group's centre would need about 62 groups at the
       top instead of 48, about 4% of a cell area that the recovery also
       shrinks, and the floorplan check would fail.
     - serious
     - The reach stays measured to a group's nearest cell. The spare report
       adds each point's distance to the nearest group centre. Where the
       full group would put the share over 2.8%, the level takes a reduced
       group of nine cells, so the groups are smaller, not fewer.
     - The spare report and the floorplan check at both levels (in CI).
       make check-spares-fault-LEVEL.
   * - DR33
     - The plan gave the MAC accumulators as 43 bits. Eight products of
       ``im = 2^39`` sum to ``2^42``, so a 43-bit accumulator would read
       -32,768 for +32,767.
     - minor
     - The accumulators stay at 44 bits, as the specification and RTL have,
       and the area table marks them fixed.
     - The locked testbench. The area table.
   * - DR34
     - The plan named the sequencer for a change of multiplier latency. The
       latency is built into ``ec_transform``'s schedule and ``ec_mac``'s
       ``MULTIPLIER_LATENCY``.
     - minor
     - Both multipliers keep latency 2, so no schedule changes.
     - The locked testbench's workload (block period 2,048 cycles).
   * - DR35
     - The plan said the unit tests' enable assertions kill the mutants of
       new power-only enables. Sign-off's mutant check counts only the
       locked testbench at a release, which cannot see inside the design,
       and replaces such a mutant only when its proof decides within its
       budget. The top stands at its bar (26 of 30) and its draw includes
       the channel's RTL, so one new undecided mutant in an enable gives
       25 of 30 and the release fails.
     - serious
     - Only the locked testbench counts. Every new enable is kept local,
       so that the values it holds feed only logic whose result is
       discarded. The mutant check runs at both levels once the enables
       are in and before the RTL freeze. The unit tests' assertions stay as
       the tests' own check.
     - ``signoff run ... --only mutants`` at both levels before the
       freeze, and the release run.
   * - DR36
     - The plan asked that operand registers load only when the product is
       used. The channel's MAC lanes have none. Their operands come
       straight from the coefficient and spectrum capture registers, which
       the update reads 256 times each in cycles 0 to 543 and the link
       fetch reloads while the MAC is idle. An operand stage for two
       multipliers costs about 12,000 um², against about 1,600 um² of room
       in 244 rows, and gives 248 rows and a partition of 1,222,655 um²,
       over the outline goal of 1,203,500 um².
     - serious
     - The MAC lanes' inputs are isolated with the MAC's busy flag (an AND
       on the ``a`` side, which also zeroes its pre-adder sum). The
       assertion is written at the multiplier's inputs: no input change in
       a cycle whose product is unused.
     - The channel unit test's assertion and its failing copy. The area
       table. Sign-off's power check.
   * - DR37
     - The plan kept the outline fixed, but the floorplan rounds the height
       up to whole rows from the synthesized area, and 244 rows hold only
       for 386,329 to 388,982 um². Gating one 64-bit group behind a new
       clock gate in place of its hold multiplexers saves about 1,130 um²,
       which gives 243 rows and a partition of 1,273.44 x 941.22 um.
     - minor
     - The outline follows the size formula as before and may only shrink.
       The window of 244 rows is given with both bounds.
     - The floorplan's size report. The outline goals.
   * - DR38
     - The plan put the rise of the skew from 0.33 to 0.48 ns on the spine
       arriving early at fast. The 0.48 ns is the slow figure, where the
       spine's chain is built onto the partitions' mean. The fast skew is
       0.24 ns (0.13 ns in release 1.2). A tree that tracks across corners
       lowers the fast figure and leaves the slow rise without a cause.
     - minor
     - The cause at each corner is named from the earliest and latest
       clock pins of the clock target report before a fix is chosen. A
       sample-band spare flop clocked from the spine across a partition is
       one candidate.
     - The clock target report at slow and fast in the run record of
       release 2.1.

Release 3.0 adds a speed grade at 150 MHz as a second implementation of the same
RTL, with its own constraints, outline, layouts and sign-off configurations. Rows
DR39 to DR42 come from the review of that plan.

.. list-table:: Review of the release 3.0 plan
   :header-rows: 1
   :widths: 6 36 9 27 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR39
     - The plan named one RTL fix for the speed grade, the ``last_processed``
       decode, and allowed pipeline stages shared by both grades. The last
       full path list at 7.35 ns has coefficient reads into
       ``u_update.weight_q`` and into multiplier 1's first stage at 0.290
       and 0.317 ns, about -0.39 and -0.37 ns at 6.667 ns, which that fix
       does not touch. One lane's operand stage is 80 bits, about 3,900 um²,
       against 1,186 um² of room in the mission grade's 244-row window, so a
       shared stage gives 246 rows, a partition of 1,213,028 um² and a die
       of about 6,649,000 um², over both locked goals.
     - serious
     - Release 2.1's routed layouts are first timed at 6.667 ns and every
       failing path group is listed. A shared RTL change must keep the
       mission grade inside its window, shown by synthesis before it
       lands. A stage that does not fit is selected by a define that only
       the speed grade's design descriptions set. No RTL change was needed,
       because the speed grade's placements named no path group in the RTL.
     - The path list at 6.667 ns in the run record *Release 3.0*. The
       placed path groups of the speed grade there. Sign-off's function
       checks on both grades' configurations.
   * - DR40
     - The plan put every partition port at 60% of the new period, 4.0 ns.
       The top's receive delay is also 4.0 ns, which would leave the die
       pin's buffer and its wire to the partition pin 0 ns, and the
       partition's budget would no longer bound flat timing.
     - minor
     - The sample inputs keep 4.4 ns of input delay in the speed grade's
       partition constraints, and the spine-side ports take 4.0 ns. See
       Speed grade.
     - Flat timing and the view check of the speed grade.
   * - DR41
     - The plan's limits files copied the locked ones but for the period,
       which keeps the mission grade's outline goals of 1,203,500 and
       6,600,000 um². A speed-grade synthesis 1,187 um² over the window
       gives 245 rows and a partition of 1,208,214 um², and ``--release``
       fails against a goal that the plan's own 5% allowance does not
       intend.
     - minor
     - The speed grade's limits files leave the mission grade's outline
       goals out. The top's carries 6,930,000 um² from the start, and the
       partition's gained its own goal of 1,218,000 um² at the grade's
       freeze.
     - The speed grade's limits files and its ``--release`` runs.
   * - DR42
     - The plan gave the variant's rate as 4.69 MS/s. At 150 MHz the block
       of 2,048 cycles gives 4.6875 MS/s, and a converter at 4.69 MS/s
       would overflow the rings about once every 1,875 blocks.
     - minor
     - The rate is 4.6875 MS/s, the clock divided by 32.
     - The throughput goal of 2,048 cycles on both grades' configurations.

Release 3.1 holds the repairs of both levels to sign-off's modes, corners and
measured margins, and recovers the top's cell area and power. Rows DR43 to DR48
come from the review of that plan.

.. list-table:: Review of the release 3.1 plan
   :header-rows: 1
   :widths: 6 36 9 27 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR43
     - The plan let setup repair work on every scene in which sign-off checks
       setup, func and shift at slow and fast, which is what release 3.0's
       route stage did. Release 2.1's route stage repaired at slow alone with
       the same 0.15 ns margin, and the fast and shift scenes read 2.168,
       6.919 and 8.734 ns. A check that only asks for a path under the margin
       passes a cell sized up too far on such a path.
     - serious
     - Release 3.0's route stage was run again from its clock-stage database
       with setup repair at slow alone: it resized 4 cells where the four
       scenes resized 1,526. Setup repair now works on func at slow; the fast
       corner and shift are checks that stop the stage; each repaired cell
       carries the scene and slack that caused it.
     - The two route-stage repair lists in the run record *Release 3.1*; the
       repaired-cell check and its faults.
   * - DR44
     - The plan sampled endpoints within 0.3 ns of zero at sign-off. The
       mission top's worst setup slack is 0.795 ns, so its sample is empty.
       The top's 0.3 ns margins rest on two recorded cases, and a derived ECO
       margin under 0.09 ns lets the ``rst_n`` port path fail at sign-off.
     - serious
     - The sample is the worst endpoints of every path group of each level
       and grade. The top's ports and reset groups keep 0.3 ns with that
       reason, since the measurement does not reach sign-off's port budgets.
     - The margin table in the specification, Repair margins.
   * - DR45
     - The plan compared each stage's slack with sign-off's across the later
       repairs. In the speed grade's channel the route stage read -0.005 ns
       at ``u_mac.flags`` into multiplier 1, the ECO stage repaired it to
       0.065 ns and sign-off read 0.034 ns, so the route estimate looks
       pessimistic across the repair while the flow's extraction is
       0.031 ns optimistic on the same layout.
     - serious
     - Each stage's estimator is timed on the same final layout as sign-off.
       A margin is the largest optimistic error plus its spread, at least
       25 ps, by group. Release 3.1's layouts are timed the same way to show
       that no endpoint inside its final margin in the flow goes under zero
       at sign-off.
     - The estimator comparison on release 3.0's layouts and the
       confirmation on release 3.1's, in the run record.
   * - DR46
     - The plan's rule that a leaf driving an SRAM clock pin drives no gate
       or register subtree already held in release 3.0, since each SRAM pin
       has its own buffer, so the failing layout passes it. The capture
       gate's subtree adds two levels, and about 0.29 ns of skew would
       remain against a 0.25 ns target. The SRAM target also came from
       placement estimates.
     - serious
     - Each SRAM's clock buffers hang on a feed that drives nothing else,
       chosen with its own load's delay. The SRAM target comes from the
       routed registers' mean, checked and corrected after routing. The
       clock stage reports and corrects each gate group's mean. The own
       clock check carries 0.25 ns in the speed grade.
     - The SRAM clock reports of both grades; the own clock check.
   * - DR47
     - The plan set the mission grade's total power at most 104.97 mW.
       Undoing every upsize saves 0.340 mW of ``u_engine``'s rise, which
       leaves 0.02 mW a channel for four channels rebuilt with new scenes,
       margins and clock taps.
     - minor
     - The targets stand by level: the top at most 272,140 um² and
       17.13 mW, the channel at most 21.96 mW, with each change's cost
       listed by level.
     - The power tables by level and unit in the run record.
   * - DR48
     - The plan judged a hold cell by the path's hold slack without it. Timed
       at the slow corner alone, where the top's hold does not bind, the
       check would refuse cells added for fast, and removing the smallest
       cell of a needed chain can leave slack above the margin.
     - minor
     - A chain of hold cells is judged as a whole, at the corner that needed
       it, with each path's hold slack before the repair recorded at both
       corners in the repair's snapshot.
     - The repaired-cell check and its hold fault.


Release 3.2 sample rings
========================

Release 3.2 changes the channel's sample rings so that the two sample streams
may be offset by a converter's latency: a receive ring packed at 12 bits with
four slots, a frame that takes a block once half of its receive samples are
in, and a release of every block that no later frame can read. Rows DR49 to
DR57 come from the review of that plan, which worked cycle timelines of both
streams against frame starts at the worst phases.

.. list-table:: Review of the release 3.2 plan
   :header-rows: 1
   :widths: 6 36 9 27 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR49
     - Bursts within the stated limit that move the completion of a block
       across a frame's choice make that frame take the newer block and skip
       one, and the next frame find nothing new. A group of three samples
       every three sample periods does it one block in three.
     - serious
     - Fixed in release 3.3. Frames take waiting blocks in order and skip
       only when three wait, or two of which the newer has been ready for
       four sample periods (*Dahlgren-EC specification*, Frame processing).
     - ``run_offsets.sh`` runs ``jitter`` and ``jitter-groups`` at N = 1 and
       2, which skip on release 3.2.
   * - DR50
     - The plan's transmit lead of 37 samples (35 with bursts) fails by one:
       when the transmit sample of block ``m+2`` arrives with the receive
       sample that the choice just misses, five samples wait for four FIFO
       entries.
     - serious
     - The limits come from a sweep of lead and frame phase. Release 3.3's
       fourth transmit slot holds 66.3 sample periods with bursts, and the
       interface states 65.
     - ``run_offsets.sh`` runs at 64, 65 and 66, with and without groups of
       three.
   * - DR51
     - At the receive limit the samples that wait for the release of block
       ``m`` leave the FIFO only in the port B cycles that the error
       transform leaves free, so a lead of 88 drops a sample at some phases.
     - serious
     - The sweep holds 88 sample periods (97.4 at N = 1), and 87 with
       bursts. The interface states 86, a period below.
     - ``run_offsets.sh`` runs at 87 and at 86 with groups of three.
   * - DR52
     - A block counter of 8 bits breaks a slot taken as the block modulo 3
       at the wrap, and a minimum taken without the wrap stalls.
     - serious
     - None needed. Both rings have four slots since release 3.3, so a slot
       is the block modulo 4, which 256 keeps, and counts are compared by
       their difference modulo 256.
     - ``run_offsets.sh`` runs 270 frames past the wrap with each stream
       ahead, at N = 1 and 2.
   * - DR53
     - After a reset in mid-traffic the first sample of each stream is
       counted as sample 0, so free-running streams with an offset are paired
       wrongly until the next reset.
     - serious
     - *Dahlgren-EC interface*, Samples, states that the sender starts both
       streams again at the same index after a reset.
     - The interface's rule. The locked bench's reset runs start both
       streams together.
   * - DR54
     - At N = 1 a burst can bring the 32nd receive sample two periods early
       while the last sample comes on time and reaches the ring after the
       error step starts. The step still reads it in time, but ``underrun``
       is set.
     - minor
     - Fixed in release 3.3. A frame takes a block only when it is complete,
       and only idle frames set ``underrun``.
     - ``run_offsets.sh`` runs ``late-end`` at N = 1 and 2.
   * - DR55
     - Block -1 is said to read as zeros, but an SRAM holds unknown data after
       power-up.
     - minor
     - None needed. Every partition clears its four SRAMs after each reset
       (*Dahlgren-EC specification*, Reset and SRAM clear).
     - The four-state reset simulation.
   * - DR56
     - The plan's own arithmetic gives a receive lead of 97 at N = 1, not 96,
       and the tests left out the limits plus one.
     - minor
     - The stated figures rest on the sweep, which runs leads past the
       first drop at both values of N.
     - ``sweep_offsets.sh`` (``make unit-sweep-channel-offsets``) and run
       record *Release 3.2*.
   * - DR57
     - A dropped sample is not counted, so the streams stay shifted by the
       drops until a reset.
     - minor
     - None in the design. *Dahlgren-EC interface*, Samples, states it.
     - The interface's rule.


Release 3.3 sample rings
========================

Release 3.3 packs the transmit ring at 12 bits in the first transform stage's
order to give it four slots, takes a block only when both streams are complete,
and takes waiting blocks in order, skipping only for input faster than one
block a frame. Rows DR58 to DR65 come from the review of the built change,
which ran the channel testbench on cases at the limits, at over-rate input from
period 31 down to 20 (30 at N = 1), around the age threshold and across block
ends at frame starts, and found no overwrite of a block still to be read and
no read of a partly written word.

.. list-table:: Review of the release 3.3 change
   :header-rows: 1
   :widths: 6 36 9 27 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR58
     - The channel testbench's model took the newer of two blocks one cycle
       earlier than the RTL: with blocks 0 and 1 in a fast burst and the first
       frame 131 cycles after the last receive sample, the model expected
       block 1 and the RTL processed block 0.
     - minor
     - The model times the age from the cycle in which the block shows, as
       the RTL does, and skips only after more than ``BLOCK_CYCLES / 16``
       cycles.
     - ``run_offsets.sh`` runs ``burst-age131`` and ``burst-age132`` (195 and
       196 at N = 1).
   * - DR59
     - The interface gave no rule at the ports for a block end near a frame
       start: with the last samples at ``frame_start`` - 3 and - 4 the block
       counts, with both at - 3 one write waits and it does not.
     - minor
     - *Dahlgren-EC interface*, Samples, gives the write latency, the bound
       of 3 cycles with no write waiting and the age bound of
       ``BLOCK_CYCLES / 16 + 4`` cycles.
     - The ``jitter`` and ``burst-age`` runs of ``run_offsets.sh``.
   * - DR60
     - The interface's registers text still set ``underrun`` at an error step
       whose receive block is incomplete, an event that no longer exists.
     - minor
     - The clause is gone.
     - ``late-end`` and ``pause`` runs check the flag.
   * - DR61
     - After a skip the skipped block's spectrum slot keeps ``X`` of eight
       blocks before, and the skipping frame's update pairs the signs with
       spectra one block out of line. With block 100 skipped at step shift 6
       the residual rose from 0.09 to 0.29 of the echo for a frame and stayed
       about 1.3 times higher for some 12 frames.
     - minor
     - None in the design. A skip comes only from input faster than one block
       a frame and sets ``overflow``. *Dahlgren-EC specification*, Frame
       processing, states the effect.
     - The model; the top's overflow case is bit-exact through its skips.
   * - DR62
     - The documents said that workspace port A only reads. It also takes the
       echo estimate's ``Y`` writes and the SRAM clear.
     - minor
     - The specification's SRAM map and the interface's Workspace list port
       A's users.
     - The sequencer's port assertions.
   * - DR63
     - The cycle budget spoke of two cycles an operation and one port B cycle
       in 16 for samples, while the built transform issues a read a cycle in
       groups of four and leaves 4 cycles in 16 (2 in its merge pass).
     - minor
     - The specification's Cycle budget says how the built transform issues,
       and the interface's spectrum slot rule gives the split at about 300
       cycles.
     - The measured phase spans of the channel testbench.
   * - DR64
     - The sweep keeps both streams on their nominal schedules. When the later
       stream gains a period at one block boundary, which the burst limit
       allows, frames take the older of two blocks at every start, and the
       first drops come a period lower without bursts (transmit 67.97, receive
       87.5 at N = 2).
     - minor
     - The stated limits of 65 and 85 hold in that state, with bursts too.
       *Dahlgren-EC specification*, Sample rings, says so.
     - ``run_offsets.sh`` runs ``transmit66-gain`` and ``receive85-gain`` at
       N = 1 and 2, and a probe of the state with groups of three.
   * - DR65
     - The specification said a pair of the oldest transmit slot is free as
       soon as the first stage has read it, and block -1 is kept until a frame
       takes a block. The RTL frees low pairs two cycles after their data
       arrive, pairs 16 to 30 after unit 15's first read, and keeps block -1
       until the first transform has read it.
     - minor
     - *Dahlgren-EC specification*, Sample rings, says what the RTL does.
       The release is later than the text said, so the leads are unchanged.
     - The transform unit testbench's release check.

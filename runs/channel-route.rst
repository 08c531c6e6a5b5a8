Channel clock tree, routing and sign-off
========================================

The placed channel (RTL ``622b80e8b913``, two complex multipliers) was taken through the
clock tree, routing, the timing ECO, fill and the GDS with ``make abstract-ec_channel
gds-ec_channel``, and signed off with ``signoff run signoff/ec_channel.toml``. The last
run says ``SIGNOFF PASS``, with 0.340 ns of setup and 0.063 ns of hold slack.

The stages time the slow and the fast corner together, each with its own libraries
(``scripts/timing_scenes.tcl``), so hold is repaired at the fast corner as sign-off
judges it.

Clock tree
----------

The tree is built from the ``clk`` pin with eight loads a buffer at most and a skew
bound of 120 ps. The tree builder reports::

    [INFO CTS-0018]     Created 678 clock buffers.
    [INFO CTS-0017]     Max level of the clock tree: 9.
    [INFO CTS-0901]  Latency 1531.6 - 1644.6 ps, skew 113.0 ps, largest slew at a register 100.0 ps

The SRAM clock pins are held off the net while the tree is built, and then each gets a
``sg13g2_buf_8`` beside it, fed from the ungated tree net whose arrival with that buffer
comes nearest 0.3 ns ahead of the mean. A first try hung the pins straight on tree nets
within 300 um. That left ``u_coef_odd`` at 1.70 ns, 0.11 ns after the mean, since no
ungated net near it had a free load. With its own buffer every SRAM clock is ahead
(final layout, the flow's extraction, slow corner, mean register arrival 1.54 ns):

==================  ==========  ===============
SRAM clock pin      slow (ns)   ahead of mean
==================  ==========  ===============
u_coef_even A_CLK   1.18        0.36
u_coef_odd A_CLK    1.34        0.20
u_spectrum A_CLK    1.34        0.20
u_work A_CLK        1.20        0.34
u_work B_CLK        1.20        0.34
==================  ==========  ===============

A try that fed each buffer from a tree net of its own brought ``u_coef_odd`` and
``u_spectrum`` to 0.3 ns, but hung ``u_coef_odd`` on a leaf net, whose registers then
came late, and setup fell to 0.05 ns in the flow. It was dropped.

The early SRAM clocks also cut the hold work: the SRAM inputs need about 1.0 ns of hold
at the slow corner, and the first tree without them took 1,148 hold buffers. The stages
bar the latches by name rather than by ``sg13g2_dl*``, which had also barred the delay
cells, so hold repair can use ``sg13g2_dlygate4sd*``:

=====================  ================  ==============
Hold cells             buffers only      delay cells
=====================  ================  ==============
cells                  1,210             387
area                   9,536 um2         4,525 um2
share of cell area     1.86%             0.89%
=====================  ================  ==============

Routing
-------

Global routing keeps 65% of Metal2, 50% of Metal3 and 15% of the layers above in hand.
It ends with 18 tracks over on 15 gcell edges, all with free tracks beside them, and the
detailed route is clean after six iterations.

With the delay cells the placement changed, and the route then left one marker and 35
antenna violations::

    [WARNING DRT-9910] 1 violations are left after 10 rounds; this layout does not close.
    violation type: Metal Spacing
        srcs: net:u_transform.u_operand_bank.q\[65\]
        bbox = (437.7600, 535.4800) - (438.4000, 535.5200) on Layer TopMetal1

The net jogged between neighbouring TopMetal1 tracks, which the platform spaces 2.28 um
apart, while a 1.64 um wire needs 1.64 um of spacing, so 3.28 um. The route stage now lays
the TopMetal1 tracks at 3.28 um. The antenna violations were on long nets across the
SRAM strips after the router's own cure, so the route stage now repeats
``repair_antennas`` and the detailed route until ``check_antennas`` finds none (one round
was needed).

=========================  ====================  ===================
Route                      TopMetal1 at 2.28 um  TopMetal1 at 3.28 um
=========================  ====================  ===================
router markers             1                     0
antenna violations         35                    0
=========================  ====================  ===================

Sign-off
--------

===================  ===============  ==================  =============================
Figure               First layout     Final layout        Note
===================  ===============  ==================  =============================
setup slack          0.136 ns         0.340 ns            both modes, all corners
hold slack           0.060 ns         0.063 ns            both modes, all corners
mean clock arrival                    1.60 ns             slow corner, max RC
port register skew                    0.19 ns             from the mean
clock slew                            62.7 ps             typical corner
cell area            511,819 um2      507,255 um2         no fill
placed cells         35,669           34,390
wire length          1.64 m           1.62 m              signal nets
IR drop              0.03%            0.04%               fed over the TopMetal1 straps
power                25.9 mW          25.7 mW             the bench's workload
verdict              FAIL             PASS
===================  ===============  ==================  =============================

The first layout failed three checks. ``structure`` named the lockup latches, now listed
under ``[[allow]]``, and a tie net that still carried the name ``scan_out[0]``, which the
chain stitch now renames. ``gatesim`` failed from random starts on the engine's bank
assertion in the top's RTL, which the RTL now arms only after the first reset (its
netlist is unchanged). ``record`` had no row yet, and the final run wrote one with
``--record``. ``port_buffers`` in ``electrical`` asks for a cell at every port, so the
clock stage runs ``buffer_ports``.

The flow's repair still names 160 capacitance violations at the SRAM read data pins
(``RSZ-0036``), since the platform's Liberty gives them a limit of 6.4e-14 pF, a unit
slip for 0.064 pF. Sign-off's ``electrical`` passes at every corner.

Not checked
-----------

The IR drop feeds each rail over its whole TopMetal1 straps. At the top the straps are fed
only where the TopMetal2 straps cross them, every 60 um, and the top's own drop adds to
this one. The extraction rules are nominal, and sign-off scales them by 1.12 and 0.88
for the corners. Density and the extra DRC rules were not run.

Final sign-off at RTL freeze
----------------------------

The channel was signed off again on commit ``ee98838`` (RTL ``622b80e8b913``), after its
configuration was given all twelve testbench runs, with ``signoff run
signoff/ec_channel.toml``. Excerpt of the verdict::

    PASS  gatesim      24 of 24 items passed, 267 s
    PASS  mutants      2 of 2 items passed, 311 s
    PASS  ir           2 of 2 items passed, 330 s
    PASS  lvs          12 of 12 items passed, 339 s
    PASS  rtl          7 of 7 items passed, 446 s
    PASS  drc          3 of 3 items passed, 783 s
    figures: bench_block_cycles=2048 synth_cells=29826 die_area_um2=1.2515e+06
      cell_area_um2=5.0726e+05 power_mw=25.683 setup_slack_ns=0.33959 hold_slack_ns=0.062618
    SIGNOFF PASS ec_channel: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

The mutant check met both bars with seven survivors left. Three change only when an
SRAM wrapper's capture register is clocked (``read_pending`` stuck at 1), which no output
can show. Three change the order in which the transmit and receive FIFOs take a free
workspace slot; at this level the change reaches every channel alike, so the testbench's
comparison between channels does not see it. One makes the shadow of ``freeze`` toggle in
every cycle between frame starts; the engine returns a word every second cycle at a fixed
phase of the frame, so every write-back word meets the same value of the toggle and the
result does not change. The survivors are listed as weaknesses in the README.

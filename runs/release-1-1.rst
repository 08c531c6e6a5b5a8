Clean-checkout sign-off and release 1.1
=======================================

Release 1.1 is the top with its spine at one bank's width (*Spine at the bank's width*)
around the channel of release 1.0. Both levels were rebuilt from a fresh clone of commit
``9b40bf6`` with an empty build folder, on the pinned thread counts (``THREADS = 4`` for
synthesis and layout, ``SIGNOFF_THREADS = 8`` for the sign-off command), with::

    make signoff && make handoff
    signoff run signoff/ec_channel.toml --release -j 8 --out build/release/ec_channel
    signoff run signoff/dahlgren_ec.toml --release -j 8 --out build/release/dahlgren_ec

and then ``make worst-paths`` and ``make ir-bumps`` on the same build. Release 1.0 still
builds from commit ``adf9bc8`` (*Clean-checkout sign-off and release 1.0*).

Results
-------

``make signoff`` took 41 min 55 s of wall time (peak 4.1 GB) and ``make handoff`` 32 s.
The layout reproduced exactly: the channel's DEF and views and the top's placed, routed
and final DEF were equal to those built in the working tree, on which the sign-off
figures in ``runs/signoff.csv`` had been recorded.

``make signoff``::

    SIGNOFF PASS ec_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  drc          3 of 3 items passed, 747 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS dahlgren_ec: 31 passed; not applicable: frozen, rebuilt, faults
    own checks: all passed

``signoff run --release``::

    SIGNOFF PASS ec_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  drc          3 of 3 items passed, 400 s
            note: black boxes, not checked inside: ec_channel (passed in .../release/ec_channel/report.json)
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS dahlgren_ec: 31 passed; not applicable: frozen, rebuilt, faults

The release runs took 9 and 10 minutes. In ``make signoff`` the top's ``drc`` ran the kit's whole deck with its extra rules, the partitions read as
black boxes after their own sign-off, and found no marker. The goals are the block
period, the outline of the limits (at most 7,267,900 um²) and the die of release 1.1
(at most 6,850,000 um²).

=====================  ==============  ==============
Figure                 release 1.0     release 1.1
=====================  ==============  ==============
die                    7,267,851 um²   6,848,725 um²
spine width            858.24 um       656.64 um
top setup              0.163 ns        0.100 ns
top hold               0.073 ns        0.068 ns
top cell area          287,572 um²     273,234 um²
top placed cells       18,253          17,526
top wire length        1.646 m         1.422 m
top hold buffers       1.84%           0.53%
power                  125.2 mW        124.8 mW
IR drop, both levels   VDD 0.083%      VDD 0.081%
                       VSS 0.085%      VSS 0.072%
=====================  ==============  ==============

The channel's figures are those of release 1.0: setup 0.290 ns, hold 0.061 ns, cell
area 508,008 um², 25.73 mW.

Hand-off
--------

Each hand-off SDC loaded alone, with only the netlist, the corner's Liberty views and
sign-off's SPEF of that corner. The channel's loads equal those of release 1.0. The top's:

=====  ======  ===============================
Mode   Corner  ``dahlgren_ec`` setup, hold ns
=====  ======  ===============================
func   slow    0.103, 0.197
func   typ     1.331, 0.118
func   fast    2.023, 0.070
shift  slow    6.368, 0.197
shift  typ     7.701, 0.118
shift  fast    8.482, 0.070
=====  ======  ===============================

In mode ``func`` the loaded setup is within 3 ps of sign-off's and the fast hold within
2 ps. The H-tree report gives a tap spread of 2.7 ps at the slow corner and 1.0 ps at the
fast corner (late arrival).

Own checks
----------

=====================  =====================================  ==========================
Check                  Figure                                 Bar
=====================  =====================================  ==========================
scan shift             2 chains of 1,644 flops (channel);     every chain passes
                       8 chains of 1,851 to 1,980 (top)
four-state reset       0 of 10,000 cycles unknown             none
flat timing, slow      setup 0.124 ns, hold 0.220 ns          0 or more
flat timing, fast      setup 2.169 ns, hold 0.050 ns          0 or more
flat timing, shift     setup 6.442 ns slow, hold 0.050 fast   0 or more
clock insertion        2.484 ns slow, 1.008 ns fast           at most 5.1 ns
clock skew, flat       0.344 ns slow, 0.120 ns fast           at most 0.7 ns
tap spread, flat       2.38 ps slow, 0.72 ps fast             at most 60 ps
hold buffers           0.91% (channel), 0.53% (top)           under 10%
utilization, start     55.9% (68.5% final)                    56% within 1 point
IR drop, both levels   VDD 0.081%, VSS 0.072%                 at most 3%
TopMetal2 spacing      no line wider than 5 um                5 um beside a wide line
boundary antennas      0 markers of the stricter deck         none
clock slew             does not apply                         no SDC limits it
CI equivalence         proved, exit 0                         exit 0
=====================  =====================================  ==========================

Worst paths
-----------

``make worst-paths`` times sign-off's final netlists and slow-corner parasitics in mode
``func``. Cell counts the launch's clock-to-output (or an SRAM's access) and the cells on
the path; for a port it also holds the input budget. Skew is the capture clock's
latency less the launch's, with the reconvergence credit, so a positive skew helps
setup. The last four rows are the worst paths out of each bank's capture registers.
They were added to the report after the release commit and run on its build. Times in
ns.

==============  ==============================================  =============================================  =====  =====  =====  ======
Level, check    Start                                           End                                            Slack  Cell   Wire   Skew
==============  ==============================================  =============================================  =====  =====  =====  ======
channel setup   ``u_coef_odd.read_data[9]``                     ``u_update.weight_q[2][22]``                   0.290  6.169  0.136  -0.064
channel setup   ``u_coef_odd.read_data[25]``                    ``g_multiplier1.u_multiplier1.im_re_low[30]``  0.317  6.279  0.037  -0.144
channel setup   ``u_sequencer.block_position[0]``               ``u_multiplier0.im_re_low[31]``                0.333  6.314  0.064  -0.078
channel setup   ``u_coef_odd.read_data[25]``                    ``g_multiplier1.u_multiplier1.im_re_low[31]``  0.334  6.275  0.035  -0.144
channel setup   ``u_sequencer.block_position[0]``               ``u_multiplier0.im_im_low[31]``                0.346  6.293  0.046  -0.096
channel hold    ``u_error.g_deferred[5].value[31]``             ``u_work.u_macro/B_DIN[31]``                   0.220  0.912  0.004  -0.324
channel hold    ``u_error.g_deferred[5].value[9]``              ``u_work.u_macro/B_DIN[9]``                    0.243  0.937  0.011  -0.325
channel hold    ``u_error.g_deferred[5].value[15]``             ``u_work.u_macro/B_DIN[15]``                   0.253  0.959  0.006  -0.322
channel hold    ``u_update.weight_q[0][0]``                     ``u_coef_even.u_macro/A_DIN[0]``               0.255  0.977  0.003  -0.328
channel hold    ``u_sample_in.u_tx_stream.index[0]``            ``u_work.u_macro/B_BM[31]``                    0.268  0.927  0.009  -0.254
top setup       ``rst_n``                                       ``u_channel3/rst_n``                           0.103  4.601  0.138  -1.606
top setup       ``rst_n``                                       ``u_channel0/rst_n``                           0.113  4.601  0.133  -1.606
top setup       ``u_engine.u_datapath.diff_im_a[16]``           ``u_engine.u_datapath.product_ii[38]``         0.191  6.516  0.040  -0.043
top setup       ``rst_n``                                       ``u_engine.operation[6]``                      0.202  6.311  0.080  -0.214
top setup       ``u_engine.u_datapath.twiddle_re_a[2]``         ``u_engine.u_datapath.product_ir[36]``         0.203  6.547  0.021  -0.021
top hold        ``rst_n``                                       ``u_reset_pipe.stage[0]``                      0.198  0.246  0.009  0.237
top hold        ``scan_in[3]``                                  ``u_engine.u_bank3.read_data[10]/SCD``         0.273  0.230  0.014  0.192
top hold        ``u_engine.u_datapath.product_im_c[14]``        ``u_engine.u_datapath.product_ir[35]/SCD``     0.275  0.326  0.000  0.228
top hold        ``u_engine.write_even_data[30]``                ``u_engine.u_bank2.u_macro/A_DIN[30]``         0.287  1.155  0.014  -0.190
top hold        ``u_engine.write_even_data[28]``                ``u_engine.u_bank2.u_macro/A_DIN[28]``         0.293  1.147  0.006  -0.186
flat setup      ``rst_n``                                       ``u_engine.operation[6]``                      0.124  6.311  0.080  -0.292
flat setup      ``u_engine.u_datapath.diff_im_a[16]``           ``u_engine.u_datapath.product_ii[38]``         0.191  6.516  0.040  -0.043
flat setup      ``u_engine.u_datapath.twiddle_re_a[2]``         ``u_engine.u_datapath.product_ir[36]``         0.203  6.547  0.021  -0.021
flat setup      ``u_engine.u_datapath.diff_re_a[10]``           ``u_engine.u_datapath.product_rr[37]``         0.204  6.460  0.040  -0.067
flat setup      ``rst_n``                                       ``u_engine.operation[1]``                      0.238  6.150  0.079  -0.295
flat hold       ``u_channel0/u_error.g_deferred[5].value[31]``  ``u_channel0/u_work.u_macro/B_DIN[31]``        0.220  0.911  0.005  -0.323
flat hold       ``u_channel1/u_error.g_deferred[5].value[31]``  ``u_channel1/u_work.u_macro/B_DIN[31]``        0.220  0.910  0.006  -0.323
flat hold       ``u_channel2/u_error.g_deferred[5].value[31]``  ``u_channel2/u_work.u_macro/B_DIN[31]``        0.220  0.912  0.004  -0.323
flat hold       ``u_channel3/u_error.g_deferred[5].value[31]``  ``u_channel3/u_work.u_macro/B_DIN[31]``        0.220  0.913  0.003  -0.323
flat hold       ``u_output_stage.cancel_sample[41]``            ``cancel2_sample[13]``                         0.243  0.522  0.002  -
bank 0 capture  ``u_engine.u_bank0.read_data[22]``              ``u_engine.u_datapath.x0[22]``                 4.728  1.759  0.085  -0.196
bank 1 capture  ``u_engine.u_bank1.read_data[1]``               ``u_engine.u_datapath.x0[1]``                  4.660  1.903  0.036  -0.165
bank 2 capture  ``u_engine.u_bank2.read_data[7]``               ``u_engine.u_datapath.x1[7]``                  5.157  1.470  0.024  -0.084
bank 3 capture  ``u_engine.u_bank3.read_data[18]``              ``u_engine.u_datapath.x1[18]``                 4.583  2.032  0.075  -0.079
==============  ==============================================  =============================================  =====  =====  =====  ======

Every path is dominated by cells. The channel's rows equal those of release 1.0.

The top's setup slack is now set by the ``rst_n`` port paths into the north
partitions' ``rst_n`` pins (0.103 ns here, 0.100 ns in sign-off). Their 4.6 ns of cell
delay holds the 3.7 ns input budget, the port buffer, the reset select's gate with the
three inverters behind it, and three ``buf_16`` repeaters over 2.2 mm. The skew is -1.6
ns because the input budget counts from the spine's mean arrival and the partitions are
clocked at their taps. The partition's timing view carries its own latency in its setup
at the pin. In release 1.0 the same paths had 0.182 ns. The bank read paths, which set
release 1.0's slack at 0.163 ns, are no longer among the worst five: the capture
registers stand beside the pins and the read data has no buffer. The paths out of the
capture registers, the outer banks' included, have 4.58 to 5.16 ns, so the 1 mm to the
engine costs nothing that matters.

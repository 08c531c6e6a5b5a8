Clean-checkout sign-off and release 1.0
=======================================

Both levels were rebuilt from a fresh clone with an empty build folder, on the pinned
thread counts (``THREADS = 4`` for synthesis and layout, ``SIGNOFF_THREADS = 8`` for the
sign-off command), with::

    make signoff && make handoff
    signoff run signoff/ec_channel.toml --release -j 8 --out build/release/ec_channel
    signoff run signoff/dahlgren_ec.toml --release -j 8 --out build/release/dahlgren_ec

Two runs were made. The first, on commit ``86dbe4a``, failed at the top. The second, on
commit ``adf9bc8``, passed everything and is release 1.0.

First run, commit 86dbe4a
-------------------------

This commit added the channel's pin diodes (*Antennas across the partition boundary*).
The channel passed, and the top failed only the ``record`` check, since its cell area
had moved by 2.9%::

    FAIL  record       14 of 15 items passed, 0 s
            fail cell_area_um2: 2.7856e+05, recorded as 2.8696e+05 (within 5.74e+03)
    SIGNOFF FAIL dahlgren_ec (not signed off): 30 passed; failed: record

The failure stopped ``make signoff`` before the own checks. The run also showed what
else had moved: the top's setup slack had fallen from 0.146 ns to 0.069 ns. The diodes
changed the channel's abstract a little and so the top's placement, and the worst path
was now the engine's multiplier stage (``u_engine.u_datapath.diff_re_a[12]`` to
``product_rr[37]``), 6.65 ns of cells. The repair after routing can only resize, and it
stopped at 0.172 ns on the flow's nominal wires, which sign-off's slow corner, at 1.12
times the capacitance, reads 0.10 ns worse. A larger margin for that repair (0.25 ns)
gained 4 ps. The top's placement now repairs setup with 0.3 ns in hand, where the repair
can still restructure logic: sign-off's slack returned to 0.163 ns and the cell area to
287,572 um², within 0.2% of the recorded figure.

Release run, commit adf9bc8
---------------------------

``make signoff`` took 41 min 28 s of wall time (peak 4.1 GB), ``make handoff`` 31 s,
and the two release runs 7 and 10 minutes. The flow reproduces exactly at these thread
counts: the channel's DEF was equal to the one built in the working tree.

``make signoff``::

    SIGNOFF PASS ec_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  drc          3 of 3 items passed, 724 s
    SIGNOFF PASS dahlgren_ec: 31 passed; not applicable: frozen, rebuilt, faults
    own checks: all passed

``signoff run --release``::

    SIGNOFF PASS ec_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS dahlgren_ec: 31 passed; not applicable: frozen, rebuilt, faults

The top's ``drc`` ran the kit's whole deck with its extra rules (724 s, no marker). A
release run of a design over 10,000 cells leaves the extra rules out by the command's own
rule. Figures that moved against the ``ee98838`` run, all within the ``record`` check's
bands:

====================  ==============  ==============
Figure                ``ee98838``     ``adf9bc8``
====================  ==============  ==============
channel setup         0.340 ns        0.290 ns
channel hold          0.063 ns        0.061 ns
top setup             0.146 ns        0.163 ns
top hold              0.046 ns        0.073 ns
top cell area         286,955 um²     287,572 um²
top power             124.9 mW        125.2 mW
IR drop, both levels  VDD 0.060%      VDD 0.083%
                      VSS 0.075%      VSS 0.085%
====================  ==============  ==============

The figures of both levels in ``runs/signoff.csv`` were then renewed from the release
build with ``signoff run ... --only design,size,placement,bench,power,slack,constrained,exceptions,routing --record``.
Rebuilding the release build's layout stages later from the working tree, for the
layout pictures, gave DEF files byte-identical to those that the release runs judged.
The streamed GDS is not byte-identical between two merges (its header carries the time),
and the hand-off step refuses a GDS that sign-off did not judge.

Hand-off
--------

``make handoff`` wrote both folders under ``build/handoff/`` and loaded each hand-off SDC
alone, with only the netlist, the corner's Liberty views and sign-off's SPEF of that
corner. Every load passed, within 1 ps of sign-off in mode ``func``:

=====  ======  ==============================  ==============================
Mode   Corner  ``ec_channel`` setup, hold ns   ``dahlgren_ec`` setup, hold ns
=====  ======  ==============================  ==============================
func   slow    0.290, 0.220                    0.163, 0.256
func   typ     1.452, 0.136                    1.376, 0.152
func   fast    1.895, 0.061                    2.055, 0.073
shift  slow    8.574, 0.220                    6.771, 0.256
shift  typ     9.040, 0.136                    7.947, 0.152
shift  fast    9.311, 0.061                    8.632, 0.073
=====  ======  ==============================  ==============================

In mode ``shift`` the loaded setup figures are up to 0.19 ns below sign-off's, on
paths to ports: the layout tool's timer takes the reference pin's early arrival there,
and sign-off's its late one. ``make handoff-load-check-fault`` shows the load step
failing on a damaged input::

    handoff load ec_channel func slow: read_sdc: get_ports rst_nx matches nothing
    handoff load ec_channel func slow: FAIL, 1 faults while loading
    handoff load ec_channel func slow: FAIL, missing build/handoff-work/fault/missing.spef

Own checks
----------

=====================  =====================================  ==========================
Check                  Figure                                 Bar
=====================  =====================================  ==========================
scan shift             2 chains of 1,644 flops (channel);     every chain passes
                       8 chains of 1,822 to 2,032 (top)
four-state reset       0 of 10,000 cycles unknown             none
flat timing, slow      setup 0.163 ns, hold 0.220 ns          0 or more
flat timing, fast      setup 2.195 ns, hold 0.050 ns          0 or more
flat timing, shift     setup 6.755 ns slow, hold 0.050 fast   0 or more
clock insertion        2.551 ns slow, 1.050 ns fast           at most 5.1 ns
clock skew, flat       0.386 ns slow, 0.145 ns fast           at most 0.7 ns
tap spread, flat       5.35 ps slow, 2.32 ps fast             at most 60 ps
hold buffers           0.91% (channel), 1.84% (top)           under 10%
utilization, start     55.9% (68.5% final)                    56% within 1 point
IR drop, both levels   VDD 0.083%, VSS 0.085%                 at most 3%
TopMetal2 spacing      no line wider than 5 um                5 um beside a wide line
boundary antennas      0 markers                              none
clock slew             does not apply                         no SDC limits it
CI equivalence         proved, exit 0                         exit 0
=====================  =====================================  ==========================

Worst paths
-----------

``make worst-paths`` times sign-off's final netlists and slow-corner parasitics in mode
``func``. Cell counts the launch's clock-to-output (or an SRAM's access) and the cells on
the path; for a port it also holds the input budget. Skew is the capture clock's
latency less the launch's, with the reconvergence credit, so a positive skew helps
setup. Times in ns.

=============  ==============================================  =======================================  =====  =====  =====  ======
Level, check   Start                                           End                                      Slack  Cell   Wire   Skew
=============  ==============================================  =======================================  =====  =====  =====  ======
channel setup  ``u_coef_odd.read_data[9]``                     ``u_update.weight_q[2][22]``             0.290  6.169  0.136  -0.064
channel setup  ``u_coef_odd.read_data[25]``                    ``u_multiplier1.im_re_low[30]``          0.317  6.279  0.037  -0.144
channel setup  ``u_sequencer.block_position[0]``               ``u_multiplier0.im_re_low[31]``          0.333  6.314  0.064  -0.078
channel setup  ``u_coef_odd.read_data[25]``                    ``u_multiplier1.im_re_low[31]``          0.334  6.275  0.035  -0.144
channel setup  ``u_sequencer.block_position[0]``               ``u_multiplier0.im_im_low[31]``          0.346  6.293  0.046  -0.096
channel hold   ``u_error.g_deferred[5].value[31]``             ``u_work.u_macro/B_DIN[31]``             0.220  0.912  0.004  -0.324
channel hold   ``u_error.g_deferred[5].value[9]``              ``u_work.u_macro/B_DIN[9]``              0.243  0.937  0.011  -0.325
channel hold   ``u_error.g_deferred[5].value[15]``             ``u_work.u_macro/B_DIN[15]``             0.253  0.959  0.006  -0.322
channel hold   ``u_update.weight_q[0][0]``                     ``u_coef_even.u_macro/A_DIN[0]``         0.255  0.977  0.003  -0.328
channel hold   ``u_sample_in.u_tx_stream.index[0]``            ``u_work.u_macro/B_BM[31]``              0.268  0.927  0.009  -0.254
top setup      ``u_engine.u_bank1.u_macro/A_DOUT[20]``         ``u_engine.u_bank1.read_data[20]``       0.163  6.803  0.057  0.236
top setup      ``u_engine.u_bank1.u_macro/A_DOUT[18]``         ``u_engine.u_bank1.read_data[18]``       0.167  6.491  0.108  0.236
top setup      ``rst_n``                                       ``u_channel0/rst_n``                     0.182  4.530  0.108  -1.614
top setup      ``rst_n``                                       ``u_channel3/rst_n``                     0.184  4.596  0.070  -1.615
top setup      ``rst_n``                                       ``u_channel1/rst_n``                     0.212  4.573  0.051  -1.615
top hold       ``u_engine.write_odd_data[33]``                 ``u_engine.u_bank1.u_macro/A_DIN[33]``   0.256  1.215  0.012  -0.114
top hold       ``u_engine.write_odd_data[39]``                 ``u_engine.u_bank1.u_macro/A_DIN[39]``   0.263  1.227  0.015  -0.109
top hold       ``u_engine.write_even_data[47]``                ``u_engine.u_bank0.u_macro/A_DIN[47]``   0.269  1.075  0.015  -0.138
top hold       ``u_engine.write_odd_data[34]``                 ``u_engine.u_bank1.u_macro/A_DIN[34]``   0.283  1.186  0.041  -0.109
top hold       ``u_engine.write_odd_data[21]``                 ``u_engine.u_bank1.u_macro/A_DIN[21]``   0.291  1.125  0.084  -0.113
flat setup     ``u_engine.u_bank1.u_macro/A_DOUT[20]``         ``u_engine.u_bank1.read_data[20]``       0.163  6.803  0.057  0.236
flat setup     ``u_engine.u_bank1.u_macro/A_DOUT[18]``         ``u_engine.u_bank1.read_data[18]``       0.167  6.491  0.108  0.236
flat setup     ``u_engine.u_bank0.u_macro/A_DOUT[22]``         ``u_engine.u_bank0.read_data[22]``       0.275  6.357  0.058  0.122
flat setup     ``u_engine.u_bank0.u_macro/A_DOUT[15]``         ``u_engine.u_bank0.read_data[15]``       0.277  6.620  0.060  0.177
flat setup     ``u_channel0/u_coef_odd.read_data[9]``          ``u_channel0/u_update.weight_q[2][22]``  0.290  6.169  0.136  -0.065
flat hold      ``u_channel0/u_error.g_deferred[5].value[31]``  ``u_channel0/u_work.u_macro/B_DIN[31]``  0.220  0.914  0.002  -0.322
flat hold      ``u_channel3/u_error.g_deferred[5].value[31]``  ``u_channel3/u_work.u_macro/B_DIN[31]``  0.220  0.910  0.006  -0.323
flat hold      ``u_channel1/u_error.g_deferred[5].value[31]``  ``u_channel1/u_work.u_macro/B_DIN[31]``  0.220  0.913  0.002  -0.323
flat hold      ``u_channel2/u_error.g_deferred[5].value[31]``  ``u_channel2/u_work.u_macro/B_DIN[31]``  0.220  0.913  0.002  -0.323
flat hold      ``u_channel1/u_error.g_deferred[5].value[9]``   ``u_channel1/u_work.u_macro/B_DIN[9]``   0.243  0.937  0.011  -0.324
=============  ==============================================  =======================================  =====  =====  =====  ======

Every path is dominated by cells. At the slow corner the hold paths all end on SRAM data
pins, which are clocked 0.3 ns early on purpose; the worst hold of the design is at the
fast corner (0.050 ns flat, 0.061 ns in the channel).

The top's setup slack is set by the engine banks' read data. ``u_bank1`` is placed
mirrored, so its pins face north, while its capture registers sit beside the engine
about 400 um to the south (pin row at y = 1,396 um, ``read_data[20]`` at y = 990 um).
The SRAM's access takes 5.56 ns, then the repair's
``sg13g2_buf_1`` beside the pin drives 152 fF of wire in 0.76 ns and a ``buf_4`` takes
0.48 ns more; the bank's early clock (0.236 ns) pays for part of it. If the margin were
needed, the first change would be to place each bank's capture registers in the row
beside its pins, or to turn ``u_bank1`` so its pins face the engine, which would remove
most of the 1.24 ns of buffering on these paths. The next paths are the ``rst_n`` feeds
to the partitions, which start with the 3.7 ns input budget, and then the engine's
multiplier stages (0.38 ns, ``product_im_c[40]``).

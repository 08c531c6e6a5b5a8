Sign-off of both levels at RTL freeze
=====================================

Both levels were rebuilt on commit ``ee98838`` (RTL ``622b80e8b913``) with the wider
spine of `top-routing.rst`_ and the gated partition scan inputs of
`top-scan-inputs.rst`_ in the repository's own scripts: ``make gds-ec_channel
abstract-ec_channel``, then ``make gds-dahlgren_ec``, which routed the top in about three
minutes with no router marker and no antenna violation. The channel was signed off
first, since the top's ``levels`` check needs its verdict on the same GDS.

Verdicts
--------

``signoff run signoff/ec_channel.toml``::

    PASS  slack        30 of 30 items passed, 73 s
    PASS  gatesim      24 of 24 items passed, 267 s
    PASS  mutants      2 of 2 items passed, 311 s
    PASS  drc          3 of 3 items passed, 783 s
    SIGNOFF PASS ec_channel: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

``signoff run signoff/dahlgren_ec.toml --record``::

    PASS  slack        36 of 36 items passed, 55 s
    PASS  clocks       10 of 10 items passed, 77 s
    PASS  drc          3 of 3 items passed, 360 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    PASS  lvs          11 of 11 items passed, 367 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    figures: bench_block_cycles=2048 synth_cells=13353 die_area_um2=7.2679e+06 power_mw=124.9
      setup_slack_ns=0.14567 hold_slack_ns=0.046463
    SIGNOFF PASS dahlgren_ec: 30 passed; not applicable: frozen, rebuilt, faults, record

The first run of the top failed only on ``record`` (no row in ``runs/signoff.csv``) and on
pending rows that no longer failed, which were then removed; the second run wrote the
row. The top's DRC runs without the kit's extra rules, because they had not finished
after more than an hour on the merged 7.3 mm² layout; every partition's own sign-off runs
them on its GDS (783 s).

Own checks
----------

``make own-checks`` on the same layouts and sign-off outputs:

=====================  =====================================  ==========================
Check                  Figure                                 Bar
=====================  =====================================  ==========================
scan shift             2 chains of 1,644 flops (channel);     every chain passes
                       8 chains of 1,822 to 2,032 (top)
four-state reset       0 of 10,000 cycles unknown             none
flat timing, slow      setup 0.145 ns, hold 0.224 ns          0 or more
flat timing, fast      setup 2.236 ns, hold 0.052 ns          0 or more
clock insertion        2.536 ns slow, 1.035 ns fast           at most 5.1 ns
clock skew, flat       0.419 ns slow, 0.160 ns fast           at most 0.7 ns
tap spread, flat       4.97 ps slow, 4.54 ps fast             at most 60 ps
hold buffers           0.89% (channel), 1.14% (top)           under 10%
utilization, start     55.9%                                  56% within 1 point
IR drop, both levels   VDD 0.060%, VSS 0.075%                 at most 3%
TopMetal2 spacing      no line wider than 5 um                5 um beside a wide line
clock slew             does not apply                         no SDC limits it
=====================  =====================================  ==========================

The tap spread of the flat check (4.97 ps) is larger than the H-tree report's (3.4 ps),
because the flat check reads sign-off's extracted parasitics at maximum RC and the report
the flow's nominal ones.

.. _top-routing.rst: top-routing.rst
.. _top-scan-inputs.rst: top-scan-inputs.rst

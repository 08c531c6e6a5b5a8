Channel size against the number of multipliers
==============================================

The channel was synthesized from RTL ``fcee04b461a8`` with ``COMPLEX_MULTIPLIERS`` at 2
and at 1 (``make synth-ec_channel synth-ec_channel-one-multiplier``), at the slow corner
and 7.35 ns, with registers kept by name.

=========================  ============  ============  ==============================
Figure                     Two           One           Note
=========================  ============  ============  ==============================
cells (with 4 SRAMs)       29,830        21,062        plan: 16,000
registers                  3,288         2,863
cell area, no SRAMs        414,505 um2   313,058 um2
estimated setup margin     0.15 ns       0.10 ns       synthesis estimate of the layout
block period               2,048         3,072         cycles
=========================  ============  ============  ==============================

Two multipliers are kept: only they hold the 2,048-cycle block that the workload goal
asks for, and the cell count is far from 16,000 with either. One multiplier saves 8,768
cells (29%) per channel, 35,000 over the four. The size estimate of the plan should be
corrected to about 30,000 cells per channel, which the locked limit (32,000) already
allows for.

Spine at the bank's width
=========================

Release 1.0 signed off with a spine of 858.24 um and a die of 3,495.84 x 2,079.00 um
(7.268 mm²). The spine had a routing gutter of 100.8 um on each side of its banks,
because 465 to 745 nets crossed each bank's rows (*Top routing and the spine's width*).
Those nets were drawn across the banks by the floorplan: the north partitions' link pins
entered the spine at y = 1,628 to 1,854 um and the south partitions' at 625 to 851 um,
and the banks stood at 0.36 and 0.70 of the die's height, between them and the engine.

This record covers the top's new floorplan, in which the north partitions are turned
over (``u_channel0`` R180, ``u_channel3`` MX) and the banks stand in pairs at the
spine's ends with their pins towards the waist. The spine is one bank with its halos,
656.64 um, and the die 3,294.24 x 2,079.00 um (6,848,725 um²). The channel's layout and
views are those of release 1.0, and the RTL is ``622b80e8b913``. The floorplan is
described in the specification, Spine and die.

First layout
------------

Placement met the DR13 and DR15 questions at once. The spine's band report
(``place.spine_bands.rpt``) puts 30.9% of the engine band's free rows under cells::

    band                       y low    y high    rows um2   cells um2   util
    north capture rows       1884.04   1946.70       12034        4636  38.5%
    engine band               481.66   1765.26      789137      243897  30.9%
    south capture rows        300.22    362.88       12032        6267  52.1%
    south band                 11.34    181.44       93835        4407   4.7%

With the capture registers held beside the bank pins and the bank's timing view read
with its read-data limit in pF (no ``buf_1`` in the read path), the read path had 1.2 ns
of slack at placement, and the paths from the captured data into the engine 4.8 ns,
the outer banks' included.

Global routing overflowed beside and over the south pair::

    [WARNING GRT-9016] 830 gcell edges exceed the adjusted capacity by 1517 tracks,
    and 1 have more wires than free tracks; the tightest area is near (1742.4, 187.2) um.

Detailed routing stopped with 550 violations after four rounds, and extraction refused
the layout (``RCX-0577 87 faults of the layout``).

Cause
-----

A placement region holds each bank's 48 capture registers, its read-pending register
and its capture clock gate in the rows beside its pins. The first region took five rows,
the whole gap between the banks of a pair but one row. Legalization keeps every other
cell out of a region, so the diodes that the antenna repair puts beside the outer south
bank's pins (``u_engine.u_bank3.u_macro_NNNN``) found no room in the gap and were moved
145 um down, below the bank. Of the 298 nets that crossed that bank's middle, 132 were
such a pin's net running down past the bank to its diode. The two 30 um channels beside
the bank then carried 61 and 58 nets on Metal4, against 62 tracks, with Metal2 held to
35% of its tracks by the routing adjustment.

Fix
---

* The capture region takes three rows. The other rows of the gap hold the pins'
  diodes and buffers. Three rows hold the 50 cells at 40 to 50%.
* Global routing keeps 0.35 of Metal2, 0.3 of Metal3 and 0.1 above, in place of 0.65,
  0.5 and 0.15. With the three-row region alone, global routing still left 187 tracks
  over the adjusted capacity. Detailed routing takes under a minute either way.

Global routing then ends one track over capacity (``GRT-9010 ... all have free
tracks``) and detailed routing with no violation. The crossing report of that run
(``route.bank_crossings.rpt``), in nets across each bank's middle and the layer's
tracks in that span:

================  =======================  =======================  ============  =====
Bank              west channel M2 / M4     east channel M2 / M4     TopMetal1     all
================  =======================  =======================  ============  =====
``u_bank0``       0 / 0 of 62 / 62         0 / 0 of 62 / 62         0 of 261      0
``u_bank1``       9 / 18                   12 / 20                  62 of 261     123
``u_bank2``       34 / 51                  22 / 33                  63 of 261     211
``u_bank3``       24 / 36                  15 / 23                  30 of 261     130
================  =======================  =======================  ============  =====

The inner south bank carries the most: the outer bank's bus, the ports on the south
edge and the north partitions' ``cancel_*`` nets.

Setup in the flow and at sign-off
---------------------------------

The flow leaves ``scan_en`` and ``test_mode`` switching, so that shift paths get hold
repair. At 7.35 ns that timed paths from ``test_mode`` through the reset select into
every partition's ``rst_n``, which exist in neither of sign-off's modes, and the route
stage reported -0.348 ns on them. Setup repair and the stage reports now hold the test
controls at their functional values, as sign-off's mode ``func`` does. Design and hold
repair still see them free.

The first sign-off of the new layout then failed one endpoint::

    FAIL  slack        35 of 36 items passed, 50 s
            fail setup/func/slow_1p08V_125C: -0.00927 ns (at least 0), rst_n to
            u_channel3/rst_n; 1 of 4786 endpoints miss, by 0.00927 ns in all

The reset select ``reset_n = test_mode ? rst_n : stage[1]`` was synthesized with its
consensus term (``rst_n & stage[1]``), so a path from the ``rst_n`` port stays timed with
``test_mode`` at 0. The port's 3.7 ns input delay from the mean arrival and the
partition's 0.68 ns setup at its ``rst_n`` pin leave 1.14 ns for the port buffer, the
select and the wire to the north partitions, now 2.2 mm away against 1.8 mm in release
1.0. The flow read 0.098 ns on that path, and sign-off, with 1.12 times the capacitance
and its own reference arrival, 0.107 ns less. The routed repair aimed at 0.15 ns, did
not reach it and was taken back.

* The ``rst_n`` port's kept buffer is a ``buf_8`` in place of a ``buf_2``.
* The routed repair keeps 0.3 ns of setup in hand. It then sized four cells on the
  reset paths and stopped at 0.217 ns in the flow. With 0.15 ns in hand and a 0.3 ns
  transition limit it reached 0.214 ns but added 1,274 cells, so the limit was left
  out.
* Holding the reset nets to TopMetal1 and TopMetal2 gained 0.02 ns and made the route
  stage's repair add 7,438 buffers. It was dropped.

Sign-off's ``slack`` and ``electrical`` checks then passed with 0.100 ns of setup and
0.068 ns of hold.

Before and after
----------------

Flow figures are the stage reports at the slow corner with the test controls held.
Sign-off figures are the worst over both modes and all corners.

===========================  ==============  =================  ==============  ==============
Figure                       release 1.0     first layout       regions of 3    final
===========================  ==============  =================  ==============  ==============
spine width                  858.24 um       656.64 um          656.64 um       656.64 um
die                          7,267,851 um²   6,848,725 um²      6,848,725 um²   6,848,725 um²
global route overflow        316 tracks      1,517 tracks       1 track         2 tracks
detailed route violations    0               550                0               0
flow setup, final            0.189 ns        not routed         0.098 ns        0.217 ns
flow hold, final             0.214 ns        not routed         0.200 ns        0.207 ns
sign-off setup               0.163 ns        -                  -0.009 ns       0.100 ns
sign-off hold                0.073 ns        -                  -               0.068 ns
top cell area                287,572 um²     -                  276,750 um²     273,234 um²
hold buffer area             1.84%           -                  -               0.53%
===========================  ==============  =================  ==============  ==============

Checks
------

The floorplan check of the top now follows the new orientations and bank places. Run on
release 1.0's placed top, it fails as it should::

    check orientation u_channel0: FAIL (MY, target R180 with the spine side and link pins towards the waist)
    check orientation u_engine.u_bank1.u_macro: FAIL (MX, target R0 with pins facing the waist)
    check north edge banks: FAIL (433.10 um below the core edge)

The same run showed that the check had failed every top chain since the partitions'
scan inputs were gated (``ends at 0 successors``), because it did not know the entry
gates. It walks through them now, and CI runs it on the top as well.

What was not run here: the whole sign-off of this layout in the working build found the
channel's GDS re-streamed since its own sign-off, so ``lvs`` stopped on
``inside/ec_channel``, and its DRC, reading the partitions in full, was stopped after 40
minutes. The figures in ``runs/signoff.csv`` were recorded from ``--only`` runs after the
channel was signed off again in that build. The clean-checkout release signs the channel
off first, and there both levels passed every check (*Clean-checkout sign-off and
release 1.1*).

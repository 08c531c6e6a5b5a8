Top DRC with the kit's extra rules
==================================

Until this run the top's sign-off ran the kit's DRC deck without its extra rules
(``decks.extra_rules = false``), because an earlier run of the whole deck on the merged
7.3 mm² layout had not finished in over an hour. The partitions run the whole deck in
their own sign-off.

The deck was run once more, whole, on the merged top GDS of commit ``ee98838`` (RTL
``622b80e8b913``), with a copy of the top's sign-off configuration that leaves out the
``[decks]`` table and its own output folder::

    signoff run build/fulldeck/dahlgren_ec.toml --only drc --out .../drc-full -j 4

It finished in 735 s with no marker. Sign-off now reads each partition that passed its
own sign-off as a black box, so the top's run covers the spine, the H-tree, the top's
routing and the joins to the partition pins, but not the inside of a partition again::

    PASS  drc          3 of 3 items passed, 735 s
            note: black boxes, not checked inside: ec_channel (passed in build/signoff/ec_channel/report.json)
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist (the kit's)
            note: density was not checked

=====================  ========  =======  ==================================
Deck part              Markers   Rules    Log
=====================  ========  =======  ==================================
front end, wells       0         main     ``front.log``, ``wells.log``
back end               0         main     ``back.log``
extra rules 0 to 5     0         extra    ``extra0.log`` to ``extra5.log``
=====================  ========  =======  ==================================

Since the whole deck takes about twelve minutes, the top's sign-off configuration no
longer turns the extra rules off, and every later sign-off of the top runs them (see
*Clean-checkout sign-off*). Density is not checked at the top by the sign-off command
(the note above); the layout has no metal fill of its own at the top level, and a chip
team's fill and density check remain open.

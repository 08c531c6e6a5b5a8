Antennas across the partition boundary
======================================

The channel's LEF abstract carries no antenna values, so the top's ``check_antennas``
sees no gate behind a partition input, and the kit's antenna deck counts a diode for
every layer of a net even when only a higher metal joins it. A ``link_dn_data`` or
``chain_in`` net of 500 um or more on Metal2 to Metal4, from a spine register into
``u_channelN``, could therefore break the ratio while the router, ``check_antennas``
and sign-off all pass.

Fix
---

The channel now places an ``sg13g2_antennanp`` diode beside every input pin but
``clk`` before its global route, at the pin's position moved into the core and then
legalized (107 diodes, about 12.6 um from each pin). The diode is joined to the pin by
the partition's own wiring on the pin's layer or below, so every top wire that reaches
the pin meets the diode on the same layer. The channel's route gave setup 0.335 ns and
hold 0.080 ns at the slow corner after the change, against 0.340 ns and 0.063 ns.

Check
-----

``make own-antenna`` runs a stricter copy of the kit's antenna deck on the merged top
GDS. The copy, made at run time in the build folder, counts a diode only on the
layers at and above the one that joins it to the gate, and treats every net as having
no diode for the limit of 200. ``make antenna-probe`` shows the difference on a small
layout of three gates under a 150 um Metal2 wire: one with no diode, one whose diode
joins the wire only on Metal3, and one whose diode joins it on Metal1::

    antenna probe: the kit's deck
    antenna markers: Ant.b_Metal2 1 at x = 1 um
    antenna markers: FAIL, 6 markers
    antenna probe: the stricter deck
    antenna markers: Ant.b_Metal2 2 at x = 1, 401 um
    antenna markers: FAIL, 12 markers

The kit's deck flags only the bare gate (x = 1 um), the stricter deck also the gate
whose diode joins on Metal3 (x = 401 um), and neither flags the third.

Results
-------

==========================================  ====================  =======  ========
Merged top GDS                              Deck                  Markers  Time
==========================================  ====================  =======  ========
commit ``ee98838``, no pin diodes           stricter              0        14 min
commit ``1f2a005``, pin diodes              stricter              0        14 min
==========================================  ====================  =======  ========

The stricter deck found no marker on the layout without the diodes either, so the
top's router had not built such a net. The diodes keep it so when the top's routes
change, and the check now runs in ``make own-checks`` on every sign-off.

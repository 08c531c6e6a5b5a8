Floorplan check on a damaged layout
===================================

``scripts/check_floorplan.tcl`` was run on a copy of the placed channel in which the
spectrum SRAM was turned to R0, one cell was moved into the workspace halo, and chain 1
was cut after its tenth flop. It failed with exit code 1::

    check keepouts: FAIL (4707 cells within 20.0 um of a macro)
    check orientation u_spectrum.u_macro: FAIL (R0, target MX with pins facing north)
    check chain 1: FAIL (10 flops, ends at 0 successors)
    check chain cover: FAIL (1654 of 3288 scan flops on the chains)
    floorplan check: 4 faults

Turning the SRAM in place also moved its outline over the cells placed beside it, which
the keep-out check counts. The same check passes on the layout that the flow builds. A
missing database makes it stop with exit code 1 as well.

The flow's own stops were seen to fail once each on the channel: a ``set_load`` on a port
that does not exist (``1 constraints match nothing``), output delays taken off the
``cancel_*`` ports (``There are 15 unconstrained endpoints``), the ``VDDARRAY!``
connection taken out of the grid stage (``unconnected supply: u_coef_even.u_macro/VDDARRAY!``),
and engine banks placed off the manufacturing grid at the top (``illegal macro:
u_engine.u_bank2.u_macro is off the manufacturing grid``).

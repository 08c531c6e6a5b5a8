Technology views
================

The first early sign-off run on the channel's placed DEF stopped before it checked
anything::

    [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology (viaTop1Array).
    [ERROR ODB-0421] DEF parser returns an error!

The flow had read the kit's own technology LEF, whose via rules (``viaTop1Array``) the
flow platform's LEF names differently (``viagen56``), and sign-off reads the platform's.
The two files also differ in the TopMetal1 pitch (2.28 um in the platform, 3.28 um in
the kit) and in the TopMetal2 spacing table, and the platform's cell LEF and Liberty
differ from the kit's.

Synthesis and every layout stage now take each view from the flow platform where it has
one and from the kit otherwise (the two-port SRAM), as sign-off does. TopMetal1 tracks
follow the platform's 2.28 um pitch. After the change the early check passed on the
channel's placed DEF and on the top's netlist:

=====================  =================  ==================
Early check            Before             After
=====================  =================  ==================
channel sdc            error, DEF read    20 of 20 passed
channel constrained    error, DEF read    19 of 19 passed
channel exceptions     error, DEF read    3 of 3 passed
top sdc                not run            20 of 20 passed
=====================  =================  ==================

The channel's sign-off configuration must hold its port budgets as ``[[timing.port]]``
entries (4.4 ns in and out in ``func``, 10 ns in ``shift``, driver ``sg13g2_buf_4``,
20 fF). Without them the sdc check fails on every port.

Scan outputs in functional mode
===============================

Without a gate at the chain ends, the placed channel (RTL ``fcee04b461a8``) missed setup
by 1.425 ns, on the path from each chain's lockup latch to its ``scan_out`` pin::

    Startpoint: scan_lockup_0 (negative level-sensitive latch clocked by clk)
    Endpoint: scan_out[0] (output port clocked by clk)
    Path Group: outputs
                                         2.730   data required time
                                        -4.155   data arrival time
                                        -1.425   slack (VIOLATED)

The latch opens on the falling edge, so its data leaves half a period late, and the
4.4 ns output budget leaves less than half a period. The top has the same path to its own
``scan_out`` ports, against 3.7 ns in functional mode.

The stitch now puts an AND gate with ``scan_en`` after each chain's end, so the scan
outputs are constant while ``scan_en`` is 0: sign-off's functional mode has no path there,
and the netlist still drives 0 on ``scan_out`` as the RTL does. Shift mode times the path
at 40 ns. The layout flow leaves ``scan_en`` switching, so its copy of the functional SDC
sets a false path to the scan outputs, and only there.

==========================  ================  ==============
Channel, slow corner        Without the gate  With the gate
==========================  ================  ==============
WNS (ns)                    -1.425            0.471
TNS (ns)                    -2.810            0.000
worst group                 outputs           clk
placed cells                33,265            33,094
==========================  ================  ==============

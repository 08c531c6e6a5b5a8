Partition scan inputs at the top
================================

Sign-off's equivalence checks failed on the routed top (the wider spine of
`top-routing.rst`_, RTL ``622b80e8b913``)::

    fail macros: 8 of 1304 macro inputs differ from the synthesised netlist:
      u_channel3/scan_in[0], u_channel3/scan_in[1], u_channel2/scan_in[0], ...
    error registers: 144 of 2065 registers' next states are undecided, with differences
      elsewhere: u_engine.u_datapath.product_ii[10], ...

The RTL ties each partition's ``scan_in`` to 0. The top's scan stitch joins each chain's
last top flop to a partition's ``scan_in``, so in functional mode that pin carries the
flop's data. The checks compare the inputs of every block, and an ``[[inserted]]`` entry
can name ports only (``u_channel*/scan_in* matches no port of the final netlist``). The
undecided registers, the engine's multiplier products, rest on random cycles, which the
check accepts only where nothing else differs.

A trial put an AND gate with ``scan_en`` before each partition's ``scan_in``, as the
stitch already does before each ``scan_out`` port, in a copy of
``scripts/scan_stitch.tcl``. In functional mode the pins are then 0, as in the RTL:

===============  =========================  ==========================
Check            stitch into the partition  with a gate before it
===============  =========================  ==========================
equiv            5 of 6, macros fail        6 of 6
rtl              4 of 6, macros fail,       7 of 7, 136 points on
                 144 registers undecided    random cycles
===============  =========================  ==========================

The eight gates add one AND delay to the shift path into each partition, timed at the
40 ns shift period. The scan shift simulation was not run with them.

.. _top-routing.rst: top-routing.rst

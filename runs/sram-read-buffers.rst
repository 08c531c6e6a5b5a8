Buffers at SRAM read pins
=========================

Both levels were built from scratch at commit ``c816aea``. The
placed channel had a buffer on 32 read pins: 21 of ``u_spectrum``, 10 of
``u_work`` and one of ``u_coef_odd``. The top had 25 on ``u_engine.u_bank0``, whose
read path had 0.920 ns at sign-off against 1.44 to 1.47 ns for the other banks. Every
buffer came from the place stage, where timing-driven placement, ``repair_design`` and
``repair_timing`` all insert buffers of these names.

The report
----------

``make sram-read-paths`` now lists every read pin of every SRAM with its net, the cell
that it drives and the pin's load. For each buffer or inverter on a read pin it names
the stage and the command lines that made it, and it times the read net without the
buffer: the buffer's loads are moved onto the read net, the net is estimated on the
placement, and the loads are put back. A buffer keeps a reason only if the net without
it breaks the pin's ``max_capacitance`` or ``max_transition`` from the kit's Liberty
view, or if its slack falls below the setup or hold margin of the command that made it.
Any other buffer, a buffer that no stage netlist or command explains, and logic on a
read pin fail the report. ``make sram-read-paths-fault`` puts a needless buffer on the
first read pin of the placed channel, and the report fails on it::

    sram read buffer u_coef_even.u_macro/A_DOUT[0]: sram_fault_buffer8725 (sg13g2_buf_1),
      no stage netlist holds it; with it 0.0116 pF over 39 um, slack 1.136 ns; without it
      on estimated wires 0.0084 pF over 33 um, slew 0.076 ns, slack 1.254 ns, fanout 1;
      limits 0.064 pF, 1.000 ns; reason: none
    sram read paths fault: the needless buffer failed the report, as it must

On the final layouts before the change, 44 of the 57 buffers had no reason, as the
first line below. The other 13, as the second, stood on nets of 357 to 539 um, where the
load without the buffer is 0.064 to 0.096 pF::

    sram read buffer u_spectrum.u_macro/A_DOUT[52]: max_cap6989 (sg13g2_buf_1), place
      stage, global_placement -density 0.70 -timing_driven (flow/ec_channel/place.tcl:19)
      or repair_design (flow/ec_channel/place.tcl:23); with it 0.0540 pF over 289 um,
      slack 1.387 ns; without it on estimated wires 0.0518 pF over 284 um, slew 0.192 ns,
      slack 1.630 ns, fanout 1; limits 0.064 pF, 1.000 ns; reason: none
    sram read buffer u_engine.u_bank0.u_macro/A_DOUT[2]: max_cap4097 (sg13g2_buf_1),
      place stage, ...; reason: max_capacitance 0.064 pF: load 0.0960 pF over 539 um of wire

At placement each buffer took 0.12 to 0.36 ns from its read path.

Cause and change
----------------

The buffered nets were long because their capture registers stood far from their pins.
In the channel, global placement drew the spectrum's registers towards the MAC
in the middle of the band, so that the registers of the outer pins stood up to 360 um
away, and the workspace's up to 400 um. At the top, the first placement held
``u_bank0``'s registers 35 um from their pins on average, but timing-driven placement
buffered 26 of its read nets and then spread the registers along the capture region,
up to 550 um from their pins. The other banks kept theirs within 80 um. The read nets
reach the 0.064 pF limit at about 355 um of wire, and the repairs buffered shorter
nets too, on their estimated loads.

The place stage of each level now fixes every capture register beside its read pin
after the first placement and the spare groups, before the chains are stitched
(``fix_capture_registers`` in ``flow/lib/macros.tcl``). A register goes into one of the
two rows nearest its pin, outside the halo and inside its capture region at the top,
on the nearest free sites, and every other register takes the second row because a
register (16.8 um) is wider than the pin pitch (11.2 um). The registers stay fixed
through timing-driven placement and design repair, and are freed for setup repair and
legalization, which may size and move them. The longest read net at sign-off is now
65 um in the channel and 37 um at the top, and no read pin of either level has a buffer.

Results
-------

Read-path slack in ns at the slow corner, at placement on estimated wires and at the
end on sign-off's extraction.

=================  ===============  ==============  ==============
SRAM               Buffered pins    Placement       Final
=================  ===============  ==============  ==============
``u_coef_even``    0, 0             1.188, 1.244    1.467, 1.435
``u_coef_odd``     1, 0             0.994, 1.238    1.435, 1.392
``u_spectrum``     21, 0            0.872, 1.353    1.311, 1.600
``u_work``         10, 0            0.788, 1.246    1.036, 1.615
``u_bank0``        25, 0            0.639, 1.252    0.920, 1.472
``u_bank1``        0, 0             1.228, 1.252    1.457, 1.484
``u_bank2``        0, 0             1.237, 1.253    1.467, 1.417
``u_bank3``        0, 0             1.238, 1.251    1.442, 1.417
=================  ===============  ==============  ==============

Each pair is before and after the change. Sign-off ran with ``--only slack,electrical``
(and ``clocks`` at the top), the top on the channel's views written from each channel's
sign-off. Cells and area are the flow's final figures without fill.

=====================  ======================  ======================
Figure                 Channel                 Top
=====================  ======================  ======================
setup slack (ns)       0.224, 0.333            0.731, 0.783
hold slack (ns)        0.073, 0.083            0.044, 0.072
cells                  35,072, 34,921          18,377, 18,379
cell area (um2)        510,389, 513,277        288,791, 292,608
hold buffers           359, 424                160, 194
=====================  ======================  ======================

Neither level's worst path is a read path. The channel's runs from ``u_mac.busy`` to the
partial products of ``u_multiplier0``, and the top's from ``rst_n`` to the reset pins of
the spare flops, and both moved with every layout tried. Freeing the registers right
after timing-driven placement gave 0.249 ns in the channel but 0.279 ns at the top,
whose repair on the global routes added 7,224 ``load_slew`` buffers, some of them on the
reset paths. Freeing them after setup repair gave 0.172 ns in the channel and 0.836 ns
at the top. With the first of these, changing only the channel left the top at
0.476 ns, and changing only the top 0.457 ns. The change keeps the registers fixed until
design repair is done, where neither level fell.

Open items
----------

* Release 1.4's record gives 17 buffers at the spectrum SRAM and 22 at ``u_bank0``. The
  current commit builds with 21 and 25, and these are the figures above.
* ``make check-floorplan-ec_channel`` fails its ``spare_flops`` rule before and after
  the change (reset pins share no net). The top passes every rule.
* The cell area grew by 0.6% in the channel and 1.3% at the top, mostly in larger
  cells. In the channel 41 more capture registers were sized up for their longer
  outputs, and hold buffers went from 0.72% to 0.95% of the cell area.
* The whole sign-off, the timing views' own checks and the equivalence proofs were not
  run on the new layouts.

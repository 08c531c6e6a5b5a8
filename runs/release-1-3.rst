Release 1.3: the overrange flag as a metal-only change
=======================================================

Release 1.3 adds ``overrange`` in bit 2 of every channel's ``STATUS`` (*Dahlgren-EC
interface*, Registers) as a change on release 1.2's routed channel made of spare cells
and new wires alone. The RTL, scripts and constraints of release 1.2 are unchanged, so
``make`` still rebuilds its databases; the RTL, model and testbench changes are patches
under ``eco/overrange/`` that ``make`` applies to a copy, and ``eco/overrange/change.tcl``
makes the change on the rebuilt database. The top's database is release 1.2's; only its
stream takes the changed channel.

The change in the layout
------------------------

The flag needs the set pulse at the error unit and the flag, its clear and its read path
at the chain node, 1.3 mm apart. The error step's last-cycle decode is the data input of
register ``u_error.done``, and the magnitude OR's bit 14 is register
``u_error.magnitude[14]``, 240 um west of it. The chain node's message registers stand
at the channel's spine side, 10 to 60 um from the west edge at y = 669 to 711 um. The
picture below shows the change placed before routing, with the used spares, the
registers they join (yellow) and the new connections as straight lines.

.. image:: ../doc/ec_channel_overrange_plan.png
   :width: 480
   :alt: Channel with the used spares and the flylines of the change

Four groups are used: group 11 beside ``u_error.done`` holds the set NAND and the
``buf_4`` that drives the set to the chain node; group 21, at the chain node, holds
the flag (its scan flop), the message decode, the read-and-clear mux and the next-state
AOI; groups 17 and 26, 230 um away, hold the rest of the decode, the OR into the
chain's bit 2, the clear and the reset inverter. The set wire is 1,314 um long on
Metal2 to Metal5. The flag resets on its data input like every other register, and its
reset pin is held high by a spare inverter of its own group whose input is tied low.
One functional pin moves: the data input of ``u_chain_node.chain_out_data[2]`` now
comes from the spare NAND that ORs the flag into a ``STATUS`` read.

==================  ==============================================  =======================
group (centre, um)  cells used                                      job
==================  ==============================================  =======================
11 (949, 304)       ``nand0``, ``buf``                              set and its driver
21 (33, 693)        ``flop``, ``inv0``, ``inv1``, ``nor0``,         flag, tie-high, decode,
                    ``nor1``, ``nand0``, ``nand1``, ``mux``,        read and clear select,
                    ``aoi``                                         next state
17 (165, 580)       ``nor0``, ``inv0``, ``nand0``, ``inv1``,        message valid, OR into
                    ``nand1``                                       bit 2, clear
26 (165, 807)       ``nand0``, ``nand1``, ``inv1``                  keep, address decode,
                                                                    reset
==================  ==============================================  =======================

``reports/final.spares.rpt`` of the change lists each used spare with what it does now,
from ``used_spares.txt``, which the proofs, the hold-buffer figure and the floorplan
check read as well.

How it was routed
-----------------

The first try followed the usual metal-only recipe in one session: incremental global
route, the new connections, the touched nets' wires destroyed, detailed route with the
design's top layer lowered to Metal5. It left 2,408 violations and moved 327 nets, 174
of them off TopMetal1, because the router routes anew every net with wire above its top
layer. With the layer range given to the touched nets alone (``set_net_routing``) the
route was clean, but two untouched nets still moved to give the new pins access
(``_09608_`` near group 17, ``net8938`` near group 26). ``dont_touch`` on every other
net changed nothing.

The route therefore runs in a session of its own (``eco/overrange/route.tcl``) in which
every other net becomes a special net with its wires as fixed shapes, which the router
never moves; only the 38 touched nets are routed, on Metal2 to Metal5, and
``eco/overrange/splice.py`` copies their wiring into the edited DEF. In that session
``spare_26_inv0`` had no pin access (DRT-0073, its output shut in by a held wire), so
the address inverter is ``spare_26_nand1`` with both inputs joined. The set NAND first
stood in group 10, beside the magnitude register, and made the decode net into
``u_error.done`` 330 um longer; the flow then showed its weak driver 0.78 ns slower on
the test-mode path from ``rst_n`` (-0.810 ns), so the NAND moved to group 11, beside
``u_error.done``.

``eco/overrange/wire_diff.py`` compares the change's DEF with release 1.2's net by net::

    SPECIALNETS: 2 before, 2 after, 0 added, 0 removed, 0 with other pins or wires
    NETS: 34980 before, 34998 after, 18 added, 0 removed, 20 with other pins or wires
      masks touched: Metal1, Metal2, Metal3, Metal4, Metal5, via Via1_XY, via Via1_YY,
        via Via2_YX, via Via3_XY, via Via4_YX
      nets changed outside the change's own list: 0

The 20 changed nets are the sources that gained a load (the chain node's message
registers, ``u_error.magnitude[14]``, the decode into ``u_error.done``, the reset select
and the flag), the old input of ``chain_out_data[2]``, and the tie nets of the used
groups. Nine masks change: Metal1 to Metal5 and Via1 to Via4. The fewest that a change
with pins on Metal1 and a 1.3 mm wire can take is about five (Metal1 to Metal3 with
Via1 and Via2); the router used Metal4 and Metal5 for the set wire and the 230 um nets
to groups 17 and 26. TopMetal1, TopVia1 and every via and wire of the power grid and of
the clock tree are unchanged. The route left no router violation, no antenna violation
(without a diode) and no open (``check_wiring``), and the changed placement and base
layers give release 1.2's digest.

Before and after
----------------

Channel and top figures are sign-off's, flat and clock figures the own checks', from
the working build; the release run below gave the same.

=========================  ==========================  ==========================
figure                     release 1.2                 release 1.3
=========================  ==========================  ==========================
placed cells (channel)     35,061                      35,061, none added, removed,
                                                       resized or moved
used spares                0                           19 (18 gates, 1 flop) in
                                                       groups 11, 17, 21, 26
nets rerouted (channel)    -                           38 (18 new, 20 with new pins)
masks changed              -                           Metal1 to Metal5, Via1 to Via4
top database               -                           unchanged (DEF byte for byte)
channel setup / hold       0.225 / 0.066 ns            0.224 / 0.066 ns
top setup / hold           0.347 / 0.042 ns            0.347 / 0.042 ns
flat setup slow / hold     0.217 / 0.038 ns            0.217 / 0.038 ns
fast
shift setup flat, slow     6.416 ns                    6.431 ns
new paths, slow corner     -                           setup 1.769 ns (flag),
                                                       2.580 ns (chain bit 2)
new paths, fast corner     -                           hold 0.426 ns (flag),
                                                       0.507 ns (chain bit 2)
hold buffers               0.78% / 0.49%               0.78% / 0.49%, used spares
                                                       counted as logic
tap spread, slow / fast    0.85 / 0.58 ps              0.85 / 0.58 ps
skew, slow / fast          0.33 / 0.13 ns              0.33 / 0.13 ns
insertion, slow / fast     2.32 / 0.97 ns              2.32 / 0.97 ns
IR, both levels            VDD 0.110%, VSS 0.075%      VDD 0.110%, VSS 0.075%
power, channel / all       26.17 / 127.3 mW            26.17 / 127.3 mW
wire, channel              1,654,363 um                1,659,329 um
die                        6,848,725 um²               6,848,725 um²
=========================  ==========================  ==========================

The new paths are read by ``make new-paths-overrange`` on sign-off's extraction in mode
``func`` (``reports/new_paths_*.rpt``). In the flow's own report, which leaves
``test_mode`` free, the worst setup path of the channel is the test-mode path from
``rst_n`` through the decode into the flag, -0.288 ns against the partition's 4.4 ns
input budget; that path exists only with ``test_mode`` at 1, where mode ``shift``
times it at 40 ns.

Checks of the change
--------------------

* Sign-off: ``ec_channel-overrange`` passed every check, frozen included (base layers,
  placement, clock tree, pins, outline, TopMetal1 and TopVia1), with goals of zero cells
  added, removed, resized and moved. Its ``equiv`` compares the changed netlist with the
  synthesized patched RTL, and ``rtl`` with the patched RTL.
* The own proof of the changed channel keeps the used spares and passed in 13 s;
  ``make own-equiv-channel-overrange-fault`` moves the set NAND's input from
  ``u_error.magnitude[14]`` to bit 13, and the proof found the difference at
  ``chain_out_data[2]`` after 368 s.
* ``make overrange-digest-fault`` moves one cell by one site in a copy of the start DEF,
  and the digest check fails and names it. ``make overrange-wires-fault`` leaves one
  rerouted net out of the change's list, and the wire comparison fails on it.
* ``make overrange-unit-test`` holds the error unit to the model on 47 blocks, 16 of
  which set the flag, the four boundary values of ``e`` among them; with bit 13 in place
  of bit 14 it fails 14 checks.
* The four-state reset run reads ``STATUS`` of every channel after reset: all 0, none
  unknown, on the patched RTL and on both final netlists.
* The bench's ``underrun_overflow`` run ends with the echo turn (*Top-level testbench*,
  Echo turn): ten blocks at step shift 3 on a strong echo, whose sign then turns; the
  flag sets in frames 12 to 14 of every channel as the frame model predicts, a clear
  after the set clears it, a clear in the cycle of the set leaves it set, a write of
  bit 2 alone keeps channel 3's underrun, and after a reset alone in mid-traffic the
  first accepted packet reads ``STATUS`` 0.

Release run
-----------

Release 1.3 is commit ``b9c3ce9``. A fresh clone with an empty build folder, on the
pinned thread counts (``THREADS = 4``, ``SIGNOFF_THREADS = 8``), ran::

    make signoff SIGNOFF_FLAGS=--release && make handoff

so that every sign-off run of ``make signoff`` is the release run. ``make signoff``
took 65.5 minutes and ``make handoff`` 24 s. The rebuilt release 1.2 databases gave the
recorded digest, and the DEF and GDS of both levels and of the change equal those of the
working build byte for byte::

    SIGNOFF PASS ec_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS dahlgren_ec: 31 passed; not applicable: frozen, rebuilt, faults
    own checks: all passed
    [   3.8 s] PASS: placement and base layers of ec_channel, dahlgren_ec match release 1.2
      nets changed outside the change's own list: 0
    SIGNOFF PASS ec_channel-overrange: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS dahlgren_ec-overrange: 32 passed; not applicable: rebuilt, faults
    PASS: error unit, overrange pulse and error_shift match the model
    PASS: the check failed on the moved cell and named it
    wires fault: PASS, the comparison failed on u_chain_node.in_valid
    equivalence fault: PASS, the checker found the moved input
    antenna markers: PASS, no marker
    equivalence: PASS after 8 s of a budget of 900 s
    own checks: all passed
    handoff sign-off: ec_channel-overrange judged PASS on the layout handed off
    handoff sign-off: dahlgren_ec-overrange judged PASS on the layout handed off

A release run leaves out the kit's extra DRC rules at the top, so ``signoff run --only
drc`` ran the whole deck on both tops of the same build afterwards: ``dahlgren_ec``
passed in 531 s and ``dahlgren_ec-overrange`` in 471 s, with no marker. Sign-off's
figures of the change: channel setup 0.224 ns and hold 0.066 ns, ``cells_added``,
``cells_removed``, ``cells_resized`` and ``cells_moved`` 0, ``nets_rerouted`` 38; top
setup 0.347 ns and hold 0.042 ns, power 127.33 mW (127.30 mW in release 1.2).

What failed or is unchecked
---------------------------

* Sign-off's frozen check of the top stops when its start equals the final layout
  ("frozen.start is the final layout itself"), and the top's DEF is release 1.2's byte
  for byte. The top's frozen table therefore starts from release 1.2's top netlist and
  keeps ports, netlist, logic and clock tree; the goals on moved cells and rerouted nets
  could not be measured there. ``make overrange-top-unchanged`` stands in: the DEF equals
  release 1.2's, and the merged top's placement and base layers give release 1.2's
  digest.
* The top's first mutant draw on the patched RTL caught 25 of 30 (85 needed), with a
  survivor in the changed ``STATUS`` clear of channel 3 (a write cleared underrun
  whatever its bit 0). The bench gained the channel 3 case above, and the draw then
  passed both bars.
* The echo turn's adaptation is short: ten blocks at step shift 3 cancel about 2 dB of
  the echo before the turn. That is enough for the turned echo to leave the receive range
  in every channel, but it is not a converged filter.
* The changed channel's database is read back from its DEF, so it lacks release 1.2's
  hold marks on the spare cells and the floorplan figures that the placed database
  holds; the floorplan check of the change therefore runs on release 1.2's placed
  channel with the list of used spares.
* The abstract LEF of the changed channel lists the same shapes as release 1.2's, with
  the supply pins first. Its Liberty views have release 1.2's pins and arcs; table
  indices differ in the last digit, so the table templates are numbered in another
  order, and the values move by the new loads.

Top repair in sign-off's modes
==============================

The top's layout flow repairs and reports timing against the same constraints that
sign-off reads, and its hold buffers at the spine's link-up and chain registers were
measured and partly taken out. Both changes are in ``flow/dahlgren_ec/`` alone. The top
was rebuilt with ``make THREADS=4 gds-dahlgren_ec`` on release 2.1's RTL (``10d21810a056``)
in the mission grade. The channel was rebuilt by the same call because the speed grade's
commit changed its constraints' text, and its synthesized netlist, final DEF, GDS and
views came out byte-equal to release 2.1's. The top was judged with
``signoff run signoff/dahlgren_ec.toml --only slack,clocks,electrical --out build/q-top``
and with the own checks on that extraction (``TOP_RUN=../q-top``).

Repair in the modes
-------------------

The flow set ``::test_controls_free``, so the functional SDC left ``scan_en`` and
``test_mode`` switching, and only setup repair and the stage reports held them at 0.
Design and hold repair and the ECO stage's first report saw paths that neither of
sign-off's modes has, from ``test_mode`` through the reset select into the partitions'
``rst_n``::

   eco: before repair, setup -1.375 ns, hold 0.129 ns
   eco: slow and fast, setup -1.501 ns, hold 0.027 ns

Each stage from placement on now times mode ``func`` with ``dahlgren_ec.func.sdc`` and
mode ``shift`` with ``dahlgren_ec.shift.sdc``, each with its own case analysis, as scenes
of the router's timer at every corner that the stage times. Every repair and report
sees both, and hold repair mends the shift paths in their own mode. A run with the shift
mode's hold uncertainty raised to 0.15 ns showed it. The repair took the worst shift hold
at a scan data pin from -0.078 ns to +0.059 ns. The ECO stage's first report now reads::

   eco: before repair, mode func, slow corner, setup 0.767 ns, hold 0.178 ns
   eco: before repair, mode func, fast corner, setup 2.168 ns, hold 0.029 ns
   eco: before repair, mode shift, slow corner, setup 6.919 ns, hold 0.178 ns
   eco: before repair, mode shift, fast corner, setup 8.734 ns, hold 0.029 ns

Three things needed care once the test controls were constant. Design repair buffers
the nets of constant ports only with ``-case_ports``, which now keeps ``scan_en``'s tree
(347 buffers and inverters). ``buffer_ports`` leaves constant ports out, and mode ``func``
holds the scan outputs at 0 through their gates, so the clock stage buffers
``scan_out[2]`` to ``scan_out[5]`` itself. Without that, sign-off's electrical check
failed on those four ports. The spare insertion sets and then clears the case analysis
on ``test_mode`` to find the reset select, so the place stage reads the modes after it.
Before that change the place stage reported a path from ``test_mode`` at 0.401 ns.

Each repair now lists the cells that it adds or resizes in
``build/dahlgren_ec/reports/STAGE.repairs``. ``make own-repair-paths`` times the final
database in both modes and asks for a path through every listed cell. An added hold
cell must delay a path with a hold check, and any other cell must be timed in some mode
or buffer a net that both modes hold constant. ``make own-repair-paths-fault`` puts a hold
buffer behind ``test_mode``'s port buffer, which only free test controls time::

   repair paths: untimed hold_test_mode_fault (fault hold added, func: constant, shift: constant)
   repair paths: FAIL, 1 repaired cells lie on no path of mode func or shift
   repair path fault: the check refused the buffer on test_mode alone, as it must

.. list-table:: Cells listed by the repairs, final top
   :header-rows: 1
   :widths: 40 16 44

   * - Repair and change
     - Cells
     - Timed in
   * - hold, added (clock, route, ECO)
     - 351
     - mode ``func`` with a hold check, every one
   * - setup, added or resized
     - 1,599
     - ``func`` 1,594, ``shift`` 4, constant in both 1
   * - design, added or resized
     - 3,015
     - ``func`` 1,629, ``shift`` 17, constant in both 1,369
   * - removed by a later step
     - 191
     - not judged

The 1,370 cells on constant nets are 640 tie cells, 373 buffers behind a tie cell, 347
cells of ``scan_en``'s tree and 10 of ``test_mode``'s. Release 2.1's final top had no
repair lists. Listed by name instead (``hold``, ``rebuffer``, ``remap``, ``fanout``,
``load_slew``), its cells also pass: all 419 hold buffers delay a hold path of mode
``func``, and its 790 untimed rebuffers and 9 fanout buffers lie on the same constant
nets. The free test controls cost false reports, not cells that survived.

Hold buffers at the spine
-------------------------

Release 2.1's hold buffers were taken for a later clock behind the spine's new gates.
Flat timing on sign-off's extraction of both releases does not bear that out. The gated
link-up and chain registers stand within 0.025 ns of the top's mean register arrival,
as they did in release 2.0. What moved is the whole spine, on purpose: release 2.1
brought it from 0.13 ns (fast) and 0.28 ns (slow) ahead of the partitions onto their
mean. The partition registers that launch into the spine lost that lead, and the paths
from them now meet hold by 0.13 to 0.2 ns at fast without a buffer.

The buffers are the route stage's padding, not repairs of misses. Release 2.1's route
log reads ``No hold violations found`` and ``181 endpoints meet hold too narrowly for
coupling and variation``, and 217 of that stage's 242 buffers went before the
link-up and chain registers. Two things made those paths narrow there. The clock stage
sets the spine's chain on placement estimates, and on global routes the spine stood
0.27 ns (slow) and 0.14 ns (fast) after the partitions, which only the ECO stage's
balance undid. With that balance moved ahead of the route stage's repair, the tree
builder's own choices showed. It spent skew on timing and left single gated branches up
to 0.08 ns (slow) after the spine's mean on routed wires, and the flat skew rose to
0.208 ns (slow) and 0.117 ns (fast).

The route stage now balances the spine's and the banks' chains on the global routes at
both corners before it repairs (``balance_spine``, which the ECO stage shares), and the
clock stage builds the spine's tree for skew alone (``clock_tree_synthesis -no_timing``)::

   route: slow, partitions' mean 2.059 ns, spine's mean 2.229 ns
   route: slow, spine's mean 2.023 ns against the partitions' 2.059 ns
   route: fast, spine's mean 0.857 ns against the partitions' 0.835 ns

.. list-table:: Flat clock arrival on sign-off's extraction, fast (slow), ns
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 2.0
     - Release 2.1
     - This run
   * - top's registers, mean
     - 0.778 (1.865)
     - 0.937 (2.271)
     - 0.934 (2.247)
   * - partitions' registers, mean
     - 0.908 (2.140)
     - 0.937 (2.250)
     - 0.926 (2.218)
   * - ``spine_link_up_data`` against the top's mean
     - +0.002 (+0.013)
     - +0.007 (+0.001)
     - +0.002 (+0.002)
   * - ``spine_chain_data`` against the top's mean
     - -0.003 (-0.007)
     - -0.024 (-0.030)
     - +0.006 (+0.004)
   * - link-up capture after launch, by partition
     - -0.155 to -0.138
     - +0.005 to +0.028
     - +0.014 to +0.019
   * - chain capture after launch, partitions 0 to 2
     - -0.131 to -0.120
     - -0.004 to +0.002
     - +0.036 to +0.042

``make spine-arrivals`` writes these figures (``scripts/spine_arrivals.tcl``), and
``SIGNOFF_OUT`` points it at another build's sign-off runs. The hold buffer check now
also counts the buffers by the group of the pins that they delay, a chain of buffers at
its end:

.. list-table:: Top's hold buffers by group
   :header-rows: 1
   :widths: 40 20 20 20

   * - Group
     - Release 2.0
     - Release 2.1
     - This run
   * - ``spine_link_up_data``
     - 0
     - 155
     - 95
   * - ``spine_chain_data``
     - 2
     - 62
     - 64
   * - bank ``A_DIN``, four banks
     - 199
     - 167
     - 192
   * - bank ``A_ADDR``
     - 12
     - 13
     - 17
   * - output ports
     - 50
     - 0
     - 0
   * - other groups
     - 16
     - 22
     - 31
   * - all, share of cell area
     - 279, 0.83%
     - 419, 1.48%
     - 399, 1.14%

The balance alone took the buffers before the link-up and chain registers from 217 to
151. Building the tree for skew alone put every gated link-up and chain branch within
0.01 ns (fast) of the spine's mean and the skew back to release 2.1's, but left those
buffers at 159. With the spine and its gated branches on target, the route stage still
pads the paths from the partitions, which meet hold there by 0.15 to 0.25 ns at fast.
Only a capture ahead of the launch, as in release 2.0, or a smaller padding would take
them out, and neither was tried.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.1
     - This run
   * - sign-off setup, worst of both modes
     - 0.678 ns
     - 0.795 ns
   * - sign-off hold, worst of both modes
     - 0.086 ns
     - 0.090 ns
   * - ECO stage's setup before repair
     - -1.375 ns (controls free)
     - 0.767 ns (``func``, slow)
   * - flat setup ``func`` slow, hold ``func`` fast
     - 0.151, 0.068 ns
     - 0.151, 0.075 ns
   * - flat setup ``shift`` slow
     - 6.302 ns
     - 6.838 ns
   * - skew, slow and fast
     - 0.174, 0.074 ns
     - 0.173, 0.073 ns
   * - insertion, slow and fast
     - 2.336, 0.972 ns
     - 2.303, 0.963 ns
   * - tap spread, slow and fast
     - 3.73, 1.21 ps
     - 3.07, 1.19 ps
   * - sign-off clock slew
     - 64.5 ps
     - 52.8 ps
   * - hold buffers, count and area
     - 419, 3,923 um²
     - 399, 3,117 um²
   * - setup rebuffers, logic rebuilt (``remap``)
     - 1,957, 333
     - 2,162, 0
   * - design repair buffers (``fanout``, ``load_slew``, ``max_length``)
     - 62, 31, 1
     - 99, 15, 0
   * - output port buffers (``buffer_ports`` and scan outputs)
     - 86
     - 82
   * - final cell area (flow)
     - 272,140 um²
     - 279,561 um²

Sign-off's slack, clocks and electrical groups pass, and so do ``own-hold-buffers``,
``own-clock-targets``, ``own-flat-timing`` in both modes at both corners,
``own-repair-paths`` and its fault, ``own-scan-shift``, ``own-equiv-top`` (5 s),
``own-xstate``, ``htree-report-dahlgren_ec`` and the placed top's floorplan checks and
their faults. The speed grade's top (``make GRADE=150``) builds with the same scripts,
and its repaired cells pass ``own-repair-paths``.

What failed or went unchecked
-----------------------------

* The final cell area grew by 7,421 um² (2.7%). With the fast corner timed there, the
  route stage's setup repair sized up 1,498 cells that met setup. Power was not measured
  again.
* Only sign-off's slack, clocks and electrical groups ran. DRC, LVS, antennas, IR drop,
  power, the views and the hand-off were not run on this layout.
* The speed grade's top was not judged by sign-off.
* The route stage still adds 136 buffers before the link-up and chain registers, and the
  ECO stage 23. The channel's chain registers launch about 0.02 ns ahead of the
  partitions' mean, so the spine's chain registers capture 0.036 to 0.042 ns (fast)
  after their launch.
* Release 2.1's cells were judged by name, so a hold buffer that free controls put on a
  path that ``func`` also times cannot be told from one that ``func`` needed.

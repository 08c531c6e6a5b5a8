Release 1.4: timing views that bound flat timing
================================================

Release 1.4 writes the Liberty views of both levels anew, so that a timer that
reads them bounds flat timing at every partition pin and top port. No layout, RTL,
constraint or testbench changes: the flow still reads the views that release 1.2's
scripts write, ``make`` rebuilds the databases of releases 1.2 and 1.3 with the
recorded digest, and their DEF and GDS equal release 1.3's byte for byte. The new
views are written after sign-off from its netlists and extraction
(``flow/views.mk``), and the top's sign-off configurations and ``make handoff`` read
them (*Dahlgren-EC integration*, Timing views).

The terms
---------

Before any change, the top was timed on five views of the channel at
``u_channel0/chain_in_valid`` and one pin of every port group, at slow and fast:
release 1.3's view, the same view written on sign-off's extraction, that view
without derates, that view with the constraints' driving cells, and release 1.4's
view. ``make view-terms`` writes the table (``build/checks/views/terms/terms.txt``,
by ``scripts/view_terms.py``); a few rows, slack on the view less flat slack in ps
(the whole table is in section Tables):

.. code-block:: text

   pin                corner check  release13 extraction   twice    left in_checks  driver  clk_slew  spread data_slew
   chain_in_valid     slow   setup       -9.0       -9.4    +0.0    +0.4     -93.9    +0.0     +36.2     0.6    -131.1
   chain_in_valid     slow   hold        +8.6       +9.0    +0.0    -0.4     -91.5    +0.0     -40.0     0.7    +118.5
   chain_in_valid     fast   setup      -44.8      -45.1    +0.0    +0.2     -38.2    +0.0     +10.7     0.4     -35.5
   chain_in_valid     fast   hold       +49.3      +49.5    +0.0    -0.2     -37.4    +0.0     -11.8     0.4     +32.1
   link_up_data[0]    slow   setup      -28.3      -28.9    +0.0    +0.6      +0.0    +0.0     -38.1     0.6         -
   link_up_data[0]    fast   setup      +26.9      +26.9    +0.0    +0.1      +0.0    +0.0     -11.2     0.4         -
   cancel_valid       fast   setup      +36.0      +36.0    +0.0    +0.0      +0.0    +0.0     -11.2     0.4         -
   tx_valid           slow   hold       +19.4      +19.8    +0.0    -0.3    -129.8    +0.0     -40.0     0.7     +23.5
   rst_n              fast   hold       +37.6      +38.2    +0.0    -0.6     -36.5    +0.0     -11.8     0.4     +24.6

The release 1.3 difference is the sum of ``extraction``, ``twice`` and ``left``. The
plan expected three terms, and the table shows none of them open:

* The ``clk`` slew and the data pin's slew. The writer's check arcs are tables in both,
  from 0 to 2.5 ns, and its clock-to-output arcs are tables in the ``clk`` slew and
  the load, so the top's timer looks each copy up at its own slews. The columns
  ``clk_slew`` and ``data_slew`` give what the tables carry against an ideal edge: up
  to 40 ps for the tap and 144 ps for the data pin at slow, 12 and 46 ps at fast. The
  four copies' taps differ by 0.6 ps at slow and 0.4 ps at fast. A view written with
  another input transition in its session is byte-equal, so there is no session slew
  to set.
* The derates. The writing session's 5% derates reach the check arcs (column
  ``in_checks``, 86 to 144 ps at slow, 36 to 59 ps at fast), and release 1.3's views
  already had them. The writer leaves the delay arcs without derates whatever the
  session's are (``twice`` is 0: the two sessions' delay arcs are equal), and the
  top's timer derates them.
* The clock port's driving cell: a view written with it is equal too (``driver``).

``left`` is under 1 ps at the output pins as at the inputs, so the top's timer derates
the views' delay arcs just as flat timing derates the cells behind them.

What is left is the extraction. Release 1.3's views were written from the final
database on the layout flow's own extraction at the corner's RC, while flat timing
and sign-off read sign-off's extraction, whose wires have more resistance. On the
channel's clock tree and pin paths that makes flat timing up to 50 ps later than
the view at fast, and moves it either way by up to 29 ps at slow. On sign-off's extraction the view is within
0.8 ps of flat timing at every one of these pins.

The mean-arrival reference of the port budgets differs too: flat timing's register
lies inside a partition, 100.9 ps later at slow and 51.2 ps at fast than the spine
register that the views pick. The check times flat with the views' register, so
paths from and to top ports count from one point in both sessions.

The views
---------

Each view is written from sign-off's netlist and extraction in two sessions with one
corner loaded, with and without the derates, and ``scripts/merge_views.py`` takes the
check arcs from the first and the rest from the second. The two-session merge changes
nothing in the delay arcs of this writer, as the terms show, and keeps a writer that
derates them from counting the derate twice. The top's views are written from the flat
design, with ``test_mode`` at 0 and ``scan_en`` free in mode ``func`` and both at 1 in
mode ``shift``, for both levels.

The top's wrapper showed what the channel's views do not: the top's ports
``scan_in[0]``, ``[1]``, ``[6]`` and ``[7]`` run 0.09 to 0.13 pF of wire to their
first buffer. A view pin is one lumped capacitance, so the hand-off driver's delay
into it is up to 27 ps longer than into the extracted wire, and the views were up to 26 ps optimistic for hold and 28 ps
pessimistic for setup there, and 1.9 ps at every other input through the same effect
at ``clk``. Four ways of moving the top's arcs for the hand-off driver were tried:

==========================================================  ===========================
Arcs of the top's views                                     worst pin against the bars
==========================================================  ===========================
as written                                                  ``scan_in[7]`` hold +26.4 ps
moved by the driver's delay at each input                   two pins, up to +2.3 ps
as above, and at ``clk`` by its delay and along its slew    ``scan_in[7]`` hold +3.1 ps
as above, and each input along its data slew                ``scan_in[7]`` hold +3.8 ps
inputs moved by the arrival at the port's loads             ``scan_in[7]`` hold +14.1 ps
==========================================================  ===========================

The third is kept: it takes the ``clk`` term out of every port (1.9 ps to 0.6 ps) and
leaves one pin check past the bound where the second leaves two, the hold of
``scan_in[7]`` at slow in both modes, 1.1 ps over. The rest of that pin's difference
is most likely the wire's delay under the driver's own waveform, which a move at the
pin cannot hold; it was not traced further. It stands in ``signoff/pending`` and in
``checks/view_exceptions.txt``, and the check ends OPEN on it.

The check
---------

``make own-views`` runs in ``make signoff`` on both designs. It times each mode at each
corner on the views and flat and fails when a pin is more than 2 ps optimistic or 20
ps pessimistic, or has a flat path and no arc unless listed. ``make own-views-fault``
shows it failing in each half, and ``scripts/view_groups.py`` set release 1.3's views
(the channel's in both modes, since release 1.3 had no shift views, and the top's
views of release 1.3) beside release 1.4's, largest optimism/pessimism in ps (every
port group is in section Tables):

.. code-block:: text

   channel half
   group            check                func slow               func fast              shift slow              shift fast
   chain_in_valid   hold        8.6/0.0 -> 0.0/0.5     49.3/0.0 -> 0.0/0.3      8.6/0.0 -> 0.0/0.5     49.3/0.0 -> 0.0/0.3
   link_dn_data     hold       5.7/18.2 -> 0.0/0.4     45.9/0.0 -> 0.1/0.2     5.7/18.2 -> 0.0/0.4     45.9/0.0 -> 0.1/0.2
   link_up_data     setup      0.0/36.5 -> 0.9/1.7     31.6/0.0 -> 0.2/0.5     0.0/36.6 -> 0.9/1.7     31.6/0.0 -> 0.2/0.5
   chain_out_data   setup      4.9/14.4 -> 0.9/1.7     49.9/0.0 -> 0.2/0.5     4.9/14.4 -> 0.9/1.7     50.0/0.0 -> 0.3/0.5
   cancel_sample    setup      6.8/22.3 -> 1.3/0.0     50.9/0.0 -> 0.4/0.3     6.7/22.2 -> 1.3/0.0     50.8/0.0 -> 0.4/0.3
   rst_n            setup       0.0/2.4 -> 0.2/0.5     0.0/32.7 -> 0.8/0.0   1488.3/0.0 -> 0.2/0.5    556.0/0.0 -> 0.8/0.0
   scan_out         setup                   - -> -                  - -> -     28.2/0.0 -> 1.1/1.6     56.9/0.0 -> 0.3/0.1

   top half
   group            check                func slow               func fast              shift slow              shift fast
   cfg_valid        setup      0.0/60.8 -> 0.4/0.0     0.0/36.7 -> 0.0/0.0     0.0/60.8 -> 0.4/0.0     0.0/36.7 -> 0.0/0.0
   tx_sample        hold       31.4/0.0 -> 0.0/0.6     68.5/0.0 -> 0.0/0.3     31.4/0.0 -> 0.0/0.6     68.5/0.0 -> 0.0/0.3
   cancel_sample    setup     37.4/26.9 -> 0.0/1.6     66.6/0.0 -> 0.0/1.0    37.5/27.0 -> 0.0/1.5     66.6/0.0 -> 0.0/1.0
   rst_n            setup       6.3/0.0 -> 0.0/1.0      9.6/0.0 -> 0.0/0.1   1051.0/0.0 -> 0.0/0.4    456.9/0.0 -> 0.0/0.1
   scan_in          hold       35.0/0.0 -> 3.1/0.6     54.0/0.0 -> 0.0/2.3     35.0/0.0 -> 3.1/0.6     54.0/0.0 -> 0.0/2.3
   scan_out         setup                   - -> -                  - -> -     56.4/5.4 -> 0.0/4.3    115.6/0.0 -> 0.0/0.7

The full tables print with ``python3 scripts/view_groups.py --before BEFORE --after
build/checks/views --half channel`` (or ``top``), where BEFORE is a run of ``make
own-views`` on release 1.3's views (the command is in the section What was run). In
mode ``shift`` the ``func`` views have no reset bypass of test, so ``rst_n`` shows 0.5
to 1.5 ns more setup slack on them than flat; the shift views carry it.

The top's sign-off reads the channel's new ``func`` views. Its worst slack did not
move, because the top's worst paths lie inside the spine; the paths through the
partitions' pins in mode ``shift`` lost up to 57 ps, and power moved by 4 uW:

==================================  ===================  ===================
``dahlgren_ec`` sign-off            release 1.3's views  release 1.4's views
==================================  ===================  ===================
setup slack                         0.347 ns             0.347 ns
hold slack                          0.042 ns             0.042 ns
setup slack, ``shift``, slow        6.475 ns             6.448 ns
setup slack, ``shift``, fast        8.599 ns             8.543 ns
power                               127.303 mW           127.299 mW
==================================  ===================  ===================

What was run
------------

On a clean checkout of commit ``1746094``, ``make signoff SIGNOFF_FLAGS=--release``
took 64.5 minutes: SIGNOFF PASS for ``ec_channel``, ``dahlgren_ec``,
``ec_channel-overrange`` and ``dahlgren_ec-overrange``, and the own checks of both
designs passed, the view check ending OPEN on its listed pin and its fault target
seeing every bad view fail. ``make handoff`` then passed in 24 s. The DEF and GDS of
both levels and of the change equal those of release 1.3's build byte for byte, so the
digest holds and the whole DRC deck that release 1.3 ran stands for these layouts.
The release-1.3 comparison ran in the same build with ``make own-views VIEWS=build/checks/views-release13
'view_channel_lib=$(CHANNEL_VIEWS)/ec_channel_$(1).lib'
'view_top_lib=$(BUILD)/dahlgren_ec/abstract/dahlgren_ec_$(1).lib'``, and ``make
view-terms`` after it.

What failed or went unchecked
-----------------------------

* The top's views are 3.1 ps optimistic for hold at ``scan_in[7]`` at slow in both
  modes (bound 2 ps), listed open.
* The check times the slow and fast corners; the typical views are written the same
  way and not compared.
* The channel's configurations read no view of their own level; only the top's read
  the channel's views.
* The plan wrote each check arc for the worst copy. The writer's arcs are tables in
  both slews, so each copy is looked up at its own and no worst-copy view was made.
* The ``func`` views keep the scan arcs, which are timed on the views in mode
  ``func`` where flat timing holds ``scan_en`` at 0; the check marks those pins as
  timed on the view only.

Tables
------

The term table, as ``make view-terms`` wrote it in the release build:

.. code-block:: text

   # slack on a view less flat slack at u_channel0, in ps; a term is the part of the
   # release 1.3 difference that one change of the view takes out
   # release13 = extraction + twice + left
   #   extraction: release 1.3's view less the same view on sign-off's extraction
   #   twice: delay arcs derated in the view and again by the top's timer
   #   left: release 1.4's view less flat timing
   #   in_checks: what the writing session's derates put into the check arcs
   #   driver: a view written with the clock port's driving cell less one without
   #   clk_slew, data_slew: change of the arc between an ideal edge and the slew at the pin,
   #   carried by the view's tables; clk_slew for copy 0 and the spread over the four copies

   pin                corner check  release13 extraction   twice    left in_checks  driver  clk_slew  spread data_slew
   chain_in_valid     slow   setup       -9.0       -9.4    +0.0    +0.4     -93.9    +0.0     +36.2     0.6    -131.1
   chain_in_valid     slow   hold        +8.6       +9.0    +0.0    -0.4     -91.5    +0.0     -40.0     0.7    +118.5
   frame_start        slow   setup       -3.5       -3.9    +0.0    +0.4    -110.1    +0.0     +36.2     0.6    -118.4
   frame_start        slow   hold        +3.9       +4.3    +0.0    -0.4    -106.2    +0.0     -40.0     0.7    +107.1
   link_fetch         slow   setup       -4.6       -4.9    +0.0    +0.3    -117.2    +0.0     +36.2     0.6    -135.7
   link_fetch         slow   hold        +9.3       +9.7    +0.0    -0.3    -111.9    +0.0     -40.0     0.7    +122.8
   link_block[0]      slow   setup      +13.1      +12.8    +0.0    +0.3    -114.5    +0.0     +36.2     0.6     -68.6
   link_block[0]      slow   hold       -13.3      -13.0    +0.0    -0.3    -109.8    +0.0     -40.0     0.7     +62.1
   link_dn_valid      slow   setup       +8.5       +8.1    +0.0    +0.4    -118.3    +0.0     +36.2     0.6    -128.1
   link_dn_valid      slow   hold        -2.3       -1.9    +0.0    -0.4    -113.1    +0.0     -40.0     0.7    +115.8
   link_dn_data[0]    slow   setup       -2.9       -3.1    +0.0    +0.3     -89.0    +0.0     +36.2     0.6    -105.7
   link_dn_data[0]    slow   hold        +1.0       +1.3    +0.0    -0.3     -88.1    +0.0     -40.0     0.7     +95.7
   link_up_valid      slow   setup       -2.5       -3.3    +0.0    +0.8      +0.0    +0.0     -38.1     0.6         -
   link_up_valid      slow   hold        +2.4       +2.6    +0.0    -0.2      +0.0    +0.0     +38.1     0.6         -
   link_up_data[0]    slow   setup      -28.3      -28.9    +0.0    +0.6      +0.0    +0.0     -38.1     0.6         -
   link_up_data[0]    slow   hold       +26.0      +25.9    +0.0    +0.1      +0.0    +0.0     +38.1     0.6         -
   chain_in_data[0]   slow   setup       +4.7       +4.4    +0.0    +0.4     -96.7    +0.0     +36.2     0.6    -144.3
   chain_in_data[0]   slow   hold        -5.2       -4.7    +0.0    -0.4     -95.1    +0.0     -40.0     0.7    +130.6
   chain_out_valid    slow   setup       -1.9       -2.4    +0.0    +0.5      +0.0    +0.0     -38.1     0.6         -
   chain_out_valid    slow   hold        +1.2       +1.5    +0.0    -0.3      +0.0    +0.0     +38.1     0.6         -
   chain_out_data[0]  slow   setup       -2.7       -3.3    +0.0    +0.7      +0.0    +0.0     -38.1     0.6         -
   chain_out_data[0]  slow   hold        +2.5       +2.8    +0.0    -0.3      +0.0    +0.0     +38.1     0.6         -
   cancel_valid       slow   setup      -17.7      -18.4    +0.0    +0.7      +0.0    +0.0     -38.1     0.6         -
   cancel_valid       slow   hold       +15.9      +16.4    +0.0    -0.6      +0.0    +0.0     +38.1     0.6         -
   cancel_sample[0]   slow   setup      -21.5      -22.0    +0.0    +0.5      +0.0    +0.0     -38.1     0.6         -
   cancel_sample[0]   slow   hold       +18.9      +19.7    +0.0    -0.8      +0.0    +0.0     +38.1     0.6         -
   rx_valid           slow   setup       -5.1       -5.4    +0.0    +0.3    -132.9    +0.0     +36.2     0.6     -24.7
   rx_valid           slow   hold        +5.9       +6.3    +0.0    -0.3    -132.9    +0.0     -40.0     0.7     +22.4
   rx_sample[0]       slow   setup       -7.2       -7.3    +0.0    +0.1    -144.0    +0.0     +36.2     0.6     -32.9
   rx_sample[0]       slow   hold        +8.0       +8.2    +0.0    -0.2    -142.0    +0.0     -40.0     0.7     +29.8
   tx_valid           slow   setup      -22.2      -22.5    +0.0    +0.3    -130.9    +0.0     +36.2     0.6     -26.0
   tx_valid           slow   hold       +19.4      +19.8    +0.0    -0.3    -129.8    +0.0     -40.0     0.7     +23.5
   tx_sample[0]       slow   setup       -8.1       -8.4    +0.0    +0.3    -140.8    +0.0     +36.2     0.6     -32.2
   tx_sample[0]       slow   hold        +9.0       +9.4    +0.0    -0.3    -138.5    +0.0     -40.0     0.7     +29.2
   rst_n              slow   setup       -2.1       -2.1    +0.0    +0.0     -86.6    +0.0     +36.2     0.6     -68.3
   rst_n              slow   hold        +4.2       +4.2    +0.0    +0.0     -86.2    +0.0     -40.0     0.7     +61.8
   chain_in_valid     fast   setup      -44.8      -45.1    +0.0    +0.2     -38.2    +0.0     +10.7     0.4     -35.5
   chain_in_valid     fast   hold       +49.3      +49.5    +0.0    -0.2     -37.4    +0.0     -11.8     0.4     +32.1
   frame_start        fast   setup      -33.5      -33.7    +0.0    +0.2     -43.5    +0.0     +10.7     0.4     -35.4
   frame_start        fast   hold       +37.5      +37.7    +0.0    -0.2     -42.0    +0.0     -11.9     0.4     +32.1
   link_fetch         fast   setup      -38.1      -38.3    +0.0    +0.2     -46.4    +0.0     +10.7     0.4     -39.6
   link_fetch         fast   hold       +43.4      +43.6    +0.0    -0.2     -44.5    +0.0     -11.9     0.4     +35.8
   link_block[0]      fast   setup      -30.3      -30.5    +0.0    +0.1     -44.8    +0.0     +10.7     0.4     -18.1
   link_block[0]      fast   hold       +35.8      +35.9    +0.0    -0.2     -43.2    +0.0     -11.8     0.4     +16.4
   link_dn_valid      fast   setup      -25.1      -25.3    +0.0    +0.2     -47.3    +0.0     +10.7     0.4     -40.5
   link_dn_valid      fast   hold       +30.1      +30.4    +0.0    -0.3     -45.5    +0.0     -11.9     0.4     +36.6
   link_dn_data[0]    fast   setup      -37.9      -38.1    +0.0    +0.2     -36.3    +0.0     +10.7     0.4     -28.9
   link_dn_data[0]    fast   hold       +41.4      +41.6    +0.0    -0.2     -36.0    +0.0     -11.9     0.4     +26.2
   link_up_valid      fast   setup      +44.9      +44.7    +0.0    +0.2      +0.0    +0.0     -11.2     0.4         -
   link_up_valid      fast   hold       -40.8      -40.4    +0.0    -0.4      +0.0    +0.0     +11.2     0.4         -
   link_up_data[0]    fast   setup      +26.9      +26.9    +0.0    +0.1      +0.0    +0.0     -11.2     0.4         -
   link_up_data[0]    fast   hold       -24.7      -24.3    +0.0    -0.4      +0.0    +0.0     +11.2     0.4         -
   chain_in_data[0]   fast   setup      -35.9      -36.1    +0.0    +0.2     -40.0    +0.0     +10.7     0.4     -46.1
   chain_in_data[0]   fast   hold       +39.6      +39.9    +0.0    -0.2     -39.3    +0.0     -11.8     0.4     +41.7
   chain_out_valid    fast   setup      +47.4      +47.3    +0.0    +0.1      +0.0    +0.0     -11.2     0.4         -
   chain_out_valid    fast   hold       -43.4      -43.0    +0.0    -0.3      +0.0    +0.0     +11.2     0.4         -
   chain_out_data[0]  fast   setup      +44.8      +44.8    +0.0    -0.0      +0.0    +0.0     -11.2     0.4         -
   chain_out_data[0]  fast   hold       -40.9      -40.5    +0.0    -0.3      +0.0    +0.0     +11.2     0.4         -
   cancel_valid       fast   setup      +36.0      +36.0    +0.0    +0.0      +0.0    +0.0     -11.2     0.4         -
   cancel_valid       fast   hold       -33.2      -32.5    +0.0    -0.7      +0.0    +0.0     +11.2     0.4         -
   cancel_sample[0]   fast   setup      +35.0      +34.9    +0.0    +0.1      +0.0    +0.0     -11.2     0.4         -
   cancel_sample[0]   fast   hold       -32.2      -31.7    +0.0    -0.6      +0.0    +0.0     +11.2     0.4         -
   rx_valid           fast   setup      -36.4      -36.6    +0.0    +0.2     -54.1    +0.0     +10.7     0.4      -6.3
   rx_valid           fast   hold       +40.6      +40.8    +0.0    -0.2     -54.1    +0.0     -11.8     0.4      +5.7
   rx_sample[0]       fast   setup      -37.4      -37.4    +0.0    +0.1     -59.3    +0.0     +10.7     0.4      -7.9
   rx_sample[0]       fast   hold       +41.4      +41.5    +0.0    -0.1     -59.3    +0.0     -11.8     0.4      +7.2
   tx_valid           fast   setup      -42.7      -42.9    +0.0    +0.2     -53.6    +0.0     +10.7     0.4      -6.5
   tx_valid           fast   hold       +45.9      +46.1    +0.0    -0.2     -53.0    +0.0     -11.8     0.4      +5.9
   tx_sample[0]       fast   setup      -37.9      -38.1    +0.0    +0.2     -58.3    +0.0     +10.7     0.4      -7.7
   tx_sample[0]       fast   hold       +41.8      +42.0    +0.0    -0.2     -58.1    +0.0     -11.8     0.4      +7.0
   rst_n              fast   setup      -32.5      -33.1    +0.0    +0.7     -36.7    +0.0     +10.7     0.4     -27.2
   rst_n              fast   hold       +37.6      +38.2    +0.0    -0.6     -36.5    +0.0     -11.8     0.4     +24.6

Largest optimism and pessimism of each port group, release 1.3's views against release
1.4's, as ``scripts/view_groups.py`` printed them from the release build:

.. code-block:: text

   channel half
   # largest optimism / pessimism in ps, before -> after
   group            check                func slow               func fast              shift slow              shift fast
   cancel_sample    hold       19.7/5.6 -> 0.0/1.0     0.0/45.9 -> 0.0/0.8     19.7/5.6 -> 0.0/1.0     0.0/45.9 -> 0.0/0.8
   cancel_sample    setup      6.8/22.3 -> 1.3/0.0     50.9/0.0 -> 0.4/0.3     6.7/22.2 -> 1.3/0.0     50.8/0.0 -> 0.4/0.3
   cancel_valid     hold       16.7/0.0 -> 0.0/0.6     0.0/33.2 -> 0.0/0.7     16.8/0.0 -> 0.0/0.5     0.0/33.2 -> 0.0/0.7
   cancel_valid     setup      0.0/19.1 -> 0.7/0.2     36.1/0.0 -> 0.0/0.5     0.0/19.0 -> 0.8/0.1     36.0/0.0 -> 0.0/0.5
   chain_in_data    hold        0.0/9.4 -> 0.0/0.5     40.2/0.0 -> 0.0/0.3      0.0/9.4 -> 0.0/0.5     40.2/0.0 -> 0.0/0.3
   chain_in_data    setup       8.6/0.0 -> 0.4/0.0     0.0/36.4 -> 0.2/0.0      8.6/0.0 -> 0.4/0.0     0.0/36.4 -> 0.2/0.0
   chain_in_valid   hold        8.6/0.0 -> 0.0/0.5     49.3/0.0 -> 0.0/0.3      8.6/0.0 -> 0.0/0.5     49.3/0.0 -> 0.0/0.3
   chain_in_valid   setup       0.0/9.0 -> 0.4/0.0     0.0/44.8 -> 0.2/0.0      0.0/9.0 -> 0.4/0.0     0.0/44.8 -> 0.2/0.0
   chain_out_data   hold       11.9/3.7 -> 0.8/1.3     0.0/45.3 -> 0.2/0.5     11.9/3.9 -> 0.8/1.3     0.0/45.3 -> 0.2/0.5
   chain_out_data   setup      4.9/14.4 -> 0.9/1.7     49.9/0.0 -> 0.2/0.5     4.9/14.4 -> 0.9/1.7     50.0/0.0 -> 0.3/0.5
   chain_out_valid  hold        1.9/0.0 -> 0.0/0.3     0.0/43.4 -> 0.0/0.4      1.7/0.0 -> 0.0/0.3     0.0/43.4 -> 0.0/0.4
   chain_out_valid  setup       0.0/3.3 -> 0.5/0.3     47.4/0.0 -> 0.1/0.3      0.0/3.3 -> 0.5/0.3     47.4/0.0 -> 0.1/0.2
   frame_start      hold        4.2/0.0 -> 0.0/0.5     37.5/0.0 -> 0.0/0.3      4.2/0.0 -> 0.0/0.5     37.5/0.0 -> 0.0/0.3
   frame_start      setup       0.0/3.8 -> 0.4/0.0     0.0/33.5 -> 0.2/0.0      0.0/3.8 -> 0.4/0.0     0.0/33.6 -> 0.2/0.0
   link_block       hold       0.0/13.8 -> 0.0/0.4     40.1/0.0 -> 0.0/0.2     0.0/13.8 -> 0.0/0.4     40.1/0.0 -> 0.0/0.2
   link_block       setup      13.5/0.0 -> 0.4/0.0     0.0/35.1 -> 0.2/0.0     13.5/0.0 -> 0.4/0.0     0.0/35.1 -> 0.2/0.0
   link_dn_data     hold       5.7/18.2 -> 0.0/0.4     45.9/0.0 -> 0.1/0.2     5.7/18.2 -> 0.0/0.4     45.9/0.0 -> 0.1/0.2
   link_dn_data     setup      16.8/7.3 -> 0.4/0.0     0.0/42.0 -> 0.2/0.1     16.8/7.3 -> 0.4/0.0     0.0/42.0 -> 0.2/0.1
   link_dn_valid    hold        0.0/2.4 -> 0.0/0.5     30.2/0.0 -> 0.0/0.3      0.0/2.4 -> 0.0/0.5     30.2/0.0 -> 0.0/0.3
   link_dn_valid    setup       8.6/0.0 -> 0.4/0.0     0.0/25.2 -> 0.2/0.0      8.6/0.0 -> 0.4/0.0     0.0/25.2 -> 0.2/0.0
   link_fetch       hold        9.4/0.0 -> 0.0/0.4     43.4/0.0 -> 0.0/0.2      9.4/0.0 -> 0.0/0.4     43.4/0.0 -> 0.0/0.2
   link_fetch       setup       0.0/4.6 -> 0.4/0.0     0.0/38.2 -> 0.2/0.0      0.0/4.6 -> 0.4/0.0     0.0/38.2 -> 0.2/0.0
   link_up_data     hold       31.0/0.0 -> 0.4/0.9     0.0/28.4 -> 0.0/0.6     31.0/0.0 -> 0.4/0.9     0.0/28.4 -> 0.0/0.6
   link_up_data     setup      0.0/36.5 -> 0.9/1.7     31.6/0.0 -> 0.2/0.5     0.0/36.6 -> 0.9/1.7     31.6/0.0 -> 0.2/0.5
   link_up_valid    hold        2.9/0.0 -> 0.1/0.3     0.0/40.8 -> 0.0/0.4      2.9/0.0 -> 0.2/0.2     0.0/40.7 -> 0.0/0.4
   link_up_valid    setup       0.0/4.2 -> 0.8/0.2     44.9/0.0 -> 0.2/0.4      0.0/4.2 -> 0.8/0.2     44.9/0.0 -> 0.2/0.4
   rst_n            hold        4.5/0.0 -> 0.4/0.1     37.8/0.0 -> 0.0/0.7      4.5/0.0 -> 0.4/0.1     37.8/0.0 -> 0.0/0.7
   rst_n            setup       0.0/2.4 -> 0.2/0.5     0.0/32.7 -> 0.8/0.0   1488.3/0.0 -> 0.2/0.5    556.0/0.0 -> 0.8/0.0
   rx_sample        hold       15.8/0.0 -> 0.0/0.4     43.6/0.0 -> 0.0/0.2     15.8/0.0 -> 0.0/0.4     43.6/0.0 -> 0.0/0.2
   rx_sample        setup      0.0/15.0 -> 0.4/0.0     0.0/39.8 -> 0.2/0.0     0.0/15.0 -> 0.4/0.0     0.0/39.8 -> 0.2/0.0
   rx_valid         hold        5.9/0.0 -> 0.0/0.4     40.6/0.0 -> 0.0/0.2      5.9/0.0 -> 0.0/0.4     40.6/0.0 -> 0.0/0.2
   rx_valid         setup       0.0/5.1 -> 0.3/0.0     0.0/36.4 -> 0.2/0.0      0.0/5.1 -> 0.3/0.0     0.0/36.4 -> 0.2/0.0
   scan_in          hold                    - -> -                  - -> -     0.0/18.1 -> 0.0/0.4     38.6/0.0 -> 0.0/0.2
   scan_in          setup                   - -> -                  - -> -     20.3/0.0 -> 0.4/0.0     0.0/34.3 -> 0.2/0.0
   scan_out         hold                    - -> -                  - -> -     0.0/22.3 -> 0.0/0.9     0.0/50.6 -> 0.0/0.6
   scan_out         setup                   - -> -                  - -> -     28.2/0.0 -> 1.1/1.6     56.9/0.0 -> 0.3/0.1
   tx_sample        hold       26.1/0.0 -> 0.0/0.4     49.0/0.0 -> 0.0/0.2     26.1/0.0 -> 0.0/0.4     49.0/0.0 -> 0.0/0.2
   tx_sample        setup      0.0/25.1 -> 0.4/0.0     0.0/45.0 -> 0.2/0.0     0.0/25.1 -> 0.4/0.0     0.0/45.0 -> 0.2/0.0
   tx_valid         hold       19.4/0.0 -> 0.0/0.4     45.9/0.0 -> 0.0/0.2     19.4/0.0 -> 0.0/0.4     45.9/0.0 -> 0.0/0.2
   tx_valid         setup      0.0/22.2 -> 0.3/0.0     0.0/42.8 -> 0.2/0.0     0.0/22.2 -> 0.3/0.0     0.0/42.8 -> 0.2/0.0

   top half
   # largest optimism / pessimism in ps, before -> after
   group            check                func slow               func fast              shift slow              shift fast
   cancel_sample    hold      19.3/34.2 -> 0.5/0.0     0.0/60.8 -> 0.2/0.0    19.2/34.2 -> 0.6/0.0     0.0/60.8 -> 0.2/0.0
   cancel_sample    setup     37.4/26.9 -> 0.0/1.6     66.6/0.0 -> 0.0/1.0    37.5/27.0 -> 0.0/1.5     66.6/0.0 -> 0.0/1.0
   cancel_valid     hold      22.8/14.4 -> 0.4/0.0     0.0/47.5 -> 0.2/0.0    22.7/14.2 -> 0.5/0.0     0.0/47.6 -> 0.2/0.0
   cancel_valid     setup     14.8/28.6 -> 0.0/1.5     52.0/0.0 -> 0.0/0.9    15.0/28.7 -> 0.0/1.3     52.0/0.0 -> 0.0/0.9
   cfg_data         hold      20.7/35.8 -> 0.0/0.7     31.4/0.0 -> 0.0/0.3    20.7/35.8 -> 0.0/0.7     31.4/0.0 -> 0.0/0.3
   cfg_data         setup     29.8/41.9 -> 0.6/0.0     0.0/34.7 -> 0.3/0.0    29.8/41.9 -> 0.6/0.0     0.0/34.7 -> 0.3/0.0
   cfg_ready        hold       21.9/0.0 -> 0.4/0.0     0.0/39.4 -> 0.2/0.0     22.1/0.0 -> 0.5/0.0     0.0/39.4 -> 0.2/0.0
   cfg_ready        setup      0.0/32.7 -> 0.0/1.5     40.0/0.0 -> 0.0/0.7     0.0/32.5 -> 0.0/1.3     40.1/0.0 -> 0.0/0.7
   cfg_valid        hold       37.0/0.0 -> 0.0/0.7     35.6/0.0 -> 0.0/0.3     37.0/0.0 -> 0.0/0.7     35.6/0.0 -> 0.0/0.3
   cfg_valid        setup      0.0/60.8 -> 0.4/0.0     0.0/36.7 -> 0.0/0.0     0.0/60.8 -> 0.4/0.0     0.0/36.7 -> 0.0/0.0
   rsp_data         hold      23.5/33.9 -> 0.5/0.0     0.0/57.8 -> 0.2/0.0    23.7/33.9 -> 0.5/0.0     0.0/57.8 -> 0.2/0.0
   rsp_data         setup     38.9/35.9 -> 0.0/1.4     62.0/0.0 -> 0.0/0.8    38.8/35.6 -> 0.0/1.4     62.0/0.0 -> 0.0/0.8
   rsp_ready        hold       30.1/0.0 -> 0.0/0.7     34.9/0.0 -> 0.0/0.3     30.1/0.0 -> 0.0/0.7     34.9/0.0 -> 0.0/0.3
   rsp_ready        setup      0.0/55.3 -> 0.5/0.0     0.0/36.4 -> 0.1/0.0     0.0/55.2 -> 0.5/0.0     0.0/36.4 -> 0.1/0.0
   rsp_valid        hold       0.0/19.6 -> 0.3/0.0     0.0/44.9 -> 0.0/0.1     0.0/19.6 -> 0.3/0.0     0.0/44.8 -> 0.0/0.1
   rsp_valid        setup      21.4/0.0 -> 0.0/1.4     47.3/0.0 -> 0.0/0.8     21.4/0.0 -> 0.0/1.4     47.4/0.0 -> 0.0/0.7
   rst_n            hold       10.2/0.0 -> 0.2/0.0     42.4/0.0 -> 0.0/0.0     10.2/0.0 -> 0.2/0.0     42.4/0.0 -> 0.0/0.0
   rst_n            setup       6.3/0.0 -> 0.0/1.0      9.6/0.0 -> 0.0/0.1   1051.0/0.0 -> 0.0/0.4    456.9/0.0 -> 0.0/0.1
   rx_sample        hold       21.0/0.0 -> 0.0/0.6     62.9/0.0 -> 0.0/0.3     21.0/0.0 -> 0.0/0.6     62.9/0.0 -> 0.0/0.3
   rx_sample        setup      0.0/19.6 -> 0.6/0.0     0.0/57.2 -> 0.3/0.0     0.0/19.6 -> 0.6/0.0     0.0/57.2 -> 0.3/0.0
   rx_valid         hold       10.0/0.0 -> 0.0/0.7     59.8/0.0 -> 0.0/0.3     10.0/0.0 -> 0.0/0.7     59.8/0.0 -> 0.0/0.3
   rx_valid         setup       0.0/8.9 -> 0.6/0.0     0.0/53.9 -> 0.3/0.0      0.0/8.9 -> 0.6/0.0     0.0/53.9 -> 0.3/0.0
   scan_in          hold       35.0/0.0 -> 3.1/0.6     54.0/0.0 -> 0.0/2.3     35.0/0.0 -> 3.1/0.6     54.0/0.0 -> 0.0/2.3
   scan_in          setup      0.0/39.4 -> 0.5/3.6     0.0/48.9 -> 2.0/0.0     0.0/39.4 -> 0.5/3.6     0.0/48.9 -> 2.0/0.0
   scan_out         hold                    - -> -                  - -> -     0.0/52.5 -> 0.0/0.9    0.0/110.5 -> 0.1/0.0
   scan_out         setup                   - -> -                  - -> -     56.4/5.4 -> 0.0/4.3    115.6/0.0 -> 0.0/0.7
   tx_sample        hold       31.4/0.0 -> 0.0/0.6     68.5/0.0 -> 0.0/0.3     31.4/0.0 -> 0.0/0.6     68.5/0.0 -> 0.0/0.3
   tx_sample        setup      0.0/29.9 -> 0.6/0.0     0.0/62.7 -> 0.3/0.0     0.0/29.9 -> 0.6/0.0     0.0/62.7 -> 0.3/0.0
   tx_valid         hold       23.2/0.0 -> 0.0/0.7     65.0/0.0 -> 0.0/0.3     23.2/0.0 -> 0.0/0.7     65.0/0.0 -> 0.0/0.3
   tx_valid         setup      0.0/25.8 -> 0.6/0.0     0.0/60.1 -> 0.3/0.0     0.0/25.8 -> 0.6/0.0     0.0/60.1 -> 0.3/0.0

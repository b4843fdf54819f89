Integration notes
=================

``calcorr`` is delivered as one hard block, a strip of 5,851.20 x 975.24 um
that contains four placed instances of the partition ``rxquad``. It is placed
in orientation N between the ADC capture block to the south and the
visibility correlator to the north, and it is integrated as a single macro.
The partition views are needed only to rebuild the block. Two grades are
built from the same RTL, the 135 MHz grade with 24 one-bit lags and the
150 MHz grade with 16, and either fits the same place in the chip (150 MHz
grade). Figures in this chapter are those of release 2.3 (run
``release-2.3``) unless another source is named.

What changed for the chip from release 2.2 to release 2.3: the outline, the
signal pins, the supply pins, the taps and the places of the partitions and
SRAMs are the same in both grades, and ``make check-pins`` holds the routed
layouts and LEF views to release 1.4's. The top's TopMetal2 strap pairs
keep TopMetal2's wide-line spacing of 5 um, each strap 0.5 um further from
its pair's centre line (Supplies); the straps lie inside the LEF's
obstruction, so the chip sees no change on TopMetal2. RTL and partitions
are release 2.2's. The top is laid out again: its mean arrivals lie within
0.002 ns of release 2.2's (Clocks), and its views, power and tap currents
are new to within the figures below. The views of both grades must be
taken anew.

What changed for the chip from release 2.1 to release 2.2: the outline, the
signal pins, the supply pins, the taps and the places of the partitions and
SRAMs are the same in both grades, and ``make check-pins`` holds the routed
layouts and LEF views to release 1.4's. Two faults at a link-domain reset
are mended: a load sent at once after the reset while an accepted commit
waited lost its first item, and a reset in the last words of a readout was
not counted as an overrun (Interface, Resets). The partition is unchanged.
The top is laid out again, so its clock tree, its mean arrivals (Clocks),
its scan order (Scan) and its power are new, and the top's Liberty views
are written without the clock ports' driver. The views of both grades must
be taken anew.

What changed for the chip from release 2.0 to release 2.1: the outline, the
signal pins, the supply pins, the taps and the places of the partitions and
SRAMs are the same in both grades, and ``make check-pins`` holds the routed
layouts and LEF views to release 1.4's. The RTL now has functional clock
gates (Plan, Clock gating), so the clock trees of both levels are new: the
mean arrivals have moved and the chip must be balanced to the figures below
(Clocks), the power and the tap currents have fallen (Power, Supplies), and
the scan chains hold their flops in a new order, with the gates opened by
``scan_en`` in shift (Scan). The views of both grades must be taken anew.

What changed for the chip from release 1.2 to release 1.3: the outline, the
signal pins, the supply pins (the twelve landing stripes) and the chip's
straps are the same, and ``make check-pins`` holds the LEF view to the pin
tables below. The layout inside is new: both ends of the strip are now
joined to their nets' stripes inside the block, so the chip's share of the
IR budget is larger (Supplies), the virus power is lower (Power), and the
clock arrivals at the block's registers have moved, so the chip's clock tree
must be balanced to the new mean arrivals (Clocks), and the scan chains hold
their flops in a new order (Scan).

Views
-----

``make handoff`` writes the views of each level, the top and the partition,
together with a manifest that lists them, for both grades: the 135 MHz
grade's into ``build/handoff/<level>/`` and the 150 MHz grade's into
``build/150/handoff/<level>/``.

======= =============================================================== ======================================
View    Content                                                         Made from
======= =============================================================== ======================================
LEF     outline, signal pins with antenna data, supply pins on the      routed layout
        TopMetal2 landing stripes, obstruction of every layer over the
        outline, on TopMetal2 between the stripes
GDS     block with its partitions merged                                routed layout
netlist Verilog after scan stitching, partitions as instances           routed layout
Liberty slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast           routed netlist and the sign-off's
        (1.32 V, -40 C)                                                 extraction of that corner, one corner
                                                                        a session
SPEF    one extraction per corner, slow, typical and fast               the sign-off's extraction
SDC     one per mode, ``func``, ``shift`` and ``bist``                  constraints of each mode
SAIF    activity of the power-virus run, top and busiest partition      virus run played on the flat routed
        copy                                                            netlist
IR map  static drop of each rail, voltage per grid node and a picture,  routed layout, SAIF and the taps
        with the tables of run ``ir-virus``
======= =============================================================== ======================================

Each mode's SDC is read on the routed layout and written out whole, with the
port delays referred to register clock pins of this netlist, so it needs no
other file. Each corner's Liberty view is written from the SPEF that the
sign-off extracts at that corner, which takes 1.12 times the nominal wire
capacitance at the slow corner and 0.88 times at the fast one, and the
hand-off's SPEF files are those extractions. ``make check-views`` holds every
view to the LEF's pins and directions and each port's arcs to its budget at
all three corners, for each grade at its own period. The table gives the
smallest margin on each side at each corner, with the port that sets it.
The figures are release 2.3's, from ``make check-views`` and ``make
GRADE=150 check-views`` in run ``release-2.3``. Release 2.1's top figures
stand in the record of release 2.2 and release 2.0's in its own record.

=========== ====== =============================== ============================ =============================== ============================
Level       Corner 135 MHz, setup side             135 MHz, hold side           150 MHz, setup side             150 MHz, hold side
=========== ====== =============================== ============================ =============================== ============================
``calcorr`` slow   1.090 ns, ``aligned_data[119]`` 0.483 ns, ``link_out_ready`` 0.183 ns, ``aligned_data[114]`` 0.343 ns, ``link_out_ready``
``calcorr`` typ    2.038 ns, ``fe_state[1]``       0.292 ns, ``link_out_ready`` 1.367 ns, ``aligned_data[114]`` 0.219 ns, ``scan_in[1]``
``calcorr`` fast   2.396 ns, ``fe_state[1]``       0.162 ns, ``scan_in[4]``     1.733 ns, ``fe_cycle_start``    0.098 ns, ``scan_in[4]``
``rxquad``  slow   0.420 ns, ``rsp_data_out[21]``  0.229 ns, ``rst_sample_n``   0.381 ns, ``rst_sample_n``      0.207 ns, ``scan_en``
``rxquad``  typ    1.315 ns, ``rsp_data_out[21]``  0.119 ns, ``rst_sample_n``   1.200 ns, ``rst_sample_n``      0.115 ns, ``ctl_dump``
``rxquad``  fast   1.844 ns, ``rsp_data_out[21]``  0.065 ns, ``rst_sample_n``   1.627 ns, ``rst_sample_n``      0.049 ns, ``ctl_dump``
=========== ====== =============================== ============================ =============================== ============================

The partitions' hold margins at the fast corner are 0.065 ns at 135 MHz
(``rst_sample_n``) and 0.049 ns at 150 MHz (``ctl_dump``), at least release
1.4's 0.026 ns. The layout's hold repair keeps 0.04 ns more on every
partition input, 0.12 ns more on the top's sample inputs and 0.15 ns more
on ``aligned_data`` than on the paths inside (Plan, Flow settings). The
150 MHz top's setup-side margin at the slow corner is 0.183 ns, at
``aligned_data[114]``, whose hold the repair keeps that much later.

Pins
----

The pin plan is given in Plan, Pins. The ADC's sample pins must face
``adc_rx_data`` of each receiver, and the visibility correlator's inputs must
face ``aligned_data`` of the same receiver, because the block registers each
stream beside its pins and has no wire budget for a long run inside it. The
tables below are generated from the LEF view.

.. include:: pins.rst

Supplies
--------

The chip feeds each rail over six TopMetal2 straps 20 um wide that cross the
strip from north to south, one pair at each of the crossings
``x = (2k + 1) W / 12`` (Plan, Power grid): VDD centred 20 um west of the
crossing and VSS 20 um east of it. Under each strap the block has a landing
stripe of the same net, 30 um wide over the full height, which is the supply
pin of the LEF view (six pin shapes a rail, Routing and keep-outs). A strap
must run over its stripe from edge to edge of the strip, touching no other
TopMetal2 of the block, and ``make check-landing`` draws each strap over the
routed layout and the LEF view to show that it does. The taps of the sign-off
lie where the stripes meet the centreline, y = 487.62 um.

At the power-virus power of 114.82 mW (sign-off of ``calcorr``, typical
corner, run ``release-2.3``) each rail carries 95.7 mA at 1.2 V in the 135 MHz
grade, and 90.2 mA at 108.24 mW in the 150 MHz grade. The split over the
taps below, in mA, is that of the sign-off's static IR solution, which holds
every tap at the same ideal voltage (``make tap-currents``). A chip grid that
feeds the taps unequally moves current between them, so the split is an
estimate for the chip. The VSS tap of the east crossing carries little,
because only the east end lies east of the last VSS stripe.

=== ========== ========== =========== =========== =========== ===========
Tap VDD x (um) VSS x (um) VDD 135 MHz VSS 135 MHz VDD 150 MHz VSS 150 MHz
=== ========== ========== =========== =========== =========== ===========
0   467.60     507.60     13.08       21.95       12.06       20.53
1   1442.80    1482.80    12.85       14.05       12.18       13.09
2   2418.00    2458.00    18.56       14.36       17.27       13.54
3   3393.20    3433.20    19.07       20.91       18.03       19.60
4   4368.40    4408.40    15.07       20.16       14.24       19.16
5   5343.60    5383.60    17.05       4.26        16.42       4.28
=== ========== ========== =========== =========== =========== ===========

The specification's limit of 2% per rail at 1.25 times the power-virus power is
shared between the block's two levels and the chip's grid up to the taps. The
block's own drop is the sum of the worst drops of its two levels, which the
sign-off measured at the virus power with ideal supplies at the taps (top)
and at the partition's TopMetal1 pins (partition). Static drop scales with
current, so the block's share at 1.25 times the power is 1.25 times that sum,
and the rest of the 2% is left for the chip's grid up to the taps.

==== ==================== ==================== ===================== ======================
Rail Top, virus           Partition, virus     Block at 1.25 x       Left to the chip
==== ==================== ==================== ===================== ======================
VDD  1.43 mV (0.119%)     0.52 mV (0.043%)     2.43 mV (0.203%)      21.57 mV (1.797%)
VSS  1.37 mV (0.114%)     0.46 mV (0.038%)     2.29 mV (0.190%)      21.71 mV (1.810%)
==== ==================== ==================== ===================== ======================

The project's own map (``make ir-maps``) solves both levels' grids flat, each
partition's grid between its pins, at 1.25 times the busiest window of the
virus run, and reads the block's worst cell at 0.208% on VDD (the top's
``clkbuf_7_6_0_clk_sample`` in the east end) and 0.302% on VSS
(``clkbuf_3_1_0_clk_sample`` of ``u_rxquad0``), which leaves the chip 1.792%
and 1.698%. In release 1.2 the VSS straps west of the first VDD stripe and
the VDD straps east of the last VSS stripe held no stripe of their net, and
the same map read 1.166% and 0.700%. Release 1.3 joins both ends to their
nets' nearest stripes by four TopMetal1 bridges inside the block, each
carrying 1.9 to 2.6 mA at the virus power (Plan, Power grid).

The chip's drop from its supply to the taps must therefore stay within
21.50 mV on VDD and 20.38 mV on VSS by the own map, or 21.57 and 21.71 mV by
the sign-off's figures, with
160.9 mA through each rail's six taps. These shares rest on the measured
drops of this layout (run ``release-1.3``). Release 2.3 draws less: the own map reads 0.151% on VDD and 0.227% on VSS
at 1.25 times its virus power at 135 MHz, and 0.178% and 0.200% at 150 MHz
(run ``release-2.3``), so the shares above stay on the safe side. The block's own limits (1.0% for
the top and 0.6% for the partition at the virus power) add up to the whole
2% at 1.25 times the power, so a rebuilt block must be measured again before
the chip relies on a share.

Routing and keep-outs
---------------------

The partitions route signals up to Metal5 and carry their grid on Metal1,
Metal5 and TopMetal1. The top routes signals up to TopMetal1 and uses TopMetal2
for its grid alone. The LEF view obstructs every layer from Metal1 to
TopMetal1 over the whole outline, and TopMetal2 everywhere but in the twelve
landing stripes, which are the supply pins. The chip's signals must route
around the strip, and on TopMetal2 the chip may cross it only with its supply
straps, each over the stripe of its own net. The block's supply shapes stay at
least 3.1 um inside the outline on every layer below TopMetal2, and the
stripes run to the north and south edges. Its signal wires reach the edges at
the pins and in places run along them (``clk_sample`` on Metal5 at y = 0.84
um), so an abutting neighbour must keep the kit's spacing from the outline on
every layer.

============ ================================ ================================
Crossing     VDD stripe x (um)                VSS stripe x (um)
============ ================================ ================================
0            452.60 to 482.60                 492.60 to 522.60
1            1,427.80 to 1,457.80             1,467.80 to 1,497.80
2            2,403.00 to 2,433.00             2,443.00 to 2,473.00
3            3,378.20 to 3,408.20             3,418.20 to 3,448.20
4            4,353.40 to 4,383.40             4,393.40 to 4,423.40
5            5,328.60 to 5,358.60             5,368.60 to 5,398.60
============ ================================ ================================

Each stripe is 30 um wide, from y = 0 to 975.24 um. The block's metal of the
other net lies at least 5 um beyond a stripe's edges (the cut straps) and 10 um
beyond them (the pair's other stripe), so a chip strap of 20 um centred on the
stripe keeps TopMetal2's wide-line spacing of 5 um from it. The LEF
obstruction abuts the stripes, so a router that reads the LEF alone keeps a
strap at least 2 um inside them, which allows a strap of up to 26 um centred
on its stripe.

Eleven VSS and VDD strap pairs run east to west along the strip (VSS from
x = 20.82 to 5,820.96 um, VDD from x = 35.53 to 5,835.67 um), the two straps
of a pair 5 um apart (TopMetal2's wide-line spacing, the kit's rule TM2.bR).
Each strap is cut
5 um short of every stripe of the other net and runs through the stripes of
its own net. The straps lie inside the obstruction, so the chip sees them only
through the stripes.

===================== ========== ========== ==========
Pair                  VSS y (um) VDD y (um) Width (um)
===================== ========== ========== ==========
south band            37.31      72.31      30
over the partitions   112.34     127.34     10
over the partitions   204.29     219.29     10
over the partitions   296.23     311.23     10
over the partitions   388.18     403.18     10
centre                475.12     500.12     20
over the partitions   565.77     580.77     10
over the partitions   651.42     666.42     10
over the partitions   737.08     752.08     10
over the partitions   822.73     837.73     10
north band            942.17     959.17     12
===================== ========== ========== ==========

Clocks
------

The three clocks are asynchronous to each other, and the block divides or
generates none of them. Every signal that passes between them goes through a
synchronizer, a handshake with held data or the readout FIFO's Gray-coded
pointers, as listed in Plan, Clocks, modes and crossings, so the chip needs no
phase relation between them in functional operation or memory BIST.

============== =========================== ================== =================== ========= ==================================
Clock          Pin                         ``func``, ``bist`` ``func``, ``bist``, ``shift`` Serves
                                                              150 MHz grade
============== =========================== ================== =================== ========= ==================================
``clk_sample`` south edge, x = 2,926.08 um 7.407 ns (135 MHz) 6.666 ns (150 MHz)  40 ns     datapath, partitions, BIST engines
``clk_link``   east edge, y = 5.04 um      20 ns (50 MHz)     20 ns               40 ns     link unit, readout FIFO read side
``tck``        west edge, y = 20.16 um     50 ns (20 MHz)     50 ns               50 ns     TAP and BIST controller
============== =========================== ================== =================== ========= ==================================

The port budgets count from the mean clock arrival at the top level's
registers (the reference pin of each port delay in the constraints), not from
the clock pin. The chip's tree must therefore reach the block's clock pins
earlier than the neighbours' registers by the mean arrival below, or the
budgets of Port timing shift by the difference.

============== ======= ============ ============ ============ ============
Clock          Corner  2.1, 135 MHz 2.1, 150 MHz 2.3, 135 MHz 2.3, 150 MHz
============== ======= ============ ============ ============ ============
``clk_sample`` slow    2.105 ns     2.715 ns     2.538 ns     2.208 ns
``clk_sample`` typical 1.357 ns     1.778 ns     1.671 ns     1.434 ns
``clk_sample`` fast    0.931 ns     1.237 ns     1.154 ns     0.987 ns
``clk_link``   slow    1.588 ns     1.752 ns     1.632 ns     1.829 ns
``clk_link``   typical 1.024 ns     1.114 ns     1.027 ns     1.155 ns
``clk_link``   fast    0.704 ns     0.751 ns     0.692 ns     0.763 ns
``tck``        slow    0.593 ns     0.544 ns     0.575 ns     0.557 ns
``tck``        typical 0.386 ns     0.346 ns     0.361 ns     0.353 ns
``tck``        fast    0.270 ns     0.237 ns     0.244 ns     0.239 ns
============== ======= ============ ============ ============ ============

The mean arrivals are the sign-off's figures for the ``func`` mode
(``clock_arrival_<clock>_func_<corner>_ns`` of the sign-off report), with the
driving cell of the constraints at the pin, from run ``release-2.1`` and
run ``release-2.3``. The ``fe_`` output registers take an early branch of the
``clk_sample`` tree, ahead of the mean.

A block whose clock tree is built again is not a drop-in for clock balance
(Design review, G3). Release 2.2's top trees were new in both grades: its
``clk_sample`` means lie 0.43 ns later than release 2.1's at 135 MHz and
0.51 ns earlier at 150 MHz at the slow corner. Release 2.3's top is laid out
again and its means lie within 0.002 ns of release 2.2's (run
``release-2.2``), so a chip balanced to release 2.2 stays balanced, and a
chip that takes release 2.3 from release 2.1 must be balanced to the
arrivals above. Release 2.1's trees were new in
both grades against release 2.0's: the functional clock gates add a level
in front of half the flip-flops, and the
partitions' clock pins are fed by chains of their own after the tree
(Plan, Clock tree). The ``clk_sample`` means lie between 0.15 ns earlier
and 0.74 ns later than release 2.0's and the ``clk_link`` means 0.26 to
0.62 ns later. The link inputs, for example, have a minimum input delay of
0 ns, so a ``clk_link`` tree that the chip assumes at release 2.0's arrival
would see their hold and setup margins move by the difference.

The Liberty views carry the block's clock tree path from the clock pin for
the chip's own timing, with no driver in front of the pin, because the chip
puts its own there. The minimum and maximum path of the rising edge at an
input transition of 0.1 ns are these (``scripts/view_tree_table.py`` on the
views of run ``release-2.3``).

============== ======= =============== ===============
Clock          Corner  135 MHz         150 MHz
============== ======= =============== ===============
``clk_sample`` slow    1.74 to 2.71 ns 1.47 to 2.41 ns
``clk_sample`` typical 1.15 to 1.84 ns 0.96 to 1.56 ns
``clk_sample`` fast    0.82 to 1.30 ns 0.66 to 1.08 ns
``clk_link``   slow    1.58 to 1.80 ns 1.56 to 2.07 ns
``clk_link``   typical 1.01 to 1.19 ns 1.02 to 1.41 ns
``clk_link``   fast    0.68 to 0.84 ns 0.69 to 1.00 ns
``tck``        slow    0.56 to 0.58 ns 0.50 to 0.53 ns
``tck``        typical 0.36 to 0.38 ns 0.32 to 0.34 ns
``tck``        fast    0.25 to 0.26 ns 0.22 to 0.23 ns
============== ======= =============== ===============

In shift mode ``clk_sample`` and ``clk_link`` are timed as one clock with
equal arrival at the two pins, because the chains pass between their flops.
The chip must then drive both from the same tester clock and balance the two
pins. ``tck`` is not a shift clock and may stay low during scan.

Resets
------

Each reset asserts asynchronously, so no clock is needed to enter it. The
functional resets are released through synchronizers in their own domain, and
their clocks must run for the release.

================ ========================================= ===================================================
Reset            Release                                   Also held
================ ========================================= ===================================================
``rst_sample_n`` two flops on ``clk_sample`` at the west   while MBIST is the current instruction
                 end, then one release register in each
                 partition, the centre and the east end,
                 three edges in all
``rst_link_n``   two flops on ``clk_link``, and not before until the readout FIFO's read clock is back on
                 the readout FIFO's read clock runs on     ``clk_link`` after MBIST
                 ``clk_link``
``trst_n``       none, IEEE 1149.1 test reset of the TAP   no
================ ========================================= ===================================================

The march engines take their own synchronized copy of ``rst_sample_n``, which
MBIST does not hold. Each functional reset is also passed to the other
functional domain through a handshake, so that the readout FIFO is cleared as
one unit. Outside MBIST a reset of one domain alone leaves the other domain
running. A sample-domain reset restarts the Walsh sequence and clears the
configuration, and a link-domain reset abandons a cycle whose packets have
not all left and counts an overrun, with the effects at the ports given in
Interface, Resets. Results reach the link only while both domains are out of
reset and both clocks run.

Both functional resets must be asserted at power-up and released while their
clocks run, in either order. ``trst_n`` must also be asserted at power-up,
because a TAP left in an arbitrary state could select MBIST, which holds both
functional domains in reset. A chip that never uses the TAP can tie ``trst_n``
low. ``scan_en`` and ``scan_mode`` must be held low in functional operation.
``scan_mode`` high holds the outputs of the reset synchronizers released, and
``scan_en`` high shifts the chains.

Port timing
-----------

External delays are given as minimum to maximum in ns against the clock named,
counted from the mean arrival at the block's registers (see Clocks). Plan,
Port budgets derives what the functional budgets leave inside the block. The
timing of every mode assumes an ``sg13g2_buf_4`` driving each input and the
loads given, with transitions of at most 0.75 ns at every pin.

===================================================== ================ ================ ================ ===========
Ports                                                 Clock            ``func``,        ``shift``        Load
                                                                       ``bist``
===================================================== ================ ================ ================ ===========
``adc_rx_data``, ``adc_ref_data``                     ``clk_sample``   in 0 to 3.0      in 0 to 3.0
``aligned_data``                                      ``clk_sample``   out 0 to 3.3     out 0 to 3.3     40 fF
``fe_state``, ``fe_dwell_start``, ``fe_cycle_start``  ``clk_sample``   out 0 to 4.1     out 0 to 4.1     40 fF
``link_in_data``, ``link_in_valid``,                  ``clk_link``     in 0 to 10       in 0 to 10
``link_out_ready``
``link_in_ready``, ``link_out_data``,                 ``clk_link``     out 0 to 10      out 0 to 10      180 fF
``link_out_valid``
``tms``, ``tdi``                                      ``tck``, falling in 0 to 5.0      in 0 to 5.0
``tdo``                                               ``tck``          out 0 to 10      out 0 to 10      180 fF
``scan_en``, ``scan_mode``, ``scan_in``               ``clk_sample``   in 0 to 2.22     in 0 to 12
``scan_out``                                          ``clk_sample``   out 0 to 2.22    out 0 to 12      180 fF
===================================================== ================ ================ ================ ===========

The loads stand for a neighbour's input within about 200 um of ``aligned_data``
and the ``fe_`` pins, and for up to 1 mm of wire on the link, test and scan
outputs. The scan pins take 30% of the ``clk_sample`` period in every mode,
so in ``func`` and ``bist`` the 150 MHz grade gives them 0 to 2.00 ns. Every
other delay in the table holds for both grades.
The resets have no input delay. The block bounds the path from each reset pin
to the synchronizers of its domain to one period of that domain's clock, so
the chip's reset may change at any time but must be free of glitches.

Link
----

The link framing and the packets are given in Interface, Packet format. The
host side must observe the following.

* A word offered on ``link_in_data`` stays there with ``link_in_valid`` high
  until it is taken.
* After a commit, ``link_in_ready`` can stay low until the load is applied at
  the next Walsh-cycle boundary, up to about 243 us at the longest dwell
  (Plan, Configuration path).
* A refused commit leaves the configuration unchanged, so the load must be
  sent again in full.
* Every trailer must be checked. An inverted CRC marks a packet completed
  with zero words (Interface, Results), and the packet after it is good.
* A link-domain reset cuts a packet on ``link_out_data`` without its trailer.
  The host's side of the link should be reset with ``rst_link_n``, or it must
  hunt for the next valid header as the block's decoder does.

The time for which the host may hold ``link_out_ready`` low in each Walsh
cycle without losing results is derived in Plan, Readout and in Plan,
150 MHz grade, and the section 150 MHz grade below gives it for both grades.

Power
-----

All figures are taken at the typical corner, from run ``release-2.3``. For the
power-virus run the sign-off counts each partition copy with the
partition's own run over the whole virus run, and the flat check takes the
second Walsh cycle of the flat netlist (60.7 us at 135 MHz, 54.6 us at
150 MHz). The two figures differ in window and in how the partitions are
counted. The tap currents and the IR drops rest on the sign-off figure, the
larger one. Release 2.1's clock gates cut the block's virus power by 26% at
135 MHz and 28% at 150 MHz against release 2.0 (154.4 and 149.9 mW), and the
virus run stays above the sustained workload in both grades.

============================== ============================= ========== ==========
Level and run                  Source                        135 MHz    150 MHz
============================== ============================= ========== ==========
``rxquad``, one copy, virus    sign-off of the partition     23.7 mW    21.7 mW
``calcorr`` with its four      sign-off of the top           114.8 mW   108.2 mW
partitions, virus
whole block flat, virus        ``check-power``               99.6 mW    94.1 mW
whole block flat, sustained    ``check-power``               93.3 mW    87.4 mW
============================== ============================= ========== ==========

Scan
----

Scan uses mux-D flops in 8 chains. Chain ``k`` runs from ``scan_in[k]``
through chain ``k`` of ``u_rxquad0`` to ``u_rxquad3``, then back west
through the top's flops to ``scan_out[k]``, the west end's flops last. Each
chain holds 5 lockup latches, three between the partitions and the others
where the stitch changes clock or leaves the partitions. The ``tck`` flops
of the TAP and the BIST controller are on no chain. Every functional clock
gate has ``scan_en`` on its test enable, so in shift every gated flop takes
every edge. In capture, with ``scan_en`` low, a gated bank takes the edge
only when its gate's enable is on, so the chip's pattern generator must
model the gates (``sg13g2_slgcp_1``, a latch on the clock's low phase and an
AND gate). The chains below, run ``release-2.3``, 135 MHz grade with the 150 MHz
grade's in brackets, passed a shift of 256 bits without loss on the routed
netlist (``check-scan``).

===== ============= ================= =============== ======================
Chain Flops         On ``clk_sample`` On ``clk_link`` On the FIFO read clock
===== ============= ================= =============== ======================
0     1,869 (1,635) 1,729 (1,495)     133 (134)       7 (6)
1     1,873 (1,635) 1,733 (1,495)     130 (132)       10 (8)
2     1,873 (1,638) 1,733 (1,498)     132 (130)       8 (10)
3     1,873 (1,634) 1,734 (1,495)     131 (130)       8 (9)
4     1,914 (1,680) 1,912 (1,678)     2 (2)           0 (0)
5     1,914 (1,684) 1,913 (1,683)     1 (1)           0 (0)
6     1,913 (1,680) 1,912 (1,679)     1 (1)           0 (0)
7     1,913 (1,684) 1,912 (1,683)     1 (1)           0 (0)
===== ============= ================= =============== ======================

The 15,142 scan flops of the 135 MHz grade load in 1,914 shift cycles
(13,270 and 1,684 in the 150 MHz grade). The chains are stitched by place,
so each release's and each grade's order is its own, and the chip's patterns
must be made from the hand-off netlist of the grade it takes.

``scan_mode`` is held high for the whole test. ``rst_sample_n`` and
``rst_link_n`` are held high and ``trst_n`` low for the whole test, because
the reset pins and the TAP still clear the second stage of each reset
synchronizer, which is on a chain. ``scan_mode`` holds the synchronizers'
outputs released, and it keeps the readout FIFO's read clock on
``clk_link``.

======= ============= =========== ================ ================ =========== ================================================
Step    ``scan_mode`` ``scan_en`` ``rst_sample_n`` ``rst_link_n``   ``trst_n``  Clocks
======= ============= =========== ================ ================ =========== ================================================
shift   1             1           1                1                0           ``clk_sample`` and ``clk_link`` together at 40 ns
capture 1             0           1                1                0           one pulse on both, at the shift rate
======= ============= =========== ================ ================ =========== ================================================

No mode times a capture with ``scan_mode`` high at the functional period, so a
capture at speed is not covered by the sign-off, and ``check-scan`` simulates
shift alone. ``scan_out`` reads 0 while ``scan_mode`` is low.

Memory BIST
-----------

The TAP starts a March C- run of all 18 SRAMs at full speed on ``clk_sample``.
The instruction codes and the 20-bit MBIST register are given in Interface,
Test access port. A run needs ``clk_sample`` and ``clk_link`` running and
``rst_sample_n`` released, because the march engines and the switch of the
FIFO's read clock work on them. ``rst_link_n`` may stay asserted, and both
functional domains then stay in reset until it is released.

#. Release ``trst_n`` and move the TAP to Run-Test/Idle. A scan of IDCODE
   (``0001``) reads ``0x0CA1C001``.
#. Load the instruction MBIST (``1000``). Both functional domains go into
   reset and the FIFO's read port moves to ``clk_sample``, which takes about
   seven ``tck`` cycles. An Update-DR before then is ignored, so wait in
   Run-Test/Idle (``check-bist`` waits 40 ``tck`` cycles).
#. Shift 20 bits into the MBIST register with bit 0 set. The Update-DR starts
   the run.
#. Poll by shifting the same 20 bits again. Every Update-DR writes bit 0, and
   a 0 stops the run, which then never reports done. The captured bit 0,
   shifted out first, is done.
#. When done reads 1, bit 1 is set if any SRAM failed and bits 2 to 19 name
   the failing SRAMs (table below). The value holds until the next run starts.
#. Load IDCODE or BYPASS. The read clock returns to ``clk_link``, both resets
   are released, and the block restarts as after a reset of both domains.

A run makes ten accesses to each of the 256 words of every SRAM, one per
``clk_sample`` cycle, which is 2,560 cycles. With the engines' entry and
drain and the crossings, done rises at the TAP about 2,572 ``clk_sample``
cycles and 3 ``tck`` cycles after the Update-DR that started the run, which
is 19.2 us at 135 MHz and 17.3 us at 150 MHz, with ``tck`` at 20 MHz.
Interface, Test access port gives the exact edges. The interface guarantees
done from 2,600 ``clk_sample`` cycles plus 4 ``tck`` cycles, which is 390
``tck`` cycles at 135 MHz and 351 at 150 MHz, so a poll no earlier than that
reads the result. ``check-bist`` polls every 45
``tck`` cycles and read done 22.5 us after the start, with no failure.

============ ========================== ============================================
MBIST bits   SRAM                       Instance
============ ========================== ============================================
2 to 5       receivers 0 to 3           ``u_rxquad0.gen_receiver[0:3].u_sram.u_mem``
6 to 9       receivers 4 to 7           ``u_rxquad1.gen_receiver[0:3].u_sram.u_mem``
10 to 13     receivers 8 to 11          ``u_rxquad2.gen_receiver[0:3].u_sram.u_mem``
14 to 17     receivers 12 to 15         ``u_rxquad3.gen_receiver[0:3].u_sram.u_mem``
18           power sums                 ``u_power.u_sram.u_mem``
19           readout FIFO               ``u_link.u_fifo.u_sram.u_mem``
============ ========================== ============================================

150 MHz grade
-------------

The 150 MHz grade serves an ADC capture block that runs at 150 MHz. It is
built from the same RTL with 16 one-bit lags and a sample clock of 6.666 ns
(Plan, 150 MHz grade), and it takes release 1.4's place in the chip with no
change to the chip's floorplan or supply. Its outline of
5,851.20 x 975.24 um, its signal pins (Pins), its supply pins, which are the
twelve landing stripes of Routing and keep-outs, and the taps on the
centreline equal release 1.4's, so the chip's strap pairs stay where they
are. ``make check-pins`` holds each grade's routed layout and LEF view to
them. The link clock (20 ns), ``tck`` (50 ns), the 40 ns shift clock, the
port delays of Port timing other than those of the scan pins, the resets and
the MBIST register are also the same, and so is the packet format, with
receiver packets of 84 words instead of 116.

======================================= =========================== =======================
Item                                    135 MHz grade (release 1.4) 150 MHz grade
======================================= =========================== =======================
one-bit lags                            24                          16
``clk_sample`` in ``func`` and ``bist`` 7.407 ns                    6.666 ns
Walsh cycle at dwell 512                3,034 link cycles           2,731 link cycles
words per Walsh cycle                   1,934                       1,422
link load at dwell 512                  64%                         52%
``link_out_ready`` may be low,          about 1,100 link cycles     about 1,300 link cycles
per Walsh cycle at dwell 512
views                                   ``build/handoff/``          ``build/150/handoff/``
======================================= =========================== =======================

The scan pins' budget in ``func`` and ``bist``, the memory test's duration
and the mean clock arrivals follow the grade's period and tree, and Port
timing, Memory BIST and Clocks give them for both grades. The power, the tap
currents and the IR shares of the 150 MHz grade are its own (Power).

State of delivery
-----------------

Release 2.3 is the commit named in the README, run ``release-2.3``: both grades
built from ``rtl/`` with the link reset mends, on release 1.4's outline, pins
and places, with the views of ``build/handoff/`` and ``build/150/handoff/``
and their manifests written by ``make handoff``. What stays open is listed
in the run record of the release. Release 2.2 (commit 3dc6178, run
``release-2.2``) had the same RTL, partitions, outline, pins and places,
with the top's strap pairs 4 um apart. Release 2.1 (commit e133795, run
``release-2.1``) had the same partitions, outline, pins and places. The sections below hold release 1.3's and 1.4's state as it stood.

Release 1.3 is commit 5bfbdce (run ``release-1.3``). Both levels are built
from the released sources with no ECO stage, on release 1.2's outline, pins
and supply pins. Both levels pass the whole sign-off under the locked limits
and the release bars, and every own check passes on the final netlists. The
views of ``build/handoff/`` and their manifest are written from that build by
``make handoff``. What stays open is listed in the run record of the release.

Release 1.4 (commit 427b83e) keeps release 1.3's layout and views and changes
the testbench alone. The 150 MHz grade is built from the same sources and
signed off beside it by ``make signoff``. Its mean arrivals and view margins
above come from its sign-off of ``calcorr_150`` and from ``make GRADE=150
check-views``. Its power, tap currents, IR shares and scan chains are not
given in this chapter.

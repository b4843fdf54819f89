Release 1.2
===========

Release 1.2 is commit 3c98a21. It lets the chip's supply reach the block
(Design review, P1) by a metal-only ECO of release 1.1's routed top on
TopMetal2 and TopVia2, and makes ``rtl/`` and ``tb/`` the released sources. The
partition is release 1.1's. A clean checkout of the release commit with an
empty build folder ran ``make release SIGNOFF_ARGS=--record``: release 1.0's
sources made from ``rtl/`` and the ECO patches, release 1.0's databases from
them, the ECOs of release 1.1 and 1.2, the views, the sign-off command on the
partition and then on the top, every own check on the final layouts and
netlists, the release bars on both levels, each in a folder of its own, and
the hand-off. Every step passed, in 61 minutes on 10 cores, and
``make handoff`` wrote 35 files with a manifest. The
``--record`` runs rewrote ``runs/signoff.csv``, which is committed after the
release commit with this record.

What changed and why
--------------------

================================ ===========================================================
Change                           Reason
================================ ===========================================================
a TopMetal2 landing stripe under P1: a chip strap on TopMetal2 that came from the north or
each chip strap, 30 um wide over south to a tap crossed the top's strip-long straps of the
the full height, and the top's   other net, and the LEF view obstructed TopMetal2 over the
straps cut 5 um short of every   whole outline, so the supply could not be connected
stripe of the other net
taps at the stripes on the       the locked limits moved them there
centreline
supply pins on the stripes, and  a chip router must see where its straps may land and cross
TopMetal2 obstructed only
between them in the LEF view
``rtl/`` and ``tb/`` hold        a chip team that simulates the block from ``rtl/`` got
release 1.1's sources            release 1.0's false pass of W1 back
release 1.0's sources made by a  the start databases of both ECOs must still be release
script that takes the patches    1.0's, built from committed files alone
out again
================================ ===========================================================

The ECO
-------

``flow/eco_supply.tcl`` is the stage ``13_supply`` on the top's
``12_final.odb``. It reads the taps from the locked limits, makes each stripe
30 um wide around its tap over the die's height, and finds every strap, via,
partition pin and supply pin in the database. The stripe's width is the chip
strap's 20 um with TopMetal2's wide-line spacing of 5 um on either side, and
the stripes were sized on the top's IR map (Plan, Release 1.2 ECO): 24, 30
and 40 um read within 0.7 mV of each other, and straps 10 um wider gain 0.5
mV, because the drop is set by the two islands that the cuts leave. The
straps keep release 1.1's widths.

========================================= ==========================================
Figure                                    Value
========================================= ==========================================
stripes                                   12, 30 um wide, y = 0 to 975.24 um
straps cut                                22, into 154 segments
TopVia2 arrays kept                       3,374 of 3,636
TopVia2 arrays removed                    262
TopVia2 arrays added                      40, 9,954 cuts (stripes over TopMetal1
                                          and smaller arrays at cut ends)
TopMetal2 area (``make tm2-density``)     1,647,240 to 1,879,046 um2, 28.87% to
                                          32.93% of the die (kit: 25% to 70%)
``cells_added``, ``cells_removed``        0, 0 (the ECO's own targets)
``cells_moved``, ``cells_resized``        0, 0
``nets_rerouted``                         2 (VDD and VSS)
``[frozen]`` items kept                   ports, netlist, clock_tree, placement,
                                          base_layers, outline and the layers
                                          Metal1 to TopMetal1 with their vias
========================================= ==========================================

The sign-off's ``[frozen]`` lists each TopVia2 on TopMetal1, its lower layer,
as the layout writes it, so the first run failed ``layer/TopMetal1`` with "2
changes: VDD (via6_7_2x16_landing new at 479.03 952.56), VSS
(via6_7_1x19_landing new at 494.27 952.56)". The supply nets are therefore
listed under ``frozen.except`` with their reason, and the run notes
"layer/TopMetal1: frozen.except allows 2 changes" and no other layer.
``make check-metal-only`` compares every instance, connection, pin, wire and
via of both DEFs through the layout database and finds the change confined to
TopMetal2 and TopVia2 of VDD and VSS::

    PASS: VDD TopMetal2 boxes: 11 removed (823619.9 um2), 83 added (965083.1 um2), 0 unchanged
    PASS: VDD TopVia2 vias: 131 removed (1772 cuts), 21 added (4946 cuts), 1687 unchanged (22344 cuts)
    PASS: VSS TopVia2 vias: 131 removed (1752 cuts), 19 added (5008 cuts), 1687 unchanged (22092 cuts)
    PASS: build/calcorr/eco/calcorr.def differs from build/calcorr/pnr/12_final.def only in TopMetal2 and TopVia2 of VDD and VSS

The chip's straps
-----------------

``make check-landing`` draws each chip strap, 20 um wide at its tap, over the
routed top and over its LEF view, and fails on any TopMetal2 of another net
that touches it or lies within the layer's spacing, and on any stretch of the
strap that its own net does not cover from the south edge to the north edge.
It passes on release 1.2 (``runs/calcorr_supply.png``, straps outlined) and
fails on release 1.1 (``make test-check-landing``)::

    FAIL: routed VDD x 457.60 to 477.60: VSS special wire (20.82 22.81) (5820.96 52.81) overlaps the strap (22 further shapes of other nets), and no VDD under x 457.60 to 477.60, y 0.00 to 56.81
    FAIL: lef VDD x 457.60 to 477.60: OBS (0.00 0.00) (5851.20 975.24) overlaps the strap (1 further shape of another net), and no VDD under x 457.60 to 477.60, y 0.00 to 975.24

``runs/calcorr_supply_crossing.png`` shows the first crossing from the south
edge: the VDD stripe, the VSS stripe, and the band's straps stopping 5 um
short of the other net's stripe.

Static IR drop
--------------

At 1.25 times the power-virus power, worst over every cell of the block
(``make ir-maps``, run ``ir-virus``), against 2% per rail:

==== ========================================= =============================================
Rail Release 1.1                               Release 1.2
==== ========================================= =============================================
VDD  0.295% at the top's                       1.162% at the top's
     ``clkbuf_leaf_3_clk_sample``              ``clkbuf_7_15_0_clk_sample``
     (3466, 84) um, south band                 (5565, 755) um, east end
VSS  0.291%, the same cell                     1.569% at ``clkbuf_2_0_0_clk_sample`` of
                                               ``u_rxquad0`` (749, 375) um, with the top's
                                               drop at its pins
==== ========================================= =============================================

Each level against its locked limit at the virus power, from the sign-off:

============ ============ ====================== ======================
Level, rail  Limit        Release 1.1            Release 1.2
============ ============ ====================== ======================
top, VDD     1.0%         0.220%                 0.548%, east end
top, VSS     1.0%         0.240%                 0.110%
partition    0.6%         0.045%, 0.041%         0.045%, 0.041%
============ ============ ====================== ======================

The cut straps are fed from one end, and two stretches hold no stripe of
their net: the VSS straps west of the first VDD stripe and the VDD straps east
of the last VSS stripe. These islands reach their rail only through lower
metal. The east end's VDD holds no partition and is fed through the bands'
Metal1 rails, which both solvers see. The west end's VSS is carried by the
first partition's own grid, which the sign-off's solver models by joining the
partition's pins of one net, and which the own map, with each pin a current
sink of its own, leaves out. The own map with the straps left whole, which
would short the chip's straps, reads 1.15 mV in place of 11.16 and 14.30 mV
at the virus power.

In the own map the top's own drop on VSS, 1.489% at 1.25 times the power,
exceeds the top's share of 1.25% at that power (1.0% at the virus power),
while the sign-off's 0.110% meets it. No limit of the sign-off is missed. A
change that removes the islands needs TopMetal1 under the stripes, which a
metal-only change of TopMetal2 cannot make.

Tap currents and the chip's share
---------------------------------

From the top's sign-off run (``make tap-currents``), at the virus power:

============= ================ ================ ================ ================
Crossing      1.1 VDD (mA)     1.1 VSS (mA)     1.2 VDD (mA)     1.2 VSS (mA)
============= ================ ================ ================ ================
0             23.86            23.83            18.48            30.70
1             20.87            21.01            17.79            19.38
2             21.61            22.15            25.80            19.90
3             25.98            25.08            26.75            29.53
4             21.88            22.88            22.00            29.25
5             21.59            20.85            24.98            7.03
total         135.80           135.80           135.79           135.79
============= ================ ================ ================ ================

Release 1.1's taps sat on the centre strap pair at the crossings and release
1.2's on the stripes 20 um west and east of them. The share of the 2% at 1.25
times the virus power that is left to the chip's grid up to the taps, by the
sign-off's drops of both levels (Integration notes, Supplies), and by the own
map:

==== ===================== ===================== =====================
Rail Release 1.1 sign-off  Release 1.2 sign-off  Release 1.2 own map
==== ===================== ===================== =====================
VDD  20.0 mV (1.668%)      15.10 mV (1.258%)     10.06 mV (0.838%)
VSS  19.8 mV (1.649%)      21.74 mV (1.812%)     5.17 mV (0.431%)
==== ===================== ===================== =====================

The released sources
--------------------

``rtl/`` and ``tb/`` are release 1.1's sources, both patches folded in.
``scripts/release_1_0_sources.sh`` copies them to ``build/src-1.0/``, takes
the test patch and then the RTL patch out with no fuzz, and checks the 46
files against release 1.0's checksums, which it states. Release 1.0's
synthesis of both levels reads that copy. ``make check-start`` holds both
synthesized netlists and both routed ``12_final.def`` to release 1.0's
checksums, and passed in the release run, so the start databases of both ECOs
are release 1.0's. ``make test-sources-1.0`` and ``make test-check-start`` see
a changed file, a patch that no longer reverses and a wrong checksum fail. The
restart case still fails on release 1.0's RTL (``eco-miss``, in CI) and
routed netlist (``eco-miss-netlist``) and passes on the ECO's
(``check-restart``).

Sign-off
--------

==================== ====================== ====================== ========================== ==========================
Check                ``rxquad`` 1.1         ``rxquad`` 1.2         ``calcorr`` 1.1            ``calcorr`` 1.2
==================== ====================== ====================== ========================== ==========================
``make signoff``     PASS, 31 checks        PASS, 30 checks        PASS, 32 checks            PASS, 31 checks
``--release``        PASS, 31 checks        PASS, 31 checks        PASS, 32 checks            PASS, 32 checks
setup, slow          +0.639 ns              +0.639 ns              +0.693 ns                  +0.692 ns
hold, fast           +0.159 ns              +0.159 ns              +0.147 ns                  +0.147 ns
IR drop, VDD         0.045%                 0.045%                 0.220%                     0.548%
IR drop, VSS         0.041%                 0.041%                 0.240%                     0.110%
power, virus run     34.20 mW               34.20 mW               162.95 mW                  162.95 mW
mutants, release     26 of 30, 14 of 20     26 of 30, 14 of 20     28 of 30, 17 of 20         28 of 30, 17 of 20
``[frozen]``         pins, outline,         pins, outline,         ports, netlist, clock tree ports, netlist, clock tree,
                     placement              placement                                         placement, base layers,
                                                                                              outline, Metal1 to
                                                                                              TopMetal1
DRC, LVS             clean, clean           clean, clean           clean, clean               clean, clean
==================== ====================== ====================== ========================== ==========================

Under ``make signoff`` the ``--record`` runs leave the ``record`` check out,
as they write its figures, so each level ran one check fewer there; the
release bars ran it. Of the recorded figures, the top's power, last
recorded at release 1.0, moved from 162.74 to 162.95 mW with release 1.1's
partition, and its setup slack from +0.6934 to +0.6923 ns, because the
extraction now sees the stripes above the top's TopMetal1 wires. The IR figures are not among the recorded ones. The
sign-off's DRC notes "density was not checked"; ``make tm2-density`` gives
TopMetal2 32.93% of the die against the kit's 25% to 70%. ``runs/ir-virus.rst``
names "commit 3c98a21 with local changes": the change is ``runs/signoff.csv``,
which the ``--record`` runs had written before the maps.

Own checks
----------

The own checks ran in the same ``make release`` on the final layouts and
netlists, and each passed: floorplan, scan shift through all chains, memory
BIST through the TAP, unknown control outputs after reset, sample-to-aligned
latency, flat timing in three modes at slow and fast, sample-clock skew,
power-virus against sustained workload, the hand-off views, the IR maps,
the committed cell patch, the restart case on both routed partitions, and
the new ``check-start``, ``check-landing`` and ``check-metal-only``.

Open
----

* The two islands of the cut straps, the VSS straps west of the first VDD
  stripe and the VDD straps east of the last VSS stripe, reach their rail
  only through lower metal. The own map leaves the chip 0.838% on VDD and
  0.431% on VSS of the 2%, and reads the top's own VSS drop above the top's
  share; the sign-off meets every limit.
* The partition's mutants are caught exactly at the release bars, 26 of 30
  and 14 of 20 by the top's testbench.
* An SRAM fault cannot be made from the RTL testbench, so the march engines'
  failure path is tested only on the netlist, by the bad case of
  ``check-bist``.
* The restart hold of 8 cycles is exactly the engine's worst case.
* Capture at speed in scan is not timed, and the scan check simulates shift
  only.

Release notes
-------------

The release's section of the README, as it stood while the release was
current.

Release 1.2 is commit 3c98a21 (runs/release-1.2.rst), the release before
1.3. It changed two things against release 1.1 (commit 76981a9):

- The chip's supply can now reach the block (Design review, P1). The chip's
  straps cross the strip north to south as a VDD and VSS pair at each of six
  crossings, and the top's TopMetal2 gives each strap a full-height landing
  stripe of its own net, 30 um wide, with the top's own east-west straps cut
  5 um short of every stripe of the other net. The stripes are the supply
  pins of the LEF view, which obstructs TopMetal2 only between them. The
  taps of the locked limits lie where the stripes meet the centreline. The
  change is a metal-only ECO on release 1.1's routed top: TopMetal2 and
  TopVia2 alone, no cell added, removed, moved or resized.
- ``rtl/`` and ``tb/`` hold the released RTL and testbench of release 1.1, with
  the ECO patches folded in. Release 1.0's sources, from which the start
  databases of both ECOs are built, are made by taking the patches out again,
  and are checked against release 1.0's checksums, as are the rebuilt start
  netlists and routed DEFs (``check-start``).

The partition is release 1.1's. From a clean checkout of the release commit,
``make release`` gave SIGNOFF PASS at both levels under ``make signoff`` and under
the release bars, with ``[frozen]`` and ``equiv`` among the checks, and every own
check passed. ``check-landing`` finds each chip strap on its own net alone in
the routed layout and the LEF view, and release 1.1's top fails it.
``check-metal-only`` finds the top changed only in TopMetal2 and TopVia2 of VDD
and VSS. The design is signed off.

The top's ``[frozen]`` keeps ports, netlist, clock tree, placement, base layers
and outline, and every layer from Metal1 to TopMetal1, against release 1.1's
routed top. It excepts the supply nets VDD and VSS, because the layout lists
each TopVia2 on TopMetal1, its lower layer, so the new and removed TopVia2
arrays count as TopMetal1 changes of those nets. ``check-metal-only`` stands in
for the excepted part.

What stayed open at release 1.2, of which release 1.3 closes the first:

- The cut straps leave two islands that no TopMetal2 shape can reach: the VSS
  straps west of the first VDD stripe and the VDD straps east of the last VSS
  stripe. They reach their rail through the first partition's grid and the
  bands' Metal1 rails. The top's drop rose from 0.220% to 0.548% on VDD (in
  the east end) at the virus power, within its limit of 1.0%, and the own map
  at 1.25 times that power reads 1.162% on VDD and 1.569% on VSS against 2%,
  which leaves the chip 0.838% and 0.431% (Integration notes, Supplies). The
  own map takes each partition pin as a current sink of its own and so leaves
  out the first partition's grid under the west end's island: there the top's
  own VSS drop, 1.489% at 1.25 times the power, is above the top's share of
  1.25%, while the sign-off's 0.110% meets it. Joining the ends to their rails
  needs TopMetal1, which a metal-only change of TopMetal2 cannot touch.
- The partition's mutants are caught exactly at the release bars, 26 of 30
  and 14 of 20, by the top's testbench.
- An SRAM fault cannot be made from the RTL testbench, so the march engines'
  failure path is tested only on the netlist, by the bad case of ``check-bist``.
- The restart hold of 8 cycles is exactly the engine's worst case.
- The ECO of release 1.1 copies the changed cones whole; the partition's
  setup slack fell from +0.816 to +0.639 ns.
- Capture at speed in scan is not timed, and the scan check simulates shift
  only.
- The sign-off's DRC leaves TopMetal2's global density out; ``make
  tm2-density`` reads 32.93% against the kit's 25% to 70%.

Release 1.3
===========

Release 1.3 is commit 5bfbdce. It builds both levels again from the released
sources in ``rtl/`` and ``tb/``, through every stage to GDS with no ECO stage.
The top's grid stage builds the supply landing of release 1.2 and joins both
ends of the strip to their nets' stripes by TopMetal1 bridges (Design review,
P2), the layout settings recover the cells that served no function (P3), the
bridges are sized from their current (P4), and design-rule repair reaches the
nets that every mode holds constant (P5). The outline, partition size and
places, macro places, signal pins and supply pins are release 1.2's, so the
chip can take release 1.3 in its place.

A clean checkout of the release commit with an empty build folder ran ``make
release SIGNOFF_CORES=10 SIGNOFF_ARGS=--record``: synthesis and layout of
both levels, the views from the sign-off's extraction at each corner, the
sign-off command on the partition and then on the top, every own check on
the final layouts and netlists, the release bars on both levels, each in a
folder of its own, and the hand-off. Every step passed, in 55 minutes on 10
cores, and ``make handoff`` wrote 36 files with a manifest. The ``--record``
runs rewrote ``runs/signoff.csv``, which is committed after the release
commit with this record, the IR report and the pictures of the same build.

What changed and why
--------------------

====================================== =====================================================
Change                                 Reason
====================================== =====================================================
both levels built from ``rtl/`` with   the ECO stages of releases 1.1 and 1.2 kept release
no ECO stage                           1.0's layouts and could not change TopMetal1
the grid stage builds the landing:     P1's landing, built where the top's grid is built
stripes, cut straps, TopVia2, supply
pins
four TopMetal1 bridges, one bar of     P2: the VSS straps west of the first VDD stripe and
13.8 um each, sized from their         the VDD straps east of the last VSS stripe held no
current                                stripe of their net; P4: the rebuild's first bridges
                                       filled their bands and broke the slit rule
tie cells shared (8 pins within        P3: every tied pin had a tie cell of its own
100 um), two pins of one macro less
than 1 um apart never on one tie net
hold repaired to 0.08 ns with delay    P3: routed hold repair worked to 0.15 ns, where the
cells alone                            measured extraction difference was 0.055 ns
no timing-driven placement buffers,    P3: repair buffers that the settings, not the
no length buffering, crosstalk cures   library's limits or the timing, asked for
off
design-rule repair with ``scan_mode``  P5: 22 pins over the slew limit at the top in the
free of case analysis                  rebuild's first sign-off
clock tree leaves of sg13g2_buf_4;     clock power and cells (Plan, Layout settings)
each SRAM on its own clock buffer
four levels up the tree
the scan chain trace follows inverter  the floorplan check lost one chain at an inverter pair
pairs, and runs on the routed layout   on ``scan_mode``; a broken chain now stops the build
before its GDS
====================================== =====================================================

The four fixes of the first sign-off
------------------------------------

The rebuild's first ``make signoff`` (commit c4a729d) failed at both levels.
Each failure was fixed where it arose.

Partition DRC, Metal2 spacing (M2.b) at three SRAM pin edges
  The three errors lay at the ends of the pins ``A_DIN[15]``, ``A_DIN[8]`` and
  ``A_DIN[17]`` of the SRAMs of receivers 1 to 3, each beside
  ``A_BIST_DIN`` of the same bit. Tie sharing had put both pins on one tie
  net. The pins are 0.26 um wide and 0.25 um apart, and the SRAM's GDS
  matches its LEF pins and obstruction there. The router joined the two pins
  across their gap with a Metal2 shape that reached 0.01 um beyond the pin
  ends, which left a notch 0.03 um wide between it and the next pin. The
  deck's M2.b counts a notch as a space of 0.21 um; the router's rules hold
  no notch rule for Metal2 and see one net. Fix before routing: two pins of
  one macro less than 1 um apart never share a tie net (329 tie cells a
  partition, against 324). The partition's and the top's DRC are clean.

Top DRC, TopMetal1 slits (Slt.c.TM1) in the south-band bridges
  The bridges filled their bands, 48 and 45 um in the south. The flat IR map
  gave the four bridges 1.8 to 2.9 mA at the virus power. Each is now one bar
  of 13.8 um, as wide as 1.25 times 3 mA needs within 0.6 mV over its 105 um,
  centred under its net's band strap (Plan, Power grid). All four meet the
  slit rule, and the top's DRC is clean.

Top electrical, 22 pins over the 0.75 ns slew limit
  The nets were the reset bypass gates and partition inputs behind
  ``scan_mode`` (driver ``_09705_``, worst ``_09993_/A`` at 1.817 ns), which
  every mode holds constant: 0 in ``func`` and ``bist``, 1 in ``shift``. The
  timer gives such a net no transitions, so repair left it alone. Design-rule
  repair now runs with the case analysis on ``scan_mode`` lifted, at every
  stage. The top's electrical check is clean at every corner in every mode.

Top scan, 7 of 8 chains complete
  The shift simulation passed all 8 chains; the floorplan check's trace lost
  chain 7 at its scan-out gate, whose ``scan_mode`` input repair drives
  through two inverters at detailed placement, and the trace took
  ``scan_mode`` only through buffers. No stage broke a chain. The trace now
  follows buffers and an even number of inverters, and runs on each level's
  routed layout before its GDS, so that a stage which breaks a chain stops
  the build; ``make test-check-chains`` cuts one scan input of the routed
  partition and sees it fail ("7 complete scan chains", 93 flops on none).
  ``check-scan`` shifts all 8 chains of each level without loss.

Cells
-----

``make cell-origin`` on the release build, standard cells with fill, decap
and antenna cells aside. Release 1.2's breakdown is release 1.0's (run
``signoff-lock``); its partition's total adds the 66 cells of release 1.1's
ECO. The top's 24 lockup latches of the RTL count with the synthesized
cells.

========================================= ============ ============ ============ ============
Kind                                      1.2 rxquad   1.3 rxquad   1.2 calcorr  1.3 calcorr
========================================= ============ ============ ============ ============
synthesized cells that stay               15,507       15,793       11,550       11,485
repair buffers                            2,831 [#]_   2,036        3,306 [#]_   3,205
resized gates and logic rebuilt by        (in the      80           (in the      146
repair                                    above)                    above)
tie cells                                 791          331          1,625        280
clock tree                                536          482          623          615
hold cells                                826          238          1,528        771
port buffers                              224          226          313          317
scan lockups and scan-out gates added     0            0            32           32
by the stitch
total                                     20,781       19,186       18,977       16,835
========================================= ============ ============ ============ ============

.. [#] with the resized gates, release 1.0's count
.. [#] with the resized gates, release 1.0's count

The block has 4 x 19,186 + 16,835 = 93,579 routed cells against 102,101. The
job's targets were 19,000 a partition and 17,000 at the top, 93,000 in all:
the top meets its target and the partition misses it by 186. What limits the
partition (repair buffers by net class):

============== ====== ======= ======= ===== ===== ====== ====== =====
Class          Timing Fanout  Slew    Hold  Ports Clock  Total  Floor
============== ====== ======= ======= ===== ===== ====== ====== =====
clock          0      0       0       0     0     482    482    444
reset or set   129    19      226     4     2     0      380    269
scan enable    160    33      393     0     1     0      587    443
test control   42     0       44      16    6     0      108    29
SRAM input     16     0       11      200   0     0      227    0
port           0      0       2       12    217   0      231    0
data           496    461     4       6     0     0      967    431
============== ====== ======= ======= ===== ===== ====== ====== =====

The floor is the least buffers that the fanout limit of 8 needs on those
nets. ``scan_en`` (3,107 loads) and ``rst_sample_n`` (1,853) are within 144
and 111 cells of their floors, the clock tree within 38, and the data nets
carry 536 above theirs, half for timing. The SRAM inputs' hold cells fell
from 381 to 200 once each SRAM took its clock four levels up the tree.

Hold margin
-----------

Routed hold repair works to 0.08 ns at the fast corner: the largest difference
between the layout's own extraction and the sign-off's that ``make
hold-compare`` measured on release 1.2 (0.055 ns at the top, 0.037 ns in the
partition), and a guard of 0.025 ns. On release 1.3's build the same report
reads at most +0.035 ns in the partition and +0.037 ns at the top, over 5,513
and 4,361 endpoints under 0.3 ns; the sign-off's worst hold is +0.114 and
+0.104 ns.

The grid and its bridges
------------------------

The grid stage (``flow/landing.tcl``) writes its summary with the layout:

========================================= ==========================================
Figure                                    Value
========================================= ==========================================
landing stripes                           12, 30 um wide over the die's height
bridges                                   VSS x 417.60 to 522.60, y 30.92 to 44.70
                                          and 933.88 to 947.67; VDD x 5,328.60 to
                                          5,433.60, y 64.92 to 78.70 and 953.67 to
                                          967.46
other net's TopMetal1 cut at the bridges  16 straps, 46 vias
TopVia2 arrays kept, removed, added       3,368, 268, 52 (10,608 cuts)
TopMetal2 area (``make tm2-density``)     32.93% of the die (kit: 25% to 70%)
========================================= ==========================================

From the flat IR map of the release build (``runs/ir-virus.rst``):

==== ================== ================== ============ ================ ====================
Rail x (um)             y (um)             Current (mA) At 1.25 x (mA)   Drop at 1.25 x (mV)
==== ================== ================== ============ ================ ====================
VSS  417.60 to 522.60   30.92 to 44.70     2.33         2.91             0.465
VSS  417.60 to 522.60   933.88 to 947.67   1.88         2.35             0.375
VDD  5,328.60 to        64.92 to 78.70     2.61         3.26             0.522
     5,433.60
VDD  5,328.60 to        953.67 to 967.46   2.56         3.21             0.512
     5,433.60
==== ================== ================== ============ ================ ====================

The drop is the peak current over the bridge's whole length, an upper bound.
``make check-supply-reach`` finds all 83 TopMetal2 shapes of each net joined
to the 6 landing stripes of its net through the top's own metal; release
1.2's top fails it with 22 straps, and ``make test-check-supply-reach`` sees
the release layout without its bridges fail it. ``runs/calcorr_supply.png``
marks the bridges in green beside the stripes and the chip's straps.

Static IR drop
--------------

The flat map of both levels' grids at 1.25 times the power-virus power (``make
ir-maps``), against 2% a rail and the targets of 1.0%:

==== ================================ ===================================== ===================
Rail Release 1.2, same model          Release 1.3                           Top's own, 1.3
==== ================================ ===================================== ===================
VDD  1.166%                           0.208% at the top's                   0.166%
                                      ``clkbuf_7_6_0_clk_sample``
                                      (5565, 414) um, east end
VSS  0.700%                           0.302% at ``clkbuf_3_1_0_clk_sample`` 0.218%
                                      of ``u_rxquad0`` (425, 565) um
==== ================================ ===================================== ===================

Each level against its locked limit at the virus power, from the sign-off:

============ ============ ====================== ======================
Level, rail  Limit        Release 1.2            Release 1.3
============ ============ ====================== ======================
top, VDD     1.0%         0.548%, east end       0.119%
top, VSS     1.0%         0.110%                 0.114%
partition    0.6%         0.045%, 0.041%         0.043%, 0.038%
============ ============ ====================== ======================

Tap currents at the virus power from the top's sign-off run (``make
tap-currents``), beside release 1.2's, and from the flat map:

======== ========== ========== ========== ========== ============ ============
Crossing 1.2 VDD    1.2 VSS    1.3 VDD    1.3 VSS    1.3 map VDD  1.3 map VSS
======== ========== ========== ========== ========== ============ ============
0        18.48      30.70      17.41      28.89      11.77        23.83
1        17.79      19.38      16.71      18.25      17.58        18.52
2        25.80      19.90      24.31      18.69      18.67        18.33
3        26.75      29.53      25.07      27.66      14.17        16.71
4        22.00      29.25      20.32      27.56      19.25        23.51
5        24.98      7.03       24.88      7.64       25.37        5.91
total    135.79     135.79     128.70     128.70     106.81       106.81
======== ========== ========== ========== ========== ============ ============

Currents are in mA. The sign-off's total is that of its power, 154.44 mW at
1.2 V; the map plays the busiest window of the virus run on the flat netlist
(127.3 mW of ``check-power``). The east VSS tap feeds only what lies east of
the last VSS stripe.

Sign-off
--------

==================== ====================== ====================== ========================== ==========================
Check                ``rxquad`` 1.2         ``rxquad`` 1.3         ``calcorr`` 1.2            ``calcorr`` 1.3
==================== ====================== ====================== ========================== ==========================
``make signoff``     PASS, 30 checks        PASS, 28 checks        PASS, 31 checks            PASS, 30 checks
``--release``        PASS, 31 checks        PASS, 29 checks        PASS, 32 checks            PASS, 31 checks
setup, slow          +0.639 ns              +0.604 ns              +0.692 ns                  +0.414 ns
hold, fast           +0.159 ns              +0.114 ns              +0.147 ns                  +0.104 ns
IR drop, VDD         0.045%                 0.043%                 0.548%                     0.119%
IR drop, VSS         0.041%                 0.038%                 0.110%                     0.114%
power, virus run     34.20 mW               32.10 mW               162.95 mW                  154.44 mW
mutants, release     26 of 30, 14 of 20     26 of 30, 14 of 20     28 of 30, 17 of 20         28 of 30, 17 of 20
DRC, LVS             clean, clean           clean, clean           clean, clean               clean, clean
==================== ====================== ====================== ========================== ==========================

The partition's mutants at the release bars count by the top's testbench
alone. With the extra bench ``rxquad_tb`` they are 27 of 30 and 17 of 20,
which this record first gave as the release figure (corrected in Release 1.4,
Mutants at the release bars). Release 1.2 ran ``[frozen]`` against release
1.1's layouts; release 1.3 is a new layout and freezes nothing, which is one
check fewer. Under ``make signoff`` the ``--record`` runs leave the
``record`` check out, as they write its figures; the release bars ran it. The top's setup slack fell from +0.692
to +0.414 ns, above the 0.370 ns (5% of the period) that the release keeps:
the top repairs setup only where a path misses its 0.5 ns margin. The
partition's power is 32.10 mW, of which 5.90 mW is its clock.

Own checks
----------

The own checks ran in the same ``make release`` on the final layouts and
netlists, and each passed:

============================ ===============================================================
Check                        Result
============================ ===============================================================
``check-flat-timing``        setup +0.637 ns, hold +0.105 ns in ``func`` and ``bist``;
                             shift +14.117 / +0.105 ns (release 1.2: +0.566, +0.155 ns)
``check-skew``               0.408 ns slow, 0.154 ns fast, against 0.7 ns
``check-power``              virus 127.3 mW, workload 121.6 mW, ratio 1.048
``check-scan``               8 chains of 1,866 to 1,914 flops shift without loss, and 8
                             chains of 388 or 389 in the partition
``check-bist``               march through the TAP in 22.5 us, no failure
``check-latency``            7 cycles on every receiver
``check-views``              agree with the LEF; port margins at least 1.728 ns setup and
                             0.160 ns hold at the top, 0.026 ns hold in the partition
``ir-maps``                  above
``check-restart``            the restart case passes on the routed partition
``check-landing``            every chip strap on its own net alone, layout and LEF view
``check-supply-reach``       above
``check-pins``               the LEF's signal pins and outline equal release 1.2's tables;
                             supply pins are the 12 landing stripes
``check-floorplan``, chains  pass at placement; 8 of 8 chains on the routed layouts
============================ ===============================================================

Open
----

* The partition has 19,186 routed cells against the job's target of 19,000
  (Cells above).
* The partition's port view has 0.026 ns of hold margin at
  ``rsp_data_in[1]`` at the fast corner.
* The partition's mutants are caught at 26 of 30 and 14 of 20 by the top's
  testbench alone, exactly at the bars of 85% and 70%.
* An SRAM fault cannot be made from the RTL testbench, so the march engines'
  failure path is tested only on the netlist, by the bad case of
  ``check-bist``.
* The restart hold of 8 cycles is exactly the engine's worst case.
* Capture at speed in scan is not timed, and the scan check simulates shift
  only.
* The sign-off's DRC leaves TopMetal2's global density out; ``make
  tm2-density`` reads 32.93% against the kit's 25% to 70%.
* ``runs/ir-virus.rst`` names "commit 5bfbdce with local changes": the change
  is ``runs/signoff.csv``, which the ``--record`` runs had written before the
  maps.

Release notes
-------------

The release's section of the README, as it stood while the release was
current.

Release 1.3 is commit 5bfbdce (runs/release-1.3.rst), the release before
1.4. It builds both levels
again from ``rtl/`` and ``tb/``, the released sources, through every stage to GDS
with no ECO stage, on release 1.2's outline, partition places, macro places,
signal pins and supply pins, so the chip can take it in place of release 1.2
(``check-pins``). Against release 1.2:

- The grid stage builds the supply landing, and four TopMetal1 bridges join
  the VSS straps west of the first VDD stripe and the VDD straps east of the
  last VSS stripe to their nets' nearest stripes (Design review, P2). Each
  bridge is one bar of 13.8 um, sized from the 3 mA it carries at most,
  within the kit's 30 um without slits (P4). ``check-supply-reach`` finds every
  TopMetal2 supply shape joined to a stripe of its net, and fails on release
  1.2's top and on the layout without its bridges. The own IR map of both
  levels' grids reads 0.208% and 0.302% at 1.25 times the virus power
  (release 1.2's layout in the same model: 1.166% and 0.700%).
- The cells that served no function are recovered (P3): shared tie cells,
  hold repaired to the measured extraction difference and a guard with delay
  cells, no repairs that the settings alone asked for, clock tree leaves of
  sg13g2_buf_4 and each SRAM clocked from its own buffer four levels up the
  tree: 93,579 routed cells against 102,101, and 154.4 mW of virus power
  against 162.95 mW.
- Design-rule repair sees the nets that every mode holds constant by
  ``scan_mode`` (P5), and a tie net never takes two pins of one macro less
  than 1 um apart, whose joins left Metal2 notches at three SRAM pins.
- The scan chain trace follows inverter pairs and runs on each routed layout
  before its GDS, so that a broken chain stops the build.

From a clean checkout of the release commit, ``make release`` gave SIGNOFF PASS
at both levels under ``make signoff`` and under the release bars, and every own
check passed, in 55 minutes on 10 cores. The design is signed off.

What stays open:

- The job's target of 19,000 routed cells a partition is missed: 19,186. The
  partition's widest nets and clock tree lie within 38 to 144 cells of their
  fanout floors (``scan_en`` 587 against 443, ``rst_sample_n``'s class 380
  against 269, the clock tree 482 against 444), and the data nets take 536
  above theirs, half for timing (Plan, Cell count). The top's 16,835 meet its
  17,000.
- The top's setup slack fell from +0.692 to +0.414 ns, above the 0.370 ns (5%
  of the period) that the release keeps; the partition's port view has
  0.026 ns of hold margin at ``rsp_data_in[1]`` at the fast corner.
- The clock arrivals at the top's registers and the scan chains' order
  changed; the chip balances its tree to the new mean arrivals and makes its
  patterns from the hand-off netlist (Integration notes, Clocks and Scan).
- The partition's mutants were caught at 26 of 30 and 14 of 20 by the top's
  testbench alone, exactly at the release bars. Release 1.3's record first
  gave 27 and 17, the count with ``rxquad_tb``, which does not count at a
  release.
- An SRAM fault cannot be made from the RTL testbench, so the march engines'
  failure path is tested only on the netlist, by the bad case of ``check-bist``.
- The restart hold of 8 cycles is exactly the engine's worst case.
- Capture at speed in scan is not timed, and the scan check simulates shift
  only.
- The sign-off's DRC leaves TopMetal2's global density out; ``make
  tm2-density`` reads 32.93% against the kit's 25% to 70%.

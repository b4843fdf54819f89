Release 2.3
===========

Release 2.3 lays out the top of both grades again so that its TopMetal2
keeps the kit's wide-line spacing (rule TM2.bR), and adds an own check of
that rule, which the sign-off's DRC does not report. RTL, constraints,
testbench and the partitions are release 2.2's; the partitions' layouts
come out byte for byte as release 2.2's (Layout digests).

One release run was made, ``release-2.3``: a clean clone of commit c6c1184
with an empty build folder, ``make release SIGNOFF_CORES=7 GRADE_JOBS=2
SIGNOFF_ARGS=--record``.

Sign-off
--------

================ ========================== ========================== ================
Configuration    ``make signoff``           ``--release``              Own checks
================ ========================== ========================== ================
``rxquad``       SIGNOFF PASS, 28 passed    SIGNOFF PASS, 29 passed    every one passed
``calcorr``      SIGNOFF PASS, 30 passed    SIGNOFF PASS, 31 passed    every one passed
``rxquad_150``   SIGNOFF PASS, 28 passed    SIGNOFF PASS, 29 passed    every one passed
``calcorr_150``  SIGNOFF PASS, 30 passed    SIGNOFF PASS, 31 passed    every one passed
================ ========================== ========================== ================

The ``--record`` runs renewed ``runs/signoff.csv``, and ``make handoff``
wrote ``build/handoff`` and ``build/150/handoff``, 35 files each, with
manifests naming commit c6c1184. ``make restart-mutants`` was not run,
because the partition's RTL is unchanged.

TopMetal2's wide-line spacing
-----------------------------

The kit's rule TM2.bR asks for 5.0 um between TopMetal2 lines where one of
them is wider than 5.0 um and they run side by side for more than 50.0 um.
The top's east-west straps run in VSS and VDD pairs the strip's length,
10, 12, 20 and 30 um wide, and release 2.2 drew each pair 4.0 um apart:
77 markers in the top of each grade, at the middle of each pair's gap
(y = 54.81, 119.84, 211.79 um and so on), one for each stretch between the
cuts at the landing stripes. The pairs are now 5.0 um apart, TopMetal2's
wide-line spacing, so each strap lies 0.5 um further from its pair's
centre line (Integration notes, Supplies). The partition has no TopMetal2.

The north band's VSS strap moved 0.5 um south, and the north-east VDD
bridge, which keeps 5 um from it, with it. The bridge's clearance zone in
the other net's TopMetal1 then left 0.135 um of two VSS TopMetal1 straps
beyond it, at the core's north edge, joined to nothing; the grid stage's
connectivity check failed on them. The bridge cut now drops an end shorter
than TopMetal1's minimum width of 1.64 um together with any via on it; the
grid stage's ``landing.txt`` counts two such ends in each grade.

The sign-off's DRC reports no TM2.bR marker. The kit's KLayout deck, run
by its own runner on the ``topmetal2`` table with its recommended rules,
found none either on release 2.2's top rebuilt from commit 2d40155 (its
routed DEF equal to release 2.2's), although the rule's own figures give
77 there. The deck's check measures each TopMetal2 line against the wide
parts of the same layer, and a wide line is also its own wide part; with
the checker's default shielding that copy hides the neighbour, so two wide
lines are never measured against each other. On the bad case below the
same check finds the 4.0 um pair with shielding turned off, and finds
nothing with it on. ``make check-wide-spacing``
(``scripts/check_wide_spacing.py``) checks the top's GDS with the rule's
figures read from the kit's DRC rule values, every edge pair on its own:

======================================== ==============================
GDS                                      TM2.bR markers
======================================== ==============================
release 2.2's top (135 MHz, 2d40155)     77, first at y = 54.81, 119.84, 211.79 um
release 2.3's top, 135 MHz               0
release 2.3's top, 150 MHz               0
bad case: 10 um lines 4.0, 5.0 um apart  1, on the 4.0 um pair
======================================== ==============================

``make test-check-wide-spacing`` (in ``make ci``) makes the bad case. The
same check was run by hand, as a probe and not as part of any target, on
release 2.3's 135 MHz top for the wide-line rules of Metal2 to Metal5 with
a line wider than 10 um (M2.f to M5.f) and of Metal4 and Metal5 with a line
wider than 0.39 um (M4.e, M5.e), which the deck checks the same way: no
marker. Metal1's rules and M2.e and M3.e were not probed.

Before and after, by grade
--------------------------

======= ============================================= ====================== ======================
Grade   Figure                                        Release 2.2            Release 2.3
======= ============================================= ====================== ======================
135 MHz routed cells, partition, top, block           20,255, 16,902, 97,922 20,255, 16,901, 97,921
        setup, partition, top, flat (slow)            +0.521 +0.296 +0.241   +0.521 +0.296 +0.241
        hold, partition, top, flat (fast)             +0.147 +0.136 +0.133   +0.147 +0.136 +0.133
        skew across the hierarchy, slow and fast      0.530, 0.293           0.530, 0.293
        power, partition, top alone, block (virus)    23.74, 19.84, 114.82   23.74, 19.84, 114.82
        flat power, virus and workload                99.64, 93.31           99.64, 93.31
        IR, partition and top (sign-off, %)           0.040, 0.094           0.040, 0.094
        IR, flat map at 1.25 x virus, VDD and VSS (%) 0.151, 0.228           0.151, 0.227
150 MHz routed cells, partition, top, block           17,216, 16,739, 85,603 17,216, 16,744, 85,608
        setup, partition, top, flat (slow)            +0.037 +0.348 +0.134   +0.037 +0.348 +0.193
        hold, partition, top, flat (fast)             +0.153 +0.140 +0.141   +0.153 +0.140 +0.141
        skew across the hierarchy, slow and fast      0.370, 0.194           0.364, 0.190
        power, partition, top alone, block (virus)    21.71, 21.37, 108.23   21.71, 21.38, 108.24
        flat power, virus and workload                94.12, 87.41           94.13, 87.42
        IR, partition and top (sign-off, %)           0.060, 0.096           0.060, 0.096
        IR, flat map at 1.25 x virus, VDD and VSS (%) 0.178, 0.201           0.178, 0.200
======= ============================================= ====================== ======================

Slack and skew in ns, power in mW at the typical corner. Every power goal
of ``runs/power-goals.tsv`` is met in both grades (``check-power-goals``).
Routed cells leave out fill, decap and antenna cells and the macros, as
``make cell-origin`` counts them. Release 2.2's record gave its tops
17,657 and 17,494 cells, and its blocks 98,677 and 86,358: those counts
held the top's 755 antenna cells. By the count above, release 2.2's tops
had 16,902 cells (``make cell-origin`` on the rebuild from 2d40155) and
16,739 (17,494 less the 150 MHz top's 755 antenna cells). Release 2.1's
count of 16,299 and 16,734 was not checked for the same fault.

The top's netlists differ from release 2.2's, since the grid's vias under
the moved straps change what placement and routing see, but the 135 MHz
top's slacks, skew and power come out as before to the printed figure.
The 150 MHz top's flat setup slack moved from +0.134 to +0.193 ns. The
top's tightest view margins moved by at most 0.006 ns: 150 MHz slow
setup side 0.183 ns at ``aligned_data[114]`` (0.177 in release 2.2), hold
side 0.343 ns at ``link_out_ready`` (0.348).

Layout digests
--------------

``make layout-digests`` of run ``release-2.3``, in
``runs/release-2.3-layout-digests.tsv`` and
``runs/release-2.3-150-layout-digests.tsv``. The partition's netlist view
and routed DEF of each grade equal release 2.2's byte for byte, and its GDS
equals release 2.2's with the dates set to zero. Every file of the top
differs, since the top is laid out again; ``make check-pins`` holds it to
release 1.4's pins, outline and places.

What stays open
---------------

- The 135 MHz partition has 20,255 routed cells against the plan's 19,000,
  and the block 97,921 against about 85,000; the 150 MHz block has 85,608.
- The 150 MHz partition's setup slack is +0.037 ns, and the 150 MHz top's
  view keeps 0.183 ns on the setup side at ``aligned_data[114]``.
- The 135 MHz top's setup slack is +0.296 ns, on ``scan_en`` into a clock
  gate's test enable; the path was not studied.
- The kit's deck as installed does not measure two wide lines of one layer
  against each other in its wide-line rules (TM2.bR, and M1.e, M1.f, Mn.e
  and Mn.f among its main rules). The project checks TM2.bR on
  the top; the other rules were probed once on the 135 MHz top as listed
  above, and Metal1's, M2.e's and M3.e's were not probed.
- Carried from release 2.2: a link reset less than three ``clk_sample``
  cycles after a cycle's last word has left can count an overrun; the
  handshake crossing's safety after a source-side clear rests on an
  argument by synchronizer stages; the constraints' comments on the clock
  ports' driver in the views; the partitions' clock feeds aimed by
  measured figures; nominal-RC routed extraction with the top's 0.55 ns
  routed setup margin; five of release 1.0's seven guard mutants of the
  march engine survive; netlist benches at 7.407 ns; mutants with written
  arguments only; ``check-bist`` on the kit's model; the restart hold at
  the engine's worst case; scan capture untimed; TopMetal2's density
  outside the sign-off's DRC.

Release 2.0
===========

Release 2.0 is commit 05f6a18. It adds the 150 MHz grade of the block, a
pin-compatible derivative at 16 one-bit lags closed at a sample clock of
6.666 ns, and builds and signs it off beside the 135 MHz grade of release
1.4. Both grades come from the same ``rtl/`` and ``tb/``: no RTL changed, and
the testbench is release 1.4's, locked. The outlines of the partition and the
die are now fixed figures of the flow (Design review, G2), and the 135 MHz
grade built from the new flow is release 1.4's layout byte for byte.

A clean checkout of the release commit with an empty build folder ran ``make
release SIGNOFF_CORES=7 GRADE_JOBS=2 SIGNOFF_ARGS=--record``, the two grades
side by side: synthesis and layout of both levels, the views from the
sign-off's extraction at each corner, the sign-off command on the partition
and then on the top, every own check, the release bars on both levels and the
hand-off, for each grade. Every step passed, in 59 minutes on 15 cores (03:11
to 04:11). ``make handoff`` wrote 35 files for each grade, into
``build/handoff/`` and ``build/150/handoff/``, each with a manifest that names
05f6a18. The ``--record`` runs added the rows of ``rxquad_150`` and
``calcorr_150`` to ``runs/signoff.csv`` and left those of the 135 MHz grade
unchanged.

Sign-off
--------

================ ========================== ======================== ====================
Configuration    ``make signoff``           ``--release``            Own checks
================ ========================== ======================== ====================
``rxquad``       SIGNOFF PASS, 28 passed    SIGNOFF PASS, 29 passed  every one passed
``calcorr``      SIGNOFF PASS, 30 passed    SIGNOFF PASS, 31 passed  every one passed
``rxquad_150``   SIGNOFF PASS, 28 passed    SIGNOFF PASS, 29 passed  every one passed
``calcorr_150``  SIGNOFF PASS, 30 passed    SIGNOFF PASS, 31 passed  every one passed
================ ========================== ======================== ====================

The ``--record`` runs leave the ``record`` check out, so they count one check
fewer. ``calcorr_150``'s ``levels`` check reads ``rxquad_150``'s run of the
same build (``[[macro]] report``). The own checks of each grade are those of
``make signoff``: floorplan, scan, BIST, unknown outputs, latency, flat
timing, skew, power, views, IR maps, restart, landing, supply reach and pins.
The netlist benches in ``tb/netlist/`` run the sample clock at 7.407 ns, so on
the 150 MHz grade's netlists ``check-scan``, ``check-bist``, ``check-x``,
``check-latency`` and ``check-restart`` check function only. That grade's
timing is judged by the sign-off's timing analysis at 6.666 ns and by
``check-flat-timing``.

Both grades against release 1.4
-------------------------------

============================================== ============== ============== ==============
Figure                                         Release 1.4    2.0, 135 MHz   2.0, 150 MHz
============================================== ============== ============== ==============
one-bit lags, sample clock                     24, 7.407 ns   24, 7.407 ns   16, 6.666 ns
routed cells, partition                        19,186         19,186         16,810
routed cells, top                              16,835         16,835         17,293
routed cells, block                            93,579         93,579         84,533
partition utilization, floorplan and placed    51.9%, 54.2%   51.9%, 54.2%   44.0%, 46.0%
virus power, partition (sign-off)              32.10 mW       32.10 mW       30.41 mW
virus power, top with partitions (sign-off)    154.44 mW      154.44 mW      149.91 mW
virus and workload power, flat (check-power)   127.4, 121.6   127.4, 121.6   124.9, 118.6
setup, partition, top, flat (slow)             +0.604 +0.414  +0.604 +0.414  +0.549 +0.216
                                               +0.637         +0.637         +0.302
hold, partition, top, flat (fast)              +0.114 +0.104  +0.114 +0.104  +0.129 +0.132
                                               +0.105         +0.105         +0.125
skew across the hierarchy, slow and fast       0.408, 0.154   0.408, 0.154   0.493, 0.183
IR, partition VDD and VSS (sign-off)           0.043, 0.038%  0.043, 0.038%  0.064, 0.051%
IR, top VDD and VSS (sign-off)                 0.119, 0.114%  0.119, 0.114%  0.133, 0.122%
IR, flat map at 1.25 times, VDD and VSS        0.208, 0.302%  0.208, 0.302%  0.226, 0.315%
views, tightest port hold margin (fast)        0.026 ns       0.026 ns       0.034 ns
                                               partition      partition      partition
============================================== ============== ============== ==============

Slack and skew are in ns. Power is at the typical corner, the flat figures
over the second Walsh cycle of each run (60.7 us at 135 MHz, 54.6 us at
150 MHz). The routed cells leave fill, decap and antenna cells aside (``make
cell-origin``); the sign-off counts the top's antenna cells too (17,590 and
18,048 placed cells). The 150 MHz grade's virus power is 4.5 mW lower in
sign-off: the cycle is 10% shorter, and the partitions hold a third fewer
one-bit lags. Its virus run stays above its workload run (ratio 1.054).

Layouts of the 135 MHz grade against release 1.4
------------------------------------------------

``make layout-digests`` on the release build (``runs/release-2.0-layout-digests.tsv``), against
``runs/release-1.4-layout-digests.tsv``. The 150 MHz grade's are in
``runs/release-2.0-150-layout-digests.tsv``.

==================================== ================= =====================================
File                                 sha256            against release 1.4
==================================== ================= =====================================
``build/rxquad/views/rxquad.v``      53f01de38a95      equal
``build/rxquad/pnr/12_final.def``    a42465b2d611      equal
``build/rxquad/gds/rxquad.gds``      f2c0d7dd9c9a      equal with the write dates set to zero
``build/calcorr/views/calcorr.v``    d13ff631a806      equal
``build/calcorr/pnr/12_final.def``   67fe0118d943      equal
``build/calcorr/gds/calcorr.gds``    1b8e824671fd      equal with the write dates set to zero
==================================== ================= =====================================

The flow changed in three ways that reach the 135 MHz grade, and none moved
its layout: the outlines are fixed at release 1.4's figures, the routed
repair can keep a slew margin (0 in this grade), and the early branch's tap
driver is raised to ``sg13g2_buf_8`` where it is weaker (release 1.4's tap is
a ``sg13g2_buf_8``). ``make check-pins`` holds both grades' routed layouts
and LEF views to release 1.4's pin tables, landing stripes, outlines, block
places and partition pins (``runs/release-1.4-places.tsv``), and both pass.

Closure at 6.666 ns
-------------------

At detailed placement (slow corner, OCV and uncertainty, scan flops and
clock gates in, ideal clocks, ``make GRADE=150 place`` on the release build)
the partition read -0.040 ns, on ``rst_sample_n`` into
``gen_receiver[0].u_slice.coef_active[20]``, a reset fan-out that the tree
and repair stages take up, and the top +0.373 ns (135 MHz grade: +0.480 and
+1.061 ns). No path pointed to the RTL.

The grade was closed by layout settings alone, each read from the sign-off's
timing (``signoff run ... --only parasitics,slack,clocks,electrical``) and the
view check on the layout it judged. The partition's first layout passed every
timing check, and the runs below are the top's, with the partition named
where it changed.

=== ========================================== ============ ============ ===================================================
Run Settings of the 150 MHz grade              Top setup    Top hold     What failed, and what it decided
=== ========================================== ============ ============ ===================================================
1   none                                       +0.313 ns    +0.094 ns    electrical: 9 pins over 0.75 ns at the slow
                                                                         corner, 0.874 ns on a readout net that repair
                                                                         had buffered at a far load near ``u_rxquad3``,
                                                                         0.762 ns on configuration nets into
                                                                         ``u_rxquad3``
2   slew margin 20% at every repair            +0.076 ns    +0.093 ns    clocks: 150.47 ps at ``u_walsh.fe_cycle_start``
                                                                         (typical corner). The margin re-buffered the
                                                                         MBIST start path across the die
                                                                         (``u_test.u_mbist.u_bist_run.stage[1]`` to
                                                                         ``u_mbist.element[1]``). Kept on the routed
                                                                         repair only.
3   slew margin on the routed repair           +0.313 ns    +0.094 ns    electrical: the readout net alone (4 pins,
                                                                         0.874 ns)
4   as 3, length limit 1 mm                    +0.330 ns    +0.117 ns    every timing check passed, but the partition's
                                                                         view missed hold at the fast corner by up to
                                                                         0.023 ns on five input groups
                                                                         (``check-views``). Partition hold margin
                                                                         0.13 ns.
5   as 4, partition hold margin 0.13 ns        -0.102 ns    +0.091 ns    slack: ``u_link.u_fifo.read_binary_at_sample[0]``
                                                                         to ``u_link.u_fifo.free[6]`` through a
                                                                         ``sg13g2_buf_1`` length repeater. clocks:
                                                                         port skew 0.606 ns at ``u_ref.leaf[26]``.
                                                                         electrical: 0.825 ns at ``early_branch/A``.
                                                                         Length limit dropped.
6   as 5 without the length limit              +0.191 ns    +0.090 ns    clocks: port skew 0.584 ns at ``u_ref.leaf[23]``.
                                                                         electrical: 0.837 ns at ``early_branch/A``.
                                                                         Both from the early branch's tap, a
                                                                         ``sg13g2_buf_1`` (``clkbuf_8_6_0_clk_sample``)
                                                                         driving 940 um more (0.794 ns, 0.587 ns of
                                                                         delay). Tap raised to ``sg13g2_buf_8``.
7   as 6, tap raised                           +0.332 ns    +0.097 ns    every timing check passed. The top's view missed
                                                                         hold at ``adc_rx_data[69]`` by 0.007 ns at the
                                                                         fast corner. Top hold margin 0.13 ns.
8   as 7, top hold margin 0.13 ns              +0.216 ns    +0.132 ns    none. Views: partition 0.034 ns, top 0.090 ns
                                                                         of hold margin at the fast corner.
=== ========================================== ============ ============ ===================================================

Runs 1 to 4 are on the partition's first layout (setup +0.412 ns, hold
+0.062 ns), runs 5 to 8 on its layout with the 0.13 ns hold margin (setup
+0.549 ns, hold +0.129 ns). Run 8 is the layout of the release. The top's
placement is timing-driven, so its result follows the partition's timing
views as much as its own settings: run 4's top passed with the first
partition and failed with the second (run 5).

The readout path that bound release 1.4's top (+0.414 ns at 7.407 ns) needed
no change at the RTL. The top repairs setup to a margin of 0.5 ns, so at
6.666 ns its repair took the readout sequencing further than at 7.407 ns.

Targets of the 150 MHz grade
----------------------------

==================================================== ==========================================================
Target                                               Run ``release-2.0``
==================================================== ==========================================================
setup at the slow corner with OCV, every mode        partition +0.549 ns, top +0.216 ns (sign-off, ``func``,
                                                     ``shift``, ``bist``); flat +0.302 ns in ``func`` and
                                                     ``bist``, +14.113 ns in ``shift``
hold at the fast corner                              partition +0.129 ns, top +0.132 ns, flat +0.125 ns
hold repair margin, port views' hold margin          0.13 ns (release 1.4: 0.08 ns); partition 0.034 ns at
                                                     ``cfg_data[11]``, top 0.090 ns at ``adc_rx_data[67]``
                                                     (release 1.4: 0.026 ns at ``rsp_data_in[1]``)
skew within 0.7 ns                                   0.493 ns slow, 0.183 ns fast (``check-skew``)
7 cycles of latency on every receiver                7 on all 16, routed netlist (``check-latency``)
dump inside the blanking at 16 lags                  the RTL assertion on the last dump write held in every
                                                     run of the testbench at 16 lags
``walsh_delivered_pct``                              100 (sign-off bench, every run, RTL)
virus power at least the workload's                  124.932 mW against 118.570 mW, ratio 1.054
IR per level at the virus power                      partition 0.064% and 0.051% (limit 0.6%), top 0.133%
                                                     and 0.122% (limit 1.0%)
flat map at 1.25 times the virus power               VDD 0.226% at ``clkbuf_0_clk_sample`` of ``u_rxquad3``,
                                                     VSS 0.315% at ``clkbuf_2_0_0_clk_sample`` of
                                                     ``u_rxquad0`` (limit 2%)
landing and supply reach                             12 of 12 stripes in the routed layout and the LEF view;
                                                     83 of 83 TopMetal2 shapes a rail reach a stripe
scan                                                 8 chains complete at each level (partition 329 to 330
                                                     flops, top 1,633 to 1,677), every chain shifts
BIST on the routed netlist                           passes (``check-bist``, function at 7.407 ns)
mutants, by the top's testbench alone                partition 27 of 30 and 17 of 20, top 29 of 30 and 18 of
                                                     20 (bars 85% and 70%); coverage 99.4% of lines and
                                                     99.1% of branches in the partition, 99.0% and 98.4% at
                                                     the top
pins                                                 ``check-pins`` passes against release 1.4
==================================================== ==========================================================

The survivors are release 1.4's, with the same numbers: partition 12, 24
and 28 of the full draw and 102, 107 and 111 of the control draw (102 and
111 are caught by ``rxquad_tb``), top 23, 98 and 108. Their arguments in
run ``release-1.4`` do not depend on the number of lags or the period.

Integration
-----------

Integration notes, Views and Clocks give the 150 MHz grade's port margins at
every corner and its mean clock arrivals beside release 1.4's. Its
``clk_sample`` means lie 0.13 to 0.28 ns earlier and its ``clk_link`` means
0.035 to 0.071 ns later, so a chip balanced to release 1.4 must be balanced
again for it (Design review, G3). Integration notes, 150 MHz grade, gives the
link load (52%) and the host's stall allowance (about 1,300 link cycles a
Walsh cycle) at 16 lags, and the memory test's 17.3 us at 150 MHz.

Open
----

- The netlist benches in ``tb/netlist/`` are locked at 7.407 ns, so scan,
  BIST, unknown outputs, latency and restart are checked on the 150 MHz
  grade's netlists for function only; its timing rests on the sign-off's
  timing analysis and ``check-flat-timing`` at 6.666 ns.
- The 150 MHz top's results follow the partition's timing views closely
  (runs 4 and 5 above): a new partition layout can move the top's slack by
  0.1 to 0.4 ns and its clock checks across their limits, so a change to
  either level of the grade needs both signed off again.
- The 150 MHz top's view keeps 0.854 ns of setup-side margin at
  ``fe_state[1]`` at the slow corner (release 1.4: 1.728 ns at 7.407 ns), and
  its skew is 0.493 ns at the slow corner against release 1.4's 0.408 ns,
  within 0.7 ns.
- The readout path that set release 1.4's top slack was closed by the top's
  repair margin, not by a change at its cause; the top's setup slack at
  6.666 ns is +0.216 ns.
- Carried from release 1.4: the 135 MHz partition's 19,186 cells against
  19,000, its view's 0.026 ns of hold margin, nine mutants with written
  arguments only, ``check-bist`` on the kit's model, the restart hold at the
  engine's worst case, scan capture untimed, and TopMetal2's density outside
  the sign-off's DRC (32.93%).

Release notes
-------------

The release's section of the README, as it stood while the release was
current.

Release 2.0 is commit 05f6a18 (runs/release-2.0.rst). It adds the 150 MHz
grade, a pin-compatible derivative at 16 one-bit lags closed at 6.666 ns,
and signs it off beside the 135 MHz grade. No RTL changed, and the testbench
is release 1.4's.

- ``GRADE=150`` builds the grade under ``build/150/`` from the same sources,
  with its design files, constraints and sign-off configurations named
  after it; ``make signoff``, ``make release`` and ``make handoff`` run both
  grades, side by side with ``GRADE_JOBS=2``.
- The partition outline and the die are fixed at release 1.4's figures
  (Design review, G2), and ``check-pins`` compares both grades' routed layouts
  and LEF views with release 1.4's pins, outlines, block places and
  partition pins.
- The grade closed by layout settings alone (Plan, 150 MHz grade): a slew
  margin on the top's routed repair, hold repair to 0.13 ns at both levels,
  and the early branch's tap raised to ``sg13g2_buf_8``. The closure runs,
  including the failed ones, are in the record.
- The integration notes give the grade's mean clock arrivals and view
  margins beside release 1.4's (Design review, G3), its link load and the
  host's stall allowance, and the memory test's duration at 150 MHz.

From a clean checkout of the release commit, ``make release SIGNOFF_CORES=7
GRADE_JOBS=2 SIGNOFF_ARGS=--record`` gave SIGNOFF PASS for ``rxquad``,
``calcorr``, ``rxquad_150`` and ``calcorr_150`` under ``make signoff`` and under the
release bars, and every own check of both grades passed, in 59 minutes. The
135 MHz grade's routed netlists and DEFs equal release 1.4's byte for byte,
and its GDS equal them with the write dates set to zero. Both grades are
signed off.

What stays open:

- The netlist benches in ``tb/netlist/`` run at 7.407 ns, so the 150 MHz
  grade's scan, BIST, unknown-output, latency and restart checks are
  functional only.
- The 150 MHz top follows its partition's timing views closely: a new
  partition layout moved the top's slack by up to 0.4 ns and its clock
  checks across their limits (runs/release-2.0.rst, Closure), so a change to
  either level needs both signed off again. Its skew is 0.493 ns at the slow
  corner (release 1.4: 0.408 ns).
- Carried from release 1.4: the 135 MHz partition's 19,186 cells against
  19,000, its view's hold margin of 0.026 ns, nine mutants with written
  arguments only, ``check-bist`` on the kit's model, the restart hold at the
  engine's worst case, scan capture untimed, and TopMetal2's density outside
  the sign-off's DRC.

Release 2.1
===========

Release 2.1 cuts the block's power with functional clock gates in the RTL of
both levels (Plan, Clock gating) and builds and signs off both grades again
on release 1.4's pins, outlines, partition and SRAM places, landing and
taps. The function at every port is unchanged: the locked testbench of
release 1.4 passes as it is on the RTL and on both netlists of each grade.
The partition has 146 gates at 135 MHz and 114 at 150 MHz, the top 59, and
57% of the partition's and 49% of the top's flip-flops sit behind them.

Three release runs were made from clean checkouts, each with
``make release SIGNOFF_CORES=7 GRADE_JOBS=2 SIGNOFF_ARGS=--record``. Runs
``release-2.1-a`` (commit 902b4d3) and ``release-2.1-b`` (commit 2585798)
failed the sign-off of tops on slew and are described under Closure. Run
``release-2.1`` (commit e133795) is the release.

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

Both grades are signed off from one clean checkout. The ``--record`` runs
renewed ``runs/signoff.csv``, and ``make handoff`` wrote ``build/handoff``
and ``build/150/handoff``, each with a manifest naming commit e133795.
``make restart-mutants`` was run on the same commit outside the release:
release 1.0's guard mutants of the march engine, rebased on the gated
engine, give m03 and m111 killed and the other five surviving, as in
release 1.1's record.

Power
-----

Power is the sign-off's ``power_mw`` at the typical corner under the
power-virus run, the top alone being the top's figure less four partitions,
and the flat block's from ``check-power`` over the second Walsh cycle.
``make check-power-goals`` holds each grade to its goals
(``runs/power-goals.tsv``).

======= ==================== =========== =========== ====== ====== ===========
Grade   Figure               Release 2.0 Release 2.1 Change Goal   Verdict
======= ==================== =========== =========== ====== ====== ===========
135 MHz partition, virus     32.10       23.74       -26.0% 27.28  met
135 MHz top alone, virus     26.06       19.02       -27.0% 22.15  met
135 MHz block, virus         154.44      113.99      -26.2% 123.55 met
135 MHz flat block, workload 121.61      92.74       -23.7% 97.29  met
135 MHz flat block, virus    127.40      98.81       -22.4% --     ratio 1.065
150 MHz partition, virus     30.41       21.71       -28.6% 25.85  met
150 MHz top alone, virus     28.29       21.40       -24.4% 24.04  met
150 MHz block, virus         149.91      108.25      -27.8% 119.93 met
150 MHz flat block, workload 118.57      87.51       -26.2% 94.86  met
150 MHz flat block, virus    124.93      94.17       -24.6% --     ratio 1.076
======= ==================== =========== =========== ====== ====== ===========

By group, at the typical corner under the virus run (sign-off), in mW:

======= ========= ============== ============ ============= ============
Grade   Level     Sequential     Clock tree   Combinational Macros
======= ========= ============== ============ ============= ============
135 MHz partition 21.12 to 14.28 5.90 to 4.97 4.77 to 4.34  0.30 to 0.15
135 MHz top alone 16.07 to 9.92  6.58 to 5.37 2.85 to 3.21  0.56 to 0.51
150 MHz partition 19.88 to 13.02 5.73 to 4.42 4.53 to 4.18  0.27 to 0.10
150 MHz top alone 17.69 to 10.82 7.00 to 6.70 3.17 to 3.50  0.43 to 0.38
======= ========= ============== ============ ============= ============

The sequential power of a partition falls by a third, and its clock tree by
a sixth, because the tree's last levels stand behind the gates and switch
only when a gate opens. The partition's combinational power falls too, with
the hold multiplexers gone. The top's rises a little with the enables, and
its clock tree less than the partition's, because the chains that feed the
partitions' clock pins (Closure, run 6) are part of it. The first build with
the gates left the accumulators' upper parts at 2.6 uW a flip-flop, against
about 1 uW of clock at their duty: their next value followed the product's
sign in every cycle, so their data pins switched while the gate was shut.
Stepping on the borrow instead (commit 98c151e) took the partition from
25.44 to 23.75 mW and the flat workload at 135 MHz from 98.66 mW, 1.4 mW
over its goal, to 92.65 mW.

The ten banks that save most, 135 MHz grade, block (a partition's bank
counted four times), from ``scripts/bank_savings.py`` on the power tables of
runs ``release-2.0`` and ``release-2.1``:

===================================== ========== ========== ========== =====
Bank                                  Before, mW After, mW  Saved, mW  Gates
===================================== ========== ========== ========== =====
one-bit lag sums (partitions)         28.79      18.78      10.02      384
dump engines (partitions)             5.79       1.19       4.60       64
coefficient and threshold shadows     3.66       0.16       3.50       32
coefficient and threshold actives     3.43       0.19       3.24       16
SRAM read data (partitions)           2.64       0.54       2.11       16
two-bit lag sums (partitions)         6.61       4.64       1.96       64
configuration unit (top)              2.02       0.16       1.86       13
readout sequencer (top)               1.74       0.78       0.96       5
sequencer copies (top)                1.03       0.12       0.91       5
march engines (partitions)            0.93       0.07       0.86       4
===================================== ========== ========== ========== =====

Each row holds the bank's registers, the lower and upper parts of a split
sum included, and its gates. The plan's estimate (Plan, Clock gating,
Banks and gates) was 8.4 mW a partition and 6.4 mW for the top; the banks
saved 6.6 mW a partition and 6.1 mW at the top, and the trees another
0.9 mW a partition.

Before and after, by grade
--------------------------

======= ============================================= ====================== ======================
Grade   Figure                                        Release 2.0            Release 2.1
======= ============================================= ====================== ======================
135 MHz gates, partition and top                      0 and 2 (clock mux)    146 and 59 (+2)
        gated flip-flops, partition and top           0                      1774 and 1382
        routed cells, partition, top, block           19,186, 16,835, 93,579 20,255, 16,299, 97,319
        setup, partition, top, flat (slow)            +0.604 +0.414 +0.637   +0.521 +1.030 +0.777
        hold, partition, top, flat (fast)             +0.114 +0.104 +0.105   +0.147 +0.139 +0.140
        skew across the hierarchy, slow and fast      0.408, 0.154           0.532, 0.260
        IR, partition and top (sign-off, %)           0.043, 0.119           0.040, 0.087
        IR, flat map at 1.25 x virus, VDD and VSS (%) 0.208, 0.302           0.161, 0.226
150 MHz gates, partition and top                      0 and 2 (clock mux)    114 and 59 (+2)
        gated flip-flops, partition and top           0                      1486 and 1382
        routed cells, partition, top, block           16,810, 17,293, 84,533 17,216, 16,734, 85,598
        setup, partition, top, flat (slow)            +0.549 +0.216 +0.302   +0.037 +0.316 +0.322
        hold, partition, top, flat (fast)             +0.129 +0.132 +0.125   +0.153 +0.138 +0.140
        skew across the hierarchy, slow and fast      0.493, 0.183           0.509, 0.315
        IR, partition and top (sign-off, %)           0.064, 0.133           0.060, 0.122
        IR, flat map at 1.25 x virus, VDD and VSS (%) 0.226, 0.315           0.173, 0.21
======= ============================================= ====================== ======================

Slack and skew in ns. Routed cells leave fill, decap, antenna cells and
macros aside. The partitions grow by about 1,000 cells at 135 MHz (the
gates, the clock buffers behind them, and hold cells for the margins of
Plan, Flow settings), above the plan's 19,000, which stays listed below.
The 150 MHz partition's setup slack is +0.037 ns, at the enable of a
two-bit sum's upper gate.

Gates and gate timing
---------------------

``make check-gating`` follows every functional gate's clock to its
flip-flops in the routed layouts and fails on a port register behind a gate
(Design review, clock gating C1). ``make gating-report`` gives the worst
enable setup and hold and the worst slew at a gated clock pin at each corner
and mode, on the sign-off's extraction.

======= ========= ============================================================================================== =================================================================== =================================================================================
Grade   Level     Worst enable setup, slow, func                                                                 Worst enable hold, fast, func                                       Worst gated slew, typical
======= ========= ============================================================================================== =================================================================== =================================================================================
135 MHz partition +0.504 ``gen_receiver[3].u_slice.u_gate_active.u_cell/GATE``                                   +0.250 ``gen_receiver[1].u_slice.u_gate_thr_shadow.u_cell/GATE``    0.056 (slow 0.088) ``u_responder.word_receiver[1]$_DFF_P_/CLK``
135 MHz top       +1.030 ``u_walsh.u_gate_number.u_cell/GATE``                                                   +0.294 ``u_link.u_fifo.u_sram.u_gate_read.u_cell/GATE``             0.061 (slow 0.095) ``u_cfg.offset_shadow[1]$_DFF_PP0_/CLK``
150 MHz partition +0.062 ``gen_receiver[3].u_slice.u_accum.gen_twobit_upper[0].u_gate_twobit_upper.u_cell/GATE`` +0.232 ``gen_receiver[0].u_slice.u_dump.u_gate_fields.u_cell/GATE`` 0.063 (slow 0.096) ``gen_receiver[2].u_slice.u_dump.issue_slot[4]$_DFF_PN0_/CLK``
150 MHz top       +1.055 ``u_walsh.u_gate_done.u_cell/GATE``                                                     +0.287 ``u_power.g_detector[0].u_gate_upper.u_cell/GATE``           0.061 (slow 0.094) ``u_power.wr_addr[5]$_DFF_PP0_/CLK``
======= ========= ============================================================================================== =================================================================== =================================================================================

The table names the gate that ends the worst enable path of each level;
every enable meets its gate's setup and hold. Every gated net had a tree of
its own from the builder, so the tree stage's buffers for bare gated nets
(Design review, clock gating C3) found none to add; the worst gated slew is
named above and the sign-off's clock check passes at every corner and mode.

Tests
-----

The locked testbench passes on the RTL at both grades (bench 17 of 17 and
15 of 15) and on both netlists of each level in the sign-off's gate-level
runs, which start from random and all-ones states too. The own netlist
benches pass, and every chain shifts with the gates in it (``check-scan``);
the 150 MHz grade's netlist benches run at 7.407 ns and check function only.

``make check-gating-benches`` runs five unit testbenches on ``rtl/``: the
split lag sums and power sums against unsplit models in every cycle
(Design review, clock gating C2), and the three contracts below that the
top's testbench left open. ``test-gating-benches`` runs them on six mutant
copies of the RTL, each of which fails with its expected first finding.

Mutants by the top's testbench alone, run ``release-2.1``:

=========== ===================== =====================
Level       all, at least 85%     control, at least 70%
=========== ===================== =====================
partition   27 of 30              20 of 20
top         27 of 30              18 of 20
=========== ===================== =====================

Both grades give the same counts and the same surviving mutations; the
150 MHz top numbers the last two 98 and 104:

- partition 2 and 14, the dump fields' gate held open: a better test,
  ``dump_fields_tb``, fails on it. At the partition's pins the fields change
  only with ``ctl_dump``, so the locked testbench cannot see it.
- partition 15, ``u_mbist.phase[2]`` stuck in the fail compare: carried from
  release 1.4 with its argument (run ``release-1.4``).
- top 15, the error crossing's destination gate held open: ``crossing_take_tb``
  fails on it.
- top 17, ``u_rxquad1.u_mbist.run_last`` not reset: its gate is open during
  the reset and takes ``run``, which is low, at every edge of the reset, so
  it is zero at the release with or without its own reset. No port can see
  it.
- top 24 and 99, ``u_ref.branch`` not reset and the timer's case match:
  carried from release 1.4 with their arguments.
- top 105, the revert missing from the pattern shadow's gate:
  ``cfg_revert_tb`` fails on it.

Closure
-------

Run 1, the first build with the gates. The partitions' gate-level runs
failed from the random start in every test, because a gate that was shut
during the reset left its bank at its power-up state. Every gate of a bank
with a reset now also opens while the reset is asserted. The top's RTL check
could not read the readout FIFO's words, which had become a memory with four
write clocks, and the crossing check found the FIFO SRAM's new read flag
taking the BIST engine's enable; the words became a packed array and the
flag joined the engine's listed crossing. The 150 MHz top's equivalence
check could not pair a lockup latch that the stitch put before
``u_rxquad0``'s scan inputs, so every chain now enters the partitions from
its input pin. The 135 MHz top had four pins over the slew limit, and the
routed repair's slew margin of the 150 MHz grade became the level's.

Run 2. Every sign-off check of both levels passed, and the own checks
failed on the clock trees: flat skew 0.811 ns at 135 MHz and 0.707 ns at
150 MHz, flat hold -0.088 ns at the ``adc_`` inputs, and the top view's port
hold 0.165 ns short. The partitions' registers sat 0.4 ns ahead of the top's:
the tree builder balances the top against each partition's latest register
(the view's maximum clock tree path, 0.88 ns in release 2.0 and 1.27 ns
with the gates), which now lies well behind the partition's mean.
The partition's view at 135 MHz was also up to 0.010 ns short of its hold
budget, and the flat workload at 135 MHz missed its goal by 1.4 mW.

Run 3, ``release-2.1-a`` (commit 902b4d3), with buffers at each partition
clock pin (0.43 ns), the hold margin of 0.13 ns at both levels and
grades, and the borrow step. The partitions signed off, and every own check and power goal
passed in both grades: skew 0.669 ns and 0.592 ns, flat hold +0.138 ns and
+0.058 ns at the fast corner. The tops failed slew: one ``sg13g2_buf_2``
drove the 150 MHz partitions' clock pins at 0.88 ns, and at 135 MHz a
1.3 mm hop of ``scan_mode`` reached ``u_rxquad1`` at 0.996 ns, where the
layout's own repair had it under 0.6 ns. The partitions' registers now lay
0.2 to 0.3 ns behind the top's mean.

Run 4, ``release-2.1-b`` (commit 2585798): the delay chain of
``sg13g2_buf_8`` with a slew check and a target of 0.3 ns, which kept the
partitions inside the top's spread at both grades, and the global-route
stage halving every hop of the constant nets longer than 600 um (20 buffers
at 135 MHz). Both partitions and the 135 MHz top signed off and every own
check of both grades passed. The 150 MHz top failed slew on five pins of
``u_walsh.cycle_done``, a 1.2 mm net from a ``sg13g2_buf_8`` into the east
end, at 0.947 ns against 0.75 ns at the slow corner, and the partition
views' fast hold margin was 0.000 ns at 135 MHz (``rx_data[4]``) and
0.009 ns at 150 MHz (``req_rx_in[3]``), below release 1.4's 0.026 ns.

Run 5, in the working tree. The sign-off's extraction gives each cut of
Via1 to Via4 the kit's 20 ohms, where the layout's own took the flow LEF's
2 ohms; on ``cycle_done``'s net it summed 3,325 ohms against 894. The
routed stages now extract with the kit's cut resistances, and the routed
repair buffered the net (the sign-off's electrical check then passed). Hold
repair kept 0.04 ns more on every partition input, which raised the views'
margins to 0.065 ns and 0.049 ns. With the new partitions the fixed delay
at the partition clock pins no longer fitted: the tree builder fed
``u_rxquad2`` and ``u_rxquad3`` through the east end, 0.45 ns after the
other two, and delayed the top's registers to match, so the skew at
135 MHz read 0.768 ns.

Run 6. The partitions' clock pins left the tree builder and were fed after
the tree by chains of their own, aimed at the top's mean less the
partition's mean register latency (Plan, Clock tree). Chains of
``sg13g2_buf_8`` every 300 um from the root took 0.13 ns a buffer and
brought the far partitions in 0.45 ns late, so they became
``sg13g2_buf_16`` every 600 um. A chain drawn straight across a partition
put its last buffer 520 um from the pin, at 0.58 ns of slew, so chains run
upright and then along the partitions' south edges, with a buffer beside
the pin. Routed, the top's tree came out 0.5 ns slower than its estimate
and the chains only 0.05 to 0.25 ns, which left the partitions 0.3 to
0.4 ns early (skew 0.644 and 0.692 ns), and feeds deep in the 150 MHz tree
took its slowing too (0.47 ns). The pins are now aimed 0.35 ns later and
fed from nets at 0.45 ns or less: skew 0.532 ns and 0.509 ns. The top's
view then gave ``adc_rx_data`` 0.064 ns too little hold at the fast corner,
and its sample inputs take 0.12 ns more in the hold repair. The 150 MHz
top's reset path into ``u_rxquad0`` met setup by 0.043 ns at sign-off and
missed by 0.082 ns in flat timing, so the top repairs setup on the routed
layout below 0.55 ns by its own extraction (flat +0.322 ns).

Run 7, ``release-2.1`` (commit e133795), with the fixes of runs 5 and 6.
Both levels of both grades signed off under ``make signoff`` and
``--release``, and every own check and power goal of both grades passed.

Layout digests
--------------

``make layout-digests`` of run ``release-2.1``, in
``runs/release-2.1-layout-digests.tsv`` and
``runs/release-2.1-150-layout-digests.tsv``. Every file differs from
release 2.0's, since both layouts change in this release; ``make
check-pins`` holds both to release 1.4's pins, outlines and places.

What stays open
---------------

- The 135 MHz partition has 20,255 routed cells against the plan's 19,000,
  and the block 97,319 against about 85,000; the 150 MHz block has 85,598.
- The 150 MHz partition's setup slack fell from +0.549 ns in release 2.0 to
  +0.037 ns, at a gate enable of a two-bit sum; the margin for a change of
  either level is small.
- The partitions' clock feeds are aimed by figures measured on these
  layouts (0.17 ns a chain buffer, 0.35 ns of routing lag, feeds at
  0.45 ns or less). The skew has 0.17 ns (135 MHz) and 0.19 ns (150 MHz) in
  hand against 0.7 ns, and a change to either level needs it read again.
- The layout's own routed extraction is at nominal RC for every corner, so
  the top's routed setup repair reads the slow corner's paths about 0.3 ns
  better than the sign-off and relies on its 0.55 ns margin.
- Of release 1.0's seven guard mutants of the march engine, five survive
  the partition's testbench, as in release 1.1, with the arguments of
  release 1.1's record.
- The deletion of the two grade settings files landed in commit ddf7d26,
  whose message speaks only of the clock gating patch.
- Carried from release 2.0: the netlist benches run at 7.407 ns, so the
  150 MHz grade's netlist checks are functional only; mutants with written
  arguments only; ``check-bist`` on the kit's model; the restart hold at the
  engine's worst case; scan capture untimed, now with the gates in capture;
  TopMetal2's density outside the sign-off's DRC.

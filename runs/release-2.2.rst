Release 2.2
===========

Release 2.2 mends two faults that a reset of the link domain alone left in
release 2.1, writes the top's timing views without the clock ports'
driver, and builds and signs off both grades again on release 1.4's pins,
outlines, partition and SRAM places, landing and taps. The partition's RTL,
constraints and settings are unchanged, and its layout comes out as
release 2.1's (same cells, slacks and figures). The top of both grades is
laid out again.

Two release runs were made from one checkout, each with
``make release SIGNOFF_CORES=7 GRADE_JOBS=2 SIGNOFF_ARGS=--record``. Run
``release-2.2-a`` (commit 28d4fd5) failed the 135 MHz grade's flat timing
check and is described under Closure. Run ``release-2.2`` (commit 3dc6178)
is the release; its checkout was moved from 28d4fd5 to 3dc6178, whose
change is one flow setting, and every stage whose inputs changed was made
again.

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
wrote ``build/handoff`` and ``build/150/handoff``, each with a manifest
naming commit 3dc6178. ``make restart-mutants`` was not run, because the
partition's RTL is release 2.1's.

The two faults
--------------

A commit that waits for its boundary holds the configuration crossing's
destination until the load is applied. A link reset cleared the crossing's
request on the link side, and the next load's first write raised a new
request at once. When the waiting commit moved, the destination raised its
acknowledge, kept it high for the new request, and the link side took it
as the answer to that request, so the write was dropped. The acknowledge
now rises when the destination takes an item and falls only once the item
has moved and its request is gone. The link side therefore waits for the
held item before it raises the next request, and the reset handshake's
clear outlasts the round trip of an acknowledge raised by a request that
the reset withdrew. Both crossings, for configuration items and for error
counters, use the same module.

The readout sequencer counted an overrun at a link reset only while it was
still writing the cycle. Once it had written the last word, a reset that
cleared the FIFO's remaining words was not counted. The FIFO's pointer back
to the sample side now counts words that have left the link output, from
the edge at which each leaves, and the sequencer counts an overrun at the
first cycle of the flush when any written word has not been sent. That
count still holds the FIFO's view from before the reset cleared its read
pointer, because the pointer passes a synchronizer and two registers and
the flush a synchronizer and one. A reset less than three ``clk_sample``
cycles after a cycle's last word has left can still count an overrun, as
Interface, Resets now says; the testbench keeps its resets clear of that
window.

Tests
-----

The top's testbench may hold at most 12 runs (the sign-off's design
check), so the scenarios follow the existing checks of two runs, which stay
as they were. ``straddle`` then resets the link domain for 19 cycles while
a commit waits and offers the next load at once, and resets it for one
cycle while that load waits, with a write and a commit behind it. Each load
must apply at its own boundary with no refused commit, and the link may
take no word while a commit waits and the next packet is held.
``backpressure`` then resets the link domain with 1 and 75 words of a
readout still to leave, and each must count an overrun.

==================== ===================================================== =========================
Run                  Release 2.1's RTL (e133795), simulator, 135 MHz        Release 2.2's RTL
==================== ===================================================== =========================
``straddle``         BENCH FAIL, 13 failures shown, first: link took word   BENCH PASS, both grades
                     c51002d7 while a commit waits and the next packet is
                     already held
``backpressure``     BENCH FAIL, 12 failures shown, first: cycle 3          BENCH PASS, both grades
                     receiver 0 word 1, expected 00030180 got 00030100
                     (meta bit 7 clear)
==================== ===================================================== =========================

The bench takes 62 s at 135 MHz and 54 s at 150 MHz in the sign-off's
Verilator runs (17 and 15 items passed). The gate-level runs of the
sign-off, the unit testbenches of the gated registers (the crossing's
``crossing_take_tb`` among them) and their mutant copies pass.

Mutants by the top's testbench alone are as in release 2.1: partition 27
of 30 and 20 of 20, top 27 of 30 and 18 of 20, in both grades, with the
same surviving mutations (the 150 MHz top numbers the last two 97 and
103, the 135 MHz top 98 and 104).

Timing views
------------

The top's constraints set the driver of the clock ports only outside the
views, as the partition's do. Written with release 2.1's constraints on
release 2.2's 135 MHz layout, the top's Liberty views of all three corners
come out byte for byte the same as with release 2.2's: the views that the
router writes leave the clock ports' driver out whatever the constraints
say, so release 2.1's views did not carry it either. No figure of the
integration notes came from a driver in the views.

The top's tightest view margins, from ``make check-views``, in ns:

======= ====== ====================================================== =====================================================
Grade   Corner Release 2.1, setup side, hold side                     Release 2.2, setup side, hold side
======= ====== ====================================================== =====================================================
135 MHz slow   1.264 ``aligned_data[120]``, 0.506 ``adc_rx_data[41]`` 1.090 ``aligned_data[119]``, 0.483 ``link_out_ready``
135 MHz typ    2.095 ``fe_state[0]``, 0.316 ``adc_rx_data[41]``       2.038 ``fe_state[1]``, 0.292 ``link_out_ready``
135 MHz fast   2.453 ``fe_state[0]``, 0.157 ``scan_in[4]``            2.396 ``fe_state[1]``, 0.162 ``scan_in[4]``
150 MHz slow   0.713 ``fe_state[1]``, 0.490 ``link_out_ready``        0.177 ``aligned_data[114]``, 0.348 ``link_out_ready``
150 MHz typ    1.337 ``fe_state[1]``, 0.301 ``link_out_ready``        1.365 ``aligned_data[114]``, 0.221 ``scan_in[1]``
150 MHz fast   1.714 ``fe_state[1]``, 0.159 ``scan_in[4]``            1.734 ``fe_cycle_start``, 0.099 ``scan_in[4]``
======= ====== ====================================================== =====================================================

Crossings
---------

The crossing waiver of ``u_reset_east.held_n`` now names its one
destination, ``u_link.u_sample_up``, and that of ``trst_n`` the TAP and
memory test registers that it reaches, each with the reason that holds for
them. On the synthesized tops, with stand-in views, the two entries passed
in every mode, and dropping one synchronizer from ``trst_n``'s list, or
naming ``write_gray`` in place of ``u_link.u_sample_up``, failed the check. In this run the crossings check
passed on both tops (15 of 15 items). CI now runs the early check of
``calcorr_150``.

Before and after, by grade
--------------------------

======= ============================================= ====================== ======================
Grade   Figure                                        Release 2.1            Release 2.2
======= ============================================= ====================== ======================
135 MHz routed cells, partition, top, block           20,255, 16,299, 97,319 20,255, 17,657, 98,677
        setup, partition, top, flat (slow)            +0.521 +1.030 +0.777   +0.521 +0.296 +0.241
        hold, partition, top, flat (fast)             +0.147 +0.139 +0.140   +0.147 +0.136 +0.133
        skew across the hierarchy, slow and fast      0.532, 0.260           0.530, 0.293
        power, partition, top alone, block (virus)    23.74, 19.02, 113.99   23.74, 19.84, 114.82
        flat power, virus and workload                98.81, 92.74           99.64, 93.31
        IR, partition and top (sign-off, %)           0.040, 0.087           0.040, 0.094
        IR, flat map at 1.25 x virus, VDD and VSS (%) 0.161, 0.226           0.151, 0.228
150 MHz routed cells, partition, top, block           17,216, 16,734, 85,598 17,216, 17,494, 86,358
        setup, partition, top, flat (slow)            +0.037 +0.316 +0.322   +0.037 +0.348 +0.134
        hold, partition, top, flat (fast)             +0.153 +0.138 +0.140   +0.153 +0.140 +0.141
        skew across the hierarchy, slow and fast      0.509, 0.315           0.370, 0.194
        power, partition, top alone, block (virus)    21.71, 21.40, 108.25   21.71, 21.37, 108.23
        flat power, virus and workload                94.17, 87.51           94.12, 87.41
        IR, partition and top (sign-off, %)           0.060, 0.122           0.060, 0.096
        IR, flat map at 1.25 x virus, VDD and VSS (%) 0.173, 0.210           0.178, 0.201
======= ============================================= ====================== ======================

Slack and skew in ns, power in mW at the typical corner. Every power goal
of ``runs/power-goals.tsv`` is met in both grades (``check-power-goals``).
The tops grew by 1,358 and 760 cells, mostly hold cells behind
``aligned_data``'s registers (Closure). The 135 MHz top's worst setup path
is now ``scan_en`` into the east end's power gate's test enable, at
+0.296 ns.

Closure
-------

Run ``release-2.2-a`` (commit 28d4fd5). The four configurations signed off
under ``make signoff``, and every own check of the 150 MHz grade passed.
At 135 MHz the flat timing check failed at the fast corner in every mode,
by 0.002 ns at one endpoint:

::

    func   fast       2.490     0.000       0    -0.002    -0.002       1
    Startpoint: aligned_data[46]$_DFF_P_
    Endpoint: aligned_data[46] (output port clocked by clk_sample)
                                        -0.002   slack (VIOLATED)

The sign-off gave the same output +0.098 ns. The port delays count from
the register at the clock's mean arrival, which the constraints pick in
each session. The flat check times each corner in a session of its own,
and its reference register at the fast corner lay about 0.14 ns later than
in the repair's session of both corners, where the output had its 0.13 ns
margin. ``aligned_data``'s registers sit on the tree's earliest branch, so
twenty outputs of receivers 3 to 7 lay within 0.05 ns of the budget. The
routed repair now keeps 0.15 ns more on ``aligned_data`` through a later
minimum output delay seen only by the repair (Plan, Flow settings).

Run ``release-2.2`` (commit 3dc6178). Every check of both grades passed;
the flat hold at the fast corner is +0.133 ns at 135 MHz and +0.141 ns at
150 MHz.

Layout digests
--------------

``make layout-digests`` of run ``release-2.2``, in
``runs/release-2.2-layout-digests.tsv`` and
``runs/release-2.2-150-layout-digests.tsv``. The partition's netlist view
and routed DEF of each grade equal release 2.1's byte for byte, and its GDS
equals release 2.1's with the dates set to zero. Every file of the top
differs, since the top is laid out again; ``make check-pins`` holds it to
release 1.4's pins, outline and places.

What stays open
---------------

- The 135 MHz partition has 20,255 routed cells against the plan's 19,000,
  and the block 98,677 against about 85,000; the 150 MHz block has 86,358.
- The 150 MHz partition's setup slack is +0.037 ns, and the 150 MHz top's
  view keeps 0.177 ns on the setup side at ``aligned_data[114]``, which the
  output hold margin holds later.
- The 135 MHz top's setup slack fell from +1.030 to +0.296 ns, on
  ``scan_en`` into a clock gate's test enable; the path was not studied.
- A link reset less than three ``clk_sample`` cycles after a cycle's last
  word has left can count an overrun for a cycle that has left whole.
- The handshake crossing's safety after a source-side clear rests on the
  reset handshake's clear lasting longer than an acknowledge's round trip,
  an argument by synchronizer stages that no timing check bounds.
- The comments of both levels' constraints say that a view would count the
  clock ports' driver into every arc, which this release measured to be
  untrue of the views that the router writes. They were left, because a
  change of the constraints' text lays both levels out again.
- The first testbench commit of this release (9019797) added two runs that
  the sign-off's limit of 12 runs refused; its message describes them as
  separate runs. The scenarios moved into ``straddle`` and
  ``backpressure`` in commit 6e3af34.
- The partitions' clock feeds are aimed by figures measured on release
  2.1's layouts; skew has 0.17 ns (135 MHz) and 0.33 ns (150 MHz) in hand.
- The layout's own routed extraction is at nominal RC for every corner,
  and the top's routed setup repair relies on its 0.55 ns margin.
- Carried from release 2.1: five of release 1.0's seven guard mutants of
  the march engine survive the partition's testbench; the netlist benches
  run at 7.407 ns, so the 150 MHz grade's netlist checks are functional
  only; mutants with written arguments only; ``check-bist`` on the kit's
  model; the restart hold at the engine's worst case; scan capture untimed,
  with the gates in capture; TopMetal2's density outside the sign-off's DRC.

Release 1.4
===========

Release 1.4 is commit 427b83e. It is test work on release 1.3's layout:
``rtl/``, ``constraints/``, ``flow/`` and the layout settings are release
1.3's, and the testbench, its SRAM model and the specification change. The
top's testbench gains a run, ``memfault``, that makes SRAM cells fail from the
RTL bench, and checks of the memory test's exact timing that the
specification now states. No new test found a fault of the design, so no RTL
changed and the design review table is unchanged.

A clean checkout of the release commit with an empty build folder ran ``make
release SIGNOFF_CORES=10 SIGNOFF_ARGS=--record``: synthesis and layout of
both levels, the views from the sign-off's extraction at each corner, the
sign-off command on the partition and then on the top, every own check on
the final layouts and netlists, the release bars on both levels and the
hand-off. Every step passed, in 56 minutes on 10 cores (22:30 to 23:26), and
``make handoff`` wrote 35 files with a manifest that names 427b83e with no
local changes, as does the IR report. The ``--record`` runs wrote
``runs/signoff.csv`` unchanged.

Mutants at the release bars
---------------------------

At a release the partition's mutants count by the top's testbench alone;
``rxquad_tb`` is an extra bench of the sign-off configuration and does not
count there. The README and the record of release 1.3 gave the partition as
27 of 30 and 17 of 20 "at the release bars", which is the count with
``rxquad_tb``. The binding counts of release 1.3, from ``make signoff`` of
ba15e13, and those of release 1.4:

========== ============= ============ ======================================= ============ ====
Level      Draw          1.3, binding Survivors of 1.3 by the top's bench     1.4, binding Bar
========== ============= ============ ======================================= ============ ====
partition  all           26 of 30     3, 12, 24, 28                           27 of 30     85%
partition  control       14 of 20     95, 96, 102, 107, 111, 112              17 of 20     70%
top        all           28 of 30     16, 23                                  29 of 30     85%
top        control       17 of 20     98, 104, 108                            18 of 20     70%
========== ============= ============ ======================================= ============ ====

With ``rxquad_tb`` the partition's counts are 27 of 30 and 19 of 20 (102 and
111 are caught at the partition's pins). The draw is the sign-off's own, with
its seed unchanged, and the numbers are its mutant numbers.

Each survivor, what it changes at the block's ports, and its answer:

.. list-table::
   :header-rows: 1
   :widths: 8 34 40 18

   * - Mutant
     - Place and change
     - At the block's ports
     - Answer
   * - 3
     - ``mbist_engine.sv:107``, the match of ``LEAVE`` inverted in the logic of ``done``
     - done of the MBIST register 2 ``clk_sample`` cycles early: the partitions raise done from the entry, and the top's own engine ends first
     - caught: exact done edge
   * - 95
     - ``mbist_engine.sv:77``, ``guard == 2'd1`` with bit 0 of the constant inverted (``phase``)
     - done 1 cycle early (an entry of 1 cycle)
     - caught: exact done edge
   * - 96
     - ``mbist_engine.sv:101``, ``guard == 2'd2`` with bit 0 of the constant inverted (``guard``)
     - done 1 cycle late (the leave phase takes 3 cycles)
     - caught: exact done edge
   * - 112
     - ``rxquad.sv:197``, bit 1 of the held ``stop_hold`` inverted
     - the stop hold runs 2, 1, 0 without end, so the partitions' marches stop at once and find no fault
     - caught: stuck cells
   * - 16
     - ``mbist_ctrl.sv:76``, ``ACTIVE`` becomes ``HOLD`` after the clock switch
     - the mode controller alternates between its hold and switch states, and leaving from hold takes one more ``tck`` edge
     - caught: mode end with ``tck`` slowed
   * - 104
     - ``mbist_engine.sv:90``, bit 2 of ``element + 1`` inverted, in ``u_rxquad0``
     - the first partition's march writes 0 and reads 0 only, so a stuck-at-0 cell passes
     - caught: stuck-at-0 cell of receiver 2
   * - 12
     - ``mbist_engine.sv:179``, ``phase == FINISHED`` with ``phase[2]`` stuck at 0 (``fail``)
     - none
     - argument A
   * - 24
     - ``mbist_engine.sv:82``, ``!run || last_op`` inverted in the logic of ``guard``
     - none
     - argument B
   * - 28, 108
     - ``readout_resp.sv:46``, one receiver's ``req_rx_reg[1:0] == 2'(r)`` stuck at 1 (``rd_en``; 108 in ``u_rxquad2``)
     - none
     - argument C
   * - 102
     - ``readout_resp.sv:55``, ``!hit`` stuck at 1 (``req_valid_out``)
     - none
     - argument D
   * - 107
     - ``dump_engine.sv:38``, ``start`` inverted in the logic of receiver 1's ``dump_half``
     - none
     - argument E
   * - 111
     - ``mbist_engine.sv:140``, ``issue && op_write`` stuck at 1 (``bist_wr_en``)
     - none
     - argument F
   * - 23
     - ``ref_broadcast.sv:71``, ``branch`` never reset
     - none
     - argument G
   * - 98
     - ``cfg_unit.sv:123``, the match of ``REQUEST`` stuck at 1 in the logic of ``timer``
     - none
     - argument H

Arguments
~~~~~~~~~

Each argument holds in every mode. Scan exists only in the netlists, so the
RTL's scan shift is its functional logic with ``scan_en`` high and ``scan_mode``
forcing the resets off; the arguments below need no reset or hold it as the
RTL does. References are to ``rtl/``.

A (12)
  The mutant leaves a partition's ``bist_fail`` set after a stop that follows
  done, until the next start clears it. The MBIST register takes the failure
  bits once a run, in the first ``tck`` cycle in which all five engines' done
  has been seen high after having been low since the start
  (``mbist_ctrl.sv``, ``armed`` and ``result_valid``). The stop makes done
  fall, which the mutant does not touch. The next start clears ``fail`` in
  the engine's first cycle (``phase == IDLE && run && !run_last``), 2,570
  cycles before its done. Leaving the mode clears the register. So the
  register never takes a stale bit.

B (24)
  In the march the mutant clears ``guard`` while the run goes on, where the
  design clears it when the march ends. ``guard`` is not read in the march,
  and both enter the drain with ``guard`` at 0, unless the run is stopped in
  the march's first cycle. Then the mutant's drain takes 1 cycle instead of
  3: ``bist_en`` falls 2 cycles earlier, done stays low as in the design,
  and no access is pending, because none has been issued. ``bist_en`` only
  returns the SRAM inputs to the functional ports, which the mode holds in
  reset. The partition's stop hold keeps the engine's run low for 8 cycles,
  longer than either drain, so the next start finds the engine idle in both.

C (28, 108)
  The mutant reads one receiver's SRAM at the request's address whenever the
  partition answers a request for another of its receivers. The response
  takes the word of the addressed receiver alone (``word_receiver``), and a
  request for that receiver reads it in both. The dump of every receiver of
  the partition starts in the same cycle, and the sequencer sends no request
  that reaches a partition while a dump uses its SRAMs' read ports
  (Microarchitecture, Partition boundary), so no extra read falls between a dump's
  read and its use of the word. In the memory test the responder is held in
  reset. These are reads that no output uses; the sign-off sets such mutants
  aside by rule, but its analysis did not finish on this design.

D (102)
  The mutant sends every request on to the west, also those the partition
  answers. A partition answers only a request whose ``req_rx_in[3:2]`` equals
  its ``part_id``, and the ids are distinct, so a request forwarded west of
  its addressee is answered by no partition. The westmost partition's
  ``req_*_out`` is left open at the top (``unused_top``). ``rxquad_tb`` sees
  the extra requests at the partition's pins.

E (107)
  Receiver 1's copy of ``dump_half`` follows the pin register one cycle
  behind, except in the start cycle, where it holds. The pin register
  ``dump_half_reg`` changes only with ``ctl_dump``, which comes 10 cycles
  before the dump starts (``DUMP_TAP``), and two ``ctl_dump`` pulses are at
  least 45 cycles apart, because a correlation window opens no earlier than
  44 cycles after its dwell or its restart begins (``WINDOW_START``). A dump uses the copy from its
  start to its last write, 23 cycles later. Over every dump the copy equals
  the design's.

F (111)
  The mutant lets the march engine write in every cycle. In the march, a
  read cycle also writes the word that the element writes in the next cycle
  (elements 1 to 4), or writes 1 just after the read (element 5), and the
  entry and drain write the current address. A read and a write of one
  address at one edge return the old word, so every read of the march sees
  what it sees in the design, with or without a stuck cell. Outside the
  march the BIST ports are not selected. The words left in the receivers'
  SRAMs differ, and the function never reads them: after the mode every word
  is written before it is read, because the first dwell of each state
  overwrites, the readout reads only a finished cycle's words, and a state
  outside the pattern reads as zeros (Plan, Dump and Readout).
  ``rxquad_tb`` reads the words at the partition's pins.

G (23)
  The branch registers lose their reset. Every source of ``centre`` is reset
  by ``rst_centre_n`` or ``rst_east_n``, which come from the same
  synchronized reset through one register each and fall and rise together.
  A reset lasts at least one ``clk_sample`` edge, because each reset stage
  releases only at an edge, and at that edge ``centre`` is still 0, so
  ``branch`` takes 0. ``leaf``, the only reader of ``branch``, is held in
  reset until then. From that edge on both designs hold the same values.

H (98)
  The mutant loads ``timer`` with ``HOLD_CYCLES`` at every ``apply_sample``,
  in any phase, where the design loads it only in ``REQUEST``.
  ``apply_sample`` needs ``apply_front`` or ``apply_waiting``
  (``walsh_seq.sv``), each of which follows ``apply_armed``, which is set
  only from ``commit_request``, the ``REQUEST`` phase. The phase leaves
  ``REQUEST`` only at ``apply_sample``, and the freeze of ``apply_armed`` in
  the last 32 cycles of a Walsh cycle cannot arm a second apply before the
  next cycle's end. So ``apply_sample`` comes only in ``REQUEST``, and the
  mutant loads ``timer`` exactly when the design does.

Checks added
------------

All are in the run ``memfault`` of the top's testbench (``tb/calcorr_tb.sv``),
which the sign-off runs at both levels, on the RTL and on both netlists.

============================================ ==============================================================
Check                                        What it checks
============================================ ==============================================================
stuck cell in receiver 9's SRAM, bit 17 at 1 the MBIST register reads done with bits 1 and 11 alone
stuck cell in receiver 2's SRAM, bit 0 at 0  bits 1 and 4 alone; only March C-'s later elements find it
power SRAM, bit 4 at 0                       bits 1 and 18 alone, in a run started again after a stop in
                                             mid-march
readout FIFO, bit 31 at 1                    bits 1 and 19 alone
a stop after a failing run                   the result stays until the next start
the fault removed, a run                     every failure bit clear
leaving the mode and entering again          the register reads 0 before a run
a restart four ``tck`` cycles after a stop   a full run with every bit clear
the fault's landing                          each stuck cell lands in exactly one SRAM model
done edge, ``tck`` edge half a cycle before  done reads 0 at the third ``tck`` edge after it
done edge, ``tck`` edge half a cycle after   done reads 1 at the third ``tck`` edge after it
entry and exit with ``tck`` slowed, twice    resets applied at the first edge after Update-IR, released at
(both parities)                              the fourth and not before
============================================ ==============================================================

Every other mbist check of the bench now compares the failure bits with the
run's planned ones, where it required them clear. ``mbist_check`` still
accepts either value of done inside the window that the specification left
free before this release, so the other runs are unchanged.

Failure path from the RTL testbench
-----------------------------------

The sign-off's bench may not reach inside ``dut``, and the kit's SRAM model
has no fault input. The sign-off lets a macro's model read variables in a
package of the bench ([[macro]] ``model``). The SRAM's model in both
configurations is now ``tb/sram_fault_model.sv``: a module with the kit
macro's pins that instantiates the kit's behavioural core unchanged, from the
kit's own file, and stores a stuck value into one bit of one word of the
memory whose instance path ends in ``sram_fault::target``. The bench sets the
target, address, bit and value; the model counts itself in
``sram_fault::taken``, which the bench checks is 1. With no target the model
is the kit's functional model. No kit file is copied or edited.

The run passed on the RTL and on the synthesized and routed netlists of both
levels in the sign-off's ``bench`` and ``gatesim``, and each fault raised its
memory's bit alone. The own check ``check-bist`` still uses the kit's own
model on the routed netlist, with its bad case.

Layouts against release 1.3
---------------------------

The build folder of the release 1.3 run did not survive, so release 1.3's
layouts were built again from a clean checkout of 5bfbdce with ``make gds``
and the top's netlist view, in an empty build folder on this machine. ``make
layout-digests`` on both builds (``runs/release-1.3-layout-digests.tsv`` and
``runs/release-1.4-layout-digests.tsv``, made by ``scripts/layout_digest.py``):

==================================== ============== ============== ======================
File                                 1.3 rebuild    1.4 release    GDS, dates set to zero
==================================== ============== ============== ======================
``rxquad`` routed netlist view       53f01de38a95   equal          --
``rxquad`` routed DEF                a42465b2d611   equal          --
``rxquad`` GDS                       b4d15237ddc4   224624f53b62   equal, bb87898490c3
``calcorr`` routed netlist view      d13ff631a806   equal          --
``calcorr`` routed DEF               67fe0118d943   equal          --
``calcorr`` GDS                      f9cc62480101   669c9b870a97   equal, c658bd98974c
==================================== ============== ============== ======================

The routed netlists and DEFs are equal byte for byte. The GDS differ, because
the GDS writer stamps the library and each structure with the time of the
write; with those dates set to zero every record is equal. The layouts are
therefore release 1.3's, as ``rtl/`` and the flow are.

Sign-off
--------

==================== ====================== ====================== ========================== ==========================
Check                ``rxquad`` 1.3         ``rxquad`` 1.4         ``calcorr`` 1.3            ``calcorr`` 1.4
==================== ====================== ====================== ========================== ==========================
``make signoff``     PASS, 28 checks        PASS, 28 checks        PASS, 30 checks            PASS, 30 checks
``--release``        PASS, 29 checks        PASS, 29 checks        PASS, 31 checks            PASS, 31 checks
bench items          14                     15                     16                         17
gatesim items        22                     24                     22                         24
setup, slow          +0.604 ns              +0.604 ns              +0.414 ns                  +0.414 ns
hold, fast           +0.114 ns              +0.114 ns              +0.104 ns                  +0.104 ns
power, virus run     32.10 mW               32.10 mW               154.44 mW                  154.44 mW
mutants, release     26 of 30, 14 of 20     27 of 30, 17 of 20     28 of 30, 17 of 20         29 of 30, 18 of 20
DRC, LVS             clean, clean           clean, clean           clean, clean               clean, clean
==================== ====================== ====================== ========================== ==========================

The bench and gatesim rows count the sign-off's items; each level gains
the run ``memfault``, once in ``bench`` and on both netlists from four starts
in ``gatesim``. Coverage by the top's bench alone is 99.4% of lines and 99.1%
of branches in the partition.

The own checks ran in the same ``make release`` and each passed with release
1.3's figures: flat timing +0.637 / +0.105 ns, skew 0.408 ns slow and 0.154
ns fast, power virus 127.4 mW against workload 121.6 mW (1.048), scan shift of
8 chains on each level, BIST through the TAP on the routed netlist done in
22.5 us with no failure, 7 cycles of latency on every receiver, the views
with port margins of at least 1.728 ns setup and 0.026 ns hold, the restart
case on the routed partition, the landing, the supply reach and the pins.
The own IR map reads 0.208% on VDD and 0.302% on VSS at 1.25 times the virus
power, as at release 1.3. Its played activity moved slightly (the copies'
power 26.55 to 26.72 mW against 26.53 to 26.80 mW, the solve 128.23 against
128.17 mW); the testbench, which changed, is the only input of that
simulation that differs, and the cause in the simulator was not looked into.
``make test-layout-digest`` and ``make test-handoff-state`` pass on the
release build.

Open
----

* Nine mutants survive the top's testbench with the written arguments above
  and no check: partition 12, 24, 28, 102, 107 and 111, top 23, 98 and 108.
  102 and 111 are seen at the partition's pins by ``rxquad_tb`` alone.
* ``check-bist`` on the routed netlist runs the kit's own SRAM model and
  makes its fault by its bad case; the stuck-cell model serves the sign-off's
  benches.
* The exact done edge is checked for runs started from the port with no
  reset; after a sample reset the bench still checks the specification's
  window of 2,560 to 2,600 cycles plus 4 ``tck``.
* The comparison with release 1.3 is against a rebuild of 5bfbdce on this
  machine; the build of release 1.3's own run is gone.
* Carried from release 1.3: the partition's 19,186 cells against the job's
  19,000, the top's setup slack of +0.414 ns, the partition view's hold margin
  of 0.026 ns at ``rsp_data_in[1]``, the restart hold of 8 cycles at the
  engine's worst case, capture at speed in scan untimed, and TopMetal2's
  global density (32.93%) outside the sign-off's DRC.

Release notes
-------------

The release's section of the README, as it stood while the release was
current.

Release 1.4 is commit 427b83e (runs/release-1.4.rst). It keeps release 1.3's
layout: ``rtl/``, ``constraints/``, ``flow/`` and the layout settings are
unchanged, and the testbench and the specification change.

- The SRAMs' model in the sign-off's benches is the kit's behavioural core
  behind the kit's pins, with one cell that the testbench can hold stuck
  (``tb/sram_fault_model.sv``). The new run ``memfault`` of the top's testbench
  makes a cell of receiver 9's SRAM, receiver 2's SRAM, the power SRAM and
  the readout FIFO fail in turn, and each raises its own bit of the MBIST
  register alone, on the RTL and on both netlists of each level. A stop keeps
  the result, a run with the fault gone clears it, and leaving the mode
  clears the register.
- Interface, Test access port now gives the exact edge of the memory test's
  done and the ``tck`` edges at which the mode begins and ends, and the same
  run checks them. These checks and the stuck cells catch seven mutants that
  survived the top's testbench at release 1.3. Each remaining survivor has a
  written argument that no port sees it (runs/release-1.4.rst).
- The IR report and the hand-off manifest name the checkout as make found
  it, so a release run's own record of its figures no longer reads as a
  local change.

From a clean checkout of the release commit, ``make release`` gave SIGNOFF PASS
at both levels under ``make signoff`` and under the release bars, and every own
check passed, in 56 minutes on 10 cores. The sign-off's figures equal release
1.3's, and ``runs/signoff.csv`` was written unchanged. The routed netlists and
DEFs equal those of release 1.3 rebuilt from 5bfbdce byte for byte, and the
GDS equal them once their write dates are set to zero (``make
layout-digests``). The design is signed off.

What stays open:

- The partition has 19,186 routed cells against the job's target of 19,000.
- The top's setup slack is +0.414 ns, above the 0.370 ns that the release
  keeps; the partition's port view has 0.026 ns of hold margin at
  ``rsp_data_in[1]`` at the fast corner.
- Nine mutants survive the top's testbench (partition 12, 24, 28, 102, 107,
  111; top 23, 98, 108), each with a written argument and no check.
- ``check-bist``, the own check on the routed netlist, still runs the kit's
  model and makes its fault by its bad case.
- The restart hold of 8 cycles is exactly the engine's worst case.
- Capture at speed in scan is not timed, and the scan check simulates shift
  only.
- The sign-off's DRC leaves TopMetal2's global density out; ``make
  tm2-density`` reads 32.93% against the kit's 25% to 70%.

Release 1.1
===========

Release 1.1 is commit 76981a9. It fixes the partition's false pass on a quick
restart of its memory test (Design review, W1) by a functional ECO on release
1.0's routed partition, and writes the timing views of both levels from the
sign-off's extraction at each corner. The top keeps release 1.0's layout. A
clean checkout of the release commit with an empty build folder ran ``make
release``: release 1.0's databases from the sources, the ECO stages, the
views, the sign-off command on the partition and then on the top, every own
check on the final netlists, the release bars on both levels, each in a folder
of its own, and the hand-off. Every step passed, in 53 minutes on 10 cores,
and the checkout had no local change at the end. ``make handoff`` wrote 35
files with a manifest that names commit 76981a9. The partition's sign-off
runs 31 checks and the top's 32: ``[frozen]`` is new at both levels, and so
are the partition's goals, the ECO's own targets. The
bench runs took 6.7 s (partition) and 6.0 s (top) of simulation, against 40
s.

What changed and why
--------------------

================================ ===========================================================
Change                           Reason
================================ ===========================================================
``bist_run`` held low in the     W1: a start 1 to 7 cycles after a stop, while the march
partition for 8 cycles after     engine enters or drains, was not taken, and ``bist_done``
every stop                       rose with no march run. The partition's pins are an
                                 interface of a hardened block, so the case is owed.
restart case in the partition    the specification now settles a stop and start at every
testbench, rule in the model and spacing (Interface, Partition march pins)
the interface
ECO on release 1.0's routed      the block is signed off, so every unchanged cell and wire
partition                        stays where it was
Liberty of each corner from the  release 1.0 wrote every view from the nominal extraction,
sign-off's extraction at it      so the slow view was optimistic for setup and the fast one
                                 for hold against the sign-off's own parasitics
hand-off SPEF from the sign-off  the views, the hand-off SPEF and the sign-off read the same
extraction                       parasitics
================================ ===========================================================

The cause of W1 is that the engine takes a start only in its idle phase and
reads its run input only at the end of its drain. The fix sits in front of the
engine, in ``rxquad``, and not in ``mbist_engine`` itself, because the top
instantiates the same engine and keeps its frozen layout: a change of the
module would change the top's RTL and netlist. The top's TAP cannot restart
within the drain, since it puts at least 27 cycles between a stop and a start.
The hold counts 8 cycles from the stop, which covers the worst case, a stop in
the first cycle of the entry (2 cycles of entry, the march phase's check, 3 of
drain and 2 of leave). A hold of 7 fails that case.

The test first
--------------

The test change is ``eco/march_restart_test.patch``. On release 1.0's RTL
(commit 2dbb766, ``rtl/`` unchanged, the test patch applied) the partition's
sign-off fails::

    signoff run signoff/rxquad.toml --only lock,design,bench,coverage
    error run: run part=0 of rxquad_tb does not pass: BENCH FAIL, after: FAIL
    76020.9 ns, cycle 10262: stop in cycle 1 of the run, start 1 later:
    bist_done rose 2567 cycles after the last start, expected 2569 to 2576

``make eco-miss`` runs the same case in CI, with the same result at every
commit since::

    restart, stop in cycle 1 of the run: fails at spacing 1 2 3 4 5 6 7
    restart, stop in cycle 2 of the run: fails at spacing 1 2 3 4 5 6
    restart, stop in cycle 1000 of the run: fails at spacing 1 2 3 4 5
    restart, stop in cycle 2556 of the run: fails at spacing 1 2 3 4 5
    restart, stop in cycle 2564 of the run: fails at spacing 1 2 3
    restart, stop in cycle 2568 of the run: passes at every spacing
    restart, stop after done: passes at every spacing
    BENCH FAIL

Stops in the entry at the shortest spacings are not taken and done comes 2 to
3 cycles early; every other failing case is a false pass, with done 2 to 6
cycles after the start and the memories not marched. In ``make release`` the
same case failed on release 1.0's routed netlist (``eco-miss-netlist``) and
passed at every point and spacing on release 1.1's (``check-restart``).

The ECO
-------

``scripts/eco_patch.py`` compares the synthesis of release 1.0 with that of
the patched RTL. Synthesis restructures far from the change, so the cones are
compared by function, on 32,768 random patterns in blocks of different bias,
and not by structure. 37 endpoints differ: the D inputs of 25 engine
registers and the clock, reset and D pins of the 4 new ones. Their cones are
copied whole from the new netlist, and the start database loses the gates
that then drive nothing. Nets of the old cones were first reused where their
simulated values matched, which left 108 cells; the sign-off's equivalence
check then found 8 address registers different, because a random match is no
proof, so reuse was dropped. ``equiv`` proves the result.

=================================== ==========================================
Figure                              Value
=================================== ==========================================
endpoints changed                   37
cells added by the patch            305, 4 of them scan flops
cells removed by the patch          239 (220 synthesized gates, 19 added by
                                    repair in release 1.0)
pins reconnected                    25
nets added                          305
patch cells that repair took out    14, replaced by 7 buffers and 7 remapped
                                    gates
nets routed by the ECO              513
``cells_added`` (sign-off)          305
``cells_removed`` (sign-off)        239, each listed under ``frozen.except``
``cells_moved``, ``cells_resized``  0, 0 (the ECO's own targets)
``nets_rerouted`` (sign-off)        845
wire length                         937,760 to 958,004 um
=================================== ==========================================

The new registers take the nearest clock leaves (``clknet_leaf_2``, ``7`` and
``9``), reset net and scan-enable nets with fewer than 8 loads, and join scan
chain 1 beside receiver 0's accumulators, which grows to 392 flops. The new
cells are placed at the weighted middle of their pins, a net of n pins pulling
with 1/(n-1). A first placement that pulled each cell to the plain middle of
its neighbours put the failure comparators halfway between the memories and
the engine: 33,600 um more wire than release 1.0 and +0.59 ns of setup at slow
in the flow's own timing. The weighted one puts them along each memory's pin
edge (``runs/rxquad_eco.png``), with 20,200 um more wire and +0.80 ns of setup
in the flow (+0.64 ns at sign-off), and timing repair on the patch's nets
replaced 14 of its cells by 7 buffers and 7 remapped gates.

``[frozen]`` of the partition keeps pins, outline and placement against
release 1.0's routed DEF and passes with the 239 removed cells listed. The top
keeps release 1.0's routed DEF as its own file. The sign-off refuses a start
layout equal to the final one ("frozen.start is the final layout itself"), so
the top's ``[frozen]`` compares ports, netlist and clock tree with release
1.0's routed netlist and finds no change. Placement, pins and outline of the
top are those of the same DEF, which no check of the sign-off compares with
itself.

Release 1.0's guard mutants against the new case
------------------------------------------------

``make restart-mutants`` applies each of release 1.0's surviving mutants of
the march engine's guard to the patched RTL and runs the partition testbench.
Each patch equals the mutant that the sign-off built at release 1.0.

======= ======== ===================================================================
Mutant  Verdict  Failing check, or why none sees it
======= ======== ===================================================================
3       killed   ``bist_done during a run that was stopped``. Done rises 5 cycles
                 after a start. It failed release 1.0's partition bench too, which
                 does not count at a release, and the release 1.0 record's reason
                 did not match the mutant that was built.
12      survived needs an SRAM that fails, which the RTL bench cannot make
24      survived only ``bist_en`` falls 2 cycles early after a stop in the first march
                 cycle, while the functional domains are held in reset
95      survived the entry is one cycle shorter, done at 2,569 inside the interface's
                 window of 2,560 to 2,600
96      survived the leave is one cycle shorter, as 95
103     survived equivalent with the fix: the engine is idle again before its run can
                 rise, so the stuck start condition never acts
111     killed   ``rsp_data_out ffffffff, expected 00000000``: the march leaves the
                 memories all ones
======= ======== ===================================================================

Views at each corner's extraction
---------------------------------

``make views-compare`` writes each level's views from the layout's own
nominal extraction, as release 1.0 did, and holds their port arcs against the
views from the sign-off's extraction at each corner. The ports with the least
margin, in ns:

======= ======= ================== ======= ======= ====== ====== ======
Level   Corner  Port               Nominal Corner  Change Budget Margin
======= ======= ================== ======= ======= ====== ====== ======
rxquad  slow    ``rst_sample_n``   0.198   0.243   +0.045 0.691  0.448
rxquad  fast    ``rst_sample_n``   0.115   0.156   +0.041 0.299  0.143
rxquad  fast    ``rsp_data_in``    0.087   0.138   +0.051 0.299  0.161
calcorr slow    ``link_out_ready`` 1.279   1.431   +0.152 1.773  0.342
calcorr fast    ``link_out_ready`` 0.614   0.688   +0.074 0.767  0.079
calcorr fast    ``adc_rx_data``    0.551   0.591   +0.040 0.723  0.132
======= ======= ================== ======= ======= ====== ====== ======

Every arc in the table is an input's hold requirement. The corner views ask
for 0.04 to 0.15 ns more hold at the ports at every corner, the fast one
included, because the sign-off's extraction rules give the clock nets more
resistance and capacitance than the layout's own nominal extraction, and the
clock tree paths grow with them (Integration notes, Clocks). ``check-views``
passes on the corner views at all three corners: the top's tightest margins are
1.893 ns of setup (``fe_state[0]``, slow) and 0.079 ns of hold
(``link_out_ready``, fast), against 1.918 and 0.109 ns on release 1.0's views.

The top's paths through the partitions' pins, from ``make boundary-slack``:

====== ====== ========= ========= =====================================================
Mode   Check  1.0 (ns)  1.1 (ns)  Worst path at 1.1
====== ====== ========= ========= =====================================================
func   setup  +1.001    +0.993    ``scan_en`` to ``u_rxquad1/scan_en``
func   hold   +0.244    +0.205    ``scan_in[3]`` to ``u_rxquad0/scan_in[3]``
shift  setup  +17.780   +17.715   lockup latch to ``u_rxquad3/scan_in[6]``
shift  hold   +0.244    +0.205    ``scan_in[3]`` to ``u_rxquad0/scan_in[3]``
bist   setup  +1.001    +0.993    ``scan_en`` to ``u_rxquad1/scan_en``
bist   hold   +0.244    +0.205    ``scan_in[3]`` to ``u_rxquad0/scan_in[3]``
====== ====== ========= ========= =====================================================

The top needed no ECO for them.

Sign-off
--------

==================== ================== ======================== ================== ==========================
Check                ``rxquad`` 1.0     ``rxquad`` 1.1           ``calcorr`` 1.0    ``calcorr`` 1.1
==================== ================== ======================== ================== ==========================
``make signoff``     PASS, 29 checks    PASS, 31 checks          PASS, 31 checks    PASS, 32 checks
``--release``        PASS, 29 checks    PASS, 31 checks          PASS, 31 checks    PASS, 32 checks
setup, slow          +0.816 ns          +0.639 ns                +0.693 ns          +0.693 ns
hold, fast           +0.159 ns          +0.159 ns                +0.147 ns          +0.147 ns
IR drop, VDD         0.045%             0.045%                   0.220%             0.220%
IR drop, VSS         0.041%             0.041%                   0.240%             0.240%
power, virus run     34.15 mW           34.20 mW                 162.74 mW          162.95 mW
cells placed         20,715             20,781                   19,773             19,773
mutants, release     26 of 30, 14 of 20 26 of 30, 14 of 20       28 of 30, 17 of 20 28 of 30, 17 of 20
mutants, all benches 27 of 30, 16 of 20 27 of 30, 17 of 20       28 of 30, 17 of 20 28 of 30, 17 of 20
coverage             98.8%, 98.2%       98.8%, 98.3%             98.8%, 98.2%       98.9%, 98.2%
``[frozen]``                            pins, outline, placement                    ports, netlist, clock tree
DRC, LVS             clean, clean       clean, clean             clean, clean       clean, clean
==================== ================== ======================== ================== ==========================

The partition's setup slack fell from +0.816 to +0.639 ns on the march
engine's paths, whose new cones are deeper than the old ones, and its figures
were written to ``runs/signoff.csv`` by a ``--record`` run. The top's figures
stay within the record's tolerance.

Own checks
----------

The own checks ran in the same ``make release`` on the final netlists.

========================================== ===========================================
Own check                                  Result
========================================== ===========================================
floorplan, pins, chains                    release 1.0's placed layouts, both pass
scan shift through all chains              partition 8 chains of 387 to 392 flops, top
                                           8 chains of 1,858 to 1,955 flops with 5
                                           lockups each, 256 bits without loss
memory BIST through the TAP                done 22.5 us after the start, no failure
unknown control outputs after reset        none, on the RTL and the routed netlist
sample-to-aligned latency                  7 cycles on all 16 receivers (limit 10)
flat timing, 3 modes, slow and fast        setup +0.567 ns, hold +0.155 ns
sample-clock skew across the hierarchy     0.439 ns slow, 0.196 ns fast (limit 0.7)
power-virus against sustained workload     135.9 against 130.2 mW (1.044)
hand-off views, LEF and port budgets       both levels pass at all three corners
IR maps, every cell at 1.25 x virus        VDD 0.295%, VSS 0.291% at the top's
                                           ``clkbuf_leaf_3_clk_sample`` (limit 2%)
committed cell patch                       equal to the generator's
restart case, release 1.0 routed netlist   fails, as it must
restart case, release 1.1 routed netlist   passes at every stop point and spacing
========================================== ===========================================

Open
----

* The partition's mutants are caught exactly at the release bars again,
  26 of 30 and 14 of 20 by the top's testbench alone, which is the one that
  counts at a release (27 of 30 and 17 of 20 with the partition's own bench).
  Of release 1.0's guard survivors, 3 and 111 are killed by the partition's
  bench, 103 is equivalent with the fix, and 12, 24, 95 and 96 survive for the
  reasons in the table above.
* An SRAM fault cannot be made from the RTL testbench, so the march engines'
  failure path, and mutant 12, are tested only on the netlist, by the bad case
  of ``check-bist``.
* The restart hold of 8 cycles is exactly the engine's worst case, with no
  cycle to spare: a change of the engine's entry or drain needs a new count.
* The ECO copies the changed registers' cones whole, comparator logic
  included, because reusing nets of the old cones on a random match was seen
  to be wrong. The partition's setup slack fell from +0.816 to +0.639 ns.
* The top's ``[frozen]`` compares ports, netlist and clock tree only, because
  the sign-off refuses a start layout equal to the final one. Its placement,
  pins and outline are release 1.0's routed DEF itself.
* Capture at speed in scan is not timed, and the scan check simulates shift
  only.
* The chip's supply must land on the TopMetal2 taps through the block's own
  TopMetal2 straps, which the chip's power plan has to define (Integration
  notes).

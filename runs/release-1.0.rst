Release 1.0
===========

Release 1.0 is commit 95f1da0. A clean checkout of that commit with an empty
build folder ran ``make release``: synthesis and layout of both levels to GDS,
the views, the sign-off command on the partition and then on the top, every
own check on the final netlists, the sign-off command's release bars on both
levels, each run in a folder of its own, and the hand-off. Every step passed,
in 49 minutes on 12 cores. The layouts came out equal to those of runs
``signoff-freeze`` and ``signoff-lock``, figure for figure, and a run of the
top with ``--record`` left ``runs/signoff.csv`` unchanged. ``make handoff``
wrote 35 files for both levels, with a manifest that names commit 95f1da0 and
no local change. A first release run at commit a614c57 had passed the same
way; the hand-off then took in the power-virus SAIF and the IR maps, and the
release was made again. The bench runs took 6.1 s (partition) and 6.7 s (top)
of simulation, against 40 s.

Sign-off
--------

================= ============================== ==============================
Check             ``rxquad``                     ``calcorr``
================= ============================== ==============================
``make signoff``  SIGNOFF PASS, 29 checks        SIGNOFF PASS, 31 checks
``--release``     SIGNOFF PASS, 29 checks        SIGNOFF PASS, 31 checks
setup, slow       +0.816 ns                      +0.693 ns
hold, fast        +0.159 ns                      +0.147 ns
IR drop, VDD      0.045% (0.6%)                  0.220% (1.0%)
IR drop, VSS      0.041% (0.6%)                  0.240% (1.0%)
power, virus run  34.15 mW                       162.74 mW with partitions
die area                                         5,706,344 um2 (goal 5,706,400)
mutants, release  26 of 30, 14 of 20             28 of 30, 17 of 20
mutants, with the 27 of 30, 16 of 20
partition's bench
coverage          98.8% lines, 98.2% branches    98.8% lines, 98.2% branches
DRC, LVS          clean, clean                   clean, clean
================= ============================== ==============================

Own checks
----------

The own checks ran in the same ``make release`` on the final netlists.

========================================== ===========================================
Own check                                  Result
========================================== ===========================================
floorplan, pins, chains                    partition 55.2% placed, both levels pass
scan shift through all chains              partition 8 chains of 387 and 388 flops, top
                                           8 chains of 1,858 to 1,939 flops with 5
                                           lockups each, 256 bits without loss
memory BIST through the TAP                done 22.5 us after the start, no failure
unknown control outputs after reset        none, on the RTL and the routed netlist
sample-to-aligned latency                  7 cycles on all 16 receivers (limit 10)
flat timing, 3 modes, slow and fast        setup +0.567 ns, hold +0.155 ns
sample-clock skew across the hierarchy     0.439 ns slow, 0.196 ns fast (limit 0.7)
power-virus against sustained workload     135.7 against 130.0 mW (1.044)
hand-off views, LEF and port budgets       both levels pass at all three corners
IR maps, both levels at 1.25 x virus       VDD 0.187%, VSS 0.212% (limit 2%)
========================================== ===========================================

Closed
------

* The locked limits hold the outline's die area and the six taps of each
  rail, and both levels pass under them and under the release bars.
* Worst paths of each level and mode, the hold extraction difference that the
  routed repair's margin covers, the routed cells by origin and the routed
  utilization are in run ``signoff-lock``, and the plan's cell counts are the
  routed ones (Plan, Cell count).
* The power-virus activity is written as SAIF for each level, and the static
  IR maps of both rails at both levels are in run ``ir-virus``: both levels'
  drops at 1.25 times the virus power are 0.187% on VDD and 0.212% on VSS on
  the maps, and 0.332% and 0.351% when the sign-off's worst points are simply
  added, against 2% per rail.
* ``make handoff`` writes the hand-off views of both levels with the SAIF
  and IR maps and a manifest,
  and ``check-views`` holds them to the LEF and the port budgets.
* The integration notes give pins, taps and their currents, keep-outs,
  clocks, resets, port timing, scan, memory BIST and power.

Open
----

* The partition's mutants are caught exactly at the release bars, 26 of 30
  and 14 of 20, by the top's testbench alone. The testbench now checks every
  MBIST capture against a model of the register through stops, restarts,
  scans without shift and resets of each domain, but no mutant changed its
  verdict. The survivors and the reason no test in the specification's terms
  sees them are listed below.
* A fault in an SRAM cannot be made from the RTL testbench, because the
  design check bars the testbench from reaching inside the design and the
  kit's SRAM model has no fault input. The failure path of the march engines
  and its report through the TAP are tested only on the netlist, by
  ``check-bist``'s own bad case, which makes one SRAM bit stuck.
* W1 in the design review: a restart of a partition's march engine within 3
  to 5 cycles of a stop gives a false done. The TAP cannot reach it, and the
  RTL is frozen.
* At-speed capture in scan is not timed, and ``check-scan`` simulates shift
  only.
* The Liberty views are written from the nominal extraction, while the slow
  and fast SPEF take 1.12 and 0.88 times its capacitance.
* The supply taps are TopMetal2 pin boxes on the centre strap pair, and the
  block's own TopMetal2 straps run the length of the strip, so a chip strap on
  TopMetal2 cannot reach a tap without crossing a strap of the other net. The
  chip's power plan must say how its supply lands on the taps (Integration
  notes, Routing and keep-outs).
* The IR estimate at placement (``make ir``) solves with the routing
  estimate's layer resistances, which the database holds, while the maps of
  ``ir-virus`` put the kit's back. The estimate only sized the grid and is not
  a sign-off figure.
* The sign-off reads the partition's static drop 1.5 to 1.8 times lower than
  the maps at the same cells (0.045% against 0.063% at the worst point), from
  the Metal1 and via resistances of the two solves. Both are far inside the
  limits.

Surviving mutants
-----------------

====== ============================================= ====================================================================
Number Change                                        Why no test in the specification's terms sees it
====== ============================================= ====================================================================
rxquad ``mbist_engine.sv:107``, LEAVE match          Done rises up to 2 cycles early. The TAP shows the AND of all five
3      inverted in the logic of done                 engines, and the interface leaves done free between its bounds.
rxquad ``mbist_engine.sv:179``, stop no longer       Needs a real memory failure, which the RTL testbench cannot make,
12     clears the failure flags                      and every start clears the flags anyway.
rxquad ``mbist_engine.sv:82``, ``!run || last_op``   Differs only if the run bit falls in the first march cycle, 3
24     inverted in the logic of guard                cycles after a start. A stop from the TAP comes at least 27 cycles
                                                     after a start.
rxquad ``readout_resp.sv:46``, select stuck at 1     Extra reads of one receiver's SRAM outside the dump windows, whose
28     in the logic of ``rd_en``                     data is overwritten before anything uses it.
rxquad ``mbist_engine.sv:77`` and ``:101``, guard    The enter or leave phase is one cycle shorter, so done comes one
95, 96 constants                                     cycle earlier, inside the window the interface leaves free.
rxquad ``readout_resp.sv:55``, ``!hit`` stuck at 1   A partition's own requests are also forwarded west. The partitions
102                                                  to the west ignore them, and the west end's request output is open.
rxquad ``mbist_engine.sv:66``, start condition       Differs only if the run bit rises within the 3 to 5 cycle drain
103    stuck at 1 in the logic of ``bist_en``        after a stop, the window of W1, which the TAP cannot reach.
rxquad ``dump_engine.sv:38``, start inverted for     The half bit is loaded 10 cycles before each dump and held for a
107    receiver 1's half bit                         whole dwell, so the copy matches during every dump.
rxquad ``mbist_engine.sv:140``, BIST write enable    The march still passes and leaves the memories all ones. Every word
111    stuck at 1                                    is written before it is read in operation.
calcorr ``mbist_ctrl.sv:76``, the controller loops   Runs behave the same, and leaving the mode takes 1 to 2 tck longer,
16     in its active state                           where the interface sets no exit time.
calcorr ``ref_broadcast.sv:71``, ``u_ref.branch``    Its inputs are reset by the same reset, which always spans at
23     never reset                                   least 3 clock edges, so it loads zeros before the release. Only a
                                                     reset with no clock edge, which needs ``scan_mode``, would show it.
calcorr ``cfg_unit.sv:123``, ``apply_sample``        After a refused commit ``link_in_ready`` returns about 3 link
98     stuck at 1 in the logic of the timer          cycles sooner. The restore still reaches every partition before the
                                                     next write, and the interface leaves that time free.
calcorr ``mbist_engine.sv:90``, partition 0's        Passes with ideal SRAMs, and its early done is hidden by the other
104    march shortened                               engines in the AND.
calcorr ``readout_resp.sv:46``, as rxquad 28         As rxquad 28.
108
====== ============================================= ====================================================================

A bound on the earliest done, to the clock edge, would catch rxquad 3, 95 and
96, but it would tie the testbench to the synchronizers' stage counts, and no
user of the port relies on the earliest done, so the interface leaves it free.

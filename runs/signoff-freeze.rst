Sign-off at RTL freeze
======================

Both levels were rebuilt from the sources, routed to GDS and run through the
whole sign-off command from commit 126bd6d: the partition first, then the
top with the partition's views, GDS and passing run. The own checks ran on the
same netlists. ``make signoff`` at commit f46f039 rebuilt nothing, since no
input had changed, repeated both sign-off runs with SIGNOFF PASS (the top's
figures within 2% of the record) and passed every own check.

================= ============================== ==============================
Check             ``rxquad``                     ``calcorr``
================= ============================== ==============================
verdict           SIGNOFF PASS, 29 checks        SIGNOFF PASS, 30 checks
setup, slow       +0.816 ns                      +0.693 ns
hold, fast        +0.159 ns                      +0.147 ns
IR drop (limit)   0.045% (0.6%)                  0.240% (1.0%)
power, virus run  34.2 mW                        162.7 mW with partitions
mutants caught    27 of 30, 16 of 20             28 of 30, 17 of 20
coverage          98.8% lines, 98.2% branches    98.8% lines, 98.0% branches
DRC, LVS          clean, clean                   clean, clean
================= ============================== ==============================

========================================== ===========================================
Own check                                  Result
========================================== ===========================================
flat timing, 3 modes at slow and fast      setup +0.567 ns, hold +0.155 ns, pass
sample-clock skew across the hierarchy     0.439 ns slow, 0.196 ns fast (0.7), pass
floorplan, utilization and channels        52% at the floorplan, 30 um channels, pass
sample-to-aligned latency                  7 cycles on all 16 receivers (10), pass
power-virus against sustained workload     135.7 against 130.0 mW (1.044), pass
scan shift through all chains              8 + 8 chains, 1,858 to 1,939 flops, pass
memory BIST through the TAP                done after 22.5 us, no failure, pass
unknown control outputs after reset        none, RTL and netlist, pass
========================================== ===========================================

Causes and fixes
----------------

The first whole run of the top, on the 5,993 x 950 um outline, failed four
checks. The scan outputs had no port buffer, because port buffering passed
over outputs that the functional constraints hold at 0, and the stitch now
adds one. The stitch's own lockup latches between partitions made the
partitions' scan inputs differ from the RTL, so 24 macro inputs failed
equivalence; the lockups now stand in the RTL behind a wrapper and the
stitch keeps them. LVS could not open the partition until its run passed.
Hold into the FIFO SRAM's BIST enable missed by 15 ps at the fast corner.

The outline had grown to 6.31:1 at 950 um. It is now exactly 6:1 (Plan,
Partition outline). At a south band of 62 um global routing overflowed
under the east partitions (3,699 and then 4,782 overflowed edges, the last
run stopped by the router); at 100 um the overflow was 28.

On the new outline, flat timing first missed by 0.603 ns on crossings 5 mm
long that were buffered with 1 ns transitions. A transition limit of
0.75 ns and 0.3 ns more setup margin at the top gave +0.645 ns. Sign-off
then failed 91 pins on that limit, all on tie nets that repair had buffered
into chains across the south band, which the layout's timer never checks
because they carry a constant. Removing those buffers after each repair,
with a tie cell for every tied pin, cleared them. ``scan_en`` missed its
bound into the link domain by 0.155 ns, because the crossing counted the
sample clock's latency to the reference register; it is now bounded by a
link period. A hold repair on the routed layout with a margin of 0.15 ns
(1,146 buffers at the top, 374 in the partition) cleared the last 24 hold
misses at input registers, which sign-off read up to 0.1 ns tighter than
the layout's own extraction.

============================ ============== ==============
Top, slow and fast corners   before         after
============================ ============== ==============
flat setup                   -0.603 ns      +0.567 ns
sign-off setup               -0.155 ns      +0.693 ns
sign-off hold                -0.028 ns      +0.147 ns
slew limit misses            91 pins        0
global-route overflow        4,782          28
============================ ============== ==============

Survivors and weaknesses
------------------------

Every surviving mutant was analysed. Those left cannot be caught by a check
that the specification supports: the partition's march engine finishing one
cycle early or late (the interface bounds done only between 2,560 and 2,600
cycles), its fail flags clearing (the kit's SRAM model cannot fail), stops
and restarts shorter than the TAP can make, extra reads of receivers whose
data nobody takes, the top controller's state encoding while MBIST is
selected, a register that reset releases only after its inputs are zero, and
a commit acknowledged sooner after a refusal. The partition's own testbench
found that a restart within 3 to 5 cycles of a stop is taken as a finished
march (Design review, W1).

The kit's antenna deck, made stricter as the sign-off notes for IHP
describe so that it sees nets across the partitions' edges, found no
violation in the top's GDS (9.7 minutes). Not run: any analysis of the chip's
grid up to the taps, which the block's IR budget leaves out.

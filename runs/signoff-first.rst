First routed build and sign-off
===============================

Both levels were taken from placement through the clock tree, hold repair in
every mode, routing with antenna repair, fill and GDS. The partition's views
(LEF, Liberty per corner in a session of its own, netlist) feed the top.

Partition sign-off
------------------

A whole run of the sign-off command on the routed partition passed 26 checks
and failed three:

.. code-block:: text

   PASS  slack        63 of 63 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   PASS  ir           2 of 2 items passed
   FAIL  gatesim      0 of 22 items passed
   FAIL  mutants      1 of 2 items passed
   ERROR record       runs/signoff.csv has no row for rxquad

========================= ==============
Figure                    rxquad
========================= ==============
setup WNS, slow           +0.367 ns
hold WNS, fast            +0.078 ns
clock latency / skew      0.813 / 0.044 ns
power (virus workload)    37.1 mW
IR drop                   0.08% (0.98 mV)
cells (placed, with fill) 20,064
========================= ==============

Every gate-level run failed from its all-ones start on the power detector's
assertion at 4 ns. The bench drove the resets low at time zero, so flops whose
reset was already low never saw an edge before the first clock. The bench now
raises the resets first and drops them after 1 and 2 ns. The gate-level runs
have not been repeated. The mutant check caught 25 of 30 over all modules,
with the survivors in the partition's march engine. The sharper memory-test
checks added since were not yet run against the partition's draw.

Own checks on the routed netlists
---------------------------------

============================== ==================================================
Check                          Result
============================== ==================================================
flat timing, 3 modes x 2       setup +0.700 ns slow, hold +0.056 ns fast, pass
sample-clock skew              0.301 ns slow, 0.109 ns fast, limit 0.7, pass
power, virus against workload  147.9 against 142.2 mW, ratio 1.04, pass
latency                        7 cycles on every receiver, pass
memory BIST through the TAP    done, no failure, pass
scan shift, partition          8 chains, pass
scan shift, top                chains 3 to 7 lose bits, fail
unknown outputs, top netlist   scan_out not 0 in functional operation, fail
============================== ==================================================

The top's chains fail because the stitch takes test-clock flops of the BIST
controller into chains 3 to 7, and several chains leave a synchronizer's first
stage through a lockup latch, which the crossing check also reports. The stitch
also connects each scan output straight to its last flop, dropping the
gating with ``scan_mode``. The fix is to keep test-clock flops and the first
stage of every synchronizer off the chains, and to gate the scan outputs in the
stitch. It has not been made yet.

Not run
-------

A whole sign-off run of the top, the gate-level runs after the bench fix, and a
recorded run.

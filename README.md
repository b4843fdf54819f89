# calcorr

`calcorr` is the noise-injection calibration correlator of a 16-channel
L-band synthetic-aperture radiometer, in IHP SG13G2 at a sample clock of
135 MHz. It realigns sixteen 6-bit receiver streams with 4-tap fractional-delay
filters, correlates each against the noise reference over 24 one-bit and 4
two-bit lags for every switching state of the correlated noise source, drives
that source's Walsh sequence, and sends the sums as packets over a 32-bit
link. It is a 6:1 strip of one top level and four copies of the hardened
partition `rxquad`, with 18 two-port SRAMs.

![calcorr after detailed placement](runs/calcorr_placed.png)

Both levels are routed to GDS and passed the whole sign-off command, SIGNOFF
PASS for `rxquad` (29 checks) and for `calcorr` (30 checks), from commit
126bd6d, and the project's own checks pass on the same netlists. `make
signoff` at commit f46f039 repeated both runs with the same verdicts, the top's
figures within 2% of the recorded ones, and every own check passing. The
design is signed off. Static IR
drop at the power-virus power is 0.240% at the top and 0.045% in the
partition, against limits of 1.0% and 0.6%.

## RTL freeze

The RTL is frozen. An RTL change now needs a reason from a report, a review or
a failing test, stated in its commit. The outline fixed with it (Plan, RTL
freeze):

| Outline | Width x height | Area |
|---|---|---|
| die, 6:1 | 5,851.20 x 975.24 um | 5.706 mm2 |
| partition `rxquad`, 52% utilization | 1,294.08 x 824.04 um | 1.066 mm2 |

Each rail enters at six TopMetal2 taps on the centre straps at
x = (2k + 1) W / 12: 487.60, 1,462.80, 2,438.00, 3,413.20, 4,388.40 and
5,363.60 um.

## Targets and results

Figures are from the run `signoff-freeze` (runs/signoff-freeze.rst) unless
named otherwise.

| Target (the specification's) | Limit | Measured |
|---|---|---|
| Sample clock, setup at the slow corner | 135 MHz (7.407 ns) | partition +0.816 ns, top +0.693 ns (sign-off); flat across the hierarchy +0.567 ns |
| Hold, fast corner | 0 ns | partition +0.159 ns, top +0.147 ns (sign-off); flat +0.155 ns |
| Partition utilization | 52% | 52.0% at the floorplan |
| Channels between partitions | at most 30 um | 30 um |
| Outline | 6:1 | 5,851.20 x 975.24 um |
| Sample input to realigned output | at most 10 cycles, equal for all receivers | 7 cycles on every receiver, routed netlist |
| Walsh cycles delivered in the sustained run | 100% | 100% (bench `workload`) |
| Static IR drop at the power-virus power | partition 0.6%, top 1.0% | partition 0.045%, top 0.240% (2.9 mV) |
| Sample-clock skew across the hierarchy | 0.7 ns | 0.439 ns slow, 0.196 ns fast |
| Power-virus power at least the sustained workload's | ratio at least 1 | 135.7 mW against 130.0 mW (1.044), flat netlist at the typical corner |
| Memory BIST and scan shift on the final netlists | pass | BIST passes; 8 chains of 1,858 to 1,939 flops shift without loss |
| Cells | about 85,000 | 4 x 20,715 + 18,977 = 101,837 placed, fill aside |

`signoff/pending` lists no open item. The top's sign-off times the partitions
by their Liberty views; the flat timing check covers the paths inside them.
One weakness that no run of the top can reach is listed in the design review
(W1), and the surviving mutants, with the reason each one survives, in the run
record.

## Build and test

The test command, which CI runs on a clean clone:

    make ci

It runs the function checks of the sign-off command (lock, design
description, every bench run, coverage and mutants) for both levels,
synthesizes and places the partition with the floorplan check, proves the
partition's netlist equal to its RTL, and runs the early constraint checks of
both levels.

    make signoff

rebuilds both levels from the sources to GDS, runs the sign-off command on the
partition and then on the top, and then the project's own checks: flat timing
across the hierarchy in every mode at the slow and fast corners
(`check-flat-timing`), sample-clock skew (`check-skew`), utilization, pins and
scan targets of the placed design (`check-floorplan`), scan shift through every
chain (`check-scan`), memory BIST through the TAP (`check-bist`), unknown
control outputs after reset (`check-x`), sample-to-aligned latency
(`check-latency`) and power-virus against workload power (`check-power`). Each
own check is seen to fail on a bad input by `make test-own-checks
test-timing-checks test-check-floorplan`. `SIGNOFF_ARGS=--record` renews
`runs/signoff.csv`.

Other targets: `make synth`, `make place`, `make route`, `make gds`, `make views`
(LEF, Liberty for each corner, netlist and SPEF of both levels), `make picture`,
`make ir` (IR estimates at placement). A stage is redone only when the content
of one of its inputs changes.

## Tools

The project needs the installed sign-off command `signoff`, which is the
project's sign-off and is configured in `signoff/`. Synthesis, the router,
the simulator and the equivalence checker are named, with their versions and
the steps they run, in `tools/README.rst`. Open tools do the rest: OpenROAD
for pictures, Verilator for the sign-off bench, KLayout for GDS.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench and reference model |
| `tests/cases/` | test inputs written for this project |
| `constraints/` | SDC by level and mode |
| `flow/` | layout stages (floorplan, macros, pins, scan, power grid, placement, clock tree, routing, routed hold repair, fill, GDS, views) |
| `tools/` | synthesis script and the make include that names the tools |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interface, microarchitecture, design review, integration notes |
| `runs/` | run table, run records and layout pictures |
| `scripts/` | the project's own checks |

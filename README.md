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

The design is **not signed off**. Both levels are routed to GDS. The
partition passed 26 checks of a whole sign-off run (timing in every mode and
corner, DRC, LVS, IR drop and power among them) and failed three, and the top
has had no whole run yet.

## Targets and results

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Sample clock, setup at the slow corner | 135 MHz (7.407 ns) | partition +0.367 ns (sign-off); flat across the hierarchy +0.700 ns | runs/signoff-first.rst |
| Hold, slow and fast corners | 0 ns | partition +0.078 ns (sign-off); flat +0.056 ns | runs/signoff-first.rst |
| Partition utilization | 52% | 52% at the floorplan | runs/placement-first.rst |
| Channels between partitions | at most 30 um | 29.76 um | runs/placement-first.rst |
| Sample input to realigned output | at most 10 cycles, equal for all receivers | 7 cycles on every receiver, routed netlist | runs/signoff-first.rst |
| Walsh cycles delivered in the sustained run | 100% | 100% (bench `workload`, RTL) | runs/signoff-first.rst |
| Static IR drop at the power-virus power | partition 0.6%, top 1.0% | partition 0.08% (sign-off); top not yet run | runs/signoff-first.rst |
| Sample-clock skew across the hierarchy | 0.7 ns | 0.301 ns slow, 0.109 ns fast | runs/signoff-first.rst |
| Power-virus power at least the sustained workload's | ratio at least 1 | 147.9 mW against 142.2 mW (1.04) | runs/signoff-first.rst |
| Memory BIST and scan shift on the final netlists | pass | BIST passes; partition chains pass, top chains 3 to 7 fail | runs/signoff-first.rst |
| Cells | about 85,000 | 4 x 18,833 + 15,529 = 90,861 placed | runs/placement-first.rst |

Open items stand in `signoff/pending`.

## Build and test

The test command, which CI runs on a clean clone:

    make ci

It runs the function checks of the sign-off command (lock, design description
and every bench run) for the top level, synthesizes and places the partition
with the floorplan check, proves the partition's netlist equal to its RTL, and
runs the early constraint checks of both levels.

Other targets: `make synth`, `make place` (both levels through detailed
placement), `make picture`, `make ir` (IR estimates), `make views` (partition
and top abstract views from placement), `make check-floorplan`.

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
| `flow/` | layout stages (floorplan, macros, pins, scan, power grid, placement, views) |
| `tools/` | synthesis script and the make include that names the tools |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interface, microarchitecture, design review, integration notes |
| `runs/` | run table, run records and layout pictures |
| `scripts/` | the project's own checks |

# calcorr

`calcorr` is the noise-injection calibration correlator of a 16-channel
L-band synthetic-aperture radiometer, in IHP SG13G2 at a sample clock of
135 MHz. It realigns sixteen 6-bit receiver streams with 4-tap fractional-delay
filters, correlates each against the noise reference over 24 one-bit and 4
two-bit lags for every switching state of the correlated noise source, drives
that source's Walsh sequence, and sends the sums as packets over a 32-bit
link. It is a 6:1 strip of one top level and four copies of the hardened
partition `rxquad`, with 18 two-port SRAMs and 101,837 standard cells.

![calcorr routed, partitions u_rxquad0 to u_rxquad3, supply taps marked (VDD red, VSS blue)](runs/calcorr_routed.png)

## Targets and results

Each figure names the run that made it. Run records are in `runs/`.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Sample clock, setup at the slow corner | 135 MHz (7.407 ns) | partition +0.816 ns, top +0.693 ns; flat across the hierarchy +0.567 ns | `release-1.0` |
| Hold, fast corner | 0 ns | partition +0.159 ns, top +0.147 ns; flat +0.155 ns | `release-1.0` |
| Timing in every mode (func, shift, bist) | met | met at slow and fast, both levels and flat | `release-1.0` |
| Partition utilization | 52% at the floorplan | 52.0% at the floorplan, 55.2% placed, 58.7% routed | `signoff-lock` |
| Channels between partitions | at most 30 um | 30 um | `release-1.0` |
| Outline, 6:1 | die area at most 5,706,400 um2 | 5,851.20 x 975.24 um, 5,706,344 um2 | `release-1.0` |
| Sample input to realigned output | at most 10 cycles, equal for all receivers | 7 cycles on every receiver, routed netlist | `release-1.0` |
| Walsh cycles delivered in the sustained run | 100% | 100% (bench `workload`) | `release-1.0` |
| Static IR drop at the power-virus power, per level | partition 0.6%, top 1.0% | partition VDD 0.045%, VSS 0.041%; top VDD 0.220%, VSS 0.240% | `release-1.0` |
| Static IR drop, both levels at 1.25 times the virus power | 2% per rail | VDD 0.332%, VSS 0.351% (sum of the worst points); 0.187% and 0.212% on the maps | `signoff-lock`, `ir-virus` |
| Sample-clock skew across the hierarchy | 0.7 ns | 0.439 ns slow, 0.196 ns fast | `release-1.0` |
| Power-virus power at least the sustained workload's | ratio at least 1 | 135.7 mW against 130.0 mW (1.044), flat netlist, typical corner | `release-1.0` |
| Power, virus run | | 162.7 mW with the partitions (34.2 mW each), typical corner | `release-1.0` |
| Memory BIST and scan shift on the final netlists | pass | BIST passes; 8 chains of 1,858 to 1,939 flops shift without loss | `release-1.0` |
| Mutants caught at the release bars | 85% of 30, 70% of 20 | partition 26 of 30 and 14 of 20, top 28 of 30 and 17 of 20 | `release-1.0` |
| Hand-off views against the LEF and the port budgets | agree, met | agree; port margins at least 1.918 ns setup, 0.109 ns hold | `release-1.0` |
| Cells | about 85,000 | 4 x 20,715 + 18,977 = 101,837 routed, fill, decap and antenna cells aside (Plan, Cell count) | `signoff-lock` |

## Release 1.0

Release 1.0 is commit 95f1da0. From a clean checkout of it, `make release`
rebuilt both levels from the sources to GDS and gave SIGNOFF PASS for
`rxquad` (29 checks) and `calcorr` (31 checks), both under the locked limits
and under the release bars (`--release`), with scan shift through every chain,
memory BIST through the TAP and every other own check passing on the final
netlists in the same run (runs/release-1.0.rst). The design is signed off.
The RTL is frozen (Plan, RTL freeze), and `signoff/pending` lists no open
item.

What stays open:

- The partition's mutants are caught exactly at the release bars (26 of 30,
  14 of 20) by the top's testbench, which is the one that counts at a
  release. The record lists each survivor and why no test in the
  specification's terms sees it.
- An SRAM fault cannot be made from the RTL testbench, so the march engines'
  failure path is tested only on the netlist, by the bad case of `check-bist`.
- A restart of a partition's march engine within 3 to 5 cycles of a stop
  gives a false done (Design review, W1). The TAP cannot reach it.
- Capture at speed in scan is not timed, and the scan check simulates shift
  only.
- The Liberty views are written from the nominal extraction.
- The chip's supply must land on the TopMetal2 taps through the block's own
  TopMetal2 straps, which the chip's power plan has to define (Integration
  notes).

## Build and test

The test command, which CI runs on a clean clone:

    make ci

It runs the function checks of the sign-off command (lock, design
description, every bench run, coverage and mutants) for both levels of release
1.1 and the reference model's own test, shows the partition's restart case
failing on release 1.0's RTL (`eco-miss`), synthesizes and places the
partition with the floorplan check, checks that the floorplan and view checks
fail on their bad cases, proves the netlists of release 1.0's and of the
patched partition RTL equal to their RTL, and runs the early constraint checks
of both levels.

    make signoff

rebuilds both levels of release 1.0 from the sources to GDS, applies the ECO
of release 1.1 to the routed partition (`eco.mk`), writes the views of both
levels from the sign-off's extraction at each corner, runs the sign-off
command on the partition and then on the top, and then the project's own
checks: the restart case on release 1.0's routed netlist, where it must fail,
and on the patched one (`eco-miss-netlist`, `check-restart`), flat timing
across the hierarchy in every mode at the slow and fast corners
(`check-flat-timing`), sample-clock skew (`check-skew`), utilization, pins and
scan targets of the placed design (`check-floorplan`), scan shift through every
chain (`check-scan`), memory BIST through the TAP (`check-bist`), unknown
control outputs after reset (`check-x`), sample-to-aligned latency
(`check-latency`), power-virus against workload power (`check-power`), the
hand-off views against the LEF and the port budgets (`check-views`) and the
static IR maps of both levels at the power-virus activity against 2% per rail
(`ir-maps`). Each own check is seen to fail on a bad input by `make
test-own-checks test-timing-checks test-check-floorplan test-check-views`.
`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`.

    make release

runs `make signoff`, then the release bars of the sign-off command on both
levels, and then `make handoff`.

    make handoff

writes the hand-off views of both levels into `build/handoff/`: GDS, the
routed netlist with its scan chains, LEF, Liberty at the slow, typical and
fast corners, SPEF of each extraction corner, the SDC of each mode, the
power-virus activity as SAIF and the static IR maps of each rail, and a
manifest of the files with the tool, script and commit that made each.

Other targets: `make synth`, `make place`, `make route`, `make gds`, `make views`
(release 1.0's views, which the top's layout reads), `make eco-route`, `make
eco-gds`, `make eco-views` and `make eco-picture` (release 1.1's ECO stages,
GDS, views and the partition with the patch's cells marked), `make
eco-patch-check` (the committed cell patch against its generator), `make
views-compare` and `make boundary-slack` (views from nominal against corner
parasitics, and the top's partition paths against release 1.0's run), `make picture`
(placed and routed layouts), `make ir` (IR estimates at placement), `make
ir-maps` and `make ir-record` (the power-virus activity as SAIF and the IR
maps, and their copy into `runs/`), `make cell-origin`, `make hold-compare`,
`make worst-paths` and `make routed-utilization` (reports of the run records),
and `make doc-pins` (the pin tables of the integration notes). A stage is
redone only when the content of one of its inputs changes.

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
| `tools/` | synthesis script and the make includes that name the tools |
| `eco/` | release 1.1: the RTL and test patches and the generated cell patch of the ECO |
| `eco.mk` | release 1.1: ECO stages, views from the sign-off's extraction, GDS |
| `handoff.mk` | hand-off views and their check |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interface, microarchitecture, design review, integration notes |
| `runs/` | run table, run records and layout pictures |
| `scripts/` | the project's own checks, reports and pictures |

# calcorr

`calcorr` is the noise-injection calibration correlator of a 16-channel
L-band synthetic-aperture radiometer, in IHP SG13G2 at a sample clock of
135 MHz. It realigns sixteen 6-bit receiver streams with 4-tap fractional-delay
filters, correlates each against the noise reference over 24 one-bit and 4
two-bit lags for every switching state of the correlated noise source, drives
that source's Walsh sequence, and sends the sums as packets over a 32-bit
link. It is a 6:1 strip of one top level and four copies of the hardened
partition `rxquad`, with 18 two-port SRAMs and 102,101 standard cells.

![calcorr routed, partitions u_rxquad0 to u_rxquad3, supply taps marked (VDD red, VSS blue)](runs/calcorr_routed.png)

## Targets and results

Each figure names the run that made it. Run records are in `runs/`.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Sample clock, setup at the slow corner | 135 MHz (7.407 ns) | partition +0.639 ns, top +0.693 ns; flat across the hierarchy +0.567 ns | `release-1.1` |
| Hold, fast corner | 0 ns | partition +0.159 ns, top +0.147 ns; flat +0.155 ns | `release-1.1` |
| Timing in every mode (func, shift, bist) | met | met at slow and fast, both levels and flat | `release-1.1` |
| Partition utilization | 52% at the floorplan | 52.0% at the floorplan, 55.2% placed, 58.7% routed | `signoff-lock` |
| Channels between partitions | at most 30 um | 30 um | `release-1.1` |
| Outline, 6:1 | die area at most 5,706,400 um2 | 5,851.20 x 975.24 um, 5,706,324 um2 | `release-1.1` |
| Sample input to realigned output | at most 10 cycles, equal for all receivers | 7 cycles on every receiver, routed netlist | `release-1.1` |
| Walsh cycles delivered in the sustained run | 100% | 100% (bench `workload`) | `release-1.1` |
| Static IR drop at the power-virus power, per level | partition 0.6%, top 1.0% | partition VDD 0.045%, VSS 0.041%; top VDD 0.220%, VSS 0.240% | `release-1.1` |
| Static IR drop, every cell of the block at 1.25 times the virus power | 2% per rail | VDD 0.295%, VSS 0.291%, both at the top's clock buffer `clkbuf_leaf_3_clk_sample` (3466, 84) um in the south band under `u_rxquad2`; a partition's cells with the top's drop at its pins, 0.187% and 0.213% | `release-1.1`, `ir-virus` |
| Sample-clock skew across the hierarchy | 0.7 ns | 0.439 ns slow, 0.196 ns fast | `release-1.1` |
| Power-virus power at least the sustained workload's | ratio at least 1 | 135.9 mW against 130.2 mW (1.044), flat netlist, typical corner | `release-1.1` |
| Power, virus run | | 163.0 mW with the partitions (34.2 mW each), typical corner | `release-1.1` |
| Memory BIST and scan shift on the final netlists | pass | BIST passes; 8 chains of 1,858 to 1,955 flops shift without loss | `release-1.1` |
| Partition march restart at any spacing (Design review, W1) | a full march after every start | fails on release 1.0, passes on the ECO's routed netlist | `release-1.1` |
| Mutants caught at the release bars | 85% of 30, 70% of 20 | partition 26 of 30 and 14 of 20, top 28 of 30 and 17 of 20 | `release-1.1` |
| Hand-off views against the LEF and the port budgets | agree, met | agree; port margins at least 1.893 ns setup, 0.079 ns hold | `release-1.1` |
| Cells | about 85,000 | 4 x 20,781 + 18,977 = 102,101 routed, fill, decap and antenna cells aside (Plan, Cell count) | `release-1.1` |

## Release 1.1

Release 1.1 is commit 76981a9 (runs/release-1.1.rst). It changes two things
against release 1.0 (commit 95f1da0):

- A partition now takes a start of its memory test at any spacing after a
  stop, where release 1.0 could raise `bist_done` with no march run (Design
  review, W1). The RTL change and its test are patches in `eco/`, and the
  change is built as a functional ECO on release 1.0's routed partition:
  305 cells added, 239 removed, no start cell moved or resized, 845 nets
  rerouted. The restart case fails on release 1.0's RTL and routed netlist and
  passes on release 1.1's.
- Each corner's Liberty view of both levels is written from the sign-off's
  extraction at that corner, and the hand-off's SPEF are those extractions.

The top keeps release 1.0's layout and reads the patched partition through
its new views. From a clean checkout of the release commit, `make release`
gave SIGNOFF PASS at both levels under `make signoff` and under the release
bars, with `[frozen]` and `equiv` among the checks, and every own check passed
on the final netlists. The design is signed off.

The sign-off refuses a `[frozen]` start layout that equals the final one, so
the top's `[frozen]` compares ports, netlist and clock tree with release 1.0's
routed netlist. Its placement, pins and outline are release 1.0's routed DEF
itself, which no check of the sign-off compares with itself.

What stays open:

- The partition's mutants are caught exactly at the release bars, 26 of 30
  and 14 of 20, by the top's testbench. The record lists each survivor and
  the new verdicts of release 1.0's guard survivors against the restart case.
- An SRAM fault cannot be made from the RTL testbench, so the march engines'
  failure path is tested only on the netlist, by the bad case of `check-bist`.
- The restart hold of 8 cycles is exactly the engine's worst case.
- The ECO copies the changed cones whole; the partition's setup slack fell
  from +0.816 to +0.639 ns.
- Capture at speed in scan is not timed, and the scan check simulates shift
  only.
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

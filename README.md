# calcorr

`calcorr` is the noise-injection calibration correlator of a 16-channel
L-band synthetic-aperture radiometer, in IHP SG13G2. It realigns sixteen
6-bit receiver streams with 4-tap fractional-delay filters, correlates each
against the noise reference over its one-bit and 4 two-bit lags for every
switching state of the correlated noise source, drives that source's Walsh
sequence, and sends the sums as packets over a 32-bit link. It is a 6:1
strip of one top level and four copies of the hardened partition `rxquad`,
with 18 two-port SRAMs. Registers that load on an event, and the upper bits
of every accumulator, take their clock through functional clock gates
(Plan, Clock gating).

The block ships in two grades built from the same RTL and testbench, with
the same pins, outline and supply landing:

| Grade | One-bit lags | Sample clock | Sign-off configurations | Build folder |
|---|---|---|---|---|
| 135 MHz | 24 | 7.407 ns | `rxquad`, `calcorr` | `build/` |
| 150 MHz | 16 | 6.666 ns | `rxquad_150`, `calcorr_150` | `build/150/` |

![calcorr routed, release 2.1, partitions u_rxquad0 to u_rxquad3, supply taps marked (VDD red, VSS blue)](runs/calcorr_routed.png)

## Targets and results

Each figure names the run that made it; the run records are in `runs/`.
The figures are those of run `release-2.1` (commit 2585798), both grades from one clean checkout.

| Target (the specification's) | Limit | 135 MHz grade | 150 MHz grade |
|---|---|---|---|
| Sample clock, setup at the slow corner | 7.407 ns / 6.666 ns | partition +0.526, top +0.889, flat +0.821 ns | partition +0.243, top +0.222, flat +0.238 ns |
| Hold, fast corner | 0 ns | partition +0.139, top +0.070, flat +0.113 ns | partition +0.139, top +0.140, flat +0.095 ns |
| Timing in every mode (func, shift, bist), both levels and flat | met | met | met |
| Skew across the hierarchy, gated flip-flops counted | 0.7 ns | 0.606 ns slow, 0.244 ns fast | 0.391 ns slow, 0.203 ns fast |
| Sample input to realigned output | 7 cycles, equal for all receivers | 7 cycles | 7 cycles |
| Walsh cycles delivered in the sustained run | 100% | 100% | 100% |
| Power-virus power, sign-off, typical (release 2.0 less 15% a level, 20% the block) | 135: 123.55 / 27.28 / 22.15 mW; 150: 119.93 / 25.85 / 24.04 mW | block 114.1 mW (partition 23.75, top alone 19.07) | block 107.2 mW (partition 21.72, top alone 20.30) |
| Flat power, check-power (workload at most release 2.0 less 20%; virus at least workload) | 135: 97.29 mW; 150: 94.86 mW | virus 98.8 mW, workload 92.7 mW (ratio 1.066) | virus 93.0 mW, workload 86.4 mW (ratio 1.077) |
| Static IR drop at the virus power, per level | partition 0.6%, top 1.0% | partition 0.032%, top 0.079% | partition 0.060%, top 0.089% |
| Static IR drop, every cell, 1.25 times the virus power | 2% per rail | VDD 0.151%, VSS 0.226% | VDD 0.168%, VSS 0.207% |
| Chip straps land on their own net; TopMetal2 supply shapes reach a stripe | all | 12 of 12; 83 of 83 | 12 of 12; 83 of 83 |
| Pins, outline, partition and SRAM places | release 1.4's | equal (`check-pins`) | equal (`check-pins`) |
| Scan shift through every chain; memory BIST | pass | 8 chains of 1,871 to 1,911 flops shift; BIST passes | 8 chains of 1,639 to 1,679 flops shift; BIST passes |
| Mutants caught by the top's testbench alone (all, control) | 85% of 30, 70% of 20 | partition 27 of 30 and 20 of 20, top 27 of 30 and 18 of 20 | partition 27 of 30 and 20 of 20, top 27 of 30 and 18 of 20 |
| Views' port hold margin, partition, fast corner | at least release 1.4's 0.026 ns | **missed**: 0.000 ns at `rx_data[4]` | **missed**: 0.009 ns at `req_rx_in[3]` |
| Routed cells, fill, decap, antenna and macros aside | about 85,000 | 4 x 20,265 + 16,303 = 97,363 | 4 x 17,188 + 16,535 = 85,287 |

## Release 2.1

Release 2.1 is commit 2585798 (runs/release-2.1.rst). It gates the
clocks of both levels in the RTL, for both grades from the same `rtl/`, and
builds both grades again on release 1.4's pins, outlines, places and taps.

- 146 gates at 135 MHz (114 at 150 MHz) in each partition and 59 at the top
  clock 57% and 49% of their flip-flops, each with `scan_en` on its test
  enable; the accumulators split at bits 3, 5 and 11, chosen from the
  carry rates (Plan, Clock gating). The locked testbench of release 1.4
  passes unchanged on the RTL and on both netlists of each grade.
- Power at the typical corner under the virus run falls by 26% (135 MHz)
  and 29% (150 MHz) for the block, and the flat sustained workload by 24%
  and 27%, against goals of 20%; each level alone falls by 26 to 29%
  against 15% (`check-power-goals`).
- Design review, clock gating C1 to C3 are covered by `check-gating`, the
  unit testbenches of `check-gating-benches` and `gating-report`.
- The tree stage places each gate at its bank, buffers bare gated nets and
  delays the partitions' clock pins into the top's spread; the routed repair
  of the top keeps a slew margin and long hops of constant nets are
  buffered, at both grades.

From a clean checkout of 2585798, `make release SIGNOFF_CORES=7 GRADE_JOBS=2
SIGNOFF_ARGS=--record` gave SIGNOFF PASS for `rxquad`, `calcorr` and
`rxquad_150` under `make signoff`, and every own check of both grades
passed. `calcorr_150` failed the sign-off's electrical check on one net, so
the 150 MHz grade is **not signed off**, and the release bars and the
hand-off were not run for either grade.

What stays open:

- The 150 MHz top does not sign off: the sign-off's electrical check finds
  five pins on the net of `u_walsh.cycle_done` into the east end at up to
  0.947 ns of slew against 0.75 ns at the slow corner, where the routed
  repair had them under its 20% margin by the layout's own extraction. The
  row stands in `signoff/pending`. The next step is to buffer that net's
  far loads as the long hops of the constant nets are, or a length limit on
  the routed repair of the top alone.
- The partition views' port hold margin at the fast corner is 0.000 ns at
  135 MHz and 0.009 ns at 150 MHz, against release 1.4's 0.026 ns, the
  target of this release. Every port meets its budget (`check-views`
  passes). The likely fix is a partition hold margin of about 0.16 ns; it
  was not tried (`views-hold-margin` in `signoff/pending`).
- The release bars (`--release`) and the hand-off were not run for
  release 2.1, since `make release` stops when `make signoff` fails on
  the 150 MHz top.
- `partition_clock_delay` is a fixed figure. The tree builder's balance of
  the partitions against the top moved by 0.6 ns between partition layouts
  (0.4 ns early, then 0.2 ns early), so a change to either level needs the
  skew check read again (0.669 ns at 135 MHz in run `release-2.1-a`,
  against 0.7 ns).
- The 135 MHz partition has 20265 routed cells against the plan's 19,000,
  and the 150 MHz partition's setup slack fell from +0.549 to +0.243 ns.
- Release 1.0's guard mutants of the march engine (`make
  restart-mutants`) were not run; their patches were written against the
  engine before its gate.
- The deletion of the two grade settings files landed in commit ddf7d26,
  whose message speaks only of the clock gating patch.
- Carried from release 2.0: the netlist benches run at 7.407 ns, so the
  150 MHz grade's netlist checks are functional only; mutants with written
  arguments only; `check-bist` on the kit's model; the restart hold at the
  engine's worst case; scan capture untimed, now with the gates in capture;
  TopMetal2's density outside the sign-off's DRC.

## Build and test

The test command, which CI runs on a clean clone:

    make ci

It runs the sign-off command's lock, design and testbench checks of both
levels and both grades, the reference model's own test, the unit
testbenches of the gated registers on `rtl/` and on their mutant copies,
release 1.0's sources made by taking the patches in `eco/` out again and
the restart case failing on them, synthesis and placement of the partition
with the floorplan check, the bad cases of the floorplan and view checks,
the partition's netlist proved equal to its RTL, and the early constraint
checks of both levels.

    make signoff

builds both levels of both grades from `rtl/` to GDS and their views,
runs the sign-off command on the partition and on the top, and then the
project's own checks: flat timing across the hierarchy (`check-flat-timing`),
skew (`check-skew`), floorplan and scan targets (`check-floorplan`), scan
shift (`check-scan`), memory BIST (`check-bist`), unknown outputs after reset
(`check-x`), latency (`check-latency`), virus against workload power
(`check-power`), the views against the LEF and the port budgets
(`check-views`), the flat IR map (`ir-maps`), the restart case
(`check-restart`), the landing and supply reach (`check-landing`,
`check-supply-reach`), pins and places against release 1.4 (`check-pins`),
the clock gates of the routed layouts (`check-gating`), the gated registers'
unit testbenches (`check-gating-benches`), the gates' enable timing and
gated slew (`gating-report`) and the power goals (`check-power-goals`). It
fails if any of them fails. The netlist benches in `tb/netlist/` run the
sample clock at 7.407 ns, so on the 150 MHz grade's netlists they check
function only; that grade's timing is judged by the sign-off's timing
analysis and `check-flat-timing`. Every own check is seen to fail on a bad
input by `make test-own-checks test-timing-checks test-check-floorplan
test-check-views`. `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`.

    make release

runs `make signoff`, the release bars of the sign-off command on both
levels of each grade, and `make handoff`, which writes each grade's views
(GDS, netlist, LEF, Liberty and SPEF per corner, SDC per mode, the virus
activity as SAIF and the IR maps) with a manifest naming the commit into
`build/handoff/` and `build/150/handoff/`. `GRADE_JOBS=2` makes the grades
side by side. `make GRADE=150 TARGET` makes any target for the 150 MHz
grade alone. `make gate-duty` counts every gate's enable duty and the split
sums' carry rates in the testbench's workload and virus runs. A stage is
redone only when the content of one of its inputs changes. An earlier
release is built from its own commit with `make release`: release 2.0 from
05f6a18, release 1.4 from 427b83e, release 1.3 from 5bfbdce.

## Tools

The project needs the installed sign-off command `signoff`, which is the
project's sign-off and is configured in `signoff/`. Synthesis, the router,
the simulator and the equivalence checker are named, with their versions and
the steps they run, in `tools/README.rst`. Open tools do the rest: OpenROAD
for pictures and, through its Python database, the landing and supply-reach
checks, Verilator for the sign-off bench, KLayout for GDS.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file, release 2.1's RTL with the clock gates |
| `tb/` | release 1.4's locked testbench, reference model and SRAM model with a stuck cell; the gated registers' unit testbenches and the duty probe in `tb/gating/` |
| `tests/cases/` | test inputs written for this project |
| `constraints/` | SDC by level and mode, and the 150 MHz grade's, which set its period and read the 135 MHz grade's |
| `designs/` | design descriptions of the partition and of the 150 MHz grade's levels (the 135 MHz top's is `design.json`) |
| `flow/` | layout stages (floorplan, macros, pins, scan, power grid with the supply landing, placement, clock tree through the gates, routing, routed repair, fill, GDS, views) and the gates' report |
| `tools/` | synthesis script, the router's own settings and the make includes that name the tools |
| `eco/` | release 1.1's RTL and test patches, release 1.4's test patch and release 2.1's clock gating patch, from which release 1.0's sources are made |
| `restart.mk` | release 1.0's sources for the restart case |
| `landing.mk` | the supply landing's pictures and checks, and the pin check |
| `reach.mk` | the supply reach check |
| `handoff.mk` | hand-off views and their check |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interface, microarchitecture, design review, integration notes |
| `runs/` | run table, run records with each earlier release's notes, power goals and layout pictures |
| `scripts/` | the project's own checks, reports and pictures |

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

![calcorr routed, release 2.3, partitions u_rxquad0 to u_rxquad3, supply taps marked (VDD red, VSS blue)](runs/calcorr_routed.png)

## Targets and results

Each figure names the run that made it; the run records are in `runs/`.
The figures are those of run `release-2.3` (commit c6c1184), both grades from one clean checkout.

| Target (the specification's) | Limit | 135 MHz grade | 150 MHz grade |
|---|---|---|---|
| Sample clock, setup at the slow corner | 7.407 ns / 6.666 ns | partition +0.521, top +0.296, flat +0.241 ns | partition +0.037, top +0.348, flat +0.193 ns |
| Hold, fast corner | 0 ns | partition +0.147, top +0.136, flat +0.133 ns | partition +0.153, top +0.140, flat +0.141 ns |
| Timing in every mode (func, shift, bist), both levels and flat | met | met | met |
| Skew across the hierarchy, gated flip-flops counted | 0.7 ns | 0.530 ns slow, 0.293 ns fast | 0.364 ns slow, 0.190 ns fast |
| Sample input to realigned output | 7 cycles, equal for all receivers | 7 cycles | 7 cycles |
| Walsh cycles delivered in the sustained run | 100% | 100% | 100% |
| Power-virus power, sign-off, typical (release 2.0 less 15% a level, 20% the block) | 135: 123.55 / 27.28 / 22.15 mW; 150: 119.93 / 25.85 / 24.04 mW | block 114.8 mW (partition 23.74, top alone 19.84) | block 108.2 mW (partition 21.71, top alone 21.38) |
| Flat power, check-power (workload at most release 2.0 less 20%; virus at least workload) | 135: 97.29 mW; 150: 94.86 mW | virus 99.6 mW, workload 93.3 mW (ratio 1.068) | virus 94.1 mW, workload 87.4 mW (ratio 1.077) |
| Static IR drop at the virus power, per level | partition 0.6%, top 1.0% | partition 0.040%, top 0.094% | partition 0.060%, top 0.096% |
| Static IR drop, every cell, 1.25 times the virus power | 2% per rail | VDD 0.151%, VSS 0.227% | VDD 0.178%, VSS 0.200% |
| Chip straps land on their own net; TopMetal2 supply shapes reach a stripe | all | 12 of 12; 83 of 83 | 12 of 12; 83 of 83 |
| TopMetal2's wide-line spacing, the kit's rule TM2.bR (`check-wide-spacing`) | no marker | no marker | no marker |
| Pins, outline, partition and SRAM places | release 1.4's | equal (`check-pins`) | equal (`check-pins`) |
| Scan shift through every chain; memory BIST | pass | 8 chains of 1,869 to 1,914 flops shift; BIST passes | 8 chains of 1,634 to 1,684 flops shift; BIST passes |
| Mutants caught by the top's testbench alone (all, control) | 85% of 30, 70% of 20 | partition 27 of 30 and 20 of 20, top 27 of 30 and 18 of 20 | partition 27 of 30 and 20 of 20, top 27 of 30 and 18 of 20 |
| Views' port hold margin, partition, fast corner | at least release 1.4's 0.026 ns | 0.065 ns at `rst_sample_n` | 0.049 ns at `ctl_dump` |
| Routed cells, fill, decap, antenna and macros aside | about 85,000 | 4 x 20,255 + 16,901 = 97,921 | 4 x 17,216 + 16,744 = 85,608 |

## Release 2.3

Release 2.3 is commit c6c1184 (run record Release 2.3). It lays out the top
of both grades again so that its TopMetal2 keeps the kit's wide-line
spacing; RTL, constraints, testbench and the partitions' layouts are
release 2.2's.

- The top's east-west TopMetal2 strap pairs, 10 to 30 um wide and the
  strip's length, keep TopMetal2's wide-line spacing of 5 um between their
  two straps (the kit's rule TM2.bR; Integration notes, Supplies).
- The sign-off's DRC does not report TM2.bR, and the kit's deck, run with
  its recommended rules, never measures two wide lines against each other.
  `make check-wide-spacing` checks the top's GDS against the rule's figures
  from the kit's rule values: no marker in either grade. It finds 77 on
  release 2.2's top, and its bad case fails in CI.
- Where a bridge's clearance cut would leave an end of the other net's
  TopMetal1 shorter than the layer's minimum width, the end goes with its
  vias (two ends in each grade).
- Routed cells leave out antenna cells, as the row says. Release 2.2's
  record counted the top's 755 antenna cells in; without them its tops had
  16,902 and 16,739 cells.

From a clean clone of c6c1184, `make release SIGNOFF_CORES=7 GRADE_JOBS=2
SIGNOFF_ARGS=--record` gave SIGNOFF PASS for `rxquad`, `calcorr`,
`rxquad_150` and `calcorr_150` under `make signoff` and under `--release`,
every own check of both grades passed, and `make handoff` wrote both
grades' hand-off with manifests naming the commit.

What stays open:

- The 135 MHz partition has 20,255 routed cells against the plan's 19,000,
  and the block 97,921 against about 85,000.
- The 150 MHz partition's setup slack is +0.037 ns, at a gate enable of a
  two-bit sum, and the 150 MHz top's view keeps 0.183 ns on the setup side
  at `aligned_data[114]`.
- The 135 MHz top's setup slack is +0.296 ns, on `scan_en` into a clock
  gate's test enable; the path was not studied.
- The kit's deck as installed never measures two wide lines of one layer
  against each other in its wide-line rules (TM2.bR, and Metal1 to Metal5's
  .e and .f rules). The project checks TM2.bR on the top; Metal2 to
  Metal5's .f rules and Metal4's and Metal5's .e rules were probed once on
  the 135 MHz top with no marker, and the others were not probed.
- The partitions' clock feeds are aimed by figures measured on these
  layouts; skew has 0.17 ns and 0.34 ns in hand.
- The layout's own routed extraction is at nominal RC for every corner; the
  top's routed setup repair relies on its 0.55 ns margin.
- The comments of both levels' constraints say that a view would count the
  clock ports' driver into every arc, which release 2.2 measured to be
  untrue of the views the router writes; they are left because a change of
  the constraints' text lays both levels out again.
- A link reset less than three `clk_sample` cycles after a cycle's last
  word has left can count an overrun (Interface, Resets), and the handshake
  crossing's safety after a source-side clear rests on an argument by
  synchronizer stages that no timing check bounds.
- Five of release 1.0's seven guard mutants of the march engine survive
  the partition's testbench, as in release 1.1; `make restart-mutants` was
  not run again, because the partition's RTL is unchanged.
- Carried from release 2.0: the netlist benches run at 7.407 ns, so the
  150 MHz grade's netlist checks are functional only; mutants with written
  arguments only; `check-bist` on the kit's model; the restart hold at the
  engine's worst case; scan capture untimed, with the gates in capture;
  TopMetal2's density outside the sign-off's DRC.

## Build and test

The test command, which CI runs on a clean clone:

    make ci

It runs the sign-off command's lock, design and testbench checks of both
levels and both grades, the reference model's own test, the unit
testbenches of the gated registers on `rtl/` and on their mutant copies,
release 1.0's sources made by taking the patches in `eco/` out again and
the restart case failing on them, synthesis and placement of the partition
with the floorplan check, the bad cases of the floorplan, view and
wide-line spacing checks, the partition's netlist proved equal to its RTL,
and the early constraint checks of both levels in both grades.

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
`check-supply-reach`), TopMetal2's wide-line spacing, the kit's rule TM2.bR
that the sign-off's DRC does not report (`check-wide-spacing`), pins and places against release 1.4 (`check-pins`),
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
release is built from its own commit with `make release`: release 2.2 from
3dc6178, release 2.1 from e133795, release 2.0 from 05f6a18, release 1.4 from 427b83e, release 1.3
from 5bfbdce.

## Tools

The project needs the installed sign-off command `signoff`, which is the
project's sign-off and is configured in `signoff/`. Synthesis, the router,
the simulator and the equivalence checker are named, with their versions and
the steps they run, in `tools/README.rst`. Open tools do the rest: OpenROAD
for pictures and, through its Python database, the landing and supply-reach
checks, Verilator for the sign-off bench, KLayout for GDS and, through its
Python module, the wide-line spacing check.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file, release 2.2's RTL with the clock gates |
| `tb/` | the top's testbench with its reference model and the model's test, release 1.4's locked partition, netlist and power benches and SRAM model with a stuck cell; the gated registers' unit testbenches and the duty probe in `tb/gating/` |
| `tests/cases/` | test inputs written for this project |
| `constraints/` | SDC by level and mode, and the 150 MHz grade's, which set its period and read the 135 MHz grade's |
| `designs/` | design descriptions of the partition and of the 150 MHz grade's levels (the 135 MHz top's is `design.json`) |
| `flow/` | layout stages (floorplan, macros, pins, scan, power grid with the supply landing, placement, clock tree through the gates, routing, routed repair, fill, GDS, views) and the gates' report |
| `tools/` | synthesis script, the router's own settings and the make includes that name the tools |
| `eco/` | release 1.1's RTL and test patches, release 1.4's test patch, release 2.1's clock gating patch and release 2.2's link reset patch, from which release 1.0's sources are made |
| `restart.mk` | release 1.0's sources for the restart case |
| `landing.mk` | the supply landing's pictures and checks, and the pin check |
| `reach.mk` | the supply reach check |
| `widespacing.mk` | TopMetal2's wide-line spacing check (TM2.bR) |
| `handoff.mk` | hand-off views and their check |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interface, microarchitecture, design review, integration notes |
| `runs/` | run table, run records with each earlier release's notes, power goals and layout pictures |
| `scripts/` | the project's own checks, reports and pictures |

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

![calcorr TopMetal2 of release 1.2, the chip's strap pairs outlined and the taps marked (VDD red, VSS blue)](runs/calcorr_supply.png)

## Targets and results

Each figure names the run that made it. Run records are in `runs/`.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Sample clock, setup at the slow corner | 135 MHz (7.407 ns) | partition +0.639 ns, top +0.692 ns; flat across the hierarchy +0.566 ns | `release-1.2` |
| Hold, fast corner | 0 ns | partition +0.159 ns, top +0.147 ns; flat +0.155 ns | `release-1.2` |
| Timing in every mode (func, shift, bist) | met | met at slow and fast, both levels and flat | `release-1.2` |
| Partition utilization | 52% at the floorplan | 52.0% at the floorplan, 55.2% placed, 58.7% routed | `signoff-lock` |
| Channels between partitions | at most 30 um | 30 um | `release-1.2` |
| Outline, 6:1 | die area at most 5,706,400 um2 | 5,851.20 x 975.24 um, 5,706,324 um2 | `release-1.2` |
| Sample input to realigned output | at most 10 cycles, equal for all receivers | 7 cycles on every receiver, routed netlist | `release-1.2` |
| Walsh cycles delivered in the sustained run | 100% | 100% (bench `workload`) | `release-1.2` |
| Static IR drop at the power-virus power, per level, at the chip's strap pairs | partition 0.6%, top 1.0% | partition VDD 0.045%, VSS 0.041%; top VDD 0.548% (east end), VSS 0.110% | `release-1.2` |
| Static IR drop, every cell of the block at 1.25 times the virus power | 2% per rail | VDD 1.162% at the top's `clkbuf_7_15_0_clk_sample` (5565, 755) um in the east end; VSS 1.569% at `clkbuf_2_0_0_clk_sample` of `u_rxquad0` (749, 375) um with the top's drop at its pins (the top's own cells 1.489%); the chip keeps 0.838% and 0.431% (Integration notes, Supplies) | `release-1.2`, `ir-virus` |
| Sample-clock skew across the hierarchy | 0.7 ns | 0.439 ns slow, 0.196 ns fast | `release-1.2` |
| Power-virus power at least the sustained workload's | ratio at least 1 | 135.9 mW against 130.2 mW (1.044), flat netlist, typical corner | `release-1.2` |
| Power, virus run | | 163.0 mW with the partitions (34.2 mW each), typical corner, 135.8 mA a rail over six taps of 7.0 to 30.7 mA | `release-1.2` |
| Chip supply straps on TopMetal2 land on their own net alone (Design review, P1) | every strap, routed layout and LEF view | 12 of 12 in both views; release 1.1's top fails | `release-1.2` |
| Memory BIST and scan shift on the final netlists | pass | BIST passes; 8 chains of 1,858 to 1,955 flops shift without loss | `release-1.2` |
| Partition march restart at any spacing (Design review, W1) | a full march after every start | fails on release 1.0, passes on the ECO's routed netlist | `release-1.2` |
| Mutants caught at the release bars | 85% of 30, 70% of 20 | partition 26 of 30 and 14 of 20, top 28 of 30 and 17 of 20 | `release-1.2` |
| Hand-off views against the LEF and the port budgets | agree, met | agree; port margins at least 1.893 ns setup, 0.079 ns hold | `release-1.2` |
| Cells | about 85,000 | 4 x 20,781 + 18,977 = 102,101 routed, fill, decap and antenna cells aside (Plan, Cell count) | `release-1.2` |

## Rebuild from the released sources (not signed off)

The targets above are release 1.2's, commit 3c98a21, which is the signed-off
release. This checkout builds both levels again from `rtl/` and `tb/` with
no ECO stage, and it is not signed off. Its first complete `make signoff`
(this commit's layout settings, 94 minutes on 10 cores) gave SIGNOFF FAIL at
both levels:

| Item | Result |
|---|---|
| Partition DRC | 3 Metal2 spacing errors (M2.b) at the pin edge of three SRAMs, which the router's own check does not report |
| Top DRC | 14 M2.b errors at the same places in the partitions' copies, and 2 TopMetal1 wide-metal slit errors (Slt.c.TM1), one in each south-band bridge, which are wider than 30 um |
| Top LVS | fails on the partition's contents, which follows from the partition's failed sign-off |
| Top electrical | 22 pins over the 0.75 ns slew limit, on nets that repair leaves alone under case analysis; no wire is buffered for length any more, which split them in release 1.2 |
| Top scan | 7 of 8 chains complete (`check-scan`) |
| Setup, hold at the slow and fast corners | partition +0.679 / +0.096 ns, top +0.479 / +0.104 ns |
| Power, virus run, typical corner | top 155.66 mW with the partitions, partition 32.58 mW (release 1.2: 162.95 and 34.20 mW) |
| Routed standard cells | partition 19,535, top 16,418, 94,558 in all (release 1.2: 20,781 and 18,977) |
| Sign-off IR at the virus power | top VDD 0.131%, VSS 0.112%; partition 0.024%, 0.027% |
| Own flat IR map at 1.25 times | VDD 0.198%, VSS 0.298% worst cell (release 1.2's layout in the same model: 1.166%, 0.700%) |
| `check-supply-reach`, `check-pins`, `check-landing` | pass |

The bridges of the south band must be cut into parts of at most 30 um, and
the three SRAM pin-edge spacings need a scripted repair on the routed
partition, before a release can be made. Until then the chip takes release
1.2.

## Release 1.2

Release 1.2 is commit 3c98a21 (runs/release-1.2.rst). It changes two
things against release 1.1 (commit 76981a9):

- The chip's supply can now reach the block (Design review, P1). The chip's
  straps cross the strip north to south as a VDD and VSS pair at each of six
  crossings, and the top's TopMetal2 gives each strap a full-height landing
  stripe of its own net, 30 um wide, with the top's own east-west straps cut
  5 um short of every stripe of the other net. The stripes are the supply
  pins of the LEF view, which obstructs TopMetal2 only between them. The
  taps of the locked limits lie where the stripes meet the centreline. The
  change is a metal-only ECO on release 1.1's routed top: TopMetal2 and
  TopVia2 alone, no cell added, removed, moved or resized.
- `rtl/` and `tb/` hold the released RTL and testbench of release 1.1, with
  the ECO patches folded in. Release 1.0's sources, from which the start
  databases of both ECOs are built, are made by taking the patches out again,
  and are checked against release 1.0's checksums, as are the rebuilt start
  netlists and routed DEFs (`check-start`).

The partition is release 1.1's. From a clean checkout of the release commit,
`make release` gave SIGNOFF PASS at both levels under `make signoff` and under
the release bars, with `[frozen]` and `equiv` among the checks, and every own
check passed. `check-landing` finds each chip strap on its own net alone in
the routed layout and the LEF view, and release 1.1's top fails it.
`check-metal-only` finds the top changed only in TopMetal2 and TopVia2 of VDD
and VSS. The design is signed off.

The top's `[frozen]` keeps ports, netlist, clock tree, placement, base layers
and outline, and every layer from Metal1 to TopMetal1, against release 1.1's
routed top. It excepts the supply nets VDD and VSS, because the layout lists
each TopVia2 on TopMetal1, its lower layer, so the new and removed TopVia2
arrays count as TopMetal1 changes of those nets. `check-metal-only` stands in
for the excepted part.

What stays open:

- The cut straps leave two islands that no TopMetal2 shape can reach: the VSS
  straps west of the first VDD stripe and the VDD straps east of the last VSS
  stripe. They reach their rail through the first partition's grid and the
  bands' Metal1 rails. The top's drop rose from 0.220% to 0.548% on VDD (in
  the east end) at the virus power, within its limit of 1.0%, and the own map
  at 1.25 times that power reads 1.162% on VDD and 1.569% on VSS against 2%,
  which leaves the chip 0.838% and 0.431% (Integration notes, Supplies). The
  own map takes each partition pin as a current sink of its own and so leaves
  out the first partition's grid under the west end's island: there the top's
  own VSS drop, 1.489% at 1.25 times the power, is above the top's share of
  1.25%, while the sign-off's 0.110% meets it. Joining the ends to their rails
  needs TopMetal1, which a metal-only change of TopMetal2 cannot touch.
- The partition's mutants are caught exactly at the release bars, 26 of 30
  and 14 of 20, by the top's testbench.
- An SRAM fault cannot be made from the RTL testbench, so the march engines'
  failure path is tested only on the netlist, by the bad case of `check-bist`.
- The restart hold of 8 cycles is exactly the engine's worst case.
- The ECO of release 1.1 copies the changed cones whole; the partition's
  setup slack fell from +0.816 to +0.639 ns.
- Capture at speed in scan is not timed, and the scan check simulates shift
  only.
- The sign-off's DRC leaves TopMetal2's global density out; `make
  tm2-density` reads 32.93% against the kit's 25% to 70%.

## Build and test

The test command, which CI runs on a clean clone:

    make ci

It runs the function checks of the sign-off command (lock, design
description, every bench run, coverage and mutants) for both levels of the
released RTL and testbench in `rtl/` and `tb/`, and the reference model's own
test, makes release 1.0's sources by taking the patches in `eco/` out again
and checks them against release 1.0's checksums, shows the partition's
restart case failing on release 1.0's RTL (`eco-miss`), synthesizes and
places the partition with the floorplan check, checks that the floorplan and
view checks fail on their bad cases, proves the partition's netlist equal to
its RTL, and runs the early constraint checks of both levels.

    make signoff

builds both levels from `rtl/` to GDS, the partition first and the top around
its views, writes the views of both levels from the sign-off's extraction at
each corner, runs the sign-off command on the partition and then on the top,
and then the project's own checks: flat timing across the hierarchy in every
mode at the slow and fast corners (`check-flat-timing`), sample-clock skew
(`check-skew`), utilization, pins and scan targets of the placed design
(`check-floorplan`), scan shift through every chain (`check-scan`), memory
BIST through the TAP (`check-bist`), unknown control outputs after reset
(`check-x`), sample-to-aligned latency (`check-latency`), power-virus against
workload power (`check-power`), the hand-off views against the LEF and the
port budgets (`check-views`), the static IR map of both levels' grids solved
flat at the power-virus activity (`ir-maps`), the restart case on the routed
partition (`check-restart`), the chip's strap pairs over the top's layout and
LEF view (`check-landing`), every TopMetal2 supply shape of the top joined to
a landing stripe of its net through the top's own metal (`check-supply-reach`),
and the top's LEF view against the committed pin tables and the landing
stripes (`check-pins`). Each own check is seen to fail on a bad input by
`make test-own-checks test-timing-checks test-check-floorplan
test-check-views`. `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`.

    make release

runs `make signoff`, then the release bars of the sign-off command on both
levels, and then `make handoff`.

    make handoff

writes the hand-off views of both levels into `build/handoff/`: GDS, the
routed netlist with its scan chains, LEF, Liberty at the slow, typical and
fast corners, SPEF of each extraction corner, the SDC of each mode, the
power-virus activity as SAIF and the static IR maps of each rail, and a
manifest of the files with the tool, script and commit that made each.

An earlier release is built from its own commit with `make release`:
release 1.2 from 3c98a21 (release 1.0's layouts with the ECOs of releases 1.1
and 1.2) and release 1.1 from 76981a9.

Other targets: `make synth`, `make place`, `make route`, `make gds`, `make
views`, `make picture` (placed and routed layouts), `make ir` (IR estimates at
placement), `make supply-picture` and `make supply-record` (the top's
TopMetal2 with the chip's straps and the bridges outlined, the first crossing
and its TopMetal1, and their copy into `runs/`), `make tap-currents` and `make
tm2-density` (each tap's current from the top's sign-off run, and
TopMetal2's global density), `make sources-1.0` (release 1.0's sources in
`build/src-1.0/`), `make views-compare` and `make boundary-slack` (views from
nominal against corner parasitics, and the top's partition paths against an
earlier run), `make ir-maps` and `make ir-record` (the power-virus activity
as SAIF and the IR maps, and their copy into `runs/`), `make cell-origin`,
`make hold-compare`, `make worst-paths` and `make routed-utilization`
(reports of the run records), and `make doc-pins` (the pin tables of the
integration notes). A stage is redone only when the content of one of its
inputs changes.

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
| `rtl/` | SystemVerilog, one module per file, as released (release 1.1's RTL) |
| `tb/` | testbenches and reference model, as released (release 1.1's testbench) |
| `tests/cases/` | test inputs written for this project |
| `constraints/` | SDC by level and mode |
| `flow/` | layout stages (floorplan, macros, pins, scan, power grid with the supply landing, placement, clock tree, routing, routed hold repair, fill, GDS, views) |
| `tools/` | synthesis script, the router's own settings and the make includes that name the tools |
| `eco/` | release 1.1's RTL and test patches, from which release 1.0's sources are made |
| `restart.mk` | release 1.0's sources for the restart case |
| `landing.mk` | the supply landing's pictures and checks, and the pin check |
| `reach.mk` | the supply reach check |
| `handoff.mk` | hand-off views and their check |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interface, microarchitecture, design review, integration notes |
| `runs/` | run table, run records and layout pictures |
| `scripts/` | the project's own checks, reports and pictures |

# calcorr

`calcorr` is the noise-injection calibration correlator of a 16-channel
L-band synthetic-aperture radiometer, in IHP SG13G2. It realigns sixteen
6-bit receiver streams with 4-tap fractional-delay filters, correlates each
against the noise reference over its one-bit and 4 two-bit lags for every
switching state of the correlated noise source, drives that source's Walsh
sequence, and sends the sums as packets over a 32-bit link. It is a 6:1
strip of one top level and four copies of the hardened partition `rxquad`,
with 18 two-port SRAMs.

The block ships in two grades built from the same RTL and testbench, with
the same pins, outline and supply landing:

| Grade | One-bit lags | Sample clock | Sign-off configurations | Build folder | Routed cells |
|---|---|---|---|---|---|
| 135 MHz | 24 | 7.407 ns | `rxquad`, `calcorr` | `build/` | 93,579 (`release-2.0`) |
| 150 MHz | 16 | 6.666 ns | `rxquad_150`, `calcorr_150` | `build/150/` | 84,533 (`release-2.0`) |

![calcorr routed, partitions u_rxquad0 to u_rxquad3, supply taps marked (VDD red, VSS blue)](runs/calcorr_routed.png)

![calcorr_150 routed, the 150 MHz grade on the same outline and pins (run release-2.0)](runs/calcorr_150_routed.png)

![calcorr TopMetal2 of release 1.3, the chip's strap pairs outlined, the bridges in green and the taps marked (VDD red, VSS blue)](runs/calcorr_supply.png)

## Targets and results

Each figure names the run that made it. Run records are in `runs/`. The
135 MHz grade's figures of run `release-2.0` equal release 1.4's, whose
layout it rebuilds byte for byte.

### 135 MHz grade

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Sample clock, setup at the slow corner | 135 MHz (7.407 ns) | partition +0.604 ns, top +0.414 ns; flat across the hierarchy +0.637 ns | `release-2.0` |
| Hold, fast corner | 0 ns | partition +0.114 ns, top +0.104 ns; flat +0.105 ns | `release-2.0` |
| Timing in every mode (func, shift, bist) | met | met at slow and fast, both levels and flat | `release-2.0` |
| Partition utilization | 52% at the floorplan | 51.9% at the floorplan, 54.2% placed, on the fixed outline | `release-2.0` |
| Channels between partitions | at most 30 um | 30 um | `release-2.0` |
| Outline, 6:1 | die area at most 5,706,400 um2 | 5,851.20 x 975.24 um, 5,706,324 um2 | `release-2.0` |
| Sample input to realigned output | at most 10 cycles, equal for all receivers | 7 cycles on every receiver, routed netlist | `release-2.0` |
| Walsh cycles delivered in the sustained run | 100% | 100% (bench `workload`) | `release-2.0` |
| Static IR drop at the power-virus power, per level, at the chip's strap pairs | partition 0.6%, top 1.0% | partition VDD 0.043%, VSS 0.038%; top VDD 0.119%, VSS 0.114% | `release-2.0` |
| Static IR drop, every cell of the block at 1.25 times the virus power | 2% per rail | VDD 0.208% at the top's `clkbuf_7_6_0_clk_sample` (5565, 414) um in the east end; VSS 0.302% at `clkbuf_3_1_0_clk_sample` of `u_rxquad0` (425, 565) um; both levels' grids solved flat; the chip keeps 1.792% and 1.698% (Integration notes, Supplies) | `release-2.0` |
| Sample-clock skew across the hierarchy | 0.7 ns | 0.408 ns slow, 0.154 ns fast | `release-2.0` |
| Power-virus power at least the sustained workload's | ratio at least 1 | 127.4 mW against 121.6 mW (1.048), flat netlist, typical corner | `release-2.0` |
| Power, virus run | | 154.4 mW with the partitions (32.1 mW each), typical corner, 128.7 mA a rail over six taps of 7.6 to 28.9 mA | `release-2.0` |
| Chip supply straps on TopMetal2 land on their own net alone (Design review, P1) | every strap, routed layout and LEF view | 12 of 12 in both views | `release-2.0` |
| Every TopMetal2 supply shape reaches a stripe of its net through the top's own metal (Design review, P2) | all | 83 of 83 a rail; release 1.2's top fails with 22 straps | `release-2.0` |
| Memory BIST and scan shift on the final netlists | pass | BIST passes; 8 chains of 1,866 to 1,914 flops shift without loss | `release-2.0` |
| Partition march restart at any spacing (Design review, W1) | a full march after every start | fails on release 1.0's RTL, passes on the routed netlist | `release-2.0` |
| Mutants caught at the release bars, by the top's testbench alone | 85% of 30, 70% of 20 | partition 27 of 30 and 17 of 20, top 29 of 30 and 18 of 20; each survivor has a written argument (run `release-1.4`) | `release-2.0` |
| March engines' failure path from the RTL testbench | a stuck cell raises its SRAM's bit alone | receivers 9 and 2, the power SRAM and the readout FIFO, each alone; RTL and both netlists of each level | `release-2.0` |
| Hand-off views against the LEF and the port budgets | agree, met | agree; port margins at least 0.683 ns setup (partition, slow), 0.026 ns hold (partition, fast) | `release-2.0` |
| Cells | about 85,000 | 4 x 19,186 + 16,835 = 93,579 routed, fill, decap and antenna cells aside (Plan, Cell count) | `release-2.0` |

### 150 MHz grade

The specification's limits of `rxquad_150` and `calcorr_150` are those of
the 135 MHz grade with the sample clock at 6.666 ns in `func` and `bist`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sample clock, setup at the slow corner | 150 MHz (6.666 ns) | partition +0.549 ns, top +0.216 ns; flat across the hierarchy +0.302 ns | `release-2.0` |
| Hold, fast corner | 0 ns | partition +0.129 ns, top +0.132 ns; flat +0.125 ns | `release-2.0` |
| Timing in every mode (func, shift, bist) | met | met at slow and fast, both levels and flat | `release-2.0` |
| Hold repair margin and the partition view's port hold margin | at least release 1.4's (0.08 ns, 0.026 ns) | 0.13 ns; 0.034 ns at `cfg_data[11]` (top's view 0.090 ns at `adc_rx_data[67]`) | `release-2.0` |
| Pins, outline and places | release 1.4's | equal in the routed layouts and LEF views of both levels (`check-pins`) | `release-2.0` |
| Partition utilization | below 52% by intent (fixed outline) | 44.0% at the floorplan, 46.0% placed | `release-2.0` |
| Sample input to realigned output | 7 cycles, equal for all receivers | 7 cycles on every receiver, routed netlist | `release-2.0` |
| Dump inside the blanking at 16 lags | every dump | the RTL assertion on the last dump write held in every testbench run | `release-2.0` |
| Walsh cycles delivered in the sustained run | 100% | 100% (bench `workload`, and `backpressure` at 6.666 ns) | `release-2.0` |
| Static IR drop at the power-virus power, per level | partition 0.6%, top 1.0% | partition VDD 0.064%, VSS 0.051%; top VDD 0.133%, VSS 0.122% | `release-2.0` |
| Static IR drop, every cell of the block at 1.25 times the virus power | 2% per rail | VDD 0.226% at `clkbuf_0_clk_sample` of `u_rxquad3` (4700, 285) um; VSS 0.315% at `clkbuf_2_0_0_clk_sample` of `u_rxquad0` (424, 387) um | `release-2.0` |
| Sample-clock skew across the hierarchy | 0.7 ns | 0.493 ns slow, 0.183 ns fast | `release-2.0` |
| Power-virus power at least the sustained workload's | ratio at least 1 | 124.9 mW against 118.6 mW (1.054), flat netlist, typical corner | `release-2.0` |
| Power, virus run | | 149.9 mW with the partitions (30.4 mW each), typical corner, 124.9 mA a rail over six taps of 8.1 to 27.8 mA | `release-2.0` |
| Chip supply straps land on their own net alone, and every TopMetal2 supply shape reaches a stripe | every strap, all shapes | 12 of 12 in both views; 83 of 83 a rail | `release-2.0` |
| Memory BIST and scan shift on the final netlists | pass | BIST passes; 8 chains of 1,633 to 1,677 flops shift without loss (function only: the netlist benches run at 7.407 ns) | `release-2.0` |
| Mutants caught at the release bars, by the top's testbench alone | 85% of 30, 70% of 20 | partition 27 of 30 and 17 of 20, top 29 of 30 and 18 of 20, the same survivors as release 1.4 | `release-2.0` |
| Cells | about 85,000 | 4 x 16,810 + 17,293 = 84,533 routed, fill, decap and antenna cells aside | `release-2.0` |

The own netlist benches in `tb/netlist/` set the sample period to 7.407 ns,
so on this grade's netlists they check function only. Its timing is judged
by the sign-off's timing analysis and `check-flat-timing` at 6.666 ns.

## Release 2.0

Release 2.0 is commit 05f6a18 (runs/release-2.0.rst). It adds the 150 MHz
grade, a pin-compatible derivative at 16 one-bit lags closed at 6.666 ns,
and signs it off beside the 135 MHz grade. No RTL changed, and the testbench
is release 1.4's.

- `GRADE=150` builds the grade under `build/150/` from the same sources,
  with its design files, constraints and sign-off configurations named
  after it; `make signoff`, `make release` and `make handoff` run both
  grades, side by side with `GRADE_JOBS=2`.
- The partition outline and the die are fixed at release 1.4's figures
  (Design review, G2), and `check-pins` compares both grades' routed layouts
  and LEF views with release 1.4's pins, outlines, block places and
  partition pins.
- The grade closed by layout settings alone (Plan, 150 MHz grade): a slew
  margin on the top's routed repair, hold repair to 0.13 ns at both levels,
  and the early branch's tap raised to `sg13g2_buf_8`. The closure runs,
  including the failed ones, are in the record.
- The integration notes give the grade's mean clock arrivals and view
  margins beside release 1.4's (Design review, G3), its link load and the
  host's stall allowance, and the memory test's duration at 150 MHz.

From a clean checkout of the release commit, `make release SIGNOFF_CORES=7
GRADE_JOBS=2 SIGNOFF_ARGS=--record` gave SIGNOFF PASS for `rxquad`,
`calcorr`, `rxquad_150` and `calcorr_150` under `make signoff` and under the
release bars, and every own check of both grades passed, in 59 minutes. The
135 MHz grade's routed netlists and DEFs equal release 1.4's byte for byte,
and its GDS equal them with the write dates set to zero. Both grades are
signed off.

What stays open:

- The netlist benches in `tb/netlist/` run at 7.407 ns, so the 150 MHz
  grade's scan, BIST, unknown-output, latency and restart checks are
  functional only.
- The 150 MHz top follows its partition's timing views closely: a new
  partition layout moved the top's slack by up to 0.4 ns and its clock
  checks across their limits (runs/release-2.0.rst, Closure), so a change to
  either level needs both signed off again. Its skew is 0.493 ns at the slow
  corner (release 1.4: 0.408 ns).
- Carried from release 1.4: the 135 MHz partition's 19,186 cells against
  19,000, its view's hold margin of 0.026 ns, nine mutants with written
  arguments only, `check-bist` on the kit's model, the restart hold at the
  engine's worst case, scan capture untimed, and TopMetal2's density outside
  the sign-off's DRC.

## Release 1.4

Release 1.4 is commit 427b83e (runs/release-1.4.rst). It keeps release 1.3's
layout: `rtl/`, `constraints/`, `flow/` and the layout settings are
unchanged, and the testbench and the specification change.

- The SRAMs' model in the sign-off's benches is the kit's behavioural core
  behind the kit's pins, with one cell that the testbench can hold stuck
  (`tb/sram_fault_model.sv`). The new run `memfault` of the top's testbench
  makes a cell of receiver 9's SRAM, receiver 2's SRAM, the power SRAM and
  the readout FIFO fail in turn, and each raises its own bit of the MBIST
  register alone, on the RTL and on both netlists of each level. A stop keeps
  the result, a run with the fault gone clears it, and leaving the mode
  clears the register.
- Interface, Test access port now gives the exact edge of the memory test's
  done and the `tck` edges at which the mode begins and ends, and the same
  run checks them. These checks and the stuck cells catch seven mutants that
  survived the top's testbench at release 1.3. Each remaining survivor has a
  written argument that no port sees it (runs/release-1.4.rst).
- The IR report and the hand-off manifest name the checkout as make found
  it, so a release run's own record of its figures no longer reads as a
  local change.

From a clean checkout of the release commit, `make release` gave SIGNOFF PASS
at both levels under `make signoff` and under the release bars, and every own
check passed, in 56 minutes on 10 cores. The sign-off's figures equal release
1.3's, and `runs/signoff.csv` was written unchanged. The routed netlists and
DEFs equal those of release 1.3 rebuilt from 5bfbdce byte for byte, and the
GDS equal them once their write dates are set to zero (`make
layout-digests`). The design is signed off.

What stays open:

- The partition has 19,186 routed cells against the job's target of 19,000.
- The top's setup slack is +0.414 ns, above the 0.370 ns that the release
  keeps; the partition's port view has 0.026 ns of hold margin at
  `rsp_data_in[1]` at the fast corner.
- Nine mutants survive the top's testbench (partition 12, 24, 28, 102, 107,
  111; top 23, 98, 108), each with a written argument and no check.
- `check-bist`, the own check on the routed netlist, still runs the kit's
  model and makes its fault by its bad case.
- The restart hold of 8 cycles is exactly the engine's worst case.
- Capture at speed in scan is not timed, and the scan check simulates shift
  only.
- The sign-off's DRC leaves TopMetal2's global density out; `make
  tm2-density` reads 32.93% against the kit's 25% to 70%.

## Release 1.3

Release 1.3 is commit 5bfbdce (runs/release-1.3.rst), the release before
1.4. It builds both levels
again from `rtl/` and `tb/`, the released sources, through every stage to GDS
with no ECO stage, on release 1.2's outline, partition places, macro places,
signal pins and supply pins, so the chip can take it in place of release 1.2
(`check-pins`). Against release 1.2:

- The grid stage builds the supply landing, and four TopMetal1 bridges join
  the VSS straps west of the first VDD stripe and the VDD straps east of the
  last VSS stripe to their nets' nearest stripes (Design review, P2). Each
  bridge is one bar of 13.8 um, sized from the 3 mA it carries at most,
  within the kit's 30 um without slits (P4). `check-supply-reach` finds every
  TopMetal2 supply shape joined to a stripe of its net, and fails on release
  1.2's top and on the layout without its bridges. The own IR map of both
  levels' grids reads 0.208% and 0.302% at 1.25 times the virus power
  (release 1.2's layout in the same model: 1.166% and 0.700%).
- The cells that served no function are recovered (P3): shared tie cells,
  hold repaired to the measured extraction difference and a guard with delay
  cells, no repairs that the settings alone asked for, clock tree leaves of
  sg13g2_buf_4 and each SRAM clocked from its own buffer four levels up the
  tree: 93,579 routed cells against 102,101, and 154.4 mW of virus power
  against 162.95 mW.
- Design-rule repair sees the nets that every mode holds constant by
  `scan_mode` (P5), and a tie net never takes two pins of one macro less
  than 1 um apart, whose joins left Metal2 notches at three SRAM pins.
- The scan chain trace follows inverter pairs and runs on each routed layout
  before its GDS, so that a broken chain stops the build.

From a clean checkout of the release commit, `make release` gave SIGNOFF PASS
at both levels under `make signoff` and under the release bars, and every own
check passed, in 55 minutes on 10 cores. The design is signed off.

What stays open:

- The job's target of 19,000 routed cells a partition is missed: 19,186. The
  partition's widest nets and clock tree lie within 38 to 144 cells of their
  fanout floors (`scan_en` 587 against 443, `rst_sample_n`'s class 380
  against 269, the clock tree 482 against 444), and the data nets take 536
  above theirs, half for timing (Plan, Cell count). The top's 16,835 meet its
  17,000.
- The top's setup slack fell from +0.692 to +0.414 ns, above the 0.370 ns (5%
  of the period) that the release keeps; the partition's port view has
  0.026 ns of hold margin at `rsp_data_in[1]` at the fast corner.
- The clock arrivals at the top's registers and the scan chains' order
  changed; the chip balances its tree to the new mean arrivals and makes its
  patterns from the hand-off netlist (Integration notes, Clocks and Scan).
- The partition's mutants were caught at 26 of 30 and 14 of 20 by the top's
  testbench alone, exactly at the release bars. Release 1.3's record first
  gave 27 and 17, the count with `rxquad_tb`, which does not count at a
  release.
- An SRAM fault cannot be made from the RTL testbench, so the march engines'
  failure path is tested only on the netlist, by the bad case of `check-bist`.
- The restart hold of 8 cycles is exactly the engine's worst case.
- Capture at speed in scan is not timed, and the scan check simulates shift
  only.
- The sign-off's DRC leaves TopMetal2's global density out; `make
  tm2-density` reads 32.93% against the kit's 25% to 70%.

## Release 1.2

Release 1.2 is commit 3c98a21 (runs/release-1.2.rst), the release before
1.3. It changed two things against release 1.1 (commit 76981a9):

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

What stayed open at release 1.2, of which release 1.3 closes the first:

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
its RTL, and runs the early constraint checks of both levels. For the
150 MHz grade it runs the lock, design and testbench steps of the sign-off
command on both levels, places the partition with the floorplan check's
outline and utilization lines, and runs the partition's early constraint
checks (`ci-150`).

    make signoff

builds both grades, each as follows, and fails if either fails. It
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
and the routed layouts and LEF views of both levels against release 1.4's
pin tables, landing stripes, outlines, partition and SRAM places and
partition pins (`check-pins`). The own netlist benches in `tb/netlist/` run
the sample clock at 7.407 ns, so on the 150 MHz grade's netlists they check
function only, and that grade's timing is judged by the sign-off's timing
analysis and `check-flat-timing`. The scan chains of each routed layout are traced
before its GDS is written, and a broken chain stops the build. Each own check
is seen to fail on a bad input by `make test-own-checks test-timing-checks
test-check-floorplan test-check-views` (the chain trace by
`test-check-chains`, the layout digests by `test-layout-digest` and the
hand-off manifest's checkout by `test-handoff-state`). `SIGNOFF_ARGS=--record`
renews `runs/signoff.csv`.

    make release

runs `make signoff`, then for each grade the release bars of the sign-off
command on both levels, and then `make handoff`. `GRADE_JOBS=2` makes the
two grades side by side, each into its own log under `build/grades/`.

    make handoff

writes the hand-off views of both levels of each grade into `build/handoff/`
and `build/150/handoff/`: GDS, the
routed netlist with its scan chains, LEF, Liberty at the slow, typical and
fast corners, SPEF of each extraction corner, the SDC of each mode, the
power-virus activity as SAIF and the static IR maps of each rail, and a
manifest of the files with the tool, script and commit that made each.

`make GRADE=150 TARGET` makes any other target for the 150 MHz grade alone,
under `build/150/`, from `designs/*_150.json`, `constraints/*_150*.sdc`,
`signoff/*_150.toml` and the settings in `flow/*_150.tcl`.

An earlier release is built from its own commit with `make release`:
release 1.4 from 427b83e, release 1.3 from 5bfbdce, release 1.2 from 3c98a21 (release 1.0's layouts with the ECOs of releases 1.1
and 1.2) and release 1.1 from 76981a9.

Other targets: `make synth`, `make place`, `make route`, `make gds`, `make
views`, `make picture` (placed and routed layouts), `make ir` (IR estimates at
placement), `make supply-picture` and `make supply-record` (the top's
TopMetal2 with the chip's straps and the bridges outlined, the first crossing
and its TopMetal1, and their copy into `runs/`), `make tap-currents` and `make
tm2-density` (each tap's current from the top's sign-off run, and
TopMetal2's global density), `make layout-digests` (checksums of both
levels' routed netlists, DEFs and GDS, the GDS also with their write dates
set to zero), `make sources-1.0` (release 1.0's sources in
`build/src-1.0/`), `make views-compare` and `make boundary-slack` (views from
nominal against corner parasitics, and the top's partition paths against an
earlier run), `make ir-maps` and `make ir-record` (the power-virus activity
as SAIF and the IR maps, and their copy into `runs/`), `make cell-origin`,
`make hold-compare`, `make worst-paths` and `make routed-utilization`
(reports of the run records), and `make doc-pins` (the pin tables of the
integration notes and the table of release 1.4's outlines, places and
partition pins, from release 1.4's layout under `build/`). A stage is redone only when the content of one of its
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
| `tb/` | testbenches, reference model and the SRAM model with a stuck cell, as released (release 1.4's testbench) |
| `tests/cases/` | test inputs written for this project |
| `constraints/` | SDC by level and mode, and the 150 MHz grade's, which set its period and read the 135 MHz grade's |
| `designs/` | design descriptions of the partition and of the 150 MHz grade's levels (the 135 MHz top's is `design.json`) |
| `flow/` | layout stages (floorplan, macros, pins, scan, power grid with the supply landing, placement, clock tree, routing, routed hold repair, fill, GDS, views), and the 150 MHz grade's settings |
| `tools/` | synthesis script, the router's own settings and the make includes that name the tools |
| `eco/` | release 1.1's RTL and test patches and release 1.4's test patch, from which release 1.0's sources are made |
| `restart.mk` | release 1.0's sources for the restart case |
| `landing.mk` | the supply landing's pictures and checks, and the pin check |
| `reach.mk` | the supply reach check |
| `handoff.mk` | hand-off views and their check |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interface, microarchitecture, design review, integration notes |
| `runs/` | run table, run records and layout pictures |
| `scripts/` | the project's own checks, reports and pictures |

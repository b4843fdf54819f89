Design review
=============

The plan was checked against the specification before design work began, by
working concrete cases through it and recomputing its budgets. Findings R1 to
R8 and the lesser points L1 to L7 come from the first check, C1 to C4 from a
second check of the revised plan, and S1 was found while the specification
was written. The fixes below are part of the plan and the interface. The runs
are named by the testbench's plusargs, and each is planned for the case in its
row.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Planned test or run
   * - R1
     - The reference reaches the correlator a few cycles after the receiver
       sample of the same index. A delay line on the reference can only make
       it older, so negative lags are never formed and the peak sits at a
       positive lag.
     - high
     - The receiver's requantized stream is delayed on its correlator branch
       until the middle reference tap is lag zero, and the aligned output is
       taken ahead of that delay (Plan, Lag alignment).
     - ``lags``, with pure-delay FIR coefficients and one pseudo-random sign
       sequence on every receiver and the reference, which must peak in
       slot ``L/2``, with offsets of ``-L/2`` and ``L/2 - 1`` samples landing
       in slots 0 and ``L - 1``.
   * - R2
     - At dwell 512 and 16 lags, the lagged products at each end of the
       window pair a settled receiver sample with a reference sample from the
       blanking or from the next dwell. Up to 8 products per lag are wrong in
       every dwell, in the same state pairs in each cycle.
     - medium
     - A product is accumulated only while the receiver sample and every
       reference sample that it meets lie in the settled part of one dwell,
       which gives ``D - 32 - L`` products per lag. The power detectors have
       their own window of ``D - 32``.
     - ``step``, with a step of correlated power at every transition, checked
       against the model's product count per lag.
   * - R3
     - At 24 lags a dump of 28 words through the five-stage read-add-write
       pipeline takes 33 cycles, one more than the blanking, if it starts at
       the transition.
     - medium
     - The accumulators freeze ``L/2`` cycles before the transition, which
       gives the dump 44 cycles to the end of the blanking at 24 lags (Plan,
       Dump).
     - RTL assertion on the last dump write, in the testbench's runs of both
       grades, at 24 lags in ``calcorr`` and at 16 lags in ``calcorr_150``.
   * - R4
     - A link-domain reset alone in mid-readout clears the FIFO's read pointer
       but not its write pointer. The link resends stale words, and the Gray
       pointer jumps several bits in one asynchronous step.
     - high
     - The FIFO is reset as one unit. Either reset clears both pointers and
       their synchronizers, neither side moves until both domains are out of
       reset, and the readout restarts with the next completed cycle.
     - ``resets``, which resets each domain alone in mid-readout and makes a
       transfer in the first cycle after each reset ends.
   * - R5
     - A new pattern and dwell apply at the boundary after cycle ``k``, while
       cycle ``k`` is read out during cycle ``k + 1``. Headers built from the
       active table give wrong dwell counts and replace three states' sums by
       zeros.
     - high
     - At each swap the Walsh cycle number, configuration number, dwell
       length and dwell count of each state are copied for the completed
       half, and headers and zero substitution use that copy.
     - ``reconfig``, with pattern and dwell changed at one boundary.
   * - R6
     - A coefficient load takes a few hundred sample cycles to cross and
       travel west. A boundary in the middle of it commits some receivers a
       cycle before the others, and a write can reach ``u_rxquad3`` before
       ``u_rxquad0``.
     - medium
     - A load ends with a commit packet. The commit request is raised once
       the last write has left the broadcast pipeline, and the load is applied
       at the next boundary under a new configuration number.
     - ``straddle``, with a load timed to straddle a boundary, checked against the
       model.
   * - R7
     - A header announces 16 words and the sender stops after 5 and starts a
       new packet. The decoder takes the new header as payload, later parses
       payload as headers, and a stray match can set a dwell of 40.
     - medium
     - In-band framing with a sync code, length and check in the header and a
       CRC in the trailer. A packet takes effect only if its CRC matches and
       all values are in range, and otherwise it is dropped and counted by
       cause while the decoder hunts for the next header.
     - ``badpkt``, with a truncated packet followed by a good one, a corrupted
       header, a bad CRC and an out-of-range dwell.
   * - R8
     - BIST started in dwell 8 during the readout loses dumps, sends march
       data as results, leaves later dwells adding onto the march background,
       and switches the FIFO's read clock through a plain mux with an
       asynchronous select.
     - medium
     - The MBIST instruction holds both functional domains in reset and
       switches the read clock through a glitch-free mux. Leaving it restores
       the clock and releases the resets, so operation restarts with a new
       Walsh cycle. Each BIST clock pin shares its functional clock net.
     - ``bist``, with BIST started in mid-readout, then normal results checked
       after it ends.
   * - L1
     - The rule that no read reaches an SRAM during its dump must count the
       request latency to each partition, which differs by up to six cycles.
     - low
     - The sequencer issues requests only in a quiet window of each dwell,
       from ``2 x 32 + L`` cycles after its start until ``L/2 + 16`` cycles
       before its end, which clears the dumps at all partitions (Plan,
       Readout).
     - ``backpressure`` and ``workload``, in which any collision corrupts a
       sum that the model checks.
   * - L2
     - In scan shift a reset synchronizer or the FIFO clock mux would follow
       the shifted data and reset or reclock part of a chain.
     - low
     - ``scan_mode`` holds every reset synchronizer output inactive and the
       mux select on ``clk_link``.
     - Scan shift simulation through every chain on the final netlists.
   * - L3
     - The 4.1 ns output delay of the ``fe_`` outputs leaves about 2 ns for
       clock latency and clock to output, less than the tree's latency.
     - low
     - The ``fe_`` registers take an early branch of the clock trunk beside
       their pins, and the tree's insertion delay is bounded so that they stay
       within the 0.7 ns skew window.
     - Port budgets and skew in sign-off, and the flat timing check across
       the hierarchy.
   * - L4
     - The SRAM inputs need up to about 1 ns of hold at the slow corner, and
       the hold buffers have nowhere to go along a crowded pin edge.
     - low
     - A 16 um strip along each pin edge is held at 30% placement density.
     - Hold at both corners in sign-off, and the floorplan check in CI for
       the strip.
   * - L5
     - Partition Metal5 straps run parallel to the rails and to an upright
       SRAM's Metal4 supply pins, so they cross neither.
     - low
     - The rails are fed from TopMetal1 crossings, and the SRAM pins through
       Metal5 straps laid over them and joined to TopMetal1.
     - Power-grid and static IR checks of the partition in sign-off.
   * - L6
     - The top's bands are fed north-south only through the channels and the
       ends, far from the taps.
     - low
     - The top grid is sized from an IR estimate at the first placement.
     - Static IR of the top in sign-off, with the power-virus activity.
   * - L7
     - At 52% utilization the partition has little spare area in a 6:1
       outline.
     - low
     - The outline is derived again from the first synthesis by the formula
       in Plan, Partition outline.
     - Utilization check of the placed partition in CI.
   * - C1
     - At dwell 2,048 load A is committed early in a Walsh cycle and waits
       for the boundary. Load B's coefficient writes for receivers 0 to 7
       reach the shadows, and at the boundary A's commit applies the mixed
       configuration under A's number.
     - high
     - From the acceptance of a commit until the load is applied or refused,
       ``link_in_ready`` stays low once the decoder holds the next packet.
     - ``longdwell``, with a second load sent behind a waiting commit.
   * - C2
     - At dwell 512, 16 lags and offset 200, a commit applied at the front-end
       boundary ``T`` changes the coefficients while the old cycle's last
       dwell is still integrated until ``T + 192``.
     - medium
     - Pattern and dwell change at ``t_0``, every other value at sample
       ``t_0 + off``. A load that changes the offset restarts the sequence
       and discards the cycle still being integrated.
     - ``reconfig``, with loads at offset 200, and a load that changes the offset.
   * - C3
     - A commit applies a load one of whose writes was dropped, or whose
       earlier writes a sample-domain reset between two packets cleared.
     - high
     - The commit carries the load's count of write packets, which clears on
       either reset. A mismatch refuses the commit, counts it and restores
       the shadows from the active values.
     - ``badpkt`` (a write of a load dropped for its CRC) and ``resets`` (a
       sample-domain reset between two writes of a load).
   * - C4
     - A result packet is cut short, at the swap or by a sample-domain reset
       that clears the FIFO in mid-packet and withdraws an offered word. The
       link has no last signal, so the host reads the next good packet as
       body and loses it.
     - high
     - One packet per SRAM. A packet that cannot be finished is filled with
       zero words to its declared length and closed with an inverted CRC. The
       link output stage is reset only by ``rst_link_n``, holds each offered
       word until it is taken and completes a packet cut by a sample reset.
     - ``backpressure`` (a readout abandoned at the swap) and ``resets`` (a
       sample-domain reset in mid-packet).
   * - S1
     - A link-domain reset cuts a load after some of its writes reached the
       shadows. The count clears, and the next load's commit matches its own
       count and applies the stale writes with it.
     - medium
     - A link-domain reset also restores the shadows from the active values,
       unless an accepted commit is waiting.
     - ``resets``, with a link-domain reset between two writes of a load, then a
       short load whose commit matches.

Points found in verification
----------------------------

The partition's own testbench found one weakness that no run of the top can
reach. It was left in the RTL at freeze and is fixed in release 1.1 by an ECO
on release 1.0's routed partition.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - W1
     - At the partition's pins, ``bist_run`` falling and rising again within
       1 to 7 cycles, while the march engine enters or drains, is not taken as
       a new start. The engine raises ``bist_done`` a few cycles after the new
       start with no march run and no failure flagged, a false pass. The top
       cannot make that spacing, because its TAP puts a stop and a new start at
       least 27 ``clk_sample`` cycles apart.
     - low
     - Release 1.1: the partition holds the engine's run low for 8 cycles
       after every stop, longer than the entry and drain, so a start that comes
       sooner waits and runs a full march (``eco/march_restart.patch``). The
       change is built as a functional ECO on release 1.0's routed partition.
     - The partition testbench's restart case: stops at seven points of a run,
       each followed by a start 1 to 9, 12 and 30 cycles later. It fails on
       release 1.0's RTL (``make eco-miss``, in CI) and passes on the routed
       netlist (``make check-restart``) and in sign-off.

Points found after release
--------------------------

A check of the released hand-off against the chip's power plan found that its
supply could not be connected. It was fixed in release 1.2 by an ECO on the
top's TopMetal2 and TopVia2 alone. The review of release 1.2 found the two
ends that this left without a stripe of their net (P2) and the cells that
serve no function (P3). Release 1.3 builds both levels again from the
released sources and addresses both. The first sign-off of that rebuild
found the bridges sized by their band's space rather than their current
(P4) and the nets that every mode holds constant left unrepaired (P5).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - P1
     - A chip VDD strap on TopMetal2 that comes from the north or south to the
       tap at x = 487.60 um crosses five of the top's strip-long VSS straps on
       the same layer before it reaches the centre pair, a short, and the same
       holds for VSS. The LEF view obstructs TopMetal2 over the whole outline,
       so the chip has no legal way to feed the block, and the IR figures of
       releases 1.0 and 1.1 assume a supply that cannot be connected.
     - high
     - Release 1.2: the chip's straps cross the strip as pairs at
       x = (2k + 1) W / 12 (VDD 20 um west, VSS 20 um east). The top's
       TopMetal2 gets a full-height landing stripe of each net under each chip
       strap, the top's own straps are cut where they would cross a stripe of
       the other net, and the taps lie where the stripes meet the centreline.
       The LEF view gives the stripes as the supply pins and obstructs
       TopMetal2 only between them (Plan, Power grid).
     - ``make check-landing`` draws each chip strap over the routed top and
       its LEF view and finds it on its own net alone. Release 1.1's top
       failed it, and ``make test-check-landing`` sees a strap drawn across a
       stripe and a full TopMetal2 obstruction fail it. The top's sign-off
       with its IR at the taps, and ``make ir-maps`` at 1.25 times the virus
       power.
   * - P2
     - The cut straps leave the VSS straps west of the first VDD stripe (the
       west end and a third of ``u_rxquad0``) and the VDD straps east of the
       last VSS stripe (the east end) with no stripe of their net. They reach
       their rail only through the first partition's grid and the cell rails.
       The top's sign-off drop on VDD rose from 0.220% to 0.548% in the east
       end, the own map read the top's own VSS drop at 1.489% at 1.25 times
       the virus power, and the east VSS tap carried 7.0 mA against 19 to
       31 mA at the others. A change of TopMetal2 alone cannot join the ends,
       because every path passes under a stripe of the other net.
     - high
     - Release 1.3: the grid stage builds the landing, and four TopMetal1
       bridges in the bands join each end to its net's nearest stripe under
       the other net's outermost stripe, with the other net's TopMetal1 cut
       around them (Plan, Power grid).
     - ``make check-supply-reach`` finds every TopMetal2 shape of VDD and VSS
       joined to a stripe of its net through the top's own metal, partition
       pins and cell rails left out. Release 1.2's top fails it with 22
       straps, and ``make test-check-supply-reach`` sees the layout without
       its bridges fail it. ``make ir-maps`` solves both levels' grids flat,
       with each end's drop beside the middle crossings'. Run
       ``release-1.3``: the check passes, and the worst cell reads 0.208%
       and 0.302% at 1.25 times the virus power (release 1.2's layout in
       the same model: 1.166% and 0.700%).
   * - P3
     - Release 1.2 routes 102,101 standard cells from 77,585 synthesized.
       Every tied pin has a tie cell of its own (791 in a partition, 1,625 at
       the top), routed hold repair works to 0.15 ns where the measured
       extraction difference is at most 0.055 ns (826 and 1,528 hold
       buffers), and repair adds 2,831 and 3,306 buffers and resized gates.
     - medium
     - Release 1.3: tie cells shared, hold repaired to the measured
       difference and a guard with delay cells, the repairs that the
       settings asked for turned off, clock tree leaves of sg13g2_buf_4, and
       each SRAM clocked from its own buffer four levels up the tree
       (Plan, Layout settings). The job's target of 19,000 cells a
       partition is missed (Plan, Cell count).
     - ``make cell-origin`` with the repair buffers by net class, and the
       sign-off's power, beside release 1.2's, with hold met at the fast
       corner in every mode at both levels and flat. Run ``release-1.3``:
       19,186 cells a partition and 16,835 at the top, 93,579 in all
       (release 1.2: 20,781, 18,977 and 102,101), hold met at every
       level and flat; virus power 154.44 mW (release 1.2: 162.95 mW).
   * - P4
     - The rebuild's bridges filled their bands, from the band's edge to the
       other net's strap: 45 and 48 um of TopMetal1 in the south band. The
       kit asks for slits in TopMetal1 wider than 30 um, and the top's DRC
       found two errors (Slt.c.TM1), while the bridges carry at most 2.9 mA.
     - medium
     - Release 1.3: each bridge is as wide as its current needs, 1.25 times
       3 mA within 0.6 mV over its 105 um (13.8 um), drawn as bars of at most
       20 um at the wide-line spacing and centred under its net's band
       strap; the band's other tracks are left to signals (Plan, Power grid).
     - The top's sign-off DRC, with the slit rule, on all four bridges.
       ``make ir-maps`` gives each bridge's current and drop. Run
       ``release-1.3``: no DRC error; the bridges carry 1.9 to 2.6 mA and drop at most
       0.52 mV at 1.25 times the virus power.
   * - P5
     - Every mode holds ``scan_mode`` constant (0 in the functional and BIST
       modes, 1 in shift). The timer gives a held net no transitions, so
       repair left the nets behind it alone, while the sign-off's electrical
       check reads their slew: the rebuild's top had 22 pins over the
       0.75 ns limit, worst 1.82 ns on the reset bypass gates. Release 1.2
       had split them only by the wire length limit, which the rebuild turned
       off.
     - medium
     - Release 1.3: design-rule repair runs with the case analysis on
       ``scan_mode`` lifted at every stage, and puts it back after (Plan,
       Layout settings).
     - The top's sign-off electrical check at every corner and mode. Run
       ``release-1.3``: no pin over the limit.

The 150 MHz grade
-----------------

The plan of the 150 MHz grade was checked in the same way, by recomputing its
budgets at 6.666 ns against the specification and both grades' limits. The
internal shares of the port budgets, the SRAM read path, the dump against
the blanking, the latency, the memory test's edges and the IR margins are
sound at 150 MHz. The three faults below were found.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - G1
     - At dwell 512 and 150 MHz a Walsh cycle lasts 2,731 link cycles, and a
       readout of 1,934 words at 24 lags needs 0.708 words per link cycle.
       The testbench's ``backpressure`` run holds ``link_out_ready`` high in
       75% of link cycles with random stalls of 19 cycles, about 0.705 words
       per link cycle, and after the cut readout of cycle 0 it requires
       cycle 1 to arrive in full. A model of that host ends cycle 1 about
       15 words short on average, so 63 to 69% of random draws overrun at
       150 MHz and none at 135 MHz. A deeper FIFO only fills with cycle 0's
       words during a stall.
     - high
     - The 150 MHz grade is a derivative at 16 one-bit lags, the
       specification's planned value: 1,422 words a cycle, 52% of the link.
       The 135 MHz grade keeps 24 lags (Plan, 150 MHz grade).
     - ``backpressure`` and ``workload`` at 6.666 ns on the grade's RTL and
       on both netlists, in the sign-off of ``calcorr_150`` (bench and
       gate-level simulation), with ``walsh_delivered_pct`` at 100. CI runs
       them on the RTL (``ci-150``).
   * - G2
     - The floorplan derived the partition's core width from the synthesized
       cell area at 52%. Release 1.4's 330,217 um2 gives 1,286.40 um, and
       only 330,138 to 330,953 um2 give the same core. A netlist 0.5% larger
       (331,868 um2, from a shorter period in the synthesis constraints)
       gives 1,290.24 um, moves ``u_rxquad1`` to ``u_rxquad3`` east by 3.84
       to 11.52 um with their SRAM columns and their sample and aligned pins,
       and breaks pin compatibility with release 1.4.
     - medium
     - The die (5,851.20 x 975.24 um) and the partition outline
       (1,294.08 x 824.04 um) are fixed figures of both grades' flows, and
       the floorplan reports the utilization that results (Plan, Partition
       outline).
     - ``make check-pins`` on both grades' routed layouts and LEF views
       against release 1.4's pins, outlines and places. The floorplan
       check's outline and utilization lines in CI, for the 150 MHz grade
       in ``ci-150``.
   * - G3
     - The port budgets count from the block's mean clock arrivals, which
       the chip's tree is balanced to (Integration notes, Clocks). The
       rebuild from release 1.2 to 1.3 moved the slow-corner means by
       +0.329, -0.790 and -0.350 ns. The link inputs have a minimum input
       delay of 0 ns and 0.180 ns of hold margin at the fast corner in
       release 1.4's view, so a new tree whose fast ``clk_link`` mean lands
       0.2 ns later misses hold in a chip balanced to release 1.4.
     - medium
     - A grade whose clock tree is built again is not a drop-in for clock
       balance. Its integration notes give its own mean arrivals per clock
       and corner beside release 1.4's, with its views' port margins, and
       the chip balances to them. A 135 MHz build whose layout is unchanged
       keeps release 1.4's figures.
     - ``make check-views`` with the views' port margins at every corner for
       both grades, and the table of mean arrivals against release 1.4 in
       Integration notes, Clocks.

Clock gating
------------

The plan of the functional clock gates was checked against the requirements,
the released RTL, flow and limits, and release 2.0's power table. Every
power goal was found reachable by the method of the plan. The three faults
below keep the IDs C1 to C3 that the check gave them, so they are cited as
clock gating C1 to C3, apart from the second check's C1 to C4 above.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - C1
     - ``fe_state``, ``fe_rest`` and ``fe_dwell`` load once a dwell, so they
       would be gated. The tree stage moves every start register of the
       ``fe_`` outputs onto the early branch by reconnecting its clock pin,
       which bypasses any gate. With the hold multiplexer gone such a bank
       takes every edge, and ``fe_state`` shows the next dwell's state from
       the second cycle of each dwell. CI's equivalence check runs before the
       tree and cannot see it.
     - high
     - The port registers of both levels, the ``fe_`` registers included,
       are never gated (Plan, Clock gating).
     - The locked testbench on both netlists of each grade and the sign-off's
       equivalence check on the routed netlist. ``make check-gating`` fails
       on any port register behind a functional gate in the routed layout
       of either level, and on a bad case with a gated ``fe_state``.
       Both passed at both grades in run ``release-2.1``.
   * - C2
     - The sums are not read in place. Each receiver's accumulators empty
       through slot 0 and the power sums shift east for 17 cycles, with no
       product valid, so an upper-part enable made of carry, borrow and
       clear alone stays off during the shift. A sum split at bit 6 with
       lag 0 at +40 and lag 1 at -3 would write lag 1 as +61.
     - high
     - The upper part of every split accumulator is also clocked in every
       cycle of its dump shift.
     - The locked testbench's model comparison of every packet at both
       grades, and ``make check-gating-benches``, which compares every split
       sum in every cycle with an unsplit model and fails on copies of the
       RTL without the shift term (``test-gating-benches``, also in CI). A
       sum has the parity of its product count, so the case is run as
       +39 and -3 after 41 products and +40 and -4 after 40. Both passed
       at both grades in run ``release-2.1``.
   * - C3
     - ``sg13g2_slgcp_1`` is the kit's only gate. Its output transition
       reaches 150 ps at about 35 fF at the typical corner, and an upper part
       of 8 scan flip-flops is 23.5 fF of pins and about 11 fF of wire. The
       tree builder may leave a clock of ten registers or fewer without a
       buffer, and the released tree stage repaired only the clock ports'
       nets.
     - medium
     - The tree stage gives every gated net that the tree builder leaves on
       the gate's own output a buffer for each cluster of at most eight
       clock pins (Plan, Clock tree).
     - The sign-off's clock check at every corner and mode, and ``make
       gating-report``, which names the worst slew at a gated clock pin per
       corner and mode. In run ``release-2.1`` the clock check passed and
       the worst gated slew was 0.096 ns at the slow corner.

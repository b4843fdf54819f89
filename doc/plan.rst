Plan
====

``calcorr`` is the noise-injection calibration correlator of a 16-channel
L-band synthetic-aperture radiometer, in IHP SG13G2 at a sample clock of
135 MHz. It is a strip with an aspect ratio of 6:1 between the ADC capture
block to the south and the visibility correlator to the north. It realigns
sixteen receiver streams with a fractional-delay FIR, correlates each of them
against the noise reference separately for the four switching states of the
correlated noise source, drives that source's Walsh sequence, and sends the
sums as packets over a 32-bit link at its east end. What is seen at the ports
is specified in the chapter Interface and the module boundaries in the chapter
Microarchitecture. A second grade of the same RTL, with 16 one-bit lags and a
sample clock of 150 MHz, fits the same place in the chip (150 MHz grade).

Design
------

The block is built as one top level and four instances of one hardened
partition.

================ =================================== ================================================ ==========================
Level            Instances                           Content                                          Cells after routing
================ =================================== ================================================ ==========================
``calcorr``      1                                   I/O staging, reference broadcast, Walsh          18,977 (11,957
                                                     sequencer, power detectors, configuration,       synthesized), 2 SRAMs
                                                     link unit, readout, TAP and BIST controller
``rxquad``       4, ``u_rxquad0`` to ``u_rxquad3``   four receiver slices, reference delay line,      20,715 (16,407
                 from west to east                   read responder, march engine                     synthesized), 4 SRAMs each
================ =================================== ================================================ ==========================

The plan's first estimate was about 18,000 cells in a partition and 13,000 at
the top, 85,000 in all. The routed block has 4 x 20,715 + 18,977 = 101,837
standard cells, fill, decap and antenna cells aside. The function is the
planned one, and the difference lies in the cells that the layout adds to the
synthesized netlist (Cell count below).

The number of one-bit lags per receiver, ``ONEBIT_LAGS`` (``L`` below), may
lie between 12 and 24 with the same throughput, and it moves the partition's
size more than anything else. The first synthesis gave 14,031 cells at 16 lags
and 16,407 at 24, so the 135 MHz grade uses 24 lags, which comes nearest the
planned 18,000 cells. The 150 MHz grade uses 16, because the link sets the
count at that clock.

All 18 SRAMs are ``RM_IHPSG13_2P_256x32_c2_bm_bist`` (702.83 x 136.97 um,
signal pins on one long edge). Each receiver has one for its lag sums, and the
top has one for the power sums and one for the readout FIFO.

Samples enter on the south edge beneath their receiver, are registered in the
top's south band and pass straight up into the partition above. In the
partition each receiver has a 4-tap FIR whose output leaves on the partition's
north edge and is registered again in the top's north band beside its pins.
The FIR output is also requantized to one bit and to two bits, delayed on the
correlator branch and multiplied against the taps of a reference delay line
that the four receivers of a partition share. The products are summed in
flip-flop accumulators over the settled part of each dwell. At the end of the
dwell the accumulators freeze and are added into the receiver's SRAM by
read-add-write, at the address of the dwell's switching state. Each SRAM holds
two halves that swap at each Walsh-cycle boundary, and the readout sequencer
at the east end reads the completed half while the other one fills.

The reference pin lies at the centre of the south edge. The reference is
requantized there and broadcast through a balanced pipeline, together with
the controls of the Walsh sequencer beside it, so that every partition
receives a given sample in the same cycle. The power detectors square the 17
staged inputs in the south band and dump their sums through a shift chain
into the power SRAM at the east end. The specification asks for the total
power of the 17 inputs per state, and the block keeps the sum of each input
separately, from which the total follows.

Configuration packets arrive at the link unit at the east end. Each checked
write crosses into the sample domain and travels west along the south band as
a pipelined broadcast, which each partition decodes with its tied
``part_id``. Result words travel the other way. Read requests go west from
the readout sequencer, and each partition forwards its western neighbour's
words east and inserts its own, so that the words reach the readout FIFO at
the east end.

Clocks, modes and crossings
---------------------------

============== ========= ========= ======================== ========================
Clock          Period    Frequency Entry                    Reset
============== ========= ========= ======================== ========================
``clk_sample`` 7.407 ns  135 MHz   centre of the south edge ``rst_sample_n``
``clk_link``   20 ns     50 MHz    east end                 ``rst_link_n``
``tck``        50 ns     20 MHz    west end                 ``trst_n``
============== ========= ========= ======================== ========================

The 150 MHz grade runs ``clk_sample`` at 6.666 ns in ``func`` and ``bist``
and keeps every other period in both tables.

The three clocks are asynchronous to each other. No clock is divided or
generated inside the block. The only clock switch is the glitch-free mux that
moves the readout FIFO's read port from ``clk_link`` to ``clk_sample`` during
memory BIST. Banks of registers that load on an event take their clock
through a functional clock gate of their own domain, on ``clk_sample`` or
``clk_link`` (Clock gating). No register of ``tck`` is gated.

====== ==================== ================== ======== ===============================================
Mode   ``clk_sample``       ``clk_link``       ``tck``  Conditions
====== ==================== ================== ======== ===============================================
func   7.407 ns             20 ns              50 ns    ``scan_en`` and ``scan_mode`` low
shift  40 ns                40 ns              50 ns    ``scan_en`` and ``scan_mode`` high
bist   7.407 ns             20 ns              50 ns    MBIST selected, FIFO read port on ``clk_sample``
====== ==================== ================== ======== ===============================================

The setup uncertainty is 220 ps and the hold uncertainty 50 ps in all modes.
Setup is closed at the slow corner (1.08 V, 125 C) with 5% OCV, and hold at
both the slow and the fast corner.

Signals cross between the domains only at these points:

* configuration items from ``clk_link`` to ``clk_sample``, by a handshake
  with held data
* error counters from ``clk_link`` to ``clk_sample``, by the same kind of
  handshake, so that a copy can be taken at each swap
* readout words from ``clk_sample`` to ``clk_link``, through the readout FIFO
  with Gray-coded pointers of 9 bits
* BIST start, done and fail between ``tck`` and ``clk_sample``, through
  two-flop synchronizers
* each functional reset into the other functional domain, through a reset
  synchronizer

Sample path and latency
-----------------------

Sample ``n`` is the sample captured by the top's input register at edge
``n``. Its realigned value passes seven registers.

======== ===================================== ==========
Edge     Register                              Level
======== ===================================== ==========
``n``    input register in the south band      top
``n+1``  partition input register              partition
``n+2``  FIR products                          partition
``n+3``  FIR pair sums                         partition
``n+4``  FIR sum, scaling and saturation       partition
``n+5``  partition output register             partition
``n+6``  output register in the north band     top
======== ===================================== ==========

The value is on ``aligned_data`` from edge ``n + 6`` until edge ``n + 7``, so
the latency is 7 cycles against the specification's limit of 10, with 3
cycles in reserve. All receivers pass the same registers in identical
partitions and identical staging, so the latency is the same for all of them.
The reserve is not used. A stage added later would change the latency that
the interface states.

Lag alignment
-------------

The reference reaches the partitions later than the receiver samples because
it is requantized and broadcast from the centre of the strip. A delay line on
the reference can only make the reference older, so the receiver's
requantized stream is delayed on its correlator branch until the middle tap of
the reference line holds the reference sample of the same index. The aligned
output is taken ahead of that delay and keeps its latency.

.. list-table::
   :header-rows: 1
   :widths: 12 50 10 28

   * - Symbol
     - Meaning
     - Value
     - Source
   * - ``REF_LEAD``
     - cycles by which ``ref_q`` and the ``ctl_`` signals of sample ``n``
       reach the partition pins after ``rx_data`` of sample ``n``
     - 3
     - ``calcorr_pkg``
   * - ``F``
     - FIR stages after the partition input register
     - 3
     - ``fir4`` (products, pair sums, result)
   * - ``Q``
     - requantizer register after the FIR
     - 1
     - ``rx_slice``, first stage of the branch register
   * - ``A``
     - reference stages between the partition input register and tap 0 of
       the reference line
     - 0
     - ``ref_delay`` (tap 0 is the pin register)
   * - ``C``
     - delay on the receiver's correlator branch
     - ``L/2 - 1``
     - ``rx_slice`` (``BRANCH_DELAY``)

``REF_LEAD`` is made of the requantizer register at the centre of the south
band, one register on each of the west and east branches and one beside the
pins of each partition (``ref_broadcast``). Each branch register feeds two
partitions, so the run of about 2 mm from the centre to the outer partitions
is split into two stages, and every partition sees the same three.

Receiver sample ``n`` is at the multiplier inputs after edge
``n + 1 + F + Q + C``. Tap ``k`` of the reference line holds reference sample
``n`` after edge ``n + REF_LEAD + 1 + A + k``. Lag zero is the middle tap, ``k = L/2``, so

.. math::

   C = \mathrm{REF\_LEAD} + A + L/2 - F - Q

With these stage counts ``C = L/2 - 1``, which is 5, 7 and 11 cycles at
``L`` = 12, 16 and 24, and the receiver slice uses that delay. At that
delay tap ``j`` holds reference sample ``n + L/2 - j`` when receiver sample
``n`` arrives, which is the pairing of one-bit slot ``j`` in the interface.
Receiver sample ``n`` and reference sample ``n`` therefore meet after edge
``n + REF_LEAD + 1 + L/2``, which is ``n + 16`` at ``L = 24``. The two-bit slots 0 to 3 use
taps ``L/2 - 2`` to ``L/2 + 1`` of the same line, so they need no delay of
their own. The line carries the sign of the reference on all ``L`` taps and
its magnitude bit only on those four middle taps.

The ``ctl_`` signals of sample ``n`` arrive with reference sample ``n``, so
they are delayed by ``1 + A + L/2`` cycles in the partition (13 cycles at
``L = 24``) to meet receiver sample ``n`` at the accumulators. A register
after the multipliers delays a product and its control alike and leaves
``C`` unchanged (the accumulators register the products and the integrate
flag together).

Walsh sequence and windows
--------------------------

The sequencer keeps two timelines. The front-end timeline changes
``fe_state`` at the dwell boundaries ``t_i``. The correlator timeline is the
same sequence ``off`` cycles later, at samples ``t_i + off``, and it sets the
blanking, the integration windows, the dumps and the swap. It is a second
dwell counter, started by a countdown of ``off`` cycles at each front-end
cycle start. Because ``off`` is at most 255 and a Walsh cycle at least 8,192
cycles, the countdown never has two cycle starts pending, so one countdown
register serves and no delay line is needed.

The windows are defined in the interface (Walsh sequence and windows). A
product is accumulated only while the receiver sample and every reference
sample that it meets lie in the settled part of one dwell, so each lag has
``D - 32 - L`` products per dwell and each power sum ``D - 32`` terms.

.. list-table::
   :header-rows: 1

   * - ``D``
     - ``L``
     - Products per lag and dwell
     - Power terms per dwell
     - Products per lag, state and cycle
   * - 512
     - 12
     - 468
     - 480
     - 1,872
   * - 512
     - 16
     - 464
     - 480
     - 1,856
   * - 512
     - 24
     - 456
     - 480
     - 1,824
   * - 2,048
     - 12
     - 2,004
     - 2,016
     - 8,016
   * - 2,048
     - 16
     - 2,000
     - 2,016
     - 8,000
   * - 2,048
     - 24
     - 1,992
     - 2,016
     - 7,968

The last column assumes the reset pattern ``0xE4E4E4E4``, which uses each
state in four dwells of the cycle.

Accumulators
------------

The accumulators hold the sum of one dwell and must not overflow at the
longest dwell and the fewest lags (``D`` = 2,048, ``L`` = 12, 2,004 products).
The SRAM words hold the sum over up to 16 dwells of one state.

.. list-table::
   :header-rows: 1

   * - Sum
     - Largest term
     - Largest per dwell
     - Accumulator
     - Largest per cycle
     - SRAM word
   * - one-bit lag
     - 1
     - 2,004
     - 12 bits, signed
     - 32,064
     - 32 bits, signed
   * - two-bit lag
     - 9 (3 x 3)
     - 18,036
     - 16 bits, signed
     - 288,576
     - 32 bits, signed
   * - power
     - 1,024 (-32 squared)
     - 2,064,384
     - 21 bits, unsigned
     - 33,030,144
     - 32 bits

A receiver slice therefore holds ``12 L + 64`` accumulator bits, 256 at
``L = 16`` and 352 at ``L = 24``.

Dump
----

The accumulators freeze when the correlation window ends, ``L/2`` cycles
before the correlator-side transition, and their ``N = L + 4`` words are added
into the SRAM through a pipeline of ``P = 5`` stages (address, read, pin-edge
register, add, write). Port A reads and port B writes, so a word can be read
while an earlier one is written. The first dwell of a state in a Walsh cycle
writes without adding, so no clearing pass is needed, and each dump carries
the half and state of the dwell that it closes, because the last dump of a
cycle runs after the swap.

The dump takes ``N + P`` cycles from the freeze. It must end inside the
blanking, which ends ``L/2 + 32`` cycles after the freeze, and at the latest
before the next correlation window opens ``L/2 + 32 + L/2`` cycles after the
freeze, when the accumulators start again.

.. list-table::
   :header-rows: 1

   * - ``L``
     - ``N``
     - ``N + P`` needed
     - ``L/2 + 32`` (blanking ends)
     - ``L/2 + 32 + L/2`` (next window)
     - Margin to the end of the blanking
   * - 12
     - 16
     - 21
     - 38
     - 44
     - 17
   * - 16
     - 20
     - 25
     - 40
     - 48
     - 15
   * - 24
     - 28
     - 33
     - 44
     - 56
     - 11

The partition starts the dump's reads two cycles before the accumulators
freeze, because the read data arrives two cycles after the address, so the
last write comes earlier than the ``N + P`` counted here. An assertion in the
RTL checks that the last write of each dump comes no later than
``L/2 + 32`` cycles after the freeze.

The power sums freeze at the correlator-side transition, which ends their
window, and are loaded into the shift chain in one cycle, so the power
accumulators start the next window free. The 17 words reach the power SRAM
one per cycle and take ``17 + P = 22`` cycles against the 32 cycles of
blanking.

Readout
-------

The readout of a completed half starts after its last dump and must end
before the next swap, one Walsh cycle later. A cycle's results are 18 packets
(see Interface, Results). A result packet holds a header, two meta words,
``4 M`` sums and a trailer, and the status packet a header, four counter words
and a trailer.

.. list-table::
   :header-rows: 1

   * - ``L``
     - Receiver packet (``M = L + 4``)
     - Power packet (``M = 17``)
     - Status packet
     - Words per cycle
     - Link load at ``D = 512``
   * - 12
     - 68
     - 72
     - 6
     - 1,166
     - 38%
   * - 16
     - 84
     - 72
     - 6
     - 1,422
     - 47%
   * - 24
     - 116
     - 72
     - 6
     - 1,934
     - 64%

At ``D = 512`` a Walsh cycle lasts 8,192 sample cycles, which is 3,034 link
cycles at 135 MHz, and the link moves one word per link cycle. At ``L = 16``
the host can therefore hold ``link_out_ready`` low for about 1,600 link cycles
in each Walsh cycle before an overrun, and about 1,100 at ``L = 24``. A longer
dwell only adds to that margin. The link load column is at 135 MHz, and 150 MHz
grade gives the figures at 150 MHz.

The FIFO is one 256 x 32 SRAM, written on ``clk_sample`` and read on
``clk_link``. The sequencer issues a read only when it has reserved a FIFO
place for the word, so the FIFO cannot overflow. The words in flight are
bounded by the round trip of a request. A request from the sequencer passes
``3 - p`` partitions on its way to partition ``p`` at ``HOP_CYCLES`` = 2 each,
the answer takes ``RSP_LATENCY`` = 4 cycles, and the word passes the same
partitions again, so the round trip is ``4 + 4 (3 - p)`` cycles plus the top's
staging, at most about 20 cycles. The read side drains at 50 MHz while the
sequencer can fill at 135 MHz, so a full FIFO of 256 words feeds the link for
about 690 sample cycles, far longer than any pause of the sequencer (the
switch between partitions, which waits for the previous partition's last
word, or a dump window). The depth is set by the smallest 32-bit two-port
macro with a BIST port, not by the traffic.

A dump owns port A of the SRAMs that it updates, and a request reaches the
partitions with latencies that differ by up to ``3 x HOP_CYCLES`` = 6 cycles.
The sequencer therefore issues requests only in a quiet window of each dwell
on the correlator timeline, from ``2 x 32 + L`` cycles after the dwell starts
until ``L/2 + 16`` cycles before it ends. The window starts well after the
last dump write and ends more than a request's latency before the next
freeze, at all partitions and for the power SRAM. At ``L = 24`` and
``D = 512`` it is open for 396 of the 512 cycles, so the sequencer can still
issue about 0.77 words per sample cycle, more than twice the rate of the
link.

A packet that cannot be finished is still sent to its declared length, so
that the host does not lose the packet after it. A packet abandoned at the swap
is filled by the readout sequencer with zero words and closed with an error
trailer (the inverse of the correct CRC). A packet cut by a sample-domain
reset is filled in the same way by the link output stage, which is reset only
by ``rst_link_n``, holds each offered word until it is taken, and counts the
words of each packet against the length in its header.

Configuration path
------------------

The decoder checks each packet in the link domain (see Interface, Host to
block). A checked write crosses to ``cfg_unit`` in the sample domain as one
configuration item. ``cfg_unit`` writes the top's shadow registers, counts the
write modulo 256 and sends it west along the south band through one register
per partition, and each partition takes the writes addressed to its
receivers. A write has reached every partition 8 cycles after it moved
(``SETTLE_CYCLES``).

A commit item is decided only after that settling time. If the count in the
packet differs from the count held, the load is refused, and ``ctl_revert``
restores every shadow register in the top and the partitions from the active
values. If they agree, the commit request goes to the sequencer, which applies
the load at the next Walsh-cycle boundary that is at least 32 cycles away
(``APPLY_LEAD``), so that read requests can pause before a restart. The pattern
and the dwell take effect at the front-end boundary ``t_0``, and
``ctl_apply`` makes every other value active from sample ``t_0 + off``, the
correlator-side boundary, so that the last dwell of the old cycle is
integrated with the old values throughout. The partition receives
``ctl_apply`` three cycles behind the sample it belongs to, when the filter has
already started on the next four outputs, so the coefficients change four
samples later than the thresholds. Both changes fall inside the blanking and
no sum sees them. A load that changes the offset
restarts the sequence at ``t_0`` and discards the cycle still being
integrated, because that cycle's last dwell would otherwise end at a moved
boundary.

``cfg_unit`` takes the commit item only 8 cycles after the load has been
applied or refused (``HOLD_CYCLES``), when ``ctl_apply`` or ``ctl_revert`` has
reached every partition, and the link unit's crossing holds its acknowledge
from the take of an item until the item has moved, so that the link side,
also after a link-domain reset, sends the next item only after it. The
decoder therefore stalls behind a waiting commit once it holds the next
packet, and a second load cannot reach the shadows while the first
waits for its boundary. The stall lasts at most one Walsh cycle and a few tens
of cycles, about 243 us (12,136 link cycles) at ``D = 2,048``.

``cfg_unit`` sees a link-domain reset through its synchronized copy. It then
clears the count and, unless an accepted commit is waiting, restores the
shadows (Interface, Resets), so that a load cut by the reset is not applied
together with a later one.

Resets
------

Each reset asserts asynchronously and is released by a synchronizer in its
own domain (``reset_sync``). The effect of each reset at the ports is given in
the interface (Resets). Inside the block the rules are these.

* Each functional reset is also synchronized into the other functional
  domain, asserting asynchronously, so that ``link_in_ready`` is low as soon
  as either reset is asserted and no port takes a transfer while the logic
  behind it is in reset.
* The readout FIFO is reset as one unit. Either reset clears both pointers
  and their synchronizers, and neither side moves until both domains are out
  of reset. ``fifo_flush`` tells the readout sequencer in the sample domain
  that the link domain is in reset, so that it abandons a cycle whose packets
  have not all left and counts the overrun.
* A sample-domain reset alone leaves the link output stage running. It holds
  the word on offer and completes the packet in progress as described under
  Readout.
* A link-domain reset alone leaves the sequencer, the integration and the
  dumps running. The readout restarts with the next cycle that completes
  after the reset.
* While MBIST is the current instruction both functional resets are held, and
  leaving the instruction releases them as a reset of both domains does, but
  not while ``rst_link_n`` is low.
* In scan mode ``scan_mode`` holds every reset synchronizer output inactive.

Test
----

The TAP follows IEEE 1149.1 in the ``tck`` domain and is not on the scan
chains. Its instructions and the MBIST data register are given in the
interface (Test access port). The BIST controller in the top starts the
march engine of each partition (four SRAMs each) and its own engine for the
power SRAM and the FIFO SRAM, so all 18 SRAMs are tested together at speed on
``clk_sample``. March C- makes 10 accesses per address, so a run takes about
2,600 cycles, about 19 us (17 us in the 150 MHz grade). The engines drive the macros' BIST ports and
compare the registered read data. Each BIST clock pin shares the net of its
functional clock pin, because the read-data arcs of the macro start only at
the functional clock pins.

Scan uses mux-D flops in 8 chains. Chain ``k`` runs from ``scan_in[k]`` at the
west end through the top's flops at the west end, through chain ``k`` of each
partition from west to east, and through the top's remaining flops back to
``scan_out[k]``. Each chain holds five lockup latches: three between the
partitions, which stand in the RTL, and one at each end of the partition
group, which the stitch adds. The top's flops of ``clk_sample`` and
``clk_link`` follow one another along a chain without a lockup at each change
of clock, so the tester pulses both clocks as one in shift. Of the two gates
of the FIFO clock mux, ``scan_mode`` holds the one of ``clk_link`` open, and
the test enable of the other is tied to 0. Every functional clock gate has
``scan_en`` on its test enable, so in shift every gated flip-flop takes every
edge, and the chains pass through gated and ungated flip-flops of a domain
alike. In ``bist`` the march engines and the SRAM read-data registers are
clocked in every cycle of the test. Also in scan mode ``scan_mode`` holds the
outputs of the reset synchronizers released and the select of the FIFO clock
mux on ``clk_link``. A chain is about ``R / 8`` flops long, where ``R`` is the
number of scan flops of the top and its four partitions, and shifts in
``R / 8 x 40 ns``. ``R`` comes from the first synthesis.

Floorplan
---------

The die height is set by the two neighbouring blocks to about 950 um, and the
outline is 6:1. It was derived at RTL freeze from the first synthesis, as
Partition outline shows, and both grades now keep it as a fixed figure.

=============== ==================== ==============================================
Outline         Size                 Note
=============== ==================== ==============================================
die             5,851.20 x 975.24 um 5.706 mm2, aspect 6:1 to within a site
core            5,843.52 x 967.68 um 256 rows, margins 3.84 um across, 3.78 um up
partition       1,294.08 x 824.04 um core 1,286.40 x 816.48 um, 216 rows
=============== ==================== ==============================================

============== ============================= =====================================================================
Region         Size                          Content
============== ============================= =====================================================================
south band     100 um high                   sample input registers under each receiver, reference pin and
                                             broadcast, Walsh sequencer and ``fe_`` outputs at the centre, power
                                             detectors, configuration and request pipelines
partitions     1,294.08 x 824.04 um each,    ``u_rxquad0`` to ``u_rxquad3`` from west to east
               channels of 30 um
north band     about 40 um high              realigned output registers under their pins
west end       about 100 um wide             TAP, BIST controller, scan and test pins
east end       477.20 um wide                link interface, packet decoder, readout sequencer and FIFO, power
                                             SRAM, both SRAMs turned beside the link pins
============== ============================= =====================================================================

The channels between partitions carry no logic and stay within the
specification's limit of 30 um.

Partition outline
~~~~~~~~~~~~~~~~~

Partition utilization is the standard-cell area over the core area less the
SRAMs and their halos. Flops are counted at the area of their scan
equivalents, because the scan swap comes before placement. The
specification's 52% is measured at the floorplan, on the synthesized netlist,
because it sized the outline before the layout added its buffers. Each SRAM
stands upright with a halo of 6 um on its pin edge, 3 um on its back and 3 um
at its ends, so the four SRAMs keep out

.. math::

   A_\mathrm{SRAM} = 4 \times (136.97 + 6 + 3) \times (702.83 + 2 \times 3) = 413{,}872\ \mathrm{um^2}

At RTL freeze the core height ``H_core`` was chosen as a whole number of rows
inside a margin of one row, and the core width followed from the cell area
``A_cells`` of the first synthesis:

.. math::

   W_\mathrm{core} = \frac{A_\mathrm{cells} / 0.52 + A_\mathrm{SRAM}}{H_\mathrm{core}}

rounded up to a multiple of four sites. A taller partition is narrower at the
same utilization, and the top must hold four partitions, three channels of
30 um, a west end of 100 um and an east end of at least 450 um in a width of
six times its height. The height is the least that meets both, with a south
band of 100 um and a north band of 40 um. With ``A_cells`` = 330,217 um2
(24 lags), 216 rows give a core of 1,286.40 x 816.48 um and a partition of
1,294.08 x 824.04 um. The top then needs 256 rows (967.68 um), a die of
5,851.20 x 975.24 um, and leaves 477.20 um for the east end. The south band
carries the configuration writes, the reference broadcast and the power
detectors' sums along the strip. At 62 um it overflowed global routing under
the east partitions, and at 100 um it routes.

The formula is no longer applied. Only 330,138 to 330,953 um2 of cells give
that core, and a netlist 0.5% larger would have widened it by four sites and
moved ``u_rxquad1`` to ``u_rxquad3`` with their SRAMs and pins (Design
review, G2). The die and the partition outline are therefore fixed figures of
both grades' flows (``flow/calcorr.tcl`` and ``flow/rxquad.tcl``), and the
floorplan reports the utilization that results. It stops if the cells would
fill more than 56% of the core beside the SRAMs.

========= ================== ============== ==================== =============================
Grade     Cells at the       At the         After detailed       Accepted by the floorplan
          floorplan          floorplan      placement            check after placement
========= ================== ============== ==================== =============================
135 MHz   330,232 um2        51.9%          54.2%                50% to 62%
150 MHz   280,347 um2        44.0%          46.0%                40% to 62%
========= ================== ============== ==================== =============================

The 135 MHz grade's figures come from its floorplan's report on the current
sources, whose layout equals release 1.4's, and from ``check-floorplan`` in
run ``release-1.4`` (344,912 um2 placed over 636,448 um2). The 150 MHz
grade's come from its floorplan's report and its placed partition (``make
GRADE=150 check-floorplan``) and are taken again in run ``release-2.0``. The 150 MHz
grade lies below 52% by intent. It keeps the 135 MHz grade's outline so that
both grades have the same pins and places in the chip, and the spare area
serves timing at 6.666 ns. Each one-bit lag costs about 6,200 um2 of cells,
so 12 lags, the fewest that the specification accepts, would land near 40%,
the lower bound of the check.

Receiver slice
~~~~~~~~~~~~~~

Each partition is four slices of a quarter of its width, about 310 um. The
SRAM stands at the west side of its slice with its pin edge facing east and is
pushed to the north of the core, and the FIR runs beneath it along the south
edge. The correlator, the accumulators and the dump logic sit in the logic
column along the pin edge, which must be at least 120 um wide. A strip of
16 um beside each pin edge is held at 30% placement density so that the hold
buffers of the SRAM inputs still fit after the clock tree. The receiver's
sample pins are on the partition's south edge under its slice, and its aligned
pins on the north edge above it.

Pins
~~~~

======================================= ============ ============================================
Pins                                    Edge         Position
======================================= ============ ============================================
``adc_rx_data``                         south        under the slice of each receiver
``adc_ref_data``, ``clk_sample``,       south        centre
``rst_sample_n``, ``fe_*``
``aligned_data``                        north        above the slice of each receiver
``clk_link``, ``rst_link_n``,           east         east end
``link_*``
``tck``, ``trst_n``, ``tms``, ``tdi``,  west         west end
``tdo``, ``scan_*``
======================================= ============ ============================================

The partition's pins follow the same plan. Its clock, reset, ``ref_q``,
``ctl_`` and configuration pins lie at the centre of its south edge,
``rx_data`` under each slice and ``aligned_data`` above it. The request input,
the response output and ``scan_out`` are on the east edge, and the request
output, the response input, the BIST and scan controls and ``scan_in`` on the
west edge, all near the south.

Clock tree
----------

``clk_sample`` enters at the centre of the south edge. The top's tree is a
trunk balanced by delay to the four partition clock pins at the centres of
the partitions' south edges and to the top's own bands. The partitions are
not placed symmetrically about the die centre, because the east end is wider
than the west end, so the trunk is balanced by its delay and not by its
length. Each partition's pin is fed early by the partition's own mean
register latency (below). Skew across the hierarchy must stay within 0.7 ns and is
measured on flat timing of the whole block, gated flip-flops included.

The tree is built through the functional clock gates, each placed at the
centre of its bank, and balanced with the ungated flip-flops. A gated net
that the tree builder leaves without a buffer gets one for each cluster of at
most eight clock pins (Clock gating).

The partitions' clock pins are not sinks of the tree builder. Left as sinks,
they were balanced against each partition's latest register, which the gates
moved well behind the partition's mean, and the builder's result changed
with every partition layout. A fixed delay at the pins that suited one
placement gave 0.768 ns of skew with the next, where the builder fed
``u_rxquad2`` and ``u_rxquad3`` through the east end, 0.45 ns after the
other two, and delayed the top's registers to match. The tree stage now
takes the pins off the clock before the tree and feeds each after it by a
chain of its own, a ``sg13g2_buf_16`` at each end and every 600 um between,
from the net of the tree that brings the pin in closest to its aim. Delay
buffers at the pin make up the rest. The aim is the top registers' mean
arrival at the slow corner, less the partition's mean register latency
behind its pin, which the partition's final stage writes (1.10 ns at
135 MHz, 0.94 ns at 150 MHz), plus 0.35 ns, because routing slows the top's
tree by about 0.5 ns from the estimate after the tree and the chains by
0.05 to 0.25 ns. A chain runs upright from its feed to the partitions' south
edges and then along them, so feeds whose upright leg would cross a
partition are not used.

The ``fe_`` output registers take an early branch of the trunk near the clock
entry, beside their pins, because their output budget leaves little room for
clock latency (see Port budgets). They still belong to the 0.7 ns skew
window, so the latest sink of the tree may be at most 0.7 ns later than them,
which bounds the insertion delay of the whole tree at the slow corner to about
2.2 ns.

``clk_link`` enters at the east end and serves only the east end, and ``tck``
enters at the west end and serves only the TAP and the BIST controller.

Port budgets
~~~~~~~~~~~~

All port delays count from the mean clock arrival at the block's registers,
which is how the constraints set them and the sign-off reads them, with the
setup uncertainty of 220 ps. The chip's clock tree therefore reaches the
block's clock pins earlier than its own registers by the block's mean
insertion delay, as the top's tree does for the partitions (Integration
notes, Clocks). Counted from the pins instead, the inputs would need up to
0.66 ns more hold delay at the fast corner.

============== ============== ============ ======================================================
Ports          External delay Left inside  Use
============== ============== ============ ======================================================
``adc_*``      3.0 ns input   4.19 ns      wire to the input register and its setup, with the
                                           register's clock latency added to the budget
``aligned_*``  3.3 ns output  3.89 ns      clock latency, clock to output and the short wire from
                                           the north band
``fe_*``       4.1 ns output  3.09 ns      clock latency, clock to output and the wire to the pin
``link_*``     10 ns both     9.78 ns      any path within the east end
============== ============== ============ ======================================================

For the ``fe_`` outputs about 1 ns of the 3.09 ns is kept for the output
buffer, the wire and the port load, which leaves about 2 ns for the clock
latency of the registers and their clock-to-output delay. The library gives
about 0.45 to 0.6 ns clock to output for a plain flop at the slow corner, so
the branch may have a latency of about 1.5 ns.

The shares above are the 135 MHz grade's, and 150 MHz grade gives them at
6.666 ns.

The minimum input delay is 0 ns, so at the fast corner each input path must
be slower than its register's clock arrival less the mean arrival, plus the
hold time. The input registers of the samples and the link get hold buffers
for that, sized at the fast corner. ``make check-views`` reads each port's arcs
in the hand-off Liberty views against these budgets at every corner.

SRAM timing
~~~~~~~~~~~

The slow library gives 5.15 to 5.57 ns from the read clock to ``A_DOUT``,
depending on load. Of the 7.407 ns period 1.62 ns remains after the worst of
these and the uncertainty, and it must cover the wire to the capturing flop,
its setup and the clock skew between macro and flop, which leaves about
1.5 ns of wire and skew. The read data is therefore registered in a flop
placed at the macro's pin edge before any logic, and the add of the dump
comes in the following cycle.

The SRAM inputs have large hold requirements at the slow corner, 0.85 to
1.0 ns on the address pins at clock slews up to 0.2 ns (up to 1.38 ns at the
slowest slew in the table), and up to 1.2 ns on the data and mask pins. The
fast corner asks up to 0.64 ns. All input paths into a macro therefore get
hold buffers, and the low-density strip along each pin edge keeps room for
them.

Power grid
----------

The partition routes on Metal1 to Metal5. Its grid is Metal1 rails, Metal5
straps and TopMetal1 straps (2.2 um wide at a pitch of 75.6 um), which are
also its supply pins. Metal5 runs parallel to the rails and to the Metal4
supply pins of an upright SRAM, so the rails are fed from TopMetal1 crossings
and the SRAM pins through Metal5 straps laid over them and joined to
TopMetal1.

The top routes signals up to TopMetal1 and uses TopMetal2 for power only. Its
TopMetal2 straps run east to west in VSS and VDD pairs and join each
partition's TopMetal1 pins. The straps are 10 to 30 um wide and run the
strip's length, so the two of a pair keep TopMetal2's wide-line spacing of
5 um (the kit's rule TM2.bR; ``make check-wide-spacing``). Its TopMetal1
straps serve the bands, the channels and the ends. Between the TopMetal2
straps the top has north-south paths only in the channels, at the ends and in
the landing stripes, so the south and north bands are fed a long way from the
taps. The top grid is sized from an IR estimate at the
first placement.

The chip's supply crosses the strip north to south on TopMetal2 as six pairs
of straps 20 um wide, centred on

.. math::

   x_k = \frac{(2k + 1)\,W}{12}, \qquad k = 0, \ldots, 5

which is 487.60, 1,462.80, 2,438.00, 3,413.20, 4,388.40 and 5,363.60 um for
the frozen width ``W`` of 5,851.20 um, with VDD 20 um west and VSS 20 um east
of each crossing. For a strap with a uniform load, the drop midway between two
feeds spaced ``W/6`` apart and the drop at an end that overhangs the last feed
by ``W/12`` are equal (both ``j r W^2 / 288``, with ``j`` the current and
``r`` the resistance, each per unit length), so this spacing leaves no end of
the strip worse off than its middle. The current peaks midway between feeds,
where the final clock buffers and the SRAM pin edges also lie, so the grid is
sized for that peak from the start and no strap is added later over a pin
edge.

The top's TopMetal2 holds a landing stripe of each net under each chip strap,
over the full height of the die. A stripe is 30 um wide, the strap's 20 um and
TopMetal2's wide-line spacing of 5 um on either side, so a chip strap placed
anywhere on it keeps that spacing to the block's other metal, and the stripes
of a pair stay 10 um apart. The east-west straps of the other net stop 5 um
short of a stripe, and TopVia2 joins each stripe to every TopMetal1 strap and
partition pin of its net along their whole overlap. The taps are where the
stripes meet the centreline (y = 487.62 um), and the LEF view gives the
stripes as the supply pins. The grid stage builds all of this from the taps
of the locked limits (``flow/landing.tcl``).

The cut straps are fed from one end. Every VSS segment between two VDD stripes
holds one VSS stripe at its west end, and every VDD segment one VDD stripe at
its east end. West of the first VDD stripe the VSS straps hold no stripe, and
neither do the VDD straps east of the last VSS stripe. TopMetal2 cannot join
these ends to their net, because every path passes under a stripe of the
other net, so four bridges on TopMetal1 do it in the top's own area. Each
runs east-west under the outermost stripe of the other net, in the south or
the north band, from 30 um under the island's band strap to the far edge of
its net's nearest stripe, 105 um in all, centred under its net's band strap
and kept 3 um from the partitions and 5 um from the other net's band strap.
The other net's TopMetal1 straps and their vias are cut 5 um around it; an
end left beyond that zone shorter than TopMetal1's minimum width of 1.64 um
goes with its vias (two VSS ends of 0.135 um at the north-east bridge).
TopVia2 joins each bridge to the TopMetal2 of its net above it: the island's
strap at one end and the stripe at the other.

A bridge is sized from the current it carries. The flat IR map of the first
rebuild, whose bridges filled their bands, gave at most 2.9 mA in a bridge
at the virus power. At 1.25 times 3 mA, a drop of at most 0.6 mV (0.05% of
the supply) over 105 um of TopMetal1 at 0.021 ohm a square takes 13.8 um;
TopMetal1's current limit of 15 mA/um asks for 0.25 um. A bridge is drawn as
bars of at most 20 um, below the 30 um above which the kit asks for slits in
TopMetal1 (Slt.c.TM1), the wide-line spacing of 5 um apart, so each is one bar
of 13.8 um, and the band's other tracks are left to signals. The first
rebuild's bridges, 45 and 48 um in the south band, broke the slit rule.

======= ====== ===================== ===================
Bridge  Net    x (um)                y (um)
======= ====== ===================== ===================
SW      VSS    417.60 to 522.60      30.42 to 44.20
NW      VSS    417.60 to 522.60      934.38 to 948.17
SE      VDD    5,328.60 to 5,433.60  65.42 to 79.20
NE      VDD    5,328.60 to 5,433.60  953.17 to 966.96
======= ====== ===================== ===================

``make ir-maps`` gives each bridge's current and the drop along it
(Integration notes, Supplies). ``make check-supply-reach`` finds every
TopMetal2 shape of the top joined to a stripe of its net through the top's
own metal alone, with the partitions' pins and the cell rails left out, and
fails on the same layout without its bridges, as on release 1.2's.

Static drop is linear in current, so the specification's limit of 2% per rail
at 1.25 times the power-virus power is 1.6% at the power-virus power. The
drops of the two levels add, and the budget is shared as follows.

=========== ===================== ===========================
Level       Share at virus power  At 1.2 V
=========== ===================== ===========================
top         1.0%                  12 mV
partition   0.6%                  7.2 mV
total       1.6%                  19.2 mV (24 mV at 1.25 x)
=========== ===================== ===========================

Workloads and throughput
------------------------

The testbench runs the partitions as RTL and checks each packet against a
reference model. Two of its runs define the workloads of the block.

=============== ================================================================================
Run             Stimulus
=============== ================================================================================
sustained       ``workload``, with dwell 512, correlated noise with injection on every
                receiver and the readout streaming to a host that is always ready
power virus     ``virus``, with full-scale uncorrelated noise on every input, dwell 512
                and ``link_out_ready`` always high
=============== ================================================================================

The sustained run reports ``walsh_delivered_pct``, the share of completed
Walsh cycles whose 18 packets all arrived on the link, matched the model and
arrived before the next swap. Its limit is 100%. The power-virus run gives the
switching activity for the power and IR analysis, and the project's own
check requires its power to be at least that of the sustained run.

Layout settings
---------------

Each cell that the layout adds must answer to a limit of the library or to
the timing. The settings below are those of release 1.3, and Cell count gives
what each added.

Tie cells
  A tie cell drives at most eight pins, the libraries' default fanout limit
  that the constraints repeat, spread over at most 100 um of width and height
  together, and stands at their centre. A tie net then carries some 400 um of
  wire and about 0.1 pF with its pins, a third of the libraries' default load
  limit of 0.3 pF. The tie nets are held, so that no repair buffers a
  constant, whose slew the timer never checks. No antenna diode goes on a
  tied partition input, because the tie cell's output guards it. Two pins of
  one macro less than 1 um apart never share a tie net: with the SRAMs'
  neighbouring A_DIN and A_BIST_DIN pins (0.26 um wide, 0.25 um apart) on one
  net, the router joined them across their gap in Metal2 and left notches of
  0.03 um at three pin ends, which the deck's Metal2 space-or-notch rule
  (M2.b, 0.21 um) counts and the router's rules, which hold no notch rule for
  Metal2, do not. The SRAM's GDS matches its LEF pins there. A macro's tied
  pins now alternate between two classes along its edge, and a tie net takes
  one class.

Hold repair
  Hold is repaired to 0.08 ns: the largest difference that ``make
  hold-compare`` measured on release 1.2 between the layout's own extraction
  and the sign-off's at the fast corner (0.055 ns at the top, 0.037 ns in the
  partition), and a guard of 0.025 ns. The repair takes delay cells alone,
  because chains of small buffers met the SRAM inputs' hold of up to 1 ns at
  the slow corner with five cells a pin.

Setup repair
  The partition repairs setup at every stage to a margin of 0.05 ns; with
  repair only where a path missed it, its reset tree's recovery paths closed
  at +0.111 ns at sign-off. The top repairs only where a path misses its
  margin of 0.5 ns, which stands for the slow corner's wires on the long
  paths across the strip that the layout's nominal extraction reads about
  0.5 ns faster.

Design-rule repair
  Every mode holds ``scan_mode`` constant (0 in the functional and BIST
  modes, 1 in shift), and the timer gives a held net no transitions, so
  repair left the nets behind it alone while the sign-off's electrical check
  read 22 pins over the slew limit at the top (Design review, P5). Repair for
  slew, load and fanout therefore runs with the case analysis on
  ``scan_mode`` lifted, and puts it back after.

Placement and wires
  Timing-driven placement leaves the netlist alone, so that each repair cell
  comes from a stage that names its cause. No wire is buffered for its length
  alone.

Clock tree
  A leaf cluster spans at most 150 um. Left to itself the tree builder split
  the leaves of some placements into clusters of one to four registers, with
  almost twice the buffers. The leaves are driven by sg13g2_buf_4 at both
  levels: left to pick them, the tree builder took sg13g2_buf_16 for 206 of
  the partition's 452 leaves where the rows had room (the partition's clock
  power at sign-off rose from 6.3 to 10.6 mW), and 628 sg13g2_buf_2 at the top
  (891 tree cells against 615).

SRAM clocks
  Each SRAM of the partition takes its clock from a buffer of its own on a net
  four drivers up the tree, which then drives eight pins, so that the SRAM is
  clocked ahead of the registers around it. The hold delay cells on its inputs
  fell from 418 to 238 in the partition, and its read path gained time; three
  drivers up left 376.

Crosstalk
  The router's own cures against crosstalk on resets, SRAM inputs and wires
  over the partitions are off (``tools/``), because no limit of the sign-off
  asks for them.

Cell count
----------

``make cell-origin`` names the stage at which each routed cell first appears,
sorts the cells by kind and the repair buffers by the class of net they
serve. Counts are standard cells, with fill, decap and antenna cells aside.
Release 1.2 beside release 1.3 (run ``release-1.3``):

========================================= ============ ============ ============ ============
Kind                                      1.2 rxquad   1.3 rxquad   1.2 calcorr  1.3 calcorr
========================================= ============ ============ ============ ============
synthesized cells that stay               15,507       15,793       11,550       11,485
repair buffers                            2,831        2,036        3,306        3,205
resized gates and logic rebuilt by        (in the      80           (in the      146
repair                                    above)                    above)
tie cells                                 791          331          1,625        280
clock tree                                536          482          623          615
hold cells                                826          238          1,528        771
port buffers                              224          226          313          317
scan lockups and scan-out gates added     0            0            32           32
by the stitch
total                                     20,781       19,186       18,977       16,835
========================================= ============ ============ ============ ============

Release 1.2's breakdown is release 1.0's (run ``signoff-lock``), and its
partition's total adds the 66 cells of release 1.1's ECO. Release 1.2's
hold cells were buffers, release 1.3's are delay cells.

The job's targets were at most 19,000 cells a partition and 17,000 at the
top, 93,000 in all. The top meets its target; the partition misses it by
186 cells, and the block has 93,579 (release 1.2: 102,101). What limits the partition is
the fanout floor of its widest nets (at least 443 buffers on ``scan_en`` and
264 on ``rst_sample_n`` at a fanout of 8, against 587 and 380 built, the
rest timing repair of the scan-enable paths, which the functional mode times
at the sample clock), the clock tree (at least 444 cells for 3,123 sinks at a
fanout of 8, 482 built), and repair on the data nets.

RTL freeze
----------

The RTL is frozen. After the freeze an RTL change needs a reason from a
report, a review or a failing test, which its commit states. The figures left
open by the plan were taken from the first synthesis and the first routed
build, and are fixed with it.

=================================== ===================================================
Figure                              Frozen value
=================================== ===================================================
one-bit lags                        24 (``ONEBIT_LAGS``)
``A_cells`` of a partition          330,217 um2, flops at their scan twins' area
die                                 5,851.20 x 975.24 um, 5.706 mm2, 6:1
partition                           1,294.08 x 824.04 um, 52.0% utilization
taps                                x = (2k + 1) W / 12 on the centre straps (since release 1.2,
                                    20 um west and east of it on the centreline)
scan flops ``R``                    15,104 (2,692 in the top, 3,103 in each partition)
chain length                        1,858 to 1,939 flops, 77.6 us of shift at 25 MHz
=================================== ===================================================

Clock insertion delays and slack are results of the layout, not part of the
freeze. They are recorded with each run.

150 MHz grade
-------------

The 150 MHz grade serves an ADC capture block that runs at 150 MHz. It is
built from the same ``rtl/`` with 16 one-bit lags, the specification's
planned value, and closed at a sample clock of 6.666 ns. Its sign-off
configurations are ``rxquad_150`` and ``calcorr_150``, whose limits are those
of ``rxquad`` and ``calcorr`` except for the period of ``clk_sample`` in
``func`` and ``bist``. The 135 MHz grade (``rxquad`` and ``calcorr``,
24 lags) stays as released in release 1.4 and is built beside it.

Lags and link load
~~~~~~~~~~~~~~~~~~

The link clock stays at 20 ns while the Walsh cycle shortens with the sample
clock. At ``D`` = 512 a Walsh cycle of 8,192 sample cycles lasts 54.6 us,
which is 2,731 link cycles at 150 MHz against 3,034 at 135 MHz. The words per
cycle are those of Readout.

============== ===== ================ =============== ========= ==========================
Grade          ``L`` Words per cycle  Link cycles     Link load ``link_out_ready`` may be
                                      per cycle                 low per cycle
============== ===== ================ =============== ========= ==========================
135 MHz        24    1,934            3,034           64%       about 1,100 link cycles
150 MHz        16    1,422            2,731           52%       about 1,300 link cycles
150 MHz        24    1,934            2,731           71%       about 800 link cycles
(not built)
============== ===== ================ =============== ========= ==========================

The testbench's ``backpressure`` run holds ``link_out_ready`` high in 75% of
link cycles with random stalls of 19 cycles, about 0.705 words per link
cycle, and requires the Walsh cycle after the cut readout of cycle 0 to
arrive in full. At 24 lags and 150 MHz the readout needs 0.708 words per link
cycle, so most random draws of that run would overrun, and a deeper FIFO would
only fill with cycle 0's words during a stall (Design review, G1). At 16 lags
the readout needs 0.521 words per link cycle, and the host keeps more stall
allowance than at 135 MHz with 24 lags.

What the grade keeps
~~~~~~~~~~~~~~~~~~~~

Both grades pass release 1.4's testbench unchanged, so every port keeps its
behaviour in cycles. The latency is 7 cycles on every receiver, the dump of
20 words needs at most 25 cycles from the freeze against 40 (Dump), and the
memory test keeps its exact edges. At ``L`` = 16 the branch delay ``C`` is
7 cycles and the control delay 9 cycles, a slice holds 256 accumulator bits,
and a receiver's packet has 84 words (Lag alignment, Accumulators, Readout).

The grade is pin-compatible with release 1.4. It keeps the die of
5,851.20 x 975.24 um, the partition outline of 1,294.08 x 824.04 um, the
places of the partitions and SRAMs, the signal pins, the supply pins with
their landing stripes and the taps. ``make check-pins`` holds the routed
layout and the LEF views of each grade to the pin tables of Integration
notes, Pins and to release 1.4's outlines, block places and partition pins
(``runs/release-1.4-places.tsv``).

Only the sample clock's period changes, in ``func`` and ``bist``. The link
clock (20 ns), ``tck`` (50 ns) and the 40 ns shift clock are those of the
135 MHz grade. Memory BIST runs at 6.666 ns, and the readout FIFO's read port
(``clk_fifo_rd`` in ``bist``) runs on ``clk_sample`` at the same period
during the test. The clock trees are built again, so the mean arrivals that
the chip balances to are the grade's own (Integration notes, Clocks).

Port budgets at 6.666 ns
~~~~~~~~~~~~~~~~~~~~~~~~

The specification's port delays are in ns and do not scale with the clock,
so each port on ``clk_sample`` loses the whole 0.741 ns of the shorter period
from its internal share. The shares below count from the mean clock arrival
and are taken after the setup uncertainty of 0.22 ns, as in Port budgets.

============== ============== ===================== =====================
Ports          External delay Left inside, 7.407 ns Left inside, 6.666 ns
============== ============== ===================== =====================
``adc_*``      3.0 ns input   4.19 ns               3.446 ns
``aligned_*``  3.3 ns output  3.89 ns               3.146 ns
``fe_*``       4.1 ns output  3.09 ns               2.346 ns
``link_*``     10 ns both     9.78 ns               9.78 ns
============== ============== ===================== =====================

The ``fe_`` outputs are the tightest. With about 1 ns kept for the output
buffer, the wire and the port load, about 1.35 ns remains for the early
branch's latency and the clock to output, so the branch may have a latency
of about 0.8 ns. In release 1.4's views the
tightest port of the top is ``fe_state[0]``, with 1.728 ns of setup-side
margin at the slow corner, so the same arcs would keep about 0.99 ns at
6.666 ns.

Every partition port meets a top register within 60% of the period
(``boundary`` in the partition's constraints, ``input_pct`` and
``output_pct`` of the sign-off's port timing), which gives the following
split.

======= ======== ======== ============ ================================================
Side    7.407 ns 6.666 ns Needed       Made of, at the slow corner with 5% derates
======= ======== ======== ============ ================================================
outside 4.444 ns 4.000 ns about 1.9 ns clock to output 0.5 ns, up to 1 mm of repeated
                                       wire 0.7 ns and skew across the hierarchy 0.7 ns
inside  2.963 ns 2.666 ns about 0.7 ns port buffer and setup, or clock to output and
                                       port buffer
======= ======== ======== ============ ================================================

At 6.666 ns the outer side keeps about 2.1 ns and the inner side, after the
uncertainty, about 1.75 ns. The response chain's outputs drive 180 fF and
take longer inside. Release 1.4's partition view gives ``rsp_data_out[2]``
0.683 ns of margin at the slow corner, the partition's tightest, and the
inner share shrinks by 40% of 0.741 ns, so the same arcs would keep about
0.39 ns.

SRAM timing at 6.666 ns
~~~~~~~~~~~~~~~~~~~~~~~

The SRAM's clock to read data is about 5.3 ns at the slow corner, 5.57 ns
with the 5% derate. With the uncertainty of 0.22 ns, 0.88 ns of the
6.666 ns period remains for the wire to the read register at the pin edge and
its setup, against 1.62 ns at 7.407 ns. Each SRAM of the partition takes its
clock from a buffer of its own four drivers up the tree (Layout settings), so
the macro is clocked ahead of its read register and the path gains that
difference. The SRAM inputs' hold does not depend on the period.

Memory test at 150 MHz
~~~~~~~~~~~~~~~~~~~~~~

The march takes the same number of ``clk_sample`` cycles in both grades. The
last engine raises its done 2,570 cycles after the second ``clk_sample`` edge
that follows the ``tck`` edge leaving Update-DR, which is 17.13 us at
6.666 ns against 19.04 us at 7.407 ns. Done then returns through a two-stage
synchronizer and the result register, and a Capture-DR reads it once three
``tck`` edges have passed (Interface, Test access port). From the Update-DR
that started the run, done can be read after about 2,572 ``clk_sample`` and
3 ``tck`` cycles, about 17.3 us at 150 MHz and 20 MHz (19.2 us at 135 MHz).
The interface's bound of 2,600 ``clk_sample`` cycles plus 4 ``tck`` cycles is
17.53 us, or 351 ``tck`` cycles (390 at 135 MHz). Two Update-DRs stay at
least 4 ``tck`` cycles apart, which is 30 ``clk_sample`` cycles at 150 MHz,
still longer than the march engine's 8-cycle drain. The testbench's
``memfault`` run checks these edges at the grade's period.

Timing closure
~~~~~~~~~~~~~~

The top's worst path in release 1.4, readout sequencing at +0.414 ns with
7.407 ns, would miss 6.666 ns by about 0.33 ns on the same layout. The grade
was closed by layout alone. Its first layout, with no settings of its own,
met setup at both levels (partition +0.412 ns, top +0.313 ns), because the
top's repair works to a margin of 0.5 ns at every period and so repaired
the readout sequencing at 6.666 ns too. No RTL has changed, and the 135 MHz
grade built from the current sources gives release 1.4's netlists and DEFs
byte for byte (``make layout-digests`` against release 1.4's checksums).
The runs that decided the settings below are recorded in run
``release-2.0``.

Power per cycle falls with the lags and rises with the clock, so the IR
limits are held at each grade's own virus power, and the virus power must be
at least the workload's in each grade. Hold margins, skew and the port views'
hold margins are kept at least at release 1.4's.

Flow settings
~~~~~~~~~~~~~

A grade's settings (``flow/LEVEL_150.tcl``) are read after the level's. In
release 2.0 the 150 MHz grade had the two settings below. Release 2.1 needs
both at 135 MHz too, so they stand in the level's files for both grades and
no grade file remains.

============================== ============ =====================================================
Setting                        Level        Reason
============================== ============ =====================================================
``eco_slew_margin`` 20         top          design-rule repair on the routed layout keeps a
                                            fifth of each slew limit in hand
``hold_margin`` and            both         hold repair keeps 0.13 ns instead of 0.08 ns
``eco_hold_margin`` 0.13
``port_hold_margin`` 0.04      partition    every input's hold is repaired 0.04 ns further
``port_hold_margin`` 0.12      top          ``adc_rx_data`` and ``adc_ref_data`` hold is
                                            repaired 0.12 ns further
``port_hold_output_margin``    top          ``aligned_data`` hold is repaired 0.15 ns further
0.15
``eco_setup_margin`` 0.55      top          the routed layout repairs setup on paths with
                                            less than 0.55 ns of slack
============================== ============ =====================================================

The first layout left long nets into the east end (readout sequencing, and a
configuration word to ``u_rxquad3``) at 0.76 to 0.87 ns of slew at the
sign-off's slow corner against the limit of 0.75 ns, while the layout's own
extraction had them under it. Kept at every stage, the slew margin buffered
the paths across the die again and took the top's setup slack from +0.31 to
+0.08 ns, so only the routed repair keeps it. A length limit of 1 mm cleared
the last such net in one layout but put ``sg13g2_buf_1`` repeaters on the
readout FIFO's paths in the next (-0.10 ns), and is not used.

The timing views count port hold from the midpoint of the shortest and
longest clock paths, which at the fast corner lies about 0.08 ns before the
mean arrival that the constraints and the repair count from. At a margin of
0.08 ns the partition's view came out up to 0.023 ns short of its hold
budget on five input groups, and the top's 0.007 ns short at
``adc_rx_data[69]``. With 0.13 ns both views keep at least release 1.4's
0.026 ns. The gates moved the midpoint further ahead, and at 0.13 ns the
partition's fast view gave ``rx_data[4]`` no margin at 135 MHz and
``req_rx_in[3]`` 0.009 ns at 150 MHz (run ``release-2.1-b``). The partition's
inputs alone take 0.04 ns more, which the shift paths inside need not. With
the partitions fed after the tree the top's view gave ``adc_rx_data`` up to
0.064 ns too little at 135 MHz, so its sample inputs take 0.12 ns more.
The flat check times each corner in a session of its own, where the
register at the fast corner's mean arrival, the reference of the port
delays, lies about 0.14 ns later than in the repair's session of both
corners. ``aligned_data``, whose registers sit on the tree's earliest
branch, came out 0.002 ns short there at 135 MHz (release 2.2's first
layout), so the realigned outputs take 0.15 ns more. Only the repair sees
the earlier minimum input delay and the later minimum output delay; the
constraints, the views and the sign-off keep the budget.

The layout's own extraction of the routed stages takes each cut's
resistance from the kit's technology LEF (20 ohms for Via1 to Via4), as the
sign-off's extraction does, and not the flow's technology LEF (2 ohms). On
the 150 MHz top's 1.2 mm net of ``u_walsh.cycle_done`` the layout's
extraction had summed 894 ohms and the sign-off's 3,325, and the routed
repair had left the net's far loads at 0.947 ns of slew at the slow corner
(run ``release-2.1-b``). The database keeps its own values, which the grid's
drop analysis reads.

With the partitions fed after the tree, the 150 MHz top's reset path to
``u_rxquad0`` (``g_reset[0].u_reset_rxquad.held_n``, an ``sg13g2_or2_1`` and
eight rebuffering inverters at up to 0.53 ns of slew) met setup by
0.043 ns in the sign-off with the partition's view and missed it by
0.082 ns in flat timing, and the layout's own routed extraction, at
nominal RC, read 0.334 ns on it. The routed layout now repairs setup on any
path under 0.55 ns by that extraction, which leaves room for the 0.29 ns of
the slow corner's wires and the 0.125 ns that flat timing read below the
view.

The early branch of the ``fe_`` registers (Clock tree) joins the tree at the
last net that is early enough, and its wire is added to that net. In the
grade's tree that net was driven by a ``sg13g2_buf_1``, and the added 940 um
gave 0.79 ns of slew at the slow corner and made its own subtree 0.58 ns
late against the mean (the sign-off's port skew limit is 0.5 ns). The flow
of both grades now raises a weaker driver of the tap to ``sg13g2_buf_8``
(``early_branch_tap_drive``). Release 1.4's tap was already a
``sg13g2_buf_8``, so the 135 MHz grade is unchanged.

Build and CI
~~~~~~~~~~~~

``make GRADE=150 TARGET`` builds any target of the grade under
``build/150``, from its design files (``designs/rxquad_150.json`` and
``designs/calcorr_150.json``, which set ``CALCORR_ONEBIT_LAGS=16``), its
constraints (``constraints/*_150*.sdc``, which set the period and source the
135 MHz grade's) and its sign-off configurations (``signoff/rxquad_150.toml``
and ``signoff/calcorr_150.toml``). Without ``GRADE`` the 135 MHz grade builds
under ``build``. ``make signoff``, ``make release`` and ``make handoff`` run
both grades in turn.

``make ci`` includes ``ci-150``, which runs the sign-off's lock, design and
testbench steps on both levels of the grade, with every run of the testbench
on the RTL at 6.666 ns and 16 lags. It takes the partition through detailed
placement, runs the floorplan check with its outline and utilization lines,
and runs the sign-off's early checks on the placed partition. The top's
layout, the equivalence check, coverage and mutants of the grade are not in
CI. They run in ``make signoff``.

Clock gating
------------

Release 2.1 cuts the block's power with functional clock gates in the RTL of
both levels, built from the same ``rtl/`` for both grades. Before it, every
flip-flop took every edge of its clock. In release 2.0's sign-off power table
(135 MHz grade, typical corner, power-virus activity) the partition draws
32.10 mW, of which 21.12 mW is in its 3,107 flip-flops and 5.90 mW in its
clock tree, and the top draws 26.06 mW of its own, of which 16.07 mW is in
its flip-flops and 6.58 mW in its tree. A flip-flop that holds its value
still costs its clock pin. The 128 coefficient shadow flops of a partition
never change in the virus run and cost 5.84 uW each at 135 MHz (6.52 uW at
150 MHz), and this figure is taken as the cost ``p`` of a held flip-flop.

Method
~~~~~~

A gate serves one bank of registers of one clock domain that load together,
and its enable replaces the bank's hold multiplexer, so a bank never keeps
both. Every gate is a ``clock_gate`` instance, the kit's latch-based
``sg13g2_slgcp_1``, with ``scan_en`` on its test enable. An enable comes from
registers of the gate's own domain through a short cone, because the gate
sits upstream of its bank in the tree and its clock arrives earlier. A bank
of ``n`` flip-flops whose enable is on in a share ``e`` of the cycles saves
about

.. math::

   S = n \, p \, (1 - e) - p

where the last term is the gate itself, whose clock pin toggles in every
cycle at about the cost of one flip-flop (the two gates of the FIFO clock
mux in release 2.0's table). The tree before a gate then drives one pin in
place of ``n``, which the estimate leaves out. Only banks of at least four
flip-flops with an enable on in well under half of the cycles are gated.

These are never gated: the port registers of both levels, which include the
registers behind the ``fe_`` outputs on the early branch (Design review,
clock gating C1),
synchronizer and reset-synchronizer stages, lockup latches, the clock mux,
and the pipelines that change in every cycle (the FIR, the reference delay
lines, the branch delays, the lag products, the power squares and the head
pipeline). The partition's timing views therefore keep their clock arrivals
at the ports.

Accumulator split
~~~~~~~~~~~~~~~~~

An accumulator of ``W`` bits is split at bit ``k``. The lower ``k`` bits are
clocked in every cycle as before. The upper part is clocked when the lower
part carries or borrows, when the accumulator clears, and in every cycle of
the dump shift that empties the sums through slot 0 (Design review,
clock gating C2). Its
duty is ``e(k) = c(k) + s``, where ``c(k)`` is the share of cycles with a
carry or borrow into bit ``k`` and ``s`` the share of shift cycles, which
never overlap because no product is valid during a shift. The clock pins
toggled per accumulator and cycle, gate included, are

.. math::

   k + (W - k) \, e(k) + 1

and the split is the ``k`` that makes this smallest. The carry rates below
were counted in the top testbench's ``virus`` and ``workload`` runs on the
RTL at both grades by ``make gate-duty``, which also gives every gate's
duty. The sums are release 2.0's, because the function is unchanged. A step of the two-bit sums reaches 9, so their lower part
needs 5 bits, and the 11-bit squares need 11 bits in the power sums.

============= === ============ ============================ ============================
Sum           W   k            Pins per cycle, virus 135    Pins per cycle, workload 135
============= === ============ ============================ ============================
one-bit lag   12  2            5.69                         5.69
one-bit lag   12  **3**        **5.43**                     **5.43**
one-bit lag   12  4            5.85                         5.85
two-bit lag   16  **5**        **7.66**                     **6.75**
two-bit lag   16  6            7.81                         7.43
power         21  **11**       **13.88**                    **12.54**
power         21  12           13.99                        13.39
============= === ============ ============================ ============================

The one-bit sums carry into bit ``k`` at about half the rate of bit
``k - 1`` up to bit 4 (0.223, 0.113 and 0.060 of the cycles into bits 2, 3
and 4), and the shift adds 0.046 at 24 lags and 0.031 at 16. Above bit 4 the
remaining changes are zero crossings, which change every bit. The 150 MHz
grade gives the same choices (5.31 pins per cycle at ``k`` = 3 against 5.58
and 5.73). The splits are therefore bit 3 for the one-bit sums, bit 5 for
the two-bit sums and bit 11 for the power sums, in both grades.

Banks and gates
~~~~~~~~~~~~~~~

The table gives the banks, their load conditions, the duty counted in the
``virus`` run of each grade (``make gate-duty``), and the saving expected
from ``S`` at each grade per instance of the level. ``p`` is 5.84 uW at 135 MHz and 6.52 uW at
150 MHz, and 2.16 uW on ``clk_link`` in both grades. The SRAM read data
banks add one flip-flop each, the registered read flag that enables them.

================================================= =========== ======================================================================= ======= ========== ============= ===========
Bank                                              Level       Load condition                                                          Gates   Flip-flops Duty          Saving, mW
================================================= =========== ======================================================================= ======= ========== ============= ===========
one-bit sum upper parts, bits 11..3               ``rxquad``  carry or borrow out of bits 2..0 with a product valid, or one-bit shift 96 / 64 864 / 576  0.159 / 0.145 3.68 / 2.79
two-bit sum upper parts, bits 15..5               ``rxquad``  carry or borrow out of bits 4..0 with a product valid, or two-bit shift 16 / 16 176 / 176  0.151 / 0.156 0.78 / 0.86
coefficient and threshold shadows                 ``rxquad``  write of the register, or revert without apply                          8 / 8   156 / 156  0.000 / 0.000 0.86 / 0.96
coefficient and threshold actives                 ``rxquad``  apply                                                                   4 / 4   156 / 156  0.000 / 0.000 0.89 / 0.99
dump fields, slots and write data                 ``rxquad``  dump start, or a dump stage valid                                       16 / 16 248 / 248  0.052 / 0.037 1.28 / 1.45
SRAM read data                                    ``rxquad``  a read in the cycle before, functional or BIST                          4 / 4   128 / 128  0.049 / 0.035 0.66 / 0.75
responder and march engine                        ``rxquad``  a request or word of the partition's own, or a march running            2 / 2   46 / 46    0.008 / 0.006 0.25 / 0.28
power sum upper parts, bits 20..11                ``calcorr`` carry out of bits 10..0 in the window, or shift of its group            17 / 17 170 / 170  0.188 / 0.188 0.71 / 0.79
power dump control and write data                 ``calcorr`` dump, or a read or add stage of the dump valid                          6 / 6   69 / 69    0.030 / 0.030 0.36 / 0.40
configuration shadows, actives, stages, counters  ``calcorr`` write to its address, revert, apply, commit decision or stage move      13 / 13 322 / 322  0.002 / 0.002 1.80 / 2.01
sequencer start, step and done copies             ``calcorr`` cycle start, dwell end or swap                                          5 / 5   172 / 172  0.002 / 0.002 0.97 / 1.09
readout staging, CRC, copies and FIFO write       ``calcorr`` word staged, header or trailer, swap, overrun                           7 / 7   241 / 241  0.107 / 0.082 1.22 / 1.40
crossing destinations                             ``calcorr`` request seen and not yet taken                                          2 / 2   89 / 89    0.027 / 0.025 0.49 / 0.55
crossing held data, FIFO words and FIFO read data ``calcorr`` source handshake, write of its word, or a read (``clk_link``)           7 / 7   249 / 249  0.149 / 0.132 0.44 / 0.45
SRAM read data and march engine                   ``calcorr`` a read in the cycle before, or a march running                          2 / 2   70 / 70    0.018 / 0.018 0.38 / 0.43
================================================= =========== ======================================================================= ======= ========== ============= ===========

The estimate is 8.41 mW per partition (26%) and 6.37 mW for the top alone
(24%) at 135 MHz, and 8.10 mW (27%) and 7.11 mW (25%) at 150 MHz. For the
block with its partitions it is 40.0 mW (26%) at 135 MHz and 39.5 mW (26%)
at 150 MHz. The goals below are each grade's release 2.0 figures less 15%
for each level alone and less 20% for the block and for the flat sustained
workload (``check-power``).

=========================================== ================== ==================
Power at the typical corner                 135 MHz, at most   150 MHz, at most
=========================================== ================== ==================
partition, power-virus run                  27.28 mW (32.10)   25.85 mW (30.41)
top alone, power-virus run                  22.15 mW (26.06)   24.04 mW (28.28)
block with its partitions, power-virus run  123.55 mW (154.44) 119.93 mW (149.91)
flat block, sustained workload              97.29 mW (121.61)  94.86 mW (118.57)
=========================================== ================== ==================

The power-virus power must stay at least the sustained workload's in each
grade, so that the IR limits, which are held at 1.25 times the virus power,
still cover the workload.

Simulation of a gated bank with an asynchronous reset needs care. The
testbench holds each reset low from time zero, so a register sees no falling
edge of its reset, and a process of ``always_ff @(posedge clk or negedge
rst_n)`` takes its reset value only at a clock edge. The gate of every bank
with a reset is therefore also enabled while that reset is asserted, at both
levels. The gate-level simulations of the sign-off start from random and
from all-ones register states as well, and need it too.

Test and layout
~~~~~~~~~~~~~~~

In ``shift`` the test enable opens every gate, so every flip-flop shifts. In
``bist`` the march engines and every register that they use (the SRAM read
data, the engines' own state) are clocked for every cycle of the test. The
gates' setup and hold are timed in every mode at both corners by the
timing analysis of the cell's own checks, with no exception.

Each gate is moved to the centre of the clock pins that it drives before the
tree is built, and the tree is built through the gates and balanced with the
ungated flip-flops. The kit has one gate, of the smallest drive, so the tree
stage gives every gated net that the tree builder left on the gate's own
output a buffer for each cluster of at most eight clock pins (Design
review, clock gating C3). Skew is measured across the hierarchy with the
gated flip-flops counted.

Releases
--------

Release 1.0 was built from the frozen RTL. Release 1.1 changed the
partition's RTL after the freeze for the false pass of Design review, W1: the
march engine holds its run low for 8 cycles after every stop (Interface,
Partition march pins). It was made as a functional ECO on release 1.0's routed
partition. Release 1.2 added the supply landing of Design review, P1, as a
metal-only ECO of TopMetal2 and TopVia2 on release 1.1's routed top.

Release 1.3 builds both levels again from ``rtl/`` and ``tb/``, which hold
release 1.1's sources, through every stage to GDS, with no ECO stage. It
keeps release 1.2's outline, partition size and places, macro places, signal
pins and supply pins, so the chip can take it in place of release 1.2, and
``make check-pins`` holds the top's LEF view to the pin tables of Integration
notes, Pins. The new layout lets the grid stage build the landing with its
bridges (Design review, P2) and recovers the cells of Design review, P3
(Layout settings).

Release 1.4 keeps release 1.3's layout and changes the testbench alone. The
SRAMs' model of the sign-off's benches is the kit's behavioural core behind
the kit's pins with one cell that the testbench can hold stuck, and the run
``memfault`` makes each kind of SRAM fail through the TAP. Interface, Test
access port gives the exact edges of the memory test's done and of the mode's
entry and exit, which the same run checks.

Release 2.0 adds the 150 MHz grade beside the 135 MHz one, from the same
``rtl/`` and ``tb/`` (150 MHz grade). The flow fixes the outlines at release
1.4's figures and gains the grade's settings, and the 135 MHz grade built
from it keeps release 1.4's netlists and DEFs byte for byte.

Release 2.1 gates the clocks of both levels in the RTL (Clock gating) and
builds and signs off both grades again on release 1.4's pins, outlines and
places. ``eco/clock_gating.patch``, which ``scripts/clock_gating_patch.sh``
writes from release 2.0's commit, holds its changes to ``rtl/`` and ``tb/``.

Release 2.2 mends two faults at a link-domain reset, in the handshake
crossing and in the readout's overrun count, and writes the top's timing
views without the clock ports' driver. Both grades are built and signed off
again on release 1.4's pins, outlines and places. ``eco/link_reset.patch``,
which ``scripts/link_reset_patch.sh`` writes from release 2.1's commit,
holds its changes to ``rtl/`` and ``tb/``.

The patches of release 1.1, the testbench patch of release 1.4, the clock
gating patch of release 2.1 and the link reset patch of release 2.2 stay in
``eco/``. ``scripts/release_1_0_sources.sh`` makes release 1.0's sources
from ``rtl/`` and ``tb/`` by taking them out again and checks every file
against release 1.0's checksums, and ``make eco-miss`` shows the restart case
failing on release 1.0's RTL. An earlier release is rebuilt from its own
commit: release 2.1 from e133795, release 2.0 from 05f6a18, release 1.4
from 427b83e, release 1.3 from 5bfbdce, release 1.2 from 3c98a21 and
release 1.1 from 76981a9, each with ``make release``.

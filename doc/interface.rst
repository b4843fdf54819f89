Interface
=========

``calcorr`` takes sixteen receiver sample streams and a noise reference on
``clk_sample``, returns the realigned receiver streams, drives the switching
state of the correlated noise source, and exchanges packets with the host over
a 32-bit link on ``clk_link``. This chapter gives what is seen at the ports, in
enough detail to check the block from its pins. Cycle numbers count rising
edges of ``clk_sample`` unless a link cycle is named.

Ports
-----

All ports are active high unless the name ends in ``_n``. Receiver ``r`` uses
bits ``[6r+5:6r]`` of ``adc_rx_data`` and ``[8r+7:8r]`` of ``aligned_data``.

=================== ===== ===== ============ ===========================================
Port                Dir   Width Clock        Description
=================== ===== ===== ============ ===========================================
``clk_sample``      in    1     --           sample clock, 135 MHz
``rst_sample_n``    in    1     async        sample-domain reset, asserted low
``clk_link``        in    1     --           link clock, 50 MHz, asynchronous
``rst_link_n``      in    1     async        link-domain reset, asserted low
``adc_rx_data``     in    96    clk_sample   receiver samples, 6-bit two's complement
``adc_ref_data``    in    6     clk_sample   noise reference sample, 6-bit two's complement
``aligned_data``    out   128   clk_sample   realigned receiver samples, 8-bit two's complement
``fe_state``        out   2     clk_sample   switching state of the correlated noise source
``fe_dwell_start``  out   1     clk_sample   high in the first cycle of every dwell
``fe_cycle_start``  out   1     clk_sample   high in the first cycle of every Walsh cycle
``link_in_data``    in    32    clk_link     host to block word
``link_in_valid``   in    1     clk_link     host offers ``link_in_data``
``link_in_ready``   out   1     clk_link     block takes the word offered
``link_out_data``   out   32    clk_link     block to host word
``link_out_valid``  out   1     clk_link     block offers ``link_out_data``
``link_out_ready``  in    1     clk_link     host takes the word offered
``tck``             in    1     --           test clock, 20 MHz, asynchronous
``trst_n``          in    1     async        test reset, asserted low
``tms``             in    1     tck          test mode select
``tdi``             in    1     tck          test data in
``tdo``             out   1     tck          test data out, changes on the falling edge
``scan_en``         in    1     --           scan shift enable
``scan_mode``       in    1     --           scan test mode, holds resets and the clock mux
``scan_in``         in    8     clk_sample   scan chain inputs
``scan_out``        out   8     clk_sample   scan chain outputs
=================== ===== ===== ============ ===========================================

A word moves on the link in each ``clk_link`` cycle in which valid and ready
are both high at the rising edge. A word once offered stays on the port, with
valid high, until it is taken. Ready may change in any cycle. While
``link_out_valid`` is low, ``link_out_data`` keeps the last word offered, or
zero after a reset of the link domain.

Sample path
-----------

The sample of receiver ``r`` captured at edge ``n`` is written ``x_r(n)``. The
block computes

.. math::

   y_r(n) = \mathrm{sat}_8\left(\left\lfloor \frac{\sum_{i=0}^{3} c_{r,i}\, x_r(n-i) + 8}{16} \right\rfloor\right)

where ``c_{r,i}`` are the receiver's signed 8-bit coefficients and
:math:`\mathrm{sat}_8` clips to -128 and 127. A coefficient of 64 gives a gain
of four, so a 6-bit input fills the 8-bit output. ``y_r(n)`` is on
``aligned_data`` from edge ``n + 6`` until edge ``n + 7``, which is a latency of
7 cycles for every receiver. After ``rst_sample_n`` rises, this holds for every
sample captured from the ninth rising edge of ``clk_sample``. The coefficients
that apply to ``y_r(n)`` are those active for sample ``n - 4`` (see
Registers), so a new set is first used for ``y_r(t_0 + off + 4)``, which lies
inside the blanking.

Each receiver output and the reference are requantized as follows.

==================== ================================= =========================================
Stream               One-bit value ``s``               Two-bit value ``q``
==================== ================================= =========================================
receiver ``y_r``     +1 if ``y >= 0``, else -1         ``s`` times 3 if ``|y| > thr_r``, else ``s``
reference ``x_ref``  +1 if ``x >= 0``, else -1         ``s`` times 3 if ``|x| > thr_ref``, else ``s``
==================== ================================= =========================================

Walsh sequence and windows
--------------------------

A Walsh cycle has 16 dwells of ``D`` cycles each. Dwell ``i`` uses switching
state ``pattern[i]``. Let ``t_i`` be the edge at which ``fe_state`` changes to
``pattern[i]``. ``fe_dwell_start`` is high from edge ``t_i`` to edge
``t_i + 1``, and ``fe_cycle_start`` too for ``i = 0``, so that ``t_{i+1} = t_i + D`` and dwell 0
of the next cycle starts at ``t_0 + 16 D``. The samples of dwell ``i`` are those
captured at edges ``t_i + off`` to ``t_{i+1} + off - 1``, where ``off`` is the
loaded blanking offset. It covers the latency of the front end and the ADC.

With ``L`` one-bit lags (``ONEBIT_LAGS``, 24 in this build) the windows of
dwell ``i`` are:

============================== ======================================================= ================
Window                         Samples ``n`` (capture edges)                           Length
============================== ======================================================= ================
blanking                       ``t_i + off`` to ``t_i + off + 31``                     32
correlation                    ``t_i + off + 32 + L/2`` to ``t_{i+1} + off - L/2 - 1`` ``D - 32 - L``
power                          ``t_i + off + 32`` to ``t_{i+1} + off - 1``             ``D - 32``
============================== ======================================================= ================

For every sample ``n`` in the correlation window of a dwell in state ``k`` the
block adds, for receiver ``r``:

* one-bit lag slot ``j`` (0 to ``L - 1``, lag ``j - L/2``):
  ``s(y_r(n)) * s(x_ref(n - j + L/2))``
* two-bit lag slot ``j`` (0 to 3, lag ``j - 2``):
  ``q(y_r(n)) * q(x_ref(n - j + 2))``

so a positive lag pairs a receiver sample with an older reference sample, and
an impulse that reaches a receiver and the reference at the same edge lands in
slot ``L/2`` (one-bit) and slot 2 (two-bit). For every sample ``n`` in the power
window the block adds ``x(n)^2`` for each of the 17 inputs. Sums are kept per
state over all dwells of that state in the Walsh cycle, as 32-bit two's
complement values. Every dwell is integrated, including the first after a
restart.

Results
-------

The results of Walsh cycle ``w`` are sent during cycle ``w + 1`` as 18 packets
in this order: one result packet for each receiver 0 to 15, one for the power
sums (source 16), and a status packet. A cycle's results are complete when all
18 packets have left. Readout of cycle ``w`` starts after its last dump, which
ends inside the blanking of dwell 0 of cycle ``w + 1``, and must end before the
swap, which comes at sample ``t_0 + off`` of cycle ``w + 2``. At ``D = 512`` the
1,934 words of a cycle fill 64% of the 3,034 link cycles that it lasts. The
readout has finished once its last word is in the readout FIFO, which still
sends the words it holds after the swap. If the readout has not finished at
the swap it is abandoned: the packet in progress is completed with
zero words up to its declared length and closed with an error trailer, the
rest of the cycle's packets are not sent, and the overrun counter increments.

Packet format
-------------

Packets in both directions have the same framing. The link has no end-of-packet
signal, so the length in the header frames the packet.

============ ========================================================================
Word         Content
============ ========================================================================
header       ``[31:24]`` sync ``0xC5``, ``[23:20]`` type, ``[19:8]`` length ``N``,
             ``[7:0]`` check: ``[31:24] ^ [23:16] ^ [15:8]``
1 to ``N``   body
trailer      CRC of the header and body words
============ ========================================================================

The CRC is CRC-32 with polynomial ``0x04C11DB7``, initial value ``0xFFFFFFFF``,
each word fed from bit 31 to bit 0, no reflection and no final inversion
(CRC-32/MPEG-2). An error trailer is the bitwise inverse of the correct CRC.

Host to block
~~~~~~~~~~~~~

==== ========= ====== ==================================================================
Type Name      ``N``  Body
==== ========= ====== ==================================================================
1    write     2      register address, register value
2    commit    1      ``[7:0]`` number of write packets in the load, ``[31:8]`` zero,
                      else a range error
==== ========= ====== ==================================================================

The decoder expects a header. A word that is not a valid header (wrong sync or
check, unknown type, or a length that does not match the type) is discarded and
counted as a header error, and the next word is tried as a header. After a
valid header the decoder takes ``N`` body words and the trailer whatever they
hold. If the trailer does not match, the packet is dropped and counted as a
CRC error alone. If the address is unknown or a value is out of range, the
packet is dropped and counted as a range error. Only a packet that passes
every check takes effect.

A load is any number of write packets followed by one commit packet. The commit
names the number of write packets accepted since the previous commit. If the
number differs from the count the block holds, the commit is refused and
counted, and every shadow register is restored from its active value. The
restore comes before any write that follows the commit, however soon, so a
load sent straight behind a refused commit loses none of its writes. The count
is kept modulo 256 and clears on a commit, accepted or refused, and on either
functional reset. From the acceptance of a commit until the load is
applied or refused, ``link_in_ready`` stays low once the decoder holds the
next packet.

Registers
~~~~~~~~~

Writes go to shadow registers. A committed load is applied at the start of the
next Walsh cycle: the pattern and dwell from edge ``t_0``, every other value
from sample ``t_0 + off``, with ``off`` taken from the load being applied. The
load then has a new configuration number. A commit whose trailer is taken
less than 200 sample cycles before ``t_0`` can be applied at the following
boundary instead, and the configuration number in the results tells which
cycle first used the load.

============ ======= ============= ============================= ======================
Address      Name    Bits          Range                         Reset
============ ======= ============= ============================= ======================
0x00 to 0x0F coef_r  ``[8i+7:8i]`` coefficient ``c_{r,i}``, any  ``c_0 = 64``, others 0
0x10 to 0x1F thr_r   ``[6:0]``     0 to 127, upper bits zero     32
0x20         thr_ref ``[4:0]``     0 to 31, upper bits zero      8
0x21         dwell   ``[11:0]``    512 to 2,048, upper bits zero 512
0x22         pattern ``[2i+1:2i]`` state of dwell ``i``, any     0xE4E4E4E4
0x23         offset  ``[7:0]``     0 to 255, upper bits zero     0
============ ======= ============= ============================= ======================

A load that changes ``offset`` restarts the sequence. At the edge ``t_0`` where
it is applied, the Walsh cycle still being integrated (with an old offset of
0, the cycle that ends at ``t_0``) is discarded: its last dwell is not
integrated further and it is not read out. Integration starts again with
dwell 0 under the new offset, and a readout in progress goes on until the
swap that ends the first cycle under the new offset. A load that leaves
``offset`` unchanged loses no cycle.

Block to host
~~~~~~~~~~~~~

======== ====== ====== ===========================================================
Type     Name   ``N``  Body
======== ====== ====== ===========================================================
8        result 2+4M   meta 0, meta 1, then ``M`` sums for state 0, 1, 2 and 3
9        status 4      counters
======== ====== ====== ===========================================================

``M`` is ``L + 4`` for a receiver (one-bit slots 0 to ``L - 1``, then two-bit slots
0 to 3) and 17 for the power sums (receivers 0 to 15, then the reference).

========= ============================================================================
Word      Fields
========= ============================================================================
meta 0    ``[31:16]`` Walsh cycle number, ``[15:8]`` configuration number,
          ``[7]`` an overrun was counted since the previous readout started,
          ``[6:5]`` zero, ``[4:0]`` source
meta 1    ``[31:20]`` dwell ``D``, ``[19:15]`` to ``[4:0]`` dwells of state 3, 2, 1, 0
status 0  ``[31:16]`` CRC errors, ``[15:0]`` header errors
status 1  ``[31:16]`` range errors, ``[15:0]`` refused commits
status 2  ``[31:16]`` overruns, ``[15:0]`` applied commits
status 3  ``[31:16]`` Walsh cycle number, ``[15:8]`` configuration number, ``[7:0]`` offset
========= ============================================================================

A state with no dwell in the cycle reads as zero sums with a count of zero.
Every counter is 16 bits and wraps. The header, CRC and range error counters
clear on either functional reset, the other counters on ``rst_sample_n``
alone. Walsh cycles are numbered from 0 after a sample-domain reset, a
discarded cycle included. The configuration number is 0 after reset and
increments at every applied load. Meta words and the status packet describe
the cycle whose results they carry, from a copy taken at its end.

Resets
------

Each reset asserts asynchronously and is released through a synchronizer in its
own domain. No port accepts a transfer while the logic behind it is in reset.
A packet taken just before a functional reset takes effect before the reset
acts or is lost.

================= ========================================================================
Reset             Effect
================= ========================================================================
``rst_sample_n``  Configuration returns to its reset values, the sequence restarts at
                  dwell 0 of Walsh cycle 0 after release, with ``t_0`` at most five
                  rising edges of ``clk_sample`` after it, and the readout FIFO clears.
                  ``link_in_ready`` is low during the reset, and the decoder drops a packet
                  in progress. The link output holds any offered word until it is taken,
                  then completes the packet in progress with zero words and an error
                  trailer.
``rst_link_n``    The decoder and link output reset, ``link_in_ready`` and ``link_out_valid``
                  are low, and the readout FIFO clears. A cycle whose packets have not
                  all left is abandoned and counted as an overrun, and a cycle that
                  completes during the reset is skipped without one. A reset less than
                  three ``clk_sample`` cycles after a cycle's last word has left can
                  still count an overrun. Readout starts again
                  with the next cycle that completes after the reset. The write count
                  clears and, unless an accepted commit is waiting, every shadow register
                  is restored from its active value. Outside MBIST the sample domain
                  keeps running.
``trst_n``        The test access port resets to Test-Logic-Reset with IDCODE selected.
================= ========================================================================

The readout FIFO is reset as one unit: either functional reset clears both of
its pointers, and neither side moves until both domains are out of reset.

After ``rst_link_n`` rises, the link domain leaves reset only once the readout
FIFO's read clock runs on ``clk_link`` again and both sides of the FIFO are out
of reset. ``link_in_ready`` and ``link_out_valid`` are therefore low at the
first ten rising edges of ``clk_link`` after ``rst_link_n`` rises. After MBIST
they are low until the functional resets are released (Test access port).

Test access port
----------------

The port follows IEEE 1149.1 with a 4-bit instruction register (capture value
``0b0101``).

=========== ====== ===============================================================
Instruction Code   Data register
=========== ====== ===============================================================
IDCODE      0001   32 bits, ``0x0CA1C001``
MBIST       1000   20 bits: update ``[0]`` starts a run; capture ``[0]`` done,
                   ``[1]`` any failure, ``[19:2]`` failure of each SRAM
BYPASS      1111   1 bit; every unlisted code also selects it
=========== ====== ===============================================================

While MBIST is the current instruction both functional domains are held in
reset and the readout FIFO's read port runs on ``clk_sample``. A run tests
every SRAM with a March C- algorithm at full speed. Failure bits 0 to 15 are
the receivers' SRAMs, bit 16 the power SRAM and bit 17 the readout FIFO.
Selecting another instruction ends the mode, restores the read clock and
releases both resets, after which the block behaves as after a reset of both
domains.

Bit 0 of the MBIST register is written at every Update-DR. A run starts when
it changes from 0 to 1, and writing 0 stops a run in progress, which then never
reports done. The captured value reads 0 once MBIST is selected and from the
start of each run until that run has finished, and then holds the run's result
until the next run starts. A run makes ten accesses to each of the 256 words of
every SRAM, one per ``clk_sample`` cycle, so done reads 0 at any Capture-DR
less than 2,560 ``clk_sample`` cycles after the Update-DR that started the run.
It reads 1 at every Capture-DR from 2,600 ``clk_sample`` cycles plus 4 ``tck``
cycles after that Update-DR.

The length of a run started from the port is fixed. The start reaches the
march engines through a two-stage synchronizer, and the last engine raises
its done at the rising edge of ``clk_sample`` 2,570 cycles after the second
rising edge of ``clk_sample`` that follows the rising edge of ``tck`` leaving
Update-DR. Done returns to ``tck`` through a two-stage synchronizer and the
result register, so a Capture-DR reads done as 1 exactly when at least three
rising edges of ``tck`` come after that ``clk_sample`` edge and before the
rising edge of ``tck`` that leaves Capture-DR. This holds for every run
started from the port that no reset interrupts.

The mode begins and ends at fixed rising edges of ``tck`` once the clock
switch of the readout FIFO can settle between them, which a low phase of
``tck`` of 1 us allows. The first rising edge of ``tck`` after the one
leaving Update-IR with MBIST applies the functional resets. After the rising
edge leaving Update-IR with another instruction, the functional resets are
released at the fourth rising edge of ``tck`` and not before it, or, while
``rst_link_n`` is low, once it rises.

A scan that goes from Capture-DR to Update-DR without passing Shift-DR writes
the captured bit 0 back. It therefore stops a run that has not finished, and
after a finished run has been stopped it starts a new one. Two Update-DRs are
at least 4 ``tck`` cycles (27 ``clk_sample`` cycles) apart, which is the
soonest a run can start again after a stop, and every run started from the
port is a full run.

Leaving the mode, whether by another instruction, Test-Logic-Reset or
``trst_n``, abandons a run in progress and clears bit 0 and the result. The
next entry therefore reads 0, and its first write of 1 starts a run. A reset of
the sample domain during the mode stops the march engines and leaves bit 0 as
it is. A run that has not finished, or one started during the reset, starts
from its beginning when ``rst_sample_n`` rises, and the bounds on done then
count from that edge. A run that has finished keeps its result. A reset of the
link domain does not disturb a run.

Partition march pins
--------------------

Each partition ``rxquad`` tests its four SRAMs through its pins ``bist_run``,
``bist_done`` and ``bist_fail[3:0]`` (bit ``i`` for its receiver ``i``). At these
pins a start is the edge of ``clk_sample`` at which ``bist_run`` is first
sampled high, a stop the edge at which it is first sampled low, and cycle
``n`` of a run is the edge ``n`` cycles after its start.

============================================ ====== ============================================
Figure                                       Cycles Counted from
============================================ ====== ============================================
``bist_done`` low up to and including cycle  2,559  the last start
``bist_done`` high from cycle                2,600  the last start, while ``bist_run`` stays high
``bist_done`` low from cycle                 2      a stop, until a later march has run in full
a start is taken at the latest in cycle      8      the stop before it, at once if later
============================================ ====== ============================================

A start is always taken, whatever the spacing after the stop before it, from
one cycle up, and wherever that stop fell in a run: in the entry just after a
start, in the march, in its last cycles or after done. A start that comes
less than 8 cycles after a stop, while the engine still enters or drains, may
wait for the drain until 8 cycles after the stop. The march it begins runs in
full, and ``bist_done`` rises in the same cycle of the run as after a start
with no stop in the 8 cycles before it, later only by that wait. The bounds
in the table hold for every start. While ``bist_done`` is high,
``bist_fail[i]`` is high if SRAM ``i`` failed in the march since the last
start. While it is low, ``bist_fail`` may show a march in progress or one that
was stopped.

A stop ends the run. Until the second cycle after it the pins still show the
run as if it had not stopped, so a march that ends just then may raise
``bist_done`` for a cycle. From that cycle ``bist_done`` is low until a
later march has run in full, and a stop after done clears ``bist_fail``
with it. The top drives ``bist_run`` from the MBIST register, whose start
comes at least 27 cycles after a stop, so no start from the port waits.

Scan
----

In scan shift ``scan_en`` and ``scan_mode`` are high and both functional clocks
run at 25 MHz. Eight chains run from ``scan_in[k]`` to ``scan_out[k]``. In
functional operation ``scan_en`` and ``scan_mode`` are low and ``scan_out`` is 0.

Microarchitecture
=================

The top level ``calcorr`` holds the sample datapath around four instances of
the partition ``rxquad`` (``u_rxquad0`` to ``u_rxquad3``, west to east), the
link unit at the east end and the test unit at the west end. This chapter
fixes the module boundaries and the signals between units. Port behaviour is
in the interface chapter.

Modules
-------

================== ======================================================================
Module             Content
================== ======================================================================
calcorr_pkg        sizes (``ONEBIT_LAGS``, word counts, pipeline depths), register map
calcorr            top level: I/O staging, instances, wiring
ref_broadcast      reference requantization and balanced broadcast with sequencer controls
walsh_seq          Walsh sequencer, ``fe_`` outputs, windows, commit application
cfg_unit           top shadow and active registers, load count, write broadcast
power_det          17 power detectors and the power SRAM with its dump
readout_seq        readout sequencer and packetizer with CRC, request chain
crc32_word         one-word CRC-32 step, shared by the packetizer and the link output
rxquad             partition: four receiver slices, reference delay line, responder, BIST
rx_slice           one receiver: FIR, requantizer, correlator delay, lag accumulators, dump
sram_2p_256x32     SRAM wrapper with the pin-edge read register and BIST port selection
mbist_engine       March C- engine for one to four SRAMs
link_unit          packet decoder, configuration crossing, readout FIFO, link output
test_unit          TAP, BIST controller, reset synchronizers, FIFO read-clock mux
sync_bit           two-flop synchronizer wrapper
reset_sync         reset synchronizer wrapper (asynchronous assert, synchronous release)
clock_mux          glitch-free clock multiplexer wrapper
clock_gate         latch-based clock gate wrapper with test enable
================== ======================================================================

Shared wrappers
---------------

``sram_2p_256x32`` holds one ``RM_IHPSG13_2P_256x32_c2_bm_bist`` (instance
``u_mem``). Port A reads and port B writes. Read data is captured in a register
at the macro's pin edge, so it is valid two cycles after the read is issued.
Each BIST clock pin shares the net of its functional clock pin, and both
``*_DLY`` pins are tied high.

============================================================= === =========================================================
Port                                                          Dir Description
============================================================= === =========================================================
``rd_clk``, ``wr_clk``                                        in  port A and port B clocks
``rd_en``, ``rd_addr[7:0]``                                   in  read request (port A)
``rd_data[31:0]``                                             out registered read data, two ``rd_clk`` cycles after request
``wr_en``, ``wr_addr[7:0]``, ``wr_data[31:0]``                in  write request (port B)
``bist_en``                                                   in  BIST owns both ports (static during a run)
``bist_rd_en``, ``bist_rd_addr[7:0]``                         in  BIST read
``bist_wr_en``, ``bist_wr_addr[7:0]``, ``bist_wr_data[31:0]`` in  BIST write
``scan_en``                                                   in  test enable of the read-data register's clock gate
============================================================= === =========================================================

The read-data register is clocked only in the cycle after a read, functional
or BIST, through a clock gate enabled by a one-bit registered read flag. The
macro holds its output between reads, so the register's value is the same as
when it was clocked in every cycle.

``mbist_engine #(NUM)`` has the ports ``clk``, ``rst_n``, ``run``, ``done``,
``fail[NUM-1:0]``, the shared BIST outputs ``bist_en``, ``bist_rd_en``,
``bist_rd_addr[7:0]``, ``bist_wr_en``, ``bist_wr_addr[7:0]``,
``bist_wr_data[31:0]``, ``rd_data[NUM*32-1:0]`` from the wrappers and
``scan_en``. Its registers sit behind one clock gate that is enabled from
``run`` until the engine is idle again, so every cycle of a test is clocked. It runs
on ``clk`` with its own reset ``rst_n`` (the base sample reset, not held by
BIST). It starts on the rising edge of ``run``, drives
the BIST ports of its ``NUM`` SRAMs together, compares each ``rd_data``, and
raises ``done`` at the end. ``done`` and the sticky ``fail[NUM-1:0]`` hold until
``run`` falls. It keeps every memory enable low for a cycle before and after
``bist_en`` changes.

Clock gates
-----------

Every module with a gated bank takes ``scan_en`` as its last input, and each
bank sits behind a ``clock_gate`` instance named ``u_gate_<bank>``, whose
gated clock is ``<bank>_clk`` and whose enable is ``<bank>_load`` or the
bank's load condition (Plan, Clock gating). A gated register is written
unconditionally in its process. The split accumulators are the lower parts
``onebit_lower``, ``twobit_lower`` and ``lower`` of ``power_det``, clocked in
every cycle, and one upper part ``upper`` per sum in a generate block behind
its own gate. The gate of every bank with a reset is also enabled while that
reset is asserted, so that a simulation that starts with the reset low, and
so sees no reset edge, still gives the bank its reset value.

Internal interfaces
-------------------

Configuration items, sample domain, from ``link_unit`` to ``cfg_unit``:
``cfg_valid``, ``cfg_ready``, ``cfg_commit``, ``cfg_addr[7:0]``,
``cfg_data[31:0]``. An item moves when valid and ready are both high. A write
item is one checked write packet. A commit item carries the expected count in
``cfg_data[7:0]``, and ``cfg_unit`` raises ``cfg_ready`` for it only when the
load has been applied or refused. The crossing in ``link_unit`` holds its
acknowledge from the take of an item until the item has moved, and the link
side sends the next item only once that acknowledge has fallen, also after a
link-domain reset. The decoder therefore stalls behind a waiting commit.

Readout words, sample domain, from ``readout_seq`` to ``link_unit``:
``fifo_wr_en``, ``fifo_wr_data[31:0]``, and ``fifo_free[8:0]``, the number of
free places as seen from the write side. A place is free again once its word
has left the link output. The sequencer writes only into places that it has
reserved. ``fifo_flush`` is high in the sample domain while the FIFO
is held in reset by the link-domain reset. The sequencer then drops its
readout, counts an overrun if a cycle's packets have not all left, skips a
cycle that completes during the flush, and starts again with the next cycle
that completes after it.

Error counters, sample domain, from ``link_unit``: ``err_header[15:0]``,
``err_crc[15:0]``, ``err_range[15:0]``. They are counted in the link domain and
copied across by a handshake with held data, so the copy lags by a few cycles.

Test and resets, from ``test_unit``: ``rst_sample_sync_n`` (functional sample
reset, also held while MBIST is selected), ``rst_link_sync_n`` (link reset,
also held during MBIST), ``rst_bist_n`` (sample reset for the BIST engines,
not held by MBIST), ``clk_fifo_rd`` (``clk_link``, or ``clk_sample`` during MBIST),
``bist_mode`` (sample domain, MBIST selected), ``bist_run`` (sample domain).
Back to ``test_unit``: ``bist_done[4:0]`` (partitions 0 to 3, then the top
engine) and ``bist_fail[17:0]``. In scan mode ``scan_mode`` holds every reset
synchronizer output high and the clock mux on ``clk_link``.

The FIFO's BIST ports are brought out of ``link_unit`` so that the top engine
in ``calcorr`` tests the power SRAM and the FIFO SRAM together.

``link_unit`` ports: ``clk_sample``, ``clk_link``, ``clk_fifo_rd``,
``rst_sample_sync_n``, ``rst_link_sync_n``, the six ``link_`` ports, the
configuration items (``cfg_valid``, ``cfg_ready``, ``cfg_commit``, ``cfg_addr``,
``cfg_data``), ``fifo_wr_en``, ``fifo_wr_data``, ``fifo_free``, ``fifo_flush``,
``err_header``, ``err_crc``, ``err_range``, and the FIFO SRAM's BIST ports
``fifo_bist_en``, ``fifo_bist_rd_en``, ``fifo_bist_rd_addr``, ``fifo_bist_wr_en``,
``fifo_bist_wr_addr``, ``fifo_bist_wr_data`` (inputs) and ``fifo_bist_rd_data``
(output, the wrapper's registered read data).

``test_unit`` ports: ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``, ``clk_sample``,
``clk_link``, ``rst_sample_n``, ``rst_link_n``, ``scan_mode``, and the outputs
``rst_sample_sync_n``, ``rst_link_sync_n``, ``rst_bist_n``, ``clk_fifo_rd``,
``bist_mode``, ``bist_run``, with the inputs ``bist_done[4:0]`` and
``bist_fail[17:0]``.

Partition boundary
------------------

Every ``rxquad`` port is registered inside the partition next to its pin, and
every top-level signal into a partition leaves a register of the top. Sample
``n`` is the sample captured by the top's input register at edge ``n``.

============================================================= === ===== ================================================================================
Port                                                          Dir Edge  Description
============================================================= === ===== ================================================================================
``clk_sample``                                                in  south sample clock, pin at the centre of the south edge
``rst_sample_n``                                              in  south functional reset, synchronized in the top
``rst_bist_n``                                                in  south reset of the march engine
``part_id[1:0]``                                              in  south tied to the instance number
``rx_data[23:0]``                                             in  south ``x(n)`` of receivers ``4p`` to ``4p+3``, in the cycle after edge ``n``
``aligned_data[31:0]``                                        out north ``y(n)`` of the four receivers, after edge ``n + 5``
``ref_q[1:0]``                                                in  south reference of sample ``n``: ``[1]`` negative, ``[0]`` magnitude above ``thr_ref``
``ctl_integrate``                                             in  south receiver sample ``n`` lies in a correlation window
``ctl_dump``                                                  in  south high for ``n`` one past the end of a correlation window
``ctl_state[1:0]``, ``ctl_half``, ``ctl_first``               in  south state, half and first-dwell flag of the dwell that the dump closes
``ctl_apply``                                                 in  south active coefficients and thresholds take the shadows from sample ``n``
``ctl_revert``                                                in  south shadows take the active values
``cfg_we``, ``cfg_addr[7:0]``, ``cfg_data[31:0]``             in  south configuration write, decoded with ``part_id``
``req_valid_in``, ``req_rx_in[3:0]``, ``req_addr_in[7:0]``    in  east  read request from the east neighbour or the sequencer
``req_valid_out``, ``req_rx_out[3:0]``, ``req_addr_out[7:0]`` out west  the request, ``HOP_CYCLES`` cycles later
``rsp_valid_in``, ``rsp_data_in[31:0]``                       in  west  response words from the west neighbour
``rsp_valid_out``, ``rsp_data_out[31:0]``                     out east  the neighbour's words and this partition's own
``bist_run``                                                  in  west  start of a march run
``bist_done``, ``bist_fail[3:0]``                             out west  march result, one fail bit per receiver SRAM
``scan_en``, ``scan_mode``, ``scan_in[7:0]``                  in  west  scan controls and chain inputs
``scan_out[7:0]``                                             out east  chain outputs
============================================================= === ===== ================================================================================

``ref_q`` and the ``ctl_`` signals of sample ``n`` reach the partition pins
``REF_LEAD`` cycles after ``rx_data`` of the same sample (``calcorr_pkg``). A
partition answers a request whose ``req_rx_in[3:2]`` equals ``part_id``; its word
leaves on ``rsp_data_out`` ``RSP_LATENCY`` cycles after the request is on its
``req_*_in`` pins. A request or a word passes a partition that does not answer
in ``HOP_CYCLES`` cycles from pin to pin, through its input register and its
output register. The sequencer issues
no request that reaches a partition while a dump uses its SRAM's read port.

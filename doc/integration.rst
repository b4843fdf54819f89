Integration notes
=================

``calcorr`` is delivered as one hard block, a strip of 5,851.20 x 975.24 um
that contains four placed instances of the partition ``rxquad``. It sits
between the ADC capture block to the south and the visibility correlator to
the north, and it is integrated as a single macro. The partition views are
needed only to rebuild the block.

State of delivery
-----------------

The design is not signed off. Both levels are routed to GDS, and the run
table of the repository lists what each whole sign-off run passed and what
is still open. The outline, the tap positions and the partition outline are
fixed at RTL freeze (Plan, RTL freeze). Clock latencies in this chapter are
the plan's bounds, and the Liberty views of the routed block replace them.

Views
-----

The block is handed over in the following views, each for the top and for
the partition.

======= =========================================================== =======================================
View    Content                                                     Produced from
======= =========================================================== =======================================
GDS     block with its partitions merged, and the partition         routed layout
LEF     outline, pins, obstructions, supply taps on TopMetal2       routed layout
Liberty slow corner (1.08 V, 125 C) and fast corner (1.32 V, -40 C) routed layout, one corner a session
netlist Verilog after scan stitching, partitions as instances       routed layout
SPEF    nominal extraction                                          routed layout
SDC     one per mode: ``func``, ``shift`` and ``bist``              constraints of each mode
======= =========================================================== =======================================

The SRAM's fast model is characterized at -55 C, not at the -40 C of the
standard cells, so the fast corner combines the two temperatures. Note this
when the chip's hold analysis uses the block's fast view.

Pins and supplies
-----------------

The pin plan is given in Plan, Pins. The ADC's sample pins must face
``adc_rx_data`` of each receiver under its slice, and the visibility
correlator's inputs must face ``aligned_data`` above the same slice, because
the block registers each stream beside its pins and has no wire budget for a
long run inside it.

The block routes signals up to TopMetal1 and uses TopMetal2 for its own power
grid. Each of VDD and VSS enters at six TopMetal2 taps on the strap pair along
the centreline of the strip, at ``x = (2k + 1) W / 12`` for ``k`` = 0 to 5,
where the chip's straps must cross. The chip must not route signals over the
block on TopMetal2. The IR budget of the block assumes ideal supplies at the
six taps, so the drop of the chip's grid up to the taps is not part of the
block's 2%.

Clocks
------

============== ========================== ===================================================
Clock          Entry                      Latency to expect at the slow corner
============== ========================== ===================================================
``clk_sample`` centre of the south edge   up to about 2.2 ns to any register, about 1.5 ns to
                                          the ``fe_`` output registers
``clk_link``   east end                   a short local tree
``tck``        west end                   a short local tree
============== ========================== ===================================================

The latencies are the plan's bounds (Plan, Clock tree), and the values in the
Liberty view replace them once the clock tree is built. All port delays are
specified against the clock at the block's pin, so the chip's tree must
deliver ``clk_sample`` to the ADC capture block, the visibility correlator and
this block with the skew that those budgets assume. The block divides no
clock. In scan shift both functional clocks are driven at 25 MHz from the
chip.

Resets and test pins
--------------------

Both functional resets are asserted at power-up and released while their
clocks run, in either order. The Walsh sequence starts at dwell 0 once
``rst_sample_n`` is released, and the readout FIFO moves once both are
released. Either functional reset may be asserted alone at any time, with the
effects given in Interface, Resets.

``trst_n`` must be asserted at power-up. A TAP left to power up in an
arbitrary state could select MBIST, which holds both functional domains in
reset. ``scan_en`` and ``scan_mode`` must be held low in functional
operation.

Link
----

The link framing and the packets are given in Interface, Packet format. The
host side must observe the following.

* A word offered on ``link_in_data`` stays there with ``link_in_valid`` high
  until it is taken.
* After a commit, ``link_in_ready`` can stay low until the load is applied at
  the next Walsh-cycle boundary, for up to one Walsh cycle (Plan,
  Configuration path).
* A refused commit leaves the configuration unchanged, so the load must be
  sent again in full.
* Every trailer must be checked. An inverted CRC marks a packet completed
  with zero words (Interface, Results), and the packet after it is good.
* A link-domain reset cuts a packet on ``link_out_data`` without its trailer.
  The host's side of the link should be reset with ``rst_link_n``, or it must
  hunt for the next valid header as the block's decoder does.

The time for which the host may hold ``link_out_ready`` low in each Walsh
cycle without losing results is derived in Plan, Readout.

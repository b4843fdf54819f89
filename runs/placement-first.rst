First placement of both levels
==============================

Both levels were synthesized at full size (24 one-bit lags) and taken through
floorplan, macro and pin placement, scan flop swap, power grid, global
placement, scan stitching and detailed placement with the scripts in
``flow/``. The pictures ``rxquad_placed.png`` and ``calcorr_placed.png`` in this
folder were made by ``flow/image.tcl`` from the placed DEF, with the supply
straps hidden.

Outline
-------

The partition outline was derived from its synthesized cell area, counting
every flop as its scan version, at 52% of the core less the SRAMs and their
halos. That gave 1,336.32 x 800 um, wider than the planned 1,250 um because
24 lags were chosen. The top is 5,993.28 x 950 um (6.3:1) with four
partitions, channels of 29.76 um, a north band of 42.9 um and a south band of
98.3 um, which holds nearly all of the top's logic.

Placed results
--------------

========================= ============ ============
Figure                    rxquad       calcorr
========================= ============ ============
cells                     18,833       15,529
flops, all scan           3,103        2,768 of 2,860
buffers from repair       1,487        3,661
utilization               55.0%        --
setup WNS / TNS           +0.835 / 0   +0.215 / 0
hold WNS (ideal clocks)   +0.547       +0.754
global route overflow     1 track      556 tracks
========================= ============ ============

The whole block is 4 x 18,833 + 15,529 = 90,861 placed cells.

Cause and fix
-------------

The first top-level placement met setup by only +0.021 ns. Three paths
were close:

* The synchronized sample reset left the test unit at the west end and
  reached every flop of the strip in one cycle (+0.07 to +0.13 ns).
* The readout packetizer selected the next FIFO word and ran it through the
  CRC step in one cycle, about 30 levels (+0.08 ns).
* ``scan_en`` is free in functional timing and fans out to every scan flop
  over 6 mm (+0.02 ns).

The RTL now registers the reset release once per partition, at the centre and
at the east end, and takes the CRC from a registered word. The top's WNS rose
to +0.215 ns, and the worst path is now the release of the BIST engines' reset
from the west end. ``scan_en`` remains free in functional timing.

The first top placement overflowed by about 117,000 tracks, with 26% of the
die over capacity, because the placer spread the top's logic over the whole
strip. Regions that keep each register in its band or end for the first
placement pass, no rows in the channels, and the spare height given to the
south band brought it to the figure above, with no edge over 106%.

IR estimates
------------

The placed designs were analysed for static drop at the typical corner with
every net toggling in half of the cycles, because no power-virus activity from
a netlist exists yet. The partition drops 2.0 mV on VDD and 5.1 mV on VSS
against its share of 7.2 mV (0.6%), and the top 5.8 and 5.9 mV against 12 mV
(1.0%), fed at its six taps. These figures are estimates and will be replaced
by the sign-off runs on the power-virus workload.

Not run
-------

Clock trees, hold repair, routing, GDS and every sign-off check after
placement. Timing is with ideal clocks and placement parasitics.

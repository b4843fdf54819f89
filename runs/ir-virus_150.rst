Static IR drop at the power-virus activity
==========================================

Written by scripts/ir_report.py for ``make ir-maps`` at commit c6c1184.

The testbench's power-virus run (full-scale uncorrelated noise on every input,
dwell 512, readout streaming) is played on the flat routed netlist at the
typical corner. The activity of its second Walsh cycle, the window of the power
check, is written as SAIF for the top and for each partition copy, whose powers
lie between 18.84 and 19.05 mW. Each level's timer session reads its own routed
database, extracted parasitics and SAIF, and gives every cell its power, each
copy on its own activity.

Both levels are solved as one grid per rail. The top's routed layout holds each
copy's cells and supply wiring in place of the copy, so a copy's Metal5 and
TopMetal1 grid joins its supply pins as drawn, and the top's TopMetal2 lands on
them through its own TopVia2. Fill, decap and antenna cells are left out. Each
rail is fed at its six taps, each over a square as wide as the TopMetal2
landing stripe under it, with the kit's layer resistances. A zero-power probe
sits on TopMetal1 under every TopVia2 where the top lands on a copy, and gives
the drop at the copy's supply pins.

On the SAIF the timer gives the top's cells 18.61 mW against 18.37 mW from the
played energy, and the copies 18.93 to 19.15 mW, because it shares a cell's
internal power among its inputs by their activity. The solve draws 94.72 mW in
all.

Worst cells
-----------

Drops are at the virus power, and the percentages at 1.25 times it. The last
columns give the distance to the nearest tap and the cells within 20 um.

====  =========  ====================================  ==================  =============  =========  ==========  ========  =====================================================  ================
Rail  Over       Cell                                  Level               Place (um)     Drop (mV)  x 1.25 (%)  Tap (um)  Cells within 20 um                                     Their power (uW)
====  =========  ====================================  ==================  =============  =========  ==========  ========  =====================================================  ================
VDD   strip      ``partition_delay_u_rxquad3_016205``  calcorr             4725.4, 100.2  1.709      0.178       527       14 registers, 2 clock buffers, 20 logic cells          127
VDD   top's own  ``partition_delay_u_rxquad3_016205``  calcorr             4725.4, 100.2  1.709      0.178       527       14 registers, 2 clock buffers, 20 logic cells          127
VSS   strip      ``clkbuf_leaf_5_clk_sample``          rxquad (u_rxquad0)  423.6, 534.9   1.924      0.200       96        6 registers, 2 clock buffers, 36 logic cells, 1 macro  136
VSS   top's own  ``load_slew12784``                    calcorr             5.0, 413.9     1.605      0.167       508       3 logic cells                                          11
====  =========  ====================================  ==================  =============  =========  ==========  ========  =====================================================  ================

Shares of the levels
--------------------

The top's own drop is the worst over its own cells and the copies' supply pins,
against its share of 1% at the virus power. A partition cell's own part is its
drop less the drop at the nearest landing on its copy, against the partition's
share of 0.6%.

====  ================  =====================  =============  =====================  ===================
Rail  Top's cells (mV)  Copies' pins (mV)      Top's own (%)  Partition's own (mV)   Partition's own (%)
====  ================  =====================  =============  =====================  ===================
VDD   1.709             1.222 (``u_rxquad3``)  0.142          0.608 (``u_rxquad3``)  0.051
VSS   1.605             1.622 (``u_rxquad0``)  0.135          0.659 (``u_rxquad2``)  0.055
====  ================  =====================  =============  =====================  ===================

=============  ==========  ==============  ==============  ============  ==============  ==============  ============
Copy           Power (mW)  VDD pins (mV)   VDD cells (mV)  VDD own (mV)  VSS pins (mV)   VSS cells (mV)  VSS own (mV)
=============  ==========  ==============  ==============  ============  ==============  ==============  ============
``u_rxquad0``  18.98       0.039 to 0.742  1.026           0.583         0.065 to 1.622  1.924           0.556
``u_rxquad1``  19.05       0.056 to 0.715  1.084           0.523         0.050 to 1.183  1.649           0.623
``u_rxquad2``  18.93       0.038 to 1.022  1.329           0.576         0.043 to 1.085  1.727           0.659
``u_rxquad3``  19.15       0.046 to 1.222  1.505           0.608         0.122 to 1.345  1.869           0.655
=============  ==========  ==============  ==============  ============  ==============  ==============  ============

Pins give the least and most drop over a copy's landings, cells the worst cell
of the copy.

Ends and crossings
------------------

Each crossing of the chip's strap pairs spans a sixth of the strip around its
taps. The west end (x below 100 um) and east end (x above 5,400 um) are the
top's own area beyond the outer copies, and the first and sixth crossings are
given without them.

==========  ============  ========  ==========  ====================================  ========  ==========  ===================================================================
Region      x (um)        VDD (mV)  x 1.25 (%)  VDD worst cell                        VSS (mV)  x 1.25 (%)  VSS worst cell
==========  ============  ========  ==========  ====================================  ========  ==========  ===================================================================
west end    0 to 100      0.338     0.035       ``clkbuf_3_0_0_clk_sample``           1.605     0.167       ``load_slew12784``
crossing 1  100 to 975    1.073     0.112       ``partition_delay_u_rxquad0_016196``  1.924     0.200       ``clkbuf_leaf_5_clk_sample of u_rxquad0``
crossing 2  975 to 1950   1.131     0.118       ``clkbuf_6_2_0_clk_sample``           1.572     0.164       ``gen_receiver[3].u_slice.u_fir.pair_high[1]$_DFF_P_ of u_rxquad0``
crossing 3  1950 to 2926  1.258     0.131       ``partition_delay_u_rxquad1_216199``  1.649     0.172       ``clkbuf_0_clk_sample of u_rxquad1``
crossing 4  2926 to 3901  1.509     0.157       ``partition_clock_u_rxquad0_0``       1.727     0.180       ``clkbuf_0_clk_sample of u_rxquad2``
crossing 5  3901 to 4876  1.709     0.178       ``partition_delay_u_rxquad3_016205``  1.396     0.145       ``clkbuf_0_clk_sample of u_rxquad3``
crossing 6  4876 to 5400  1.432     0.149       ``clkbuf_leaf_2_clk_sample``          1.869     0.195       ``gen_receiver[3].u_slice.u_fir.pair_high[1]$_DFF_P_ of u_rxquad3``
east end    5400 to 5851  1.284     0.134       ``clkbuf_leaf_8_clk_sample``          0.690     0.072       ``_11989_``
==========  ============  ========  ==========  ====================================  ========  ==========  ===================================================================

The middle crossings (2 to 5) reach at most 1.709 mV on VDD and 1.727 mV on
VSS. The west end with the first crossing reaches 1.073 mV on VDD and 1.924 mV
on VSS, the east end 1.284 mV on VDD and 0.690 mV on VSS.

Tap currents
------------

The current into each tap is summed over the wires and vias that leave its
square, west to east.

====  ==========  ==========  ==========  ==========  ==========  ==========  ========
Rail  Tap 1 (mA)  Tap 2 (mA)  Tap 3 (mA)  Tap 4 (mA)  Tap 5 (mA)  Tap 6 (mA)  Sum (mA)
====  ==========  ==========  ==========  ==========  ==========  ==========  ========
VDD   8.41        13.27       14.40       11.09       13.38       18.40       78.94
VSS   17.82       14.44       13.54       11.92       17.86       3.37        78.94
====  ==========  ==========  ==========  ==========  ==========  ==========  ========

Bridges
-------

Each bridge's current is the largest, along it, of the currents through its
TopMetal1 at one point; the drop is that current over the bridge's whole
length, an upper bound.

====  ==================  ================  ==========  ============  ==================  =======================
Rail  x (um)              y (um)            Width (um)  Current (mA)  At 1.25 times (mA)  Drop at 1.25 times (mV)
====  ==================  ================  ==========  ============  ==================  =======================
VDD   5328.60 to 5433.60  65.42 to 79.20    13.78       1.23          1.54                0.246
VDD   5328.60 to 5433.60  953.17 to 966.96  13.79       1.60          1.99                0.319
VSS   417.60 to 522.60    30.42 to 44.20    13.78       1.24          1.55                0.248
VSS   417.60 to 522.60    934.38 to 948.17  13.79       1.12          1.41                0.225
====  ==================  ================  ==========  ============  ==================  =======================

Margin
------

====  =====================  =========  =============  =========  ===================  =========
Rail  Worst cell x 1.25 (%)  Limit (%)  Top's own (%)  Share (%)  Partition's own (%)  Share (%)
====  =====================  =========  =============  =========  ===================  =========
VDD   0.178                  2          0.142          1          0.051                0.6
VSS   0.200                  2          0.135          1          0.055                0.6
====  =====================  =========  =============  =========  ===================  =========

Both rails meet the specification's 2% per rail and both levels' shares.

The current work aims at 1% for the worst cell at 1.25 times and 1% for the
top's own drop at the virus power: VDD worst cell 0.178% at 1.25 times against
1% (met), top's own 0.142% against 1% (met); VSS worst cell 0.200% at 1.25
times against 1% (met), top's own 0.135% against 1% (met).

Layer resistances
-----------------

The solve takes the kit's sheet and cut resistances, in ohms per square or per
cut.

=========  ======
Layer      Kit
=========  ======
Cont       22
Metal1     0.135
Via1       20
Metal2     0.103
Via2       20
Metal3     0.103
Via3       20
Metal4     0.103
Via4       20
Metal5     0.103
TopVia1    4
TopMetal1  0.021
TopVia2    2.2
TopMetal2  0.0145
=========  ======

Sign-off
--------

The sign-off solves each level alone on activity of its own, and joins all of a
partition's pins of one net into one node. Its worst drop stands beside the
level's own drop here, the top's with the copies' pins and the partition's own
part.

=======  ====  =============  =============  =========
Level    Rail  Sign-off (mW)  Sign-off (mV)  Here (mV)
=======  ====  =============  =============  =========
calcorr  VDD   108.0          1.150          1.709
rxquad   VDD   21.7           0.716          0.608
calcorr  VSS   108.0          1.020          1.622
rxquad   VSS   21.7           0.478          0.659
=======  ====  =============  =============  =========

At the top's own worst cells the sign-off reads VDD 1.149 mV at
``partition_delay_u_rxquad3_016205``, against 1.709 mV here; VSS 0.488 mV at
``load_slew12784``, against 1.605 mV here.

Pictures
--------

The top's pictures give every cell of the strip with the copies outlined. The
partition's give the own part of the copy with the largest, in its own
coordinates, with its landings as dots.

- ``runs/ir_calcorr_150_VDD.png``
- ``runs/ir_calcorr_150_VSS.png``
- ``runs/ir_rxquad_150_VDD.png``
- ``runs/ir_rxquad_150_VSS.png``


Static IR drop at the power-virus activity
==========================================

Written by scripts/ir_report.py for ``make ir-maps`` at commit 05f6a18.

The testbench's power-virus run (full-scale uncorrelated noise on every input,
dwell 512, readout streaming) is played on the flat routed netlist at the
typical corner. The activity of its second Walsh cycle, the window of the power
check, is written as SAIF for the top and for each partition copy, whose powers
lie between 25.57 and 25.72 mW. Each level's timer session reads its own routed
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

On the SAIF the timer gives the top's cells 22.57 mW against 22.33 mW from the
played energy, and the copies 25.66 to 25.86 mW, because it shares a cell's
internal power among its inputs by their activity. The solve draws 125.66 mW in
all.

Worst cells
-----------

Drops are at the virus power, and the percentages at 1.25 times it. The last
columns give the distance to the nearest tap and the cells within 20 um.

====  =========  ==============================  ==================  =============  =========  ==========  ========  =====================================================  ================
Rail  Over       Cell                            Level               Place (um)     Drop (mV)  x 1.25 (%)  Tap (um)  Cells within 20 um                                     Their power (uW)
====  =========  ==============================  ==================  =============  =========  ==========  ========  =====================================================  ================
VDD   strip      ``clkbuf_0_clk_sample``         rxquad (u_rxquad3)  4699.9, 285.4  2.166      0.226       388       13 registers, 3 clock buffers, 45 logic cells          195
VDD   top's own  ``clkbuf_10_38__f_clk_sample``  calcorr             4646.9, 24.6   2.067      0.215       540       17 registers, 2 clock buffers, 31 logic cells          125
VSS   strip      ``clkbuf_2_0_0_clk_sample``     rxquad (u_rxquad0)  423.6, 387.4   3.025      0.315       131       11 registers, 2 clock buffers, 5 logic cells, 1 macro  264
VSS   top's own  ``load_slew13968``              calcorr             5.0, 410.1     2.507      0.261       508       4 logic cells                                          12
====  =========  ==============================  ==================  =============  =========  ==========  ========  =====================================================  ================

Shares of the levels
--------------------

The top's own drop is the worst over its own cells and the copies' supply pins,
against its share of 1% at the virus power. A partition cell's own part is its
drop less the drop at the nearest landing on its copy, against the partition's
share of 0.6%.

====  ================  =====================  =============  =====================  ===================
Rail  Top's cells (mV)  Copies' pins (mV)      Top's own (%)  Partition's own (mV)   Partition's own (%)
====  ================  =====================  =============  =====================  ===================
VDD   2.067             1.489 (``u_rxquad3``)  0.172          1.112 (``u_rxquad2``)  0.093
VSS   2.507             2.577 (``u_rxquad0``)  0.215          1.464 (``u_rxquad2``)  0.122
====  ================  =====================  =============  =====================  ===================

=============  ==========  ==============  ==============  ============  ==============  ==============  ============
Copy           Power (mW)  VDD pins (mV)   VDD cells (mV)  VDD own (mV)  VSS pins (mV)   VSS cells (mV)  VSS own (mV)
=============  ==========  ==============  ==============  ============  ==============  ==============  ============
``u_rxquad0``  25.66       0.055 to 0.898  1.553           1.073         0.088 to 2.577  3.025           0.726
``u_rxquad1``  25.83       0.075 to 0.884  1.827           1.036         0.064 to 1.512  2.079           0.731
``u_rxquad2``  25.73       0.049 to 1.323  1.916           1.112         0.059 to 1.418  2.145           1.464
``u_rxquad3``  25.86       0.060 to 1.489  2.166           0.747         0.155 to 1.697  2.290           0.745
=============  ==========  ==============  ==============  ============  ==============  ==============  ============

Pins give the least and most drop over a copy's landings, cells the worst cell
of the copy.

Ends and crossings
------------------

Each crossing of the chip's strap pairs spans a sixth of the strip around its
taps. The west end (x below 100 um) and east end (x above 5,400 um) are the
top's own area beyond the outer copies, and the first and sixth crossings are
given without them.

==========  ============  ========  ==========  ========================================  ========  ==========  ========================================
Region      x (um)        VDD (mV)  x 1.25 (%)  VDD worst cell                            VSS (mV)  x 1.25 (%)  VSS worst cell
==========  ============  ========  ==========  ========================================  ========  ==========  ========================================
west end    0 to 100      0.380     0.040       ``load_slew13970``                        2.507     0.261       ``load_slew13968``
crossing 1  100 to 975    1.553     0.162       ``clkbuf_0_clk_sample of u_rxquad0``      3.025     0.315       ``clkbuf_2_0_0_clk_sample of u_rxquad0``
crossing 2  975 to 1950   1.827     0.190       ``clkbuf_2_0_0_clk_sample of u_rxquad1``  1.886     0.196       ``output8364 of u_rxquad0``
crossing 3  1950 to 2926  1.534     0.160       ``clkbuf_0_clk_sample of u_rxquad1``      2.079     0.217       ``_22777_ of u_rxquad1``
crossing 4  2926 to 3901  1.916     0.200       ``clkbuf_3_7_0_clk_sample of u_rxquad2``  2.145     0.223       ``clkbuf_2_1_0_clk_sample of u_rxquad2``
crossing 5  3901 to 4876  2.166     0.226       ``clkbuf_0_clk_sample of u_rxquad3``      1.810     0.189       ``_22777_ of u_rxquad3``
crossing 6  4876 to 5400  2.028     0.211       ``clkbuf_leaf_4_clk_sample``              2.290     0.239       ``output8368 of u_rxquad3``
east end    5400 to 5851  1.916     0.200       ``clkbuf_9_12_0_clk_sample``              1.203     0.125       ``clkbuf_leaf_284_clk_sample``
==========  ============  ========  ==========  ========================================  ========  ==========  ========================================

The middle crossings (2 to 5) reach at most 2.166 mV on VDD and 2.145 mV on
VSS. The west end with the first crossing reaches 1.553 mV on VDD and 3.025 mV
on VSS, the east end 1.916 mV on VDD and 1.203 mV on VSS.

Tap currents
------------

The current into each tap is summed over the wires and vias that leave its
square, west to east.

====  ==========  ==========  ==========  ==========  ==========  ==========  ========
Rail  Tap 1 (mA)  Tap 2 (mA)  Tap 3 (mA)  Tap 4 (mA)  Tap 5 (mA)  Tap 6 (mA)  Sum (mA)
====  ==========  ==========  ==========  ==========  ==========  ==========  ========
VDD   11.75       17.14       18.70       14.05       18.23       24.85       104.72
VSS   23.33       19.30       17.43       15.84       22.94       5.89        104.72
====  ==========  ==========  ==========  ==========  ==========  ==========  ========

Bridges
-------

Each bridge's current is the largest, along it, of the currents through its
TopMetal1 at one point; the drop is that current over the bridge's whole
length, an upper bound.

====  ==================  ================  ==========  ============  ==================  =======================
Rail  x (um)              y (um)            Width (um)  Current (mA)  At 1.25 times (mA)  Drop at 1.25 times (mV)
====  ==================  ================  ==========  ============  ==================  =======================
VDD   5328.60 to 5433.60  64.92 to 78.70    13.78       2.47          3.08                0.493
VDD   5328.60 to 5433.60  953.67 to 967.46  13.79       2.67          3.33                0.533
VSS   417.60 to 522.60    30.92 to 44.70    13.78       2.30          2.88                0.460
VSS   417.60 to 522.60    933.88 to 947.67  13.79       1.84          2.30                0.368
====  ==================  ================  ==========  ============  ==================  =======================

Margin
------

====  =====================  =========  =============  =========  ===================  =========
Rail  Worst cell x 1.25 (%)  Limit (%)  Top's own (%)  Share (%)  Partition's own (%)  Share (%)
====  =====================  =========  =============  =========  ===================  =========
VDD   0.226                  2          0.172          1          0.093                0.6
VSS   0.315                  2          0.215          1          0.122                0.6
====  =====================  =========  =============  =========  ===================  =========

Both rails meet the specification's 2% per rail and both levels' shares.

The current work aims at 1% for the worst cell at 1.25 times and 1% for the
top's own drop at the virus power: VDD worst cell 0.226% at 1.25 times against
1% (met), top's own 0.172% against 1% (met); VSS worst cell 0.315% at 1.25
times against 1% (met), top's own 0.215% against 1% (met).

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
calcorr  VDD   150.0          1.600          2.067
rxquad   VDD   30.4           0.767          1.112
calcorr  VSS   150.0          1.460          2.577
rxquad   VSS   30.4           0.615          1.464
=======  ====  =============  =============  =========

At the top's own worst cells the sign-off reads VDD 1.596 mV at
``clkbuf_10_38__f_clk_sample``, against 2.067 mV here; VSS 0.646 mV at
``load_slew13968``, against 2.507 mV here.

Pictures
--------

The top's pictures give every cell of the strip with the copies outlined. The
partition's give the own part of the copy with the largest, in its own
coordinates, with its landings as dots.

- ``runs/ir_calcorr_150_VDD.png``
- ``runs/ir_calcorr_150_VSS.png``
- ``runs/ir_rxquad_150_VDD.png``
- ``runs/ir_rxquad_150_VSS.png``


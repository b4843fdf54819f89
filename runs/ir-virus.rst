Static IR drop at the power-virus activity
==========================================

Written by scripts/ir_report.py for ``make ir-maps`` at commit 05f6a18.

The testbench's power-virus run (full-scale uncorrelated noise on every input,
dwell 512, readout streaming) is played on the flat routed netlist at the
typical corner. The activity of its second Walsh cycle, the window of the power
check, is written as SAIF for the top and for each partition copy, whose powers
lie between 26.55 and 26.72 mW. Each level's timer session reads its own routed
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

On the SAIF the timer gives the top's cells 21.13 mW against 20.76 mW from the
played energy, and the copies 26.64 to 26.86 mW, because it shares a cell's
internal power among its inputs by their activity. The solve draws 128.23 mW in
all.

Worst cells
-----------

Drops are at the virus power, and the percentages at 1.25 times it. The last
columns give the distance to the nearest tap and the cells within 20 um.

====  =========  ===========================  ==================  =============  =========  ==========  ========  =====================================================  ================
Rail  Over       Cell                         Level               Place (um)     Drop (mV)  x 1.25 (%)  Tap (um)  Cells within 20 um                                     Their power (uW)
====  =========  ===========================  ==================  =============  =========  ==========  ========  =====================================================  ================
VDD   strip      ``clkbuf_7_6_0_clk_sample``  calcorr             5565.4, 413.9  1.993      0.208       234       12 registers, 3 clock buffers, 28 logic cells          142
VDD   top's own  ``clkbuf_7_6_0_clk_sample``  calcorr             5565.4, 413.9  1.993      0.208       234       12 registers, 3 clock buffers, 28 logic cells          142
VSS   strip      ``clkbuf_3_1_0_clk_sample``  rxquad (u_rxquad0)  425.0, 565.1   2.895      0.302       113       9 registers, 3 clock buffers, 27 logic cells, 1 macro  203
VSS   top's own  ``load_slew14310``           calcorr             5.0, 410.1     2.523      0.263       508       4 logic cells                                          11
====  =========  ===========================  ==================  =============  =========  ==========  ========  =====================================================  ================

Shares of the levels
--------------------

The top's own drop is the worst over its own cells and the copies' supply pins,
against its share of 1% at the virus power. A partition cell's own part is its
drop less the drop at the nearest landing on its copy, against the partition's
share of 0.6%.

====  ================  =====================  =============  =====================  ===================
Rail  Top's cells (mV)  Copies' pins (mV)      Top's own (%)  Partition's own (mV)   Partition's own (%)
====  ================  =====================  =============  =====================  ===================
VDD   1.993             1.475 (``u_rxquad3``)  0.166          0.865 (``u_rxquad2``)  0.072
VSS   2.523             2.609 (``u_rxquad0``)  0.217          1.047 (``u_rxquad2``)  0.087
====  ================  =====================  =============  =====================  ===================

=============  ==========  ==============  ==============  ============  ==============  ==============  ============
Copy           Power (mW)  VDD pins (mV)   VDD cells (mV)  VDD own (mV)  VSS pins (mV)   VSS cells (mV)  VSS own (mV)
=============  ==========  ==============  ==============  ============  ==============  ==============  ============
``u_rxquad0``  26.64       0.055 to 0.859  1.399           0.812         0.090 to 2.609  2.895           0.931
``u_rxquad1``  26.83       0.080 to 0.892  1.616           0.797         0.071 to 1.447  2.297           1.012
``u_rxquad2``  26.77       0.050 to 1.335  1.904           0.865         0.065 to 1.450  2.448           1.047
``u_rxquad3``  26.86       0.068 to 1.475  1.970           0.711         0.158 to 1.726  2.334           0.948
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
west end    0 to 100      0.376     0.039       ``load_slew14312``                        2.523     0.263       ``load_slew14310``
crossing 1  100 to 975    1.399     0.146       ``clkbuf_3_5_0_clk_sample of u_rxquad0``  2.895     0.302       ``clkbuf_3_1_0_clk_sample of u_rxquad0``
crossing 2  975 to 1950   1.616     0.168       ``clkbuf_2_1_0_clk_sample of u_rxquad1``  1.987     0.207       ``clkbuf_2_3_0_clk_sample of u_rxquad0``
crossing 3  1950 to 2926  1.338     0.139       ``_13851_ of u_rxquad1``                  2.297     0.239       ``clkbuf_0_clk_sample of u_rxquad1``
crossing 4  2926 to 3901  1.904     0.198       ``clkbuf_3_5_0_clk_sample of u_rxquad2``  2.448     0.255       ``clkbuf_0_clk_sample of u_rxquad2``
crossing 5  3901 to 4876  1.970     0.205       ``_13851_ of u_rxquad3``                  2.097     0.218       ``clkbuf_0_clk_sample of u_rxquad3``
crossing 6  4876 to 5400  1.807     0.188       ``clkbuf_3_5_0_clk_sample of u_rxquad3``  2.334     0.243       ``output9149 of u_rxquad3``
east end    5400 to 5851  1.993     0.208       ``clkbuf_7_6_0_clk_sample``               1.175     0.122       ``fanout17895``
==========  ============  ========  ==========  ========================================  ========  ==========  ========================================

The middle crossings (2 to 5) reach at most 1.970 mV on VDD and 2.448 mV on
VSS. The west end with the first crossing reaches 1.399 mV on VDD and 2.895 mV
on VSS, the east end 1.993 mV on VDD and 1.175 mV on VSS.

Tap currents
------------

The current into each tap is summed over the wires and vias that leave its
square, west to east.

====  ==========  ==========  ==========  ==========  ==========  ==========  ========
Rail  Tap 1 (mA)  Tap 2 (mA)  Tap 3 (mA)  Tap 4 (mA)  Tap 5 (mA)  Tap 6 (mA)  Sum (mA)
====  ==========  ==========  ==========  ==========  ==========  ==========  ========
VDD   11.76       17.61       18.81       14.19       19.16       25.34       106.86
VSS   23.80       18.66       18.38       16.63       23.48       5.91        106.85
====  ==========  ==========  ==========  ==========  ==========  ==========  ========

Bridges
-------

Each bridge's current is the largest, along it, of the currents through its
TopMetal1 at one point; the drop is that current over the bridge's whole
length, an upper bound.

====  ==================  ================  ==========  ============  ==================  =======================
Rail  x (um)              y (um)            Width (um)  Current (mA)  At 1.25 times (mA)  Drop at 1.25 times (mV)
====  ==================  ================  ==========  ============  ==================  =======================
VDD   5328.60 to 5433.60  64.92 to 78.70    13.78       2.62          3.27                0.523
VDD   5328.60 to 5433.60  953.67 to 967.46  13.79       2.56          3.20                0.511
VSS   417.60 to 522.60    30.92 to 44.70    13.78       2.32          2.90                0.465
VSS   417.60 to 522.60    933.88 to 947.67  13.79       1.87          2.34                0.373
====  ==================  ================  ==========  ============  ==================  =======================

Margin
------

====  =====================  =========  =============  =========  ===================  =========
Rail  Worst cell x 1.25 (%)  Limit (%)  Top's own (%)  Share (%)  Partition's own (%)  Share (%)
====  =====================  =========  =============  =========  ===================  =========
VDD   0.208                  2          0.166          1          0.072                0.6
VSS   0.302                  2          0.217          1          0.087                0.6
====  =====================  =========  =============  =========  ===================  =========

Both rails meet the specification's 2% per rail and both levels' shares.

The current work aims at 1% for the worst cell at 1.25 times and 1% for the
top's own drop at the virus power: VDD worst cell 0.208% at 1.25 times against
1% (met), top's own 0.166% against 1% (met); VSS worst cell 0.302% at 1.25
times against 1% (met), top's own 0.217% against 1% (met).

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
calcorr  VDD   154.0          1.430          1.993
rxquad   VDD   32.1           0.515          0.865
calcorr  VSS   154.0          1.370          2.609
rxquad   VSS   32.1           0.461          1.047
=======  ====  =============  =============  =========

At the top's own worst cells the sign-off reads VDD 1.415 mV at
``clkbuf_7_6_0_clk_sample``, against 1.993 mV here; VSS 0.669 mV at
``load_slew14310``, against 2.523 mV here.

Pictures
--------

The top's pictures give every cell of the strip with the copies outlined. The
partition's give the own part of the copy with the largest, in its own
coordinates, with its landings as dots.

- ``runs/ir_calcorr_VDD.png``
- ``runs/ir_calcorr_VSS.png``
- ``runs/ir_rxquad_VDD.png``
- ``runs/ir_rxquad_VSS.png``


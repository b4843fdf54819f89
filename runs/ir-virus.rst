Static IR drop at the power-virus activity
==========================================

Written by scripts/ir_report.py for ``make ir-maps`` at commit 5bfbdce with
local changes.

The testbench's power-virus run (full-scale uncorrelated noise on every input,
dwell 512, readout streaming) is played on the flat routed netlist at the
typical corner. The activity of its second Walsh cycle, the window of the power
check, is written as SAIF for the top and for each partition copy, whose powers
lie between 26.53 and 26.80 mW. Each level's timer session reads its own routed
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

On the SAIF the timer gives the top's cells 21.06 mW against 20.68 mW from the
played energy, and the copies 26.64 to 26.92 mW, because it shares a cell's
internal power among its inputs by their activity. The solve draws 128.17 mW in
all.

Worst cells
-----------

Drops are at the virus power, and the percentages at 1.25 times it. The last
columns give the distance to the nearest tap and the cells within 20 um.

====  =========  ===========================  ==================  =============  =========  ==========  ========  =====================================================  ================
Rail  Over       Cell                         Level               Place (um)     Drop (mV)  x 1.25 (%)  Tap (um)  Cells within 20 um                                     Their power (uW)
====  =========  ===========================  ==================  =============  =========  ==========  ========  =====================================================  ================
VDD   strip      ``clkbuf_7_6_0_clk_sample``  calcorr             5565.4, 413.9  1.996      0.208       234       12 registers, 3 clock buffers, 28 logic cells          142
VDD   top's own  ``clkbuf_7_6_0_clk_sample``  calcorr             5565.4, 413.9  1.996      0.208       234       12 registers, 3 clock buffers, 28 logic cells          142
VSS   strip      ``clkbuf_3_1_0_clk_sample``  rxquad (u_rxquad0)  425.0, 565.1   2.900      0.302       113       9 registers, 3 clock buffers, 27 logic cells, 1 macro  203
VSS   top's own  ``load_slew14310``           calcorr             5.0, 410.1     2.537      0.264       508       4 logic cells                                          12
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
VDD   1.996             1.474 (``u_rxquad3``)  0.166          0.864 (``u_rxquad2``)  0.072
VSS   2.537             2.614 (``u_rxquad0``)  0.218          1.048 (``u_rxquad2``)  0.087
====  ================  =====================  =============  =====================  ===================

=============  ==========  ==============  ==============  ============  ==============  ==============  ============
Copy           Power (mW)  VDD pins (mV)   VDD cells (mV)  VDD own (mV)  VSS pins (mV)   VSS cells (mV)  VSS own (mV)
=============  ==========  ==============  ==============  ============  ==============  ==============  ============
``u_rxquad0``  26.68       0.055 to 0.858  1.395           0.812         0.090 to 2.614  2.900           0.937
``u_rxquad1``  26.64       0.079 to 0.886  1.611           0.797         0.070 to 1.435  2.270           0.997
``u_rxquad2``  26.92       0.049 to 1.349  1.913           0.864         0.065 to 1.449  2.450           1.048
``u_rxquad3``  26.89       0.068 to 1.474  1.967           0.711         0.158 to 1.744  2.383           0.922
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
west end    0 to 100      0.386     0.040       ``load_slew14312``                        2.537     0.264       ``load_slew14310``
crossing 1  100 to 975    1.395     0.145       ``clkbuf_3_5_0_clk_sample of u_rxquad0``  2.900     0.302       ``clkbuf_3_1_0_clk_sample of u_rxquad0``
crossing 2  975 to 1950   1.611     0.168       ``clkbuf_2_1_0_clk_sample of u_rxquad1``  1.986     0.207       ``clkbuf_2_3_0_clk_sample of u_rxquad0``
crossing 3  1950 to 2926  1.330     0.139       ``_13851_ of u_rxquad1``                  2.270     0.236       ``clkbuf_0_clk_sample of u_rxquad1``
crossing 4  2926 to 3901  1.913     0.199       ``clkbuf_3_5_0_clk_sample of u_rxquad2``  2.450     0.255       ``clkbuf_0_clk_sample of u_rxquad2``
crossing 5  3901 to 4876  1.967     0.205       ``_13851_ of u_rxquad3``                  2.073     0.216       ``clkbuf_0_clk_sample of u_rxquad3``
crossing 6  4876 to 5400  1.809     0.188       ``clkbuf_3_5_0_clk_sample of u_rxquad3``  2.383     0.248       ``output9149 of u_rxquad3``
east end    5400 to 5851  1.996     0.208       ``clkbuf_7_6_0_clk_sample``               1.175     0.122       ``fanout17895``
==========  ============  ========  ==========  ========================================  ========  ==========  ========================================

The middle crossings (2 to 5) reach at most 1.967 mV on VDD and 2.450 mV on
VSS. The west end with the first crossing reaches 1.395 mV on VDD and 2.900 mV
on VSS, the east end 1.996 mV on VDD and 1.175 mV on VSS.

Tap currents
------------

The current into each tap is summed over the wires and vias that leave its
square, west to east.

====  ==========  ==========  ==========  ==========  ==========  ==========  ========
Rail  Tap 1 (mA)  Tap 2 (mA)  Tap 3 (mA)  Tap 4 (mA)  Tap 5 (mA)  Tap 6 (mA)  Sum (mA)
====  ==========  ==========  ==========  ==========  ==========  ==========  ========
VDD   11.77       17.58       18.67       14.17       19.25       25.37       106.81
VSS   23.83       18.52       18.33       16.71       23.51       5.91        106.81
====  ==========  ==========  ==========  ==========  ==========  ==========  ========

Bridges
-------

Each bridge's current is the largest, along it, of the currents through its
TopMetal1 at one point; the drop is that current over the bridge's whole
length, an upper bound.

====  ==================  ================  ==========  ============  ==================  =======================
Rail  x (um)              y (um)            Width (um)  Current (mA)  At 1.25 times (mA)  Drop at 1.25 times (mV)
====  ==================  ================  ==========  ============  ==================  =======================
VDD   5328.60 to 5433.60  64.92 to 78.70    13.78       2.61          3.26                0.522
VDD   5328.60 to 5433.60  953.67 to 967.46  13.79       2.56          3.21                0.512
VSS   417.60 to 522.60    30.92 to 44.70    13.78       2.33          2.91                0.465
VSS   417.60 to 522.60    933.88 to 947.67  13.79       1.88          2.35                0.375
====  ==================  ================  ==========  ============  ==================  =======================

Margin
------

====  =====================  =========  =============  =========  ===================  =========
Rail  Worst cell x 1.25 (%)  Limit (%)  Top's own (%)  Share (%)  Partition's own (%)  Share (%)
====  =====================  =========  =============  =========  ===================  =========
VDD   0.208                  2          0.166          1          0.072                0.6
VSS   0.302                  2          0.218          1          0.087                0.6
====  =====================  =========  =============  =========  ===================  =========

Both rails meet the specification's 2% per rail and both levels' shares.

The current work aims at 1% for the worst cell at 1.25 times and 1% for the
top's own drop at the virus power: VDD worst cell 0.208% at 1.25 times against
1% (met), top's own 0.166% against 1% (met); VSS worst cell 0.302% at 1.25
times against 1% (met), top's own 0.218% against 1% (met).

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
calcorr  VDD   154.0          1.430          1.996
rxquad   VDD   32.1           0.515          0.864
calcorr  VSS   154.0          1.370          2.614
rxquad   VSS   32.1           0.461          1.048
=======  ====  =============  =============  =========

At the top's own worst cells the sign-off reads VDD 1.415 mV at
``clkbuf_7_6_0_clk_sample``, against 1.996 mV here; VSS 0.669 mV at
``load_slew14310``, against 2.537 mV here.

Pictures
--------

The top's pictures give every cell of the strip with the copies outlined. The
partition's give the own part of the copy with the largest, in its own
coordinates, with its landings as dots.

- ``runs/ir_calcorr_VDD.png``
- ``runs/ir_calcorr_VSS.png``
- ``runs/ir_rxquad_VDD.png``
- ``runs/ir_rxquad_VSS.png``


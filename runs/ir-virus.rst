Static IR drop at the power-virus activity
==========================================

Written by scripts/ir_report.py for ``make ir-maps`` at commit c6c1184.

The testbench's power-virus run (full-scale uncorrelated noise on every input,
dwell 512, readout streaming) is played on the flat routed netlist at the
typical corner. The activity of its second Walsh cycle, the window of the power
check, is written as SAIF for the top and for each partition copy, whose powers
lie between 20.45 and 20.63 mW. Each level's timer session reads its own routed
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

On the SAIF the timer gives the top's cells 17.83 mW against 17.46 mW from the
played energy, and the copies 20.54 to 20.76 mW, because it shares a cell's
internal power among its inputs by their activity. The solve draws 100.44 mW in
all.

Worst cells
-----------

Drops are at the virus power, and the percentages at 1.25 times it. The last
columns give the distance to the nearest tap and the cells within 20 um.

====  =========  =============================  ==================  =============  =========  ==========  ========  =====================================================  ================
Rail  Over       Cell                           Level               Place (um)     Drop (mV)  x 1.25 (%)  Tap (um)  Cells within 20 um                                     Their power (uW)
====  =========  =============================  ==================  =============  =========  ==========  ========  =====================================================  ================
VDD   strip      ``clkbuf_0_clk_sample``        rxquad (u_rxquad3)  4738.8, 187.1  1.449      0.151       477       12 registers, 3 clock buffers, 11 logic cells          127
VDD   top's own  ``clkbuf_5_4_0_clk_sample``    calcorr             5588.9, 470.6  1.398      0.146       246       4 registers, 2 clock buffers, 83 logic cells           68
VSS   strip      ``clkbuf_5_11__f_clk_sample``  rxquad (u_rxquad0)  422.2, 716.3   2.183      0.227       244       8 registers, 2 clock buffers, 22 logic cells, 1 macro  158
VSS   top's own  ``clkbuf_5_0_0_clk_sample``    calcorr             97.2, 841.0    1.917      0.200       542       1 clock buffer, 1 macro                                75
====  =========  =============================  ==================  =============  =========  ==========  ========  =====================================================  ================

Shares of the levels
--------------------

The top's own drop is the worst over its own cells and the copies' supply pins,
against its share of 1% at the virus power. A partition cell's own part is its
drop less the drop at the nearest landing on its copy, against the partition's
share of 0.6%.

====  ================  =====================  =============  =====================  ===================
Rail  Top's cells (mV)  Copies' pins (mV)      Top's own (%)  Partition's own (mV)   Partition's own (%)
====  ================  =====================  =============  =====================  ===================
VDD   1.398             1.111 (``u_rxquad3``)  0.117          0.624 (``u_rxquad2``)  0.052
VSS   1.917             1.918 (``u_rxquad0``)  0.160          0.686 (``u_rxquad3``)  0.057
====  ================  =====================  =============  =====================  ===================

=============  ==========  ==============  ==============  ============  ==============  ==============  ============
Copy           Power (mW)  VDD pins (mV)   VDD cells (mV)  VDD own (mV)  VSS pins (mV)   VSS cells (mV)  VSS own (mV)
=============  ==========  ==============  ==============  ============  ==============  ==============  ============
``u_rxquad0``  20.54       0.041 to 0.677  1.046           0.563         0.071 to 1.918  2.183           0.455
``u_rxquad1``  20.69       0.063 to 0.684  1.143           0.577         0.054 to 1.099  1.374           0.474
``u_rxquad2``  20.62       0.041 to 1.068  1.392           0.624         0.052 to 1.112  1.462           0.498
``u_rxquad3``  20.76       0.053 to 1.111  1.449           0.454         0.127 to 1.408  2.094           0.686
=============  ==========  ==============  ==============  ============  ==============  ==============  ============

Pins give the least and most drop over a copy's landings, cells the worst cell
of the copy.

Ends and crossings
------------------

Each crossing of the chip's strap pairs spans a sixth of the strip around its
taps. The west end (x below 100 um) and east end (x above 5,400 um) are the
top's own area beyond the outer copies, and the first and sixth crossings are
given without them.

==========  ============  ========  ==========  ==========================================  ========  ==========  ================================================
Region      x (um)        VDD (mV)  x 1.25 (%)  VDD worst cell                              VSS (mV)  x 1.25 (%)  VSS worst cell
==========  ============  ========  ==========  ==========================================  ========  ==========  ================================================
west end    0 to 100      0.393     0.041       ``clkbuf_5_0_0_clk_sample``                 1.917     0.200       ``clkbuf_5_0_0_clk_sample``
crossing 1  100 to 975    1.046     0.109       ``clkbuf_0_clk_sample of u_rxquad0``        2.183     0.227       ``clkbuf_5_11__f_clk_sample of u_rxquad0``
crossing 2  975 to 1950   1.143     0.119       ``clkbuf_5_11__f_clk_sample of u_rxquad1``  1.715     0.179       ``output8293 of u_rxquad0``
crossing 3  1950 to 2926  1.035     0.108       ``partition_clock_u_rxquad1_0``             1.546     0.161       ``partition_clock_u_rxquad0_0``
crossing 4  2926 to 3901  1.392     0.145       ``clkbuf_leaf_27_clk_sample of u_rxquad2``  1.462     0.152       ``_26816_ of u_rxquad2``
crossing 5  3901 to 4876  1.449     0.151       ``clkbuf_0_clk_sample of u_rxquad3``        1.373     0.143       ``output8293 of u_rxquad2``
crossing 6  4876 to 5400  1.336     0.139       ``clkbuf_11_23__f_clk_sample``              2.094     0.218       ``output8293 of u_rxquad3``
east end    5400 to 5851  1.398     0.146       ``clkbuf_5_4_0_clk_sample``                 0.737     0.077       ``u_link.u_cfg_crossing.dst_data[30]$_DFF_PP0_``
==========  ============  ========  ==========  ==========================================  ========  ==========  ================================================

The middle crossings (2 to 5) reach at most 1.449 mV on VDD and 1.715 mV on
VSS. The west end with the first crossing reaches 1.046 mV on VDD and 2.183 mV
on VSS, the east end 1.398 mV on VDD and 0.737 mV on VSS.

Tap currents
------------

The current into each tap is summed over the wires and vias that leave its
square, west to east.

====  ==========  ==========  ==========  ==========  ==========  ==========  ========
Rail  Tap 1 (mA)  Tap 2 (mA)  Tap 3 (mA)  Tap 4 (mA)  Tap 5 (mA)  Tap 6 (mA)  Sum (mA)
====  ==========  ==========  ==========  ==========  ==========  ==========  ========
VDD   8.84        14.10       15.07       11.50       15.21       18.97       83.70
VSS   18.83       14.47       14.91       13.33       18.55       3.62        83.70
====  ==========  ==========  ==========  ==========  ==========  ==========  ========

Bridges
-------

Each bridge's current is the largest, along it, of the currents through its
TopMetal1 at one point; the drop is that current over the bridge's whole
length, an upper bound.

====  ==================  ================  ==========  ============  ==================  =======================
Rail  x (um)              y (um)            Width (um)  Current (mA)  At 1.25 times (mA)  Drop at 1.25 times (mV)
====  ==================  ================  ==========  ============  ==================  =======================
VDD   5328.60 to 5433.60  65.42 to 79.20    13.78       1.50          1.87                0.299
VDD   5328.60 to 5433.60  953.17 to 966.96  13.79       1.57          1.96                0.313
VSS   417.60 to 522.60    30.42 to 44.20    13.78       1.64          2.05                0.327
VSS   417.60 to 522.60    934.38 to 948.17  13.79       1.34          1.68                0.268
====  ==================  ================  ==========  ============  ==================  =======================

Margin
------

====  =====================  =========  =============  =========  ===================  =========
Rail  Worst cell x 1.25 (%)  Limit (%)  Top's own (%)  Share (%)  Partition's own (%)  Share (%)
====  =====================  =========  =============  =========  ===================  =========
VDD   0.151                  2          0.117          1          0.052                0.6
VSS   0.227                  2          0.160          1          0.057                0.6
====  =====================  =========  =============  =========  ===================  =========

Both rails meet the specification's 2% per rail and both levels' shares.

The current work aims at 1% for the worst cell at 1.25 times and 1% for the
top's own drop at the virus power: VDD worst cell 0.151% at 1.25 times against
1% (met), top's own 0.117% against 1% (met); VSS worst cell 0.227% at 1.25
times against 1% (met), top's own 0.160% against 1% (met).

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
calcorr  VDD   115.0          0.943          1.398
rxquad   VDD   23.7           0.379          0.624
calcorr  VSS   115.0          1.130          1.918
rxquad   VSS   23.7           0.480          0.686
=======  ====  =============  =============  =========

At the top's own worst cells the sign-off reads VDD 0.943 mV at
``clkbuf_5_4_0_clk_sample``, against 1.398 mV here; VSS 0.678 mV at
``clkbuf_5_0_0_clk_sample``, against 1.917 mV here.

Pictures
--------

The top's pictures give every cell of the strip with the copies outlined. The
partition's give the own part of the copy with the largest, in its own
coordinates, with its landings as dots.

- ``runs/ir_calcorr_VDD.png``
- ``runs/ir_calcorr_VSS.png``
- ``runs/ir_rxquad_VDD.png``
- ``runs/ir_rxquad_VSS.png``


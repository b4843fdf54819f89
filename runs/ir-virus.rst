Static IR drop at the power-virus activity
==========================================

Written by scripts/ir_report.py for ``make ir-maps`` at commit 3c98a21 with
local changes.

The testbench's power-virus run (full-scale uncorrelated noise on every input,
dwell 512, readout streaming) is played on the flat routed netlist at the
typical corner. The activity of its second Walsh cycle, the window of the power
check, is written as SAIF for the top and for the busiest partition copy,
u_rxquad2 at 28.92 mW. The four copies lie between 28.66 and 28.92 mW, within
0.9%, because each receives the same full-scale noise. Each level's routed
database is solved with that activity, its extracted parasitics and the kit's
layer resistances. The top is fed at its six TopMetal2 taps per rail and holds
each partition as a macro at that copy's own virus power. The partition is fed
where the top's TopMetal2 straps land on its TopMetal1 pins, as it is joined
from above.

The SAIF files are build/ir/activity/calcorr.saif.gz and rxquad.saif.gz, and
each loads with ``read_saif -scope`` and the level's name. On them the timer
gives the top's cells 21.13 mW and the partition's 29.03 mW, against 20.75 and
28.92 mW from the played energy, because it shares a cell's internal power
among its inputs by their activity.

Worst points
------------

=======  ====  ==========  ==========  =========  =========  ===================  ===========  =================================================================
Level    Rail  Power (mW)  Worst (mV)  Worst (%)  Mean (mV)  Place (um)           Source (um)  Cell at the worst point
=======  ====  ==========  ==========  =========  =========  ===================  ===========  =================================================================
calcorr  VDD   136.3       11.158      0.930      3.490      5565.4, 755.5        348          ``clkbuf_7_15_0_clk_sample``
calcorr  VSS   136.3       14.297      1.191      2.310      macro's supply pins  235          ``u_rxquad0``
rxquad   VDD   29.0        0.472       0.039      0.069      960.1, 400.2         18           ``gen_receiver[3].u_slice.u_accum.twobit_sum[1][10]$_DFFE_PN0P_``
rxquad   VSS   29.0        0.765       0.064      0.065      644.6, 268.7         30           ``clkbuf_2_0_0_clk_sample``
=======  ====  ==========  ==========  =========  =========  ===================  ===========  =================================================================

Source is the distance from the worst point to the nearest tap at the top, and
to the nearest strap landing in the partition.

Within 20 um of each worst point:

=======  ====  ====================================================================  ==========  =======================================================================================================================================================
Level    Rail  Cells                                                                 Power (uW)  Macros and clock buffers
=======  ====  ====================================================================  ==========  =======================================================================================================================================================
calcorr  VDD   10 registers, 2 clock buffers, 56 logic cells, 23 fill cells          86          ``clkbuf_7_15_0_clk_sample``, ``clkbuf_leaf_220_clk_sample``
calcorr  VSS   1 macro                                                               0           ``u_rxquad0``
rxquad   VDD   9 registers, 2 clock buffers, 26 logic cells, 42 fill cells, 1 macro  88          ``gen_receiver[3].u_sram.u_mem``, ``clkbuf_4_9_0_clk_sample``, ``clkbuf_leaf_352_clk_sample``
rxquad   VSS   6 registers, 4 clock buffers, 31 logic cells, 36 fill cells, 1 macro  128         ``gen_receiver[2].u_sram.u_mem``, ``clkbuf_1_0_0_clk_sample``, ``clkbuf_2_0_0_clk_sample``, ``clkbuf_2_1_0_clk_sample``, ``clkbuf_leaf_138_clk_sample``
=======  ====  ====================================================================  ==========  =======================================================================================================================================================

The top's worst VDD point lies at ``clkbuf_7_15_0_clk_sample`` in the east end,
222 um along the strip from the tap at x = 5343.6 um. The top's worst VSS point
lies at ``u_rxquad0`` in a channel, 234 um along the strip from the tap at x =
507.6 um. The partition's worst VDD point lies 12 um from the back of
``gen_receiver[3].u_sram.u_mem``, away from its pin edge, where the Metal1
rails end at the memory's halo. The partition's worst VSS point lies 6 um from
the back of ``gen_receiver[2].u_sram.u_mem``, away from its pin edge, where the
Metal1 rails end at the memory's halo.

Memory pin edges
----------------

The plan (Power grid) expects the current to peak midway between the taps,
where the last clock buffers stand beside each memory's read-add-write loop on
its pin edge. The strip below reaches 40 um out from each pin edge, past the
halo and the hold-buffer rows.

=======  ================================  ========  ========  =========  =============  ==========
Level    Memory                            VDD (mV)  VSS (mV)  Registers  Clock buffers  Power (uW)
=======  ================================  ========  ========  =========  =============  ==========
calcorr  ``u_link.u_fifo.u_sram.u_mem``    11.089    0.370     98         17             419
calcorr  ``u_power.u_sram.u_mem``          11.158    0.476     97         12             645
rxquad   ``gen_receiver[0].u_sram.u_mem``  0.212     0.178     119        14             752
rxquad   ``gen_receiver[1].u_sram.u_mem``  0.240     0.312     109        13             885
rxquad   ``gen_receiver[2].u_sram.u_mem``  0.361     0.237     100        18             740
rxquad   ``gen_receiver[3].u_sram.u_mem``  0.364     0.464     99         11             670
=======  ================================  ========  ========  =========  =============  ==========

The pin edges see at most 0.464 mV in the partition, against its worst of 0.765
mV, and 11.158 mV at the top, against 14.297 mV. The top's grid gives the
partitions' supply pins 1.51 to 14.30 mV.

=============  ================  ====================  ====================
Copy           Virus power (mW)  VDD at its pins (mV)  VSS at its pins (mV)
=============  ================  ====================  ====================
``u_rxquad0``  28.71             1.511                 14.297
``u_rxquad1``  28.66             1.507                 1.804
``u_rxquad2``  28.92             1.549                 1.770
``u_rxquad3``  28.88             1.678                 1.791
=============  ================  ====================  ====================

The solver spreads a macro's power over its supply pins and reports the worst
of them.

Margin
------

Static drop is linear in current, so the drops at 1.25 times the virus power
are the ones above scaled by that factor. A partition's cells see the top's
drop at that copy's supply pins and the partition's own worst on top of it. The
top's own cells see the top's drop alone.

====  ====================  ==============  ================  ========  =====================  =============
Rail  Top at the pins (mV)  Partition (mV)  Both x 1.25 (mV)  Both (%)  Top alone x 1.25 (mV)  Top alone (%)
====  ====================  ==============  ================  ========  =====================  =============
VDD   1.678                 0.472           2.688             0.224     13.947                 1.162
VSS   14.297                0.765           18.828            1.569     17.871                 1.489
====  ====================  ==============  ================  ========  =====================  =============

The worst cell of the block on each rail, at that power: VDD 1.162% at the
top's ``clkbuf_7_15_0_clk_sample`` (5565, 755) um, in the east end; VSS 1.569%
at ``clkbuf_2_0_0_clk_sample`` of ``u_rxquad0`` (749, 375) um.

Both rails meet the specification's 2% per rail.

Layer resistances
-----------------

The routed database holds the routing estimates' wire values as sheet
resistances, so the kit's are put back before the solve. The figures are ohms
per square, or per cut.

=======  ========  =====
Layer    Database  Kit
=======  ========  =====
Metal1   1.367     0.135
Via1     2         20
Metal2   0.507     0.103
Via2     2         20
Metal3   0.3087    0.103
Via3     2         20
Metal4   0.1263    0.103
Via4     2         20
Metal5   0.1368    0.103
TopVia1  0.4       4
TopVia2  0.22      2.2
=======  ========  =====

Sign-off
--------

The sign-off solves each level on activity of its own. The last three columns
compare both solves at the cell of the worst point here.

=======  ====  =============  =============  =========  =========  =========================  =========================  =====================
Level    Rail  Sign-off (mW)  Sign-off (mV)  Here (mW)  Here (mV)  Sign-off at the cell (mV)  Cell power, sign-off (uW)  Cell power, here (uW)
=======  ====  =============  =============  =========  =========  =========================  =========================  =====================
calcorr  VDD   163.0          6.580          136.3      11.158     6.580                      40.6                       44.3
calcorr  VSS   163.0          1.320          136.3      14.297     0.672                      0.0                        28709.4
rxquad   VDD   34.2           0.544          29.0       0.472      0.314                      4.7                        3.2
rxquad   VSS   34.2           0.489          29.0       0.765      0.425                      22.0                       22.1
=======  ====  =============  =============  =========  =========  =========================  =========================  =====================

At the cells of the worst points here, the top's drop is 1.70 to 21.28 times
the sign-off's and the partition's 1.50 to 1.80 times, with the cell powers
given above. The partition's worst points sit where Metal1 rails end beside a
memory, so they follow each solve's Metal1 and via resistances more than the
power.

Pictures
--------

- ``runs/ir_calcorr_VDD.png``
- ``runs/ir_calcorr_VSS.png``
- ``runs/ir_rxquad_VDD.png``
- ``runs/ir_rxquad_VSS.png``


Sign-off under the locked outline and the release bars
=====================================================

The locked limits of the top now hold the six TopMetal2 taps of each rail and
a goal on the die area of at most 5,706,400 um2, the outline of RTL freeze.
The top's configuration no longer states the taps itself. Nothing in the
design or the layout changed, so the builds of commit f46f039 stood, and the
sign-off command ran with ``--release`` on both levels at commit 4ebf1e1, each
with its own output folder.

================= ============================== ==============================
Check             ``rxquad``                     ``calcorr``
================= ============================== ==============================
verdict           SIGNOFF PASS, 29 checks        SIGNOFF PASS, 31 checks
setup, slow       +0.816 ns                      +0.693 ns
hold, fast        +0.159 ns                      +0.147 ns
IR drop, VDD      0.045%, 0.55 mV (0.6%)         0.220%, 2.64 mV (1.0%)
IR drop, VSS      0.041%, 0.49 mV (0.6%)         0.240%, 2.88 mV (1.0%)
power, virus run  34.15 mW                       162.74 mW with partitions
die area goal                                    5,706,344 um2 (5,706,400)
mutants caught    26 of 30, 14 of 20             28 of 30, 17 of 20
================= ============================== ==============================

At a release the partition's own testbench does not count, and the top's
testbench alone caught the partition's mutants exactly at the bars (26 of 30
and 14 of 20). The survivors are the march engine's fail flag and its
restart guard (3, 12, 24, 95, 96, 103, 111), the read responder's select and
forward (28, 102) and a dump engine start (107).

Static IR drop
--------------

The sign-off command reads each level with ideal supplies: the partition at
its 34 TopMetal1 pin shapes a rail, the top at the six taps. Both levels'
worst drops are added per rail, which is pessimistic, since the top's worst
point lies in its south band under ``u_rxquad2`` (x = 3,467 um, y = 83 um) and
not over a partition's worst point. Static drop scales with current, so the
drop at 1.25 times the virus power is 1.25 times the figure read.

====== ========= =========== ======== =============== ===========
Rail   partition top         sum      sum at 1.25 x   limit
====== ========= =========== ======== =============== ===========
VDD    0.045%    0.220%      0.265%   0.332%          2%
VSS    0.041%    0.240%      0.281%   0.351%          2%
====== ========= =========== ======== =============== ===========

Worst paths
-----------

``make worst-paths`` takes the path with the least slack from each sign-off
report. Launch and capture are the clock latencies at the two registers (for a
port, at the register that the port's budget follows).

======= ====== ===== ============================================ ====================== ========= ==================================
Level   Mode   Check Start and end                                Launch / capture (ns)  Slack     Limited by
======= ====== ===== ============================================ ====================== ========= ==================================
rxquad  func   setup ``rst_sample_n`` to an accumulator's reset   0.886 / 0.761          +0.816    port budget (4.444 ns outside) and
                                                                                                   a reset tree of 8 buffers
rxquad  func   hold  ``u_responder.rsp_data_out[6]`` to a FIR     0.343 / 0.396          +0.159    a scan path straight into ``SCD``,
                     product's ``SCD``                                                             with the hold margin of repair
rxquad  shift  setup as func, at the 40 ns shift clock            0.886 / 0.761          +13.853
rxquad  shift  hold  as func                                      0.343 / 0.396          +0.159
rxquad  bist   setup as func                                      0.886 / 0.761          +0.816
rxquad  bist   hold  as func                                      0.343 / 0.396          +0.159
calcorr func   setup ``u_readout.source[3]`` to                   2.049 / 1.777          +0.693    25 cells of readout sequencing,
                     ``u_readout.in_flight[5]``                                                    and 0.27 ns of negative skew
calcorr func   hold  ``link_in_valid`` to                         0.790 / 0.889          +0.147    zero minimum port delay and a
                     ``u_link.u_decoder.pending``                                                  short path of 4 cells
calcorr shift  setup ``u_test.u_tap.tdo`` to ``tdo``              0.850 / 0.882          +13.950   the falling-edge TDO launch
calcorr shift  hold  as func                                      0.790 / 0.889          +0.147
calcorr bist   setup as func                                      2.049 / 1.777          +0.693
calcorr bist   hold  as func                                      0.791 / 0.889          +0.148
======= ====== ===== ============================================ ====================== ========= ==================================

The top's worst setup path, at the slow corner, with the clock tree folded::

    Startpoint: u_readout.source[3]$_DFFE_PP0P_ (rising edge-triggered flip-flop clocked by clk_sample)
    Endpoint: u_readout.in_flight[5]$_DFF_PP0_ (rising edge-triggered flip-flop clocked by clk_sample)
       ... 9 clock tree stages folded ...
                  0.0736    0.0011    2.0486 ^ u_readout.source[3]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
       6 36.7859  0.2038    0.4935    2.5421 v u_readout.source[3]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
       1  3.0998  0.1402    0.2234    2.7655 ^ _09803_/Y (sg13g2_nor3_1)
       ... 21 cells, of which 4 repair buffers and 1 rebuilt gate ...
       1  3.8392  0.0881    0.1907    8.0170 v _17879_/X (sg13g2_xor2_1)
                  0.0881    0.0002    8.0172 v u_readout.in_flight[5]$_DFF_PP0_/D (sg13g2_sdfrbpq_2)
                                      8.0172   data arrival time
       ... 9 clock tree stages folded ...
                  0.0701    0.0009    9.1845 ^ u_readout.in_flight[5]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_2)
                           -0.2200    8.9645   clock uncertainty
                            0.0918    9.0563   clock reconvergence pessimism
                           -0.3458    8.7106   library setup time
                                      0.6934   slack (MET)

The top's worst hold path, at the fast corner::

    Startpoint: link_in_valid (input port clocked by clk_link)
    Endpoint: u_link.u_decoder.pending$_DFF_PP0_ (rising edge-triggered flip-flop clocked by clk_link)
                  0.0339    0.0013    0.7897 ^ u_link.u_fifo.issue_pointer[2]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
                            0.0000    0.7897 v input external delay
       1  5.6301  0.0124    0.0027    0.7924 v link_in_valid (in)
       2 31.2313  0.0416    0.0612    0.8536 v input3580/X (sg13g2_buf_2)
       2  9.4620  0.0274    0.0684    0.9220 v _18581_/X (sg13g2_and4_1)
       1  4.0158  0.0410    0.0449    0.9669 ^ _18582_/Y (sg13g2_a22oi_1)
       1  4.1526  0.0187    0.0255    0.9924 v _18583_/Y (sg13g2_nor2_1)
                  0.0187    0.0003    0.9927 v u_link.u_decoder.pending$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
                  0.0290    0.0013    0.8891 ^ u_link.u_decoder.pending$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
                            0.0500    0.9391   clock uncertainty
                           -0.0936    0.8455   library hold time
                                      0.1471   slack (MET)

The partition's worst setup path is a recovery check::

    Startpoint: rst_sample_n (input port clocked by clk_sample)
    Endpoint: gen_receiver[3].u_slice.u_accum.twobit_sum[0][7]$_DFFE_PN0P_ (recovery check)
                  0.0711    0.0018    0.8860 ^ gen_receiver[3].u_slice.u_accum.onebit_sum[20][7]$_DFFE_PN0P_/CLK
                            4.4442    5.3302 ^ input external delay
       3 45.9537  0.0940    0.0648    5.3950 ^ rst_sample_n (in)
       ... 8 repair buffers (buf_8 to buf_2), 1.457 ns ...
                  0.2107    0.0075    6.8597 ^ gen_receiver[3].u_slice.u_accum.twobit_sum[0][7]$_DFFE_PN0P_/RESET_B
                  0.0429    0.0007    8.1679 ^ gen_receiver[3].u_slice.u_accum.twobit_sum[0][7]$_DFFE_PN0P_/CLK
                           -0.2200    7.9479   clock uncertainty
                           -0.2724    7.6755   library recovery time
                                      0.8158   slack (MET)

and its worst register path at the slow corner (+0.831 ns) runs from
``scan_en`` into a scan enable pin, since the partition's functional mode
leaves ``scan_en`` free and the top holds it at 0. The partition's worst hold
path is the one above in every mode, a shift path with no cell between
``Q`` and ``SCD``.

Were the margin to grow, the top's setup path would get a register between
the readout's source select and its in-flight count (an RTL change after
freeze, which needs this report as its reason), or useful skew of about
0.3 ns on ``in_flight``'s clock, which the tree builder gave the other way.
The partition's reset recovery would grow with a reset buffer tree built ahead
of repair from the south edge, or a smaller share of the period for the port.
Hold would grow by a larger repair margin, at the cost of buffers (Hold repair
at the top, below).

Hold repair at the top
----------------------

The routed hold repair (stage ``11_eco``) adds hold buffers to a margin of
0.15 ns on the layout's own extraction. ``make hold-compare`` times every
hold endpoint at the fast corner in functional mode on the routed database,
once with the layout's own SPEF and once with the sign-off SPEF, in the same
timer, and sets both against the sign-off timer's own figures. Positive
differences are slack that the layout reads and sign-off does not.

======================================== ====================== ======================
Difference (ns)                          ``rxquad``, 5,752      ``calcorr``, 4,395
                                         endpoints under 0.3 ns endpoints under 0.3 ns
======================================== ====================== ======================
own extraction against sign-off SPEF     median +0.003, max     median +0.005, max
                                         +0.037                 +0.055
sign-off SPEF, layout's timer against    median 0.000, max      median 0.000, max
sign-off timer                           +0.000                 +0.014
worst hold slack (own, sign-off SPEF,    0.166, 0.155, 0.159    0.163, 0.157, 0.147
sign-off)
======================================== ====================== ======================

So the margin covers at most 0.055 ns of extraction difference at the top.
The sign-off SPEF takes 0.88 times the nominal capacitance at the fast corner,
while the layout extracts at nominal, so the sign-off wires are faster and
hold is tighter. The 0.15 ns margin is about 0.1 ns more than that
difference, and the 1,146 buffers it took are partly that surplus. A margin of
0.08 ns would very likely hold at sign-off with fewer buffers; it has not
been tried, because the layout is signed off.

Cells and utilization
---------------------

``make cell-origin`` sorts the routed cells by the stage that added them
(Plan, Cell count). The partition has 20,715 cells against 16,407
synthesized, and the top 18,977 against 11,957: repair 2,831 and 3,306,
tie cells 791 and 1,625, clock tree 536 and 623, hold buffers 826 and 1,528,
port buffers 224 and 313, and 32 scan cells of the stitch at the top, less
900 and 407 synthesized cells that repair removed or rebuilt.

On the floorplan's definition (cells over the core less the SRAMs and their
halos, flops at their scan twins' area), the partition is at 52% at the
floorplan, 55.2% after detailed placement and 58.7% after routing
(``check-floorplan`` on each DEF).

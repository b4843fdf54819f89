Runs
====

Each row is one build of the listed commit. WNS and TNS are setup at the slow
corner with 5% OCV and the SDC's uncertainty, hold is the worst hold slack at
the same corner, overflow is the global router's estimate after placement,
and area is the placed standard-cell area. Clocks are ideal until a clock tree
is built.

================= =========== =================== ======== ======== ======== ========== ===== =============
Run               Level       Stage reached       WNS (ns) TNS (ns) Hold(ns) Overflow   DRC   Area (um2)
================= =========== =================== ======== ======== ======== ========== ===== =============
placement-first   rxquad      detailed placement  +0.835   0        +0.547   1          --    349,951
placement-first   calcorr     detailed placement  +0.215   0        +0.754   556        --    310,578
signoff-first     rxquad      GDS, sign-off       +0.367   0        +0.078   0          0     373,001
signoff-first     calcorr     GDS, flat timing    +0.700   0        +0.056   61         0     --
signoff-top-1     calcorr     GDS, sign-off       --       --       -0.015   61         --    --
outline-6to1      calcorr     global route        -0.603   -3.684   +0.034   4,782      --    --
signoff-freeze    rxquad      GDS, sign-off       +0.816   0        +0.159   0          0     373,627
signoff-freeze    calcorr     GDS, sign-off       +0.693   0        +0.147   28         0     337,727
signoff-lock      rxquad      GDS, release        +0.816   0        +0.159   0          0     373,627
signoff-lock      calcorr     GDS, release        +0.693   0        +0.147   28         0     337,727
release-1.0       rxquad      GDS, release        +0.816   0        +0.159   0          0     373,627
release-1.0       calcorr     GDS, release        +0.693   0        +0.147   28         0     337,727
release-1.1       rxquad      ECO, GDS, release   +0.639   0        +0.159   0          0     374,420
release-1.1       calcorr     GDS, release        +0.693   0        +0.147   28         0     337,727
release-1.2       rxquad      ECO, GDS, release   +0.639   0        +0.159   0          0     374,420
release-1.2       calcorr     ECO, GDS, release   +0.692   0        +0.147   28         0     337,727
release-1.3       rxquad      GDS, release        +0.604   0        +0.114   1          0     357,139
release-1.3       calcorr     GDS, release        +0.414   0        +0.104   53         0     325,598
release-1.4       rxquad      GDS, release        +0.604   0        +0.114   1          0     357,139
release-1.4       calcorr     GDS, release        +0.414   0        +0.104   53         0     325,598
release-2.0       rxquad      GDS, release        +0.604   0        +0.114   1          0     357,139
release-2.0       calcorr     GDS, release        +0.414   0        +0.104   53         0     325,598
release-2.0       rxquad_150  GDS, release        +0.549   0        +0.129   3          0     309,455
release-2.0       calcorr_150 GDS, release        +0.216   0        +0.132   44         0     329,687
release-2.1-b     rxquad      GDS, sign-off       +0.526   0        +0.139   1          0     373,730
release-2.1-b     calcorr     GDS, sign-off       +0.889   0        +0.070   21         0     328,403
release-2.1-b     rxquad_150  GDS, sign-off       +0.243   0        +0.139   3          0     315,094
release-2.1-b     calcorr_150 GDS, sign-off       +0.222   0        +0.140   27         0     328,657
release-2.1       rxquad      GDS, release        +0.521   0        +0.147   1          0     374,008
release-2.1       calcorr     GDS, release        +1.030   0        +0.139   39         0     328,330
release-2.1       rxquad_150  GDS, release        +0.037   0        +0.153   2          0     314,695
release-2.1       calcorr_150 GDS, release        +0.316   0        +0.138   21         0     335,043
release-2.3       rxquad      GDS, release        +0.521   0        +0.147   1          0     374,008
release-2.3       calcorr     GDS, release        +0.296   0        +0.136   39         0     336,910
release-2.3       rxquad_150  GDS, release        +0.037   0        +0.153   2          0     314,695
release-2.3       calcorr_150 GDS, release        +0.348   0        +0.140   48         0     333,362
================= =========== =================== ======== ======== ======== ========== ===== =============

From ``signoff-top-1`` on, WNS, TNS and hold are the sign-off command's, and
the flat timing check's where the stage stops before sign-off.
``outline-6to1`` gathers the builds on the 6:1 outline with a 62 um south
band: timing is the first one's, and the overflow the last one's, which the
router stopped. ``signoff-top-1`` was stopped in its DRC check, and its
setup figure was not recorded. ``signoff-lock`` is the builds of
``signoff-freeze`` under the locked outline and taps, run with ``--release``.
``release-1.0`` is a clean checkout of commit 95f1da0 built from the sources
by ``make release``. ``release-1.1`` is the same for release 1.1: release
1.0's layouts, the ECO on the partition and the top unchanged around it; its
overflow is release 1.0's placement's. ``release-1.2`` is the same for
release 1.2: release 1.1's layouts with the supply landing on the top's
TopMetal2 and TopVia2. ``release-1.3`` is a clean checkout of commit 5bfbdce,
both levels built from the released sources with no ECO stage; its overflow
is the global router's after its repairs, with no edge short of tracks.
``release-1.4`` is a clean checkout of commit 427b83e, release 1.3's sources
and flow with release 1.4's testbench; its routed netlists and DEFs equal
those of release 1.3 rebuilt from 5bfbdce. ``release-2.0`` is a clean
checkout of commit 05f6a18 with both grades, the 135 MHz grade's layouts
equal to release 1.4's and the 150 MHz grade's at 6.666 ns (``rxquad_150``,
``calcorr_150``). ``release-2.1-b`` is a clean checkout of commit 2585798
with the clock gates, whose ``calcorr_150`` failed the sign-off's electrical
check on one net. ``release-2.1`` is a clean checkout of commit e133795, the
release. ``release-2.3`` is a clean checkout of commit c6c1184, with the
top's TopMetal2 strap pairs 5 um apart; release 2.2 has no row here (its
run record is Release 2.2). The DRC column is the sign-off's, which leaves
TM2.bR out (Release 2.3, TopMetal2's wide-line spacing). The bench's figure ``walsh_delivered_pct`` is
100% in every run.

Runs
====

Each row is one build of the listed commit. WNS and TNS are setup at the slow
corner with 5% OCV and the SDC's uncertainty, hold is the worst hold slack at
the same corner, overflow is the global router's estimate after placement,
and area is the placed standard-cell area. Clocks are ideal until a clock tree
is built.

================= ======= =================== ======== ======== ======== ========== ===== =============
Run               Level   Stage reached       WNS (ns) TNS (ns) Hold(ns) Overflow   DRC   Area (um2)
================= ======= =================== ======== ======== ======== ========== ===== =============
placement-first   rxquad  detailed placement  +0.835   0        +0.547   1          --    349,951
placement-first   calcorr detailed placement  +0.215   0        +0.754   556        --    310,578
signoff-first     rxquad  GDS, sign-off       +0.367   0        +0.078   0          0     373,001
signoff-first     calcorr GDS, flat timing    +0.700   0        +0.056   61         0     --
================= ======= =================== ======== ======== ======== ========== ===== =============

The bench's figure ``walsh_delivered_pct`` is recorded with the bench runs in
``bench-first.rst``.

Partition size and the choice of ONEBIT_LAGS
============================================

The number of one-bit lags per receiver is the parameter that moves the
partition's size most, and the specification accepts 12 to 24 with the same
throughput. The partition was synthesized at 16 and at 24 lags with the
project's synthesis script (slow corner, registers kept as written, scan flops
not yet swapped in), before any placement.

=============== ======== ========= =============== ====================
``ONEBIT_LAGS`` Cells    Registers Cell area (um2) Estimated WNS (ns)
=============== ======== ========= =============== ====================
16              14,031   2,635     241,806         -0.62
24              16,411   3,103     285,076         -0.74
=============== ======== ========= =============== ====================

The cell area excludes the four SRAMs (385,067 um2). The planned partition is
about 18,000 cells, so 24 lags comes nearest and was chosen. Scan flops, the
clock tree and hold buffers will add to both figures. The top level
synthesized to 11,910 cells at 16 lags (the partitions as black boxes),
against a planned 13,000, so the whole block is about 77,500 cells before
scan and repair.

At 24 lags a receiver packet holds 116 words and a Walsh cycle at the
shortest dwell sends 1,934 words, 64% of the link's time. The estimated slack
comes from synthesis with ideal clocks and fan-out wire loads. The worst path
is the dump's slot select and 32-bit add into the SRAM write register, which
the placed timing must confirm.

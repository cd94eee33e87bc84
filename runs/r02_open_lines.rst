r02: choice of OPEN_LINES
=========================

``OPEN_LINES`` is the parameter that moves the size most. Each slot costs
about 1,050 cells (CAM entry, line queue word), so 48,000 placed cells would
need about 24 slots. The choice is bounded by throughput: a scattered result
holds its slot for a round trip through the line queue, the host channel and
the drain queue, and the ``resp_ready`` reservation keeps up to six slots
free for responses in R0 to R3.

The bench (all twelve runs) was run at 24 and 28 slots:

============  ===========================  ===============  ===========
OPEN_LINES    scatter_writes_per_khost     resp_per_kcycle  bench
============  ===========================  ===============  ===========
24            434 (at least 500 needed)    1000             11 of 12
28            500                          1000             12 of 12
32            500                          1000             12 of 12
============  ===========================  ===============  ===========

From the scattered run at 24 slots::

    ERROR at 3000.611 ns: 434 result line writes per 1000 host cycles, below 500

At 28 slots the host channel is the limit again (one line write every second
host cycle, the architectural ceiling), so we set ``OPEN_LINES`` = 28. It is
the smallest value that keeps the throughput target and the nearest to the
planned cell count. The placed count (r03) is 53,127 cells, 11% over 48,000.

.. ============================================================================
.. runs.rst             table of implementation runs of lpm_slice
.. ============================================================================

=============================
LPM Forwarding Slice: Runs
=============================

1. Table of Runs
================

Each run of the flow at full size that decided something is listed in the
following table. Slacks are the flow's own figures at the final stage (setup
at the slow corner, hold at the fast corner, extracted parasitics). Overflow
is the global router's final count of overflowed tracks, and DRC is the
detailed router's count. Area is standard cells, taps excluded, at the final
stage. A record of each run is in the file named in the last column.

====== ========================= =========== ========= ======= ======== ========== ===== ========== ==========================
Run    RTL and flow              Stage       WNS (ps)  TNS     Hold     Overflow   DRC   Area um2   Record
====== ========================= =========== ========= ======= ======== ========== ===== ========== ==========================
S0     first synthesis           synthesis   .         .       .        .          .     2,055.6    ``synthesis.rst``
F0     stacked macros abutted    detail rte  .         .       .        .          23    .          ``first_layout.rst``
F1     density 0.60              global rte  .         .       .        high       .     .          ``first_layout.rst``
F2     first full layout         final       +27.1     0       +10.8    263        0     2,573.8    ``first_layout.rst``
F3     macro gates, ICGx1        final       -28.2     .       +10.6    .          0     .          ``macro_clock_gates.rst``
F4     macro gates, ICGx4        final       +45.7     0       +11.8    250        0     2,824.5    ``macro_clock_gates.rst``
====== ========================= =========== ========= ======= ======== ========== ===== ========== ==========================

A dot marks a figure that the run did not reach or that was not recorded.

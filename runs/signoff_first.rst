.. ============================================================================
.. signoff_first.rst    first whole sign-off run on layout F4
.. ============================================================================

=====================================
Run S1: First Whole Sign-off Run
=====================================

1. Run
======

``signoff run signoff/lpm_slice.toml -j 8`` on layout F4 (commit fa128a3)
took 22.5 minutes. It ended in SIGNOFF FAIL with 24 checks passed and five
failed. The figures that bear on the targets are listed below.

=============================== ======================
Figure                          Value
=============================== ======================
Setup slack, func, SS           +52.8 ps
Hold slack, func, FF            +14.0 ps
Setup slack, shift, SS          +481 ps
Static IR drop                  0.75% (5.2 mV)
Router and deck violations      0 (70,378 markers of
                                the kinds stock blocks
                                show, not counted)
Utilization                     56.6%
Clock insertion, skew           352 ps, 86 ps
Power (typical, workload)       75.6 mW, 73.4 of it in
                                the macros' views
=============================== ======================

2. Misses
=========

The lines of the report for the five failed checks were these:

.. code-block:: text

   FAIL  electrical   10 of 13 items passed
     fail slew/func/SS: 38 pins over; worst u_bank[0].u_match.u_hit_gate.u_cell/SE 0.352 ns (at most 0.32)
     fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n
   FAIL  crossings    1 of 2 items passed
     fail unlisted/func: 1215 crossings with no [[crossing]] entry
   FAIL  clocks       15 of 16 items passed
     fail port_skew/func/SS/clk: 0.051223 ns (at most 0.037), u_bank[2].u_encode.column[0]$_DFF_P_/CLK
   FAIL  sdc          19 of 21 items passed
     fail input_delay/func: scan_in[0] ... no [[timing.port]] gives input_ns
     fail output_delay/func: scan_out[0] ... no [[timing.port]] gives output_ns
   ERROR record       runs/signoff.csv has no row for lpm_slice

3. Causes and fixes
===================

============================ ============================================ =============================================
Miss                         Cause                                        Fix
============================ ============================================ =============================================
Test-enable slew             the clock gates' test enables joined scan_en  the stitch uses BUFx4 leaves, and the test
                             leaves through BUFx2, and the macro gates     enables are repaired after the tree with case
                             move beside their macros after stitching      analysis lifted for that repair
rst_n port buffer            timing repair removed the buffer that        port buffers already in place are marked so
                             placement had found on rst_n                 that later repairs keep them
1,215 unlisted crossings     synthesis folded the test bypass of the      the bypass is built of kit cells kept as
                             reset synchronizers into the reset logic     drawn, and the crossings are listed in the
                             with a consensus term, so the resets stayed  configuration
                             live in functional mode
Port skew at a chain end     scan_out had 0 ns delays in functional       scan_in is held at 0 and scan_out has no
                             mode, so each chain's last flop counted as   budget in functional mode
                             a port register
Scan port delays             no port limit gives the test ports a budget  as above
                             in functional mode
record                       no recorded figures yet                      run with --record once the misses are closed
============================ ============================================ =============================================

Gate simulation, equivalence with the synthesized netlist and with the RTL,
mutants (29 of 30 and 20 of 20), coverage, power, IR drop, DRC and LVS passed.

.. ============================================================================
.. macro_clock_gates.rst   idle power and the macro clock gates
.. ============================================================================

======================================
Runs F3 and F4: Macro Clock Gates
======================================

1. Cause
========

The idle window of the workload run on layout F2 was read into the power
report instance by instance. Of the 0.986 mW of standard-cell power left at
idle, the clock network took 0.865 mW, and the 19 buffers that drive the
macros' clock pins took 0.37 mW between them, 19.5 uW each. A clock pin of
the 64x256 macro is 25 fF, which switches at 1.35 GHz whether or not the
macro is enabled.

.. code-block:: text

   Group          Internal   Switching   Leakage     Total (W)
   Sequential     1.128e-04  0.000e+00   6.949e-07   1.135e-04
   Clock          2.737e-04  5.908e-04   1.385e-07   8.646e-04
   clkbuf_macro_1 ... clkbuf_macro_18       about 1.95e-05 each

2. Fix
======

Each macro wrapper now holds a clock gate enabled by the macro's own enable,
so the macro's clock stops when no lookup or update uses it. The clock-tree
script opens each gate's clock input before the tree is built, places the gate
beside the macro's clock pin, and taps it from the tree net that puts the
macro about 50 ps ahead of the mean register arrival.

3. Runs
=======

In run F3 the gates were ICGx1. Each took 228 ps to drive its pin, and hold
repair put four HB1 delay cells on the write data of the column write:

.. code-block:: text

   u_bank[1].u_match.column_high_q[5] -> ... hold4391, hold4392, hold10133 ... -> u_ram/wd_in[165]
   -28.17   slack (VIOLATED)

In run F4 the script sizes each macro gate to ICGx4. The results before and
after are given in the following table.

============================== ========== ========== ==========
Figure                         F2         F3         F4
============================== ========== ========== ==========
Setup WNS at SS (ps)           +27.1      -28.2      +45.7
Hold WNS at FF (ps)            +10.8      +10.6      +11.8
Router violations              0          0          0
Idle over sustained power      20.5%      not run    13.2%
Port registers from mean (ps)  43.9       not run    24.5
============================== ========== ========== ==========

The idle ratio of F4 is 0.636 mW over 4.817 mW at the typical corner, from
the bench's workload windows on the routed netlist (``make check-idle``).

.. ============================================================================
.. changes.rst          release history of the LPM slice
.. ============================================================================

=====================================
LPM Forwarding Slice: Changes
=====================================

1.0
===

First release of ``lpm_slice`` to chip integration, on layout F21 at commit
ec01d95. A clean-checkout ``make signoff`` (run S16) and a release run
(S17) of that commit gave SIGNOFF PASS.

* The 768-entry slice in three banks of 256, with eighteen
  ``fakeram7_64x256`` match macros and one ``fakeram_256x64`` next-hop macro,
  closed at 1.35 GHz at SS with hold at FF, in functional and scan shift mode.
* Outline 304.128 x 190.080 um, fixed at RTL freeze. Key and result pins on
  the north edge, register port on the south edge.
* Hand-off views from ``make views``: GDS, abstract LEF, Liberty at SS, TT and
  FF, a timing netlist and one with supply pins, SPEF, and plain SDC for each
  mode with the port budgets as numbers for this layout.
* ``make check-views`` reads every view back, and ``make compare-views``
  compares the timing models with the flat block at each corner.
* Standing faults in the sign-off configuration for each of the project's own
  checks.
* Known limits: the macros have typical timing views only and no layout in
  the kit, the plain constraints hold for setup at SS and hold at FF only, the
  idle ratio has 1.0 point of margin, and the open weaknesses are listed in
  LPM Forwarding Slice: Design Review, section 4.

.. ============================================================================
.. synthesis.rst        first synthesis and the sizing decision
.. ============================================================================

============================
Run S0: First Synthesis
============================

The whole RTL at ``BANKS`` = 3 (768 entries, 19 macros) was synthesized at the
SS corner against ``constraints/func.sdc`` with the project's synthesis script
(``make synth``). The cell and area report gave the following figures.

=============================== ==========================
Figure                          Value
=============================== ==========================
Cells, macros included          15,711
Registers                       2,376
Clock gates                     54
Standard-cell area              2,055.6 um2
Macro area (LEF outline)        28,712.0 um2
SLVT cells                      108 (0.7%)
=============================== ==========================

The count is below the plan's estimate of 18,000 to 25,000 and far below the
72,000 instances of the requirements. ``BANKS`` = 3 is the top of its range,
so it stays, and nothing was added or removed to reach a size. The
specification's planned size was corrected to the measured count. The locked
sign-off limit keeps ``cells`` = 144000, against which the size check only
bounds the synthesized count from above.

The same netlist was proved equal to the RTL by the equivalence check
(``make equivalence``, exit 0). A copy with one gate on ``reg_ack`` changed from
NOR2 to OR2 was seen to fail it.

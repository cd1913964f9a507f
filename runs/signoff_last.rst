.. ============================================================================
.. signoff_last.rst     sign-off runs S2 to S14 of the routed layouts
.. ============================================================================

================================================
Runs S2 to S14: Sign-off of the Routed Layouts
================================================

1. Runs S2 and S3
=================

S2 ran on layout F11 and was stopped once two new misses showed, since both
needed a new layout:

.. code-block:: text

   FAIL  parasitics   fail SS: 16 of 24864 loaded nets have no or partial parasitics: scan_in[0] ...
   FAIL  slack        fail hold/shift/SS: -0.057192 ns, scan_in[0] to u_bank[0].u_match.u_valid[2].group_valid_q[20]/SI

Holding the scan inputs at 0 in functional mode had taken the path from
``scan_in`` to each chain's first flop out of the flow's hold repair, which
only repairs functional mode. The flow now times the scan inputs from the
whole cycle (``LPM_FLOW_SCAN_PATHS`` in the flow settings), while sign-off
still holds them at 0. The same change gave the scan inputs their port
buffers from the flow again.

S3 ran on layout F12, where two ports still had their buffers put back by the
placement hook, and stopped with:

.. code-block:: text

   ERROR power  the parasitics do not fit the layout (instance scan_in\[3\]_port_buffer:A not found)

The hook named the buffer after the bus bit, brackets included, which the
parasitics file writes in another form. The names now leave the brackets out.

2. Run S4
=========

``signoff run signoff/lpm_slice.toml -j 8 --record`` on layout F13 (commit
73be46d, rebuilt from a clean clone by CI with an identical netlist and DEF)
took 21.6 minutes and ended:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1126 s
   PASS  drc          3 of 3 items passed, 1290 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lpm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The main figures are listed in the following table.

=============================== ======================
Figure                          Value
=============================== ======================
Setup slack, func, SS           +67.8 ps
Hold slack, func and shift, FF  +13.4 ps
Setup slack, shift, SS          +335 ps
Static IR drop                  0.75% (5.24 mV)
Router and deck violations      0 (74,452 markers of
                                the kinds stock blocks
                                show, not counted)
Utilization                     56.6%
Clock insertion, skew           344 ps, 47 ps
Port registers from the mean    23.3 ps
Clock slew at the registers     31.9 ps (typical)
Synthesized cells               16,534
Power (typical, workload)       75.7 mW, 73.4 of it in
                                the macros' typical views
Mutants caught                  29 of 30, 20 of 20
=============================== ======================

The project's checks (``make checks``) on the same layout all passed: the
floorplan and scan targets (56.34%, 1.6000, eight chains), SLVT 8.4%, port
registers within 25.9 ps of the mean at the slow corner, the scan shift
through all eight chains, no unknown control output after reset, and an idle
ratio of 14.9% (0.736 mW over 4.934 mW). The idle ratio has 0.1 point of
margin, and the figure moved between 13.2% and 14.9% over runs F4 to F13 with
the clock tree, so a later change of the tree should be checked against it.

3. Run S5
=========

``make signoff`` in a clean clone of commit 147a33c, with an empty HOME,
rebuilt the platform copy, the netlist, the layout and the views, and ran the
sign-off command and the project's checks. It took 33.5 minutes and ended:

.. code-block:: text

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS lpm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   checks: PASS

The layout was the same as F13, and every project check gave the figures of
section 2.

4. Run S6
=========

``signoff run signoff/lpm_slice.toml -j 8 --record`` on layout F17 (commit
95ea944, with the lock flop and the flipped bottom macro row) took 23 minutes
and ended:

.. code-block:: text

   PASS  crossings    8 of 8 items passed, 267 s
   PASS  mutants      2 of 2 items passed, 1272 s
   PASS  drc          3 of 3 items passed, 1384 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS lpm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The crossing check accepted the two reset crossings, from ``rst_n`` into the
core synchronizer and from ``lock_passed_q`` into the port's synchronizer.
The main figures are listed in the following table. ``runs/signoff.csv`` now
holds this run's figures.

=============================== ======================
Figure                          Value
=============================== ======================
Setup slack, func, SS           +39.2 ps (write data of
                                bank 1, field 3)
Hold slack, func and shift, FF  +11.4 ps
Setup slack, shift, SS          +456 ps
Static IR drop                  0.79% (5.54 mV)
Router and deck violations      0
Port registers from the mean    17.3 ps (SS)
Clock slew at the registers     25.9 ps (typical)
Wire length                     618,401 um (663,743 in
                                S4)
Power (typical, workload)       75.6 mW
Mutants caught                  29 of 30, 20 of 20
Coverage, lines and branches    99.4%, 97.7%
=============================== ======================

The setup slack is 28.6 ps below that of S4. The ECO stage had raised the
flow's figure from +9.6 to +26.2 ps, and sign-off read 13 ps more than the
flow, as on F13. The project's checks (``make checks``) on F17 all passed:
the floorplan and scan targets (56.39%, 1.6000, eight chains, seven
synchronizer and lock flops off the chains), SLVT 5.0%, port registers
within 19.7 ps of the mean at the slow corner, the scan shift through all
eight chains, no unknown control output after reset, the withdrawn shape
absent, and an idle ratio of 14.9% (0.705 mW over 4.739 mW).

5. Run S8
=========

``make signoff`` in a clean clone of commit 4f2d12e, with an empty HOME,
rebuilt the platform copy, the netlist, the layout and the views, and ran the
sign-off command and the project's checks. It took 26.9 minutes and ended:

.. code-block:: text

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS lpm_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   checks: PASS

The clone had no copy of the locked limits' source beside it, so the lock
check did not apply there; it passed in S6. The final DEF was identical to
that of F17, and every project check gave the figures of section 4. CI on
commit 10a57ad, in another clean clone, passed all eight of its steps.

6. Runs S9 and S10
==================

``signoff run signoff/lpm_slice.toml -j 8 --record`` on layout F19, whose
clock tree is built for 50 ps of register clock slew, ended with SIGNOFF FAIL
on one check:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 207 s
           fail slew/shift/SS: 2 pins over; worst output135/Y 0.342 ns (at most 0.32), output149/Y 0.3366 ns (at most 0.32)

``output135`` and ``output149`` drive ``result_pointer[10]`` and
``result_pointer[9]``. Hold repair in the global-route step had swapped
these two ``BUFx4`` port buffers for ``HB1xp67`` delay cells. The placement
script now keeps the output port buffers as it keeps the input ones (run F20,
``global_route.rst``). Every other check of S9 passed.

The same command on layout F20 (commit db27bfb) took 20 minutes and ended:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 176 s
   PASS  crossings    8 of 8 items passed, 249 s
   PASS  mutants      2 of 2 items passed, 1071 s
   PASS  drc          3 of 3 items passed, 1207 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS lpm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The main figures are listed in the following table. ``runs/signoff.csv`` now
holds this run's figures.

=============================== ======================
Figure                          Value
=============================== ======================
Setup slack, func, SS           +52.5 ps
Hold slack, func and shift, FF  +8.7 ps (``key_addr[26]``
                                into the ingress register)
Setup slack, shift, SS          +460 ps
Static IR drop                  1.14% (7.96 mV)
Router and deck violations      0
Port registers from the mean    17.4 ps
Clock slew at the registers     34.5 ps (typical)
Clock skew                      62.7 ps
Wire length                     617,970 um
Power (typical, workload)       75.5 mW
Mutants caught                  29 of 30, 20 of 20
Coverage, lines and branches    99.4%, 97.7%
=============================== ======================

Against S6 on F17, setup rose by 13.3 ps and hold fell by 2.7 ps, with the
worst hold now on a key input into the ingress register, and the IR drop rose
from 0.79% to 1.14%. F20 differs from F17 in its clock tree and its kept
output buffers; which of them moved the hold and IR figures was not examined. The project's checks (``make checks``)
on F20 all passed: the floorplan and scan targets (56.39%, 1.6000, eight
chains), SLVT 5.0%, port registers within 12.6 ps of the mean at the slow
corner and 13.4 ps at the fast one, the scan shift through all eight chains,
no unknown control output after reset, the withdrawn shape absent, and an
idle ratio of 14.0% (0.646 mW over 4.606 mW).

7. Run S11
==========

``make signoff`` in a clean clone of commit 32e4e89, with an empty HOME and a
copy of the limits' source beside it, rebuilt the platform copy, the
netlist, the layout and the views, and ran the sign-off command and the
project's checks. It took 30.3 minutes and ended:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS lpm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   checks: PASS

The final DEF was identical to that of F20, and the project's checks gave
the figures of section 6. CI on the same commit, in another clean clone,
passed all eight of its steps, and its DEF was identical too.


8. Runs S12 and S13
===================

``signoff run signoff/lpm_slice.toml -j 8`` on layout F21 (commit 6d65627),
whose write data are built by field and whose global route ends with no
overflow, passed every check but the comparison with the record of S10:

.. code-block:: text

   FAIL  record       19 of 22 items passed, 0 s
           fail cell_area_um2: 2850.4, recorded as 2691.9 (within 53.8)
           fail synth_cells: 16924, recorded as 16570 (within 331)
           fail wire_length_um: 4.6909e+05, recorded as 6.1797e+05 (within 1.24e+04)

The three figures moved with the RTL change of F21 (``global_route.rst``,
section 8): 354 more synthesized cells and 24% less wire. Run S13, the same
command with ``--record``, took 26 minutes and ended:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 296 s
   PASS  ir           2 of 2 items passed, 878 s
   PASS  mutants      2 of 2 items passed, 1428 s
   PASS  drc          3 of 3 items passed, 1488 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lpm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The main figures are listed in the following table. ``runs/signoff.csv`` now
holds this run's figures.

=============================== ======================= ======================
Figure                          S10 (F20)               S13 (F21)
=============================== ======================= ======================
Setup slack, func, SS           +52.5 ps                +59.3 ps
Hold slack, func and shift, FF  +8.7 ps                 +12.7 ps
Setup slack, shift, SS          +460 ps                 +504 ps
Static IR drop                  1.14% (7.96 mV)         0.75% (5.27 mV)
Router and deck violations      0                       0
Port registers from the mean    17.4 ps                 22.9 ps (``mgmt_clk``)
Clock slew at the registers     34.5 ps (typical)       34.4 ps (typical)
Clock skew                      62.7 ps                 70.2 ps
Wire length                     617,970 um              469,087 um
Power (typical, workload)       75.5 mW                 76.1 mW
Mutants caught                  29 of 30, 20 of 20      30 of 30, 20 of 20
Coverage, lines and branches    99.4%, 97.7%            99.4%, 97.7%
=============================== ======================= ======================

The worst setup path of S13 runs from ``column_low_q[2]`` of bank 1 to
``wd_in[250]`` of its field 0 macro, and the worst hold path at the fast
corner from ``u_ingress.lookup_address[6]`` into a scan input of the update
unit. The mutants are drawn from the RTL, so S13 drew another set than S10.
Five of the first set drawn on the new RTL survived the bench as it was,
all in the new write-data lines, and the bench's ``columns`` run was added
for them (section 11.1 of the specification).

The project's checks (``make checks``) on F21 all passed: the floorplan and
scan targets (56.76%, 1.6000, eight chains), SLVT 1.4%, port registers within
11.7 ps of the mean at the slow corner and 12.7 ps at the fast one, the scan
shift through all eight chains, no unknown control output after reset, the
withdrawn shape absent, and an idle ratio of 14.0% (0.652 mW over
4.651 mW). CI on commit 6d65627, in a clean clone, passed all eight of its
steps in 17.3 minutes, and its DEF was identical to that of F21.

9. Run S14
==========

``make signoff`` in a clean clone of commit 534cb27, with an empty HOME and a
copy of the limits' source beside it, rebuilt the platform copy, the
netlist, the layout and the views, and ran the sign-off command and the
project's checks. It took 35.2 minutes and ended:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS lpm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   checks: PASS

The final DEF was identical to that of F21, and the project's checks gave
the figures of section 8.

10. Run S15
===========

S15 is the whole sign-off run on layout F21 (commit 599b4ba) with the locked
limits of 34,000 cells and the die-area goal of 57,810 um2, the standing
faults of the project's checks and the view check's fault. Its goals and
faults items ran for the first time. It took 23.0 minutes with eight jobs and
ended:

.. code-block:: text

   PASS  size         2 of 2 items passed, 55 s
           note: the design has 16899 of the 34000 cells planned
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       6 of 6 items passed, 204 s
           note: 2 faults are planted only at a release
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS lpm_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its figures equal those of S13, as the layout is the same, so the record was
not renewed. The idle-ratio and clock faults were not planted in S15, since
they run only at a release. Each had been caught in a run of the faults
check alone with the release keys removed (7 of 7 in 946 s).

11. Runs S16 and S17: Release 1.0
=================================

S16 is ``make signoff`` in a clean clone of commit ec01d95, the release
commit, with an empty HOME and an empty ``build`` folder. It rebuilt the
platform copy, the netlist, layout F21 and the views, and ran the whole
sign-off run and the project's checks. It took 46.2 minutes and ended:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       6 of 6 items passed, 264 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS lpm_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   check_views: PASS
   checks: PASS

Its final DEF was identical to that of F21. The project's checks gave
utilization 56.76%, aspect 1.6000, 8 chains of 309, 309, 309, 309, 309, 309,
307 and 213 flops shifting, SLVT 1.4% (272 of 20,132 cells), port registers
within 11.7 ps (SS) and 12.7 ps (FF) of the mean arrival, no unknown control
output after reset, an idle ratio of 14.0% (0.6516 mW over 4.6514 mW), no
view naming the withdrawn shape, and every view read back.

S17 is ``signoff run signoff/lpm_slice.toml -j 8 --release`` on what S16
built, in the same clone. It planted all eight standing faults, the idle and
clock faults included, took 31.3 minutes and ended:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 63 s
           note: the design has 16899 of the 34000 cells planned
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       8 of 8 items passed, 484 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS lpm_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The figures of S16 and S17 equal those of S13 and S15. The DRC deck ran on
124 of the die's 620 windows in each run, as the sign-off command draws
them, and the other windows were not checked.

CI (``bash .ci/run``) in a clean clone of commit 8ce4b82, which adds only
these records to the release commit, passed all eight of its steps in 16.0
minutes.

12. Run S18
===========

S18 is the whole sign-off run on layout F22 of release 1.1, the RTL with the
branch clock gates, on commit e274378 with eight jobs and ``--record``, which
wrote the new figures to ``runs/signoff.csv`` in place of comparing them. It
took 28.9 minutes and ended:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 277 s
   PASS  clocks       16 of 16 items passed, 863 s
   PASS  mutants      2 of 2 items passed, 1452 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       8 of 8 items passed, 262 s
           note: 3 faults are planted only at a release
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lpm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Its main figures against those of S15 on F21 are listed in the following
table.

=============================== ======================= ======================
Figure                          S15 (F21)               S18 (F22)
=============================== ======================= ======================
Setup slack, func, SS           +59.3 ps                +63.2 ps
Hold slack, func, FF            +12.7 ps                +13.1 ps
Setup slack, shift, SS          +504 ps                 +506 ps
Static IR drop, worst rail      0.75%                   0.75%
Port skew of ``clk``, SS        .                       15.0 ps (limit 37)
Synthesized cells               16,924                  16,968
Mutants caught (all, control)   30/30, 20/20            30/30, 20/20
Coverage (lines, branches)      99.4%, 97.7%            99.4%, 97.8%
Standing faults caught          6 of 6                  8 of 8
=============================== ======================= ======================

The mutant figures count the extra testbench of the result fields, which
catches the one mutant of the new draw that the locked testbench leaves. The
three release-only faults (idle ratio, idle branch gate and clock insertion)
were not planted in S18. The DRC deck ran on the windows that the sign-off
command draws, and the others were not checked.

13. Runs S19 and S20: Release 1.1
=================================

S19 is ``make signoff`` in a clean clone of commit 5452c26, the release
commit of 1.1, with an empty HOME and an empty ``build`` folder, on a machine
with 15 cores and none of the earlier build results. It rebuilt the platform
copy, the netlist, layout F22 and the views, and ran the whole sign-off run
with eight jobs and the project's checks. It took 22.3 minutes (1,335 s) and
ended:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 25 s
           note: the design has 16926 of the 34000 cells planned
   PASS  mutants      2 of 2 items passed, 635 s
           note: all: 100.0% by the design's own bench alone, which is what binds at a release
           note: control: 95.0% by the design's own bench alone, which is what binds at a release
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       8 of 8 items passed, 119 s
           note: 3 faults are planted only at a release
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS lpm_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   check_clocks: PASS port registers within 30.0 ps of the mean arrival (slow 15.7 ps, fast 7.8 ps)
   idle_ratio: PASS idle 0.1717 mW over sustained 4.6670 mW cell power = 3.7% (limit 15%, target 10%, typical corner, macros excluded)
   check_views: PASS
   checks: PASS

Its figures equal those that S18 wrote to ``runs/signoff.csv`` (setup slack
0.063216 ns, hold slack 0.013113 ns, cell area 2,944.61 um2, wire length
466,263 um, 16,968 synthesized cells), and the record check compared all 22
of them. The working build of F22 was not on this machine, so its DEF was
not compared byte for byte; the SHA-256 of the DEF that S19 wrote is
``c3af878262eb461f735fdb80d9e7c52e9261f98be51fc8bf7558cadf0adffeb4`` and that
of its GDS ``be78b0c0a898cc59699cea204276dbcb8d67f825ccf6979826fdfa37da9aa698``
(the same file as the view ``lpm_slice.gds``), for a later rebuild to compare.
The project's checks gave utilization 56.76%, aspect 1.6000, 8 chains of 309,
309, 309, 309, 309, 309, 307 and 213 flops shifting, SLVT 1.8% (364 of 20,328
cells), port registers within 15.7 ps (SS) and 7.8 ps (FF) of the mean
arrival, no unknown control output after reset, an idle ratio of 3.7% with no
branch gate output changing in the idle window, no view naming the withdrawn
shape, and every view read back. The mutant check counted 30 of 30 and 20 of
20 with the extra testbench of the result fields; the locked testbench alone
catches 19 of the 20 control mutants.

S20 is ``signoff run signoff/lpm_slice.toml -j 8 --release`` in the same
clone, with a new empty HOME, on what S19 built. It took 14.5 minutes (872 s)
and ended:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 601 s
           note: survivor 106 (control): rtl/lpm_result.sv:219: u_bank[0].u_match.gate_srst_n inverted in '!gate_srst_n', in the logic of u_result.result_enable
   PASS  drc          3 of 3 items passed, 609 s
           note: the deck ran on 124 of the die's 620 windows; --seed draws others
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       11 of 11 items passed, 261 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS lpm_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels

At a release only the locked testbench counts: 30 of 30 mutants of the whole
draw and 19 of 20 of the control draw (95%, limit 70%), with mutant 106 as
the survivor that the extra testbench catches outside a release. All eleven
standing faults were caught, the three release-only ones among them:
``port_clock_detour`` (``check_clocks: FAIL``), ``branch_gate_open``
(``idle_ratio: FAIL branch gate``) and ``macro_gates_open`` (``idle_ratio:
FAIL ratio``). Coverage read 99.4% of lines (353 of 355) and 97.8% of
branches (134 of 137). The DRC deck ran on 124 of the die's 620 windows in
each run, as the sign-off command draws them, and the other windows were not
checked.

CI (``bash .ci/run`` with an empty HOME) in a clean clone of commit 6f38a09,
which adds only these records to the release commit, passed all eight of its
steps in 6.6 minutes on the same machine.

14. Run S21: Release 1.0 Rebuilt
================================

S21 is ``make signoff`` in a clean clone of commit ec01d95, the release
commit of 1.0, with an empty HOME and an empty ``build`` folder, on the
machine of S19. It took 20.6 minutes (1,235 s) and ended:

.. code-block:: text

   PASS  faults       6 of 6 items passed, 114 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS lpm_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   check_clocks: PASS port registers within 30.0 ps of the mean arrival (slow 11.7 ps, fast 12.7 ps)
   idle_ratio: PASS idle 0.6516 mW over sustained 4.6514 mW cell power = 14.0% (limit 15%, typical corner, macros excluded)
   checks: PASS

Its setup slack (0.059289 ns) and hold slack (0.012692 ns) and its idle
ratio equal those of S16 on layout F21, so release 1.0 still rebuilds from
its own commit. Its record check compared it with the figures that commit
holds in ``runs/signoff.csv``.

15. Runs S25 to S27: Release 1.2
================================

S25 is ``make signoff`` in a clean clone of commit 1c0b44e, the release
commit of 1.2, with an empty HOME and an empty ``build`` folder. It rebuilt
the platform copy, the 1.1 netlist, layout F22 and its views, ran the whole
1.1 sign-off run and the project's checks, then applied ECO 1 (patched
sources, their synthesis, the netlist patch and layout E3), wrote the 1.2
views, ran the whole 1.2 sign-off run and the project's checks on E3. It took
90.5 minutes (5,430 s), the first 25 of them beside the CI run below and the
last 10 beside S26, and its sign-off and check lines read:

.. code-block:: text

   SIGNOFF PASS lpm_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   check_clocks: PASS port registers within 30.0 ps of the mean arrival (slow 15.7 ps, fast 7.8 ps)
   idle_ratio: PASS idle 0.1717 mW over sustained 4.6670 mW cell power = 3.7% (limit 15%, target 10%, typical corner, macros excluded)
   checks: PASS
   ECO: 107 cells added, 177 nets routed again
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       1 of 1 items passed, 88 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS lpm_slice_eco1: 31 passed; not applicable: antenna, rebuilt, levels
   scan_shift: PASS 8 chains of 309/309/309/309/325/309/307/213 flops shift through 6_final.v
   check_clocks: PASS port registers within 30.0 ps of the mean arrival (slow 15.4 ps, fast 7.5 ps)
   idle_ratio: PASS idle 0.1718 mW over sustained 4.6978 mW cell power = 3.7% (limit 10%, target 10%, typical corner, macros excluded)
   checks: PASS

The DEF of F22 that S25 wrote has the SHA-256 that S19 recorded
(``c3af878262eb461f...``), so release 1.1 rebuilt to the same layout. Layout
E3 came out byte for byte as in the working build of S24: its DEF has the
SHA-256 ``3fc3d6cb166b7e07c2e68d600910dd62a6c1047dee67a107c8b828d63bdbf8f5``
and its GDS ``0b88ce5d2840a66d4404c29d06ec033e018d3ed5437091c3e85a97b82f800ced``,
and the derived patch differs from S24's only in the paths of its first
line. The record check compared all 22 figures of each configuration with
``runs/signoff.csv``. The 1.2 figures are setup +42.4 ps at SS, hold +8.6 ps
at FF, 107 cells added, no start cell moved or removed, and 30 of 30 and 20
of 20 mutants with the extra testbench of the result fields.

S26 is ``signoff run signoff/lpm_slice.toml -j 6 --release`` in the same
clone, with a new empty HOME, on what S25 built. It took 39.9 minutes
(2,395 s), beside the end of S25 and the start of S27, and ended:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1626 s
           note: survivor 106 (control): rtl/lpm_result.sv:219: u_bank[0].u_match.gate_srst_n inverted in '!gate_srst_n', in the logic of u_result.result_enable
   PASS  drc          3 of 3 items passed, 1730 s
           note: the deck ran on 124 of the die's 620 windows; --seed draws others
   PASS  faults       11 of 11 items passed, 658 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS lpm_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels

S27 is ``signoff run signoff/lpm_slice_eco1.toml -j 6 --release`` in the same
clone, with a new empty HOME, on what S25 built. It took 28.7 minutes
(1,721 s), beside the end of S26, and ended:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1628 s
           note: survivor 106 (control): ../../var/cache/lpm-rel12/eco/src/rtl/lpm_result.sv:221: u_bank[0].u_match.gate_srst_n inverted in '!gate_srst_n', in the logic of u_result.result_enable
   PASS  drc          3 of 3 items passed, 1639 s
           note: the deck ran on 124 of the die's 620 windows; --seed draws others
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       1 of 1 items passed, 73 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS lpm_slice_eco1: 31 passed; not applicable: antenna, rebuilt, levels

At both releases only the locked testbench (1.1) or its patched copy (1.2)
counts: 30 of 30 mutants of the whole draw and 19 of 20 of the control draw
(95%, limit 70%), with mutant 106, the result enable's reset term inverted,
as the survivor in each, which the extra testbench of the result fields
catches outside a release. The standing fault of 1.2, ``miss_gate_unreset``,
was caught by the assertion of the new gate's reset term. The DRC deck ran on
124 of the die's 620 windows in each run, and the other windows were not
checked.

CI (``bash .ci/run`` with an empty HOME) in a clean clone of commit 1c0b44e
passed all twelve of its steps, the four of ECO 1 among them, in 25.0
minutes (1,497 s). It ran beside S25, with the flow pinned to cores 8 to 14
and six sign-off jobs (``FLOW_CPUS`` and ``SIGNOFF_CORES`` in its
environment), so its time is longer than it would be alone.

.. ============================================================================
.. speed_grade.rst      layouts G1 and G2 of release 2.0 at two clocks
.. ============================================================================

====================================================
Runs G1, G2 and S28 to S38: the 1.5 GHz Speed Grade
====================================================

1. Start
========

Release 2.0 signs off one new layout at 1.35 GHz (0.740 ns) against the
product's limits and at 1.5 GHz (0.666 ns) against the speed grade's. Layout
F22 of release 1.1 meets 0.740 ns with +63.2 ps. To see where the grade
starts, F22's routed layout was timed by sign-off with only the period and
the one-cycle bounds set to 666 ps (run S29, slack and clock checks only, on
the build of run S25). Three paths read as the plan had estimated them:

.. code-block:: text

   -0.0108  u_bank[0].u_match.hit_vector[15] -> u_bank[0].u_encode.multiple_hit
   -0.0035  u_bank[0].u_match.column_low_q[3] -> u_bank[0].u_match.u_field[5].u_match_ram.u_ram/wd_in
   +0.0055  key_valid -> u_ingress.u_key_gate.u_cell/ENA

F22's core registers sit 404 ps down the tree at SS (335 to 471 ps) and its
match macros 79 ps before them, so the plan held four levers in reserve: the
clock plan, Vt and sizing, placement of the column-share registers, and an
RTL change within the locked latency and hold-off.

2. Layout G1
============

G1 is the RTL of release 1.2 with ECO 1 folded in, synthesized and laid out
with every setting of F22 except the constraints, which are the speed
grade's (``build/constraints/func_1500.sdc``). Synthesis, placement, the tree,
timing repair and the ECO stage after routing therefore all aim at 0.666 ns.
The flow ran on eight threads from synthesis to GDS in 4.7 minutes. Its own
figures are listed in the following table.

======================================= ===================================
Figure                                  G1
======================================= ===================================
Synthesized cells                       16,369 (SLVT 3.2%)
Standard cells after routing            19,483 (RVT 17,522, LVT 1,152,
                                        SLVT 809 = 4.2%)
Standard-cell area                      2,953.2 um2 (tap cells included)
Setup, slow corner, tree step           +22.2 ps
Setup, slow corner, before the ECO      +20.8 ps
Setup, slow corner, after the ECO       +30.1 ps (six nets routed again)
Hold, fast corner, after routing        +5.7 ps
Global route, last overflow             1 track on one M4 edge
Detailed route violations               0
======================================= ===================================

.. image:: layout.png
   :width: 600
   :alt: routed layout G1

The routed layout is shown above (``make layout``, ``runs/layout.png``).
No lever was needed. The flow's repair, aimed at 0.666 ns, took the three
paths of S29 past +37 ps at sign-off (section 3), and the tree came out
shorter: the core registers sit 361 ps down the tree at SS, 42 ps earlier
than in F22, and spread over 65 ps instead of 136. Their clocks were measured
by the project's clock check at each corner:

.. code-block:: text

   corner clock     group           pins    min ps   mean ps    max ps   skew ps
   slow   clk       registers       2180     323.3     361.3     388.5      65.2
   slow   clk       macros            19     292.0     325.9     381.1      89.1
   slow   clk       port_offsets      79     -10.2      -3.8       5.7      15.9
   fast   clk       registers       2180     163.3     184.4     202.6      39.3
   fast   clk       macros            19     143.7     167.3     198.1      54.4
   fast   clk       port_offsets      79      -7.5      -4.9      -0.5       7.0

The match macros' clocks sit 35.4 ps before the register mean at SS (69 ps
early to 20 ps late) and 17.1 ps before it at FF, against 79 and 38 ps in
F22. No delay was added to them, so the hold buffers that the plan budgeted
on ``addr_in`` were not needed.

3. Sign-off
===========

Both configurations were signed off on G1 side by side with ``--record``,
six cores each (run S28, 37 minutes), and both gave SIGNOFF PASS with 29
checks passed and frozen, antenna, rebuilt, levels and record not
applicable. The worst paths at each clock are listed in the following table,
before (F22, run S29 for 0.666 ns) and after (G1, run S28).

=============================================== ============ ============ ============
Path (sign-off, func)                           F22 0.666 ns G1 0.666 ns  G1 0.740 ns
=============================================== ============ ============ ============
``key_valid`` to the ingress gate enable, SS    +5.5 ps      +37.3 ps     +111.3 ps
Write data into a match macro, SS               -3.5 ps      +41.6 ps     .
Free-entry count into ``accept_q``, SS          .            +44.7 ps     .
Bank encode into ``multiple_hit``, SS           -10.8 ps     +46.0 ps     .
Hold, scan hop between banks, FF                .            +8.0 ps      +8.0 ps
Setup, shift, SS                                .            +420.9 ps    +494.9 ps
=============================================== ============ ============ ============

A dot marks a path that the run did not report among its worst. The worst
setup path at both clocks is the ingress enable, whose input budget of
330 ps counts from the reference register's clock arrival while the gate's
clock pin arrives 124 ps earlier. Timed as the stage timing report times G1
(openroad, the flow's parasitics, 0.666 ns), the gate's clock pin sees the edge at 233.9 ps,
behind one port-delay buffer, and the reference register
``u_ingress.lookup_address[14]`` at 358.3 ps, two buffer levels below the
gate:

.. code-block:: text

   30.8  843.3 ^ clkbuf_leaf_1_clk/Y (BUFx4_ASAP7_75t_R)
   26.3  869.7 ^ port_delay2463/Y (BUFx2_ASAP7_75t_R)
    0.1  869.8 ^ u_ingress.u_key_gate.u_cell/CLK (ICGx1_ASAP7_75t_R)
  -22.0  847.8   clock uncertainty
  -63.5  784.2   library setup time
         36.3   slack (MET)

Hold binds on the scan hop from
``u_bank[0].u_match.row_address_q[4][3]`` to the scan input of
``u_bank[1].u_match.row_address_q[1][3]``, which the functional mode times
too. Shift setup differs because
its crossing bounds follow the grade's period.

The other sign-off figures of S28 are listed in the following table.

======================================= =============== ===============
Figure                                  0.740 ns        0.666 ns
======================================= =============== ===============
Static IR drop, VDD                     1.18%           1.27%
Power of the workload at TT             76.01 mW        77.08 mW
Macro power in it (an estimate)         73.43 mW        74.32 mW
Clock latency at SS (mean)              332.5 ps        332.5 ps
Port registers from the mean, SS        8.6 ps          8.6 ps
Clock slew at TT, worst                 33.0 ps         33.0 ps
Bench figures                           1000/7/133      1000/7/133
Mutants (all, control)                  30/30, 20/20    30/30, 20/20
Coverage (lines, branches)              99.4%, 97.9%    99.4%, 97.9%
======================================= =============== ===============

The IR drop rose from 0.75% in E3 to 1.18%, and its worst point is the first
buffer below a branch gate at (65.2, 111.0) um. It stays under the 3% limit.
The power check ran each workload at its own period, as its items say:

.. code-block:: text

   period/clk  the workload test=workload runs clk at 0.666 ns, and the mode func signs it off at 0.666 ns

The effective constraints of the grade carry the period into every bound
of one core cycle:

.. code-block:: text

   create_clock -name clk -period 0.666000 [get_ports {clk}]
   set_max_delay -ignore_clock_latency -from [get_clocks {clk}] -to [get_clocks {mgmt_clk}] 0.666000
   set_max_delay -ignore_clock_latency -from [get_clocks {mgmt_clk}] -to [get_clocks {clk}] 0.666000

4. Project Checks
=================

``make checks`` on G1 ran the clock, idle and view checks once for each
grade and the others once, and passed. The idle check runs the testbench's
workload at the grade's period and names it:

.. code-block:: text

   idle_ratio: core clock period 0.74 ns (func_1350.sdc)
   idle_ratio: PASS idle 0.1669 mW over sustained 4.6860 mW cell power = 3.6% (limit 10%, core clock 0.74 ns, typical corner, macros excluded)
   idle_ratio: core clock period 0.666 ns (func_1500.sdc)
   idle_ratio: PASS idle 0.1800 mW over sustained 5.2014 mW cell power = 3.5% (limit 10%, core clock 0.666 ns, typical corner, macros excluded)

The idle power by class (``make report-idle-classes``) is listed in the
following table. The 16 ungated buffers of the ``clk`` trunk take about 2.5
of the 3.5 points at both clocks, and no clock gate is open at idle.

================ ===== ============= ============= ============= =============
Class            Cells Sustain 0.74  Idle 0.74     Sustain 0.666 Idle 0.666
================ ===== ============= ============= ============= =============
Ungated tree     41    0.1172 mW     0.1172 mW     0.1276 mW     0.1276 mW
Gated tree       187   1.4312 mW     0             1.5904 mW     0
Register gates   59    0.0567 mW     0.0030 mW     0.0629 mW     0.0032 mW
Macro gates      19    0.3614 mW     0             0.4016 mW     0
Gated flops      2360  1.9864 mW     0             2.2072 mW     0
Ungated flops    37    0.0293 mW     0.0293 mW     0.0317 mW     0.0317 mW
Other            .     0.6867 mW     0             0.7629 mW     0
Leakage          .     0.0172 mW     0.0175 mW     0.0172 mW     0.0175 mW
================ ===== ============= ============= ============= =============

The views' SS timing model written from the product's plain constraints was
the same file as the one written from the grade's, so one set of models
serves both grades.

5. Clean-Clone Rehearsal
========================

Run S30 was ``make signoff`` in a clean clone of commit 1dded75, with an
empty HOME and build folder, on a new machine with 15 cores. The flow rebuilt
G1 with the same clock arrivals (port registers of ``clk`` at a mean of
361.34 ps, SS) and the same sign-off figures as S28, and the bench check now
ran all twelve runs, ``miss`` and ``miss_reset`` among them, at both clocks
(16 of 16 items each). Every check passed in both configurations but the
record check, which failed in both:

.. code-block:: text

   FAIL  record       18 of 22 items passed, 0 s
           fail cell_area_um2: 2795.6, recorded as 2944.6 (within 58.9)
           fail setup_slack_ns: 0.11133, recorded as 0.063216 (within 0.0148)
           fail synth_cells: 16369, recorded as 16968 (within 339)
           fail wire_length_um: 4.5242e+05, recorded as 4.6626e+05 (within 9.33e+03)
   SIGNOFF FAIL lpm_slice (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels

The committed ``runs/signoff.csv`` still held F22's figures for the product
and no row for the grade, because S28's record had not been committed. It is
now (commit 89149ee), and its figures equal those of S30 in both
configurations. The run also showed that ``make signoff`` stopped on ``tail
-4`` with two files before printing either verdict, and it now uses ``tail -n
4``. The whole ``make signoff`` took 23.9 minutes, and ``make checks`` did not
run, because the sign-off step failed. Run by hand on S30's build afterwards,
``make checks`` passed with the figures of section 4, and ``make
compare-views`` passed at both grades, with the timing models within 2.1 ps
of the flat block at every corner (LPM Forwarding Slice: Integration, section
11).

6. Release Runs of G1
=====================

Four clean clones were made on the machine of S30, each with an empty HOME
and its own empty build folder, as listed in the following table.

====== ============================================ ======== ==================================
Run    Command                                      Commit   Result
====== ============================================ ======== ==================================
S31    ``make signoff``                             8bc65de  SIGNOFF PASS twice, 30 checks
                                                             each; ``checks: PASS``; 34.4 min
CI     ``bash .ci/run``                             8bc65de  8 passed, 1 failed (routed
                                                             equivalence); 13.4 min
S32    ``make signoff``                             8a13208  SIGNOFF PASS twice, 30 checks
                                                             each; ``checks: PASS``; 31.2 min
CI     ``bash .ci/run``                             8a13208  9 passed, 0 failed; 11.9 min
S33    ``signoff run signoff/lpm_slice.toml         8a13208  SIGNOFF PASS, 30 checks,
       --release`` on S32's build                            12 of 12 faults; 20.9 min
S34    ``signoff run signoff/lpm_slice_1500.toml    8a13208  SIGNOFF PASS, 30 checks,
       --release`` on S32's build                            12 of 12 faults; 21.1 min
====== ============================================ ======== ==================================

S31 was meant as the release run of commit 8bc65de. Both configurations
passed with the figures of S28, and ``make checks`` passed at both clocks
with the figures of section 4. The CI run beside it failed its routed
equivalence step, because the proof's job named only the RVT flip-flops and
G1, repaired at 0.666 ns, holds one SLVT flip-flop, the first stage of the
core reset synchronizer:

.. code-block:: text

   Verdict: REJECTED (exit 3): candidate-undefined-module in/lpm_slice.v:130569:
   instance u_core_reset.arst_q$_DFF_PN0_ (DFFASRHQNx1_ASAP7_75t_SL)

The job now names the flip-flops of all three Vts (commit 8a13208), and the
proof on that CI build then ended equivalent in 5 s. Sign-off's own
equivalence check had passed on the same netlist. Commit 8a13208 changes only
that job, and it was meant as the release commit of 2.0. S32 repeated ``make
signoff`` on it, and S33 and S34 ran ``--release`` on S32's build side by
side, five cores each. The second CI run shared the machine with the end of
S32 and the first ten minutes of S33 and S34. S32 ended as follows:

.. code-block:: text

   SIGNOFF PASS lpm_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS lpm_slice_1500: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   idle_ratio: PASS idle 0.1669 mW over sustained 4.6860 mW cell power = 3.6% (limit 10%, core clock 0.74 ns, typical corner, macros excluded)
   idle_ratio: PASS idle 0.1800 mW over sustained 5.2014 mW cell power = 3.5% (limit 10%, core clock 0.666 ns, typical corner, macros excluded)
   checks: PASS

S33 and S34 planted all twelve standing faults, the three that are planted
only at a release among them, and each was caught. At a release only the
locked testbench counts for mutants, and both runs caught 30 of 30 mutants of
the whole draw and 19 of 20 of the control draw, with the same survivor:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 913 s
           note: survivor 106 (control): rtl/lpm_result.sv:221: u_bank[0].u_match.gate_srst_n inverted in '!gate_srst_n', in the logic of u_result.result_enable
   PASS  faults       12 of 12 items passed, 299 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS lpm_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   PASS  faults       12 of 12 items passed, 306 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS lpm_slice_1500: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Mutant 106 is the one that the extra testbench of the result fields catches
outside a release (LPM Forwarding Slice: Specification, section 11.4). Every
figure of S31 to S34 equals that of S28 in both configurations, and the
record check passed with 22 of 22 items in each. The DRC deck ran on 124 of
the die's 620 windows in each run, as the sign-off command draws them, and
the other windows were not checked.

G1 was withdrawn as the layout of 2.0 after these runs, because its pins do
not lie where release 1.0 placed them (section 7). S31 to S34 stand as
records of G1 only.

7. Pin Positions and Layout G2
==============================

The outline, pin sides, pin order and pin positions must stay as in release
1.0, because the header parser and the next-hop resolver abut the block. The
flow set only a region for each pin group and let the io placer choose the
positions by wirelength, so every new netlist moved them. Release 1.0 was
rebuilt from its commit (ec01d95) and release 1.1 from its own (5452c26)
with ``make layout``, and the signal pins of their final DEFs were compared
with those of G1:

============================= ========================================
Compared                      Signal pins at another position
============================= ========================================
Release 1.1 (F22) against 1.0 152 of 174
G1 against release 1.0        163 of 174
G2 against release 1.0        0 of 174
============================= ========================================

Every moved pin stayed on its edge and in its region, so the pin sides and
the floorplan check passed, but the order of the key, result and register
port bits changed. The positions of release 1.0 are now written from its
final DEF by ``scripts/pin_positions.py`` into ``flow/pin_positions.tcl``,
which the io placement hook sources, so that all 174 pins are fixed before
the io placer runs, and the io placer reports no pin left to place. The
floorplan check compares every signal pin of the layout with that file:

.. code-block:: text

   FAIL port key_addr[0] at (140.004, 190.038) on M5, not at (146.700, 190.038) on M5
   check_floorplan: FAIL 1 miss(es): port key_addr[0] at (140.004, 190.038) on M5, not at (146.700, 190.038) on M5

That is the self-test's case ``pins`` (``tests/cases/pin_moved.sed``). On
G1's DEF the check fails on 163 pins.

G2 is G1's flow with the fixed pins, on eight threads in 95 s. Its figures
against G1 are listed in the following table. The sign-off figures are from
run S35, ``--record`` on both configurations side by side, six cores each,
17 minutes, both SIGNOFF PASS with 29 checks.

=============================================== ==================== ====================
Figure                                          G1                   G2
=============================================== ==================== ====================
Standard cells after routing                    19,483               19,468
SLVT share                                      4.2%                 8.6%
Setup, slow corner, flow, before the ECO        +20.8 ps             +32.3 ps
Setup, slow corner, flow, after the ECO         +30.1 ps             +32.3 ps
Hold, fast corner, flow                         +5.7 ps              +12.2 ps
Global route, edges over reserve at the end     1                    0
Detailed route violations                       0                    0
Sign-off setup, func, SS, 0.740 / 0.666 ns      +111.3 / +37.3 ps    +107.0 / +33.0 ps
Sign-off hold, func, FF                         +8.0 ps              +12.0 ps
Sign-off setup, shift, SS, 0.740 / 0.666 ns     +494.9 / +420.9 ps   +500.9 / +426.9 ps
Static IR drop, worst rail, 0.666 ns            1.27%                0.76%
Power of the workload at TT, 0.740 / 0.666 ns   76.01 / 77.08 mW     76.01 / 77.08 mW
Port registers of ``clk`` from the mean, SS     8.6 ps               12.4 ps
Idle ratio, 0.740 / 0.666 ns                    3.6% / 3.5%          3.9% / 3.8%
Mutants (all, control)                          30/30, 20/20         30/30, 20/20
Coverage (lines, branches)                      99.4%, 97.9%         99.4%, 97.9%
=============================================== ==================== ====================

The ECO stage after routing found G2 within its margins and changed nothing.
The tree step's repair swapped more cells to SLVT than on G1, which raised
leakage and with it the idle ratio by 0.3 points. The worst paths of G2 are
the same as G1's at SS, and at FF hold now binds on the match macros'
``addr_in``:

.. code-block:: text

   0.0330 key_valid -> u_ingress.u_key_gate.u_cell                          (SS setup, 0.666 ns)
   0.0477 u_bank[1].u_match.quarter_q[2] -> u_bank[1].u_match.slice_index_q[3][1]
   0.0484 u_bank[2].u_match.hit_vector[111] -> u_bank[2].u_encode.multiple_hit
   0.0120 u_bank[1].u_match.row_address_q[2][0] -> u_bank[1].u_match.u_field[2].u_match_ram.u_ram   (FF hold)

The project's clock check reads the following arrivals. The match macros'
clocks sit 55.6 ps before the register mean at SS (77.7 to 26.9 ps early)
and 26.2 ps at FF, and the flow's hold repair covered ``addr_in``.

.. code-block:: text

   corner clock     group           pins    min ps   mean ps    max ps   skew ps
   slow   clk       registers       2180     325.1     370.8     394.4      69.3
   slow   clk       macros            19     293.1     315.2     343.9      50.8
   slow   clk       port_offsets      79     -13.2      -7.6       8.0      21.2
   fast   clk       registers       2180     162.9     187.3     207.7      44.8
   fast   clk       macros            19     144.3     161.1     179.4      35.1
   fast   clk       port_offsets      79      -8.6      -5.6       2.1      10.7

``make checks`` passed on G2 at both clocks:

.. code-block:: text

   check_floorplan: PASS utilization 56.67% (...), 174 signal pins on their sides, 174 signal pins at the positions of release 1.0, ...
   check_slvt: PASS SLVT 1682 of 19468 cells = 8.6% (limit 25%; RVT 15855, LVT 1931, 19 macros apart)
   idle_ratio: PASS idle 0.1798 mW over sustained 4.6376 mW cell power = 3.9% (limit 10%, core clock 0.74 ns, typical corner, macros excluded)
   idle_ratio: PASS idle 0.1930 mW over sustained 5.1464 mW cell power = 3.8% (limit 10%, core clock 0.666 ns, typical corner, macros excluded)

The idle power of G2 by class at 0.666 ns is listed in the following table.

================ ===== ============= =============
Class            Cells Sustain       Idle
================ ===== ============= =============
Ungated tree     45    0.1290 mW     0.1290 mW
Gated tree       196   1.5487 mW     0
Register gates   59    0.0626 mW     0.0033 mW
Macro gates      19    0.4016 mW     0
Gated flops      2360  2.2116 mW     0
Ungated flops    37    0.0316 mW     0.0316 mW
Other            .     0.7326 mW     0
Leakage          .     0.0290 mW     0.0293 mW
================ ===== ============= =============

The timing models were compared with the flat block at both grades (``make
compare-views``) and agreed within 4.2 ps (LPM Forwarding Slice:
Integration, section 11). The stage timing report of G2 at 0.666 ns is in
LPM Forwarding Slice: Specification, section 10.

8. Release Runs of G2
=====================

Commit 53073b6, which adds the record of S35 to the pin change, is the
release commit of 2.0. Its runs are listed in the following table, each in a
clean clone with an empty HOME and its own empty build folder.

====== ============================================ ======== ==================================
Run    Command                                      Commit   Result
====== ============================================ ======== ==================================
S36    ``make signoff``                             53073b6  SIGNOFF PASS twice, 30 checks
                                                             each; ``checks: PASS``; 31.7 min
CI     ``bash .ci/run``                             53073b6  9 passed, 0 failed; 12.8 min
S37    ``signoff run signoff/lpm_slice.toml         53073b6  SIGNOFF PASS, 30 checks,
       --release`` on S36's build                            12 of 12 faults; 19.1 min
S38    ``signoff run signoff/lpm_slice_1500.toml    53073b6  SIGNOFF PASS, 30 checks,
       --release`` on S36's build                            12 of 12 faults; 18.6 min
====== ============================================ ======== ==================================

CI ran beside S36 on cores of its own for the flow. S37 and S38 ran side by
side, seven cores each, with the machine otherwise idle. S36 rebuilt G2 with
the same figures as S35, the record check passed with 22 of 22 items in both
configurations, and the checks passed with the figures of section 7:

.. code-block:: text

   SIGNOFF PASS lpm_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS lpm_slice_1500: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   check_floorplan: PASS utilization 56.67% (...), 174 signal pins at the positions of release 1.0, ...
   idle_ratio: PASS idle 0.1798 mW over sustained 4.6376 mW cell power = 3.9% (limit 10%, core clock 0.74 ns, typical corner, macros excluded)
   idle_ratio: PASS idle 0.1930 mW over sustained 5.1464 mW cell power = 3.8% (limit 10%, core clock 0.666 ns, typical corner, macros excluded)
   checks: PASS

S37 and S38 planted all twelve standing faults, the release-only ones among
them, and each was caught. Both caught 30 of 30 mutants of the whole draw
and 19 of 20 of the control draw with the locked testbench alone, with the
same survivor as in S33 and S34, and the record check passed with 22 of 22
items:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 787 s
           note: survivor 106 (control): rtl/lpm_result.sv:221: u_bank[0].u_match.gate_srst_n inverted in '!gate_srst_n', in the logic of u_result.result_enable
   PASS  faults       12 of 12 items passed, 333 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS lpm_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   PASS  faults       12 of 12 items passed, 329 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS lpm_slice_1500: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The DRC deck ran on 124 of the die's 620 windows in each run, as the
sign-off command draws them, and the other windows were not checked.

9. Unchecked
============

* S28 ran the testbench without its ``miss`` and ``miss_reset`` runs, which
  the design descriptions did not list. Both are listed now, and S30 to S34
  ran them at both clocks.
* Only the SS models of the two grades of G1 were compared byte for byte.
  On G2 the models were compared with the flat block only.
* The self-test of the project checks (``make -f scripts/checks.mk
  checks-selftest CHECK_GRADE=1500``, on S30's build, 105 s) saw every check
  fail on its bad input. Its idle case, with every clock gate open, failed
  because the workload run broke (``BENCH FAIL reg_rdata changed from
  00000000 to 4c501300 with no acknowledge``), so the ratio itself was not
  taken. The standing faults ``macro_gates_open`` and ``branch_gate_open``,
  planted at a release, test the ratio and the branch gates. On G2's build
  the self-test passed again in 126 s, with the new case ``pins``.
* The pin positions of release 1.0 were taken from 1.0 rebuilt on this
  machine from its commit, not from the files handed over at 1.0, which the
  repository does not keep. S21 had shown the rebuild of 1.0 equal to its
  first build.

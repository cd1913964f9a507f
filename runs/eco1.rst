.. ============================================================================
.. eco1.rst             ECO 1, the miss pointer of release 1.2
.. ============================================================================

==================================================
Runs E1 to E3 and S22 to S24: ECO 1, Miss Pointer
==================================================

1. Cause
========

A lookup that matches no valid entry returned pointer 0 in release 1.1, so
software had to reserve table entries for the addresses that no route
covers. Release 1.2 adds a programmable miss pointer (LPM Forwarding Slice:
Specification, section 13). It is made as a functional ECO on F22, the routed
layout of release 1.1, with the 1.1 RTL, bench and flow left as they are.

2. Netlist Patch
================

``eco/derive.py`` compared F22's routed netlist with the synthesized patched
RTL (16,364 cells) over 16,384 random vectors and found 53 inputs whose value
changes or that F22 lacks. They and the form of their patch in layout E3 are
listed in the following table.

====================================================== ====== =====================
Inputs                                                 Count  Patch
====================================================== ====== =====================
``u_result.result_pointer`` D                          16     OR in front
``u_update.core_pointer`` D                            16     multiplexer in front
``u_update.core_status[1]`` D                          1      AND in front
``u_reg_port.reg_rdata[12]``, ``result_entry_q[8]`` D  2      OR in front
``u_update.miss_pointer`` D (new)                      16     copy
``u_update.u_miss_gate`` ENA and SE (new)              2      copy
====================================================== ====== =====================

The north branch enable needs no change: the new gate's enable is the load,
which implies the finish term, OR the reset term, which the control gate's
enable already carries. The patch has 89 cells: 16 SDFHx1, one ICGx3, 19
INVx1, 17 AND2x2, 16 AO32x1, 16 AO31x2, 2 AO21x1, one OA332x1 and one AND5x1
(``build/eco/derive.rpt``).

Two attempts before E1 copied the new logic of every changed register back to
start nets (122 cells). Their result pointer logic reused the start's lane
select, an AND4x1 whose 16 old loads stay connected beside 16 new ones, and
the first routing round read -191 and -187 ps at SS. The OR form keeps the
start logic of each result pointer bit and adds one AO31 of the reset, the
inverted hit flag and the miss pointer bit in front of it, which is the one
gate level of the plan. E1 used it for the result pointer and the read data
and copies for the rest (121 cells), and E2 added the multiplexer and AND
forms.

3. Layouts
==========

Each layout opens F22's final database and runs ``eco/eco.tcl`` (``make
eco-layout``, about 70 seconds with eight threads). The flow's figures after
the last round of each are listed in the following table, setup at SS and
hold at FF with extracted parasitics.

====== ============================================ ====== ====== ======== ======== ================
Run    Change                                       Patch  Added  Setup    Hold     Sign-off
====== ============================================ ====== ====== ======== ======== ================
E1     OR form, copies, hold margin 0               121    139    +45.7    +1.5     S22: FAIL
E2     forms in front, nearest term, start held     89     105    +31.9    +10.3    S23: FAIL, stopped
E3     E2 and repair of new nets' slew on placement 89     107    +31.7    +9.4     S24: PASS
====== ============================================ ====== ====== ======== ======== ================

Run S22 on E1 failed five checks, as the following lines of its report show.

.. code-block:: text

   fail placement: 1 changes: _33051_ (was 151.794 146.34 MY, is 151.74 146.34 MY)
   fail hold/func/FF: -0.001544 ns (at least 0), u_update.miss_pointer[9]$_SDFF_PP0_/QN to u_result.result_pointer[9]$_SDFF_PP0_/D
   fail slew/func/TT: 99.115 ps (at most 60), u_update.miss_pointer[7]$_SDFF_PP0_/CLK; 16 of 2397 pins over
   fail cells_moved: 1 (at most 0)
   error run: runs/signoff.csv has no row for lpm_slice_eco1: run once with --record, and commit it

The moved cell was a start cell that the timing repair shifted by one site
while it was LOCKED; start cells are now FIRM during legalization and repair.
The flow had read the hold path at +1.4 ps, 3 ps better than sign-off, so
the repair keeps 10 ps of hold margin, on the new cells and their nets alone.
The new clock gate drove its 16 flops at x1, and is now the x3 cell.

Three trials between E1 and E2 ran in a scratch build and were not kept.
With the x3 gate and the 121-cell patch the repair reached 199 cells. With
terms taken from the start net of fewest loads, the core reset's copy was a
hold buffer (HB1xp67) that took 16 more loads and slowed the reset paths of
the banks to -145 ps at SS before repair. With the strongest driver instead,
the new cells were drawn 20 um away from their registers. E2 takes the start
net whose full-strength driver lies nearest to the register.

Run S23 on E2 failed one check and was stopped after 435 s:

.. code-block:: text

   fail slew/func/SS: 19 pins over; worst eco1_cell_98/A1 0.3228 ns (at most 0.32)

The multiplexer select of the command result pointer, a copied AND5x1,
drove the 16 AO32 cells. E3 runs ``repair_design`` on the new nets after the
first placement, which added one buffer there.

4. Layout E3
============

Of E3's 107 cells, 89 are the patch, 17 are hold buffers (14 HB1xp67, one
HB2xp67, two HB4xp67) and one is a slew buffer (BUFx2), and the repair sized
the copied AND5 to x2 (``build/flow/reports/asap7/lpm_slice/eco1/eco_cells.txt``). Legalization
moved 33 of the new cells by up to 23.8 um from their starting places,
because the rows beside the next-hop macro are full. The new cells lie
between x = 141.8 and 206.9 um and y = 105.8 and 183.1 um, around the lower
corners of the next-hop macro, as the picture shows (``make eco-picture``).

.. image:: eco1_region.png
   :width: 600
   :alt: ECO region of layout E3 with the 107 new cells marked

The new gate hangs on the north branch net ``clknet_leaf_3__07127_``, which
also clocks the update unit's finish gate, 19.2 um away. The 16 scan flops
went into chain 4 between two hit-vector flops of bank 1, which makes it 325
flops long (``make eco-checks``). The figures of the ``[frozen]`` check of
S24 are listed in the following table.

======================== =======
Figure                   S24
======================== =======
Cells added              107
Cells removed            0
Cells resized            0
Cells moved              0
Nets routed again        192
Ports, pins, outline     0 changes
Placement                0 changes
Clock tree               0 changes beyond 17 listed
======================== =======

5. Before and After
===================

The main figures of F22 (run S19) and E3 (run S24, ``make eco-checks`` on
the same build) are listed in the following table.

========================================= ========================== ==========================
Figure                                    F22, release 1.1           E3, release 1.2
========================================= ========================== ==========================
Setup slack, func, SS                     +63.2 ps, hit vector to    +42.4 ps, ``entry_q[7]`` to
                                          the encode register        the new gate's enable
Hold slack, func, FF                      +13.1 ps, ``key_addr`` to  +8.6 ps, ``pointer_q[12]`` to
                                          the ingress register       ``core_pointer[0]`` SI
Setup slack, shift, SS                    +506 ps                    +491 ps
Into the result pointer, SS (flow)        +138.5 ps                  +37.4 ps
Into the command result pointer, SS       +204.1 ps                  +58.0 ps
(flow)
Port registers from the mean arrival      15.7 ps SS, 7.8 ps FF      15.4 ps SS, 7.5 ps FF
Idle ratio                                3.7% (0.1717 / 4.6670 mW)  3.7% (0.1718 / 4.6978 mW)
Static IR drop                            0.75%                      0.75%
SLVT share of cells                       1.8%                       1.8%
Cell area (sign-off)                      2,944.6 um2                2,960.4 um2
Mutants caught (all, control)             30/30, 20/20               30/30, 20/20
Coverage (lines, branches)                99.4%, 97.8%               99.4%, 97.9%
========================================= ========================== ==========================

The two rows marked "flow" are from ``make report-stages`` with the flow's
parasitics, not from sign-off. The worst path into the result pointer on E3
runs from the core reset through the start logic and the new AO31 cell. The
worst setup path of the block moves from bank 0's encode register to the
decode of ENTRY 1023 into the new gate's enable. The control mutant figure
counts the extra testbench of the result fields, and is 19 of 20 (95%)
without it, as in release 1.1.

6. Unchecked
============

* The DRC deck ran on 124 of the die's 620 windows, as in every sign-off run.
* The testbench runs with ``BANKS`` = 3 only, so the BAD_ENTRY range of a
  two-bank slice (512 to 1022) is not simulated.
* The random runs never name ENTRY 1023, so their misses are checked against
  a miss pointer of 0 only. A SET_POINTER 1023 left pending by a management
  reset, and a stopped clock with a nonzero miss pointer, are not exercised.
* Lines 300 and 301 of the patched ``lpm_update.sv`` (the sequencer's
  default state) are not covered, as in release 1.1.

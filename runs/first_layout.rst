.. ============================================================================
.. first_layout.rst     first layouts of the full slice
.. ============================================================================

===============================
Runs F0 to F2: First Layouts
===============================

1. Stacked macros (F0)
======================

With the three match macros of each column abutted, detailed routing left 23
violations, each at the lowest ``rd_out`` pin of the upper macro, where the
pin's access shapes met the lower macro's obstruction. A gap of 0.48 um
between stacked macros cleared them, so the stack is 141.36 um high rather
than the plan's 140.4 um.

2. Placement density (F1)
=========================

At a placement density of 0.60 the cells of each channel packed into its
middle, and global routing overflowed at the channel mouths. A density of
0.45 roughly halved the overflow and gained 30 ps of setup. 0.35 gained
nothing more, so 0.45 stays.

3. First full layout (F2)
=========================

The netlist of run S0 went through floorplan, placement, scan stitching, clock
tree, routing and the final stage in about 3.5 minutes on 8 threads. The
final report gave setup +27.1 ps at SS and hold +10.8 ps at FF, with no
router violation. The worst setup path was the write data of the column
write (select to ``wd_in``, +27 ps), followed by the bank encode (+44 ps).

The macros first hung straight on leaf nets of the tree, four of them on one
BUFx4 with 500 ps of slew and 360 ps of skew. Each macro then got a buffer of
its own, tapped from the tree net that puts it about 50 ps ahead of the mean
register arrival.

A partial sign-off run (slack, clocks, electrical, placement, macros, grid,
routing) passed in func mode and failed in shift mode at every corner:

.. code-block:: text

   fail setup/shift/SS: -2.321 ns (at least 0), rst_n to u_reg_port.result_pointer_q[11]$_DFF_P_/D
   fail recovery/shift/SS: -1.6343 ns (at least 0), rst_n to u_core_reset_seen.arst_stage_q$_DFF_PN0_/RESETN

In shift mode the reset synchronizers are bypassed, so ``rst_n`` was timed as
a 2 ns input of the core clock into registers of both domains, and met the
740 ps bound between the clocks. The tester holds both resets inactive while
the chains shift, so ``constraints/shift.sdc`` now holds them at 1 by case
analysis.

The project's checks on this layout gave an idle ratio of 20.5% (idle
0.986 mW over sustained 4.809 mW of standard-cell power), over the 15%
limit, and a port register 43.9 ps from the mean arrival at the slow corner,
over the plan's 30 ps. Run F4 records the fix of the first. The second was
fixed in the clock-tree script by moving port registers to other leaf nets
(24.5 ps at the slow corner in run F4).

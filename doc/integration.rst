.. ============================================================================
.. integration.rst      chip integration notes of the LPM slice
.. ============================================================================

=====================================
LPM Forwarding Slice: Integration
=====================================

1. Block
========

``lpm_slice`` is delivered as a hard block of one level on ASAP7, and the
line-card ASIC places it once for each of its 16 ports. The block holds 18
match macros and one next-hop macro, its own power grid, its clock trees and
eight scan chains. It is timed at SS, 0.63 V, 100 C, and for hold also at
FF. Its ports, registers and reset behaviour are specified in LPM Forwarding
Slice: Interface, and its structure in LPM Forwarding Slice: Specification.

Release 2.1 adds a second block, ``lpm_slice_512``, with 512 entries, twelve
match macros and a smaller next-hop macro on an outline and pins of its own.
Its ports, registers, clocks, resets and scan chains are those of
``lpm_slice``, and it runs at the product's core clock only.

This document covers release 2.2. ``lpm_slice`` is layout G3, signed off at
two core clocks, 1.35 GHz for the product and 1.5 GHz for the speed grade,
each against its own constraints. Its function is that of release 1.2, whose
miss pointer is now built by the normal flow, except that the register port
takes no request from the fall of ``mgmt_rst_n`` (LPM Forwarding Slice:
Interface, section 6.2). Its ports, pins, pin order and outline are those of
release 1.0. Release 2.2 lays out both parts again, so a top built on the
views of release 2.1 must take all the views of release 2.2. The measured
figures of sections 5, 6, 8, 9 and 11 are those of G3, section 14 is the
history of release 1.2, and section 15 covers ``lpm_slice_512`` on its
layout D5.

2. Hand-off Views
=================

``make views`` writes the views of the part that ``PART`` selects from the
routed layout of ``make layout``, those of ``lpm_slice`` into
``build/views/`` and those of ``lpm_slice_512`` (``make views PART=512``)
into ``build/views_512/``. Each file carries its part's cell name, as listed
in the following table. The set of ``lpm_slice`` serves both grades, apart
from the plain constraint files, of which each mode has one for each grade.

================================ ================================ =============================================
``build/views``                  ``build/views_512``              Content
================================ ================================ =============================================
``lpm_slice.gds``                ``lpm_slice_512.gds``            Layout of the block, with the macros as empty
                                                                  cells
``lpm_slice.lef``                ``lpm_slice_512.lef``            Abstract with pins, supply pins and
                                                                  obstructions
``lpm_slice_SS.lib``             ``lpm_slice_512_SS.lib``         Timing model at the slow corner
``lpm_slice_TT.lib``             ``lpm_slice_512_TT.lib``         Timing model at the typical corner
``lpm_slice_FF.lib``             ``lpm_slice_512_FF.lib``         Timing model at the fast corner
``lpm_slice.v``                  ``lpm_slice_512.v``              Routed netlist for timing and simulation,
                                                                  with the scan chains stitched and without
                                                                  the fill, decap and tap cells, which have no
                                                                  timing view
``lpm_slice_pg.v``               ``lpm_slice_512_pg.v``           Routed netlist with supply ports and every
                                                                  physical cell, for the top's LVS
``lpm_slice.spef``               ``lpm_slice_512.spef``           Parasitics extracted from the routed layout
``lpm_slice_func_1350.sdc``      ``lpm_slice_512_func_1350.sdc``  Functional mode at 1.35 GHz, plain SDC
``lpm_slice_func_1500.sdc``      .                                Functional mode of the speed grade, plain SDC
``lpm_slice_shift_1350.sdc``     ``lpm_slice_512_shift_1350.sdc`` Scan shift mode at 1.35 GHz, plain SDC
``lpm_slice_shift_1500.sdc``     .                                Scan shift mode of the speed grade, plain SDC
``lpm_slice.sdc``                ``lpm_slice_512.sdc``            Functional constraints used to write the
                                                                  timing models
``flow/pin_positions.tcl``       ``flow/pin_positions_512.tcl``   Pin file of the layout in the repository:
                                                                  layer, edge and position of every signal
                                                                  pin, as the abstract gives them
================================ ================================ =============================================

The two parts' pins are not the same. ``lpm_slice_512`` has the same 174
signal ports as ``lpm_slice`` on the same edges and layer, but on a smaller
outline at positions of its own (section 15.2), so a block that abuts one
part cannot take the other's pins.

Each timing model is written in a session that loads the one corner alone,
because a session with several corners gives every model the slow clock to
output delays. The models are written once, from the plain functional
constraints of the layout's clock without ``set_driving_cell``
(``lpm_slice.sdc`` from the speed grade's, ``lpm_slice_512.sdc`` from the
product's), so the drive of a clock port is not counted into every arc. Their
arcs do not depend on the clock period, so the same three models serve both
grades of ``lpm_slice``. On G2 of release 2.0 an SS model written from the
product's constraints was byte-identical to the one delivered. The TT and FF
models were not compared in that way. The macros have a typical view only,
which serves all three corners, so every arc that passes a macro is an
estimate. The models leave out the path exceptions that name an end point or a
through point, such as the bounds on the reset inputs, so they can be tighter
than the block.

The four plain constraint files are written by ``make views`` from each
grade's period file read ahead of ``constraints/func.sdc`` or
``constraints/shift.sdc``, with every port delay turned into a number for the
routed layout's clock arrivals (section 6). They need no procedure of the
block's own flow and hold for this layout only. The files of the two grades
differ only in the period of ``clk`` and in the bounds of one core cycle,
which are the maximum delays from ``rst_n`` and ``mgmt_rst_n`` and those
between ``clk`` and ``mgmt_clk``. The port budgets are the same in both
(section 6). In shift mode both clocks stay at 10 ns, and only the bounds of
one core cycle between the clocks follow the grade. The top must use the
files of the grade that it builds.

``make check-views`` reads every view of one part back and fails unless the
abstract's size equals the die, every signal pin lies on its edge of section 3
on M5, the supply pins lie on M8 and M9 only, each timing model holds every
port with the arcs of its clock, the netlist and both constraint files of the
grade load in static timing with no unmatched object and no unconstrained
endpoint, the GDS's top cell is the part's cell name, and no view names the
withdrawn shape. For ``lpm_slice_512`` it also requires the twelve match
macros and no module ``lpm_slice`` in the netlist. It was seen to fail on an
abstract with ``clk`` moved to the south edge, and a standing fault of the
sign-off configurations of ``lpm_slice`` repeats that case. ``make checks``
runs it once for each grade of ``lpm_slice`` and once on ``lpm_slice_512``,
and it passed on the views of G3 at both grades and on those of D5 (run
S55).

The kit has no layout for the fakeram macros, so each part's GDS holds each
of them as an empty cell of its own name. The layouts of the macro shapes
must be merged in at the chip level.

3. Outline and Pins
===================

This section gives the outline and pins of ``lpm_slice``. Those of
``lpm_slice_512`` are given in section 15.2.

The outline is a rectangle 1.6 times as wide as it is high. Its size is fixed
at RTL freeze at 304.128 x 190.080 um (die), with the core 2.16 um inside it,
and is given by the ``SIZE`` line of ``lpm_slice.lef``. Its derivation is in
LPM Forwarding Slice: Specification, sections 9.1 and 9.6.

The floorplan is shown below, from the final layout of G3 (``make
floorplan-picture``). The three banks of match macros stand in two columns
each, with a channel of logic beside each bank, and the next-hop macro sits
north of the middle channel.

.. image:: floorplan.png
   :width: 600
   :alt: floorplan of lpm_slice with banks, channels, pin groups and clock entries

The pins are placed on the north and south edges only, as listed in the
following table. All signal pins are on M5.

====== ===================================================== =====
Edge   Ports                                                 Pins
====== ===================================================== =====
North  ``key_*`` (46), ``result_*`` (31), ``clk``, ``rst_n`` 79
South  ``reg_*`` (75), ``mgmt_clk``, ``mgmt_rst_n``,          95
       ``scan_*`` (18)
====== ===================================================== =====

On the north edge, ``clk`` is within 1 um of the centre and ``rst_n`` 2 to
6 um west of it. The key and result pins lie between 60 um west of the centre
and 2 um west of the next-hop macro, where the header parser and the next-hop
resolver abut the block. On the south edge all 95 pins lie at the mouth of the
middle bank channel, beside the register port. The exact pin positions are
those of the LEF.

From release 2.0 every signal pin lies exactly where release 1.0 placed it.
The flow places the pins from ``flow/pin_positions.tcl``, which was written
from the final DEF of release 1.0, and the floorplan check fails on any pin
that lies elsewhere. Releases 1.1 and 1.2 let the io placer choose positions
within the same regions, so 152 of their 174 signal pins lay elsewhere along the same
edges, in another order. A top that was built against the views of release
1.1 or 1.2 must be checked against the 2.0 abstract at the key, result and
register port pins.

4. Power and Layers
===================

The supply nets are ``VDD`` and ``VSS``. Their pins are the block's M9
stripes, 1.6 um wide at a pitch of 21.6 um, and the top grid must connect to
every one of them. Inside the block the grid has M1 and M2 rails, M5 and M6
straps over the cells and the macros, and an M7, M8 and M9 mesh.

Signals inside the block are routed on M2 to M7, and M8 and M9 carry power
only. The abstract obstructs every layer from M1 to M9 over the whole outline,
so no top-level signal is routed across the block.

5. Clocks
=========

The block has two clocks, listed in the following table with the period of
each grade. They are asynchronous to each other, and every crossing between
them is synchronized inside the block, so the top must not time paths between
them.

============ ========= =========== ========== ============ ============================
Clock        Product   Speed grade Shift mode Pin          Domain
============ ========= =========== ========== ============ ============================
``clk``      0.740 ns  0.666 ns    10 ns      North centre Lookup pipeline, update unit
``mgmt_clk`` 4.0 ns    4.0 ns      10 ns      South        Register port
============ ========= =========== ========== ============ ============================

The block assumes that ``clk`` runs at least twice as fast as ``mgmt_clk``,
because the command handshake uses a one-bit alternating tag. No clock is
divided or generated inside the block. The clock trees are the same for both
grades. On layout G3 the insertion delay of ``clk`` averages 360.0 ps at the
slow corner over its 2,180 register pins (298.0 to 409.9 ps), and 182.2 ps at
the fast corner, in the project's clock check. The 19 macro clock pins
average 314.2 ps at the slow corner, 45.8 ps ahead of the registers. The
registers of each bank lie behind a branch clock gate at the clock entry and a
register gate in the bank's channel. The port registers of ``clk`` lie
between 16.6 ps before and 4.3 ps after the mean arrival at the slow corner,
and between 13.2 ps and 0.2 ps before it at the fast corner. The registers of
``mgmt_clk`` average 246.0 ps at the slow corner. At idle, with no key and no
command, only the ``clk`` trunk from the pin to the four branch gates, the
ingress gate and 13 flops beside the clock entry switches, and every other
clock gate of the block is shut (LPM Forwarding Slice: Specification, section
8.1).

6. Port Budgets
===============

The block is timed against the port budgets listed in the following table.
Each is counted from the mean clock arrival at the block's registers at each
corner, not from the clock pin. The top must keep the logic outside each port
within its budget. The budgets are absolute times and are the same for both
grades. They do not scale with the clock, so at 1.5 GHz the top has the same
330 ps before the key inputs and 300 ps after the outputs as at 1.35 GHz,
and the block's share of the cycle shrinks by 74 ps.

======================================================= ========= ======= =====
Ports                                                   Direction Budget  Load
======================================================= ========= ======= =====
``key_valid``, ``key_addr``, ``key_tag``                Input     330 ps  .
``key_ready``                                           Output    300 ps  5 fF
``result_*``                                            Output    300 ps  5 fF
``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata`` Input     2.0 ns  .
``reg_ack``, ``reg_rdata``                              Output    2.0 ns  10 fF
Every port in shift mode, against its own clock         Both      2.0 ns  10 fF
``scan_en`` in shift mode, against both clocks          Input     2.0 ns  .
======================================================= ========= ======= =====

The inputs are timed as driven by ``BUFx4_ASAP7_75t_R``. The clock arrival
at each register on a port path must be within 30 ps of the mean arrival.

In the four plain files each port delay is the budget of the table above plus
a clock arrival, so that the files are plain SDC. The block's own constraints
count each budget from one reference register of the port's clock, the
rising-edge register, without the macros and clock gates, whose arrival midway
between early and late lies nearest the mean of all of them. The plain files
take that register's arrival from the final DEF and parasitics with one corner
loaded (``flow/port_budgets.tcl``). A ``-max`` delay takes its late arrival at
SS, where setup is signed off, and a ``-min`` delay its early arrival at FF,
where hold is signed off, because static timing refers a ``-max`` delay to the
late arrival and a ``-min`` delay to the early one. An output delay subtracts
the arrival. The arrivals of layout G3 are listed in the following table, with
the mean over the registers for comparison. They are the same in the files of
both grades and of both modes, because neither the clock period nor the mode
changes an arrival.

============ ========= ============ ============ ============ ============
Clock        Registers SS early     SS late      FF early     FF late
============ ========= ============ ============ ============ ============
``clk``      2,180     305.42 ps    359.70 ps    155.05 ps    182.64 ps
(mean)                 304.89 ps    360.01 ps    155.53 ps    182.18 ps
``mgmt_clk`` 217       211.24 ps    246.38 ps    115.28 ps    133.33 ps
(mean)                 211.72 ps    245.97 ps    115.46 ps    133.18 ps
============ ========= ============ ============ ============ ============

Release 1.0 took the mean late and early arrivals themselves. On F22 the
register nearest the mean had an early-to-late spread well under the mean
spread at SS, and the plain files then gave the outputs 19.7 ps more setup
slack at SS than the block's own constraints. With the reference register's
arrival they agreed exactly on F22 (section 11 and below).

In shift mode only ``scan_mode`` is held at 1, in the sign-off constraints and
in the plain files alike. ``scan_en`` stays free, because static timing passes
no clock through a clock gate whose test enable is held at 1. Every register
is therefore timed at the 10 ns shift period, those behind the clock gates
included, and so are the paths from ``scan_in`` into the first flop of each
chain and from its last flop to ``scan_out``. ``scan_en`` drives the scan
flops and clock gates of both domains, so it has the 2.0 ns budget against
both clocks. Under the other clock's budget it is a crossing, which is bounded
to one shift cycle of 10 ns from the port, budget included. Signed off in this
way, G3 has +471.8 ps of shift setup slack at SS at 0.740 ns and +397.8 ps at
0.666 ns (runs S52 and S53), on a path between the clocks under the bound of
one core cycle, and +10.3 ps of shift hold slack at FF.

Timed on the flat block (``make compare-views`` on G3 at 0.740 ns), the plain
files gave the port slack of the block's own constraints within 0.1 ps at SS
for setup and at FF for hold, in both modes. At the other corners the plain
files do not apply, because one number cannot follow the arrival of three
corners. On G3 input hold then read up to 150.4 ps tighter at SS than the
block was closed to, and output setup up to 177.1 ps looser at FF. For
timing at the other corners the timing models, which carry each corner's own
arrivals, must be used.

7. Resets
=========

``rst_n`` resets the core and ``mgmt_rst_n`` the register port. Each may be
asserted alone, at any time, and the top needs no order between them. Both
are asserted asynchronously inside the block, and ``key_ready``,
``result_valid`` and ``reg_ack`` go low without a clock edge. The timing rules
of LPM Forwarding Slice: Interface, section 6 are listed in the following
table.

============== ======================== ======================================
Reset          Low time                 Release
============== ======================== ======================================
``rst_n``      At least one ``clk``     Not within 20 ps of a rising edge of
               cycle                    ``clk``
``mgmt_rst_n`` Any time, however short  Not within 100 ps of a rising edge of
                                        ``mgmt_clk``
============== ======================== ======================================

The core leaves reset only on edges of ``clk``. Its reset synchronizer
releases the core's registers at rising edges of ``clk`` after ``rst_n``
rises, so ``clk`` must run for the release to take effect. After ``rst_n``
rises, ``key_ready`` is 1 from the fifth rising edge of ``clk``, so the first
key is accepted at the sixth. After ``mgmt_rst_n``
rises, a request raised after the fourth rising edge of ``mgmt_clk`` is
accepted. Software must clear CONTROL.CORE_RESET once after power-up and
after every core reset before a command is carried out. ``clk`` may stop
while ``rst_n`` is low or after it rises, as with a late core PLL, and
CORE_RESET then reads 1 until ``clk`` has run the core past its lock, so
software writes the clear and reads CORE_RESET back until it reads 0. Both
resets must be held high while the scan chains shift.

8. Scan
=======

The block is full scan with eight chains, from ``scan_in[i]`` to
``scan_out[i]``, as listed in the following table.

======== ============ ======================================================
Chains   Clock        Length on layout G3
======== ============ ======================================================
0 to 6   ``clk``      311 flops each
7        ``mgmt_clk`` 213 flops
======== ============ ======================================================

The chains hold 2,390 flops, the 16 flops of the miss pointer among them,
which are stitched by the flow with the rest. The project's scan check shifted
a pattern through every chain of G3 at these lengths.

The scan flops have only an inverted output, so a chain can return the
complement of the pattern shifted in. The inversion of each chain is fixed by
the routed netlist. In functional operation ``scan_mode``, ``scan_en`` and
``scan_in`` must be held at 0. ``scan_mode`` is static and must be 1 for the
whole test. It bypasses the reset synchronizers, so the reset pins reset their
domains directly, it disables the memories, which the chains do not test, and
it opens the gate between each chain's end and its ``scan_out``, which stays 0
otherwise. ``scan_en`` drives the test enable of every clock gate and the scan
enable of every scan flop, and is 1 while the chains shift at 10 ns on both
clocks. Its budgets in shift mode are given in section 6.

9. IR Drop
==========

The static IR drop limit is 3% per rail, and it is shared between the levels.
The drop inside the block adds to the drop of the top grid at the block's M9
pins, so the sum of the two must stay within 3% of each rail. The block's own
worst static drop at sign-off of layout G3 (runs S52 and S53), fed at its M9
pins, is given in the following table for each grade.

=========== ================ ================ ================
Grade       VDD              VSS              Left for the top
=========== ================ ================ ================
Product     0.92% (6.41 mV)  0.91% (6.37 mV)  2.08%
Speed grade 0.99% (6.90 mV)  0.98% (6.85 mV)  2.01%
=========== ================ ================ ================

The drop is higher at 1.5 GHz, where the block draws 77.08 mW in the
sign-off workload at TT against 76.01 mW at 1.35 GHz. A chip that is also
sold at the speed grade must keep the drop of its top grid within 2.01%. On
G3 the worst point of both rails lies beside the first clock buffer under the
branch gate of bank 0. The block's analysis budgets 3 mW for each match macro
and 2 mW for the next-hop macro, 56 mW in all, and the macro power rests on
their Liberty and these budgets, so the drop is an estimate in that part.

10. Memory Plan
===============

``lpm_slice`` contains 19 macros of two shapes, as listed in the following
table. The macros of ``lpm_slice_512`` are given in section 15.1.

==================== ===== ============ =====================================
Macro                Count Words x bits Use
==================== ===== ============ =====================================
``fakeram7_64x256``  18    64 x 256     Match field tables, six per bank
``fakeram_256x64``   1     256 x 64     Next-hop pointers
==================== ===== ============ =====================================

In the netlist the match macros are
``u_bank[b].u_match.u_field[f].u_match_ram.u_ram`` and the next-hop macro is
``u_result.u_nexthop.u_ram``. Their clocks are gated by their access, so
they are not clocked at idle.

The 256x256 shape ``fakeram7_256x256`` is withdrawn in the current memory
release. The technology set-up copies the platform at build time and removes
that shape's views and every configuration line that names it from the copy,
and the flow reads only the copy. The withdrawn-shape check holds the
synthesized and routed netlists, the LEF of both shapes in use and the routed
GDS free of it.

11. Timing Models against the Flat Block
========================================

Each timing model was timed as the one instance of a top whose ports carry the
plain functional budgets of a grade, and the flat block (routed netlist and
parasitics) under the same budgets, at each corner (``make compare-views`` on
layout G3). The worst slack of each port group at 0.740 ns is listed in the
following table, flat block first, then the model and the difference, in ps.
No comparison at 0.666 ns is recorded for G3.

================ ===== ========================= ========================= =========================
Ports            Check SS                        TT                        FF
================ ===== ========================= ========================= =========================
Key inputs       Setup +85.5 / +86.4 / +0.8      +68.9 / +69.7 / +0.8      +57.8 / +58.4 / +0.6
``key_ready``    Setup +183.3 / +181.3 / -2.0    +371.2 / +369.4 / -1.8    +476.3 / +474.8 / -1.4
Result outputs   Setup +198.2 / +196.6 / -1.6    +381.2 / +379.6 / -1.6    +483.7 / +482.3 / -1.4
Register inputs  Setup +1198.3 / +1198.2 / -0.1  +1393.1 / +1393.1 / +0.0  +1495.8 / +1495.8 / -0.1
Register outputs Setup +1579.7 / +1579.5 / -0.2  +1780.4 / +1780.3 / -0.2  +1890.2 / +1890.1 / -0.1
Key inputs       Hold  -105.3 / -106.4 / -1.1    -26.5 / -27.6 / -1.1      +17.4 / +16.6 / -0.8
``key_ready``    Hold  +311.7 / +313.1 / +1.4    +160.8 / +162.0 / +1.2    +74.1 / +75.0 / +1.0
Result outputs   Hold  +282.9 / +284.1 / +1.2    +138.6 / +139.8 / +1.2    +57.5 / +58.5 / +1.0
Register inputs  Hold  +0.2 / +3.1 / +2.9        +30.4 / +33.7 / +3.3      +45.7 / +48.9 / +3.2
Register outputs Hold  +283.6 / +283.7 / +0.1    +160.5 / +160.6 / +0.1    +91.4 / +91.5 / +0.1
================ ===== ========================= ========================= =========================

The models agreed within 3.3 ps on every group at every corner, and within
2.0 ps on every group but the register inputs' hold. They read the key
inputs' setup up to 0.8 ps, the outputs' hold up to 1.4 ps and the register
inputs' hold up to 3.3 ps optimistic, and were pessimistic or equal
elsewhere. The top should therefore keep 1 ps of setup margin at the key
inputs, 2 ps of hold margin at the outputs and 4 ps at the register inputs.
The negative hold of the key inputs at SS and TT under the plain budgets
comes from the plain budgets, whose delays hold one corner's arrivals
(section 6), and is the same in the flat block. It is no miss of the block,
which is signed off for setup at SS and hold at FF. No worst path of the
table starts or ends at a macro, so none of these figures rests on the macros'
typical-only views, but every arc of a model that passes a macro is an
estimate.

12. Registers
=============

The register port, its handshake, the register map and the commands are
specified in LPM Forwarding Slice: Interface, sections 4 and 5, and the reset
behaviour of the port in section 6.2. A request that is already high while
the port is in reset is answered STALE. The register changes of release 1.2
are given in section 14.1.

13. Known Limits of the Views
=============================

The views have the following limits.

* The macros have typical timing views only, and the kit has no layout for
  them, so every arc through a macro is an estimate and the GDS holds them as
  empty cells.
* The plain constraint files hold only for the layout that they were written
  from (G3 for release 2.2) and for the grade named in the file, and for
  setup at SS and hold at FF (section 6).
* The timing models leave out the path exceptions that name an end point or a
  through point, such as the bounds on the reset inputs, so they can be
  tighter than the block.
* The models of G3 agreed with the flat block within 3.3 ps at 0.740 ns,
  and were up to 0.8 ps optimistic for setup at the key inputs, 1.4 ps for
  hold at the outputs and 3.3 ps for hold at the register inputs (section
  11).
* The abstract obstructs every layer over the whole outline, so no top-level
  wire can cross the block.
* The macros are empty cells in the GDS, so LVS at the top can compare the
  block's wiring and cells with ``lpm_slice_pg.v`` but not the macros'
  contents.

14. Release 1.2 and ECO 1
=========================

This section is the history of release 1.2. Its register and command changes
(section 14.1) hold for the later releases as well. Its layout method, ECO 1
on layout F22, applies to release 1.2 only, which is rebuilt from its own
commit (1c0b44e).

14.1 Registers and commands
---------------------------

Release 1.2 added a 16-bit miss pointer. A lookup that matches no valid entry
returns it on ``result_pointer``, with ``result_hit`` and ``result_error`` at
0. Hits and errors return as in release 1.1, and the latency stays 7 cycles.
The changes at the register port are listed in the following table and
specified in LPM Forwarding Slice: Interface, sections 3.2, 4.2 and 5.

.. list-table::
   :header-rows: 1
   :widths: 28 24 48

   * - Item
     - Release 1.1
     - Release 1.2 and later
   * - ID with ``BANKS`` = 3
     - 0x4C500300
     - 0x4C501300, with REVISION (bits 15 to 12) at 1
   * - SET_POINTER with ENTRY 1023
     - BAD_ENTRY
     - Writes POINTER to the miss pointer, returns OK with ENTRY 1023,
       VALID 0 and POINTER 0
   * - READ with ENTRY 1023
     - BAD_ENTRY
     - Returns OK with ENTRY 1023, VALID 0 and the miss pointer in POINTER
   * - Pointer of a miss
     - 0
     - The miss pointer

Neither new command holds lookups off. DELETE with ENTRY 1023, and DELETE,
SET_POINTER and READ with ENTRY from ``ENTRIES`` to 1022, still return
BAD_ENTRY. A driver that compares the whole ID word, or requires bits 15 to
10 of it to be 0, must be changed to accept REVISION 1. The ID word does not
tell the grades apart.

The miss pointer is 0 after every core reset, power-up included, and a
management reset alone leaves it as it is. A 1.1 driver that never writes
ENTRY 1023 therefore sees pointer 0 on every miss, as before. Software that
sets the miss pointer must set it again after every core reset, of which
CONTROL.CORE_RESET tells it. A SET_POINTER with ENTRY 1023 that a core reset
cuts can still return OK, and the miss pointer is 0 after the reset in every
case.

14.2 Layout of release 1.2
--------------------------

Release 1.2 was made by ECO 1 on the routed layout F22, which gave layout E3.
Its sign-off held the ports, pins, pin order, outline, placement and clock
tree to those of F22, apart from a new clock gate (``u_update.u_miss_gate``)
and its 16 sinks, the flops of the miss pointer, which were stitched into
chain 4 and made it 325 flops long (Runs E1 to E3 and S22 to S24: ECO 1,
Miss Pointer, section 4). Its views were written from E3 by the ECO's own
make targets, with the file names of release 1.1.

From release 2.0 the miss pointer is ordinary RTL, and the normal flow
synthesizes, places, stitches and routes it with the rest of the block. The
gate still hangs below the north branch gate and is shut at idle, but the
placement, clock tree and scan chains of the current layout, G3, are new, and
the views of section 2 replace those of E3. A top built on the views of
release 1.2 must take all the views of release 2.2, not some of them.

15. The 512-Entry Part
======================

15.1 Block
----------

``lpm_slice_512`` is a hard block of one level on ASAP7, built from the RTL of
``lpm_slice`` at two banks and signed off at 1.35 GHz on layout D5 (run
S54). Its netlist and views are flat under its own cell name and hold no
module ``lpm_slice``, and every flat instance name starts with ``u_slice.``.
The block contains 13 macros, as listed in the following table.

==================== ===== ============ ===========================================================
Macro                Count Words x bits Instance
==================== ===== ============ ===========================================================
``fakeram7_64x256``  12    64 x 256     ``u_slice.u_bank[b].u_match.u_field[f].u_match_ram.u_ram``
``fakeram7_128x64``  1     128 x 64     ``u_slice.u_result.u_nexthop.u_ram``
==================== ===== ============ ===========================================================

Its ports, registers, resets, clocks and scan chains follow sections 5, 7, 8
and 12, apart from the figures measured on G3. Its pins do not: they lie
where its own pin file places them (section 15.2). ``clk`` has the product's
period only, so the speed grade's files have no counterpart in
``build/views_512``. Software tells the parts apart by the ``ENTRIES`` field
of ID (LPM Forwarding Slice: Interface, section 4.2).

15.2 Outline and pins
---------------------

The die is 252.288 x 157.680 um, with the core 2.16 um inside it, as the
``SIZE`` line of ``lpm_slice_512.lef`` gives it. Its derivation is in LPM
Forwarding Slice: Specification, section 15.4. The floorplan of layout D5 is
shown below (``make floorplan-picture PART=512``). Each bank stands in two
columns beside its own channel at one side edge, and the spine between the
banks holds the shared logic, the next-hop macro at its north-east corner,
the clock entry at its north end and the register port at its south end.

.. image:: floorplan_512.png
   :width: 600
   :alt: floorplan of lpm_slice_512 with two banks, the spine and the pin groups

The pins of ``lpm_slice_512`` are its own, placed from
``flow/pin_positions_512.tcl``, and the blocks that abut it must be drawn to
them. Those of ``lpm_slice`` stay where ``flow/pin_positions.tcl`` places
them (section 3). As in ``lpm_slice``, the key and result pins, ``clk`` and
``rst_n`` lie on the north edge and the register port, management and scan
pins on the south edge, all on M5. The order and span of each group are given
in LPM Forwarding Slice: Specification, section 15.5, and the exact positions
are those of the LEF.

15.3 Timing and power
---------------------

The port budgets and loads of section 6 apply unchanged, and the plain
constraint files take their clock arrivals from D5. Run S54 and the
project's checks on D5 (run S55) measured the figures listed in the following
table.

========================================= ==================================
Figure                                    D5
========================================= ==================================
Setup slack, func, SS                     +42.5 ps (S54)
Hold slack, func, FF                      +13.2 ps (S54)
Setup slack, shift, SS                    +418.0 ps (S54)
Hold slack, shift, FF                     +13.2 ps (S54)
Port registers about their own mean, SS   12.1 ps (``clk``), 7.4 ps
                                          (``mgmt_clk``) (S54)
Port registers from the register mean     16.1 ps at SS, 8.1 ps at FF
(``clk``)                                 (checks)
Clock arrival at SS, mean of registers    337.9 ps (``clk``), 177.6 ps
                                          (``mgmt_clk``) (checks)
Clock arrival at FF, mean of registers    172.1 ps (``clk``), 88.2 ps
                                          (``mgmt_clk``) (checks)
Match and next-hop macros from the mean   51.2 ps early at SS, 26.7 ps at FF
                                          (checks)
Static IR drop, VDD / VSS                 0.99% / 1.10% (S54)
Left for the top grid                     1.90%
Power of the workload at TT               56.56 mW, of which macros 54.29 mW
                                          (S54)
========================================= ==================================

The worst setup path at SS is a write-data path into a match macro, from
``write_q`` of bank 1 to ``wd_in[42]`` of its field 0 macro. The worst hold
path at FF is a scan path in the update unit, into the scan input of
``core_pointer[12]``. The worst shift setup path is a crossing under the bound
of one core cycle, from the command's entry in the register port to the
update unit's copy. A top must keep the 10 ps hold uncertainty of section 6
at the register port and key inputs. The analysis budgets 3 mW for each match
macro and 2 mW for the next-hop macro, 38 mW in all, and the macro power
rests on their Liberty and these budgets, so the drop, the power and every
figure of a path that touches a macro are estimates in that part.

15.4 Both parts in one library
------------------------------

``lpm_slice`` and ``lpm_slice_512`` can stand in one library. Their cell
names differ, and each view names the cell of its own part (the abstract's
macro, the timing models' cell, the GDS top cell and the netlist module). The
netlist of ``lpm_slice_512`` is flat and holds no module ``lpm_slice``, so
the netlists of both parts can be read together without a module defined
twice. The two
parts share ``fakeram7_64x256``, and each has its own next-hop macro, so a
chip that holds both needs the views of all three macro shapes. The view
check reads the views of one part at a time.

15.5 Checks of the views
------------------------

``make checks PART=512`` in run S55 ran the view check of section 2 on
``build/views_512``: the netlist holds the flat module ``lpm_slice_512``
alone, with twelve match macros in two banks and one ``fakeram7_128x64``,
the abstract, the three timing models and the GDS top cell carry the same
name and 174 pins on their sides, both modes load in static timing, and no
view names the withdrawn shape. On D5, ``make compare-views PART=512``
found the timing models within 3.0 ps of the flat block at every corner, and
at most 1.9 ps optimistic. The limits of the views in section 13 hold for
``lpm_slice_512`` as well, and its plain constraint files hold for layout D5
only.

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

This document covers release 1.2, which adds a miss pointer to release 1.1
by an ECO on the routed layout F22. What changes for the chip is given in
section 14. The measured figures of sections 5, 6, 9 and 11 are those of F22.

2. Hand-off Views
=================

``make views`` writes the views from the routed layout of ``make layout``
into ``build/views/``, as listed in the following table. The views of release
1.2 carry the same names (section 14.2).

======================== =====================================================
File                     Content
======================== =====================================================
``lpm_slice.gds``        Layout of the block, with the macros as empty cells
``lpm_slice.lef``        Abstract with pins, supply pins and obstructions
``lpm_slice_SS.lib``     Timing model at the slow corner
``lpm_slice_TT.lib``     Timing model at the typical corner
``lpm_slice_FF.lib``     Timing model at the fast corner
``lpm_slice.v``          Routed netlist for timing and simulation, with the
                         scan chains stitched and without the fill, decap and
                         tap cells, which have no timing view
``lpm_slice_pg.v``       Routed netlist with supply ports and every physical
                         cell, for the top's LVS
``lpm_slice.spef``       Parasitics extracted from the routed layout
``lpm_slice_func.sdc``   Constraints of the functional mode, plain SDC
``lpm_slice_shift.sdc``  Constraints of the scan shift mode, plain SDC
``lpm_slice.sdc``        Functional constraints used to write the timing models
======================== =====================================================

Each timing model is written in a session that loads the one corner alone,
because a session with several corners gives every model the slow clock to
output delays. The models are written from the functional constraints without
``set_driving_cell``, so the drive of a clock port is not counted into every
arc. The macros have a typical view only, which serves all three corners, so
every arc that passes a macro is an estimate. The models leave out the path
exceptions that name an end point or a through point, such as the bounds on
the reset inputs, so they can be tighter than the block.

The two mode constraints are written by ``make views`` from
``constraints/func.sdc`` and ``constraints/shift.sdc``, with every port delay
turned into a number for the routed layout's clock arrivals (section 6). They
need no procedure of the block's own flow and hold for this layout only.

``make check-views`` reads every view back and fails unless the abstract's
size equals the die, every signal pin lies on its edge of section 3 on M5,
the supply pins lie on M8 and M9 only, each timing model holds every port
with the arcs of its clock, the netlist and both constraint files load in
static timing with no unmatched object and no unconstrained endpoint, and the
GDS's top cell is ``lpm_slice`` and no view names the withdrawn shape. It was
seen to fail on an abstract with ``clk`` moved to the south edge, and a
standing fault of the sign-off configuration repeats that case.

The kit has no layout for the fakeram macros, so ``lpm_slice.gds`` holds each
of them as an empty cell of its own name. The layouts of the two shapes must
be merged in at the chip level.

3. Outline and Pins
===================

The outline is a rectangle 1.6 times as wide as it is high. Its size is fixed
at RTL freeze at 304.128 x 190.080 um (die), with the core 2.16 um inside it,
and is given by the ``SIZE`` line of ``lpm_slice.lef``. Its derivation is in
LPM Forwarding Slice: Specification, sections 9.1 and 9.6.

The floorplan is shown below, from the final layout of run F22 (``make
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

The block has two clocks, listed in the following table. They are
asynchronous to each other, and every crossing between them is synchronized
inside the block, so the top must not time paths between them.

============ ============= ========== ============ ============================
Clock        Function mode Shift mode Pin          Domain
============ ============= ========== ============ ============================
``clk``      0.740 ns      10 ns      North centre Lookup pipeline, update unit
``mgmt_clk`` 4.0 ns        10 ns      South        Register port
============ ============= ========== ============ ============================

The block assumes that ``clk`` runs at least twice as fast as ``mgmt_clk``,
because the command handshake uses a one-bit alternating tag. No clock is
divided or generated inside the block. On layout F22 of release 1.1 the
insertion delay of ``clk`` averages 404 ps at the slow corner in the
project's clock check, with 136 ps of skew at the registers, because the
registers of each bank lie behind a branch clock gate at the clock entry and a
register gate in the bank's channel. The port registers of ``clk`` lie within
16 ps of the mean arrival at every corner, and those of ``mgmt_clk`` within
13 ps (sign-off run S18). At idle, with no key and no command, only the
``clk`` trunk from the pin to the four branch gates, the ingress gate and 13
flops beside the clock entry switches, and every other clock gate of the
block is shut (LPM Forwarding Slice: Specification, section 8.1).

6. Port Budgets
===============

The block is timed against the port budgets listed in the following table.
Each is counted from the mean clock arrival at the block's registers at each
corner, not from the clock pin. The top must keep the logic outside each port
within its budget.

======================================================= ========= ======= =====
Ports                                                   Direction Budget  Load
======================================================= ========= ======= =====
``key_valid``, ``key_addr``, ``key_tag``                Input     330 ps  .
``key_ready``                                           Output    300 ps  5 fF
``result_*``                                            Output    300 ps  5 fF
``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata`` Input     2.0 ns  .
``reg_ack``, ``reg_rdata``                              Output    2.0 ns  10 fF
Every port in shift mode                                Both      2.0 ns  10 fF
======================================================= ========= ======= =====

The inputs are timed as driven by ``BUFx4_ASAP7_75t_R``. The clock arrival
at each register on a port path must be within 30 ps of the mean arrival.

In ``lpm_slice_func.sdc`` and ``lpm_slice_shift.sdc`` each port delay is the
budget of the table above plus a clock arrival, so that both files are plain
SDC. The block's own constraints count each budget from one reference
register of the port's clock, the rising-edge register, without the macros
and clock gates, whose arrival midway between early and late lies nearest
the mean of all of them. The plain files take that register's arrival from
the final DEF and parasitics with one corner loaded
(``flow/port_budgets.tcl``). A ``-max`` delay takes its late arrival at SS,
where setup is signed off, and a ``-min`` delay its early arrival at FF,
where hold is signed off, because static timing refers a ``-max`` delay to
the late arrival and a ``-min`` delay to the early one. An output delay
subtracts the arrival. The arrivals of run F22 are listed in the following
table, with the mean over the registers for comparison.

============ ========= ============ ============ ============ ============
Clock        Registers SS early     SS late      FF early     FF late
============ ========= ============ ============ ============ ============
``clk``      2,164     344.65 ps    401.70 ps    172.64 ps    199.64 ps
(mean)                 342.76 ps    403.56 ps    171.70 ps    200.59 ps
``mgmt_clk`` 217       207.45 ps    240.76 ps    113.38 ps    130.97 ps
(mean)                 207.16 ps    241.10 ps    113.39 ps    130.96 ps
============ ========= ============ ============ ============ ============

Release 1.0 took the mean late and early arrivals themselves. On F22 the
register nearest the mean has an early-to-late spread well under the mean
spread at SS, and the plain files then gave the outputs 19.7 ps more setup
slack at SS than the block's own constraints. With the reference register's
arrival they agree exactly (section 11 and below).

In shift mode the arrivals are taken as the sign-off constraints give them,
with ``scan_en`` held at 1, where static timing passes no edge through a
clock gate and only the 13 ``clk`` and 24 ``mgmt_clk`` registers that no gate
drives are counted. The written shift constraints leave ``scan_en`` free
instead, so that the registers behind the gates are timed, with capture and
shift paths both at the shift period.

Timed on the flat block (``make compare-views``, run F22), the plain files
give the port slack of the block's own constraints within 0.1 ps at SS for
setup and at FF for hold. At the other corners they do not apply, because one
number cannot follow the arrival of three corners. Input hold then reads up
to 172 ps tighter at SS than the block was closed to, and output setup up to
202 ps looser at FF. For timing at the other corners the timing models, which
carry each corner's own arrivals, must be used.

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
``mgmt_rst_n`` Not stated in the        Not within 100 ps of a rising edge of
               Interface                ``mgmt_clk``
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
Chains   Clock        Length
======== ============ ======================================================
0 to 5   ``clk``      309 flops each (runs F13, F17, F20, F21 and F22)
6        ``clk``      307 flops (runs F13, F17, F20, F21 and F22)
7        ``mgmt_clk`` 213 flops (runs F13, F17, F20, F21 and F22)
======== ============ ======================================================

In release 1.2 one of chains 0 to 6 holds 16 more flops (section 14.3).

The scan flops have only an inverted output, so a chain can return the
complement of the pattern shifted in. The inversion of each chain is fixed by
the routed netlist. In functional operation ``scan_mode``, ``scan_en`` and
``scan_in`` must be held at 0. ``scan_mode`` is static and must be 1 for the
whole test. It bypasses the reset synchronizers, so the reset pins reset their
domains directly, it disables the memories, which the chains do not test, and
it opens the gate between each chain's end and its ``scan_out``, which stays 0
otherwise. ``scan_en`` drives the test enable of every clock gate and is 1 while
the chains shift at 10 ns on both clocks.

9. IR Drop
==========

The static IR drop limit is 3% per rail, and it is shared between the levels.
The drop inside the block adds to the drop of the top grid at the block's M9
pins, so the sum of the two must stay within 3% of each rail. The block's own
worst static drop at sign-off (run S18, release 1.1) was 0.75% (5.26 mV,
VSS), fed at its M9 pins, so the top gets the remaining 2.25%. The
block's analysis budgets 3 mW for each match macro and 2 mW for the next-hop
macro, 56 mW in all.

10. Memory Plan
===============

The block contains 19 macros of two shapes, as listed in the following table.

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
plain functional budgets, and the flat block (routed netlist and parasitics)
under the same budgets, at each corner (``make compare-views``, run F22). The
worst slack of each port group is listed in the following table, flat block
first, then the model and the difference, in ps.

================ ===== ========================= ========================= =========================
Ports            Check SS                        TT                        FF
================ ===== ========================= ========================= =========================
Key inputs       Setup +78.0 / +79.9 / +1.9      +53.4 / +55.2 / +1.8      +36.1 / +37.9 / +1.8
``key_ready``    Setup +117.7 / +115.8 / -1.8    +340.2 / +338.1 / -2.1    +467.3 / +465.1 / -2.2
Result outputs   Setup +114.5 / +112.8 / -1.8    +338.2 / +336.1 / -2.1    +466.0 / +463.8 / -2.2
Register inputs  Setup +1175.5 / +1171.1 / -4.4  +1368.5 / +1368.4 / -0.2  +1470.7 / +1470.6 / -0.2
Register outputs Setup +1521.8 / +1521.9 / +0.1  +1731.1 / +1731.0 / -0.1  +1848.3 / +1848.3 / 0.0
Key inputs       Hold  -129.2 / -131.2 / -2.0    -37.8 / -39.7 / -1.9      +12.7 / +10.7 / -1.9
``key_ready``    Hold  +342.9 / +344.7 / +1.8    +174.8 / +176.4 / +1.7    +78.8 / +80.5 / +1.7
Result outputs   Hold  +301.1 / +303.1 / +2.0    +144.7 / +146.5 / +1.8    +56.4 / +58.3 / +1.8
Register inputs  Hold  -27.5 / -27.3 / +0.2      +8.2 / +8.5 / +0.3        +27.4 / +27.7 / +0.3
Register outputs Hold  +269.6 / +269.9 / +0.2    +155.1 / +155.0 / 0.0     +90.3 / +90.3 / 0.0
================ ===== ========================= ========================= =========================

The models agree with the flat block within 4.4 ps on every group at every
corner, and within 2.2 ps on every group but the register inputs at SS. They
read the key inputs' setup up to 1.9 ps and the outputs' hold up to 2.0 ps
optimistic, and are pessimistic elsewhere, so the top should keep 2 ps of
setup margin at the key inputs and 2 ps of hold margin at the outputs. The
negative input hold at SS and TT comes from the plain budgets,
whose ``-min`` delays hold the FF arrival (section 6), and is the same in
the flat block. It is no miss of the block, which is signed off for hold at
FF. No worst path of the table starts or ends at a macro, so none of these
figures rests on the macros' typical-only views, but every arc of a model
that passes a macro is an estimate.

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
  from (F22 for release 1.1, the ECO layout for release 1.2), and for setup
  at SS and hold at FF (section 6).
* The timing models leave out the path exceptions that name an end point or a
  through point, such as the bounds on the reset inputs, so they can be
  tighter than the block.
* The models agree with the flat block within 4.4 ps, and are up to 1.9 ps
  optimistic for setup at the key inputs and 2.0 ps for hold at the outputs
  (section 11).
* The abstract obstructs every layer over the whole outline, so no top-level
  wire can cross the block.
* The macros are empty cells in the GDS, so LVS at the top can compare the
  block's wiring and cells with ``lpm_slice_pg.v`` but not the macros'
  contents.

14. Release 1.2
===============

14.1 Registers and commands
---------------------------

Release 1.2 adds a 16-bit miss pointer. A lookup that matches no valid entry
returns it on ``result_pointer``, with ``result_hit`` and ``result_error`` at
0. Hits and errors return as in release 1.1, and the latency stays 7 cycles.
The changes at the register port are listed in the following table and
specified in LPM Forwarding Slice: Interface, sections 3.2, 4.2 and 5.

.. list-table::
   :header-rows: 1
   :widths: 28 24 48

   * - Item
     - Release 1.1
     - Release 1.2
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
10 of it to be 0, must be changed to accept REVISION 1.

The miss pointer is 0 after every core reset, power-up included, and a
management reset alone leaves it as it is. A 1.1 driver that never writes
ENTRY 1023 therefore sees pointer 0 on every miss, as before. Software that
sets the miss pointer must set it again after every core reset, of which
CONTROL.CORE_RESET tells it. A SET_POINTER with ENTRY 1023 that a core reset
cuts can still return OK, and the miss pointer is 0 after the reset in every
case.

14.2 Views
----------

``make eco-views`` writes the views of the 1.2 layout into
``build/eco/views``, with the same file names as the views of section 2, and
``make views`` goes on writing those of release 1.1 into ``build/views``. The
plain constraint files of 1.2 are written from the 1.2 layout's clock
arrivals, so the files of one release must not be used with the netlist of
the other. ``make eco-checks`` runs the project's checks, the view check
included, on the 1.2 layout and its views.

14.3 Layout, clocks and scan
----------------------------

The sign-off of release 1.2 holds the ports, pins, pin order, outline,
placement and clock tree to those of F22. The only exceptions are a new clock
gate (``u_update.u_miss_gate``) and its 16 sinks, the flops of the miss
pointer, which sit in the north logic about 45 um from the result register,
where legalization found free rows (Runs E1 to E3 and S22 to S24: ECO 1,
Miss Pointer, section 4). The gate hangs on the north branch of ``clk``
below the branch gate at the clock entry, and it is shut at idle. The goals of the 1.2 sign-off allow at most 200 added
cells and no moved or removed cell of F22.

The 16 flops are stitched into chain 4 (``scan_in[4]`` to ``scan_out[4]``)
between two flops of bank 1, which grows from 309 to 325 flops in layout E3.
The other chains keep the lengths of section 8. The routed netlist of the
1.2 views gives the order and the inversion of each chain.

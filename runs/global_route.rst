.. ============================================================================
.. global_route.rst     global-route overflow, ECO stage and port clocks
.. ============================================================================

==================================================
Runs F14 to F21: Global Route, ECO and Lock Flop
==================================================

Every layout up to F13 reached detailed routing with 250 to 631 overflowed
gcell edges, which detailed routing then cleared with no violation. These
runs found the cause, cut the overflow to 18 to 22 single-track edges and
added the ECO stage. F17 to F21 also carry the lock flop of review finding
R3-1. Section 7 gives the clock tree of F19 and F20 and the nets behind the
last edges, and section 8 the changes of F21, whose global route ends with no
overflow.

1. Where the overflow was
=========================

A map of the congestion report over the placed cells of F13 showed the cells
of each channel packed into one block at mid height (y = 48 to 110 um), and
the overflow at the macro pin edges beside that block. Of the 152 overflowed
tracks of the first flipped run (section 2), 115 lay over the macros within a
gcell of their pin edge, where M2 and M4 are obstructed and M6 is the only
horizontal layer, and 37 in the channel within 1.5 um of the pin edge. The
router reported each edge over its adjusted capacity with free tracks left
(excerpt in ``tools/logs/global_route.txt``). Wires from the macro pins ran down
the edge over the macro on M5 and M7 and turned into the channel on M6 at the
height of the cell block.

Every hit bit takes ``rd_out`` from all three macro rows of its bank, and
``rd_out`` lies in the lowest 12.3 um of each macro. With the three bands 47
um apart, the bottom and top rows' read wires met the logic from both ends of
the channel.

2. Trials
=========

The trials below were run to global route with four threads, and some were
then routed again alone with other reserves. Overflow is the router's count
of overflowed tracks.

========================================== ========== ==============================
Trial                                      Overflow   Note
========================================== ========== ==============================
F13 floorplan, density 0.45 (F13 itself)   522        flat reserve 0.25
F13 floorplan, density 0.30                1,083      cells drift north
F13 floorplan, density 0.22                1,532      vertical band at y = 60 um
F13 floorplan, density 0.15                98         cells spread to the north strip
Bottom row flipped, density 0.45 (F14)     160        7% less wire
Bottom row flipped, density 0.20           2,827      vertical band at y = 60 um
Bottom row flipped, density 0.15           603
F14 with 4 um halo at the pin edges        2,159      cells squeezed, vertical
F14 with 5 um halo                         1,408
F14, reserve by layer, routed alone        17         see section 3
F14, reserve in the placer too             29 to 86   after the incremental repairs
One free site each side, full route after  8 to 20    runs C1 to C3 below
the repairs
========================================== ========== ==============================

Lower densities did not spread the block along the channel. The placer
pulled the cells north, towards the ports and the update logic, and the
read wires of the lower rows then all crossed one height. Wider halos at the
pin edges squeezed the cells into a narrower column with the same vertical
demand. Only the flipped row, which shortens the read wires, lowered the
demand itself.

3. Fixes
========

The bottom row is flipped about the x axis (R180 and MX), so that its
``rd_out`` band lies against the middle row's. The flipped macros are raised
by 24 nm to keep their pins on the M4 tracks.

The flat reserve of 0.25 became one by layer: 0.45 on M2, 0.35 on M3, 0.25
on M4, 0.15 on M5 and 0.10 on M6 and M7. M2 and M3 carry the cells' pin
access and M4 the macro pin exits, while M5 to M7 carry through routes whose
straps are already blockages. A reserve as low as 0.05 on M5 to M7 or 0.3 on
M2 and M3 left 2 to 3 edges, but the router then reported 4.5 to 5.2% of the
die above what detailed routing fills with ease, against 2.6% for F13; the
chosen reserve reads 2 to 4%.

The repairs of the global-route step end with incremental routes, which took
8 edges to 37 to 86. The step now ends with a full global route of the
repaired netlist (``flow/grt.tcl``). One free site on each side of every cell
spreads the cells. The remaining spots that were looked at held clusters of
write-data selects (AO32), whose six pins each crowd M2 and M3.

The three full runs below compare padding and reserve on the same netlist as
F13, with four threads. C3 became the flow's setting.

====== ======== =============================== ======== ========= ========= =========
Run    Padding  Reserve M2/M3/M4/M5/M6-M7       Overflow DRC       WNS (ps)  Hold (ps)
====== ======== =============================== ======== ========= ========= =========
C1     2        0.50/0.40/0.25/0.15/0.10        20       0         +43.9     +13.0
C2     2        0.45/0.35/0.25/0.10/0.05        14       0         +45.3     +6.9
C3     1        0.45/0.35/0.25/0.15/0.10        9        0         +45.9     +13.6
====== ======== =============================== ======== ========= ========= =========

Detailed routing took 17 to 27 s and ended with no violation in each.

4. Port registers (F16)
=======================

In C3 the clock check failed: a port register was 47.9 ps early at SS
against the limit of 30 ps. The new floorplan moved the mean register arrival
later, and every tap within reach of the port registers near the clock entry
was early. The tree script now puts ``BUFx2`` clock buffers in front of a port
group that stays more than 15 ps early after the tap moves, each adding about
30 ps. F16 (C3 with this) passed the clock check at 24.9 ps (SS) and 18.3 ps
(FF), and the idle ratio at 14.8%.

5. ECO stage
============

``flow/eco.tcl`` runs after routing (section 9.7 of the specification). On
F13 it read setup +55.2 ps and hold +13.5 ps and changed nothing. Run once on
a copy of F13 with a 20 ps hold margin, it added 1,536 hold buffers, routed
2,934 nets again with no violation and ended at +22.9 ps of hold at FF, which
shows the repair path working. On F17 it found +9.6 ps of setup on the write
data of a flipped bottom macro:

.. code-block:: text

   u_bank[2].u_match.column_low_q[3] to u_bank[2].u_match.u_field[0].u_match_ram.u_ram/wd_in[247]
   AO32x2 _28086_ driving 16.5 fF at 110 ps of slew, 154.6 ps
   ECO before: corner slow setup 9.6 ps hold 40.9 ps
   ECO: 0 cells added, 5 nets routed again
   ECO after: corner slow setup 26.2 ps hold 40.9 ps

The stage's setup margin was raised from 0 to 25 ps for this.

6. F17 and F18
==============

F17 is the flow at eight threads on the netlist with the lock flop. Its
global route ends with 18 single-track edges, 9 on M2, 7 on M3 and 2 on M4,
all among the cells of the channels and every one with free tracks left, and
detailed routing ends with no violation. A global route with no overflow at
all was not reached, and ``signoff/pending`` lists it.

In the global-route step of F17 the edges went from 16 at the first route to
129 after the timing repair and back to 18 with the final full route: the
buffers and resized cells of the steps after placement filled the room that
the placer had left. The placer's routability target was therefore lowered
from 100% to 85% of the reserved capacity, so that it swells cells earlier.
With four threads that left 1 edge, and 3 at 75%. F18, the flow at eight
threads on the netlist of F17 with the 85% target, spread the cells of each
channel from y = 45 to 145 um and ended its global route with 1 edge, one
track over on the vertical layers at x = 50.7 um, y = 65.0 um in the channel
of bank 0, under an M5 strap pair (capacity 18, against up to 28 elsewhere). Its
wire grew by 11% at global route. Detailed routing took 11 s with no
violation, and the ECO stage resized seven cells, routed 20 nets again and
raised setup from +10.0 to +27.1 ps.

F18 was not kept. Its clock tree grew with the spread cells, and the
project's checks on it gave:

.. code-block:: text

   check_clocks: PASS port registers within 30.0 ps of the mean arrival (slow 28.1 ps, fast 24.5 ps)
   idle_ratio: FAIL idle 0.8775 mW over sustained 5.1586 mW cell power = 17.0% (limit 15%, typical corner, macros excluded)

The idle ratio is a target of the specification, and F17 meets it at 14.9%,
so the flow keeps F17's settings and its 18 edges. A sign-off run on F18 was
stopped once the idle ratio failed.

Two attempts at the last edge did not converge, and neither was kept: M5
straps at twice the pitch over the cells (5 edges), and a loop that padded
the cells around each overflowed edge by three sites and routed again (4, 2,
2, 2 edges in four rounds on the F18 database).

7. Runs F19 and F20, and the cause of the last edges
=====================================================

7.1 Clock tree slew
-------------------

A power report of F17's idle window, instance by instance, put 0.448 mW of
the 0.705 mW of idle cell power (64%) in the 35 buffers of the ungated trunk
that takes ``clk`` to the 73 clock gates and the ungated flags, and 0.122 mW
in the flip-flops. The tree builder had sized the tree for 37.5 ps of clock
slew at the registers at the slow corner, where sign-off allows 60 ps at the
typical corner. The tree is now built for 50 ps (section 8.1 of the
specification). Trial T1, with four threads, and F19, the flow at eight
threads, gave the same layout:

========================== ============ ============
Figure                     F17          F19
========================== ============ ============
Clock buffers, ``clk``     283          177
Tree latency (ps)          306 to 340   298 to 337
Largest register slew      37.5 ps      49.9 ps
Trunk power at idle        0.448 mW     0.374 mW
Idle ratio                 14.9%        14.1%
Setup before the ECO stage +9.6 ps      +40.6 ps
Overflowed edges           18           19
========================== ============ ============

Sign-off run S9 on F19 failed one check: two output port buffers,
of ``result_pointer[10]`` and ``result_pointer[9]``, had been swapped for
``HB1xp67`` delay cells by the hold repair of the global-route step, and
their slew at the slow corner in shift mode was 342 and 337 ps against the
library's 320 ps. The placement script now keeps every output port buffer, as
it already kept the input ones, so that hold repair puts its cells in front
of them. F20 is F19 with this change: setup +35.9 ps, hold +11.9 ps, 22
overflowed edges, no detailed-routing violation.

7.2 Trials on the last edges
----------------------------

The trials below start from F19's settings, with four threads. T6 to T8 were
synthesized from RTL changes that were not kept, so they are recorded here
and nowhere else.

====== ================================================= ========= =================================
Trial  Change                                            Overflow  Result
====== ================================================= ========= =================================
T2     placer aims at 85% of the reserved capacity       3         idle ratio 15.6%, not kept
T3     last full route without slack weights             18        no gain
T4     last full route allowed 100 and 200 rounds        11        the router ended at its 26th
                                                                   round either way (F17 database,
                                                                   routed alone)
T5     partial placement blockages at 30% over the       70        cells left the band, the wires
       band of the overflow (y = 43 to 71 um)                      crossing it did not
T6     RTL: one column-select copy for each field        0         utilization 57.86%, not kept
T7     RTL: one column-select copy for each macro row    13        utilization 57.22%, not kept
T8     RTL: AND of each macro row's read data in a       49        not kept
       module kept through synthesis
====== ================================================= ========= =================================

T5 showed that the overflow follows the wires that cross the band, not the
cells in it. The nets of F19 whose pins lie on both sides of y = 68.5 um,
just below the middle row's ``wd_in`` pins, were counted in the channel of
bank 0 (x = 35.4 to 68.8 um), with a macro pin taken at its place on the
macro:

====================================== ========= =========
Nets crossing y = 68.5 um, bank 0      F19       T6
====================================== ========= =========
``rd_out`` nets                        548       656
``wd_in`` nets                         494       199
Other nets of 2 to 9 pins              293       26
Other nets of 10 pins or more          125       39
Two-pin nets                           179       174
Total                                  1,640     1,099
====================================== ========= =========

The channel offers about 1,600 vertical tracks across that line at the
reserves of section 9.5 of the specification (an estimate: 59 gcells of
0.57 um at the 17 to 28 tracks that the router gave each), and the macro
edges beside it a few more, so F19's 1,640 nets fill it. Most of the nets of 2
to 9 pins are the 256 column selects of each bank and their complements:
``lpm_match_bank`` builds each select once, and it reaches the write-data
gates of all six fields, in all three macro rows. The 512 read wires of the
top row also run down to the hit logic beside the other two rows.

In T6 each field built its selects from its own registered copy of the
predecoded column, so that each select stayed beside its macro. The global
route then ended with no edge over capacity (0.0% of the die above what
detailed routing fills, against 3.4%), the routed wire fell from 704,555 to
562,492 um, the idle ratio was 13.4% and setup +25.7 ps after the ECO stage.
It also added 360 flip-flops and 9,700 cells in all: the synthesized area grew
by 861 um2 and utilization at the first placement by 1.5 points, to 57.86%,
outside the 56% +- 1 that the floorplan check holds the frozen outline to.
T7 shared a copy between the two macros of a row (57.22%, 13 edges), and T8
kept the row AND as a module, which left the top row's wires as they were and
crowded the gates (49 edges).

The RTL therefore stayed as frozen, and F20 kept its 22 edges. Section 8
gives the cheaper change that replaced T6.

8. Run F21: Write Data by Field, Lower-Row AND and Middle Channel
=================================================================

8.1 Changes
-----------

T6 showed that the overflow goes with the column selects, not with the
flip-flop copies that T6 paid for. Each write-data bit of field ``f`` is a
function of ``rd_out[c]``, the write flag, the field's accept bit and the
column, and the column can reach it as two shares instead of one select and
its complement. The bank now builds the 32 pairs of its high and low column
groups (``pair_select``, and ``pair_keep``, which is the write flag with the
pair not selected), and each field joins them with its own 8 middle groups
and its accept bit. Synthesis maps each bit to one ``AO332`` cell. No register
is added, the function is unchanged, and the synthesized area grows by 241
um2 (239 um2 with the kept AND below), against 861 um2 for T6. A first form with a ``NAND`` of the field's
pair and the middle group in each column took 538 um2 and was not laid out.

The map of trial T9 then showed the remaining edges in the middle channel
only, among ``AND3`` and ``AND5`` cells of the hit logic. Synthesis had grouped
the seven inputs of each hit bit as it chose, so that single ``rd_out`` wires
of the bottom row ran up past the middle row to the ``AND5`` cells beside the
hit register, which lies near the top row. The AND of the four fields of the
bottom and middle rows is now kept as a net (``near_rows_hit``), so that one
wire a column runs up. The middle channel, which also carries the register
port's wires from the south edge and the logic around the clock entry, is
now 35.4 um wide and the outer two 32.4 um (``LPM_MIDDLE_CHANNEL_EXTRA``).

8.2 Trials
----------

The trials below were run through the whole flow with four threads, on the
settings of F20 unless the table says otherwise. Edges are the router's count
of gcell edges over capacity after the final full route, and the share of the
die above what detailed routing fills is the router's figure. Setup (slow
corner) and hold (fast corner) are the flow's figures after the ECO stage.

====== ================================================ ====== ======= ======== ======= =======
Trial  Change                                           Edges  Above   Setup    Hold    Area
                                                                       (ps)     (ps)    um2
====== ================================================ ====== ======= ======== ======= =======
T9     write data by field                              6      0.5%    +34.5    +9.6    3,017.5
T10    T9, register port pins under the middle bank's   12     0.6%    +35.2    +15.3   3,108.5
       macro columns
T11    T9, top row's AND kept                           18     1.0%    +38.9    +5.3    3,043.1
T12    T9, placer aims at 85% of the reserved capacity  4      0.2%    +41.0    +13.7   3,003.5
T13    T9, middle channel 2 um wider                    5      0.3%    +26.1    +13.5   3,048.1
T14    T9, middle channel 3 um wider                    9      0.4%    +29.7    +12.8   3,031.1
T15    T9, lower rows' AND kept                         1      0.1%    +36.8    +14.1   3,098.7
T16    T15 and T12                                      2      0.1%    +25.5    +13.5   3,066.1
T17    T15 and T13                                      0      0.1%    +50.6    +13.2   3,008.0
T18    T17 and T12                                      2      0.1%    +25.4    +15.1   3,089.1
T19    T15 and T14                                      3      0.2%    +25.9    +11.7   3,064.8
====== ================================================ ====== ======= ======== ======= =======

With eight threads T9 and T17 gave the same layouts as with four. T11 kept the
wrong rows: with the hit register beside the top row, the top row's wires are
the short ones. The idle ratio was 14.0% on T9 and T17 and 13.9% on T12, and
the floorplan check read 56.75% utilization at first placement on T9. In T19
the outer channels became the narrow ones, with all 3 edges in the channel of
bank 0.

8.3 F21
-------

F21 is T17 with eight threads, built by ``make layout`` from commit 7517f35,
and its routed DEF is identical to that of T17 with eight threads. Its global
route ends with no gcell edge over capacity, and detailed routing with no
violation.

.. code-block:: text

   Global route: 0 gcell edges over capacity after the full route (no congestion report written)
   Tightest area (137.9, 63.8) (140.2, 66.1) um: 109% of what detailed routing can fill; 0.1% of the die is above 100%.
   ECO before: corner slow setup 50.6 ps hold 38.3 ps
   ECO before: corner fast setup 238.9 ps hold 13.2 ps

The table below compares F20 and F21.

============================== ============ ============
Figure                         F20          F21
============================== ============ ============
Overflowed gcell edges         22           0
Die above detailed-route fill  3.4%         0.1%
Setup, slow corner (flow)      +35.9 ps     +50.6 ps
Hold, fast corner (flow)       +11.9 ps     +13.2 ps
Standard-cell area, taps in    2,849.5 um2  3,008.0 um2
============================== ============ ============

The margin is thin. The tightest gcells still read 109%, and trials T16, T18
and T19, which changed one more setting, ended with 2 or 3 edges.

.. ============================================================================
.. routing_margin.rst   congestion map of run F21 and trial T20
.. ============================================================================

===============================================
Run F21 and Trial T20: Global-Route Margin
===============================================

The global route of run F21 ends with no gcell edge over capacity, and the
router reports its tightest area at 109% of what detailed routing fills. The
margin is spent on the vertical layers M3, M5 and M7, in the columns beside
the macro pin edges of the three channels, where the read data of the middle
and top macro rows cross to their write-data gates. Trial T20 moved the M7
mesh off those columns and was not kept.

1. Congestion Map
=================

``flow/congestion.tcl`` runs twice. The layout tool reads the database after
global routing (``5_1_grt.odb``), whose gcell grid holds the capacity and
usage of the final full route of the step, and writes them per gcell and
layer. Blockages and the layer reserve are counted there as usage, so their
share is read from a second route of the same database with the signal nets
removed. Demand is the usage less that share, and the adjusted capacity is
the capacity less it. openroad then reads ``5_1_grt.def`` and draws each
layer's demand over adjusted capacity as its routing congestion heat map.

The stage is not routed again for the map. A fresh route of F21's database in
the layout tool, with the flow's timing set-up, ended with 1 edge over
capacity and 541,026 um of wire, and openroad's own router on the DEF ended
with no overflow but put 4.7% and 5.0% of M6 and M7 to use against F21's 9.3%
and 9.6%. Neither is F21's route. The demand read from the database agrees
with the router's final report of F21, as the following table shows.

===== ================ ================ ==================
Layer Router (tracks)  Map (tracks)     Adjusted capacity
===== ================ ================ ==================
M2    81,868           81,868           581,025
M3    208,219          208,253          838,456
M4    140,472          134,042          749,473
M5    154,279          154,308          1,598,159
M6    109,152          109,152          1,176,960
M7    125,115          125,133          1,309,014
===== ================ ================ ==================

M4 reads 6,430 tracks low. With their nets removed, the macro pins count as
blockages, which takes M4 capacity and demand out of about 400 gcells at the
macro pin edges. The vertical hot spots below do not depend on M4.

.. image:: congestion.png
   :width: 700
   :alt: global-route congestion of run F21 by layer

The picture shows F21 with the horizontal layers M2, M4 and M6 on top and the
vertical layers M3, M5 and M7 below. Each map shows the straps of its own
layer. Over the macros, M2 to M4 are obstructed and have no capacity.

2. Hot Spots
============

Hot spots are windows of 4 x 4 gcells (2.28 um square), ranked by demand
over adjusted capacity summed over the layers of one direction. The
horizontal layers reach 83.6% at most (M2, M4 and M6 at x = 254.2 um,
y = 51.3 um), and no horizontal window reaches 90%. The vertical layers are
the limit. Of the 43,725 windows, stepped by half a window, 69 reach 95% or
more and 294 reach 90%. The ten hottest distinct vertical windows of F21 are
given in the following table, with the nets whose guides cross the middle of
the window. The router's own tightest area, (137.9, 63.8) to (140.2, 66.1) um,
overlaps the third.

============ ======= ===== ======= ======= ======= ====== === ==== =====
Window (um)  Channel Use   M3      M5      M7      rd_out Hit Wide Other
============ ======= ===== ======= ======= ======= ====== === ==== =====
240.5, 66.1  2 west  98.7% 152/156 159/160 60/60   51     16  22   2
140.2, 67.3  1 west  98.4% 158/160 157/160 126/128 44     29  17   19
139.1, 62.7  1 west  98.2% 155/156 156/156 121/128 46     19  25   18
262.2, 66.1  2 east  97.3% 153/156 150/156 59/60   52     21  17   0
262.2, 61.6  2 east  96.8% 152/156 151/156 57/60   54     22  14   1
41.0, 66.1   0 west  96.7% 157/160 155/160 121/128 63     33  8    4
241.7, 61.6  2 west  96.0% 149/156 156/160 52/56   54     21  10   4
41.0, 61.6   0 west  95.5% 156/160 157/160 115/128 62     33  9    4
241.7, 108.3 2 west  95.2% 154/156 150/160 50/56   43     6   24   16
164.2, 62.7  1 east  94.8% 146/148 121/128 116/128 49     13  29   5
============ ======= ===== ======= ======= ======= ====== === ==== =====

The window is given by its lower left corner. A net is counted as
``rd_out`` when it has a match macro's ``rd_out`` pin. Hit counts the
``near_rows_hit`` wires, Wide the nets of 10 pins or more, and Other holds
clocks, ``wd_in``, macro control, register port, scan and the remaining nets
of fewer than 10 pins.

Across a whole channel the vertical layers are less full. At y = 65 um the
guides of 933, 1,103 and 920 nets cross channels 0, 1 and 2, of which 516 to
525 are ``rd_out`` nets, 248 to 254 ``near_rows_hit`` and 102 to 139 nets of
10 pins or more. Channel 1 carries about 170 more than channel 0, among them
30 register port nets, 35 ``wd_in`` nets against 9, 111 other nets of fewer
than 10 pins against 39, and 139 of 10 pins or more against 102. The use of
each channel's worst row, by third of its width, is given in the following
table.

======== ====== ============ ========== ========== ==========
Channel  Row y  Whole width  West third Middle     East third
======== ====== ============ ========== ========== ==========
0        69.0   67%          82%        36%        80%
1        69.0   71%          92%        39%        81%
2        68.4   65%          85%        30%        80%
======== ====== ============ ========== ========== ==========

3. Cause
========

Every hot spot lies in the band from y = 61 to 70 um or 106 to 111 um, 3 to
8 um from a macro pin edge. In the middle row, ``rd_out`` occupies y = 49.4
to 61.7 um and ``wd_in`` 68.9 to 81.2 um, and the top row repeats this 47.3 um
higher. Every ``rd_out`` bit of the middle row reaches its write-data gate
beside ``wd_in`` and the AND of the lower rows below it, so that 512 read
nets a channel cross the band, with the 256 ``near_rows_hit`` wires that run
up to the hit register. The gates sit against the pin edges where their pins
are, and the crossing wires stay beside them, so that the outer thirds of
each channel run at 80 to 92% while the middle third runs at 30 to 39%.

The power grid takes its share in these columns. Each M5 strap pair leaves 2
to 4 of the 10 M5 tracks and 7 of the 10 M3 tracks of its gcell column, every
5.4 um. That pitch is shorter than a hot spot, so no offset moves the pairs
off them. The M7 mesh, at 21.6 um, put its pairs at x = 241.8 and 263.4 um,
over both hot sides of channel 2, where a window keeps 52 to 60 M7 tracks
against 116 to 128 elsewhere, and at 133.8 um on the west pin edge of channel
1. M6 runs horizontally, and the horizontal layers keep their margin.

The north strip holds no logic that the band needs. The nets that cross it
join pins of one channel's macro rows, and about 10 bits of each bank leave
it northwards. The extra nets of channel 1 come from the register port at its
south mouth, which serves the south edge pins of section 9.4 of the
specification (LPM Forwarding Slice: Specification). Moving that logic north
would move its pin wires into the channel instead, so it was not tried.

4. Trial T20: M7 Mesh on the Channel Centres
============================================

4.1 Change
----------

T20 puts the M7 pairs at a pitch of 20.088 um, a fifth of the 100.436 um
between channel centres, with the offset of 8.744 um that centres a pair on
each channel (x = 51.6, 152.1 and 252.5 um). The other pairs lie over the
macros, and there are 15 pairs instead of 14. No other setting changed. The
change to ``flow/pdn.tcl`` is::

    -add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 21.6 -offset 2.0
    +add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 20.088 -offset 8.744

On F21's own placement, with the M7 shapes moved in the database and the
fresh route of section 1, the route ended with no edge over capacity
(1 before), the tightest area at 107% (108%) and 255 vertical windows at 90%
or more (290).

4.2 Results
-----------

T20 is the flow with four threads on F21's netlist, from the floorplan. The
placer's routability estimate sees the grid, so the placement is not F21's.
The figures of F21 and T20 are compared in the following table. Setup (slow
corner) and hold (fast corner) are the flow's figures after the ECO stage,
and the sign-off figures are those of S13 for F21 and of a run of the slack
and routing checks alone for T20.

================================== ============ ============
Figure                             F21          T20
================================== ============ ============
Overflowed gcell edges             0            0
Tightest area (router)             109%         107%
Die above detailed-route fill      0.1%         0.1%
Vertical windows at 95% or more    69           56
Vertical windows at 90% or more    294          259
Wire at global route               540,937 um   541,042 um
Routed wire (sign-off)             469,087 um   469,981 um
Vias (sign-off)                    351,211      356,315
Router violations (sign-off)       0            0
Setup, slow corner (flow)          +50.6 ps     +32.3 ps
Hold, fast corner (flow)           +13.2 ps     +13.8 ps
Setup, func, SS (sign-off)         +59.3 ps     +44.8 ps
Hold, func, FF (sign-off)          +12.7 ps     +12.7 ps
================================== ============ ============

.. image:: congestion_t20.png
   :width: 700
   :alt: global-route congestion of trial T20 by layer

The M7 map of T20 shows the pairs on the channel centres. The hot windows of
channel 2 keep 116 to 124 M7 tracks, and the count of windows at 95% or more
falls by a fifth. The hottest windows still read 98%, because the router fills
the freed tracks with the same crossing nets, and channel 1, where the mesh
was not the limit, is unchanged.

The worst setup path of T20 ends at ``wd_in[194]`` of bank 1, field 5, from
``column_middle_q[0]``, the same kind of write-data path as in F21. Its loss
of 18.3 ps comes with the new placement and clock tree and lies within the
spread of trials T9 to T19 (+25.4 to +50.6 ps). The slack and routing checks
of sign-off passed on T20 (39 of 39 and 6 of 6 items), at +44.8 ps of setup
against +59.3 ps for F21.

5. Outcome
==========

T20 is not kept. Its global route has more margin, with 2 points off the
tightest area and a fifth fewer windows at 95% or more, but sign-off reads
14.5 ps less setup slack than on F21, and the flow 18.3 ps less. The gain is
also small against the spread of the trials, and the hot spots of channel 1,
where the router's tightest area lies, did not move. The flow keeps F21's
grid.

For an ECO on F21 the room lies away from the pin edges. At the worst rows
the middle third of each channel is 30 to 39% full and the horizontal layers
at most 84%, while the outer thirds from y = 61 to 70 um and 106 to 111 um
are full on M3, M5 and M7. New cells in those bands should be placed towards
the middle of the channel. A placement that draws the write-data gates and
the lower rows' AND off the pin edges would use the middle third, and was not
tried.

The grid and IR checks of sign-off were not run on T20, although the change
is to the grid, nor any check but slack and routing. The windows and the nets
by class in the hot spots are those of the hot-spot report of each run. The
channel rows by third, the counts across whole channels and the windows of
the trial on F21's placement were counted from the same gcell tables and
guides outside the flow.

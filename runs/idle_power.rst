.. ============================================================================
.. idle_power.rst       idle power of lpm_slice by class
.. ============================================================================

======================================================
Runs F21 and T21 to T23: Idle Power by Class
======================================================

1. Cause
========

The idle ratio of F21 is 14.0% (0.6516 mW over 4.6514 mW), 1.0 point under
the limit. To see what binds it, the standard-cell power of the bench's two
windows was split by class with ``make -f scripts/checks.mk
report-idle-classes``, which reads the VCDs that ``check-idle`` writes and
reports their power at the typical corner with the final parasitics, as the
check does. A cell is classed by where its clock pin lies on the clock
network, traced from the ``clk`` and ``mgmt_clk`` ports through buffers,
inverters and clock gates. The ungated tree is every buffer above the clock gates, and a
flop is gated when its clock comes through one. Leakage of all cells is one
class. The classes of F21 are given in the following table. The ratio column
is each class's idle power over the sustained total, so the column sums to
the idle ratio.

===================== ======= ============== ===== ========= ===== ==========
Class                 Cells   Sustained (mW) Share Idle (mW) Share Ratio (pt)
===================== ======= ============== ===== ========= ===== ==========
Ungated tree (binds)  49      0.4179         9.0%  0.4179    64.1% 8.99
Tree behind the gates 195     1.1144         24.0% 0.0714    11.0% 1.53
Register clock gates  54      0.0473         1.0%  0.0242    3.7%  0.52
Macro clock gates     19      0.3612         7.8%  0.0095    1.5%  0.20
Gated flops           2,332   1.9796         42.6% 0.0723    11.1% 1.55
Ungated flops         49      0.0488         1.0%  0.0488    7.5%  1.05
Other logic           119,560 0.6747         14.5% 0.0000    0.0%  0.00
Leakage, all cells    .       0.0075         0.2%  0.0076    1.2%  0.16
Window total          .       4.6514         .     0.6516    .     14.01
===================== ======= ============== ===== ========= ===== ==========

The classes sum to the power report's cell total within 0.0001 mW in the
sustained window and 0.00002 mW in the idle one. Other logic counts the
fill, tap and decap cells, so its cell count is large.

The ungated tree binds. Its 39 ``clk`` buffers (7 ``BUFx12``, 7 ``BUFx8``,
25 ``BUFx4``) switch on every cycle and take 0.402 mW, and the 10 of
``mgmt_clk`` take 0.016 mW. Every clock gate sits two or three buffers below
the port, as the following table gives, so the trunk is short in levels. It is
long in wire, because it must reach 66 ``clk`` gates spread over the three
channels, 19 of them beside the macro clock pins. The ``BUFx12`` cells drive
the root net, whose pins span 213 um, and six nets of 31 to 147 um with three
to seven gates each. They take 0.190 mW between them, 27 uW each.

==================== ============ ====================== ==============
Domain               Gates drive  Buffers above the gate Gates
==================== ============ ====================== ==============
``clk``              macros       2                      19
``clk``              registers    2                      18
``clk``              registers    3                      29
``mgmt_clk``         registers    2 or 3                 7
==================== ============ ====================== ==============

Of the 25 ``BUFx4`` cells in the ``clk`` trunk, 23 are delay for the 25
ungated ``clk`` flops. The tree builder balances these against the gated
flops, which sit five levels down, so it puts them on leaves of one to five
flops, each at the end of a chain of two ``BUFx4`` cells. The ungated flops
are listed in the following table. They are the one-bit pipeline flags, the
synchronizers and a few state flops of the register port.

============================================= ===== ======================
Ungated registers                             Flops Domain
============================================= ===== ======================
``access_q``, ``write_q`` of each bank        6     ``clk``
``address_valid_q``, ``hit_valid_q``,         6     ``clk``
``match_valid_q``, ``encode_valid_q``,
``combine_valid_q``, ``result_valid_q``
``key_ready_q``, ``lookup_valid``             2     ``clk``
``lock_passed_q``                             1     ``clk``
core reset synchronizer                       4     ``clk``
request and unlock synchronizers              6     ``clk``
register port state and flags                 10    ``mgmt_clk``
core status synchronizer of the register port 6     ``mgmt_clk``
management and core-reset-seen synchronizers  8     ``mgmt_clk``
============================================= ===== ======================

Only one of the 54 register gates is open at idle, the ingress gate
``u_ingress.u_key_gate``, whose enable is the registered ``key_ready`` alone
(DR-5 in LPM Forwarding Slice: Design Review). Behind it, 10 tree buffers and
the 44 flops of the key register switch at idle. They take 0.071 mW and
0.072 mW, 3.1 points of the ratio. All other gated flops and buffers are
still at idle.

2. Fix
======

Of the flow's settings, the tree builder's slew aim and cells act most
directly on the ungated tree. Trials of the tree step alone, from F21's placement, gave
the estimates in the following table (ungated ``clk`` tree at the typical
corner, clock activity, estimated wires). F21's own tree reads 0.443 mW on
the same estimate and 0.402 mW after routing.

=================================================== ============ =========
Tree options                                        Ungated tree Estimate
=================================================== ============ =========
``BUFx12 BUFx8 BUFx4``, 50 ps (F21)                 39 cells     0.443 mW
``BUFx12 BUFx8 BUFx4``, 65 ps                       41 cells     0.441 mW
``BUFx12 BUFx8 BUFx4``, 75 ps                       68 cells     0.531 mW
``BUFx12 BUFx8 BUFx4 BUFx2``, 50 ps                 41 cells     0.473 mW
``BUFx8 BUFx4 BUFx2``, 50 ps                        39 cells     0.445 mW
``BUFx8 BUFx4 BUFx2``, 60 ps                        28 cells     0.394 mW
``BUFx8 BUFx4 BUFx2``, 65 ps                        40 cells     0.421 mW
``BUFx8 BUFx6f BUFx4 BUFx2``, 65 ps                 45 cells     0.424 mW
=================================================== ============ =========

The estimate does not move steadily with either setting. A higher aim alone
lengthens the balance chains (75 ps), and ``BUFx2`` cells helped only in
lists without ``BUFx12``. An inverter tree (``INVx8 INVx4 INVx2``, 60 ps) left 432 ps of
setup on the next-hop gate's enable at the tree step and was stopped. Trial
T21 is F21 with ``BUFx8 BUFx4 BUFx2`` and an aim of 60 ps, the lowest
estimate. From F21's ratio of typical to slow clock slew, 60 ps at SS was
expected to give about 41 ps at the typical corner, against the sign-off
limit of 60 ps. T21 reads 39.2 ps there.

3. Runs
=======

T21 is the flow with four threads from F21's placement, whose DEF it
repeats exactly, with the tree options given on the make command line and
all other settings as F21:

.. code-block:: text

   PNR_CTS_ARGS='-buf_list {BUFx8_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_R} -max_slew 60'

Its classes, from the same windows and script, are given in the following
table.

===================== ======= ============== ===== ========= ===== ==========
Class                 Cells   Sustained (mW) Share Idle (mW) Share Ratio (pt)
===================== ======= ============== ===== ========= ===== ==========
Ungated tree (binds)  42      0.3573         7.9%  0.3573    61.1% 7.94
Tree behind the gates 256     0.9885         22.0% 0.0549    9.4%  1.22
Register clock gates  54      0.0459         1.0%  0.0247    4.2%  0.55
Macro clock gates     19      0.3628         8.1%  0.0107    1.8%  0.24
Gated flops           2,332   1.9778         43.9% 0.0719    12.3% 1.60
Ungated flops         49      0.0484         1.1%  0.0483    8.3%  1.07
Other logic           121,335 0.7047         15.7% 0.0000    0.0%  0.00
Leakage, all cells    .       0.0168         0.4%  0.0169    2.9%  0.37
Window total          .       4.5022         .     0.5848    .     12.99
===================== ======= ============== ===== ========= ===== ==========

The ``clk`` trunk has 28 buffers (10 ``BUFx8``, 6 ``BUFx4``, 12 ``BUFx2``)
at 0.342 mW, against 39 at 0.402 mW in F21, and the balance chains of the
ungated flops are now ``BUFx2`` cells. The ungated tree still binds. The
whole tree grew from 223 to 262 ``clk`` buffers, nearly all behind the gates,
and the insertion delay at SS rose by 80 ps. The macro clock pins lie 17 to
137 ps ahead of the mean register arrival at the tree step, where F21 held
them at 20 to 77 ps, because the smaller trunk offers fewer nets to tap. The
global route of T21 ends with one gcell edge one track over capacity (F21
none), and detailed routing ends with no violation.

T22 repeats T21 with an aim of 65 ps, which at the tree step built 41 fewer
``clk`` buffers and 170 um less clock wire than T21, to see whether that
clears the edge. Its global route also ends with one edge over, its idle
ratio is 13.6%, its hold slack at FF fell to +7.5 ps, and its port registers
at SS came to 30.0 ps from the mean arrival, the check's limit.

The figures of F21 and the two trials are listed in the following table.
Sign-off figures of F21 are from run S13. Those of T21 and T22 are from
sign-off runs limited to the slack, electrical and clocks checks, which all
passed. The port offset is from ``make check-clocks``.

============================================ ========== ========= ==========
Figure                                       F21        T21       T22
============================================ ========== ========= ==========
Idle ratio                                   14.0%      13.0%     13.6%
Idle cell power (mW)                         0.6516     0.5848    0.6150
Sustained cell power (mW)                    4.6514     4.5022    4.5195
Ungated ``clk`` tree at idle (mW)            0.402      0.342     0.375
``clk`` tree buffers                         223        262       221
Setup slack, func, SS (ps)                   +59.3      +58.9     +62.4
Hold slack, func, FF (ps)                    +12.7      +13.1     +7.5
Clock slew at registers, TT (ps)             34.4       39.2      41.9
Clock skew (ps)                              70.2       73.5      82.2
Mean clock arrival, SS (ps)                  292        372       331
Port skew, worst mode (ps)                   22.9       35.1      33.9
Port registers from the mean, SS and FF (ps) 11.7, 12.7 18.7, 9.7 30.0, 11.6
Global-route overflowed edges                0          1         1
Router violations                            0          0         0
============================================ ========== ========= ==========

T21 gains 1.0 point of idle margin, but its global route fails the target of
no overflowed edge, which F21 meets, so T21 is not a layout to keep as it
stands. Its tree options are worth a trial again with the next change that
moves the global route.

T23 puts the tree options of T21 together with the M7 mesh of trial T20
(``runs/routing_margin.rst``, section 4), the one change that moved the global
route, so that the route gets back the margin that T21 lost. It is the flow
with eight threads from the floorplan, as the main flow runs. Its global route
ends with no edge over capacity and its tightest area at 108%, but its idle
ratio reads 14.8% (0.6766 mW over 4.5828 mW), above F21's. Sign-off limited to
the slack, electrical, clocks, routing, grid, power and IR checks passed, at
+30.9 ps of setup, +12.4 ps of hold, 181 ps of clock skew and 1.44% of IR
drop (F21 0.75%), and its port registers lie 18.2 ps from the mean arrival.
The tree of T23 is a different draw from that of T21, on a different
placement, and its ungated trunk again binds.

============================================ ========== =========
Figure                                       F21        T23
============================================ ========== =========
Idle ratio                                   14.0%      14.8%
Setup slack, func, SS (ps)                   +59.3      +30.9
Hold slack, func, FF (ps)                    +12.7      +12.4
Clock skew (ps)                              70.2       181.0
Static IR drop                               0.75%      1.44%
Global-route overflowed edges                0          0
============================================ ========== =========

4. Outcome
==========

No trial is kept, and the flow keeps F21's tree options. T21 gains 1.0 point
but overflows the global route, T22 gains less with the same overflow, and
T23 clears the overflow but loses 0.8 point, 28 ps of setup and half the IR
margin. The idle margin of F21 is 1.0 point because the ungated trunk, 9.0
points of the ratio, is sized by the wire that it must drive to 66 gates in
three channels, and the tree builder's draw of it moves the ratio by about a
point from one layout to the next (13.2% to 17.0% over runs F4 to F21).

A fix that removes the cause needs RTL. A clock gate above the register and
macro gates of each bank, enabled when any group below it loads, would stop
the trunk below the bank's root at idle and leave only a few trunk nets
switching. That changes every enable's timing, since the new gate's clock
arrives ahead of the leaf gates, and needs the bench, the equivalence proof,
the mutants and the review table again. It was not made for this release.

5. What Was Not Checked
=======================

Power, IR drop, DRC, LVS, equivalence and the gate-level bench were not run
on T21 or T22, nor the record check. On T23 DRC, LVS, equivalence, the
gate-level bench and the record check were not run. The sign-off runs on T21 and T22 took the slack, electrical and
clocks checks only. Every power figure here is at the typical corner with the
macros left out, as in ``make check-idle``. The tree-step figures of section
2 are estimates with placement wires and clock activity on every tree net,
and they read 10 to 15% above the routed ones. Each trial is one draw of the
tree builder, whose trunk estimate ranged from 0.394 to 0.531 mW over the
settings tried, with no steady trend.

6. Register Gating at Idle
==========================

The ingress gate is the one gate open at idle, and the 0.143 mW behind it is
3.1 points of the ratio. Enabling it with ``key_valid`` as well as the
registered ``key_ready`` would stop it at idle without changing the sustained
window, where a key arrives every cycle. DR-5 of LPM Forwarding Slice: Design
Review keeps ``key_valid`` out of the wide enable because, through select
gates, the key input path left 34 ps at SS. Through the clock gate's enable
the path would end at one latch instead of 44 selects, but it would be timed
against the gate's clock, which arrives ahead of the registers. The change
was not made and was not timed.

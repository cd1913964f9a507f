.. ============================================================================
.. runs.rst             table of implementation runs of lpm_slice
.. ============================================================================

=============================
LPM Forwarding Slice: Runs
=============================

1. Table of Runs
================

Each run of the flow at full size that decided something is listed in the
following table. Slacks are the flow's own figures at the final stage (setup
at the slow corner, hold at the fast corner, extracted parasitics). Overflow
is the global router's final count of overflowed tracks, and DRC is the
detailed router's count. Area is the flow's standard-cell area at the final
stage, tap cells included (158 um2 in F19 to F21). A record of each run is in the file named in the last column.

====== ========================= =========== ========= ======= ======== ========== ===== ========== ==========================
Run    RTL and flow              Stage       WNS (ps)  TNS     Hold     Overflow   DRC   Area um2   Record
====== ========================= =========== ========= ======= ======== ========== ===== ========== ==========================
S0     first synthesis           synthesis   .         .       .        .          .     2,055.6    ``synthesis.rst``
F0     stacked macros abutted    detail rte  .         .       .        .          23    .          ``first_layout.rst``
F1     density 0.60              global rte  .         .       .        high       .     .          ``first_layout.rst``
F2     first full layout         final       +27.1     0       +10.8    263        0     2,573.8    ``first_layout.rst``
F3     macro gates, ICGx1        final       -28.2     .       +10.6    .          0     .          ``macro_clock_gates.rst``
F4     macro gates, ICGx4        final       +45.7     0       +11.8    250        0     2,824.5    ``macro_clock_gates.rst``
F5     reset sync kept as module final       +33.3     0       +11.7    550        0     2,810.3    ``test_ports_and_crossings.rst``
F6     bypass of kit cells       final       +4.6      0       +11.5    242        0     3,126.4    ``test_ports_and_crossings.rst``
F7     F6, no tap on port net    final       +25.0     0       +11.6    631        0     2,844.5    ``test_ports_and_crossings.rst``
F8     test enables repaired     final       +34.9     0       +13.0    552        0     2,828.4    ``test_ports_and_crossings.rst``
F9     M6 straps at 10.8 um      global rte  +27.3     0       +15.2    499        .     .          ``test_ports_and_crossings.rst``
F10    scan_out gated            final       +36.0     0       +10.0    515        0     2,808.9    ``test_ports_and_crossings.rst``
F11    scan_out port buffer      final       +35.0     0       +13.4    604        0     2,804.9    ``test_ports_and_crossings.rst``
F12    scan inputs timed in flow final       +55.2     0       +13.5    522        0     2,798.4    ``stage_timing.rst``
F13    port buffer names         final       +55.2     0       +13.5    522        0     2,798.4    ``signoff_last.rst``
F14    bottom macro row flipped  global rte  +32.8     0       .        160        .     .          ``global_route.rst``
F15    reserve by layer, padding final       +45.9     0       +13.6    9          0     2,851.2    ``global_route.rst``
F16    port clock buffers        final       +37.5     0       +9.3     8          0     2,873.4    ``global_route.rst``
F17    lock flop, ECO at 25 ps   final       +26.2     0       +11.3    18         0     2,879.9    ``global_route.rst``
F18    placer aims at 85%        final       +27.1     0       +14.8    1          0     2,942.8    ``global_route.rst``
F19    tree slew aim 50 ps       final       +40.6     0       +11.9    19         0     2,855.9    ``global_route.rst``
F20    output buffers kept       final       +35.9     0       +11.9    22         0     2,849.5    ``global_route.rst``
F21    field write data, channel final       +50.6     0       +13.2    0          0     3,008.0    ``global_route.rst``
F22    branch gates, rising edge final       +45.0     0       +12.1    0          0     3,102.0    ``branch_gates.rst``
T2     F19, placer aims at 85%   final       +33.2     0       +14.2    3          0     2,987.1    ``global_route.rst``
T3     F19, route w/o slack      global rte  .         .       .        18         .     .          ``global_route.rst``
T5     F19, partial blockages    global rte  .         .       .        70         .     .          ``global_route.rst``
T6     RTL trial, field selects  final       +25.7     0       +11.0    0          0     3,684.8    ``global_route.rst``
T7     RTL trial, row selects    final       +37.5     0       +8.4     13         0     3,252.3    ``global_route.rst``
T8     RTL trial, row AND kept   final       +27.7     0       +11.6    49         0     2,973.0    ``global_route.rst``
T9     field write data          final       +34.5     0       +9.6     6          0     3,017.5    ``global_route.rst``
T10    T9, pins under macros     final       +35.2     0       +15.3    12         0     3,108.5    ``global_route.rst``
T11    T9, top row AND kept      final       +38.9     0       +5.3     18         0     3,043.1    ``global_route.rst``
T12    T9, placer aims at 85%    final       +41.0     0       +13.7    4          0     3,003.5    ``global_route.rst``
T13    T9, channel +2 um         final       +26.1     0       +13.5    5          0     3,048.1    ``global_route.rst``
T14    T9, channel +3 um         final       +29.7     0       +12.8    9          0     3,031.1    ``global_route.rst``
T15    T9, lower rows AND kept   final       +36.8     0       +14.1    1          0     3,098.7    ``global_route.rst``
T16    T15, placer aims at 85%   final       +25.5     0       +13.5    2          0     3,066.1    ``global_route.rst``
T17    T15, channel +2 um        final       +50.6     0       +13.2    0          0     3,008.0    ``global_route.rst``
S0-512 512 entries, synthesis    synthesis   .         .       .        .          .     .          ``derivative.rst``
D1     512 entries, first layout final       +35.9     0       +12.7    .          0     2,009.2    ``derivative.rst``
D2     D1, register port region  final       +65.4     0       +10.0    1          0     2,050.2    ``derivative.rst``
D3     D2 on the frozen outline  final       +39.9     0       +4.9     0          0     2,045.2    ``derivative.rst``
D4     D3, sync stages moved     final       +33.5     0       +9.8     0          0     2,046.8    ``derivative.rst``
D5     D4 flow, RTL of 2.2       final       +34.5     0       +13.4    2          0     2,137.0    ``port_reset_and_shift.rst``
T18    T17, placer aims at 85%   final       +25.4     0       +15.1    2          0     3,089.1    ``global_route.rst``
T19    T15, channel +3 um        final       +25.9     0       +11.7    3          0     3,064.8    ``global_route.rst``
T20    F21, M7 mesh on channels  final       +32.3     0       +13.8    0          0     2,997.2    ``routing_margin.rst``
T21    F21, tree x8/x4/x2, 60 ps final       +46.5     0       +13.0    1          0     3,057.3    ``idle_power.rst``
T22    T21, tree aim 65 ps       final       +54.7     0       +6.3     1          0     3,039.7    ``idle_power.rst``
T23    T21 and T20               final       +26.2     0       +12.4    0          0     3,102.8    ``idle_power.rst``
T24    branch gates, F21 flow    final       +28.3     0       +11.7    0          0     3,080.0    ``branch_gates.rst``
E1     ECO 1, OR form and copies final       +45.7     0       +1.5     .          0     .          ``eco1.rst``
E2     ECO 1, forms, start held  final       +31.9     0       +10.3    .          0     .          ``eco1.rst``
E3     E2, slew repair of nets   final       +31.7     0       +9.4     .          0     .          ``eco1.rst``
G1     2.0, built at 0.666 ns    final       +30.1     0       +5.7     1          0     2,953.2    ``speed_grade.rst``
G2     G1, pins of release 1.0   final       +32.3     0       +12.2    0          0     2,939.6    ``speed_grade.rst``
G3     G2 flow, RTL of 2.2       final       +16.2     0       +9.7     1          0     2,967.0    ``port_reset_and_shift.rst``
====== ========================= =========== ========= ======= ======== ========== ===== ========== ==========================

F14 to F16 ran with four threads, F14 only to global route, and F15 and F16
on the netlist of F13. F17 is the flow at eight threads on the netlist with
the lock flop of review finding R3-1, and its figures are those after the ECO
stage, which raised setup from +9.6 ps. F18 differs from F17 only in the
placer's routability target, and the ECO stage raised its setup from
+10.0 ps. F18 failed the idle ratio (17.0% against 15%) and was not kept, so
the flow's settings are those of F17.

F19 is F17 with the clock tree built for 50 ps of register clock slew; a
four-thread run of the same settings (T1) gave the same layout. F20 adds the
kept output port buffers that sign-off run S9 called for, and was the
flow's setting until F21. T2 to T8 are trials on the last global-route edges, with
four threads; T4 (more routing rounds on F17's database) has no row, since it
ran the router alone. T6 to T8 ran RTL changes that were not kept, and T6 and
T7 failed the floorplan check's utilization (57.86% and 57.22%). Their
figures are those after the ECO stage.

F21 builds the write data of each field from column pairs that the bank
shares, keeps the AND of the lower two macro rows as a net and widens the
middle channel by 2 um. It is the flow's current setting, and its global
route ends with no overflow. T9 to T19 are the trials that led to it, with
four threads, and T9 to T19 use its RTL change (T9 to T14 without the kept
AND). T20 to T23 are trials on the routing and idle margins of F21 and were
not kept. T20, T21 and T22 ran with four threads, T21 and T22 from F21's
placement, and T23 with eight from the floorplan.

F22 is the RTL of release 1.1, with a branch clock gate above the gates of
each bank and one above those of the north logic, and the tree step and ECO
that place the branch gates at the clock entry and time the port registers by
the rising edge. It is the flow's current setting. T24 ran the same RTL with
eight threads and the tree step's first version, which timed the port
registers by the later of both edges, and failed the clock check.

E1 to E3 are ECO 1 of release 1.2 on F22's final database (``make
eco-layout``), with the patched RTL, eight threads and no stage of the flow
before it run again. Their slacks are those of the ECO script's last round,
their DRC the detailed router's count, and they have no global-route
overflow of their own. E3 is the layout of release 1.2.

G1 is the first layout of release 2.0: the RTL of release 1.2 with ECO 1
folded in, synthesized and laid out at the speed grade's period of 0.666 ns
with every setting of F22, eight threads from synthesis. Its slacks are the
flow's at 0.666 ns, after the ECO stage, which raised setup from +20.8 ps.
G2 is G1's flow with every signal pin fixed at its position in release 1.0,
which G1 had moved, and it is the layout of release 2.0. Its ECO stage
changed nothing.

A run between F11 and F12, with the port-register threshold of the clock-tree
script lowered alone, was stopped before its end, when the hold miss of
sign-off run S2 showed that the flow also had to time the scan inputs. F12
carries both changes. F13 changes only instance and net names, and repeats
F12's figures exactly. The sign-off runs are listed in the following table.

====== ======== ============================================================ ==========================
Run    Layout   Verdict                                                       Record
====== ======== ============================================================ ==========================
S1     F4       FAIL: crossings, clocks, electrical, sdc, record             ``signoff_first.rst``
S2     F11      stopped after: parasitics and shift hold failed              ``signoff_last.rst``
S3     F12      stopped after: parasitics, power and IR stopped on a name    ``signoff_last.rst``
S4     F13      PASS                                                         ``signoff_last.rst``
S5     F13      PASS, from ``make signoff`` in a clean clone                 ``signoff_last.rst``
S6     F17      PASS                                                         ``signoff_last.rst``
S7     F18      stopped after power: the idle ratio of F18 had failed        ``global_route.rst``
S8     F17      PASS, from ``make signoff`` in a clean clone                 ``signoff_last.rst``
S9     F19      FAIL: electrical, two output buffers were delay cells        ``signoff_last.rst``
S10    F20      PASS                                                         ``signoff_last.rst``
S11    F20      PASS, from ``make signoff`` in a clean clone                 ``signoff_last.rst``
S12    F21      FAIL: record, three figures moved by the RTL change          ``signoff_last.rst``
S13    F21      PASS                                                         ``signoff_last.rst``
S14    F21      PASS, from ``make signoff`` in a clean clone                 ``signoff_last.rst``
S15    F21      PASS, with the new limits, goals and standing faults         ``signoff_last.rst``
S16    F21      PASS, release 1.0, from ``make signoff`` in a clean clone    ``signoff_last.rst``
S17    F21      PASS, release 1.0, ``--release`` on the build of S16         ``signoff_last.rst``
S18    F22      PASS, with ``--record``, branch gates of release 1.1         ``signoff_last.rst``
S19    F22      PASS, release 1.1, from ``make signoff`` in a clean clone    ``signoff_last.rst``
S20    F22      PASS, release 1.1, ``--release`` on the build of S19         ``signoff_last.rst``
S21    F21      PASS, release 1.0 again, ``make signoff`` in a clean clone   ``signoff_last.rst``
S22    E1       FAIL: frozen, slack, clocks, goals, record                   ``eco1.rst``
S23    E2       stopped after: electrical failed on the slew of one new net  ``eco1.rst``
S24    E3       PASS, with ``--record``, release 1.2 configuration           ``eco1.rst``
S25    F22, E3  PASS twice, release 1.2, ``make signoff`` in a clean clone   ``signoff_last.rst``
S26    F22      PASS, ``--release`` of the 1.1 configuration on S25's build  ``signoff_last.rst``
S27    E3       PASS, ``--release`` of the 1.2 configuration on S25's build  ``signoff_last.rst``
S28    G1       PASS twice, ``--record``, product and grade side by side     ``speed_grade.rst``
S29    F22      FAIL: slack at 0.666 ns (only slack and clocks run)          ``speed_grade.rst``
S30    G1       FAIL twice: record, clean clone of 1dded75, S28 not recorded ``speed_grade.rst``
S31    G1       PASS twice, ``make signoff`` in a clean clone of 8bc65de     ``speed_grade.rst``
S32    G1       PASS twice, ``make signoff`` in a clean clone of 8a13208     ``speed_grade.rst``
S33    G1       PASS, ``--release`` of the product on S32's build            ``speed_grade.rst``
S34    G1       PASS, ``--release`` of the grade on S32's build              ``speed_grade.rst``
S35    G2       PASS twice, ``--record``, product and grade side by side     ``speed_grade.rst``
S36    G2       PASS twice, release 2.0, ``make signoff`` in a clean clone   ``speed_grade.rst``
S37    G2       PASS, release 2.0, ``--release`` of the product, S36's build ``speed_grade.rst``
S38    G2       PASS, release 2.0, ``--release`` of the grade, S36's build   ``speed_grade.rst``
S39a   D1       FAIL: record only (no row of the new part yet)               ``derivative.rst``
S39b   D2       FAIL: record only (no row of the new part yet)               ``derivative.rst``
S39    D2       PASS, ``--record``, ``lpm_slice_512``                        ``derivative.rst``
S40    G2       PASS twice, rebuilt with the RTL and testbench of 2.1        ``derivative.rst``
S41    D3       PASS, ``--record``, ``lpm_slice_512`` on its frozen outline  ``derivative.rst``
S42    G2, D3   PASS three times, ``make signoff``, clean clone of ec634ea   ``derivative.rst``
S43    D3       PASS, 30 checks, standing faults of ``lpm_slice_512``        ``derivative.rst``
S44    D4       PASS, ``--record``, ``lpm_slice_512``, hold +12.5 ps         ``derivative.rst``
S45    G2, D4   PASS three times, release 2.1, ``make signoff``, cd75867     ``derivative.rst``
S46    G2       PASS, release 2.1, ``--release`` of the product, S45's build ``derivative.rst``
S47    G2       PASS, release 2.1, ``--release`` of the grade, S45's build   ``derivative.rst``
S48    D4       PASS, release 2.1, ``--release`` of ``lpm_slice_512``        ``derivative.rst``
S49    G3       FAIL: faults (views not built), record; product              ``port_reset_and_shift.rst``
S50    G3       FAIL: faults (views not built), record; grade                ``port_reset_and_shift.rst``
S51    D5       FAIL: faults (views not built), record; ``lpm_slice_512``    ``port_reset_and_shift.rst``
S52    G3       PASS, ``--record``, product, views built                     ``port_reset_and_shift.rst``
S53    G3       PASS, ``--record``, grade, setup +9.7 ps                     ``port_reset_and_shift.rst``
S54    D5       PASS, ``--record``, ``lpm_slice_512``                        ``port_reset_and_shift.rst``
S55    G3, D5   PASS three times, release 2.2, ``make signoff``, 397e68e     ``port_reset_and_shift.rst``
S56    G3       PASS, release 2.2, ``--release`` of the product, S55's build ``port_reset_and_shift.rst``
S57    G3       PASS, release 2.2, ``--release`` of the grade, S55's build   ``port_reset_and_shift.rst``
S58    D5       PASS, release 2.2, ``--release`` of ``lpm_slice_512``        ``port_reset_and_shift.rst``
====== ======== ============================================================ ==========================

A dot marks a figure that the run did not reach or that was not recorded.

``runs/signoff.csv`` holds the main figures of run S10 as the sign-off command
wrote them with ``--record``. Its record check compares later runs with it.

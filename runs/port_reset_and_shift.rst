.. ============================================================================
.. port_reset_and_shift.rst   layouts G3 and D5, shift sign-off
.. ============================================================================

=============================================================
Runs G3, D5 and S49 to S58: Port Reset and Shift Sign-off
=============================================================

1. Start
========

Release 2.2 makes two changes that touch the RTL or the sign-off constraints
of both laid-out parts, so each part was laid out once with both: G3 for
``lpm_slice`` (both grades) and D5 for ``lpm_slice_512``. The scripts of the
flow are those of release 2.1. Everything below ran on this machine with 15
cores, the layouts on eight threads each.

2. Register Port Requests in Reset
==================================

The port qualified its request term with ``srst_n`` alone, which reaches its
registers at the third rising edge of ``mgmt_clk`` after ``mgmt_rst_n``
falls. A request first sampled at the first or second edge after the fall
was taken. A COMMAND write then moved the sequencer to LAUNCH and was
launched to the core, and a CONTROL write cleared CORE_RESET, which a
management reset does not restore.

The request term now also takes ``arst_n``, which is low from the fall
(commit 8627ffc). Because ``arst_n`` is asynchronous to ``mgmt_clk``, the
sequencer is encoded so that each state that can follow IDLE differs from it
in one bit (IDLE 00, LAUNCH 01, WAIT_DONE 11, ACK 10). A COMMAND write taken
before the fall is not stopped.

The testbench's ``mgmt_reset`` run gained twelve cases: a SET_POINTER of
entry 1023, an INSERT and a CONTROL write of 1 with CORE_RESET set, each
raised 10 ps after a rising edge of ``mgmt_clk``, with ``mgmt_rst_n``
falling 0.16 ns or 3.5 ns later, under a 5 ps pulse and under a pulse that
ends at the second falling edge of ``mgmt_clk``. The bench no longer queues
a command that no edge sampled before the fall, so any hold-off or result of
it fails. Each case was run alone on the old and on the new port, on
``lpm_slice`` at 0.740 ns with seed 1:

============================ ========================================================= ========
Case                         Old port                                                  New port
============================ ========================================================= ========
SET_POINTER 1023, 4 cases    ``pointer 7f44, expected ... pointer 80bb`` (a miss)      pass
INSERT, 4 cases              ``key_ready fell with no command in progress``            pass
CONTROL write, 4 cases       ``read of 1c returned 00000000, expected 00000001``       pass
Whole ``mgmt_reset`` run     ``key_ready fell with no command in progress`` at 1.6 us  pass
============================ ========================================================= ========

On the new port the twelve simulation runs of both parts passed
(``make simulation``, 14 s and 12 s), and the ``mgmt_reset`` run reports
nine commands first sampled in reset on ``lpm_slice``, none of them run.
The ``miss_reset`` run now fails if a SET_POINTER of entry 1023 that no edge
sampled before the fall is carried out.

The handshake model (Protocol Models of the Slice) gained the same gate
behind a switch, FIX_ACCESS_GATE, and a property that a request first
sampled in reset has no effect. With the switch off the property fails on
both the COMMAND and the CONTROL case. Every model run passes with it on.

3. Shift Mode with ``scan_en`` Free
===================================

Shift held ``scan_en`` at 1 by case analysis. Static timing passes no clock
through an ``ICGx1_ASAP7_75t_R`` whose test enable is held at 1, so the scan
inputs of the registers behind clock gates were unconstrained in shift, and
the paths from ``scan_in`` into a gated first flop and from a gated last flop
to ``scan_out`` were timed in no mode. The shift setup figures of release
2.1 were those of the bounds between the clocks.

Trials ran the timing checks alone (``signoff run ... --only timing``) on a
scratch copy of the constraints. The figures are those of the sign-off
timing check.

===== ====== ================================================ ========================================
Trial Layout Shift constraints                                Result
===== ====== ================================================ ========================================
t0    G2     release 2.1 (``scan_en`` held at 1)              pass, shift setup +500.9 ps (SS), hold
                                                              +13.4 ps (FF)
t1    G2     ``scan_en`` free, its budget against ``clk``     setup fails in shift at every corner,
             only                                             -2,178.6 ps at SS, 220 endpoints
t2    G2     t1 and a budget against ``mgmt_clk``, the other  slack passes with t0's figures, but
             clock's budget as a false path                   ``constrained`` fails: a crossing
                                                              from ``scan_en`` with no bound
t2    D4     as t2 on G2                                      slack passes, ``constrained`` fails
t3    G3     t2 with the false paths replaced by              every timing check passes, shift
             ``set_max_delay 10000 -ignore_clock_latency``    setup +471.8 ps (SS), hold +10.3 ps (FF)
===== ====== ================================================ ========================================

In t1 ``scan_en``, timed against ``clk`` with its 2.0 ns budget, reached the
SE pins of the 220 ``mgmt_clk`` registers under the one-core-cycle bound
between the clocks. The constraints of t3 are those committed in 98d9fef:
``scan_en`` keeps its budget against ``clk``, gets the same budget against
``mgmt_clk`` with ``-add_delay``, and under the other clock's budget is a
crossing bounded to the 10 ns shift cycle. The sign-off figure
``max_delays_ns`` reads 10.74 (10.666 at the grade) and ``exceptions`` 18
since.

Shift paths by class were read on G3 and D5 at SS and FF in a session of
their own, on the flow's parasitics (``6_final.spef``), not on sign-off's
extraction, so the figures below are a reading (ps).

=========================== ========== ========== ========== ==========
Paths                       G3 setup   G3 hold    D5 setup   D5 hold
                            SS         FF         SS         FF
=========================== ========== ========== ========== ==========
Within ``clk``              +7,036.0   +9.7       +7,268.9   +13.7
Within ``mgmt_clk``         +7,198.2   +14.5      +7,308.2   +14.4
From ``scan_in``            +7,598.4   +30.8      +7,687.3   +17.5
To ``scan_out``             +7,438.2   +65.7      +7,541.8   +83.6
From ``scan_en``            +6,878.8   +68.3      +7,163.9   +50.7
=========================== ========== ========== ========== ==========

The setup figures of sign-off's shift rows stay those of a path between the
clocks under the one-core-cycle bound (``command_tag`` to ``core_tag`` on
G3), because that bound is far tighter than the shift cycle. The plain shift
constraints of the views are now written from the same file, and their
arrivals count every register: 2,180 on ``clk`` and 217 on ``mgmt_clk`` on
G3, where they counted 13 and 24 before.

4. Layouts G3 and D5
====================

Both parts were laid out from commit 8627ffc with ``make layouts``, side by
side on eight threads each, in 2 min 51 s. The flow's figures at the final
stage are listed in the following table, with G2 and D4 of release 2.1.

=============================== ============ ============ ============ ============
Figure                          G2           G3           D4           D5
=============================== ============ ============ ============ ============
Setup, slow, flow (ps)          +32.3        +16.2        +33.5        +34.5
Hold, fast, flow (ps)           +12.2        +9.7         +9.8         +13.4
Global route overflow (tracks)  0            1 (M3)       0            2 (M3)
Tightest gcells                 104%         107%         .            107%
Detailed route violations       0            0            0            0
Cells placed                    .            19,649       14,282       14,198
=============================== ============ ============ ============ ============

The flow closes ``lpm_slice`` at 0.666 ns, so its setup figure is that of the
grade. The overflow is that of the global route after timing repair, which
the detailed router cleared. The ECO stage found no port register group
behind a clock buffer on either layout, so it moved no clock. On G3 it
repaired setup on seven nets (14.7 to 16.2 ps), and on D5 it made no change,
with setup and hold within its margins (34.5 and 13.4 ps against 25.0 and
5.0 ps). The final DEFs have SHA-256 ``40804085cd85...`` (G3) and
``69a2827333a0...`` (D5).

The core reset synchronizer's stages were read on the same parasitics at
FF: ``srst_stage_q`` to ``srst_q`` holds by +43.2 ps on G3 and +39.6 ps on
D5, and ``arst_stage_q`` to ``arst_q`` by +19.3 ps and +19.2 ps. Both lie
above each part's worst hold.

.. image:: layout.png
   :width: 600
   :alt: routed layout G3

The routed layout G3 is shown above (``make readme-picture``), and D5 in
LPM Forwarding Slice: Specification, section 15.4.

5. Sign-off
===========

The sign-off runs of the new layouts are listed in the following table.

====== ====== ============================================= =================================
Run    Layout Command                                       Result
====== ====== ============================================= =================================
S49    G3     ``signoff run signoff/lpm_slice.toml``        FAIL: faults (views not yet
                                                            built), record
S50    G3     ``signoff run signoff/lpm_slice_1500.toml``   FAIL: faults, record, as S49
S51    D5     ``signoff run signoff/lpm_slice_512.toml``    FAIL: faults, record, as S49
S52    G3     S49 with ``--record``, views built            PASS, 29 checks, 9 of 9 faults
S53    G3     S50 with ``--record``                         PASS, 29 checks, 9 of 9 faults
S54    D5     S51 with ``--record``                         PASS, 29 checks, 9 of 9 faults
====== ====== ============================================= =================================

S52 to S54 ran side by side at five cores each, in 26 min. The record
check is not applicable in a ``--record`` run, which writes the figures to
``runs/signoff.csv`` instead, and a normal run leaves out the three faults
that only a release run plants. Every check of S49 to S51 other than faults
and record passed. Two faults
could not run their clean command, because the views were built after the
runs started (``cannot read file build/views/lpm_slice_SS.lib``), and the
record check failed on the figures that the new constraints and layouts
moved:

.. code-block:: text

   fail exceptions: 18, recorded as 16 (within 0.02)
   fail max_delays_ns: 10.74, recorded as 0.74 (within 0.0148)
   fail setup_slack_ns: 0.083711, recorded as 0.10698 (within 0.0148)
   fail timed_endpoints: 17112, recorded as 14644 (within 293)
   fail wire_length_um: 4.6857e+05, recorded as 4.508e+05 (within 9.02e+03)

The sign-off figures of G3 and D5 beside those of release 2.1 are listed in
the following table.

================================= ========== ========== ========== ========== ========== ==========
Figure                            G2 0.740   G3 0.740   G2 0.666   G3 0.666   D4         D5
================================= ========== ========== ========== ========== ========== ==========
Setup, func, SS                   +107.0 ps  +83.7 ps   +33.0 ps   +9.7 ps    +62.0 ps   +42.5 ps
Hold, func, FF                    +12.0 ps   +10.3 ps   +12.0 ps   +10.3 ps   +12.5 ps   +13.2 ps
Setup, shift, SS                  +500.9 ps  +471.8 ps  +426.9 ps  +397.8 ps  +403.1 ps  +418.0 ps
Hold, shift, FF                   +13.4 ps   +10.3 ps   +13.4 ps   +10.3 ps   .          +13.2 ps
Port registers, ``clk``, SS       12.4 ps    14.1 ps    12.4 ps    14.1 ps    13.6 ps    12.1 ps
Timed endpoints                   14,644     17,112     14,644     17,112     10,539     12,362
Wire length (um)                  450,800    468,573    450,800    468,573    .          318,062
Static IR drop, worst rail        0.75%      0.92%      0.76%      0.99%      1.37%      1.10%
Power, TT (estimate)              76.01 mW   76.01 mW   77.08 mW   77.08 mW   56.52 mW   56.56 mW
================================= ========== ========== ========== ========== ========== ==========

The shift figures of G2 and D4 were taken with ``scan_en`` held at 1, and
those of G3 and D5 with it free. The worst setup path of G3 at both clocks is
``key_valid`` to the ingress clock gate's enable, as on G2, and that of D5
the write data of a match macro.

6. Release Runs of 2.2
======================

Commit 397e68e is the release commit of 2.2. Its runs are listed in the
following table, each in a clean clone of that commit with an empty HOME
and an empty build folder of its own, on 15 cores.

====== ============================================ ======== ==================================
Run    Command                                      Commit   Result
====== ============================================ ======== ==================================
S55    ``make signoff``                             397e68e  SIGNOFF PASS three times, 30
                                                             checks each; ``checks: PASS`` for
                                                             both parts; 50.9 min
S56    ``signoff run signoff/lpm_slice.toml         397e68e  SIGNOFF PASS, 30 checks,
       --release`` on S55's build                            12 of 12 faults; 26.5 min
S57    ``signoff run signoff/lpm_slice_1500.toml    397e68e  SIGNOFF PASS, 30 checks,
       --release`` on S55's build                            12 of 12 faults; 27.0 min
S58    ``signoff run signoff/lpm_slice_512.toml     397e68e  SIGNOFF PASS, 30 checks,
       --release`` on S55's build                            12 of 12 faults; 19.2 min
CI     ``bash .ci/run``                             397e68e  16 passed, 0 failed; 19.5 min
====== ============================================ ======== ==================================

A first ``make signoff`` of the same commit was stopped after 28 minutes,
because its clone lay outside the project's parent folder, where the lock
check found nothing to compare (N/A). S55 ran in a clone beside the working
copy. S56 and S57 ran side by side with the project's checks of S55, and
S58 after them, and CI ran last with the machine otherwise idle. S55
rebuilt both layouts with final DEFs equal byte for byte to G3 (SHA-256 ``40804085cd85...``) and D5 (``69a2827333a0...``), and every
figure of its three sign-off runs equals that of S52 to S54.

.. code-block:: text

   PASS  faults       12 of 12 items passed, 408 s
   SIGNOFF PASS lpm_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS lpm_slice_1500: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS lpm_slice_512: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The release draw of mutants gave 29 of 30 and 19 of 20 on ``lpm_slice`` at
both clocks, the survivors being the next-hop macro's enable held at 1
(power only) and mutant 106, the result enable's reset term (LPM Forwarding
Slice: Design Review, case R8-3), as in release 2.1. On ``lpm_slice_512`` it
gave 29 of 30 and 20 of 20, the survivor being a match macro's clock gate
enable held at 1 (power only).

7. Not Run and Open
===================

The following were not run or stay open.

* The twelve new reset cases and the protocol model place the fall of
  ``mgmt_rst_n`` between clock edges. A fall at an edge, which the one-bit
  state encoding covers, is not simulated.
* The key port was read for the same cause and left as it is: ``key_ready``
  takes ``arst_n`` at the output, so no key is accepted at the port after
  the fall of ``rst_n``, and a key that the ingress register still loads
  before ``srst_n`` arrives is flushed with the pipeline at that edge, so no
  result of it leaves. No test was written for that case.
* G3 has +9.7 ps of setup at 0.666 ns, against +33.0 ps on G2. No run tried
  to win it back.
* The global routes of G3 and D5 end with 1 and 2 overflowed tracks on M3
  after timing repair. Detailed routing cleared them.
* The hold between the stages of the core reset synchronizer is a reading
  on the flow's parasitics, not a sign-off figure.
* Without DRAIN_SET_POINTER the pipeline model's counterexample run stopped
  at another assertion in 3 of 30 runs on four threads, so ``make model``
  can fail and must then be run again.

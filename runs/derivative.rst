.. ============================================================================
.. derivative.rst       layouts D1 to D4 of the 512-entry part
.. ============================================================================

=========================================================
Runs D1 to D4 and S39 to S48: the 512-Entry Part
=========================================================

1. Start
========

``lpm_slice_512`` is the slice at two banks, with the next-hop table on one
``fakeram7_128x64``. Its top holds one ``lpm_slice`` with ``BANKS`` set to 2,
so every flat name starts with ``u_slice.``. The plan estimated about 11,500
synthesized cells from two thirds of the 768-entry part's bank logic plus the
shared units, a core of about 36,700 um2 (242 x 151 um) at 56%, and a spine of
about 43 um between the banks. Everything below was built with the RTL and
scripts of this release, on eight threads.

2. First Synthesis
==================

Synthesis of the derivative at 0.740 ns (``make synth PART=512``) gave the
figures in the following table, beside those of release 2.0's netlist, which
the same RTL still gives byte for byte at three banks.

======================================= ================ ================
Figure                                  lpm_slice_512    lpm_slice (2.0)
======================================= ================ ================
Cells (synthesis report)                12,096           16,388
Cells (sign-off count)                  12,083           16,369
Registers                               1,771            2,397
Vt by cell count, RVT / LVT / SLVT      90.0 / 7.4 /     88.2 / 8.5 /
                                        2.5%             3.2%
Macros                                  13               19
Clock in synthesis                      0.740 ns         0.666 ns
======================================= ================ ================

The count is 5% over the plan's estimate and 53% of the ceiling of 23,000 in
the derivative's limits. Synthesis estimated the clock missed by 61 ps, from
its own wire and clock-tree estimate (the 768-entry part read 63 ps at 0.666
ns and met after layout), so no setting was changed.

3. Outline and First Placement
==============================

With no outline given, ``flow/floorplan.tcl`` sizes the core at 56% and an
aspect of 1.6 over the die, in steps of eight rows (2.16 um) of core height.
The first floorplan took the synthesized netlist's cell area:

.. code-block:: text

   Floorplan: cells 1675.0 um2, macros 19034.4 um2, core 244.512 x 151.200 um, utilization 56.0%
   Floorplan: spine 102.100 to 146.732 um, 44.632 um wide

Layouts D1 and D2 were built on that outline. The floorplan check then read
57.07% at their first placement, outside its 56 +-1% band, because scan flops,
port buffers and repair had added 390 um2 of cells (2,064.5 um2 at placement
against 1,675.0 um2 in the netlist). The target counts the first placement,
so the outline was sized again from that placement's cell area
(``LPM_OUTLINE_CELL_AREA``), which gave the next step of core height, and
frozen in ``flow/config_512.mk``:

.. code-block:: text

   Floorplan: cells 1675.0 um2 in the netlist, 2064.5 um2 at the first placement
   Floorplan: cells 2064.5 um2, macros 19034.4 um2, core 247.968 x 153.360 um, utilization 55.5%
   Floorplan: spine 102.100 to 150.188 um, 48.088 um wide
   Floorplan: 2 banks, channel 33.440 um, stack top 143.520 um, next-hop at 131.436 133.920, 0 rows cut below it

The pins were then written for that outline (section 4), and D3 is the
first placement on it. The figures are listed in the following table.

======================================= ====================================
Figure                                  Frozen outline (D3)
======================================= ====================================
Die                                     252.288 x 157.680 um (39,780.8 um2)
Core                                    247.968 x 153.360 um (38,028.4 um2)
Aspect of the die                       1.6000
Utilization at the first placement      55.49% (floorplan check)
Spine                                   48.088 um (102.100 to 150.188 um)
Channels                                33.440 um each
Stack of three match macros             141.36 um high, 11.84 um below the
                                        core's north edge
======================================= ====================================

The eight-row step sets the outline's grain: one step lower (the first
outline) reads 57.07%, and this one 55.5% of the placed area. The plan's
figures (36,700 um2, 242 x 151 um, 43 um of spine) were taken from the
768-entry part's 0.131 um2 per synthesized cell and left out the growth at
placement. The derivative has 0.139 um2 per synthesized cell in its netlist
and 0.171 at its first placement.

4. Floorplan and Pins
=====================

.. image:: ../doc/floorplan_512.png
   :width: 600
   :alt: floorplan of lpm_slice_512

Each bank is a pair of three-high columns whose pin edges face the bank's
own channel, bank 0 flush with the west edge and bank 1 with the east edge,
as shown above (``make floorplan-picture PART=512``). The channels are 33.44
um, the mean width that routed in G2. The spine keeps 48.1 um, of which the
next-hop macro and its halos take 20.7 um at its north-east corner, flush
with the north core edge, with its pins facing west into the spine. The
clock entry and branch gates lie at the north of the spine west of the
macro, and the register port at its south end.

The pins were designed for the derivative by ``scripts/pin_plan.py`` from
the frozen floorplan and written to ``flow/pin_positions_512.tcl``. All are
on M5, every fourth track (0.192 um), in bit order from west to east: the
key link, ``clk``, ``rst_n`` and the result link on the north edge from
109.260 to 124.236 um, above the part of the spine that the next-hop macro
leaves free, and the scan inputs, ``scan_mode``, ``scan_en``,
``mgmt_rst_n``, ``mgmt_clk``, the register port and the scan outputs on the
south edge from 117.132 to 135.180 um. The floorplan check holds every pin
to that file. D1 and D2 had pins of the same plan on the first outline.

5. Layouts D1 to D3
===================

D1 is the first layout of the derivative. It routed with no violation and
met timing in the flow, but the placer had drawn the register port's 216
registers to the middle of the spine (y from 80 to 93 um of 151), between
their pins on the south edge and the update unit. The port's 2 ns budgets
put no pull on them. The floorplan puts the port at the south end, so D2
keeps those registers in a placement region of 30 um at the south end of
the spine (``LPM_PORT_REGION_HEIGHT``). The middle of the spine is then left
to the lookup logic, and the slack at the flow's estimate rose by 30 ps. D3
is D2's flow on the frozen outline and its pins (section 3). The three
layouts are compared in the following table.

======================================= ============== ============== ==============
Figure                                  D1             D2             D3
======================================= ============== ============== ==============
Outline (die, um)                       248.8 x 155.5  248.8 x 155.5  252.3 x 157.7
Register port registers, y (10 to 90%)  80.5 to 92.9   below 30 um    below 30 um
Setup, SS, flow before the ECO          +35.9 ps       +65.4 ps       +63.5 ps
Hold, FF, flow before the ECO           +12.7 ps       +10.0 ps       +8.8 ps
ECO after routing                       no change      no change      3 clock buffers
Setup / hold, flow after the ECO        .              .              +39.9 / +4.9 ps
Global route overflow                   .              1 track, M2    0
Detailed route violations               0              0              0
Setup, SS, sign-off                     +45.3 ps       +63.1 ps       +62.0 ps
Hold, FF, sign-off                      +11.5 ps       +9.8 ps        +4.3 ps
Standard-cell area, sign-off            2,009.2 um2    2,050.2 um2    2,045.2 um2
Sign-off run                            S39a           S39b, S39      S41
======================================= ============== ============== ==============

In D3 the ECO stage found three port registers of ``clk`` 22 ps before the
mean arrival (the core reset synchronizer's two outputs and the
``key_ready`` register), past its own 20 ps aim, and put them behind a
clock buffer of their own. That took them to the mean, and it cost the
synchronizer's second stage hold: ``srst_stage_q`` to ``srst_q`` reads
+4.3 ps at FF in sign-off, the part's worst hold path, where D2 had +9.8 ps
on the key inputs.

.. image:: layout_512.png
   :width: 600
   :alt: routed layout D3

The routed layout is shown above as D4 (``make readme-picture PART=512``),
which differs from D3 only in the ECO stage's cells (section 10). The
global-route congestion by layer (``make congestion PART=512``), which D3
and D4 share, is below.
The hottest windows lie on M3, M5 and M7 at the pin edges of the match
macros in each channel, as in G2, and the spine stays mostly below 60%.

.. image:: congestion_512.png
   :width: 600
   :alt: congestion of D3 by layer

6. Sign-off
===========

The whole sign-off of ``signoff/lpm_slice_512.toml`` ran four times. On D1
(S39a) and on D2 (S39b) every check passed but the record check, which
needs the part's row in ``runs/signoff.csv``. The run with ``--record`` on
D2 (S39) gave SIGNOFF PASS with 28 checks, and so did the run with
``--record`` on D3 (S41), which is the derivative's sign-off on its frozen
outline. The worst paths of S41 are listed below.

.. code-block:: text

   setup/func/SS   0.062025 ns u_slice.u_update.state_q[3] to u_slice.u_result.u_nexthop.u_clock_gate.u_cell/ENA
   setup/func/SS   0.0729 ns   u_slice.u_update.state_q[0] to u_slice.u_bank[1].u_match.u_branch_gate.u_cell
   setup/func/SS   0.0741 ns   u_slice.u_bank[0].u_match.column_low_q[1] to u_slice.u_bank[0].u_match.group_read_q[3]
   hold/func/FF    0.004322 ns u_slice.u_core_reset.srst_stage_q to u_slice.u_core_reset.srst_q
   hold/func/FF    0.0099 ns   key_addr[10] to u_slice.u_ingress.lookup_address[10]
   setup/shift/SS  0.40306 ns  u_slice.u_reg_port.command_entry[7] to u_slice.u_update.entry_q[7]

The worst setup paths end at clock gate enables, which are timed against
the gate's clock pin, earlier than their registers'. In D2 the worst was
``key_valid`` to the ingress gate's enable (+63.1 ps), as in the 768-entry
part. The other figures of S41 are listed in the following table.

======================================= ====================================
Figure                                  S41 (D3)
======================================= ====================================
Static IR drop, VDD / VSS               1.14% / 1.37% (9.6 mV at a clock
                                        buffer in bank 0's channel)
Power, workload at TT                   56.52 mW (macros 54.29 mW)
Port registers from the mean, SS        13.6 ps (``clk``), 17.2 ps
                                        (``mgmt_clk``)
Clock slew, TT                          35.1 ps at most
Utilization at placement (sign-off)     55.76%
Wire length                             321,346 um
Router violations                       0
Mutants caught, all and control         29 of 30, 20 of 20
Coverage, lines and branches            99.4%, 97.9%
Bench: lookups, latency, hold-off       1000 per 1,000 cycles, 7, 133
======================================= ====================================

The survivor of the mutant draw on the derivative is a match macro's clock
gate enable stuck at 1, which only raises power. The result enable's
reset-term mutant of the 768-entry draw is not drawn on the derivative.

The project's checks (``make checks PART=512``) passed on D3. The floorplan
check read:

.. code-block:: text

   check_floorplan: PASS utilization 55.49% (cells 2066 um2, macros 19034 um2, core 38028 um2),
     outline 252.288 x 157.680 um, aspect 1.6000 (core 1.6169), 2 banks of six match macros,
     channels 33.440/33.440 um, spine 102.100 to 150.188 um, 48.088 um wide,
     next-hop macro at 131.436 to 148.156 um, R0, flush north, 27.336 um of spine west of its halo,
     216 register port flops and clock gates in the spine's south 30.0 um, 174 signal pins on their sides,
     9 buses in bit order over the spine, 174 signal pins at the positions of pin_positions_512.tcl,
     signal wires on M2 to M7, 8 chains of 222/222/222/222/222/222/219/213 flops, 7 synchronizer flops off them

On D1 and D2 it had failed at 57.07% (section 3). The clock check measured
the arrivals below. The match and next-hop macros sit 48.8 ps before the
register mean at SS and 24.9 ps at FF, against 55.6 and 26.2 ps in G2, and
the port registers lie within 14.0 ps of the register mean.

.. code-block:: text

   corner clock     group           pins    min ps   mean ps    max ps   skew ps
   slow   clk       registers       1554     281.8     332.6     359.0      77.1
   slow   clk       macros            13     266.8     283.8     299.9      33.2
   slow   mgmt_clk  registers        217     135.9     155.0     168.7      32.7
   slow   clk       port_offsets      79     -14.0      -2.1      10.2      24.2
   fast   clk       registers       1554     145.6     169.7     184.3      38.8
   fast   clk       macros            13     134.2     144.8     158.6      24.4
   fast   mgmt_clk  registers        217      66.2      77.1      85.6      19.4
   fast   clk       port_offsets      79      -6.3      -0.8       4.7      11.0

The routed netlist has 14,254 standard cells, of which 14,165 are RVT, 82
LVT and 7 SLVT (0.0%). Synthesis had given 302 SLVT and 895 LVT cells. The
placement and tree steps of the flow swapped most of them for RVT cells,
counted in the stage DEFs as 302, 185 and 5 SLVT cells after the floorplan,
the placement and the tree step. At 0.740 ns they had the slack for it,
where the 768-entry part, built at 0.666 ns, keeps 8.6% SLVT. The eight chains shift, the four-state reset
check passes on the synthesized and routed netlists, and no view names the
withdrawn shape. The view check found the flat module ``lpm_slice_512``
alone, with twelve match macros in two banks and one ``fakeram7_128x64`` in
the netlist and the GDS, and ``make compare-views PART=512`` found the
timing models within 5.2 ps of the flat block.

The idle ratio is 3.3% (0.1082 mW in the bench's idle window over 3.2944 mW
sustained, at TT with the macros left out). Its classes
(``make -f scripts/checks.mk report-idle-classes PART=512``) are below. The
ungated trunk of ``clk`` is 2.25 points, about as in G2 (2.5 of 3.9), and a
larger share of the idle power, as the plan expected, since the derivative
has about a quarter fewer registers below a trunk of the same size.

.. code-block:: text

   CLASS    name             cells  sustain_mw   share     idle_mw   share ratio_pt
   CLASS    tree_ungated        21      0.0742    2.3%      0.0742   68.6%     2.25
   CLASS    tree_gated         148      1.0295   31.2%      0.0000    0.0%     0.00
   CLASS    gate_registers      46      0.0440    1.3%      0.0025    2.3%     0.08
   CLASS    gate_macro          13      0.2460    7.5%      0.0000    0.0%     0.00
   CLASS    flop_gated        1734      1.4507   44.0%      0.0000    0.0%     0.00
   CLASS    flop_ungated        37      0.0290    0.9%      0.0290   26.8%     0.88
   CLASS    leakage                     0.0023    0.1%      0.0024    2.2%     0.07
   WINDOW   cell_total                  3.2944              0.1082             3.28

The checks' self-test (``make -f scripts/checks.mk checks-selftest
PART=512``) saw each of its 19 cases fail on its bad input.

7. The 768-Entry Part
=====================

The next-hop plan is generated on the size, so the 768-entry part must stay
release 2.0's layout G2. Three runs show that it does:

* ``make synth`` of the present RTL gives a netlist equal byte for byte to
  the one that commit 53073b6 (release 2.0) gives.
* ``make layout`` with this release's flow scripts, in a build of its own,
  gives ``2_floorplan.def``, ``3_place.def``, ``4_cts.def``, ``5_1_grt.def``,
  ``6_final.def`` and ``6_final.v`` equal byte for byte to those of a build of
  commit 53073b6 on the same machine at the same thread count.
* The equivalence check proves the present RTL equal to release 2.0's
  synthesized and routed netlists (``make equivalence-routed
  ROUTED_NETLIST=<2.0 netlist>``, with ``scan_en`` and ``scan_mode`` at 0).

The whole sign-off of both configurations on that build with the new
testbench (S40) gave SIGNOFF PASS, 30 checks each, with G2's figures: setup
+107.0 ps at 0.740 ns and +33.0 ps at 0.666 ns, hold +12.0 ps, power 76.01
and 77.08 mW, and every recorded figure within its tolerance.

8. Clean Rebuild
================

``make signoff`` in a clean clone of commit ec634ea, with an empty HOME and
an empty build folder (S42), rebuilt both parts side by side, wrote both
parts' views, ran the three configurations side by side and then ``make
checks`` of each part, in 41.7 minutes on 15 cores. All three gave SIGNOFF
PASS (30, 30 and 29 checks, the record check of each within its
tolerance), and ``checks: PASS`` came back for both parts. The final DEFs
equal those of G2 and D3 byte for byte, and every figure equals that of S40
and S41.

9. Faults, Not Run and Open
===========================

The derivative's configuration then took the twelve standing faults of the
768-entry part, aimed at its own build and commands (``PART=512``). Its
whole sign-off on D3 (S43) gave SIGNOFF PASS with 30 checks, the nine
faults of every run caught and every recorded figure equal to S41's.

No ``--release`` run of 2.1 had been made at that point, so the three faults
that only a release run plants had not been run on the derivative. Its worst
hold path, +4.3 ps at FF on the reset synchronizer, was thinner than any of
G2's (+12.0 ps), because the ECO stage delayed the synchronizer's output
registers without the stage before them. Section 10 gives the fix. The
figures that touch a macro rest on its typical-only timing view and are
estimates in that part.

10. Layout D4: Synchronizer Stages on One Branch
================================================

In D3 the ECO stage after routing found three port registers of ``clk``
22 ps before the mean arrival, ``u_core_reset.arst_q``, ``u_core_reset.srst_q``
and ``u_ingress.key_ready_q``, and put each behind a clock buffer of its own.
Those three already sat behind one delay buffer each from the tree step,
while the stages before the two synchronizer outputs, ``arst_stage_q`` and
``srst_stage_q``, stayed on the tree's leaf net ``clknet_leaf_1_clk``. Each
synchronizer's second stage thus saw the clock later than its first, by
two buffers in all, and the hold of the stage-to-stage paths fell to +4.3 ps
(``srst``) and +7.2 ps (``arst``) at FF in S41.

The ECO stage (``flow/eco.tcl``) now moves, with each ungated port register
that it delays, the registers that feed it stage to stage: a register whose
output reaches the port register's data input through buffers and inverters
only, on the same clock, ungated and no port register itself, up to four
stages back. Each such stage is connected to the port register's delayed
clock net, so that the stages of one synchronizer share one clock branch,
and hold is repaired after the moves as well as before. The stage found the
two synchronizer stages and nothing else:

.. code-block:: text

   ECO stage u_slice.u_core_reset.arst_stage_q$_DFF_PN0_/CLK on clknet_leaf_1_clk moves with u_slice.u_core_reset.arst_q$_DFF_PN0_
   ECO stage u_slice.u_core_reset.srst_stage_q$_DFF_P_/CLK on clknet_leaf_1_clk moves with u_slice.u_core_reset.srst_q$_DFF_P_
   ECO: 3 port register groups behind a clock buffer
   ECO: 2 stages moved with their port registers
   ECO: 31 cells added, 61 nets routed again
   ECO after: corner slow setup 33.5 ps hold 37.9 ps
   ECO after: corner fast setup 227.7 ps hold 9.8 ps

The hold repair after the moves found no violation, and padded 57 endpoints
that met hold by less than the repair's own allowance for coupling, with 28
buffers. The rebuilt layout is D4. Its floorplan, placement and tree are
those of D3, since only the ECO stage changed. The 768-entry part's ECO
stage makes no change (no port register group is more than 20 ps early and
both slacks are within the margins), so its rebuild gives G2's final DEF
byte for byte (SHA-256 ``c7235498f7f9...``, equal to that of the build of
release 2.1's first part).

The whole sign-off of ``signoff/lpm_slice_512.toml`` on D4 with
``--record`` (S44, 10.0 minutes at 8 cores) gave SIGNOFF PASS with 29
checks, and ``make checks PART=512`` passed on it. The figures before and
after are listed in the following table.

======================================= ================= =================
Figure                                  D3 (S41)          D4 (S44)
======================================= ================= =================
``srst_stage_q`` to ``srst_q``, FF      +4.3 ps           +32.0 ps
``arst_stage_q`` to ``arst_q``, FF      +7.2 ps           +31.7 ps
Worst hold, func, FF                    +4.3 ps           +12.5 ps
                                        (``srst_q``)      (``reg_wdata[2]``
                                                          to ``pointer_q[2]``)
Worst hold of ``key_addr``, FF          +9.9 ps           +13.2 ps
Setup, func, SS                         +62.0 ps          +62.0 ps
Setup, shift, SS                        +403.1 ps         +403.1 ps
Port registers about their own mean     13.6 ps           13.6 ps
(sign-off, ``clk``, SS)
Port registers from the register mean   14.0 ps           14.1 ps
(floorplan of checks, SS / FF)          / 6.3 ps          / 6.3 ps
Cells placed, sign-off                  14,254            14,282
Standard-cell area, sign-off            2,045.2 um2       2,046.8 um2
Static IR drop, worst rail              1.37%             1.37%
Power of the workload, TT               56.52 mW          56.52 mW
SLVT share (project's check)            7 cells, 0.0%     7 cells, 0.0%
Idle ratio (project's check)            3.3%              3.3%
======================================= ================= =================

The aim was D2's +9.8 ps before the ECO or better; D4's worst hold, +12.5
ps, is now on a register port input of ``mgmt_clk``, and the synchronizer's
stages hold with about 32 ps. The tree step also delays port registers
behind buffers of their own, and in both parts it delays the synchronizer
outputs without their first stages (by one buffer). That split is not
changed here, because the 768-entry part must stay G2; the ECO stage
undoes it in the derivative. In G2 (S40) the two stage-to-stage paths hold
with +18.7 ps (``srst``) and +19.4 ps (``arst``) at FF, above G2's worst of
+12.0 ps, and they are listed as open in the README.


11. Release Runs of 2.1
=======================

Commit cd75867 is the release commit of 2.1. Its runs are listed in the
following table, each in a clean clone of that commit with an empty HOME
and an empty build folder of its own, on 15 cores.

====== ============================================ ======== ==================================
Run    Command                                      Commit   Result
====== ============================================ ======== ==================================
S45    ``make signoff``                             cd75867  SIGNOFF PASS three times, 30
                                                             checks each; ``checks: PASS`` for
                                                             both parts; 40.2 min
S46    ``signoff run signoff/lpm_slice.toml         cd75867  SIGNOFF PASS, 30 checks,
       --release`` on S45's build                            12 of 12 faults; 22.7 min
S47    ``signoff run signoff/lpm_slice_1500.toml    cd75867  SIGNOFF PASS, 30 checks,
       --release`` on S45's build                            12 of 12 faults; 22.3 min
S48    ``signoff run signoff/lpm_slice_512.toml     cd75867  SIGNOFF PASS, 30 checks,
       --release`` on S45's build                            12 of 12 faults; 16.8 min
CI     ``bash .ci/run``                             cd75867  16 passed, 0 failed; 15.7 min
====== ============================================ ======== ==================================

S46 to S48 ran side by side at five cores each, and CI ran after them with
the machine otherwise idle. S45 rebuilt both layouts with final DEFs equal
byte for byte to G2 (SHA-256 ``c7235498f7f9...``) and D4 (``d70b6c1ed553...``),
and every figure of its three sign-off runs equals that of S40 and S44.

In S48 the three faults that only a release run plants ran on the
derivative for the first time, and each was caught, as in the other two
configurations:

.. code-block:: text

   pass macro_gates_open the command exited with 2 and printed 'idle_ratio: FAIL ratio'
   pass branch_gate_open the command exited with 2 and printed 'idle_ratio: FAIL branch gate'
   pass port_clock_detour the command exited with 2 and printed 'check_clocks: FAIL'
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       12 of 12 items passed, 241 s
   SIGNOFF PASS lpm_slice_512: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The goals check holds the frozen outline, ``die_area_um2`` 39,781 against
at most 39,781. The release draw of mutants on the derivative gave 29 of
30 and 20 of 20: its one survivor is the one of the normal draw, a match
macro's clock gate enable held at 1, which only raises power and which the
ports cannot show, and the control draw has none. On ``lpm_slice`` the
release draw gave 29 of 30 and 19 of 20 at both clocks, the survivors being
the next-hop macro's enable held at 1 (power only) and mutant 106, the
result enable's reset term, which only the extra testbench of the result
fields catches and which a release run does not count (LPM Forwarding
Slice: Design Review, case R8-3).

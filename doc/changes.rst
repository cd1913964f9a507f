.. ============================================================================
.. changes.rst          release history of the LPM slice
.. ============================================================================

=====================================
LPM Forwarding Slice: Changes
=====================================

2.2
===

Released at commit 397e68e. ``make signoff`` in a clean clone of it (S55)
and the ``--release`` runs of the three configurations on its build (S56,
S57, S58) gave SIGNOFF PASS, each with 12 of 12 standing faults caught.

Changes the register port's behaviour in a management reset and the
shift-mode sign-off constraints, and lays both parts out again: layout G3 of
``lpm_slice`` at both grades and layout D5 of ``lpm_slice_512``, with the
scripts of release 2.1. The runs are recorded in Runs G3, D5 and S49 to
S58: Port Reset and Shift Sign-off.

* The register port takes no request from the fall of ``mgmt_rst_n``. Its
  request term takes the management reset synchronizer's ``arst_n`` as well
  as ``srst_n``, so a request that it first samples after the fall writes no
  register, launches no command and leaves CORE_RESET as it is. If its
  ``reg_req`` is still 1 at M4 it is answered STALE at M5. A COMMAND write
  taken before the fall may still be carried out. The sequencer's states are
  encoded so that each state that can follow IDLE differs from it in one
  bit (review case CE-3).
* The testbench's ``mgmt_reset`` run raises a SET_POINTER of entry 1023, an
  INSERT and a CONTROL write just after a rising edge of ``mgmt_clk`` with
  ``mgmt_rst_n`` falling before the next edge, and expects no effect. A
  command that no edge sampled before the fall must never run.
* The handshake model takes no request while the port's ``arst_n`` is low,
  and checks that a request first sampled in reset has no effect.
* Shift-mode sign-off holds ``scan_mode`` at 1 and leaves ``scan_en`` free,
  with its 2.0 ns budget against both clocks and a bound of one shift cycle
  as a crossing. Every register is timed in shift, those behind clock gates
  included. The plain shift constraints of the views are written the same
  way.
* The interface states the acknowledge data of a register write, RESULT
  after STALE, the edge of the STALE acknowledge, the order of hold-off and
  acknowledge, the latest answer to a command cut by a core reset, the
  latest lock after a short core reset, the low time of ``mgmt_rst_n`` and
  the lookups during a management reset.

2.1
===

Released at commit cd75867. ``make signoff`` in a clean clone of it (S45)
and the ``--release`` runs of the three configurations on its build (S46,
S47, S48) gave SIGNOFF PASS, each with 12 of 12 standing faults caught.

Adds ``lpm_slice_512``, a 512-entry part, beside the 768-entry ``lpm_slice``,
which stays layout G2 of release 2.0 at both grades. The new part is signed
off at 1.35 GHz on its layout D4 and frozen outline (run S44, SIGNOFF PASS
with 29 checks), and both configurations of ``lpm_slice`` pass on the
rebuilt G2 with the new testbench (S40). The release runs are recorded in
the README, section 4, and in Runs D1 to D4 and S39 to S48: the 512-Entry
Part, section 11.

* The locked limits of ``lpm_slice_512`` hold its frozen outline as a goal,
  ``die_area_um2`` at most 39,781 (252.288 x 157.680 um).
* The ECO stage after routing moves, with each port register that it puts
  behind a clock buffer, the registers that feed it stage to stage on the
  same clock, so that a synchronizer's stages share one clock branch, and
  repairs hold after the moves. In D3 the core reset synchronizer's stages
  had been parted, with +4.3 ps of hold at FF; in D4 they hold with +32.0
  ps, and the part's worst hold is +12.5 ps. The 768-entry part's ECO stage
  makes no change, so G2 is rebuilt byte for byte.
* ``lpm_slice_512`` is a top of its own file with one ``lpm_slice``
  (``u_slice``) at ``BANKS`` = 2, listed only in ``design_512.json``. Its
  function, ports, registers, pipeline, modes, scan and branch clock gates
  are those of ``lpm_slice``, and it has the product's clock only. ID reads
  0x4C501200, and ENTRY from 512 to 1022 returns BAD_ENTRY.
* Sign-off of the new part by ``signoff/lpm_slice_512.toml``, whose locked
  limits differ from the product's in the cell ceiling (23,000), the
  next-hop macro and the outline goal. Its standing faults are those of
  ``lpm_slice``, aimed at its own build.
* At 512 entries the next-hop table is one ``fakeram7_128x64``, with the
  pointer of entry ``e`` in lane ``e[8:7]`` of word ``e[6:0]``. The map is
  generated on the size, and the 768-entry map is unchanged.
* The next-hop wrapper module is replaced by the generate block
  ``u_nexthop`` of the result unit, which picks the macro by depth and keeps
  its clock gate. The macro is ``u_result.u_nexthop.u_ram`` in both parts.
* The design descriptions list the sources and macros, and ``rtl/files.f``
  is gone. Synthesis takes the top, files and macros from the description,
  and ``PART`` (768 or 512) selects what make builds, the new part into
  ``build/synth_512``, ``build/flow_512`` and ``build/views_512``.
* ``make layouts`` builds both parts side by side. ``make signoff`` builds
  both layouts and views, runs the three configurations side by side and
  then the project's checks of each part.
* ``lpm_slice`` is unchanged. At three banks synthesis gives release 2.0's
  netlist byte for byte, the layout rebuilt with this release's scripts
  gives G2's final DEF and netlist, and equivalence proves the RTL equal to
  release 2.0's synthesized and routed netlists.
* The new part has a spine floorplan on an outline of its own, 252.288 x
  157.680 um, sized from its first placement at 56% and frozen there, and
  pins of its own in ``flow/pin_positions_512.tcl``, written by
  ``scripts/pin_plan.py`` and held by the floorplan check. A placement region keeps the register port at the
  south end of the spine (layouts D2 to D4).
* The testbench names its device by the define ``LPM_DUT`` and has its own
  model of ``fakeram7_128x64``. It adds a command for every ENTRY from the
  entry count to 1022, four pointers sharing next-hop words in the
  ``columns`` run, ENTRY 1023 in the random runs, a SET_POINTER 1023 pending
  across a management reset, and a check that results in test mode are all
  alike.
* The new RTL draws new mutant sets. ``lpm_slice`` gives 29 of 30 (the
  next-hop macro's enable held at 1 survives) and 20 of 20, and
  ``lpm_slice_512`` 29 of 30 and 20 of 20 in S41 and S44.
* Review cases R8-1 to R8-5 of LPM Forwarding Slice: Design Review,
  section 8.

2.0
===

A new implementation of the slice, layout G2, signed off on one layout at
two core clocks: 1.35 GHz (0.740 ns) for the product against its limits, and
1.5 GHz (0.666 ns) for a second part number against the speed grade's
limits, which differ only in the period of ``clk``. The function and
memories are those of release 1.2, and the ports, outline and signal pin
positions those of release 1.0. A clean-checkout ``make signoff`` of commit
53073b6 (run S36) and the ``--release`` runs of both configurations (S37,
S38) gave SIGNOFF PASS.

* ECO 1 is folded in: the miss-pointer change is part of ``rtl/`` and the
  testbench's change part of ``tb/``, which equals the locked testbench of
  release 1.2. The ECO's patches, flow, configuration and CI steps are gone,
  and release 1.2 is built from its own commit (1c0b44e). Its standing
  fault ``miss_gate_unreset`` joins the faults of both configurations.
* The clock period and every one-cycle ``set_max_delay`` bound (resets and
  the crossings between ``clk`` and ``mgmt_clk``, formerly a literal 740 ps)
  come from a grade's period file, ``constraints/grade_1350.sdc`` or
  ``constraints/grade_1500.sdc``, read ahead of the mode's file.
* Two sign-off configurations read the same build,
  ``signoff/lpm_slice.toml`` and ``signoff/lpm_slice_1500.toml``, each with
  its own design description (``design.json``, ``design_1500.json``), so its
  testbench and power workload run at its own period. ``make signoff`` runs
  them side by side.
* Synthesis and the layout aim at 0.666 ns. The flow's settings are those of
  release 1.1, and no clock, Vt, placement or RTL lever of the plan was
  needed. Setup at SS reads +33.0 ps at 0.666 ns and +107.0 ps at 0.740 ns,
  and hold at FF +12.0 ps (run S35).
* Every signal pin is placed at its position in release 1.0, from
  ``flow/pin_positions.tcl``, and the floorplan check fails on a pin that
  lies elsewhere. Releases 1.1 and 1.2, and G1, the first layout of 2.0, had
  let the io placer move them within their regions (152 and 163 of 174
  pins). G1 was signed off and released (runs S28 to S34) before this was
  found, and is withdrawn.
* The clock, idle and view checks run once per grade. The idle check runs
  the testbench at the grade's period, names it, and holds the ratio to 10%.
  It reads 3.9% at 0.740 ns and 3.8% at 0.666 ns.
* The hand-off views carry plain constraints of each mode and grade. One set
  of timing models serves both grades.
* The testbench's ``miss`` and ``miss_reset`` runs are in both design
  descriptions.
* The protocol models have liveness properties, each seen to fail on a
  planted stall, and the pipeline model holds the miss pointer.
* The routed equivalence proof reads the flip-flops of every Vt, since the
  layouts of 2.0 hold an SLVT flip-flop.

1.2
===

Functional ECO 1 on layout F22 of release 1.1, giving layout E3. The RTL,
testbench and flow of 1.1 stay as they are in this release, and the change is
held as patches that make applies to copies. A clean-checkout ``make signoff`` of
commit 1c0b44e (run S25), which signs off 1.1 and then 1.2, and the release
runs of both configurations (S26, S27) gave SIGNOFF PASS.

* A 16-bit miss pointer in the update unit, 0 after every core reset and
  kept through a management reset alone. A lookup that matches no valid
  entry returns it as its pointer, with hit and error 0.
* SET_POINTER with ENTRY 1023 writes the miss pointer, and READ with ENTRY
  1023 reads it, both with STATUS OK, ENTRY 1023 and VALID 0, and neither
  holds lookups off. DELETE 1023, and DELETE, SET_POINTER and READ with ENTRY
  from ``ENTRIES`` to 1022, still return BAD_ENTRY.
* The ID register has a REVISION field in bits 15 to 12, which reads 1
  (0x4C501300 for three banks).
* The miss pointer's flops are scan flops in chain 4, which grows from 309
  to 325 flops. Their clock gate is new, below the north branch gate, with
  the reset term in its enable and in the reset-term assertion.
* The ECO added 107 cells (89 of the derived patch, 17 hold buffers and one
  slew buffer) and moved or removed no start cell. Setup at SS reads +42.4
  ps and hold at FF +8.6 ps (1.1: +63.2 and +13.1), and the idle ratio stays
  at 3.7%.
* Sign-off of the 1.2 layout has its own configuration,
  ``signoff/lpm_slice_eco1.toml``, with a ``[frozen]`` table on F22, goals on
  the cells added, moved and removed, and the standing fault
  ``miss_gate_unreset``. ``make signoff`` signs both releases off.

1.1
===

Power recovery on release 1.0, on layout F22 at commit 5452c26. The idle
ratio falls from 14.0% to 3.7% (target 10%, limit 15%), with every limit of
1.0 met and every port behaving cycle for cycle as in 1.0 under the locked
testbench. A clean-checkout ``make signoff`` (run S19) and a release run
(S20) of that commit gave SIGNOFF PASS.

* A branch clock gate beside the clock entry above the gates of each bank,
  and one above those of the north logic. Each branch enable is the OR of the
  enable nets below it. The pipeline valid and access flags move behind the
  branch gates with their own terms.
* The ingress gate opens only for a taken key (``key_valid`` and the
  registered ``key_ready``). The status term of the banks reads "search
  running, or a command between DECODE and DONE".
* The reset term of the gate enables comes from a bypass cell of its own in
  the core reset synchronizer, ahead of the reset tree.
* Simulation-only assertions: no gate below a closed branch gate is enabled,
  each flag below a branch gate changes only with its term set, and every
  gate enable with a reset term is 1 in reset. Each has a standing fault.
* The idle check fails when a branch gate's output changes in the idle
  window, with a standing fault that holds one branch gate on.
* The clock tree step places the branch gates at the clock entry and times
  the port registers by the rising edge, and the ECO re-times them on the
  routed database.
* The clock insertion delay at SS rises from 317 to 404 ps (mean of the
  registers), with 136 ps of skew. The port registers stay within 16 ps of
  the mean arrival.
* The plain SDC of the views counts each budget from the reference register
  of the block's own constraints, and agrees with them within 0.1 ps at SS
  setup and FF hold.
* An extra testbench of the result fields, for the one mutant that the locked
  testbench leaves. It does not count in a release run.

1.0
===

First release of ``lpm_slice`` to chip integration, on layout F21 at commit
ec01d95. A clean-checkout ``make signoff`` (run S16) and a release run
(S17) of that commit gave SIGNOFF PASS.

* The 768-entry slice in three banks of 256, with eighteen
  ``fakeram7_64x256`` match macros and one ``fakeram_256x64`` next-hop macro,
  closed at 1.35 GHz at SS with hold at FF, in functional and scan shift mode.
* Outline 304.128 x 190.080 um, fixed at RTL freeze. Key and result pins on
  the north edge, register port on the south edge.
* Hand-off views from ``make views``: GDS, abstract LEF, Liberty at SS, TT and
  FF, a timing netlist and one with supply pins, SPEF, and plain SDC for each
  mode with the port budgets as numbers for this layout.
* ``make check-views`` reads every view back, and ``make compare-views``
  compares the timing models with the flat block at each corner.
* Standing faults in the sign-off configuration for each of the project's own
  checks.
* Known limits: the macros have typical timing views only and no layout in
  the kit, the plain constraints hold for setup at SS and hold at FF only, the
  idle ratio has 1.0 point of margin, and the open weaknesses are listed in
  LPM Forwarding Slice: Design Review, section 4.

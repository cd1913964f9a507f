.. ============================================================================
.. design_review.rst    review findings of the LPM slice plan
.. ============================================================================

=====================================
LPM Forwarding Slice: Design Review
=====================================

The plan was read against the requirements by reviewers who had no part in
it and were given only the requirements and the plan. They worked concrete
cases through it and recomputed its budgets. Each row below gives a failing
case that they showed, its severity, the fix now in LPM Forwarding Slice:
Specification, and the test or run that covers it. The areas, the outline, the
7-cycle latency and the INSERT hold-off of about 134 to 139 cycles were
recomputed and found right.

1. First Review
===============

The findings on the plan as first written are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 27 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - DR-1
     - Each stage's clock gate was enabled by the valid bit that the stage
       already held. The first key after an idle gap left the ingress register
       shut, and cycle 7 returned the previous key's pointer and tag. During an
       INSERT the bank address register stayed shut, so all 64
       read-modify-writes hit one stale row. Gated valid flops got no edge in reset, so
       from an all-ones start every lookup gave an error and INSERT returned
       FULL.
     - Serious
     - A gate is enabled by the condition that loads its group: the entering
       valid, every update access for the bank address register, and the
       synchronized reset for groups that reset must clear. Pipeline valid
       flags are ungated.
     - ``test=workload`` (single keys after idle gaps), ``test=updates``
       (every row of a new column looked up), ``test=core_reset`` on a
       populated table, gate simulation from all ones
   * - DR-2
     - INSERT A is running when ``mgmt_rst_n`` pulses, and DELETE e is
       written in the first cycle after release. The core never saw the short
       low gap of the request, finishes A, and its done is taken as the
       completion of DELETE, which never runs. With the reset after done but
       before the acknowledge, A runs twice, and every lookup in its range
       then returns an error.
     - Serious
     - A one-bit tag on each request, echoed with done. A new request is
       raised only when the synchronized busy and done are both low.
     - ``test=mgmt_reset`` (reset at each phase of the handshake, a command
       in the first cycle after, table checked by lookups),
       ``model/murphi/handshake.m``
   * - DR-3
     - The core resets during an INSERT while the request stays high. Out of
       reset it runs the INSERT again and reports OK, so ABORTED never
       appears. A 1 ns ``rst_n`` pulse is shorter than a management cycle and
       can be missed by a two-flop synchronizer. A reset just after done
       clears the results that the port is about to capture.
     - Serious
     - A sticky core-reset flag in the management domain with asynchronous
       set. A raised request ends with ABORTED. The core runs only a request
       that it has seen low since its release. The core's result registers
       have no reset.
     - ``test=core_reset`` (one-cycle pulse during an INSERT and just after
       done), ``model/murphi/handshake.m``
   * - DR-4
     - At 18,000 cells the core is 296.5 x 185.3 um and the north strip 44.9
       um. The next-hop macro with a 2 um halo on both sides needs 46 um, and
       placed at the centre it leaves no rows where the clock enters.
     - Serious
     - The macro is flush with the north core edge with a halo on its south
       side only (44 um), east of the centre with its pins facing west. The
       short rows under it are blocked. Rotation was rejected because its M4
       pins would lie across the M4 routing direction.
     - Floorplan target check in CI (macros inside the core, halos,
       orientation, pin sides)
   * - DR-5
     - With ``key_valid & key_ready`` enabling about 45 ingress flops through
       select gates, the key input path at SS came to 706 ps, a margin of 34
       ps.
     - Serious
     - The ingress register loads on the registered ``key_ready`` alone, and
       ``key_valid`` feeds only the valid flag.
     - Placed timing of the ``key_*`` input paths at SS, kept in runs/
   * - DR-6
     - ``rst_n`` falls mid-cycle while the registered ``key_ready`` is 1. At
       the next edge the header parser counts a key as taken while the
       ingress register clears. The plan also gave two different cycles for
       the first key after release.
     - Minor
     - ``key_ready`` is forced low asynchronously by the reset, and the
       exact release edge is specified (E5, first key at E6).
     - ``test=core_reset`` (``rst_n`` falling between edges under
       ``key_valid``, a key offered from the first cycle after release)
   * - DR-7
     - About 330 flops (ingress, tag pipeline, combine and result, update
       unit, core side of the register port) were ungated, 27% of the flop
       clock load under lookups. The 4,608 write-data selects followed
       ``rd_out`` on every lookup and toggled ``wd_in``.
     - Minor
     - Those groups are gated by their stage valid or by a command in
       progress, and the selects give 0 outside write cycles.
     - Idle-ratio check on the routed design, from the idle and sustained
       windows of ``test=workload``
   * - DR-8
     - The stage budgets used 90 ps clock to Q (98 to 137 ps for RVT scan
       flops at SS), 70 ps for the AND of seven (about 110), 200 ps for the
       256-input encode (300 to 400), 60 um of match wire (up to 81) and 180
       um routes (about 200), and counted 2,400 valid and hit flops (1,536).
     - Minor
     - The budget table is restated. The bank encode keeps the least margin,
       about 150 ps, and the spare latency cycles are its fallback.
     - Placed timing at SS for each stage, tabulated in runs/
   * - DR-9
     - The workload filled 700 entries, more than the 512 that ``BANKS`` = 2
       gives.
     - Minor
     - The workload fills 90% of ``ENTRIES``.
     - ``test=workload`` at the chosen ``BANKS``

The ordering of updates and lookups, on which the first review found no
fault, is model-checked in ``model/murphi/pipeline.m``.

2. Second Review
================

The register-port handshake and the reset scheme, as fixed after the first
review, were reviewed again in the same way. The cases found are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 27 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R2-1
     - Software holds ``reg_req`` high across a management reset, as the
       handshake tells it to. Out of reset the port sees the old request as
       new and either runs the access a second time or waits for a falling
       edge that the requester will not give until it is acknowledged.
     - Serious
     - A flop loads ``reg_req`` at every edge while the port is in reset and
       clears when it is low. A request seen with it set is acknowledged with
       STATUS STALE and has no effect. A request still high at M4 is STALE,
       and one raised after M4 is accepted.
     - ``test=mgmt_reset`` (request held through the reset, request raised
       after M4 and acknowledged at M5), ``model/murphi/handshake.m``
   * - R2-2
     - The core reads its arguments from the port's registers while it runs.
       A management reset in the middle of an INSERT sets PREFIX and POINTER
       to 0, and the rest of the column and the pointer are written from the
       cleared values.
     - Serious
     - The core copies the whole command and its tag into its own registers
       when it takes the request and runs from that copy. The crossing
       registers have no reset and change only at a launch.
     - ``test=mgmt_reset`` (INSERT interrupted by the reset, checked by
       lookups and READ), ``model/murphi/handshake.m``
   * - R2-3
     - A reset that asserts asynchronously into synchronous-reset flops, close
       to a clock edge, resets some registers one edge before others. In the
       port, ENTRY can read 0 while the control still launches a pending
       DELETE, which then deletes entry 0.
     - Serious
     - Each domain's synchronized reset passes through two further flops
       before it is used as a synchronous reset, so every register sees it
       at the same edge. The asynchronous path only forces ``key_ready``,
       ``result_valid`` and ``reg_ack`` low.
     - ``test=mgmt_reset`` and ``test=core_reset`` (resets between edges,
       table checked by lookups afterwards), four-state reset check
   * - R2-4
     - The request synchronizer is reset with the core. Out of reset it
       reads 0, so the core counts the request as seen low, then sees the
       request still high and runs a command that the port has acknowledged
       ABORTED.
     - Serious
     - The level synchronizers have no reset. After a reset the core waits
       to see the real request low before it takes one.
     - ``test=core_reset`` (one-cycle pulse during an INSERT and just after
       done, the command never runs afterwards),
       ``model/murphi/handshake.m``
   * - R2-5
     - Nothing defined what clears the core-reset flag. Left set, every later
       command ends ABORTED. Cleared at the core's release, a command written
       after a short pulse runs normally and software never learns that the
       table was emptied.
     - Serious
     - CONTROL.CORE_RESET is set by every core reset, power-up included, is
       kept through a management reset, and is cleared only by a software
       write of 1 once the core is out of reset.
     - ``test=core_reset`` (commands while the flag is set, then its
       clearing), every run's first command after power-up,
       ``model/murphi/handshake.m``

3. Later Findings
=================

The protocol models, the testbench and the first layout found the faults
below in the plan or in the decisions that followed the reviews, and a review
of the later changes (macro clock gates, the core's lock after reset, the
reset bypass cells, the scan-out gates) by a reviewer who had no part in them
found R3-1. They are listed in the following table in the same form, with the
fix now in LPM Forwarding Slice: Specification or LPM Forwarding Slice:
Interface.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 27 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - CE-1
     - ``mgmt_rst_n`` pulses for less than a cycle just after an
       acknowledge. The synchronizer's ``arst_n`` releases at the second
       edge, but the port's registers are reset only at the third, so
       ``reg_ack`` shows the old acknowledge for one cycle. A COMMAND write
       raised then is taken as complete, with no status.
     - Serious
     - ``reg_ack``, ``key_ready`` and ``result_valid`` are gated by both
       reset levels of their domain, ``arst_n`` and ``srst_n``.
     - Handshake model (``FIX_ACK_GATE``), ``test=mgmt_reset`` (1 ns pulse
       just after an acknowledge, then an INSERT)
   * - CE-2
     - A COMMAND write is launched after ``rst_n`` falls but before the port
       sees the core in reset. The core leaves reset, sees the request high
       and runs the command, while the port answers it ABORTED.
     - Serious
     - After a core reset the core takes no command until the port has seen
       the reset and software has cleared CORE_RESET.
     - Handshake model (``FIX_LOCK``), ``test=core_reset`` (one-cycle
       pulses 0 to 24 ns after a command's request)
   * - CE-3
     - A COMMAND write sampled at the first or second edge after
       ``mgmt_rst_n`` falls is launched before the reset reaches the port's
       registers, and the core carries it out. Its request is still high at
       M4, so it is answered STALE, which was defined as having no effect.
     - Serious
     - The port's request term takes the synchronizer's ``arst_n`` as well as
       ``srst_n``, so the port takes no request that it first samples after
       the fall, and a request still high at M4 is answered STALE at M5 with
       no other effect. STALE means that the request had no effect after the
       reset. A COMMAND write that the port took before the fall may still
       have been carried out, and software finds its outcome with READ. Each
       state of the port's sequencer that can follow IDLE differs from it in
       one bit, so a request that ``arst_n`` cuts as it is sampled leaves the
       sequencer in IDLE or in that state.
     - ``test=mgmt_reset`` (a SET_POINTER of entry 1023, an INSERT and a
       CONTROL write of 1 with CORE_RESET set, each raised just after a
       rising edge of ``mgmt_clk`` with ``mgmt_rst_n`` falling 0.16 ns or
       3.5 ns later, under a 5 ps pulse and under a pulse that ends at the
       second falling edge of ``mgmt_clk``, and INSERTs raised while
       ``mgmt_rst_n`` is low, each answered STALE at M5. The testbench drops
       from its queue a command that no edge sampled before the fall, so any
       hold-off or result of it fails), ``test=miss_reset`` (fails if a
       SET_POINTER of entry 1023 that was first sampled after the fall is
       carried out)
   * - CE-4
     - The lock of CE-2 waited for ``reset_seen`` = 1 and then for
       CORE_RESET = 0. The port sets CORE_RESET one management edge after it
       sees the reset, so the core could see ``reset_seen`` = 1 with its old
       copy of CORE_RESET = 0, leave the lock and run a COMMAND write that
       the port launched at that edge.
     - Serious
     - Three waits in order: ``reset_seen`` = 1, CORE_RESET = 1, then
       CORE_RESET = 0, before the request is seen low.
     - Handshake model (``LOCK_IN_ORDER``, ``LOCK_FLAG_SET``)
   * - CE-5
     - The update unit cleared busy at the edge at which it set done. The
       two levels cross through separate flops, so the port could see both
       low, and after a management reset launch a command early and match an
       old done tag.
     - Serious
     - Busy stays 1 until done falls, and from a core reset until the
       update unit waits for the request low.
     - Handshake model (``BUSY_UNTIL_IDLE``)
   * - L-1
     - On the first routed layout the idle ratio was 20.5% against the limit
       of 15%. The clock buffers of the 19 macros took 0.37 mW of the
       0.99 mW left at idle, because the macro clocks were not gated.
     - Serious
     - A clock gate on the six match macros of each bank and one on the
       next-hop macro, each enabled by the macros' access.
     - Idle-ratio check on the routed design
   * - L-2
     - Scan chain 3 ended on a register that samples the management domain
       (a crossing data register), which then drove ``scan_out[3]``.
     - Minor
     - The stitch moves the last register of a chain that neither samples
       the other clock nor follows such a register to the end of the chain.
     - Floorplan and scan target check
   * - R3-1
     - ``rst_n`` rises while ``clk`` is stopped, as at power-up with a late
       core PLL. The port sees the reset and then the core running again
       before the core's first edges. The core then enters its lock after
       ``reset_seen`` has fallen, stays locked with busy high, and every
       COMMAND write waits for it without an acknowledge. Shown in a short
       simulation by the review of the later changes.
     - Serious
     - The port's view of the core reset (``u_core_reset_seen``) is taken
       from a core flop (``lock_passed_q``) that ``core_arst_n`` clears at
       once and that is set when the update unit has passed WAIT_FLAG. The
       port sees the core running, and software can clear CORE_RESET, only
       once the core has seen both levels of its lock, so ``clk`` may stop
       and start again at any point of a core reset. Taking the view from
       ``core_arst_n`` alone still left the core locked when ``clk`` gave two
       or three edges and stopped again.
     - ``test=core_clock_stop`` (with 0 to 8 edges before a second stop, the
       cases of 2 and 3 edges end without an acknowledge on the previous
       RTL), handshake model (``SEEN_AFTER_LOCK``, with ``clk`` allowed to
       stop again before the clear)

4. Closure Review
=================

The repository at layout F21 was read for what could break its sign-off
under later changes, and the cases below were found by reading alone. They
are listed in the following table in the same form, with the run or test
that now covers each.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 27 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R4-1
     - The idle ratio of F21 is 14.0% against the limit of 15%, and earlier
       layouts moved between 13.2% and 17.0% with the clock tree alone. The
       next ECO or tree change can break the target with no change to the
       function.
     - Minor
     - None kept. The ungated trunk binds (9.0 of 14.0 points), and trials
       of smaller tree cells and a higher slew aim either overflowed the
       global route (T21, T22) or raised the ratio (T23). The RTL change
       that would remove the cause, a gate above each bank's gates, is
       described and not made.
     - ``make report-idle-classes`` on F21, trials T21 to T23
       (``runs/idle_power.rst``), idle-ratio check and its standing fault
   * - R4-2
     - The tightest gcells of F21 read 109% of what detailed routing fills,
       and trials with one more setting changed ended with 2 or 3
       overflowed edges. An ECO on this database needs routing room near
       the channels.
     - Minor
     - None kept. The vertical layers beside the macro pin edges are full
       where the read data cross to their write-data gates. Moving the M7
       mesh onto the channel centres (T20) gained 2 points but lost 14.5 ps
       of setup. The free room for an ECO, the middle third of each channel,
       is recorded.
     - ``make congestion`` on F21 and T20 (``runs/routing_margin.rst``)
   * - R4-3
     - Each project check was seen to fail once on a bad input by hand, but
       sign-off's ``faults`` item read N/A, so nothing kept showing that the
       checks still catch what they guard as the flow changes.
     - Minor
     - A standing fault for each project check in the sign-off
       configuration, each planting one real defect in a copy of the
       project and its build.
     - Sign-off ``faults`` item, LPM Forwarding Slice: Specification,
       section 11.3
   * - R4-4
     - The hand-off SDC sourced a procedure of the sign-off environment to
       place the port budgets at the mean clock arrival, so a chip team
       without that environment could not read it, and the budgets that the
       block was closed to were written nowhere in plain SDC.
     - Serious
     - ``make views`` writes each mode's constraints in plain SDC with every
       port delay as a number for the layout's clock arrivals, and a view
       check reads every view back.
     - ``make check-views``, ``make compare-views`` (LPM Forwarding Slice:
       Integration, sections 6 and 11), and the check's standing fault

5. Review of the Branch Clock Gates
===================================

The change of release 1.1, one branch gate above the gates of each bank and
one above those of the north logic, was read against the specification, the
idle power record of F21 and the budgets, in every mode change and
transition, before the RTL was written. The cases found are listed in the
following table, with the test or run that covers each. R5-1 and R5-2 were
found in the plan of the branch enables, before it was built as an OR of the
enable nets.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 27 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R5-1
     - A single key after an idle gap loads the hit register at edge 4, and
       in cycle 4 only ``hit_valid`` is high. A branch enable built from the
       stage valids of ingress, address, match and encode held every term
       low, so the bank's branch blocked edge 5 and the encode registers kept
       the previous key's result. Each key at one in four cycles or slower
       returned the previous key's pointer with its own tag.
     - Serious
     - Each branch enable is the OR of the enable nets of every gate below
       it. A flag moved behind a branch gate adds its own term.
     - The locked testbench's ``workload`` and random runs. The assertion
       that no gate below a closed branch gate is enabled, which fails in
       all ten runs with the encode gate's enable left out of the bank
       branches (standing fault ``branch_term_removed``)
   * - R5-2
     - At a quiet port, INSERT of entry 5 and then DELETE of entry 7. During
       DELETE's DECODE no key, macro access, valid write or search runs, so
       bank 0's branch stays shut and its column registers keep entry 5.
       CHECK then clears valid bit 5 and returns OK, and a READ returns the
       valid bit of the wrong entry.
     - Serious
     - As R5-1, with the status term (search running, or a command between
       DECODE and DONE) in every bank's branch enable.
     - The locked testbench's ``updates`` and random runs, and the
       assertion of R5-1
   * - R5-3
     - Release 1.0's four-state reset check passed the update unit's gate
       enable without its reset term. Checking gate enables for unknown
       values would pass it too, since the state that drives that enable is
       reset in the same block and is known.
     - Minor
     - An assertion that every gate enable carrying a reset term is 1 in
       each cycle with the synchronous reset asserted.
     - The assertion, which fails in the ``core_reset``,
       ``core_clock_stop`` and ``mgmt_reset`` runs on that defect
       (standing fault ``update_gate_unreset``)
   * - R5-4
     - A branch enable whose reset term has the wrong polarity is open
       whenever the core is out of reset. Results stay correct, the
       assertions hold and the idle ratio stays under 15%, so the change
       would gain nothing with no check showing it.
     - Minor
     - The idle check fails when the output of a branch gate changes in the
       testbench's idle window.
     - The idle check on F22 (no changes on the four branch outputs) and
       the standing fault ``branch_gate_open``, which holds bank 1's branch
       gate on and gives 4,397 changes at a ratio of 5.7%, under the limit
   * - R5-5
     - 10% of the sustained power leaves 0.465 mW at idle. The ingress
       register and its tree (0.143 mW), the ungated flops, the
       ``mgmt_clk`` tree and leakage already came to about 0.225 mW, so the
       target had little margin unless every part of the change was made.
     - Minor
     - The branch gates sit beside the clock entry, the north logic has
       its own branch gate, the pipeline flags move behind the branch
       gates, and the ingress gate opens only for a taken key.
     - ``make report-idle-classes`` on F21 and F22
       (``runs/branch_gates.rst``)

The following weaknesses remain open and are not covered by any test or run.

* The mutant of run S10 that holds the next-hop macro's enable at 1 only
  raises power, and the bench, which watches the ports alone, cannot see it.
* The four-state reset check passed both netlists with the synchronous reset
  removed from the enable of the update unit's clock gate (LPM Forwarding
  Slice: Specification, section 11.3). The reset-term assertion of R5-3 now
  catches that defect in the testbench, and the four-state check is
  unchanged.
* The plain constraint files hold for setup at SS and hold at FF only.
* The mutant that inverts the result enable's reset term changes only the
  result fields while ``result_valid`` is 0. The extra testbench of the
  result fields catches it, but extra testbenches do not count in a release
  run, where it stays a survivor (19 of 20 in the control logic).
* The simulation-only assertions of the branch enables are left out of the
  mutant runs, so a mutant in an enable term that only the assertions would
  see survives unless the ports show it.
* The macro clocks of F22 arrive 33 to 115 ps ahead of the mean register
  arrival at SS (F21 up to 66 ps), since a macro gate may tap only its own
  bank's subtree. Sign-off timing passes, but the capture margin of the
  macro address and write-data paths is smaller than in F21.

6. Review of ECO 1
==================

The plan of the miss pointer for release 1.2 was read against the
specification before the RTL patch was written. The cases found are listed in
the following table, with the fix now in LPM Forwarding Slice: Specification
or LPM Forwarding Slice: Interface and the test or run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 27 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R6-1
     - The miss pointer kept its value through a core reset. SET_POINTER with
       ENTRY 1023 loads 0x1234 through the update unit's result gate, which
       opens at the finish of a command. A core reset then arrives while the
       sequencer is idle. The finish is 0 in IDLE, LOCKED and the wait
       states, so that gate passes no edge, and the scan flops, which have
       no asynchronous reset, keep 0x1234. The first key after the reset
       misses and returns 0x1234 where 0 is required. At power-up a 1.1
       driver that never writes ENTRY 1023 would get a random miss pointer.
       Two-state simulation starts the register at a fixed value, and
       four-state gate simulation takes an unknown gated clock as an edge,
       so neither would show it. Adding the reset term to the result gate
       would reload the command result registers in reset, and they hold
       the answer for the crossing to the port.
     - Serious
     - The miss pointer is clocked by a new gate (``u_update.u_miss_gate``)
       whose enable is the load or the reset term. The enable is joined to
       the north branch enable, the gate is listed in the ``[frozen]`` table
       of the 1.2 sign-off, and the register loads 0 in reset.
     - The reset-term assertion extended to the new enable, with the
       message ``lpm_update: the miss pointer gate enable is low in reset``.
       It fails in every run of the patched testbench with the reset term
       removed (standing fault ``miss_gate_unreset`` of the 1.2
       configuration). The ``miss_reset`` run, which sets a nonzero miss
       pointer and checks that a miss accepted at E6 after a core reset
       returns 0. It also fails with the assertion removed, and with the
       register not cleared in reset.
   * - R6-2
     - A core reset did not always abort the command. A SET_POINTER with
       ENTRY 1023 that is acknowledged before CORE_RESET is set returns OK,
       while the reset has already cleared the miss pointer.
     - Minor
     - The specification states that the reset wins, and the testbench's
       model accepts OK followed by a miss pointer of 0.
     - The ``miss_reset`` run, which cuts SET_POINTER and READ with ENTRY
       1023 by a core reset at 13 offsets
   * - R6-3
     - The testbench's ID checks were left out of the test change. The 1.1
       testbench checks ID in its error, reset and random runs, so every ID
       read fails once REVISION is 1. Run on the patched RTL, the unpatched
       testbench fails all ten runs with ``BENCH FAIL ID 4c501300``.
     - Minor
     - The test patch changes the expected ID together with the model.
     - Those runs on the patched testbench
   * - R6-4
     - The BAD_ENTRY range was given for three banks only. With ``BANKS`` =
       2 the range is 512 to 1022, and INSERT takes no ENTRY.
     - Minor
     - DELETE, SET_POINTER and READ with ENTRY from ``ENTRIES`` to 1022
       return BAD_ENTRY, and so does DELETE with ENTRY 1023.
     - The boundary checks of the ``miss`` run (768, 769, 805, 896, 1000,
       1021, 1022 and DELETE of 1023). The testbench runs with ``BANKS`` = 3
       only, so the range of ``BANKS`` = 2 is not simulated.

The following weaknesses remain open in release 1.2.

* The random runs never name ENTRY 1023, so their misses are checked only
  against a miss pointer of 0.
* A SET_POINTER with ENTRY 1023 left pending by a management reset is not
  exercised.
* A stopped ``clk`` with a nonzero miss pointer is not exercised.

7. Review of Release 2.0
========================

The plan of the 1.5 GHz speed grade was read against the requirements, the
locked limits and testbench, the 1.1 constraints and the sign-off timing of
F22 at 0.740 ns, with every budget worked again at 0.666 ns, before the
configurations were written. The cases found are listed in the following
table, with the test or run that covers each on layout G2 of release 2.0
(``runs/speed_grade.rst``). The key input, result outputs, match reads, macro
minimum period, scan shift, IR drop and idle ratio were found sound at the
grade's clock.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 27 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R7-1
     - One design description could not serve both configurations.
       Sign-off runs the testbench at the period of the description's first
       clock, and its power check needs the workload at the SDC's period
       within 1%. With 0.740 ns the grade's workload runs 11% slow against a
       0.666 ns SDC, and with 0.666 ns the product fails power and its
       target instead. The idle script passed no period, so it measured at
       the testbench default of 0.74 ns.
     - Serious
     - Each configuration names its own description (``design.json`` at
       0.740 ns, ``design_1500.json`` at 0.666 ns). The idle and clock checks
       take the period of their grade (``make checks`` runs them once for
       each), and the idle check passes it to the testbench.
     - The whole sign-off runs of both configurations on layout G2 (S35,
       and the release runs S36 to S38).
       The idle check's first line names its period, for example
       ``idle_ratio: core clock period 0.666 ns (func_1500.sdc)``.
   * - R7-2
     - The RTL fallback failed the locked testbench. The testbench fails
       every result whose latency is not exactly 7 cycles and every INSERT
       held off more than 140 cycles (133 today). Moving the encode into a
       spare cycle returns every result in cycle 8, and a write-data stage
       that costs a cycle per row makes the column write 192 cycles longer.
     - Serious
     - The latency stays exactly 7 cycles, and a write-data stage is allowed
       only in a form that adds at most 7 cycles to an INSERT. G1 and G2 met
       timing without an RTL change, so the RTL is release 1.2's.
     - The testbench's latency and hold-off figures in every sign-off run
       (``bench_latency_cycles=7``, ``bench_holdoff_cycles=133`` in S35 at
       both clocks)
   * - R7-3
     - The ingress gate enable falls to about +5 ps. ``key_valid`` to the
       ingress gate's enable read +79.5 ps at 0.740 ns on F22. Its 330 ps
       budget counts from the mean register arrival, and the port registers
       must stay within 30 ps of that, so a shorter register tree gains the
       path nothing.
     - Minor
     - The path joins the stage budgets of LPM Forwarding Slice:
       Specification, section 10. The planned stronger gate, a level fewer
       below it, was not built, because on G2 the path met with margin:
       the gate's clock pin sees the capturing edge at 212.8 ps at SS,
       157 ps before the reference register sees the launching edge, behind
       one port-delay buffer, and its two buffer levels below stay.
     - The stage timing report (``make report-stages``, +32.9 ps at
       0.666 ns with the flow's parasitics) and sign-off's worst setup path
       of the grade, which is this path at +33.0 ps (S35). The idle check
       reads 3.8% at 0.666 ns.
   * - R7-4
     - The macro clock offset was overstated, and balancing it costs hold.
       F22's match macro clocks sit 79 ps before the mean register arrival at
       SS (33 to 115 ps) and 38 ps at FF. Adding 69 ps at SS to balance reads
       and writes adds about 34 ps at FF, which takes ``addr_in`` hold from
       +21 to about -13 ps over 108 pins.
     - Minor
     - The figures were corrected and hold buffers budgeted on ``addr_in``.
       On G2 the tree puts the macro clocks 55.6 ps before the register mean
       at SS (77.7 to 26.9 ps early) and 26.2 ps at FF, and no macro clock
       delay was added. The flow's hold repair covered ``addr_in``, whose
       paths are now the worst hold paths at +12.0 ps.
     - Hold at FF in both sign-off runs (+12.0 ps in S35 at both clocks,
       from ``row_address_q`` to ``addr_in``), and the macro clock offsets
       in the run record of G2
   * - R7-5
     - The crossing bounds were a literal 740 ps. Both the functional and
       the shift constraints bound the reset and crossing paths with
       ``set_max_delay 740``, whose reason is one core cycle. With only the
       period changed they are 1.11 grade cycles.
     - Minor
     - Each bound is ``$core_period``, set by the grade's file
       (``constraints/grade_1350.sdc`` or ``grade_1500.sdc``), which each
       configuration reads ahead of its mode's file.
     - The sdc check of both configurations (S35), and the effective
       constraints of the grade in the run record, where every bound reads
       0.666 ns

The following weaknesses remain open in release 2.0.

* The ingress enable is the grade's worst setup path, at +33.0 ps. It has
  no fix in reserve short of the stronger gate of R7-3.
* Hold at FF is +12.0 ps in both configurations, on the match macros'
  ``addr_in``, whose clocks sit 26 ps before the registers' at FF.
* Releases 1.1 and 1.2 placed 152 of the 174 signal pins elsewhere than
  release 1.0, and no check compared the positions until release 2.0. A top
  built against their views must be checked against the 2.0 abstract.
* The idle case of the project checks' self-test opens every clock gate, and
  the check fails on it because the workload run breaks, before the ratio is
  taken. The ratio and the branch-gate test are seen to fail only by the
  standing faults of a release run.
* The pipeline model's miss-pointer check places the request and the
  acknowledge at the core, without the register port's launch cycle. It is
  therefore stricter than the interface, and its counterexample, a load at
  the capture, would still meet the interface.

8. Review of Release 2.1
========================

The plan of release 2.1, the 512-entry part ``lpm_slice_512`` beside the
768-entry part, was reviewed in the same way. The cases found are listed in
the following table, with the fix now in LPM Forwarding Slice:
Specification and the test or run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 27 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R8-1
     - The next-hop pointers did not fit the ``fakeram7_128x64`` as mapped.
       With the pointer of entry ``e`` in lane ``e / 256`` of word
       ``e % 256``, entry 128 wraps onto word 0 of the 128-word macro and
       overwrites the pointer of entry 0, and lane 3, which every write sets
       to 0, holds no pointer.
     - Serious
     - At 512 entries the pointer of entry ``e`` is lane ``e[8:7]`` of word
       ``e[6:0]``. The combine stage forms the lane from the bank and bit 7
       of the hit column, the update unit from the entry, and the lane merge
       keeps every lane that it does not write. The map is generated on the
       size, and that of 768 entries is unchanged.
     - The four-lane case of the ``columns`` run (entries ``e``, ``e`` + 128,
       ``e`` + 256 and ``e`` + 384 with four pointers, each read back after
       every write), and in release 2.1 the equivalence of the 768-entry
       netlist with release 2.0's together with the rebuild of G2
   * - R8-2
     - The size and top name of the new part could not reach the testbench,
       synthesis or sign-off. The testbench named its device ``lpm_slice``,
       and synthesis took its top as ``lpm_slice`` and its files from
       ``rtl/files.f``, so none of them could be given a slice of two
       banks.
     - Serious
     - A top of its own file, ``lpm_slice_512``, with one ``lpm_slice`` at
       ``BANKS`` = 2. The testbench names its device by the define
       ``LPM_DUT``, synthesis takes the top, files and macros from the
       design description, and the netlist is flat under the new name.
     - The testbench runs of the new part, which read 512 entries from ID,
       and the view check, which requires the cell ``lpm_slice_512`` with
       twelve match macros and no module ``lpm_slice``
   * - R8-3
     - A testbench check aimed at the mutant of the result enable's reset
       term would have to check the result fields while ``result_valid`` is
       0, which LPM Forwarding Slice: Interface leaves unspecified.
     - Minor
     - None in the design. Only the extra testbench of the result fields
       catches the mutant, and it stays the listed survivor of the release
       draw on ``lpm_slice``.
     - The mutant check of every release run, and the survivor listed in
       the README
   * - R8-4
     - The plan's outline figures were off. The stack of three match macros
       is 141.36 um high with its gaps, not 140.4 um. At 0.131 um2 a cell,
       11,500 cells take about 1,500 um2, so the core comes to about
       36,700 um2 (242 x 151 um), with a spine of about 43 um that must keep
       at least 21 um for the next-hop macro and its halos.
     - Minor
     - The plan's figures were corrected, and the outline is measured at the
       first placement and frozen there.
     - The first placement of the new part (Runs D1 to D4 and S39 to S48:
       the 512-Entry Part, section 3) and the floorplan check. The check
       failed on the first outline, which the synthesized netlist sized at
       56% and which read 57.07% at placement, and passes at 55.49% on the
       frozen outline, 3.6% larger than the corrected figure
   * - R8-5
     - The clock plan let a delay buffer part a synchronizer's stages. The
       ECO stage after routing put each port register of ``clk`` that was
       more than 20 ps early behind a clock buffer of its own, and in D3
       that moved the core reset synchronizer's outputs without the stages
       before them, whose hold fell to +4.3 ps and +7.2 ps at FF.
     - Minor
     - A register that feeds a delayed port register stage to stage
       (through buffers and inverters only, on the same clock, ungated)
       moves onto the same delayed clock net, so the stages of one
       synchronizer share one branch, and hold is repaired after the moves.
       The tree step's own port delay buffers are unchanged, so that the
       768-entry part of release 2.1 stayed G2.
     - The ECO stage's log of D4, which names the two stages it moved, and
       sign-off of D4 (S44): the stage-to-stage paths hold with +32.0 ps
       and +31.7 ps at FF, the part's worst hold being +12.5 ps

Release 2.1 also closes three of the cases that the testbench of release
1.2 left open (section 6). The BAD_ENTRY range of two banks is simulated on
``lpm_slice_512``, the random runs name ENTRY 1023, and a SET_POINTER with
ENTRY 1023 is left pending across a management reset.

The following weaknesses remain open in release 2.1. The last three are
still open in release 2.2, on layouts G3 and D5.

* The configuration of ``lpm_slice_512`` holds the twelve standing faults
  of ``lpm_slice``, aimed at its own build. All twelve were caught in its
  release run (S48), the three that only a release run plants among them.
* The one surviving mutant of each part only raises power, the next-hop
  macro's enable held at 1 in ``lpm_slice`` and a match macro's clock gate
  enable held at 1 in ``lpm_slice_512``, in release 2.2 as well (S52 to
  S54). The testbench, which watches the ports alone, cannot see either.
* The tree step's own port delay buffers do not follow the rule of R8-5, so
  they can delay the core reset synchronizer's output registers by one
  buffer without the stages before them. In G2 the stage-to-stage paths
  held with +18.7 ps and +19.4 ps at FF (S40), and in D4 the ECO stage
  undid the split. On G3 and D5 the ECO stage found no port register group
  more than 20 ps early and moved no stage. Sign-off gives no figure for the
  hold between the stages. A reading on the flow's parasitics at FF gives
  +43.2 and +19.3 ps on G3 and +39.6 and +19.2 ps on D5 (Runs G3, D5 and
  S49 to S58: Port Reset and Shift Sign-off, section 4). The worst hold
  path of G3 at FF, +10.3 ps in both modes (S52 and S53), runs from the
  first of them, ``srst_stage_q``, into the scan input of ``key_ready_q``.
* A stopped ``clk`` with a nonzero miss pointer is still not exercised.

In release 2.2 the ingress enable of R7-3 is still the speed grade's worst
setup path, at +9.7 ps on G3 (S53) against +33.0 ps on G2, and it still has
no fix in reserve short of the stronger gate.

.. ============================================================================
.. specification.rst    design specification of the LPM forwarding slice
.. ============================================================================

=====================================
LPM Forwarding Slice: Specification
=====================================

1. Design Overview
==================

``lpm_slice`` is the longest-prefix-match engine of one 800G port. The router
line-card ASIC carries 16 of them. A slice holds the IPv4 route prefixes that
the chip's algorithmic tables spill, up to 768 of them. Software reduces the
route set to prefixes that do not overlap, in the manner of "TCAM-Based
Forwarding Engine with Minimum Independent Prefix Set (MIPS) for Fast
Updating", so an address matches at most one valid entry and the slice has no
priority encoder.

The table is held as a bit-sliced match array in SRAM. The 32-bit key is split
into six fields, and each field addresses one 64x256 macro in every bank. Row
``r`` of a field macro holds one bit per entry, which is 1 when that entry
accepts the value ``r`` in that field. A lookup reads one row from each of the
six macros of every bank, and an entry hits when its six bits and its valid bit
are all 1. The hit of each bank is encoded to a column number, and that column
addresses the next-hop macro, which holds a 16-bit pointer for every entry.

The slice accepts one key in every ``clk`` cycle. The product runs ``clk`` at
1.35 GHz (0.740 ns) and the speed grade at 1.5 GHz (0.666 ns), which gives
1.35 G and 1.5 G lookups/s, both above the port's 1.19 G minimum-size
packets/s. Both are the same layout and differ only in the clock at which they
are signed off (section 14). The slice returns each result 7 cycles after the
key is accepted. Inserts, deletes and pointer changes arrive as commands on a
register port clocked by the 250 MHz management clock, which is asynchronous
to ``clk``. The update unit writes a
new entry while the entry is invalid and sets it valid last, so a lookup never
sees a half-written entry.

The block is implemented flat, as one level, on ASAP7 and is timed at SS,
0.63 V, 100 C. Its ports, registers, commands and reset behaviour as seen from
outside are specified in LPM Forwarding Slice: Interface and are not repeated
here.

Release 1.2 added a 16-bit miss pointer, which a lookup that matches no valid
entry returns in place of 0, by a functional ECO on the routed layout F22 of
release 1.1 (section 13). In release 2.0 the miss pointer is part of the RTL
and is built by the normal flow, and the function is that of release 1.2.

Release 2.1 adds a 512-entry part, ``lpm_slice_512``, beside the 768-entry
``lpm_slice``. It is the same RTL at two banks, with the function, ports,
registers and pipeline of ``lpm_slice``, a smaller next-hop macro, and a
layout, outline and pins of its own (section 15). Where this specification
gives a single figure or instance name, it is that of ``lpm_slice``.

In release 2.2 the register port takes no request from the fall of
``mgmt_rst_n`` (section 7.5), and shift mode is signed off with ``scan_en``
free, so that the registers behind the clock gates are timed (section 8.2).
Both parts are laid out again, ``lpm_slice`` as layout G3 and
``lpm_slice_512`` as layout D5.

2. Parameters and Sizes
=======================

The sizes follow from one parameter, ``BANKS``, which takes 2 or 3 and is 3
by default. The sizes of the two parts are listed in the following table.

=================== ===================== ===================== =========================================
Item                ``lpm_slice``         ``lpm_slice_512``     Meaning
=================== ===================== ===================== =========================================
``BANKS``           3                     2                     Match banks of 256 entries each
``ENTRIES``         768                   512                   Table entries, 256 x ``BANKS``
Key fields          6                     6                     One match macro per field in each bank
Match macros        18                    12                    ``fakeram7_64x256``, 6 x ``BANKS``
Next-hop macro      ``fakeram_256x64``    ``fakeram7_128x64``   Four lanes of 16 bits a word (section 5.4)
=================== ===================== ===================== =========================================

The entry count of ``lpm_slice`` is 768 (``BANKS`` = 3). The first synthesis
of the RTL, at the SS corner, gives 15,711 cells, which take 2,055.6 um2 of standard cells
beside 28,712 um2 of macros (by their LEF outlines). That is below the 18,000
to 25,000 cells that the plan estimated and far below the estimate of 72,000
instances. ``BANKS`` = 3 is the top of its range and the size nearest the
estimate, so it stays, and no function was added or removed to approach it.
The RTL has grown since that first synthesis. The frozen RTL of layout F21
synthesized to 16,924 cells (figure ``synth_cells`` of sign-off run S13), and
that of release 1.1 (layout F22), with the branch clock gates, to 16,968
(run S18), so the planned size of the slice is about 17,000 cells. The RTL of
release 2.0, with the miss pointer, synthesized at 0.666 ns to 16,369 cells
(runs S28 and S35). The cell limit is 34,000, twice the planned size, and
the size check holds the synthesized netlist to 1.5 times the limit (51,000
cells). The RTL of release 2.2, with the register port change of section
7.5, synthesizes to 16,382 cells at three banks (runs S52 and S53).

``lpm_slice_512`` has a cell limit of its own, 23,000, twice the plan's
estimate of 11,500 cells at two banks. Its first synthesis is given in
section 15.3.

3. Units
========

The RTL is SystemVerilog with one module per file. Each part's design
description (``design.json`` and ``design_1500.json`` for ``lpm_slice``,
``design_512.json`` for ``lpm_slice_512``) lists its source files and
macros, and synthesis takes the top, the files and the macros from it. The
modules are listed in the following table, with their instances where the
floorplan, scan or sign-off scripts refer to them. The instance names are
those of ``lpm_slice``. In ``lpm_slice_512`` each of them starts with
``u_slice.``.

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - Module
     - Instances
     - Function
   * - ``lpm_slice_512``
     - top of the 512-entry part
     - One ``lpm_slice`` (``u_slice``) with ``BANKS`` = 2, every port passed
       through
   * - ``lpm_slice``
     - top of the 768-entry part, ``u_slice`` in ``lpm_slice_512``
     - Parameter ``BANKS``, the units and the reset synchronizers
   * - ``lpm_key_ingress``
     - 1
     - ``key_ready`` register and its hold-off, ingress register of address,
       tag and valid
   * - ``lpm_match_bank``
     - ``BANKS``, ``u_bank[b].u_match``
     - Bank address register, six field macros, read-modify-write data
       selects, 256 valid flops, AND of the six field bits with the valid
       bit, 256-bit hit register
   * - ``lpm_match_ram``
     - 6 per bank, ``u_bank[b].u_match.u_field[f].u_match_ram``
     - Wrapper of ``fakeram7_64x256``
   * - ``lpm_bank_encode``
     - ``BANKS``
     - Encodes a bank's hit vector into any, multi and an 8-bit column
   * - ``lpm_result``
     - 1, ``u_result``
     - Combines the banks, forms the next-hop word and lane, selects the
       lane, result register with the miss term. The next-hop macro and its
       clock gate are in the generate block ``u_nexthop``, which picks
       ``fakeram_256x64`` or ``fakeram7_128x64`` by depth
   * - ``lpm_update``
     - 1
     - Command sequencer, free-entry search, column writer, valid set and
       clear, next-hop read-modify-write, lookup hold-off, core side of the
       command handshake, miss pointer
   * - ``lpm_reg_port``
     - 1
     - Registers of the register port, CORE_RESET and STALE rules, management
       side of the command handshake
   * - ``lpm_clock_gate``
     - one per register group
     - Wrapper of the ``ICGx1_ASAP7_75t_R`` clock gate, test enable from
       ``scan_en``
   * - ``lpm_sync``
     - one per crossing level
     - Two-flop level synchronizer without reset
   * - ``lpm_reset_sync``
     - 3
     - Reset synchronizer of the core, of the management domain, and of
       ``rst_n`` on ``mgmt_clk`` for the core-reset flag

4. Lookup Pipeline
==================

A key is accepted at the edge that ends its cycle 0 (LPM Forwarding Slice:
Interface, section 3.1). In the following table that edge is edge 1, and each
row gives the register loaded at an edge and the work done in the cycle before
it.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Edge
     - Loaded at the edge
     - Work in the cycle before the edge
   * - 1
     - Ingress register (address, tag) and its valid flag
     - Key and tag pass from the ports. The data register is enabled by the
       registered ``key_ready`` alone, and ``key_valid`` sets only the valid
       flag (``valid <= key_valid & key_ready_q``)
   * - 2
     - Bank address register of each bank, with ``ce_in`` and ``we_in``
     - Six 6-bit row addresses travel to each bank and pass the select
       between lookup and update access
   * - 3
     - Match macros sample ``addr_in``
     - Bank address register to the six macros of its bank, with no logic
       between
   * - 4
     - Hit register of each bank
     - Macro read, wire to the AND gates, AND of six field bits and the valid
       bit
   * - 5
     - Encode registers of each bank (any, multi, column)
     - Hit vector to column, any hit, two or more hits
   * - 6
     - Next-hop macro samples its word address, combine register
     - Column of the hitting bank as word address, combined hit, error, lane
       and tag
   * - 7
     - Result register
     - Next-hop read, lane select, pointer forced to 0 on an error and to
       the miss pointer on a miss

``result_valid`` is 1 in cycle 7, so the latency is 7 cycles against the limit
of 9. The combine register holds hit (any bank has a hit), error (a bank has
two or more hits, or two or more banks have a hit), the index of the hitting
bank as lane, and the tag. The result pointer is the selected lane when hit is
1 and error is 0, the miss pointer when hit is 0, and 0 on an error. Its input
is the term of release 1.1 ORed with the miss pointer ANDed with the inverted
combined hit. The OR is one gate level ahead of the result register and adds
no stage. In release 1.1 a miss returned 0.

Once accepted, a key is never stalled, and the result link has no ready, so
the latency does not depend on updates. The two spare cycles are held for
fixes that the placed design calls for: a capture register at the match
macros' outputs, a repeater stage on the key distribution, or a split of the
bank encode, which had the least margin in the plan (section 10). Neither
grade has taken one. A spare cycle that is taken changes the latency stated
in LPM Forwarding Slice: Interface, section 3.2, and both documents change
together.

5. Field and Lane Maps
======================

5.1 Key fields
--------------

The key is split into the six fields listed in the following table. Field
``f`` of bank ``b`` is the macro in ``u_bank[b].u_match.u_field[f]``, and a 5-bit field is
zero-extended to the 6-bit row address.

===== =================== ===== ==========
Field Key bits            Width Rows used
===== =================== ===== ==========
0     ``key_addr[31:26]`` 6     0 to 63
1     ``key_addr[25:20]`` 6     0 to 63
2     ``key_addr[19:15]`` 5     0 to 31
3     ``key_addr[14:10]`` 5     0 to 31
4     ``key_addr[9:5]``   5     0 to 31
5     ``key_addr[4:0]``   5     0 to 31
===== =================== ===== ==========

5.2 Row encoding
----------------

Bit ``c`` of row ``r`` of a field macro is 1 when column ``c`` accepts the
value ``r`` in that field, that is when ``((r ^ prefix_field) & mask_field) ==
0``. Here ``prefix_field`` is the prefix's bits at the field's key positions,
and a bit of ``mask_field`` is 1 when its key bit ``p`` lies within the prefix
length ``L`` (``p >= 32 - L``). Rows 32 to 63 of the 5-bit fields are written
0. A prefix of length 0 sets every used row in all six fields.

For example, the column of an entry holding 10.0.0.0/8 has its bit set in
row 2 of field 0 (``key_addr[31:26]`` = 000010), in rows 32 to 47 of field 1
(only bits 25 and 24 lie within the prefix, and they are 10), and in rows 0 to
31 of fields 2 to 5.

The hit of column ``c`` is its valid bit AND the six field bits read at the
key's rows. Because software keeps the prefixes disjoint, at most one column
of the whole table hits for a consistent table.

5.3 Entry to bank and column
----------------------------

Entry ``e`` is column ``e % 256`` of bank ``e / 256``. It owns bit ``e % 256``
of every row of the bank's six field macros, valid flop ``e % 256`` and hit bit
``e % 256`` of that bank.

5.4 Next-hop word and lane
--------------------------

A word of the next-hop macro holds four 16-bit lanes, lane ``l`` being bits
``16 x l + 15`` down to ``16 x l``. The word and lane of each entry depend on
the size, which the RTL reads from ``BANKS``, as given in the following table.

================================ ======================= ==================================
Item                             ``lpm_slice``           ``lpm_slice_512``
================================ ======================= ==================================
Macro                            ``fakeram_256x64``      ``fakeram7_128x64``
Word of entry ``e``              ``e[7:0]``              ``e[6:0]``
Lane of entry ``e``              ``e[9:8]``              ``e[8:7]``
Lanes holding pointers           0 to 2                  0 to 3
Hit in bank ``b``, column ``c``  word ``c``, lane ``b``  word ``c[6:0]``, lane ``{b, c[7]}``
================================ ======================= ==================================

In ``lpm_slice`` lane 3 holds no pointer, and every write of a word sets it
to 0. In ``lpm_slice_512`` the 128 words hold exactly 512 pointers, so every
lane is in use and a write keeps the three lanes that it does not replace.
The combine stage forms the lane of a lookup from the hitting bank and, at
two banks, bit 7 of its column. The update unit forms it from the entry.

6. Update Sequences
===================

The update unit runs one command at a time, from its own copy of the command
(section 7.5). The arguments are checked first, in this order: for INSERT,
LENGTH above 32 gives BAD_LENGTH and then no free entry gives FULL. For
DELETE, SET_POINTER and READ, ENTRY at or above ``ENTRIES`` gives BAD_ENTRY. A
command that fails its check changes nothing and does not hold lookups off.
SET_POINTER and READ with ENTRY 1023 take the same path and act on the miss
pointer (section 6.7). The result words are defined in LPM Forwarding Slice:
Interface, section 5.2.

6.1 INSERT
----------

An INSERT of entry ``e`` (bank ``b``, column ``c``) runs the steps below.

#. Wait until the free-entry search is current (section 6.6), and take the
   lowest-numbered invalid entry.
#. Hold ``key_ready`` low, and wait until the last accepted key has passed the
   match macros (section 6.5).
#. Write the column. For every row ``r`` from 0 to 63, the six macros of bank
   ``b`` read row ``r`` (``ce_in`` = 1, ``we_in`` = 0) and in the next cycle
   write it (``ce_in`` = 1, ``we_in`` = 1) with bit ``c`` replaced. The write
   data are ``wd_in[j] = write_phase & ((j == c) ? accept_f(r) :
   rd_out_f[j])``. This takes 64 x 2 = 128 cycles.
#. Read the entry's word of the next-hop macro (section 5.4) and write it
   back with the entry's lane replaced by POINTER (about 3 cycles).
#. Set valid bit ``c`` of bank ``b``.
#. Release ``key_ready`` and report OK with the entry and VALID = 1.

The write data come from the macro's own ``rd_out`` through a 2:1 select,
which each field builds from shares of the column (section 9.2). Note that this works only because a macro write leaves ``rd_out`` unchanged,
so the read data hold from the read edge to the write edge. The hold-off is
128 cycles of column write, about 3 of next-hop access and at most 8 of drain
and alignment, under 140 cycles against the limit of 600.

6.2 DELETE
----------

DELETE clears the entry's valid bit at one edge and does not hold lookups off.
VALID in the result is the valid bit before the command. A DELETE of an
invalid entry changes nothing and returns OK.

6.3 SET_POINTER
---------------

SET_POINTER holds ``key_ready`` low, waits until the last accepted key has
passed the next-hop access, reads the entry's word, writes it back with the
lane replaced by POINTER and releases ``key_ready``. The pointer is written
whether or not the entry is valid. The hold-off is at most 16 cycles.

6.4 READ
--------

READ holds ``key_ready`` low in the same way as SET_POINTER, reads the
entry's word and releases ``key_ready``. It returns the valid bit and the
pointer lane. The hold-off is at most 16 cycles.

6.5 Hold-off and ordering
-------------------------

The match macros and the next-hop macro are single-port, so a lookup and an
update access must never meet at a macro's sampling edge. A key accepted at
edge ``a`` samples the match macros at edge ``a + 2`` and the next-hop macro
at edge ``a + 5``. Because ``key_ready`` is registered, a key can still be
accepted at the edge at which the update unit clears it. The update unit
therefore places its first access to a macro after the last such sampling
edge, and sets ``key_ready`` again only when its last access to that macro
comes before the first sampling edge of the next key.

No macro write reaches an entry that a lookup in flight has matched. A reused
entry was invalidated by an earlier DELETE, and the 128-cycle column write
drains the pipeline before the pointer is written. The outcome wherever a
command and a lookup meet on one entry, macro or resource is given in LPM
Forwarding Slice: Interface, section 5.5.

6.6 Free-entry search
---------------------

A next-free register holds the lowest-numbered invalid entry, or a flag that
none is free. It is refreshed by a search of 64 entries per cycle. Each bank
registers the selected group, the result of each group of 16 entries and the
group result, so the answer for a group arrives 3 cycles after the query and a
whole search takes ``ENTRIES`` / 64 + 3 cycles (15 at 768 entries, 11 at
512). The search restarts after every change of a valid bit: an INSERT's
valid set, a DELETE, and a core reset. An INSERT waits until the search is
current, so the entry it takes is the lowest invalid one when the command
reaches the core. An entry freed by a DELETE is found by the next INSERT.

6.7 Miss pointer
----------------

The miss pointer is a 16-bit register of the update unit
(``u_update.miss_pointer``), placed in the north logic beside the result
register. It is loaded in two cases:

* with POINTER from the command copy at the finish of a SET_POINTER with
  ENTRY 1023;
* with 0 in every cycle in which the synchronous core reset is asserted.

A management reset does not reach it.

SET_POINTER and READ with ENTRY 1023 fail the entry check in CHECK and finish
there, as a BAD_ENTRY does, without DRAIN or a macro access, so they hold no
lookup off. The command result registers have an override at their inputs for
these two commands, which gives STATUS OK, ENTRY 1023, VALID 0, and POINTER 0
for SET_POINTER or the miss pointer for READ. A DELETE with ENTRY 1023 has no
override and returns BAD_ENTRY.

The miss pointer loads at the edge that ends CHECK, together with the command
result registers, all 16 bits at once. That edge follows the request's
synchronizer, the capture and three cycles of DECODE, so a key accepted before
``reg_req`` rose has already loaded its result. Done rises after it, so a key
accepted after the acknowledge sees the new value. A core reset wins over the
command. The reset loads 0 whatever the command did, and a command that the
port acknowledged before it saw the reset (section 7.5) may return OK.

7. Clocks and Resets
====================

7.1 Clocks
----------

The two clocks are listed in the following table. They are asynchronous to
each other, and neither is divided inside the slice.

============= ============ ============ ========== ==========================================
Clock         Product      Speed grade  Shift mode Domain
============= ============ ============ ========== ==========================================
``clk``       0.740 ns     0.666 ns     10 ns      Lookup pipeline, update unit, chains 0 to 6
``mgmt_clk``  4.0 ns       4.0 ns       10 ns      Register port, chain 7
============= ============ ============ ========== ==========================================

The product and the speed grade are the functional mode at 1.35 GHz and at
1.5 GHz. The period of ``clk`` is set by the grade's own constraint file,
which is read ahead of the mode's constraints (section 14.2).
``lpm_slice_512`` has the product's clocks only.

7.2 Reset synchronizer
----------------------

Each domain has its own ``lpm_reset_sync``, with two outputs:

* ``arst_n`` comes from two flops with asynchronous clear and D tied to 1, so
  it asserts at once and releases two edges after the input rises. It is
  bypassed to the input when ``scan_mode`` = 1.
* ``srst_n`` is ``arst_n`` passed through two further flops without reset.

A third ``lpm_reset_sync``, on ``mgmt_clk`` (``u_core_reset_seen``), gives the
register port its view of the core reset. Its input is ``lock_passed_q``, a
core flop that ``core_arst_n`` clears at once and that is set when the update
unit has passed its wait for CORE_RESET = 1, so that the view is released only
after the core has passed its lock (section 7.5). In test mode a kit AO22
cell selects ``rst_n`` instead, as in the synchronizers. The flop has an
asynchronous clear, so like the synchronizer flops it is kept out of the scan
chains.

Every ordinary register uses ``srst_n`` as a synchronous reset, because the
ASAP7 scan flops have no asynchronous reset. The two further flops make the
assertion synchronous as well, so every register of a domain enters and leaves
reset at the same edge.

Three outputs are forced low by both levels of their domain: ``key_ready``
and ``result_valid`` are their registers ANDed with the core's ``arst_n`` and
``srst_n``, and ``reg_ack`` is its register ANDed with the management
domain's two levels. When a reset falls, ``arst_n`` takes these outputs low
with no clock edge. ``srst_n`` falls at the second edge after the fall, so the
registers are reset at the third edge. After a pulse shorter than a cycle,
``arst_n`` releases at that same second edge, and an output gated by
``arst_n`` alone showed the old 1 of its register for one cycle, which gave a
false acknowledge after a short management reset. ``srst_n`` covers that
cycle. Until then the core may take one or two more steps, and their effect is
removed by the reset except for a next-hop write (section 7.3). The register
port's request term takes both levels of the management domain as well, so
the port takes no request from the fall of ``mgmt_rst_n`` on, but it can
still launch a COMMAND write that it took before the fall (section 7.5).

The release timing of the core is given in the following table, where E1 is
the first rising edge of ``clk`` after ``rst_n`` rises. The management domain
is alike, with M1 the first rising edge of ``mgmt_clk`` after ``mgmt_rst_n``
rises. The ``arst_n`` and ``srst_n`` columns give the values after the edge.

==== ========== ========== ============================= ===================================
Edge ``arst_n`` ``srst_n`` Registers at the edge         Core port after the edge
==== ========== ========== ============================= ===================================
E1   0          0          reset                         ``key_ready`` = 0
E2   1          0          reset                         ``key_ready`` = 0
E3   1          0          reset                         ``key_ready`` = 0
E4   1          1          reset (sample ``srst_n`` = 0) ``key_ready`` = 0
E5   1          1          run, ``key_ready_q`` loads 1  ``key_ready`` = 1
E6   1          1          run                           first key accepted
==== ========== ========== ============================= ===================================

In the management domain the port registers are in reset up to and including
M4. The STALE flop loads ``reg_req`` at every edge up to M4, so a request still
high at M4 is answered STALE at M5. A request raised after M4 is
first sampled at M5, and an access other than a COMMAND write is acknowledged
at M5. These edges are the ones stated in LPM Forwarding Slice: Interface,
section 6.

7.3 Each reset alone and both
-----------------------------

The visible outcome of each reset is given in LPM Forwarding Slice:
Interface, section 6. Inside the slice they act as follows.

A core reset alone clears every valid bit and the miss pointer, drops every
key in flight, and restarts the free-entry search. The valid flops are grouped
by 32 behind clock gates that open while ``srst_n`` is low, so that they are
clocked during reset, and the miss pointer has such a gate of its own
(section 8.1). The next-hop macro is not cleared, so a command that was cut
short can have written a pointer, which a later READ shows. CORE_RESET is set
through the third ``lpm_reset_sync``, a command pending in the port ends with
ABORTED, and the update unit takes no command until software has cleared
CORE_RESET (section 7.5).

A management reset alone returns the port registers to their reset values and
drops the request level. Lookups continue, and the miss pointer is kept. A
command that the core has already copied runs to the end with its copy, and
its done is discarded because the port no longer waits for it. The port
launches no new command until the core is idle (section 7.5).

When both resets are asserted, each domain behaves as it does alone. No rule
of one domain depends on the reset state of the other, except through the
crossings of section 7.4.

7.4 Crossings
-------------

Every signal that crosses between the domains is listed in the following
table. A level crosses through an ``lpm_sync``. Held data are stable before
their qualifying level rises and stay stable until it falls, so they need no
synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 30 14 8 48

   * - Signal
     - Direction
     - Width
     - Scheme
   * - Request ``x_req``
     - to ``clk``
     - 1
     - Level through ``lpm_sync``. Reset to 0 at the source
   * - Tag ``x_tag``
     - to ``clk``
     - 1
     - Held data, reset to 0, toggled at each launch, copied by the core
       with the command
   * - Command (opcode, prefix, length, entry, pointer)
     - to ``clk``
     - 66
     - Held data without reset, loaded only at launch, copied by the core
       when it sees the request high
   * - Busy
     - to ``mgmt_clk``
     - 1
     - Level through ``lpm_sync``. Reset to 0 at the source
   * - Done
     - to ``mgmt_clk``
     - 1
     - Level through ``lpm_sync``. Reset to 0 at the source
   * - Done tag
     - to ``mgmt_clk``
     - 1
     - Level through ``lpm_sync``, without reset
   * - Results (status, entry, valid, pointer)
     - to ``mgmt_clk``
     - 31
     - Held data without reset, captured when the synchronized done is high
       with a matching done tag
   * - Core reset flag
     - to ``mgmt_clk``
     - 1
     - ``lock_passed_q``, cleared at once by ``core_arst_n`` and set when the
       core has passed its lock, into an ``lpm_reset_sync`` on ``mgmt_clk``
       (``u_core_reset_seen``). It is asserted at once with ``rst_n``, so
       that a pulse shorter than a management cycle is seen, and released
       only after the core has seen both levels of its lock
   * - ``reset_seen`` and CORE_RESET
     - to ``clk``
     - 2
     - Levels through one two-bit ``lpm_sync``, without reset. They release
       the update unit's lock after a core reset (section 7.5)

The synchronizers have no reset. A reset value in a synchronizer would show
the other domain a level that it never drove. The paths into the first stage
of a synchronizer and the held data are bounded by a maximum delay in the
constraints and are not false paths.

The design assumes that ``clk`` is at least twice as fast as ``mgmt_clk``.
The tag only alternates, and it tells a new done from the previous one only
under that assumption, on which the handshake model is also built. The
function-mode ratio is 5.4 for the product and 6.0 for the speed grade. In
shift mode both clocks run at 10 ns, but no command is carried out there.

7.5 Command handshake rules
---------------------------

The register port and the update unit keep to the rules below. The port's
rules come first.

#. The port takes a request only while ``arst_n`` and ``srst_n`` of its
   domain are both high. ``arst_n`` falls with ``mgmt_rst_n``, so a request
   that the port first samples after the fall writes no register, launches
   no command and does not clear CORE_RESET. A COMMAND write taken at an
   edge before the fall is not stopped, and the port can launch it in the
   cycles before ``srst_n`` reaches its registers.
#. Because ``arst_n`` is asynchronous to ``mgmt_clk``, each state of the
   port's sequencer that can follow IDLE differs from it in one bit (IDLE
   00, LAUNCH 01, WAIT_DONE 11, ACK 10). A request that ``arst_n`` cuts as
   it is sampled therefore leaves the sequencer in IDLE or in that next
   state, never in a third.
#. The STALE flop loads ``reg_req`` at every edge while the port is in reset
   and clears when ``reg_req`` is sampled low. A request seen with it set is
   acknowledged with ``reg_rdata`` = 5, has no effect and leaves RESULT as
   it is.
#. An access other than a COMMAND write is carried out and acknowledged at
   the edge that first samples the request. A write is acknowledged with
   ``reg_rdata`` = 0.
#. A COMMAND write while CORE_RESET is 1 or the core is seen in reset is
   acknowledged with ABORTED at the second edge that samples the request, and
   is not launched.
#. Otherwise the port launches the command only when the synchronized busy
   and done are both low and 4 management cycles have passed since the port
   left reset. The wait lets a busy level raised by a request that was high
   just before a management reset cross back before the port judges the core
   idle.
#. A launch loads the command crossing registers, toggles ``x_tag`` and sets
   ``x_req``. The crossing registers have no reset and change only at a
   launch, so a management reset cannot change a command that the core is
   copying or running.
#. While ``x_req`` is 1, a core seen in reset drops ``x_req`` and ends the
   request with ABORTED. Otherwise, when the synchronized done is high and the
   done tag equals ``x_tag``, the port loads the results into RESULT, drops
   ``x_req`` and acknowledges with the result word.
#. After a core reset the update unit is locked. It waits, in this order, to
   see ``reset_seen`` = 1 (the port has seen the reset), CORE_RESET = 1,
   CORE_RESET = 0, and then the synchronized request low (WAIT_LOW), before
   it takes a request. The port sets CORE_RESET one management edge after it
   sees the reset, so the core can see ``reset_seen`` = 1 while its copy of
   CORE_RESET still holds the 0 from before the reset. A lock of two waits
   could be ended early by that old 0, and the wait for CORE_RESET = 1 closes
   the window. No wait needs two levels seen at one edge. CORE_RESET stays 1
   until software clears it, which the port allows only once it sees the
   core out of reset, so the core cannot miss the 1.
#. When the update unit is idle and sees the synchronized request high, it
   copies the whole command and the tag into its own registers, which have no
   reset, sets busy and runs from that copy only.
#. At the end of a command the update unit writes the results and the done
   tag into registers without reset, then sets done.
#. Busy is 1 from the first edge after a core reset until the update unit
   reaches WAIT_LOW, and from the capture of a command until done falls.
   The two synchronized levels are therefore never both low while the core
   is locked or holds a command. Were busy cleared as done rises, the port
   could see both low for one cycle and, after a management reset, launch
   early and match an old done tag.
#. Done falls when the synchronized request is low, or when it is high but
   was seen low at any time since the capture (a new request after a
   management reset). The update unit is then idle.
#. CONTROL.CORE_RESET is set while the core is seen in reset, which includes
   power-up. A management reset does not change it. A software write of 1
   clears it only while the core is seen out of reset.

The port's view of the core reset is taken from ``lock_passed_q`` rather than
from ``rst_n``. The flop falls with ``rst_n``, through ``core_arst_n``, and is
set at the ``clk`` edge after the update unit has left WAIT_FLAG, at E7 at the
earliest. Its set is gated by the core's ``srst_n``, so the sequencer state
from before the reset, which can last until E3, cannot set it. The port then
sees the core out of reset at the fourth ``mgmt_clk`` edge after the flop
rises.
By then the core has seen ``reset_seen`` = 1 and CORE_RESET = 1 and waits only
for CORE_RESET = 0, which stays 0 once software has cleared it, and
CORE_RESET cannot be cleared before. The order holds however ``clk`` stops and
starts after ``rst_n`` falls, because every step of the lock waits for a
level that stays until the core has taken it. A short ``rst_n`` pulse with
``clk`` running is held in the flop until the core has passed its lock, so
the port always sees it. A management reset alone changes neither the flop
nor the port's view, and leaves CORE_RESET as it is.

8. Scan and Clock Gating
========================

8.1 Clock gating
----------------

Every register group has its own ``lpm_clock_gate``, placed beside it, and is
enabled by the condition that loads it. For a data register of a pipeline
stage that is the valid bit of the data entering the stage, not the one
already held. Above these gates sit branch gates beside the clock entry, one
for each bank and one for the north logic (four in ``lpm_slice``, three in
``lpm_slice_512``), so that at idle the ``clk`` tree switches only from the
port to the branch gates, the ingress gate and a few ungated flops. The groups
and their enables are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Group
     - Branch
     - Enable
   * - Ingress data register (address, tag)
     - None
     - A key taken (``key_valid`` and the registered ``key_ready``)
   * - Bank address register
     - Bank
     - Valid of the entering lookup, or an update access
   * - Hit register
     - Bank
     - Valid of the entering lookup
   * - Encode register
     - Bank
     - Valid of the data entering the group
   * - Valid flops, in groups of 32
     - Bank
     - An update of the group, or the synchronous reset
   * - Search and valid-read registers
     - Bank
     - Search running, or a command between DECODE and DONE
   * - Clock pin of each match macro
     - Bank
     - The bank's registered access, which is also the macro's ``ce_in``
   * - Bank access flags
     - Bank
     - None below the branch, with their own term in the branch enable
   * - Tag, combine and result registers
     - North
     - Valid of the data entering the group, and the synchronous reset for
       the result register
   * - Clock pin of the next-hop macro
     - North
     - The macro's ``ce_in`` (a lookup that hit, or an update access)
   * - Pipeline valid flags
     - North
     - None below the branch, with their own term in the branch enable
   * - Update unit state, command copy, entry and result
     - North
     - A command in progress, a capture, an allocation or a finish, and the
       synchronous reset for the state
   * - Miss pointer (release 1.2)
     - North
     - The finish of a SET_POINTER with ENTRY 1023, or the synchronous reset
   * - Ingress flags, synchronizers, lock flop
     - None
     - None, on the ungated trunk

A branch enable is the OR of the enable nets of every gate below it, never a
separate list of conditions, so it is 1 in every cycle in which any of them
is, reset and command decode included. A one-bit flag below a branch gate
needs an edge when it is set and when it clears, so its term is its input or
its own value (``v[n] | v[n+1]``). The status term enters each bank's branch
because every bank's search and valid-read registers load in every search
cycle. It is written as "search running, or a command between DECODE and
DONE", since ``core_busy`` is also 1 while the core is locked after a reset.
The reset term of every gate enable comes from a bypass cell of its own in the
core reset synchronizer, ahead of the reset tree of the registers, and carries
the same level as ``srst_n``.

The miss pointer of release 1.2 has a gate of its own
(``u_update.u_miss_gate``) below the north branch gate, and its enable is one
of the inputs of the north branch enable. Its flops are scan flops without
asynchronous reset, so they need edges in reset to load 0, and the enable
carries the reset term for that. The update unit's result gate
(``u_update.u_result_gate``), which opens at the finish of every command,
must not be used for the miss pointer. It has no reset term and must not get
one, because it clocks the command result registers, which hold the answer
for the crossing to the port while the core is in reset (section 7.4).

The RTL holds three simulation-only assertions on these enables, which the
testbench runs check in every cycle. No gate or flag below a closed branch
gate is enabled. Each flag below a branch gate changes only in a cycle in
which its term is 1. Every gate enable that carries a reset term (valid
groups, update control, result register, miss pointer and the branch gates)
is 1 in every cycle in which the synchronous reset is asserted.

The ingress gate opens only for a key that is taken, so it is shut at idle.
``key_valid`` drives this one gate enable and the valid flag, not a select on
the 44 flops of the register, and the gate is placed beside the key pins. On
layout F22 the path from ``key_valid`` to the gate's enable has 78.0 ps of
setup slack at SS with the flow's parasitics (``runs/branch_gates.rst``).

The macro clocks are gated because the idle power report of the first routed
layout put the clock buffers of the 19 macros at 0.37 mW of the 0.99 mW that
was left at idle. A macro with ``ce_in`` = 0 still switches its clock pin.
The match macros' ``ce_in`` is 0 when no lookup or update uses them, and
their write-data selects give 0 outside write cycles, so ``wd_in`` does not
toggle under lookups.

The idle limit is standard-cell power at most 10% of that under sustained
lookups, with clocks running, at the core clock of each grade. Releases 1.0
and 1.1 had a limit of 15%, and release 1.1 aimed at 10%. In run F21, before
the branch gates, the ungated trunk that reached all 66 gates of ``clk`` took
0.418 mW of the 0.652 mW left at idle, 9.0 points of the 14.0% ratio, and the
ingress register, open at idle, another 3.1 points. With the branch gates and
the ingress enable, layout F22 reads 3.7% (0.1717 mW over 4.6670 mW), with the
trunk at 2.7 points, as given by class in ``runs/branch_gates.rst``. Layout G3
reads 3.5% at 0.740 ns and 3.4% at 0.666 ns (section 14.4). Idle and sustained
power both rise with the clock, so the ratio hardly changes between the
grades.

The tree is built with the branch gates as sinks of the trunk and roots of
their own subtrees. Before the tree step the branch gates are found by name
and placed side by side two rows under the ``clk`` pin. After the tree, each
macro's clock gate is joined to a tap of its own bank's subtree, and a port
group is moved only among taps of its own subtree. The registers' mean
arrival lies later than in F21 by about one gate delay. The port registers
(the key ingress, ``key_ready``, the result registers and the core reset
synchronizer behind the gated outputs) sit near the clock entry, where every
tap arrives early. A port group more than 10 ps from the mean register
arrival of the rising edge is first moved to another tap, and one still more
than 15 ps early then gets ``BUFx2`` clock buffers in front of its clock pin,
each adding about 25 ps. The routed database gets one more such buffer for a
group that is still more than 20 ps early (section 9.7).

8.2 Scan
--------

The design is full scan with eight chains. Chains 0 to 6 shift on ``clk`` and
chain 7 on ``mgmt_clk``, so no chain crosses a clock. The flops are swapped to
scan flops after the floorplan and stitched by location after a first global
placement. The 16 miss pointer flops are stitched with the others, and the
chains of layout G3 hold 311 flops each on ``clk`` (chains 0 to 6) and 213 on
``mgmt_clk`` (chain 7), 2,390 in all. In the RTL ``scan_out`` is tied to 0
until the chains are stitched. The stitch drives each ``scan_out`` from its
chain's last flop through an AND with ``scan_mode`` and a port buffer, so the
outputs stay at 0 in functional operation. Each clock gate's test enable has a
buffer of its own beside the gate, fed from the ``scan_en`` tree.

``scan_en`` drives the test enable of every clock gate and the scan enable of
every scan flop, through a buffer tree. With ``scan_mode`` = 1 the reset
synchronizers are bypassed, so the reset ports reset their domains directly,
and the macros' ``ce_in`` and ``we_in`` are held at 0. The asynchronous-clear
flops of the reset synchronizers have no scan equivalent in ASAP7 and stay out
of the chains. No chain ends on the first stage of a synchronizer. The chains
shift at 10 ns on both clocks with ``scan_en`` = 1. Both resets are held
inactive while the chains shift, because with the synchronizers bypassed a
live reset would be a path into every register.

The shift constraints (``constraints/shift.sdc``) hold ``scan_mode`` and both
resets at 1 and leave ``scan_en`` free. Static timing passes no clock through
a clock gate whose test enable is held at 1, so with ``scan_en`` held the
registers behind the gates would go untimed. Every register of both clocks is
therefore timed at the 10 ns shift period, those behind clock gates included,
and so are the paths from ``scan_in`` into the first flop of each chain and
from its last flop to ``scan_out``. Every port has a 2.0 ns budget each way
against its own clock. ``scan_en`` reaches the scan flops and clock gates of
both domains, so it has that budget against both clocks. Under the other
clock's budget it is a crossing, bounded by a maximum delay of one shift cycle
(10 ns) from the port, budget included, with clock latency ignored. The
functional paths between the clocks keep their bound of one core cycle. Before
release 2.2 shift held ``scan_en`` at 1 and left the gated paths untimed.

On every layout the worst shift setup path is one of these functional
crossings under the bound of one core cycle, such as ``command_tag`` of the
register port into ``core_tag`` of the update unit on G3, so it follows the
grade. The sign-off figures are given in sections 14.4 and 15.6. A reading
of the shift paths by class, taken on the flow's own parasitics and not on
sign-off's extraction, is listed in the following table in ps. In every
class of the table setup slack is above 6.8 ns on both layouts.

==================== ============ =========== ============ ===========
Paths                G3 setup, SS G3 hold, FF D5 setup, SS D5 hold, FF
==================== ============ =========== ============ ===========
Within ``clk``       +7036.0      +9.7        +7268.9      +13.7
Within ``mgmt_clk``  +7198.2      +14.5       +7308.2      +14.4
From ``scan_in``     +7598.4      +30.8       +7687.3      +17.5
To ``scan_out``      +7438.2      +65.7       +7541.8      +83.6
From ``scan_en``     +6878.8      +68.3       +7163.9      +50.7
==================== ============ =========== ============ ===========

9. Floorplan
============

This section gives the floorplan of ``lpm_slice``. That of ``lpm_slice_512``
is given in section 15.4.

9.1 Outline
-----------

The outline is a rectangle 1.6 times as wide as it is high, sized for 56%
utilization. Utilization is counted as standard cells plus macros over the core
area, at the first placement of the synthesized netlist. The macro areas are
given in the following table.

==================== ===== ================ ========== ===========
Macro                Count Size (um)        Area (um2) Total (um2)
==================== ===== ================ ========== ===========
``fakeram7_64x256``  18    33.25 x 46.80    1,556.1    28,009.8
``fakeram_256x64``   1     16.72 x 42.00    702.2      702.2
Total                19                                28,712.0
==================== ===== ================ ========== ===========

ASAP7 cells average about 0.11 um2, so 18,000 to 25,000 cells take about 2,000
to 2,750 um2. The core area is (28,712 + cell area) / 0.56, its height is the
square root of that area divided by 1.6, and its width is 1.6 times the height.
The following table gives the outline for three cell areas.

=============== =========== ============ =========== ============ ==========
Cell area (um2) Core (um2)  Width (um)   Height (um) North strip  Channel
=============== =========== ============ =========== ============ ==========
2,000           54,843      296.2        185.1       44.7         32.2
2,450           55,646      298.4        186.5       46.1         33.0
2,750           56,182      299.8        187.4       47.0         33.4
=============== =========== ============ =========== ============ ==========

The north strip is the height above the macro stack, and the channel is the
width of one of the three bank channels (section 9.2). The strip must hold the
next-hop macro (42 um) and its 2 um halo on the south side, so the core must be
at least 184.4 um high. At 56% that needs at least about 1,750 um2 of cells
(about 16,000 cells). Below that the height is set by the strip and the
utilization falls.

The outline is recomputed from the measured area of the synthesized netlist
and is fixed at RTL freeze.

At the 2,055.6 um2 of the first synthesis (section 2) the core is about
296.5 x 185.3 um, and the north strip is 44.9 um high. That keeps 0.9 um over
the 44 um that the next-hop macro and its halo need. The layout also needs a
0.48 um gap between stacked macros, which router violations at the lowest
``rd_out`` pin of an abutted upper macro called for, so the stack is 141.36 um
high and the strip at 56% falls 1.8 um short. The floorplan script therefore
grows the core from the 55.2% that the synthesized area gives, one 2.16 um
step, until the strip fits, and the first placement, with its scan flops and
port buffers, then reads 56.3%.

9.2 Macro stack and channels
----------------------------

The match macros form a stack on the south edge that follows the data flow.
Each bank is a pair of columns of three macros, with their pin edges facing
the channel between them. All pins of a fakeram lie on its west edge in its own
orientation. The left column of a bank is mirrored (MY) so that its pins face
east, and the right column is unmirrored so that its pins face west. Bank 0 is
flush with the west edge and bank 2 with the east edge, and neighbouring banks
abut back to back, where they have no pins.

The bottom row is also flipped about the x axis (R180 in the left column and
MX in the right), so that its ``rd_out`` band lies against that of the middle
row. Every hit bit takes ``rd_out`` from all three rows. With the three bands
47 um apart, as in the plan, the bottom and top rows' read wires met the logic
from both ends of the channel, and the global router ended with 522
overflowed edges at the pin edges (run F13). With the flipped row the same
placement settings gave 160 and 7% less wire at global route (run F14). The
flipped macros are raised by 24 nm, so that their pins stay on the M4 tracks,
which leaves 0.456 um between the bottom and middle rows.

The six columns take 6 x 33.25 = 199.5 um of width and the three rows
3 x 46.8 = 140.4 um of height. The remaining width gives three channels,
the middle one 35.4 um wide and the outer two 32.4 um. The middle channel
takes 1 um from each of the others because it also carries the register
port's wires from the south edge and the logic around the clock entry. Each channel holds
its bank's address register, write-data selects, valid flops, AND gates, hit
register and encoder. The AND of the bottom and middle rows' four fields is
kept as a net, so that one wire a column runs up past the middle row to the
hit register beside the top row. The 4,608 match bits thus converge within
their own bank, and only about 10 bits from each bank travel north.

The write data of field ``f`` in column ``c`` is built from shares of the
column, not from one select of all 256 columns. The bank builds the 32 pairs
``p`` of its high and low column groups as ``pair_select[p]`` and
``pair_keep[p]`` (the write flag with pair ``p`` not selected). Each field
builds, for its 8 middle groups ``m``, ``middle_set[m]`` (write flag, accept
bit and group ``m``) and ``middle_keep[m]`` (the write flag unless group ``m``
is selected with the accept bit 0). Then ``wd_in[c] = (rd_out[c] &
middle_keep[m]) | (rd_out[c] & pair_keep[p]) | (middle_set[m] &
pair_select[p])``, which equals the write data of section 6.1 and which
synthesis maps to one ``AO332`` cell. A shared select of each column and its complement crossed all
three macro rows and overflowed the global route (section 9.5).

In ``fakeram7_64x256``, ``rd_out`` occupies the lowest 12.3 um of the pin
edge, ``wd_in`` the span from 19.5 to 31.8 um, and address and control the top
8 um. The read-modify-write loop from ``rd_out`` to ``wd_in`` stays within the
channel beside one macro.

9.3 North strip
---------------

The north strip is 44.7 to 47 um high. The next-hop macro is flush with the
north core edge, east of the centre, with its pins facing west and a halo on
its south side only. The short rows under it get no taps and are blocked. The
ingress, combine, result and update logic sits west of it and around the clock
entry at the centre of the north edge. Rotating the macro was rejected,
because its M4 pins would then lie on a horizontal edge across the M4 routing
direction.

The register port sits at the south mouth of the middle channel, beside its
pins.

9.4 Pins
--------

The pins are placed on two edges, as listed in the following table. Pins on
both edges are on a vertical layer (M5).

====== ===================================================== =====
Edge   Ports                                                 Pins
====== ===================================================== =====
North  ``key_*`` (46), ``result_*`` (31), ``clk``, ``rst_n`` 79
South  ``reg_*`` (75), ``mgmt_clk``, ``mgmt_rst_n``,          95
       ``scan_*`` (18)
====== ===================================================== =====

The north edge of about 297 um gives 3.7 um per pin. The 75 register port pins
take about 11 um at three tracks of 48 nm each, which fits the mouth of the
middle channel. ``clk`` enters at the centre of the north edge.

Release 1.0 placed the pins within a region for each group, and its positions
are kept in every later layout, because the header parser and the next-hop
resolver abut the block there. From release 2.0 the flow places every signal
pin from ``flow/pin_positions.tcl``, written by ``scripts/pin_positions.py``
from the final DEF of release 1.0, and the floorplan check compares each pin
with it (section 11.3).

9.5 Power grid and layers
-------------------------

Signals are routed on M2 to M7, and M8 and M9 carry power only. The macros
obstruct M1 to M4, so signals cross them on M5 to M7. The grid has M1 and M2
rails, M5 and M6 straps in the core and over the macros, which reach the
macros' M4 supply pins, and an M7, M8 and M9 mesh with the block's supply pins
on M9.

Each macro input needs about 55 ps of hold at every corner, so room for hold
buffers is kept near the pin edges in the channels.

The global router keeps a share of each layer's tracks in reserve, as given
in the following table. M2 and M3 carry the cells' pin access and M4 the
macro pin exits, while M5 to M7 carry only through routes, whose straps are
counted as blockages. At a flat 0.25 the edges that the router reported over
capacity all still had free tracks, and most lay over the macros beside their
pin edges, where M6 is the only horizontal layer.

===== ======= ==================================================
Layer Reserve Use
===== ======= ==================================================
M2    0.45    cell pins, horizontal
M3    0.35    cell pins, vertical
M4    0.25    macro pin exits, horizontal
M5    0.15    vertical routes, macro supply straps
M6    0.10    horizontal routes over the macros, straps
M7    0.10    vertical routes, mesh
===== ======= ==================================================

Cells are placed with one free site on each side, which spreads the pins of
the write-data selects. The repairs of the global-route step end with
incremental routes that do not negotiate congestion again, so the step ends
with a full global route of the repaired netlist, which detailed routing then
follows.

The global route of run F21 ends with no gcell edge over its reserve, and
detailed routing with no violation. Up to run F20 it ended with 18 to 22
edges one track over, in the channels just below the ``wd_in`` pins of the
middle macro row. About 1,640 nets crossed that line in one channel, which
filled its vertical tracks (an estimate). Most of them were the ``rd_out``
wires that run to the hit logic and the 256 column selects of the bank and
their complements, which each reached the write-data gates of all six fields.
Three changes cleared it. The bank now shares only the 32 pairs of its high
and low column groups, and each field builds its write data from them and its
own middle groups (section 9.2). The AND of the bottom and middle rows' read
data is kept as a net, so that one wire a column runs up to the hit register.
The middle channel, which also carries the register port, is 3 um wider than
the outer two. The tightest gcells still read 109% of what detailed routing
fills on F21, and 105% on F22 of release 1.1, which also ends with no edge
over, so the margin is small.

9.6 Outline at RTL freeze
-------------------------

The outline was fixed at RTL freeze as given in the following table. It comes
from the measured synthesized area at 56% and 1.6:1, with the strip rule
above and a core margin of 2.16 um (eight placement rows) on each side.

============================ =======================================
Item                         Value
============================ =======================================
Die                          304.128 x 190.080 um, 57,808.6 um2
Core                         299.808 x 185.760 um, 55,692.3 um2
Aspect of the die            1.600
Macros                       28,712.0 um2
Utilization, first placement 56.3% (cells, taps and macros)
============================ =======================================

After the freeze an RTL change needs a reason from a report, a review or a
failing test. Three have been made, as listed in the following table. The
outline stays as frozen, and the floorplan check reads 56.76% utilization at
the first placement of runs F21 and F22.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Change
     - Reason
   * - Lock flop of the core reset
     - Review finding R3-1 (LPM Forwarding Slice: Design Review)
   * - Write data built by field, lower rows' hit AND kept as a net
     - Global-route overflow of run F20, 22 gcell edges (section 9.5)
   * - Branch clock gates, ingress gate enabled by a taken key (release 1.1)
     - Idle power by class of run F21, the ungated trunk at 9.0 of the 14.0%
       ratio (section 8.1)

Release 1.2 left the frozen RTL as it was and reached its layout by the ECO of
section 13. Release 2.0 folds that change into the RTL as it stood and makes
no other. Release 2.2 changes the register port's request term and the
encoding of its sequencer (section 7.5), for finding CE-3 (LPM Forwarding
Slice: Design Review, section 3). On layout G3 the floorplan check reads
56.69% within the same outline.

9.7 ECO after routing
---------------------

The routed and filled layout is extracted at both corners. Setup slack below
25 ps or hold slack below 5 ps is repaired on the routed database with an
incremental global and detailed route, and the layout is filled and extracted
again. Unchanged cells are locked during legalization, and only nets whose
pins were added or moved lose their wires. With no slack below the margins
the database is kept unchanged. The margins cover the difference between the
flow's extraction and that of sign-off, which was 12.6 ps of setup and 0.1 ps
of hold on layout F13.

The same step measures each port register group against the mean register
arrival of the rising edge at the slow corner, with the extracted wires. A
group more than 20 ps early gets one ``BUFx2`` clock buffer in front of its
clock pin, which is placed and routed in the same way. The routed branches of
the banks can run later than the tree step's estimate, and further than the
short ones of the port registers beside the clock entry.

A register that feeds such an ungated port register stage to stage, through
buffers and inverters only, on the same clock, ungated and no port register
itself, moves onto the same delayed clock net, up to four stages back, so
that the stages of one synchronizer share one clock branch. Hold is then
repaired once more, since a moved stage sees the clock later than before.
This rule came with release 2.1 (layout D4), because in D3 the buffer
parted the core reset synchronizer's outputs from the stages before them,
and their hold fell to +4.3 ps at FF. The tree step's own port delay buffers
do not follow the rule. On G2 they left the synchronizer outputs one buffer
later than their first stages, with +18.7 ps of hold between them at FF. On
G3 and D5 no port register group was more than 20 ps early, so the ECO stage
added no clock buffer and moved no stage. Sign-off gives no figure for the
hold between the stages of the core reset synchronizer. A reading on the
flow's parasitics at FF gives +43.2 ps from ``srst_stage_q`` to ``srst_q``
and +19.3 ps from ``arst_stage_q`` to ``arst_q`` on G3, and +39.6 ps and
+19.2 ps on D5 (Runs G3, D5 and S49 to S58: Port Reset and Shift
Sign-off, section 4).

10. Budgets
===========

The stage budgets below are estimates in ps at SS with 22 ps uncertainty and
5% derate, using RVT scan flops (clock to Q about 120 ps, setup about 35 ps).
The macros have only a typical timing view, so they carry a 10% derate, which
gives about 240 ps from clock to ``rd_out`` and 55 ps of setup and hold. Every
figure that involves a macro rests on that typical-only model and is an
estimate until placed timing replaces it.

The estimates do not depend on the clock, so each margin at 666 ps is 74 ps
less than at 740 ps. The stage margins are given in the following table, with
the worst setup slack of each stage on layout G2 of release 2.0 at 0.666 ns,
at SS with the flow's parasitics (``make -f scripts/checks.mk report-stages
CHECK_GRADE=1500``). No stage report of G3 is given here.

.. list-table::
   :header-rows: 1
   :widths: 30 34 12 12 12

   * - Stage
     - Estimate (ps)
     - Margin at 740 ps
     - Margin at 666 ps
     - G2 at 666 ps
   * - Key input to ingress register
     - 330 input + 90 port and input buffers + 35 setup + 22 + 30 port
       register skew
     - 230
     - 156
     - +32.9
   * - Ingress to bank address (up to 200 um)
     - 120 + 170 wire + 40 select + 35 + 22
     - 350
     - 276
     - +194.0
   * - Bank address to macro ``addr_in``
     - 120 + 30 + 55 + 22
     - 510
     - 436
     - +204.1
   * - Match (macro, 81 um wire, AND of seven, setup)
     - 240 + 70 + 110 + 35 + 22
     - 260
     - 186
     - +117.4
   * - Read-modify-write (``rd_out`` to ``wd_in``)
     - 240 + 40 + 55 + 22
     - 380
     - 306
     - +37.9
   * - Bank encode (256 inputs, any and multi)
     - 120 + 60 wire + 350 + 35 + 22
     - 150
     - 76
     - +42.6
   * - Combine and next-hop address (up to 200 um)
     - 120 + 170 + 50 + 55 + 22
     - 320
     - 246
     - +106.9
   * - Next-hop read, lane select, result register
     - 240 + 50 + 35 + 22
     - 390
     - 316
     - +294.0
   * - Result register to port
     - 120 + 50 + 300 output + 22
     - 250
     - 176
     - +84.8

The worst key input path of G2 ends at the enable of the ingress clock gate
(section 8.1), not at the ingress register that the estimate covers, and the
worst path into the next-hop address starts at the update unit's state, not at
the combine register. In the plan the bank encode had the least margin. On G2
at 0.666 ns the key input (+32.9 ps) and the column write into the macros
(+37.9 ps) are the tightest, and the bank encode follows at +42.6 ps. Every
measured slack is below the estimated margin at 666 ps, so the estimates are
no bound on the layout, and the spare latency cycles stay the fallback of any
stage. On G3 sign-off's worst setup path at 0.666 ns is again the key input
into the ingress gate's enable, at +9.7 ps (S53).

The paths that the plan did not budget are listed in the following table,
from the same report.

======================================= ============
Path                                    G2 at 666 ps
======================================= ============
Free-entry search                       +43.7
Bank branch clock gate enables          +51.2
North branch clock gate enable          +74.5
Into the result pointer register        +99.9
Into the command result pointer         +120.9
======================================= ============

The other budgets are given in the following table, against the limits of the
specification.

==================================== =============== ==========================
Budget                               Limit           Plan
==================================== =============== ==========================
Throughput (lookups per 1000 cycles) at least 1,000  1,000
Key to result latency (cycles)       at most 9       7
Hold-off of one entry write (cycles) at most 600     under 140
SLVT share of cells                  at most 25%     RVT first, SLVT where
                                                     needed
Idle standard-cell power             at most 10% of  Gated groups (section 8.1)
                                     sustained
Static IR drop per rail              at most 3%      Macros at 3 mW and 2 mW
Port register clock arrival          within 30 ps    Balanced by the clock tree
                                     of the mean
==================================== =============== ==========================

The slice is one level, so the whole IR-drop limit applies to its own grid
when it is signed off alone. In the chip its drop adds to that of the top
grid, and the limit is shared as described in LPM Forwarding Slice:
Integration, section 9.

11. Verification Plan
=====================

11.1 Testbench
--------------

The self-checking testbench ``lpm_slice_tb`` is written from this
specification and the interface by an engineer other than the RTL's author. It
checks every result against a reference model in SystemVerilog (pointer, hit,
error, tag and the exact cycle) and every command's result word. Where LPM
Forwarding Slice: Interface, section 5.5 leaves the order free it accepts
either outcome. A run passes when its last line is ``BENCH PASS``. Its runs
are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Run
     - Covers
   * - ``test=workload``
     - Table filled to 90% of ``ENTRIES``, keys every cycle, single keys
       after idle gaps, then an idle window with clocks running. Gives the
       throughput and the activity for power
   * - ``test=updates``
     - INSERT, DELETE, SET_POINTER and READ under full-rate lookups. After
       each INSERT, lookups that use every row of the new column in every
       field. SET_POINTER on an entry being hit, DELETE of an invalid entry
   * - ``test=full``
     - Full table, INSERT returning FULL with no hold-off, DELETE then INSERT
       reusing the lowest freed entry, a table of overlapping pairs so that
       neighbouring columns hit together at every column boundary, and a
       DELETE of every entry followed by a key of its prefix
   * - ``test=columns``
     - Every entry filled with a host route whose fields step with the
       column's pair and middle group, then middle group 0 and the first
       column of every middle group deleted and written again, so that every
       column sees a later write of its own middle group and of its own pair.
       After each pass every entry is looked up with its own key and with one
       field taken from a later column of its middle group or from its
       previous prefix. The run fails if an entry was not checked after later
       writes of its bank
   * - ``test=error``
     - Two or more hits within a bank and across banks, BAD_ENTRY,
       BAD_LENGTH, prefixes of length 0 and 32
   * - ``test=core_reset``
     - ``rst_n`` falling between edges under ``key_valid``, one-cycle pulses
       during an INSERT and after the core finished, reset of a populated
       table, a key offered from before E5 and accepted at E6, commands while
       CORE_RESET is 1 and its clearing, CONTROL writes before the fifth
       management edge after the core passes its lock, one-cycle pulses 0
       to 24 ns after a command's request, also while an earlier command
       keeps the core busy, a command in the first allowed management cycle
   * - ``test=core_clock_stop``
     - ``clk`` held low from before the fall of ``rst_n`` (pulses of 40 ns
       and 1 ns) and from four cycles after it (20 ns), ``rst_n`` rising with
       ``clk`` stopped, CONTROL writes and a COMMAND write during 24
       management cycles with ``clk`` stopped (CORE_RESET must stay 1, the
       command is ABORTED), then ``clk`` started, CORE_RESET cleared with
       read-back, lookups of the emptied table, INSERT, READ and lookups.
       Then ``clk`` started after ``rst_n`` rises with 0 to 8 edges and
       stopped again, a CONTROL clear with read-back while it is stopped,
       ``clk`` started once more, INSERT, READ and lookups
   * - ``test=mgmt_reset``
     - ``mgmt_rst_n`` at each phase of a command handshake, a request held
       high through the reset (STALE), a request raised after M4 and
       acknowledged at M5, an interrupted INSERT carried out with its
       original prefix, a 1 ns pulse just after an acknowledge followed by an
       INSERT, an INSERT raised shortly after the reset falls and answered
       STALE, lookups throughout
   * - ``test=random`` (seeds 1 and 2)
     - Random commands and lookups with random gaps in ``key_valid``

The testbench of release 2.0 is the locked testbench of release 1.2. Its
model holds the miss pointer, and it has the two further runs listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Run
     - Covers
   * - ``test=miss``
     - ID with REVISION 1, the miss pointer 0 after power-up, SET_POINTER
       with ENTRY 1023 for six values and READ with ENTRY 1023, each with a
       miss in every cycle from before the request to after the acknowledge
       and no hold-off, hits and multiple hits beside misses under a nonzero
       miss pointer, SET_POINTER and DELETE of table entries leaving the miss
       pointer, BAD_ENTRY for DELETE, SET_POINTER and READ at 768, 769, 805,
       896, 1000, 1021 and 1022 and for DELETE at 1023, with no hold-off,
       and INSERT with ENTRY left at 1023
   * - ``test=miss_reset``
     - Core resets of three cycles and one cycle with a nonzero miss pointer,
       the first key after the reset missing with pointer 0, SET_POINTER and
       READ with ENTRY 1023 cut by a one-cycle core reset at 13 offsets from
       0 to 24 ns after the request (OK or ABORTED, the miss pointer 0
       after), a management reset with a miss in every cycle through it that
       keeps the miss pointer, and a READ with ENTRY 1023 held through a
       management reset and answered STALE

Both design descriptions of release 2.0 (``design.json`` and
``design_1500.json``) list all twelve runs, so the sign-off bench check runs
``miss`` and ``miss_reset`` at both clocks. Run S28 was made before they were
listed and ran the first ten only. The miss pointer's reset term is also
covered by the reset-term assertion, which fails the ``workload`` run when it
is missing (section 11.3).

Release 2.1 runs the testbench on either part. The testbench names its
device by the define ``LPM_DUT``, which ``design_512.json`` sets to
``lpm_slice_512`` and which is ``lpm_slice`` otherwise, and the extra
testbench of the result fields does the same. Each run reads ``ENTRIES`` from
ID and sizes its table and model from it. The cases listed in the following
table, among them those that release 2.0 left open, are added within the
twelve runs, and all three design descriptions list the twelve runs.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Run
     - Added in release 2.1
   * - ``test=miss``
     - One command for every ENTRY from ``ENTRIES`` to 1022, DELETE,
       SET_POINTER and READ in turn, each answered BAD_ENTRY
   * - ``test=columns``
     - Entries ``e``, ``e`` + 128, ``e`` + 256 and ``e`` + 384 given four
       pointers of their own, for ``e`` = 0, 127 and one between, with each
       of the four read back by a lookup and by READ after every write. At
       512 entries they are the four lanes of one next-hop word, and at 768
       two lanes each of two words
   * - ``test=random`` (seeds 1 and 2)
     - ENTRY 1023 named in every block of 20 steps
   * - ``test=miss_reset``
     - A SET_POINTER with ENTRY 1023 left pending across a management reset,
       with the request dropped or held
   * - ``test=core_reset``
     - Every result in test mode alike, since the memories are disabled there

The ``mgmt_reset`` run also raises a SET_POINTER with ENTRY 1023, an INSERT
and a CONTROL write of 1 just after a rising edge of ``mgmt_clk``, with
``mgmt_rst_n`` falling before the next edge, and checks that none of them
has an effect. The ``miss_reset`` run fails if a SET_POINTER with ENTRY 1023
that the port first sampled after the fall is carried out.

In the testbench runs of release 2.1 the twelve runs took 12.6 s on
``lpm_slice`` at 0.740 ns, 12.2 s at the speed grade and 9.3 s on
``lpm_slice_512``, within the 40 s that each design description allows.

Each sign-off configuration runs the testbench at its own ``clk`` period,
0.740 ns or 0.666 ns, which the testbench takes from ``+period_ns``.

The testbench prints the figures below. The sign-off goals hold the first
three to their limits.

======================================== ======================================
Figure                                   Meaning
======================================== ======================================
``lookups_per_kcycle``                   Results per 1,000 cycles in the
                                         sustained window (at least 1,000)
``latency_cycles``                       Largest key to result latency (at
                                         most 9)
``holdoff_cycles``                       Largest run of ``key_ready`` low for
                                         one entry write (at most 600)
``sustain_start_ns``, ``sustain_end_ns`` Sustained window, at least 2,000
                                         cycles of keys every cycle
``idle_start_ns``, ``idle_end_ns``       Idle window, at least 2,000 cycles with
                                         no keys and no requests
======================================== ======================================

The same runs are repeated on the synthesized and the final netlist from
random starts and from all ones, and for coverage and mutants.

11.2 Models
-----------

The command handshake and the update and lookup ordering are model-checked in
Murphi before ``lpm_update`` and ``lpm_reg_port`` are written. The models are
run by ``make model`` with Rumur, outside CI, and no run of a model may take
more than five minutes.

* ``model/murphi/handshake.m`` holds the management port, the update unit's
  command sequencer, the crossing levels with their synchronizer delay, the
  held command and results, the core-reset flag, the STALE rule and the
  settle count, with either reset at any point. It checks that a command runs
  at most once and only as issued, that software never gets another command's
  result, and that a command acknowledged ABORTED never runs afterwards. Its
  liveness runs check that every command ends.
* ``model/murphi/pipeline.m`` holds the update unit and the seven lookup
  stages cycle by cycle, at the smallest size at which a lookup and an entry
  write collide, with only the stalls that this specification states. It
  checks that no lookup sees a half-written entry and that no macro sees two
  accesses at one edge. Its liveness runs check that every command ends and
  that every accepted key returns a result. Three of its runs add SET_POINTER
  and READ with ENTRY 1023 and check that every miss returns a miss pointer
  that its key may see (section 6.7).

A liveness property holds when a state in which it is true can be reached
from every reachable state, so a protocol that stops making progress without
breaking an invariant fails it. Each property was seen to fail once on a
stall planted by a switch of the model.

Each counterexample found by the models becomes a directed case in a
testbench run (LPM Forwarding Slice: Design Review, section 3).

11.3 Project checks
-------------------

The sign-off command covers the testbench on the RTL and netlists, coverage,
mutants, equivalence, crossings, timing in both modes at both corners, and the
layout, grid, IR drop, DRC and LVS. The project's own scripts cover the
remaining targets, as listed in the following table. Each of them is seen to
fail once on a bad input, and fails when it cannot run.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - What it holds
   * - Scan shift
     - A pattern shifted into each of the eight chains in shift mode comes
       out at ``scan_out`` after as many cycles as the chain has flops, equal
       to the pattern or its complement
   * - Four-state reset
     - After each reset, no control output (``key_ready``, ``result_valid``,
       ``result_*``, ``reg_ack``, ``reg_rdata``) is unknown
   * - Withdrawn shape
     - No netlist, LEF or GDS of the slice names ``fakeram7_256x256``
   * - Floorplan and scan targets (CI)
     - Utilization, keep-outs, pin sides, every signal pin at its position
       of release 1.0 (``flow/pin_positions.tcl``) or, in ``lpm_slice_512``,
       at its position in ``flow/pin_positions_512.tcl``, macro orientation,
       chains and routing layers of the placed design and the flow's
       settings
   * - SLVT share
     - At most 25% of cells
   * - Idle ratio (each grade)
     - Standard-cell power in the idle window over that in the sustained
       window, at most 10%, on the routed design, with the bench and the
       power analysis at the grade's core clock. The check also fails when
       the output of a branch gate changes in the idle window
   * - Clock skew and insertion delay (each grade)
     - Port registers within 30 ps of the mean arrival, and the tree's skew
       and insertion delay reported
   * - Hand-off views (each grade)
     - Every view reads back, with the grade's two plain constraint files
       (LPM Forwarding Slice: Integration, section 2)

There is one level, so flat timing across a hierarchy does not apply.

``PART=512`` runs every check on ``lpm_slice_512``, at 0.740 ns only, and
keeps its work in ``build/checks_512/1350``. On that part the floorplan check
also holds the outline to the frozen settings and the spine layout of
section 15.4: each bank flush with its side edge and facing its own channel
of the set width, a spine of at least 21 um that keeps the next-hop macro
and its halos, the register port's registers in their region, and the
buses in bit order over the spine. The view check requires the flat top
alone, with twelve match macros and one ``fakeram7_128x64`` and no module
``lpm_slice``. The self-test plants each of its cases on both parts.

The clock, idle and view checks run once for each grade, with that grade's
constraints, and the others run once on the layout. ``make checks``
runs both grades and keeps the work of each in ``build/checks/1350`` and
``build/checks/1500``. The idle check's log line names the core clock period
at which it ran, for example ``core clock 0.666 ns``, so that the ratios of
the two grades cannot be confused.

Each of these checks, and each of the two assertions of section 8.1 that a
defect could silence, also has a standing fault in the sign-off
configurations of ``lpm_slice`` (``[[fault]]`` in
``signoff/lpm_slice_common.toml``, which both grades include). The
configuration of ``lpm_slice_512`` holds the same faults, aimed at its own
build. A fault plants
one real defect in a copy of the project and its build and runs the check,
which must fail with its own words, or the testbench, which must fail. The
defects are listed in the following table. The idle-ratio and clock faults take minutes each and
are planted only in a release run. In release 1.0 the idle fault tied the
macro gates alone, which the branch gates now hide at idle, so the branch
gates are tied with them.

================================ ==============================================
Check                            Planted defect
================================ ==============================================
Scan shift                       One scan input of the routed netlist left open
Four-state reset                 The port sequencer's state left out of the
                                 management reset (RTL patch, then synthesis)
Idle ratio (release)             The enables of the 19 macro clock gates and of
                                 the four branch gates above them tied to 1
Idle ratio, branch (release)     The enable of bank 1's branch gate tied to 1
Reset-term assertion (bench)     The reset term left out of the update unit's
                                 control gate enable (RTL patch)
Branch-enable assertion (bench)  The encode gate's enable left out of each
                                 bank's branch enable (RTL patch)
Miss pointer reset term (bench)  The reset term left out of the miss pointer
                                 gate's enable (RTL patch)
Floorplan and scan targets       One match macro mirrored in the final DEF
SLVT share                       Every cell of the routed netlist swapped to SLVT
Withdrawn shape                  A macro of the hand-off netlist renamed to the
                                 withdrawn shape
Hand-off views                   ``clk`` moved to the south edge in the
                                 abstract
Clock insertion (release)        150 um of M2 added to the clock branch of one
                                 port register in the extracted parasitics
================================ ==============================================

The four-state reset check has a known gap. With the synchronous reset
removed from the enable of the update unit's clock gate, a core that starts
with that gate closed would never load its reset values, yet the check passed
both netlists of release 1.0. The likely cause, which was not confirmed, is
that the simulator takes an unknown gated clock as an edge, so the registers
behind the gate still load their reset values. The reset-term assertion of
section 8.1 now catches that defect in the testbench runs (``core_reset``,
``core_clock_stop`` and ``mgmt_reset`` fail on it), and it stands as a fault.
The four-state check itself is unchanged.

11.4 Results
------------

The protocol models were run by ``make model`` on four threads, with the
results listed in the following table. Rumur proves liveness after the search
on one thread, so the liveness runs are smaller than the safety runs (Protocol
Models of the Slice, section 1).

================================= ========== ======= ===========
Run                               States     Time    Result
================================= ========== ======= ===========
Handshake                         16,198,692 107 s   No error
Handshake, two core resets        14,299,365 92 s    No error
Handshake, clock stop             16,164,958 91 s    No error
Pipeline                          1,208,184  25 s    No error
Pipeline, two miss commands       1,149,544  20 s    No error
Pipeline, miss and table commands 3,058,428  58 s    No error
Handshake, liveness               6,149,555  146 s   No error
Handshake, two commands, liveness 2,250,183  37 s    No error
Handshake, two resets, liveness   4,702,216  82 s    No error
Pipeline, liveness                262,154    37 s    No error
Pipeline, miss, liveness          262,292    28 s    No error
================================= ========== ======= ===========

With each fix turned off in turn, the models report the expected
counterexample. Without the reset levels on ``reg_ack`` a COMMAND write is
acknowledged without a status, without the core's lock a command runs after a
core reset, and without the ordered waits the core stays locked on a reset
that the port has passed. Without the drain before the next-hop access of
SET_POINTER, the pipeline model finds two accesses to the next-hop macro at
one edge. With a core that never finishes, an abort that is lost, a column
write that never ends or a last key that is dropped, the liveness property
that covers it is reported violated. With the miss pointer loaded when the command is
taken instead of at its finish, a key that misses returns a miss pointer that
it may not see. What the models leave out is listed in
Protocol Models of the Slice, section 5.

The testbench figures from the sign-off bench check on the RTL are listed in
the following table, for runs S52 (0.740 ns) and S53 (0.666 ns).

====================== ================ ========== ==========
Figure                 Limit            0.740 ns   0.666 ns
====================== ================ ========== ==========
``lookups_per_kcycle`` at least 1,000   1,000      1,000
``latency_cycles``     at most 9        7          7
``holdoff_cycles``     at most 600      133        133
====================== ================ ========== ==========

The sign-off mutant check of run S35 caught 30 of 30 mutants drawn over all
modules and 20 of 20 drawn in the control logic, in both configurations,
against 26 and 14 required. Its coverage check measured 99.4% of the RTL's
lines and 97.9% of its branches, against 90% required. These figures are from
the RTL. The netlist runs of section 11.1 are not among them.

One mutant of the release 1.1 draw, the result enable's reset term inverted,
passes every run of the locked testbench, because it changes only the result
fields while ``result_valid`` is 0. The extra testbench
``tests/bench/lpm_result_hold_tb.sv`` checks that those fields are 0 after a
core reset until the first result and hold the last result between results,
and catches it. The mutant check counts extra testbenches except in a release
run, where the locked testbench alone gives 19 of 20 in the control logic.
The release runs of 2.0 (S37 and S38) give the same 19 of 20 at both clocks
and name the survivor as mutant 106, this same reset term inverted
(``rtl/lpm_result.sv``, line 221), as in release 1.1. A check of those
fields in the testbench would test outputs that the interface leaves
unspecified, so none is added, and the mutant stays the listed survivor of a
release run on ``lpm_slice`` (LPM Forwarding Slice: Design Review, section
8). The simulation-only assertions of section 8.1 are not part of the mutant
runs, which read the RTL without assertions.

The mutants are drawn from the RTL, so each RTL change draws a new set. In
run S10 the one mutant not caught held the next-hop macro's enable at 1. That
only raises power, and the bench, which watches the ports alone, cannot see
it. The gap remains, although the set of S13 does not contain that mutant.

The RTL and testbench of release 2.1 draw new sets. On ``lpm_slice`` the
mutant check caught 29 of 30 over all modules and 20 of 20 in the control
logic (S40), and the survivor is again the next-hop macro's enable held at
1. On ``lpm_slice_512`` run S41 caught 29 of 30 and 20 of 20, and measured
99.4% of lines and 97.9% of branches. Its survivor holds a match macro's
clock gate enable at 1, which also only raises power. The result enable's
reset-term mutant is not drawn on ``lpm_slice_512``. The RTL of release 2.2
draws new sets again with the same outcome. Runs S52 and S53 caught 29 of 30
and 20 of 20 on ``lpm_slice`` (19 of 20 in the control logic with the
locked testbench alone), with the next-hop macro's enable held at 1 as the
survivor, and S54 caught 29 of 30 and 20 of 20 on ``lpm_slice_512``, with a
match macro's clock gate enable held at 1. Coverage stays at 99.4% of lines
and 97.9% of branches in all three.

12. Memory Plan
===============

``lpm_slice`` uses 19 macros of two shapes and ``lpm_slice_512`` 13 macros
of two shapes, as listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 22 14 14 14 14

   * - Macro
     - Use
     - Count
     - Words x bits
     - Area (um2)
     - IR budget
   * - ``fakeram7_64x256``
     - Match field tables, 6 per bank
     - 18, or 12 in ``lpm_slice_512``
     - 64 x 256
     - 1,556.1
     - 3 mW each
   * - ``fakeram_256x64``
     - Next-hop pointers of ``lpm_slice``
     - 1
     - 256 x 64
     - 702.2
     - 2 mW
   * - ``fakeram7_128x64``
     - Next-hop pointers of ``lpm_slice_512``
     - 1
     - 128 x 64
     - 361.2
     - 2 mW

A word of a match macro is one row of a field, and its 256 bits are the
bank's columns. A word of the next-hop macro holds four 16-bit lanes, mapped
as in section 5.4. Together the macros take 28,712 um2 in ``lpm_slice``
and 19,034.4 um2 in ``lpm_slice_512``, and they are budgeted at 56 mW and
38 mW for IR analysis.

The original plan used twelve 256x256 macros indexed by key byte. That shape,
``fakeram7_256x256``, is withdrawn in the current memory release. The
technology set-up copies the platform at build time and removes the shape's
LEF, Liberty, layout, models and every configuration line that names it from
the copy, and the flow uses only the copy. The withdrawn-shape check holds
every netlist, LEF and GDS of the slice free of it.

Every pin of the three macros lies on one edge on M4, on the 48 nm track
grid. Simulation uses the project's own models of the three macros, with the
kit's port names. The kit's model of ``fakeram7_128x64`` is an empty black
box, so the testbench and sign-off read the project's model of it. A read
with ``ce_in`` = 1 and ``we_in`` = 0 loads ``rd_out`` at the edge, a write
stores ``wd_in`` unchanged and leaves ``rd_out`` as it was, and ``rd_out``
holds while ``ce_in`` is 0.

13. Release 1.2 and ECO 1
=========================

13.1 Change
-----------

Release 1.2 added the miss pointer (sections 4, 6.7 and 8.1) and the
REVISION field of the ID register, which reads 1. The RTL changes are listed
in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Change
   * - ``lpm_update``
     - Miss pointer register (``u_update.miss_pointer``) and its clock gate
       (``u_update.u_miss_gate``), the ENTRY 1023 override at the inputs of
       the command result registers, the miss pointer gate's enable among
       the gate enables and in the reset-term assertion
   * - ``lpm_result``
     - Miss term ORed into the input of the result pointer register
   * - ``lpm_reg_port``
     - REVISION field of ID (bits 15 to 12) set to 1
   * - ``lpm_slice``
     - Miss pointer from the update unit to the result unit, and the new
       enable in the north branch enable

13.2 ECO 1 of release 1.2
-------------------------

Release 1.2 was made as functional ECO 1 on layout F22, the signed-off routed
layout of release 1.1, so that the cells, placement, clock tree and wiring of
F22 stayed as they were apart from the new cells and the nets that they
touched. The RTL and testbench of release 1.1 were left unchanged, and the
change was held as patches applied to copies of them. A netlist patch, chosen
by simulating both netlists and proved by equivalence, was placed beside its
start cells and routed incrementally, and its 16 flops were stitched into
chain 4. The result was layout E3, with 107 cells added and no cell of F22
moved or removed (run S24). The method, its goals and its runs are described
in Runs E1 to E3 and S22 to S24: ECO 1, Miss Pointer.

Release 1.2 is rebuilt from its own commit (1c0b44e), which holds the ECO
flow, its sign-off configuration and its make targets. The ECO method applies
to release 1.2 only.

13.3 The miss pointer in release 2.0
------------------------------------

Release 2.0 folds both patches into ``rtl/`` and ``tb/`` as they stood, and
the ECO flow is no longer part of the main line. The miss pointer is ordinary
RTL, which is synthesized, placed, stitched into the scan chains and routed
by the normal flow together with the rest of the slice, and it is signed off
with the slice. The testbench is the locked testbench of release 1.2, whose
model holds the miss pointer (section 11.1), and ``miss_gate_unreset`` is one
of the standing faults of section 11.3.

14. Release 2.0 and the 1.5 GHz Speed Grade
===========================================

14.1 Configurations
-------------------

Release 2.0 adds a speed grade that runs ``clk`` at 1.5 GHz. One layout, G3
in release 2.2, is signed off at both clocks, each in a configuration of its
own, as listed in the following table.

============================ ============================== ==============================
Item                         Product                        Speed grade
============================ ============================== ==============================
Core clock                   1.35 GHz (0.740 ns)            1.5 GHz (0.666 ns)
Sign-off configuration       ``signoff/lpm_slice.toml``     ``signoff/lpm_slice_1500.toml``
Locked limits                ``lpm_slice.limits.toml``      ``lpm_slice_1500.limits.toml``
Period file                  ``constraints/grade_1350.sdc`` ``constraints/grade_1500.sdc``
Design description           ``design.json``                ``design_1500.json``
============================ ============================== ==============================

The limits of the speed grade differ from those of the product only in the
period of ``clk``. Everything else that the two configurations use (views,
macros, benches, crossings and standing faults) is held once in
``signoff/lpm_slice_common.toml``. Each design description names its own
period, so the testbench and the power workload of each configuration run at
its clock. Both configurations read one build of the layout and run side by
side in ``make signoff``, and each log ends with its own verdict. From
release 2.1 the configuration of ``lpm_slice_512`` runs beside them
(section 15.1).

14.2 Constraints
----------------

A grade's period file sets ``core_period`` (740 or 666 ps) and is read ahead
of ``constraints/func.sdc`` or ``constraints/shift.sdc``. Both take the period
of ``clk`` in functional mode and every bound of one core cycle from it: the
maximum delays from ``rst_n`` and ``mgmt_rst_n`` to the asynchronous pins, and
those between ``clk`` and ``mgmt_clk``. Until release 1.2 these bounds were a
literal 740. Either file stops with an error when no period file was read
first. In shift mode both clocks stay at 10 ns, and only the bounds of one
core cycle between the clocks follow the grade. The bound on ``scan_en`` as a
crossing is one shift cycle in both grades (section 8.2). For tools that read
one file, ``constraints/grades.mk`` joins the period file and the mode's file
into ``build/constraints/func_1350.sdc``, ``shift_1350.sdc``,
``func_1500.sdc`` and ``shift_1500.sdc``.

Every other target is the same at both clocks. These are the 5% derate, the
22 ps setup and 10 ps hold uncertainty, hold at FF, the port budgets, which
are absolute times and are not scaled with the clock (330 ps at the key
inputs, 300 ps at the result outputs, 2.0 ns at the register port), the
250 MHz management clock, the 100 MHz scan shift, 3% IR drop, at most 25%
SLVT cells, the 10% idle ratio, the outline, the pins and their order, the
signal layers M2 to M7, the latency of 7 cycles against the limit of 9, one
key a cycle, and the hold-off of section 6.1.

14.3 Layout
-----------

Synthesis and the layout read the speed grade's joined constraints, so the
layout is built and repaired at 0.666 ns (``make layout``, under two minutes
on 8 threads). The product's timing is then met with the 74 ps that its
longer cycle adds. Every signal pin is placed at its position in release 1.0
(``flow/pin_positions.tcl``), because the header parser and the next-hop
resolver abut the block there. The first layout of 2.0, G1, let the io placer
choose positions within the pin regions, as releases 1.1 and 1.2 had, and
163 of its 174 signal pins lay elsewhere than in release 1.0. G2 was G1's
flow with the pins fixed, and G3 is the same flow and scripts on the RTL of
release 2.2. On G3 the repair of section 9.7 found setup at the slow corner
at +14.7 ps after routing, below its 25 ps margin, and hold at the fast corner
at +9.7 ps. It moved no clock, swapped two cells to another threshold voltage
and routed 7 nets again, which raised setup to +16.2 ps, still below the
margin. Detailed routing ends with no violation.

Four levers were held in reserve for closing at 0.666 ns: the clock plan, Vt
swaps, placement and the RTL, the last including the two spare latency cycles
of section 4. None of them was needed, because the flow's own repair at
0.666 ns met timing. The RTL is therefore that of release 1.2 apart from the
fold of section 13.3 and the register port change of release 2.2 (section
7.5), and the floorplan, clock tree settings and flow settings are those of
release 1.1 apart from the constraint files that they read.

14.4 Figures
------------

The figures of layout G3 at both clocks are listed in the following table,
with the run that gave each. S52 and S53 stand for the whole sign-off of the
product and of the speed grade on G3, each of which gave SIGNOFF PASS. G3
stands for the flow's log of the layout and for the project's checks (``make
checks``) on its routed layout in run S55, a ``make signoff`` in a clean
clone.

.. list-table::
   :header-rows: 1
   :widths: 46 22 22 10

   * - Figure
     - 0.740 ns
     - 0.666 ns
     - Run
   * - Cells of the synthesized netlist
     - 16,382
     - 16,382
     - S52, S53
   * - Standard cells placed, beside 19 macros
     - 19,649
     - 19,649
     - G3
   * - SLVT, LVT and RVT cells
     - 1,437 (7.3%), 2,251, 15,961
     - 1,437 (7.3%), 2,251, 15,961
     - G3
   * - Utilization at the floorplan check
     - 56.69%
     - 56.69%
     - G3
   * - Die area (limit 57,810 um2)
     - 57,808.7 um2
     - 57,808.7 um2
     - S52, S53
   * - Signal pins at their release 1.0 positions
     - 174 of 174
     - 174 of 174
     - G3
   * - Detailed-route violations
     - 0
     - 0
     - S52, S53
   * - Scan chains (flops)
     - 7 x 311 and 213
     - 7 x 311 and 213
     - G3
   * - Setup slack, func, SS, flow extraction after routing
     - not measured
     - +16.2 ps
     - G3
   * - Hold slack, func, FF, flow extraction after routing
     - not measured
     - +9.7 ps
     - G3
   * - Setup slack, func, SS
     - +83.7 ps
     - +9.7 ps
     - S52, S53
   * - Hold slack, func, FF
     - +10.3 ps
     - +10.3 ps
     - S52, S53
   * - Setup slack, shift, SS
     - +471.8 ps
     - +397.8 ps
     - S52, S53
   * - Hold slack, shift, FF
     - +10.3 ps
     - +10.3 ps
     - S52, S53
   * - Static IR drop, worst rail (VDD)
     - 0.92% (6.41 mV)
     - 0.99% (6.90 mV)
     - S52, S53
   * - Power of the workload at TT, macros included
     - 76.01 mW
     - 77.08 mW
     - S52, S53
   * - Idle over sustained standard-cell power
     - 3.5%
     - 3.4%
     - G3
   * - Port registers of ``clk`` about their own mean, SS (limit 37 ps and 33.3 ps)
     - 14.1 ps
     - 14.1 ps
     - S52, S53
   * - Port registers of ``clk`` from the mean arrival, SS
     - -16.6 to +4.3 ps
     - -16.6 to +4.3 ps
     - G3
   * - Lookups per 1,000 cycles, latency, hold-off (cycles)
     - 1,000, 7, 133
     - 1,000, 7, 133
     - S52, S53

The worst setup path in functional mode runs from ``key_valid`` to the enable
of the ingress clock gate at both clocks. Its slack at 0.666 ns is 74.0 ps
below that at 0.740 ns, the difference of the periods, and hold does not
depend on the period. The worst setup path in shift mode runs from
``command_tag`` of the register port into ``core_tag`` of the update unit, a
crossing under the bound of one core cycle, so it too follows the grade
(section 8.2). The worst hold path at FF, in both modes, is the scan path
from the core reset synchronizer's stage ``srst_stage_q`` into the scan input
of ``key_ready_q``. The power figures include 73.43 mW and 74.32 mW of macro
power, which rests on the macros' Liberty and the budgets of section 12 and
is an estimate. The idle check measured 0.1621 mW over 4.6375 mW at 0.740 ns
and 0.1738 mW over 5.1467 mW at 0.666 ns, so sustained standard-cell power
rises by 11% with the clock and the ratio stays within the 10% limit at both.
The stage slack of section 10 is that of G2.

15. Release 2.1 and the 512-Entry Part
======================================

15.1 Part and configuration
---------------------------

``lpm_slice_512`` is the slice at two banks. Its top, in a file of its own,
holds one ``lpm_slice`` (``u_slice``) with ``BANKS`` = 2 and passes every
port through. The function, ports, register map, pipeline and latency,
modes, scan scheme and branch clock gates are therefore those of
``lpm_slice``. The part differs in its size, its next-hop macro, its ID value
and BAD_ENTRY range (LPM Forwarding Slice: Interface, sections 4.2 and 5.3),
and its layout. It runs ``clk`` at 0.740 ns only, with no speed grade, and
``mgmt_clk`` at 4.0 ns. Its netlist and views are flat under the cell name
``lpm_slice_512`` and hold no module ``lpm_slice``, and every flat instance
name starts with ``u_slice.``.

The files of the part are listed in the following table, beside those of the
product.

============================== ================================ ================================
Item                           ``lpm_slice`` (product)          ``lpm_slice_512``
============================== ================================ ================================
Top                            ``rtl/lpm_slice.sv``             ``rtl/lpm_slice_512.sv``
Design description             ``design.json``                  ``design_512.json``
Sign-off configuration         ``signoff/lpm_slice.toml``       ``signoff/lpm_slice_512.toml``
Locked limits                  ``lpm_slice.limits.toml``        ``lpm_slice_512.limits.toml``
Flow settings                  ``flow/config.mk``               ``flow/config_512.mk``
Pin positions                  ``flow/pin_positions.tcl``       ``flow/pin_positions_512.tcl``
Build folders                  ``build/synth``, ``build/flow``, ``build/synth_512``,
                               ``build/views``                  ``build/flow_512``,
                                                                ``build/views_512``
Clock of synthesis and layout  0.666 ns                         0.740 ns
============================== ================================ ================================

``PART`` selects the part that make builds, 768 by default or 512
(``flow/parts.mk``). ``make layouts`` builds both parts side by side.
``make signoff`` builds both layouts and their views, runs the three
configurations side by side and then the project's checks of each part. The
top file is listed in ``design_512.json`` only. The limits of
``lpm_slice_512`` equal those of the product apart from the cell ceiling of
23,000, the next-hop macro named in the IR budgets and the outline goal of
section 15.7.

``lpm_slice`` is layout G3 at both grades in release 2.2, and the same
``make signoff`` rebuilds and signs it off.

15.2 Next-hop memory
--------------------

The 512 pointers of the part fill one ``fakeram7_128x64`` exactly, 128 words
of four 16-bit lanes, as mapped in section 5.4. The macro takes 361.2 um2
against 702.2 um2 for the ``fakeram_256x64``, which at 512 entries would
leave half its lanes unused. With the twelve match macros the part holds 13
macros of 19,034.4 um2 (section 12).

The map is generated on the size in the result and update units. The
next-hop wrapper, a module of its own up to release 2.0, is now the generate
block ``u_nexthop`` of the result unit. It picks the macro by depth and keeps
the macro's clock gate, so the macro is ``u_result.u_nexthop.u_ram`` in both
parts.

In release 2.1 this change left the netlist and layout of ``lpm_slice`` as
they were. Release 2.2 changes the register port's request term and the
encoding of its sequencer (section 7.5), which both parts share, so each part
is synthesized and laid out again with unchanged scripts, ``lpm_slice`` as G3
and ``lpm_slice_512`` as D5. Equivalence proves, in functional mode, each
part's routed netlist equal to its synthesized netlist and to the RTL of
release 2.2 (runs S52 to S54).

15.3 Size
---------

The first synthesis of ``lpm_slice_512`` at 0.740 ns (``make synth
PART=512``) gave the figures in the following table (Runs D1 to D4 and S39
to S48: the 512-Entry Part, section 2).

======================================= =================
Figure                                  ``lpm_slice_512``
======================================= =================
Cells, synthesis report                 12,096
Cells, sign-off count                   12,083
Registers                               1,771
Vt by cell count, RVT / LVT / SLVT      90.0%, 7.4%, 2.5%
Macros                                  13
======================================= =================

The plan estimated 11,500 cells, from two thirds of the bank logic of
``lpm_slice`` and the shared units. The count is 5% above that estimate and
about half of the limit of 23,000. Synthesis estimated the clock missed by
61 ps with its own wire and clock-tree estimate. The synthesis of
``lpm_slice`` reads a similar miss (63 ps at 0.666 ns) and meets after
layout, so no setting was changed.

The RTL of both parts is frozen with these changes. A later change needs a
reason from a report, a review or a failing test, as the register port change
of release 2.2 had in finding CE-3 (LPM Forwarding Slice: Design Review,
section 3).

15.4 Outline and floorplan
--------------------------

With no outline given, the floorplan script sizes the core at 56% and an
aspect of 1.6 over the die, in steps of eight rows (2.16 um) of core height,
with a core margin of 2.16 um. The first outline, sized from the
synthesized netlist's 1,675.0 um2 of cells, read 57.07% at its first
placement in the floorplan check, outside its band of 56 +-1%, because scan
flops, tap cells, port buffers and repair add about 390 um2 at placement.
The outline was therefore sized again from that placement's 2,064.5 um2
(``LPM_OUTLINE_CELL_AREA``), which gives the next step of core height, and
frozen in ``flow/config_512.mk``. Its figures are listed in the following
table (Runs D1 to D4 and S39 to S48: the 512-Entry Part, section 3).

======================================= ====================================
Item                                    Value
======================================= ====================================
Die                                     252.288 x 157.680 um, 39,780.8 um2
Core                                    247.968 x 153.360 um, 38,028.4 um2
Aspect of the die                       1.6000
Macros                                  19,034.4 um2
Cells at the first placement (D3)       2,066 um2
Utilization at the first placement      55.49% (floorplan check, D3)
======================================= ====================================

The plan gave about 36,700 um2, 242 x 151 um and a spine of about 43 um, as
corrected by the review (LPM Forwarding Slice: Design Review, section 8).
It rested on the 0.131 um2 per synthesized cell of ``lpm_slice`` and left
out the growth at placement, so the core is 3.6% larger and the spine
48.1 um. The part has 0.139 um2 per synthesized cell in its netlist and
0.171 um2 at its first placement.

The floorplan is the spine layout (``LPM_BANK_LAYOUT`` = spine in the part's
flow settings). Its elements are placed as given in the following table.

=========================== ===================================================
Element                     Placement
=========================== ===================================================
Bank 0                      Two three-high columns flush with the west edge,
                            pin edges facing the bank's own channel
Bank 1                      As bank 0, flush with the east edge
Bank channels               33.44 um each
Macro stack                 141.36 um high, with 0.48 um gaps
Spine                       48.088 um, x from 102.100 to 150.188 um, holding
                            the ingress, combine, result and update logic
Next-hop macro              (131.436, 133.920) um in R0, flush with the north
                            core edge against the spine's east side, pins
                            facing west
Clock entry, branch gates   North end of the spine, west of the next-hop macro
Register port registers     Placement region 30 um high at the south end of
                            the spine
=========================== ===================================================

Each channel is the mean width that routed in G2 of release 2.0. The spine
must be at least 21 um wide to take the next-hop macro and its halos
(``LPM_SPINE_MIN``). The register port's 2 ns budgets put no pull on its
registers, and in the first layout, D1, the placer drew them to the middle of
the spine. Layout D2 holds them in the region beside their pins and leaves the
middle of the spine to the lookup logic, and setup at the flow's estimate rose
from +35.9 ps to +65.4 ps. D1 and D2 stand on the first outline, and D3, D4
and D5 on the frozen one (Runs D1 to D4 and S39 to S48: the 512-Entry Part,
section 5). The floorplan of D5 is shown below (``make floorplan-picture
PART=512``).

.. image:: floorplan_512.png
   :width: 600
   :alt: floorplan of lpm_slice_512 with two banks at the side edges and the spine between them

15.5 Pins
---------

The blocks that abut ``lpm_slice_512`` are new, so its pins are its own,
while those of ``lpm_slice`` stay at their positions of release 1.0 (section
9.4). ``scripts/pin_plan.py`` wrote them to ``flow/pin_positions_512.tcl``
from the frozen floorplan, and the floorplan check holds every pin to that
file. Every signal pin is on M5, on every fourth track (0.192 um), in the
order of the following table from west to east.

====== ==================== ====================================================== =====
Edge   x (um)               Ports, west to east                                    Pins
====== ==================== ====================================================== =====
North  109.260 to 124.236   ``key_valid``, ``key_ready``, ``key_addr[0..31]``,     79
                            ``key_tag[0..11]``, ``clk``, ``rst_n``,
                            ``result_valid``, ``result_pointer[0..15]``,
                            ``result_hit``, ``result_error``,
                            ``result_tag[0..11]``
South  117.132 to 135.180   ``scan_in[0..7]``, ``scan_mode``, ``scan_en``,         95
                            ``mgmt_rst_n``, ``mgmt_clk``, ``reg_req``,
                            ``reg_write``, ``reg_addr[0..7]``,
                            ``reg_wdata[0..31]``, ``reg_ack``,
                            ``reg_rdata[0..31]``, ``scan_out[0..7]``
====== ==================== ====================================================== =====

The north group lies above the part of the spine that the next-hop macro
leaves free, and the south group below the register port.

15.6 Sign-off
-------------

Run S54, the whole sign-off of ``signoff/lpm_slice_512.toml`` on layout D5,
gave SIGNOFF PASS, and ``make checks PART=512`` passed on the same layout in
run S55. D5 is the part laid out again on the RTL of release 2.2 with
unchanged scripts. Its ECO stage found no port register group more than
20 ps early and setup and hold within their margins, so it made no change
and, unlike in D4, moved none of the core reset synchronizer's stages
(section 9.7). The targets and the figures are listed in the following
table.

======================================= ================= ================ ======
Target                                  Limit             D5               Run
======================================= ================= ================ ======
Throughput (``lookups_per_kcycle``)     at least 1000     1000             S54
Key-to-result latency                   at most 9 cycles  7                S54
Hold-off of one entry write             at most 600       133              S54
Setup slack, func, SS                   at least 0        +42.5 ps         S54
Hold slack, func, FF                    at least 0        +13.2 ps         S54
Setup slack, shift, SS                  at least 0        +418.0 ps        S54
Hold slack, shift, FF                   at least 0        +13.2 ps         S54
Static IR drop, VDD / VSS               at most 3%        0.99% / 1.10%    S54
Router violations                       none              0                S54
Cells of the synthesized netlist        at most 23,000    12,061           S54
Die area (outline frozen, section 15.4) at most 39,781    39,780.8 um2     S54
Port registers about their own mean     at most 37 ps     12.1 ps (SS)     S54
Port registers from the register mean   at most 30 ps     16.1 ps (SS)     D5
SLVT share of cells                     at most 25%       0.1% (19 cells)  D5
Idle over sustained standard-cell power at most 15%       3.8%             D5
Utilization at the first placement      56%               55.49%           D5
Outline aspect                          1.6               1.6000           D5
Signal pins at ``pin_positions_512``    all 174           174              D5
Withdrawn 256x256 shape in the views    none              none             D5
Mutants caught (all, control)           26/30, 14/20      29/30, 20/20     S54
Coverage (lines, branches)              90%, 90%          99.4%, 97.9%     S54
======================================= ================= ================ ======

The project holds the idle ratio to 10%, within the specification's 15%. D5
in the last column stands for ``make checks PART=512`` on the routed layout.
The sign-off run measures the port registers about their own mean, and the
project's clock check from the mean arrival of all core registers. The
other figures of the layout are listed in the following table.

======================================= ========================== ======
Figure                                  Value                      Run
======================================= ========================== ======
Power of the workload at TT             56.56 mW, of which macros  S54
                                        54.29 mW (estimate)
Standard-cell area                      2,011.3 um2                S54
Setup slack, func, SS, flow estimate    +34.5 ps, no ECO change    D5
Hold slack, func, FF, flow estimate     +13.4 ps, no ECO change    D5
Clock arrival at SS, registers / macros 337.9 / 286.7 ps (mean)    D5
======================================= ========================== ======

The worst setup path at SS is a write-data path into a match macro, from
``write_q`` of bank 1 to ``wd_in[42]`` of its field 0 macro, and at TT and FF
it is the key input into the ingress gate's enable. The worst hold path at
FF, in both modes, is the scan path from ``pointer_q[13]`` into the scan
input of ``core_pointer[12]`` in the update unit. The worst shift setup path
runs from the held command's entry into the update unit's copy, a crossing
under the bound of one core cycle. Figures that touch a macro rest on the
macros' typical-only timing views and are estimates in that part, and so
does the macro power.

15.7 Status
-----------

In release 2.2 ``lpm_slice_512`` is signed off on its frozen outline,
layout D5 (S54), and the outline is a goal of the part's limits on
``die_area_um2``, at most 39,781 um2. The two configurations of
``lpm_slice`` are signed off on G3 (S52 and S53). All three gave SIGNOFF
PASS, and ``make checks`` passed on G3 at both grades and on D5 in run S55,
a ``make signoff`` in a clean clone of the release commit 397e68e, which
gave SIGNOFF PASS in all three configurations. The ``--release`` runs on its
build (S56 to S58) gave SIGNOFF PASS with 12 of 12 standing faults caught in
each, with the figures of S52 to S54. The part's configuration holds the
twelve standing faults of section 11.3 aimed at its own build.

Release 2.1 was commit cd75867, on layouts G2 and D4. ``make signoff`` in a
clean clone of it (S45) gave SIGNOFF PASS in all three configurations and
passed the checks of both parts, and the ``--release`` runs on its build (S46
to S48) gave SIGNOFF PASS with 12 of 12 standing faults caught in each, with
the figures of S40 and S44. These runs are recorded in Runs D1 to D4 and S39
to S48: the 512-Entry Part, section 11.

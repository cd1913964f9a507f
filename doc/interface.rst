.. ============================================================================
.. interface.rst        ports, registers and commands of the LPM slice
.. ============================================================================

=====================================
LPM Forwarding Slice: Interface
=====================================

1. Overview
===========

The slice looks up a 32-bit IPv4 destination address in a table of
``ENTRIES`` disjoint route prefixes, 768 in the part ``lpm_slice`` and 512 in
``lpm_slice_512``, and returns the 16-bit next-hop pointer of the one entry
that matches, or the miss pointer when no entry matches. It accepts one key
in every ``clk`` cycle on a valid/ready link and returns each result exactly 7
cycles after the key was accepted on a valid-only link. The table and the
miss pointer are changed by commands written over a four-phase register port
on the asynchronous management clock ``mgmt_clk``.

Everything that a user of the block can observe is defined here. The internal
structure is described in the specification.

This document describes release 2.1, whose ports, registers and commands
are those of release 1.2. Release 2.1 adds ``lpm_slice_512``, which behaves
as ``lpm_slice`` at every port apart from ``ENTRIES``, the ID value and the
range of ENTRY that names an entry (sections 4.2 and 5.3). The core clock of
``lpm_slice`` is 1.35 GHz (0.740 ns) for the product and 1.5 GHz (0.666 ns)
for the speed grade, and ``lpm_slice_512`` runs at 1.35 GHz only. Every
figure in this document that is given in cycles, the latency and the
hold-offs included, holds at both clocks and in both parts, and REVISION in
ID stays 1. Release 1.2 added the miss pointer, which SET_POINTER and READ
reach with ENTRY 1023, and the REVISION field. With the miss pointer at 0 the
slice behaves at its key, result and register ports exactly as release 1.1,
apart from those two commands and the ID value.

2. Ports
========

The ports, which are the same in both parts, are listed in the following
table. Inputs are sampled on the rising edge of the named clock, and outputs
change after it.

=================== ===== ===== ========= ==========================================
Port                Dir   Width Clock     Function
=================== ===== ===== ========= ==========================================
``clk``             in    1     .         Core clock of the grade (section 1)
``rst_n``           in    1     async     Core reset, active low
``key_valid``       in    1     clk       A key is offered
``key_addr``        in    32    clk       IPv4 destination address
``key_tag``         in    12    clk       Tag, returned with the result
``key_ready``       out   1     clk       The slice accepts a key in this cycle
``result_valid``    out   1     clk       A result is present in this cycle
``result_pointer``  out   16    clk       Next-hop pointer, or the miss pointer
``result_hit``      out   1     clk       At least one valid entry matched
``result_error``    out   1     clk       More than one valid entry matched
``result_tag``      out   12    clk       ``key_tag`` of the key
``mgmt_clk``        in    1     .         Management clock, 250 MHz (4.0 ns)
``mgmt_rst_n``      in    1     async     Management reset, active low
``reg_req``         in    1     mgmt_clk  Register request
``reg_write``       in    1     mgmt_clk  1 for a write, 0 for a read
``reg_addr``        in    8     mgmt_clk  Byte address of the register
``reg_wdata``       in    32    mgmt_clk  Write data
``reg_ack``         out   1     mgmt_clk  Register acknowledge
``reg_rdata``       out   32    mgmt_clk  Read data or command result
``scan_mode``       in    1     static    Test mode, 0 in functional operation
``scan_en``         in    1     clk       Scan shift enable, 0 in functional operation
``scan_in``         in    8     clk       Scan chain inputs (bit 7 on ``mgmt_clk``)
``scan_out``        out   8     clk       Scan chain outputs (bit 7 on ``mgmt_clk``)
=================== ===== ===== ========= ==========================================

``scan_mode``, ``scan_en`` and ``scan_in`` must be held at 0 in functional
operation. ``scan_out`` is 0 whenever ``scan_mode`` is 0.

3. Key and Result Links
=======================

3.1 Key link
------------

A key is accepted at a rising edge of ``clk`` at which ``key_valid`` and
``key_ready`` are both 1. The cycle before that edge is cycle 0 of the key.
``key_addr`` and ``key_tag`` are taken at the same edge. ``key_ready`` comes
from a register, so it never depends on ``key_valid`` in the same cycle.
``key_valid`` may be asserted or withdrawn at any time, and the key may change
while ``key_ready`` is 0.

``key_ready`` is 1 in every cycle except these:

* while the core is in reset, as described in section 6;
* while the update unit holds lookups off for a macro access (section 5.4).

3.2 Result link
---------------

For every accepted key, ``result_valid`` is 1 in exactly one cycle, cycle 7 of
that key, together with the fields below. Results leave in the order in which
the keys were accepted, one per cycle at most. The link has no ready, so the
receiver must take a result in every cycle in which ``result_valid`` is 1.
The other result outputs are unspecified while ``result_valid`` is 0.

The result fields are defined in the following table. An entry matches when
it is valid and the address agrees with its prefix in the first ``length``
bits (bit 31 first).

========================= ================ ================ ==================
Matching valid entries    ``result_hit``   ``result_error`` ``result_pointer``
========================= ================ ================ ==================
none                      0                0                miss pointer
exactly one, entry ``e``  1                0                pointer of ``e``
two or more               1                1                0
========================= ================ ================ ==================

Software keeps the prefixes disjoint, so two or more matches indicate a fault
in the table contents. The slice detects it both within a bank and across
banks. A prefix of length 0 matches every address.

The miss pointer is a 16-bit value held in the core. It is written by
SET_POINTER with ENTRY 1023 (section 5.1) and cleared by a core reset
(section 6.1), and the order of a change against lookups is given in section
5.5. In release 1.1 a miss always returned pointer 0.

4. Register Port
================

4.1 Handshake
-------------

The port uses a four-phase handshake on ``mgmt_clk``. The requester raises
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, and
holds all four until ``reg_ack`` is 1. The port raises ``reg_ack`` with
``reg_rdata`` valid. The requester then lowers ``reg_req``, and the port
lowers ``reg_ack`` at the first rising edge of ``mgmt_clk`` at which it samples
``reg_req`` low. A new request may be raised once ``reg_ack`` is 0.

For every access except a write to COMMAND, ``reg_ack`` rises at the first
rising edge of ``mgmt_clk`` that samples ``reg_req`` high. A write to COMMAND
is acknowledged when the command has completed in the core (section 5). A
write other than to COMMAND is acknowledged with ``reg_rdata`` = 0.
``reg_rdata`` holds its value until the next acknowledge.

4.2 Registers
-------------

The registers are listed in the following table. Addresses are byte addresses
of 32-bit registers. A read of an address that is not listed returns 0, and a
write to it is acknowledged and has no effect. Bits not listed read as 0.

======= ============ ===== ========== ==========================================================
Address Name         Type  Reset      Fields
======= ============ ===== ========== ==========================================================
0x00    ID           RO    by part    [31:16] 0x4C50, [15:12] REVISION, [9:0] ``ENTRIES``
0x04    PREFIX       RW    0          [31:0] prefix of INSERT, bit 31 first
0x08    LENGTH       RW    0          [5:0] prefix length of INSERT
0x0C    ENTRY        RW    0          [9:0] entry of DELETE, SET_POINTER and READ, 1023 for
                                      the miss pointer
0x10    POINTER      RW    0          [15:0] pointer of INSERT and SET_POINTER
0x14    COMMAND      WO    .          [1:0] opcode, see 5.1. Reads return 0
0x18    RESULT       RO    0          Result word of the last command, see 5.2
0x1C    CONTROL      RW1C  1          [0] CORE_RESET, see section 6
======= ============ ===== ========== ==========================================================

The ID value of each part is given in the following table. Bits 11 and 10
read 0, and software tells the parts apart by ``ENTRIES``.

================= ========= ==========
Part              ENTRIES   ID
================= ========= ==========
``lpm_slice``     768       0x4C501300
``lpm_slice_512`` 512       0x4C501200
================= ========= ==========

REVISION is 1 from release 1.2 on and 0 in release 1.1, whose parts read
0x4C500300. A write to a read-only register has no effect. The Reset column
gives the value after a management reset, except for CONTROL, which a
management reset does not change and which is 1 after power-up (section
6.1).

5. Commands
===========

5.1 Command set
---------------

A command is started by writing its opcode to COMMAND. Its arguments are the
values of PREFIX, LENGTH, ENTRY and POINTER at that write. The port
acknowledges the write when the command is complete, and returns the result
word of 5.2 on ``reg_rdata``. The same word is then readable in RESULT. Only
one command is in progress at a time, because the port takes no other request
until it has acknowledged the write.

The commands are listed in the following table.

====== ============= ====================================================================
Opcode Name          Action
====== ============= ====================================================================
0      INSERT        Allocates the lowest-numbered invalid entry, writes its prefix
                     (PREFIX, LENGTH) and pointer (POINTER), and then sets it valid
1      DELETE        Clears the valid bit of entry ENTRY
2      SET_POINTER   Writes POINTER as the pointer of entry ENTRY, valid or not. With
                     ENTRY 1023 it writes POINTER to the miss pointer
3      READ          Returns the valid bit and the pointer of entry ENTRY. With ENTRY
                     1023 it returns the miss pointer
====== ============= ====================================================================

5.2 Result word
---------------

The result word has the following fields.

======= ========= ===============================================================
Bits    Field     Meaning
======= ========= ===============================================================
[3:0]   STATUS    Status code, see the table below
[13:4]  ENTRY     INSERT: the allocated entry. Others: the ENTRY argument
[14]    VALID     INSERT: 1. ENTRY 1023: 0. Others: the entry's valid bit before
                  the command
[15]    .         0
[31:16] POINTER   READ: the entry's pointer, or the miss pointer with ENTRY 1023.
                  Others: 0
======= ========= ===============================================================

With STATUS other than OK, every field except STATUS is 0, except ENTRY for
BAD_ENTRY, which holds the argument. The status codes are listed below.

==== =========== =====================================================================
Code Name        Meaning
==== =========== =====================================================================
0    OK          The command was carried out
1    FULL        INSERT found no invalid entry. Nothing was changed
2    BAD_ENTRY   ENTRY is out of range for the command (section 5.3). Nothing was
                 changed
3    BAD_LENGTH  LENGTH is above 32. Nothing was changed
4    ABORTED     A core reset occurred while the command was pending, or CORE_RESET
                 was 1 when COMMAND was written. See section 6
5    STALE       The request was still high when the port left a management reset,
                 and had no effect after the reset. The acknowledge has no effect,
                 and RESULT keeps its value. A COMMAND write that the port took
                 before ``mgmt_rst_n`` fell may have been carried out (section 6.2)
==== =========== =====================================================================

A STALE acknowledge can answer any request, read or write. Its ``reg_rdata``
is the value 5.

5.3 Argument rules
------------------

Bits of PREFIX beyond the first LENGTH bits are ignored. An INSERT with
LENGTH above 32 returns BAD_LENGTH. INSERT checks LENGTH before looking for a
free entry, and it takes no ENTRY.

The ENTRY argument of DELETE, SET_POINTER and READ falls in one of the three
ranges given in the following table.

======================= ============= ================= =========================================
ENTRY                   ``lpm_slice`` ``lpm_slice_512`` Outcome
======================= ============= ================= =========================================
Below ``ENTRIES``       0 to 767      0 to 511          Names an entry
``ENTRIES`` to 1022     768 to 1022   512 to 1022       BAD_ENTRY
1023                    1023          1023              SET_POINTER and READ act on the miss
                                                        pointer and return OK. DELETE returns
                                                        BAD_ENTRY
======================= ============= ================= =========================================

In release 1.1 every ENTRY at or above ``ENTRIES``, 1023 included, returned
BAD_ENTRY.

5.4 Effect on lookups
---------------------

An INSERT holds ``key_ready`` low for at most 140 consecutive cycles.
SET_POINTER and READ of an entry hold it low for at most 16 cycles. DELETE,
SET_POINTER and READ with ENTRY 1023, and every command that returns a status
other than OK, do not hold it low. While ``clk`` runs, the hold-off ends
before the acknowledge. Once accepted, a key is never delayed, so every
result leaves in cycle 7 of its key whether or not a command is running.

5.5 Order between commands and lookups
--------------------------------------

The outcome wherever a command and a lookup meet on one entry, one macro or
one resource is given in the following table. "Before" and "after" refer to
the edge at which the key is accepted.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - INSERT of entry ``e``
     - Keys accepted before ``key_ready`` falls for the INSERT never match
       ``e``. Keys accepted after it rises again see ``e`` valid with its new
       prefix and pointer
   * - DELETE of entry ``e``
     - The valid bit is cleared at one edge, with no hold-off. Keys accepted
       before ``reg_req`` rises for the COMMAND write still match ``e`` and
       return its old pointer. Keys accepted after ``reg_ack`` rises never
       match ``e``. For keys in between the order is free
   * - DELETE of an invalid entry
     - STATUS OK, VALID 0. Nothing changes
   * - SET_POINTER of entry ``e`` while keys hit it
     - Keys accepted before ``key_ready`` falls return the old pointer, keys
       accepted after it rises return the new one
   * - SET_POINTER of an invalid entry
     - STATUS OK, VALID 0. The pointer is written. An INSERT that later takes
       the entry writes its own pointer
   * - SET_POINTER with ENTRY 1023 while keys miss
     - The miss pointer changes at one ``clk`` edge, as a whole, with no
       hold-off. Keys accepted before ``reg_req`` rises for the COMMAND write
       return the old value. Keys accepted after ``reg_ack`` rises return the
       new value. For keys in between the order is free, but each result
       carries the old or the new value whole, never a mix of their bits.
       Hits and errors are not affected
   * - READ while keys hit the entry
     - No effect on the results
   * - READ with ENTRY 1023 while keys miss
     - No effect on the results, and no hold-off
   * - Core reset during SET_POINTER with ENTRY 1023
     - The reset wins. The miss pointer is 0 after the reset whatever status
       the command returns. The command returns ABORTED, or OK when it was
       acknowledged before the port saw the reset (section 6.1)
   * - INSERT into a full table
     - STATUS FULL, no hold-off, nothing changes
   * - Two INSERTs of the same prefix
     - Both are carried out. Lookups of that prefix then return
       ``result_error`` = 1
   * - Lookup during a column write
     - Cannot occur, because ``key_ready`` is 0

The allocated entry of an INSERT is the lowest-numbered entry that is invalid
when the COMMAND write reaches the core. An entry freed by DELETE can be
allocated by the next INSERT.

6. Resets
=========

6.1 Core reset
--------------

``rst_n`` may fall at any time. From the moment it falls, ``key_ready`` and
``result_valid`` are 0, with no clock edge needed, so no key is accepted at
the edge after it falls. The core clears every valid bit, so the table is
empty, and drops every key in flight without a result. It also sets the miss
pointer to 0, so every miss accepted after the reset returns pointer 0 until
the next SET_POINTER with ENTRY 1023. The pointer memory is not cleared.

Let E1, E2, ... be the rising edges of ``clk`` after ``rst_n`` rises.
``key_ready`` is 0 until E5 and 1 from E5 on, unless a command holds lookups
off, so the first key can be accepted at E6. While ``clk`` runs, ``rst_n``
must be low for at least one ``clk`` cycle, and must not rise within 20 ps of
a rising edge of ``clk``.

``clk`` may stop and start again at any point while ``rst_n`` is low and
after it rises, as at power-up with a late core PLL. It need only run
eventually. ``key_ready`` and ``result_valid`` stay 0 until E5, and the port
goes on seeing the core in reset until the core has passed its lock (below),
so CORE_RESET stays 1 and every COMMAND write is answered ABORTED until then.
The core's registers are reset at the third rising edge of ``clk`` after
``rst_n`` falls, so with ``clk`` stopped at the fall, a command that the core
holds can advance by two edges after ``clk`` starts again.

A core reset, however short, sets CONTROL.CORE_RESET. While CORE_RESET is 1:

* a write to COMMAND is acknowledged with STATUS ABORTED at the second rising
  edge of ``mgmt_clk`` that samples its request, and is not sent to the core;
* a command that was sent to the core before the reset is acknowledged with
  ABORTED, whether the core had finished it or not, and is never carried out
  after the reset.

The port learns of a core reset through a synchronizer, so CORE_RESET is 1 no
later than the fourth rising edge of ``mgmt_clk`` after ``rst_n`` falls. A
COMMAND write that is pending when ``rst_n`` falls, or that is first sampled
by the fourth rising edge of ``mgmt_clk`` after the fall, is acknowledged by
that edge, or at the second edge that samples it if that is later. A
command acknowledged before that edge may return its own status, OK
included, although the reset has since cleared the table and the miss
pointer. CORE_RESET then reads 1, and the next COMMAND write is answered
ABORTED, so software always learns of the reset before its next command is
carried out.

After a core reset the core takes no command until the port has seen the reset
and software has cleared CORE_RESET. A command can therefore never be carried
out after a core reset of which software has not been told.

Such a command may have been carried out in part or in full before the reset.
The reset clears every valid bit, so its only lasting effect can be a pointer
written to an entry by an INSERT or a SET_POINTER. A READ of that entry may
then return either the old pointer or the command's pointer. A SET_POINTER
with ENTRY 1023 leaves no lasting effect, because the reset clears the miss
pointer.

Software clears CORE_RESET by writing 1 to CONTROL bit 0. The write has effect
only once the port sees the core out of reset, which it does only after the
core has seen the reset and CORE_RESET = 1 through its synchronizer and so
has passed its lock. The core passes its lock at E7 at the earliest, and no
later than E7 or the fourth rising edge of ``clk`` after the third rising
edge of ``mgmt_clk`` after ``rst_n`` falls, whichever is later. A CONTROL
write sampled at or after the fifth rising edge of ``mgmt_clk`` after the
core passes its lock clears the bit, and an earlier one leaves it 1. Software
therefore reads CONTROL after the write and repeats the write until
CORE_RESET reads 0. CORE_RESET is 1 after power-up, because ``rst_n`` is
asserted then, so software clears it once before its first command. A
management reset does not change CORE_RESET.

6.2 Management reset
--------------------

``mgmt_rst_n`` may fall at any time. From the moment it falls, ``reg_ack`` is
0 and the port takes no request, with no clock edge needed. The reset reaches
the port's registers at the third rising edge of ``mgmt_clk`` after the fall,
so that every register enters reset at the same edge, and there PREFIX,
LENGTH, ENTRY, POINTER, RESULT and ``reg_rdata`` return to 0. Lookups
continue, apart from the hold-off of a command that the port took before the
fall (section 5.4). A management reset alone does not change the miss
pointer.

A request that the port first samples after ``mgmt_rst_n`` has fallen has no
effect. It writes no register, launches no command and leaves CONTROL as it
is. A COMMAND write that the port took at an edge before the fall is not
stopped. The port can still launch it to the core before the reset reaches
its registers.

A command that the core has taken is carried out completely with the
arguments that it was sent with, and its result is discarded. Software can
find the outcome with READ, of the entry or, for a SET_POINTER with ENTRY
1023, of the miss pointer. A write to COMMAND after the reset is acknowledged
only once the core has finished any such command.

Let M1, M2, ... be the rising edges of ``mgmt_clk`` after ``mgmt_rst_n``
rises. The port is in reset from the fall of ``mgmt_rst_n`` until M4. A
request whose ``reg_req`` is still 1 at M4 is acknowledged with STATUS STALE
at M5, and nothing else happens. STALE means that the request had no effect
after the reset. A COMMAND write that the port took before the fall may have
been carried out all the same, and it is not carried out a second time.
Software finds its outcome with READ. A request raised after M4 is accepted
normally, and is acknowledged at M5 if it is not a COMMAND write.
``mgmt_rst_n`` may be low for any time, however short, and must not rise
within 100 ps of a rising edge of ``mgmt_clk``.

6.3 Both resets
---------------

The two resets are independent. Either may be asserted while the other is
not, and every case in 6.1 and 6.2 holds whatever the other domain does.

7. Test Mode
============

With ``scan_mode`` = 1 the reset synchronizers are bypassed, so ``rst_n`` and
``mgmt_rst_n`` reset their domains directly, and the memories are disabled.
With ``scan_en`` = 1 as well, the eight chains shift on ``clk`` (chains 0 to 6)
and ``mgmt_clk`` (chain 7), from ``scan_in[i]`` to ``scan_out[i]``. A chain's
output may be the complement of its input, because the scan flip-flop has only
an inverted output.

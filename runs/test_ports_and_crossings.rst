.. ============================================================================
.. test_ports_and_crossings.rst   crossings, test ports and test nets
.. ============================================================================

=============================================
Runs F5 to F11: Crossings and Test Ports
=============================================

These runs closed the misses of sign-off run S1 (``signoff_first.rst``). Each
was judged by a partial sign-off run of the checks concerned on its routed
layout (``--only crossings,sdc,constrained,exceptions,clocks,electrical``).

1. Crossings (F5, F6)
=====================

The crossing check traced ``rst_n`` and ``mgmt_rst_n`` into 1,215
registers. Synthesis had built each reset synchronizer's scan-mode select as
an AO222 with a consensus term, so the reset input stayed live with
``scan_mode`` held at 0:

.. code-block:: text

   AO222x2 _08_ (.Y(arst_n), .A1(scan_mode), .A2(rst_n_in), .B1(_port1_), .B2(_04_),
                 .C1(rst_n_in), .C2(_04_))

Keeping ``lpm_reset_sync`` as a module of its own (F5) did not help, since
synthesis moved the select out through new ports. The select is now an
inverter and an AO22 kit cell in the wrapper, which synthesis keeps as drawn.
The crossing check then passed (F6), 7 of 7 items, with the listed reset,
synchronizer and held-data crossings. In F6 the clock-tree script had tapped
some macro gates from the clock port's own net, which left 382 ps of slew at
``clk`` and setup at +4.6 ps. The port net is no tap since F7.

2. Test ports (F8 to F11)
=========================

The functional SDC had given the scan ports 0 ns delays, which no port limit
allows in functional mode, and which made each chain's last flop a port
register (51 ps from the mean arrival). The table below gives the steps and
what each partial run reported.

=== ============================================ ===============================================
Run Change                                       Result
=== ============================================ ===============================================
F8  scan_in held at 0, false path to scan_out    sdc passes; constrained fails (scan_out has no
                                                 output delay); the false path matches no path
F10 scan_out gated by scan_mode at the chain end constrained, exceptions, sdc and clocks pass;
                                                 electrical fails: scan_out meets the AND gate
                                                 with no buffer
F11 a buffer between the gate and the port       electrical passes
=== ============================================ ===============================================

3. Test-enable slew
===================

In S1, 38 test-enable pins exceeded the 320 ps slew limit (worst 352 ps on a
clock gate). Stronger scan_en leaves did not clear it: the clock gates joined
a leaf at stitching, and the macro gates then moved beside their macros, which
left 31 pins at up to 400 ps in F8. Each clock gate now gets a buffer of its
own beside it, fed from the trunk of its nearest leaf, and the electrical
check passed in F10.

4. Global route overflow (F9)
=============================

The global router ends with a few hundred overflowed tracks, most on M6. A run
with the M6 straps at twice the pitch (10.8 um) gave the same M6 overflow (266
tracks) and 499 in all, so the straps are not the cause, and the pitch was put
back. Detailed routing closes every run with no violation. The overflow stays
listed in ``signoff/pending``.

.. ============================================================================
.. stage_timing.rst     setup slack of each pipeline stage at SS
.. ============================================================================

======================================
Stage Timing of Run F12
======================================

The worst setup slack of each stage of the lookup pipeline and of the column
write is given in the following table, for the final layout of run F12 (F13 repeats it), at
the SS corner with the flow's extracted parasitics, propagated clocks, 5% OCV
(10% on the macros) and 22 ps of uncertainty. It was written by
``make report-stages``. The figures rest on the macros' typical-only timing
views, so the paths that touch a macro are estimates. The plan's estimates of
the same margins are in the specification, section 10.

=============================== ========== ==================================================================
Stage                           Slack (ps) Worst path
=============================== ========== ==================================================================
Key input to ingress            142.8      ``key_addr[26]`` to ``u_ingress.lookup_address[26]``
Ingress to bank address         187.1      ``u_ingress.lookup_address[12]`` to ``u_bank[0].u_match.row_address_q[3][2]``
Bank address to macros          156.2      ``u_bank[2].u_match.row_address_q[0][3]`` to ``addr_in[3]`` of field 0
Macro read to hit register      154.7      ``rd_out[225]`` of bank 1 field 4 to ``hit_vector[225]``
Write data into macros          55.9       ``u_bank[1].u_match.column_low_q[0]`` to ``wd_in[248]`` of field 3
Bank encode                     67.1       ``u_bank[1].u_match.hit_vector[15]`` to ``u_bank[1].u_encode.column[1]``
Next-hop address                115.8      ``u_bank[0].u_encode.column[6]`` to the next-hop ``addr_in[6]``
Next-hop read to result         310.3      next-hop ``rd_out[42]`` to ``u_result.result_pointer[10]``
Result and key_ready outputs    108.5      ``u_result.result_pointer[10]`` to ``result_pointer[10]``
Free-entry search               89.8       ``u_bank[1].u_match.quarter_q[1]`` to ``slice_index_q[0][3]``
=============================== ========== ==================================================================

The key input path, which the plan review found at 34 ps of margin with the
ingress register enabled through select gates (DR-5), has 142.8 ps with the
register loaded on the registered ``key_ready`` alone. The write data of the
column write and the bank encode have the least margin, as the plan expected,
and no stage needed the two spare latency cycles.

Register names of synthesized arrays, and the rtl group
=======================================================

Question: why the sign-off group rtl failed on the routed database of make_signoff_be8d317 (80 macro inputs, 59
outputs and 6,021 of 18,047 register next states different, 496 RTL registers without a partner) while equiv passed
on the same netlist.

Cause, read from the check's points.txt of that run and from the synthesized netlist: Yosys's memory passes turned
each register array (``logic [14:0] events_left [8]`` and the like) into a memory, widened its words and mapped it to
flip-flops named after the wide words. ``u_cmd_table.events_left[0][27]`` in the netlist held element 1, bit 12 of
the RTL's array, and ``events_left[7]`` did not appear at all. The check partners registers by name first, so it
compared wrong pairs, which then spread to everything they feed. The netlist itself was right: equiv, which compares
the final netlist with the synthesized one, passed.

Change (flow/synth.tcl, commit be9385f): synthesis maps register arrays to flip-flops before the coarse passes
(``synth -run :coarse; memory_collect; memory_map; synth -run coarse:fine``), so every flip-flop keeps its element's
name (``events_left[7][14]``). The synthesized area moved from 23,429.8 to 23,407.4 um2 (Yosys's estimate).

Run ``rtl_names``: synthesis at commit be9385f, the floorplan database (before scan swap, placement and tree), and
``signoff run --only rtl`` on it with a scratch configuration that names that database:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 588 s
           note: compared only with scan_en = 0, scan_mode = 0
           note: not a full proof: 179 of 57997 compare points rest on 20000 random cycles
                 (u_axi_rd.burst_tags[0][3], u_axi_rd.burst_tags[0][4], u_axi_rd.burst_tags[1][3] and 176 more)
           note: always X in the RTL's random cycles, so not compared there: m_axi_awaddr[9], m_axi_awaddr[10],
                 m_axi_awaddr[11], m_axi_awaddr[12], m_axi_awaddr[13] and 586 more

Not shown by this run: rtl on the routed database of the new synthesis (the whole run make_signoff_4c9c026 gives it).
The 591 points that stay X in the RTL's random cycles are not compared by the check; the bench covers those paths
only through its own tests.

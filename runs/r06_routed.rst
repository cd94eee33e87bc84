r06: first clean detailed route
===============================

Commit da5870b, from synthesis to a filled, extracted and streamed
database, without the ECO. The one change against r05 is the spine's wire
rule, which now widens only M6 and M7 and keeps double spacing on M4 and
M5.

Figures
-------

=================================  ===============  ===============
figure                             r05              r06
=================================  ===============  ===============
core (um)                          314.12 x 75.33   314.12 x 75.33
setup WNS at SS after GRT repair   -15.9 ps         -32.9 ps
hold WNS at FF after GRT repair    -3.0 ps          -53.5 ps
global route overflow              0                0
wire length after GRT              714,962 um       711,708 um
detailed-route violations          15 after 20      0 after 5
detailed-route time (8 threads)    .                20 min
utilization, final database        .                51.8%
=================================  ===============  ===============

Final timing on the extracted database (``build/final/timing.*.rpt``)::

    Final timing, func mode, extracted parasitics
      SS  setup WNS    -45.7 ps  TNS     -773.2 ps  hold WNS    -41.8 ps
      FF  setup WNS    165.5 ps  TNS        0.0 ps  hold WNS    -58.5 ps
    Final timing, shift mode, extracted parasitics
      SS  setup WNS    209.8 ps  TNS        0.0 ps  hold WNS    -87.0 ps
      FF  setup WNS    308.5 ps  TNS        0.0 ps  hold WNS    -66.6 ps

The whole ``signoff run`` on this database passed lock, design, size,
placement, macros, grid, routing, drc, lvs, bench and coverage, and could
not read the final netlist, in which a tree buffer and its output net
shared a name (``clock_balance_1``).

.. image:: img/r06_routed.png

Diagnosis
---------

* The rule change removed all 15 of r05's M5 violations, and the router
  converged in five iterations.
* The worst setup path is the 800 ps bound from the drain queue's words
  (``host_clk``) to ``u_line_cam.drained_tags`` (``core_clk``). A clone
  buffer on that path drives 19 loads over a long wire (214 ps).
* Hold misses in func mode are on scan inputs of ``u_line_cam.lq_data``,
  whose leaf comes 128 ps later than the launching CAM entries. The leaf's
  input wire crosses the merge lanes ML2 and ML3: its driver sits east of
  the lanes at x = 200 um and the leaf buffer west of them at x = 172 um,
  and the wire reads 36 fF, 56 ps and a 188 ps slew at SS::

      8   41.6   26.1   18.6 1286.8 ^ clkbuf_3_0__f_clock_spine_core_2_2_regs/Y
             187.8   56.4 1343.2 ^ clkbuf_leaf_71_clock_spine_core_2_2_regs/A
     20    9.3   29.9   42.4 1385.6 ^ clkbuf_leaf_71_clock_spine_core_2_2_regs/Y

  The tree builder clusters its leaves by distance alone, with the lanes
  between them, and the balance step, which works on placement estimates,
  does not see the routed detour.
* Utilization on the final database is 51.8% against 54%: the cells grew
  by 1.200 over the synthesized area, not the 1.264 measured in r04. The
  outline is fixed from this figure (doc/plan.rst).
* The ECO on this database first stopped in the resizer: buffer removal
  crashed in its slew estimate, and rebuffering stopped with RSZ-0074
  (no global routes on the routed database). With the design routed
  globally first and setup repair limited to sizing, it took setup at SS
  from -45.7 to +1.6 ps with 12 resized cells, and hold from -58.5 ps to
  met with 245 buffers, before routing; the routing of that ECO was not
  run on this database.

Not checked here: the clock report, IR drop and the timing items of
``signoff``, which need the final netlist.

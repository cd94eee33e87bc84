r07: fixed outline, ECO and the whole sign-off run
==================================================

Commit 304a0c4, from synthesis to the final database, GDS and the whole
``signoff run`` (build/signoff/staysail_awb, written to runs/signoff.csv by
``--record``). Against r06:

* The outline is fixed from r06 by the plan's formula: core 308.45 x
  73.71 um, die 312.77 x 78.03 um.
* The synthesized netlist keeps the RTL's bus ports, and tree nets are
  named apart from their buffers, so ``signoff`` reads the final netlist.
* The ECO runs as one round: slew, setup and hold repair in func, hold
  repair in shift, then the whole design routed again from new global
  routes.

Figures
-------

===================================  ================  ================
figure                               routed, no ECO    final, after ECO
===================================  ================  ================
setup WNS at SS, func (TNS)          -9.2 ps (-25.6)   -7.4 ps (-13.7)
hold WNS at FF, func                 -3.3 ps           -1.7 ps
hold WNS at FF, shift                -3.3 ps           -3.0 ps
setup WNS at SS, shift               +186.3 ps         +173.2 ps
detailed-route violations            0 after 5         0
utilization, final database          53.9%             54.0%
cells (taps, fillers aside)          56,740            56,829
SLVT share                           3.8%              3.8%
===================================  ================  ================

Global route: 0 overflow and 710,287 um of wire; setup at SS went from
-134.4 to -26.3 ps in repair on the global routes. Detailed route took
28,128 violations to 0 in five passes (35 minutes on 8 threads, with
other runs beside it). The ECO changed 95 cells (76 slew buffers, a
resized cell and 18 hold buffers in the two modes) and its route ended
with no violation.

Clock report on the final database (``make clock-report``), SS::

    FAIL func SS core_clk core insertion 382.0 ps, limit 350 ps
    PASS func SS core_clk core skew 70.6 ps, limit 80 ps
    FAIL func SS host_clk host insertion 354.9 ps, limit 350 ps
    FAIL func SS host_clk host skew 90.9 ps, limit 80 ps
    PASS func SS fab_clk fab insertion 344.6 ps, limit 350 ps
    PASS func SS fab_clk fab skew 12.5 ps, limit 80 ps
    FAIL shift SS scan_clk core insertion 388.6 ps, limit 350 ps
    FAIL shift SS scan_clk host insertion 411.2 ps, limit 350 ps
    FAIL shift SS scan_clk fab insertion 371.9 ps, limit 350 ps
    FAIL func TT host_clk host skew 80.7 ps, limit 80 ps

Every other figure passes: all insertion at FF and TT, core and fab skew
in every mode and corner, and host skew at FF (76.1 ps).

Sign-off run::

    PASS  lock, size, structure, placement, design, bench, crossings,
          equiv, coverage, grid, lvs, parasitics, corners, macros, power,
          mutants, rtl, exceptions, sdc, constrained, routing, goals
    FAIL  electrical   9 of 19 items passed
            fail slew/func/SS: 12 pins over; worst u_host_occ.cell_51_/B 0.3645 ns (at most 0.32)
            fail port_buffers: 11 ports meet logic with no buffer or pad between
    FAIL  slack        55 of 60 items passed
            fail setup/func/SS: -0.007395 ns, 3 of 31893 endpoints miss
            fail hold/func/FF: -0.001663 ns, 5 of 31870 endpoints miss
            fail hold/shift/FF: -0.002984 ns, 11 of 31699 endpoints miss
    FAIL  drc          3 of 5 items passed (M6.W.3: 2, M7.W.3: 8)
    FAIL  gatesim      23 of 24 items passed (final/test=host_reset)
    FAIL  ir           drop/VDD 5.8567 %, drop/VSS 5.4481 % (at most 3)
    FAIL  clocks       15 of 21 items passed (tree/*, slew/*/TT 144.89 ps)
    figures: synth_cells=54839 die_area_um2=24405 core_area_um2=22736
      cell_area_um2=10139 wire_length_um=5.7768e+05 power_mw=74.867
    SIGNOFF FAIL staysail_awb (not signed off): 22 passed

Every failing item now has a row in signoff/pending. Against the same
run without the ECO (final database of the routed run, same commit), the
ECO took slew misses from 183 pins to 12 at SS, setup from -9.2 to
-7.4 ps and hold at FF from -3.3 to -1.7 ps in func.

.. image:: img/r07_routed.png

Diagnosis
---------

* The remaining setup miss is the 800 ps bound from the drain queue's
  words to ``u_line_cam.drained_tags``; the ECO's sizing met it on its
  estimate (+1.4 ps), but the fresh route of every net gave back part of
  the gain. The hold misses at FF are scan inputs of
  ``u_line_cam.lq_data``, whose clock leaf is wired around the merge lanes
  as in r06.
* The double-width spine wires break ASAP7's M6.W.3 and M7.W.3 rules
  (width an even multiple of the minimum) where the spine turns. An odd
  multiple is the fix for the next run.
* ``core_clk`` and ``host_clk`` reach the controllers' synchronizer flops
  with no buffer, and the scan inputs reach their first flops the same
  way, which the clocks and electrical checks reject. Each needs a port
  buffer placed before the tree.
* Static IR drop reads 5.9% on VDD and 5.4% on VSS at merge lane 1 with
  2 mW per macro, fed at the ends of the M9 straps only. The lanes sit in
  the middle of the die height, farthest from the feed points, so the
  grid needs denser straps or feed points along M9 over the lanes.
* The final-netlist run of ``test=host_reset`` fails from every start,
  with 109 errors from the AHB slave and the tag counters, while the RTL
  and the synthesized netlist pass. Its log shows a shift in at-speed
  mode that allocates 65,519 tags on one ``scan_clk`` edge. The probable
  cause, not yet shown, is that the stitched chains of the final netlist
  move state that the RTL keeps during that shift.

Our own checks on the final database: the shift simulation of the final
netlist passes (every chain shifts its length with the expected
polarity), the floorplan check passes at 54.0% utilization, and SLVT is
3.8% of 56,829 cells.

Not checked here: a second draw of drc windows (``--seed``), the hand-off
views, and ``make signoff`` in one piece.

r08: make signoff from a clean checkout
======================================

Commit 8b2e3dc, built by ``make signoff`` on a fresh clone with an empty
build folder: synthesis to the final database, GDS and hand-off views,
then the whole ``signoff run``, the clock report and our own checks, in
1 h 51 min on 8 threads (the sign-off run took about 18 minutes of it).
The whole ``signoff run`` was then made again on the same database at
commit 192dc94, with the testbench's stitched-chain scan case (f1d8afc)
and the pending list of this run, and a last time at a24ef74, after the
bench fix below; its figures are in runs/signoff.csv.
Against r07:

* ``core_clk`` and ``host_clk`` drive a BUFx16f at their pins, and each
  ``scan_in`` a port buffer, so no register hangs on a port.
* The spine rule is three times the minimum width on M6 and M7, an odd
  multiple as the deck asks.
* M8 and M9 straps at 10.8 um and 1.8 um wide, M5 straps at 1.35 um over
  the register files and M7 straps over them up to M8. A trial of this
  grid on r07's placement, with r07's power split into 7.26 mW for each
  register file and the rest by cell area, read 2.18% on VDD.
* ``test_mode`` and ``scan_at_speed`` take a BUFx12f.
* The ECO repairs setup to 10 ps, hold to 5 ps and slew to a 20% margin.

Figures
-------

=======================================  ================  ================
figure                                   routed, no ECO    final, after ECO
=======================================  ================  ================
setup WNS at SS, func (TNS)              -3.2 ps (-11.2)   +3.5 ps (0)
setup WNS at SS, capture                 .                 +0.3 ps
hold WNS at FF, func                     -9.7 ps           +3.8 ps
hold WNS at FF, shift                    -14.8 ps          +1.6 ps
setup WNS at SS, shift                   +460.6 ps         +168.6 ps
static IR drop, VDD / VSS                .                 2.19% / 1.93%
utilization, final database              .                 54.3%
cells (taps, fillers aside)              .                 57,416
SLVT share                               .                 4.1%
=======================================  ================  ================

The routed column is the ECO's own extraction before its repair; the
final column is ``signoff``. Global route: 0 overflow and 714,652 um of
wire; repair on the global routes ended at +7.4 ps of setup at SS.
Detailed route took 28,244 violations to 0 in 25 minutes. The ECO changed
531 cells (103 slew buffers on 94 nets, 13 resized cells, 185 hold
buffers in func and 188 in shift), and its route ended with no violation.

.. image:: img/r08_routed.png

Sign-off run at 192dc94::

    PASS  lock, size, structure, placement, grid, design, equiv, bench,
          macros, coverage, lvs, crossings, parasitics, corners, slack,
          power, drc, ir, rtl, mutants, exceptions, sdc, routing,
          constrained, goals
    OPEN  electrical   16 of 19 items passed
            fail slew/func/FF: 34 pins over; worst u_line_cam.cell_40096_/B 0.3362 ns (at most 0.32)
    OPEN  clocks       18 of 21 items passed
            fail slew/func/TT: 116.59 ps (at most 60), u_host_writer.lower_data[0][172]$_DFF_P_/CLK; 75 of 15046 pins over
    FAIL  gatesim      23 of 24 items passed
            fail final/test=host_reset: fails from seed1, seed2, seed3, ones: BENCH FAIL: 1 errors in host_reset
    figures: setup_slack_ns=0.000291 hold_slack_ns=0.001619 ir_drop_pct=2.189
      utilisation_pct=54.26 power_mw=75.021 die_area_um2=24405
    SIGNOFF FAIL staysail_awb (not signed off): 25 passed; failed: gatesim; open: clocks, electrical

The run made by ``make signoff`` itself, at 8b2e3dc, gave the same
figures. It also failed each pending row of r07 that nothing failed under
any more (setup, hold, IR drop, M6.W.3, M7.W.3, port buffers and the tree
check), and the gate-level ``test=host_reset`` with the bench as it was
then, whose scan case counted functional progress in shift.

Clock report on the final database (``make clock-report``), SS::

    FAIL func SS core_clk core insertion 377.9 ps, limit 350 ps
    PASS func SS host_clk host insertion 332.2 ps, limit 350 ps
    PASS func SS host_clk host skew 64.9 ps, limit 80 ps
    FAIL func SS fab_clk fab insertion 361.2 ps, limit 350 ps
    FAIL shift SS scan_clk core insertion 383.9 ps, limit 350 ps
    FAIL shift SS scan_clk host insertion 389.4 ps, limit 350 ps
    FAIL shift SS scan_clk fab insertion 385.8 ps, limit 350 ps
    FAIL capture SS core_clk core insertion 389.4 ps, limit 350 ps
    FAIL capture SS scan_clk fab insertion 385.8 ps, limit 350 ps

Skew passes for every domain in every mode and corner, and every
insertion passes at FF and TT.

Diagnosis
---------

* The slew misses at FF are the loads of one net: the ECO's slew repair
  put a BUFx24 (``load_slew12430``) in front of 79 CAM and retire-unit
  pins, and the extracted wire gives 336 ps at FF against 307 ps at SS.
  The ECO's estimate judged the net within its 20% margin.
* Clock slew at TT misses on the host writer's lane registers, whose
  leaf nets are routed around the merge lanes, as in r06 and r07.
* Insertion at SS is 10 to 40 ps over 350 ps. The port buffers added
  about 10 ps to the core and host trees, and fab went from 344.6 to
  361.2 ps.
* The gate-level ``test=host_reset`` now finds the 16 stitched chains
  (88 to 1,005 flops, as placed) and checks them end to end at the
  ports. At 192dc94 it then failed once on this netlist, at 32,455.8 ns,
  where the AHB slave was not OKAY and ready. A trace of the final
  netlist showed the bench at fault: its idle monitor samples the slave
  0.8 fab periods after an edge with the quiet count of that edge, and
  the scan case pulls ``fab_rst_n`` low and turns the checks on between
  the two, so the slave was judged before the reset reached it. The
  shift had left it not ready (r07's chain order happened to leave it
  ready); it was ready and OKAY from the second fab edge of the reset.
  The monitor now clears its count when the reset is low at the sample
  (a24ef74), and the run at a24ef74 passes every gate-level run.

Last sign-off run, at a24ef74::

    OPEN  electrical   16 of 19 items passed
    PASS  gatesim      24 of 24 items passed
    OPEN  clocks       18 of 21 items passed
    SIGNOFF OPEN staysail_awb (not signed off): 26 passed; open: clocks, electrical

Our own checks on the final database: the shift simulation of the final
netlist passes, the controller and four-state simulations pass, the
floorplan check passes at 54.3% utilization (13 chains hold 1,004 or
1,005 flops, over the nominal 1,000, which the check notes), and SLVT is
4.1% of 57,416 cells. The hand-off views (GDS, LEF, netlist, SPEF, the
three mode SDCs and Liberty at SS, TT and FF, each corner written in a
session of its own) were built by the same ``make signoff``.

Not checked here: a second draw of drc windows (``--seed``).

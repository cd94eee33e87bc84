r04: first clock trees and global route
=======================================

The placed database of r03 with clock trees from the two controllers and
the fab clock mux, repair at SS and FF in ``func``, hold repair in
``shift``, and global routing on M1 to M7. Parasitics are estimated from
placement and global routes, not extracted, so the timing below is no
sign-off figure. Detailed routing was started from this database and was
stopped before it converged.

Figures
-------

==============================  ==================  ==================
figure                          after tree repair   after global route
==============================  ==================  ==================
cells                           62,385              63,532
setup WNS at SS (func)          +15.6 ps            -80.4 ps
hold WNS at SS / FF (func)      +9.6 / +4.6 ps      -3.4 / -27.0 ps
global route overflow           .                   0
wire length                     .                   731,827 um
==============================  ==================  ==================

Clock report after the tree (``scripts/clock_report.tcl``, func)::

    FAIL func SS core_clk core insertion 411.3 ps, limit 350 ps
    PASS func SS core_clk core skew 63.1 ps, limit 80 ps
    FAIL func SS host_clk host insertion 400.3 ps, limit 350 ps
    FAIL func SS host_clk host skew 94.3 ps, limit 80 ps
    PASS func SS fab_clk fab insertion 136.1 ps, limit 350 ps
    PASS func SS fab_clk fab skew 36.1 ps, limit 80 ps

Global route congestion (no layer over 48%)::

    M2   532657   250641   47.05%   0 / 0 / 0
    M3   754322   318967   42.29%   0 / 0 / 0
    M4   576271   233737   40.56%   0 / 0 / 0
    M6   495644   155002   31.27%   0 / 0 / 0

Diagnosis
---------

* Insertion misses 350 ps at SS in both fast domains by about 50 ps, while
  FF and TT fit. The spine and the leaves together take about 330 ps from
  the controller where the plan budgets 200, so the spine buffers are not
  yet as strong, or the leaves as shallow, as planned.
* The host tree's skew (94 ps) comes from the lane registers of the host
  writer (``lower_data``) hanging on deeper leaves than its control flops.
* The setup miss after global route is on the AHB handshake crossing
  (``u_ahb_regs.req_addr`` to ``ack_rdata``, bounded at 800 ps): hold repair
  in ``shift`` mode, where both ends are on ``scan_clk`` through different
  trees, put a chain of some twenty BUFx2 on it. The next run must repair
  shift-mode hold with the functional bound in view, or bring the two trees
  closer at those flops, rather than pad the crossing.

.. image:: img/r04_cts.png

Further findings of the same run:

* Utilization rose from 53.4% at placement to 58.5% after the tree, 5,835
  hold buffers (4,014 in func, 1,821 in shift) and repair, against 54%. The
  outline must be derived again from this growth by the plan's formula.
* ``scan_en`` drives about 15,000 scan flops and clock-gate test pins, and
  ``repair_design`` built it as a 35-level buffer chain, so shift-mode setup
  misses its 800 ps bound by 1.88 ns. It needs a scripted buffer tree.
* SLVT is 6.4% of the cells after the clock-path swap and repair (limit 25%).
* Detailed routing went from 29,687 violations after the first pass to 59
  after the fourth, then wandered between 25 and 45 and was stopped after
  the 34th with 25 left, so no final database, GDS or extracted timing
  exists from this run.

Not checked here: finished detailed routing, DRC, extracted parasitics,
capture mode at global route, IR drop and every deck.

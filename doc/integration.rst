Staysail-AWB integration notes
==============================

Staysail-AWB is one flat ASAP7 block, ``staysail_awb``, of 312.768 x 78.03 um
with about 59,600 cells and eight register-file macros. It sits between the
transport engine on its north edge and the host DMA arbiter on its south
edge. This note gives what the chip needs to place, connect, clock, test and
time it. Figures are from r09, the release run, built at commit b5e5acc.
The block is not signed off, and what is still open is listed at the end.

Views
-----

``make views`` writes every view into ``build/views`` from the final
database. ``make reports`` writes the timing reports and the clock report
into ``build/reports``. Neither is committed. Any error that a writer
reports fails the target.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - file
     - contents
   * - ``staysail_awb.gds``
     - layout, with the register files as empty cells
   * - ``staysail_awb.lef``
     - abstract with the signal pins, the supply pins on M9 and obstructions
       on M1 to M9 over the whole block
   * - ``staysail_awb.v``
     - final netlist, fillers and taps included
   * - ``staysail_awb.SS.lib``, ``.TT.lib``, ``.FF.lib``
     - timing model at each corner, func mode
   * - ``staysail_awb.SS.spef``, ``.TT.spef``, ``.FF.spef``
     - parasitics under each corner's name
   * - ``staysail_awb.func.sdc``, ``.shift.sdc``, ``.capture.sdc``
     - constraints of each mode, with the clock and port files resolved
       inline

The kit has one set of extraction rules, so the three SPEF files are equal.
They are given under each corner's name so that a corner-by-corner flow finds
one. Each SDC is read back on the final database when it is written, and any
warning, such as a name that matches nothing, fails it. The port budgets in
the SDCs name a reference register of the block, so they are meant for the
block's own netlist, not for the Liberty model. Each Liberty model is written
in a session with only its corner loaded.

Pins
----

Signal pins are 0.096 um apart on every edge, horizontal pins on M4 and
vertical pins on M5. Positions are from the west edge for north and south
pins and from the south edge for west pins. The exact order is that of the
LEF, where the north and south groups are interleaved to follow the logic
behind them. The spans below are those of r09's LEF.

=====  =====  ====  ===================================================  ==================
edge   layer  pins  ports                                                span, um
=====  =====  ====  ===================================================  ==================
north  M5     149   ``desc_*``                                           48.876 to 63.084
north  M5     130   ``resp_*``                                           152.364 to 166.668
south  M5     623   ``host_wr_*``, ``host_rst_n``, with ``host_clk`` at  132.972 to 192.684
                    156.300 and ``host_wr_ready`` at 156.396
west   M4     110   ``ahb_*``, ``core_clk``, ``core_rst_n``,             38.892 to 49.356
                    ``fab_clk``, ``fab_rst_n``, ``scan_at_speed``,
                    ``scan_clk``, ``scan_en``, ``scan_out[15:0]``,
                    ``scan_trigger``, ``test_mode``, in this order
west   M4     17    ``scan_in[15:0]`` and ``ahb_htrans[0]``              75.660 to 77.196
=====  =====  ====  ===================================================  ==================

On the west edge the clocks are at 46.956 (``core_clk``), 47.148
(``fab_clk``) and 47.436 um (``scan_clk``). ``ahb_htrans[0]`` is not read
by the block. The east edge has no pins.

Clocks
------

Every clock enters at its own pin and must come from the source below.
``core_clk``, ``host_clk`` and ``scan_clk`` drive a BUFx16f at their pins.
Insertion runs from the pin to the registers, the controller included, in
func mode. The ranges are from r09's clock report on its final database.

========  ================  ========  =================  =================  =================
clock     source            period    insertion at SS    insertion at TT    insertion at FF
========  ================  ========  =================  =================  =================
core_clk  NIC PLL           1.111 ns  329.7 to 379.0 ps  262.3 to 301.7 ps  227.5 to 261.9 ps
host_clk  PCIe controller   1.0 ns    250.1 to 294.9 ps  192.8 to 231.8 ps  163.2 to 199.5 ps
fab_clk   register fabric   2.5 ns    352.5 to 362.5 ps  269.5 to 276.8 ps  223.8 to 229.6 ps
scan_clk  test controller   10 ns     307.7 to 385.0 ps  243.6 to 303.4 ps  210.1 to 263.1 ps
========  ================  ========  =================  =================  =================

The ``scan_clk`` row is for shift mode, where it clocks every register, and
spans the core, host and fab trees together.
``host_clk`` and ``fab_clk`` are asynchronous to every other clock.
``scan_clk`` runs only in the scan modes.

Port budgets
------------

Each budget is the time spent outside the block, as input and output delay
on the clock of its interface. It counts from the mean clock arrival at the
block's registers of that domain, not from the clock pin. The view SDCs name
a register whose arrival is nearest that mean, and at SS in r09 the arrival
there is the figure in the last column.

================================  ==========  =============  ===============================  ===========
ports                             clock       outside delay  reference register               arrival, SS
================================  ==========  =============  ===============================  ===========
``desc_*``, ``resp_*``            core_clk    445 ps         ``u_cpl_queue.u_fifo``           353.0 ps
                                                             ``.words[13][59]``
``host_wr_*``                     host_clk    450 ps         ``u_host_writer``                273.9 ps
                                                             ``.line_data[451]``
``ahb_*``                         fab_clk     1.25 ns        ``u_ahb_regs.req_addr[5]``       359.1 ps
================================  ==========  =============  ===============================  ===========

The minimum delay is 0 on every budgeted port. Inputs are driven by a
BUFx4 of the kit, and outputs see 5 fF, 10 fF on the AHB outputs. The
north and south budgets hold in capture mode too. The reset and test ports
have no budget and are bounded at 800 ps (doc/constraints.rst), and so are
the chain ports outside shift.

In shift, ``scan_in``, ``scan_en`` and ``scan_out`` are timed on
``scan_clk`` at its pin, from the test controller's timing below, so setup
and hold are checked at both ends of every chain at SS and FF.

==============  =============================================================
port            test controller
==============  =============================================================
``scan_in``,    changes from 0.5 to 1.5 ns after the falling edge of
``scan_en``     ``scan_clk``, while ``scan_clk`` is low
``scan_out``    strobed 1 ns before the rising edge, with a window of 0.5 ns
                on either side
==============  =============================================================

A controller that launches ``scan_in`` from the rising edge instead would
race the chain's own clock, which reaches the first flops one insertion
delay (under Clocks) after the pin.

Resets
------

All three resets are active low and asserted asynchronously. Each is
released inside the block on the clock of the domain it resets, so the
clock must run while a reset is released.

================  ========================================================
reset             effect when asserted alone
================  ========================================================
``core_rst_n``    Resets the core and host domains. A host write already
                  presented stays valid until it is accepted.
``host_rst_n``    Resets the core and host domains. ``host_wr_valid``
                  falls at the first host edge of the reset, also when
                  ``core_rst_n`` is asserted with it.
``fab_rst_n``     Resets only the AHB slave. The data path keeps running.
================  ========================================================

The resets may be released in any order. Since either data-path reset
resets both fast domains, the data path leaves reset when the later of
``core_rst_n`` and ``host_rst_n`` rises, at the fourth edge of each
domain's clock. ``fab_rst_n`` is independent, and the slave leaves reset at
the third ``fab_clk`` edge after it rises. Until 12 core cycles after the
core domain has left reset, about 20 ns after the port rises, every AHB
access ends with ERROR and must be retried. Software then programs the rings and sets
``CTRL.ENABLE`` before ``desc_ready`` rises. The full rules are in
doc/interface.rst, under Resets.

Test modes
----------

``test_mode``, ``scan_at_speed`` and ``scan_en`` select the clocks through
combinational logic, so the test controller must hold ``scan_clk`` low while
any of them changes.

====================  =========  =============  =======  ====================================
mode                  test_mode  scan_at_speed  scan_en  registers clocked by
====================  =========  =============  =======  ====================================
functional            0          0              0        ``core_clk``, ``host_clk``,
                                                         ``fab_clk``
shift                 1          0 or 1         1        ``scan_clk``
shift-speed capture   1          0              0        ``scan_clk``
at-speed capture      1          1              0        two pulses of ``core_clk`` and of
                                                         ``host_clk`` per trigger, fab domain
                                                         on ``scan_clk``
====================  =========  =============  =======  ====================================

In at-speed capture, each rising edge of ``scan_trigger`` makes each
controller pass two pulses of its functional clock, one period apart. The
trigger passes a two-flop synchronizer on the functional clock, so the
launch pulse is the fourth functional edge after the trigger rises and the
capture pulse the fifth. The controller simulation held the trigger high for
one ``scan_clk`` period, raised it at least 20 ns after ``scan_en`` fell and
lowered ``scan_en`` again at least 20 ns after the pair (runs/occ.rst).

The tester must hold the functional inputs steady while ``scan_clk`` pulses
in shift, and the AHB inputs steady while the capture pulses run. In both
scan modes the reset synchronizers are bypassed, so the tester drives reset
directly and must hold the reset pins steady while clocks pulse. After scan,
every reset must be asserted and released before functional operation.

Scan chains
-----------

There are 16 chains of SDFHx1 flops, each inside one clock domain and
stitched by location. Every flop shifts on the rising edge of ``scan_clk``
in shift mode and captures on the rising edge of its domain's clock. Each
flop passes its inverted output to the next, so a chain of an odd length
delivers the shifted bits inverted at ``scan_out``.

=====  ======  =====  ===========  =====================  ================
chain  domain  flops  output       shift clock            at-speed capture
=====  ======  =====  ===========  =====================  ================
0      core    1006   true         ``scan_clk``, rising   ``core_clk``
1      core    1006   true         ``scan_clk``, rising   ``core_clk``
2      core    1006   true         ``scan_clk``, rising   ``core_clk``
3      core    1007   inverted     ``scan_clk``, rising   ``core_clk``
4      core    1006   true         ``scan_clk``, rising   ``core_clk``
5      core    1006   true         ``scan_clk``, rising   ``core_clk``
6      core    1007   inverted     ``scan_clk``, rising   ``core_clk``
7      core    1006   true         ``scan_clk``, rising   ``core_clk``
8      core    1006   true         ``scan_clk``, rising   ``core_clk``
9      core    1007   inverted     ``scan_clk``, rising   ``core_clk``
10     core    1006   true         ``scan_clk``, rising   ``core_clk``
11     core    1006   true         ``scan_clk``, rising   ``core_clk``
12     core    1007   inverted     ``scan_clk``, rising   ``core_clk``
13     fab     88     true         ``scan_clk``, rising   ``scan_clk``
14     host    937    inverted     ``scan_clk``, rising   ``host_clk``
15     host    937    inverted     ``scan_clk``, rising   ``host_clk``
=====  ======  =====  ===========  =====================  ================

The lengths and output polarities are those of r09's stitching. Chain ``n``
runs from ``scan_in[n]`` to ``scan_out[n]``, and the longest takes 1,007
shift cycles. The controllers' flops and the reset synchronizers
are on no chain. The clock gates' test enables follow ``scan_en``.

Power
-----

The block is fed only on its M9 supply pins: 28 VDD and 29 VSS straps,
1.8 um wide at a 10.8 um pitch, across the full height of the block. VDD
straps are centred from 11.56 to 303.16 um and VSS straps from 8.16 to
310.56 um. Below them are M8 straps of the same width and pitch, M7 straps
at 21.6 um and the kit's lower grid on M1, M2, M5 and M6. Each register file
has M5 and M7 straps of its own over it.

The static drop was analysed with each strap fed at both ends, 1 um inside
the north and south edges, as the chip's grid is expected to reach them.
The specification takes 2 mW for each register file at full rate, and
``signoff`` adds those 2 mW to the power that Liberty gives each file in the
workload. In r08 that was 5.1 mW a file, so each file counted about 7.3 mW.
On that basis r09 dropped 2.23% on VDD and 1.96% on VSS, of the 3% limit,
with 76.7 mW for the block (the sign-off run's ir reports). The chip must
count the block's drop
within its own share of the limit, since drops of the levels add.

Register files
--------------

.. list-table::
   :header-rows: 1
   :widths: 60 30 10

   * - instances
     - macro
     - count
   * - ``u_pending_table.u_pending_lane[0..3].u_macro``
     - ``fakeregfile_128x64``
     - 4
   * - ``u_merge_buffer.lanes.u_merge_lane[0..3].u_macro``
     - ``fakeregfile_64x64``
     - 4

The macros have only a typical timing view, used at every corner with twice
the cells' derate (10%). Every figure that rests on them is an estimate:
the pending-table and merge-lane read paths, the hold of their inputs, and
the Liberty models of the block in so far as these paths reach its ports.
Their layouts are empty in the GDS, so the chip's DRC and LVS see them as
abstracts.

What is open
------------

``signoff/pending`` lists what fails sign-off on r09:

* Slew: 12 pins over the 320 ps limit at SS (worst 372.2 ps), 10 at TT
  (368.4 ps) and 10 at FF (371.8 ps), in every mode. All are on the
  ``test_mode`` net, whose port buffer (BUFx12f) at the west pin drives the
  host controller's test logic in the middle of the south edge, about
  150 um away. The flow does not repair this net.
* Setup at SS: -67.5 ps in func and capture, with 9 failing endpoints and a
  TNS of -219.9 ps. The worst path runs from ``u_resp_ingress.r0_seq[2]``
  through the retire unit's window check to ``u_matcher.drop_pulse``.
* Hold at FF: -0.9 ps in func and -3.9 ps in capture, from ``resp_data[19]``
  to ``u_resp_ingress.r0_result[19]``, on 1 and 4 endpoints.
* Clock insertion at SS: over 350 ps in the core tree (379.0 ps in func,
  381.5 ps in shift and 391.4 ps in capture), in the fab tree (362.5 ps in
  func, 385.0 ps in shift and capture) and in the host tree in shift
  (352.5 ps). The SS column of the clock table shows these misses. TT and
  FF pass everywhere.
* Utilization: cells, taps and macros fill 55.3% of the core on r09,
  over the 54% +/- 1% that the fixed outline was sized for.

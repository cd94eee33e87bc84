Staysail-AWB integration notes
==============================

Staysail-AWB is one flat ASAP7 block, ``staysail_awb``, of 312.768 x 78.03 um
with about 57,400 cells and eight register-file macros. It sits between the
transport engine on its north edge and the host DMA arbiter on its south
edge. This note gives what the chip needs to place, connect, clock, test and
time it. Figures are from r08, the best routed run. The block is not signed
off, and what is still open is listed at the end.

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
behind them.

=====  =====  ====  ===================================================  ==================
edge   layer  pins  ports                                                span, um
=====  =====  ====  ===================================================  ==================
north  M5     149   ``desc_*``                                           49.740 to 63.948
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
func mode.

========  ================  ========  =================  =================  =================
clock     source            period    insertion at SS    insertion at TT    insertion at FF
========  ================  ========  =================  =================  =================
core_clk  NIC PLL           1.111 ns  317.4 to 377.9 ps  252.2 to 303.9 ps  218.7 to 266.6 ps
host_clk  PCIe controller   1.0 ns    267.3 to 332.2 ps  206.3 to 265.6 ps  174.6 to 233.9 ps
fab_clk   register fabric   2.5 ns    350.3 to 361.2 ps  268.4 to 276.1 ps  223.3 to 229.2 ps
scan_clk  test controller   10 ns     323.5 to 389.4 ps  257.1 to 319.2 ps  222.9 to 285.5 ps
========  ================  ========  =================  =================  =================

The ``scan_clk`` row is for shift mode, where it clocks every register.
``host_clk`` and ``fab_clk`` are asynchronous to every other clock.
``scan_clk`` runs only in the scan modes.

Port budgets
------------

Each budget is the time spent outside the block, as input and output delay
on the clock of its interface. It counts from the mean clock arrival at the
block's registers of that domain, not from the clock pin. The view SDCs name
a register whose arrival is nearest that mean, and at SS in r08 the arrival
there is the figure in the last column.

================================  ==========  =============  ===============================  ===========
ports                             clock       outside delay  reference register               arrival, SS
================================  ==========  =============  ===============================  ===========
``desc_*``, ``resp_*``            core_clk    445 ps         ``u_retire.ring_state[0]``       340.4 ps
                                                             ``.slot_ring[257]``
``host_wr_*``                     host_clk    450 ps         ``u_drain_queue.u_fifo``         293.7 ps
                                                             ``.words[15][4]``
``ahb_*``                         fab_clk     1.25 ns        ``u_ahb_regs.req_addr[5]``       356.5 ps
================================  ==========  =============  ===============================  ===========

The minimum delay is 0 on every budgeted port. Inputs are driven by a
BUFx4 of the kit, and outputs see 5 fF, 10 fF on the AHB outputs. The
north and south budgets hold in capture mode too. The reset, test and chain
ports have no budget and are bounded at 800 ps (doc/constraints.rst).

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
                  falls at the first host edge of the reset.
``fab_rst_n``     Resets only the AHB slave. The data path keeps running.
================  ========================================================

The resets may be released in any order. Since either data-path reset
resets both fast domains, the data path leaves reset when the later of
``core_rst_n`` and ``host_rst_n`` rises, two edges of each domain's clock
later. ``fab_rst_n`` is independent, and the slave leaves reset at the
third ``fab_clk`` edge after it rises. Until 12 core cycles after the core
domain has left reset, about 15 ns, every AHB access ends with ERROR and
must be retried. Software then programs the rings and sets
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
0      core    1004   true         ``scan_clk``, rising   ``core_clk``
1      core    1005   inverted     ``scan_clk``, rising   ``core_clk``
2      core    1005   inverted     ``scan_clk``, rising   ``core_clk``
3      core    1005   inverted     ``scan_clk``, rising   ``core_clk``
4      core    1005   inverted     ``scan_clk``, rising   ``core_clk``
5      core    1005   inverted     ``scan_clk``, rising   ``core_clk``
6      core    1004   true         ``scan_clk``, rising   ``core_clk``
7      core    1005   inverted     ``scan_clk``, rising   ``core_clk``
8      core    1005   inverted     ``scan_clk``, rising   ``core_clk``
9      core    1005   inverted     ``scan_clk``, rising   ``core_clk``
10     core    1005   inverted     ``scan_clk``, rising   ``core_clk``
11     core    1005   inverted     ``scan_clk``, rising   ``core_clk``
12     core    1005   inverted     ``scan_clk``, rising   ``core_clk``
13     fab     88     true         ``scan_clk``, rising   ``scan_clk``
14     host    936    true         ``scan_clk``, rising   ``host_clk``
15     host    937    inverted     ``scan_clk``, rising   ``host_clk``
=====  ======  =====  ===========  =====================  ================

Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``, and the longest
takes 1,005 shift cycles. The controllers' flops and the reset synchronizers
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
``signoff`` adds those 2 mW to the 5.1 mW that Liberty gives each file in the
workload, so each file counts about 7.3 mW. On that basis r08 drops 2.19% on
VDD and 1.93% on VSS, of the 3% limit, with 75.0 mW for the block. The chip
must count this drop within its own share of the limit, since drops of the
levels add.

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

``signoff/pending`` lists what fails sign-off on r08:

* Slew at FF: 34 pins over the 320 ps limit, worst 336.2 ps, all on one net
  behind an ECO buffer.
* Clock-pin slew at TT: 116.6 ps against 60 ps on 75 of 15,046 clock pins,
  on the host writer's lane registers.
* Clock insertion at SS: over 350 ps in the core tree (377.9 to 389.4 ps),
  the fab tree (361.2 to 385.8 ps) and, in shift, the host tree (389.4 ps).
  The SS column of the clock table shows these misses.
* The locked cell limit is twice the planned size, so the project holds the
  netlist to 1.5 times 48,000 cells with its own size check.

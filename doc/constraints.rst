Staysail-AWB constraint exceptions
==================================

Staysail-AWB has one constraint set for each mode: ``sdc/func.sdc``,
``sdc/shift.sdc`` and ``sdc/capture.sdc``. Each sources ``sdc/clocks.tcl``
for the clocks, uncertainty and derates, and ``sdc/ports.tcl`` for drivers,
loads and port budgets. The four clocks stand on their ports in every mode.
The clock controllers and the fab clock mux select from static pins only, so
the case settings of a mode decide which clock reaches each register, and no
generated clock is needed. This note lists every exception in the three sets
and every allowance in ``signoff/staysail_awb.toml``, with its reason.

The constraints use no ``set_multicycle_path``, no ``set_clock_groups``, no
``set_disable_timing`` and no ``set_false_path`` that removes setup. Clock
groups, which SDC Clock Constraints in Practice, section 2.2, recommends for
asynchronous clocks, would leave the crossings without any bound. Each pair
of clocks therefore takes its own ``set_max_delay -ignore_clock_latency``
with ``set_false_path -hold``. The 800 ps bound is derived from the Gray
pointers and the skew limit in doc/plan.rst, under Crossings.

Mode settings
-------------

The test pins are fixed by case analysis, one constraint set for each mode
(SDC Clock Constraints in Practice, section 4.3).

=======  =========  ===============  =========  ==================================
mode     test_mode  scan_at_speed    scan_en    clock at the registers
=======  =========  ===============  =========  ==================================
func     0          0                0          core, host and fab domains on
                                                ``core_clk``, ``host_clk``,
                                                ``fab_clk``
shift    1          0                free       ``scan_clk`` in every domain
capture  1          1                0          ``core_clk`` and ``host_clk`` at
                                                speed, fab domain on ``scan_clk``
=======  =========  ===============  =========  ==================================

``scan_en`` is left free in shift, so that both the shift paths and the
shift-speed capture paths are timed, with hold on every path between the
trees. In shift, ``core_clk`` and ``host_clk`` still reach the controllers'
own synchronizer and pulse-gate flops, and ``signoff`` takes their functional
period there.

Exceptions in the constraints
-----------------------------

No exception lies inside one clock. Every ``set_max_delay`` either joins two
different clocks or has an unclocked port at one end, since the port has no
input or output delay in that mode. This was checked on the r08 database by
listing, in each mode, every endpoint whose path from a clock to the same
clock carries a path delay exception. There were none, so no exception needs
a proof of a multicycle or false path within a domain.

.. list-table::
   :header-rows: 1
   :widths: 11 27 26 36

   * - mode
     - constraint
     - paths
     - reason
   * - all
     - ``set_timing_derate`` early 0.95, late 1.05, on cells and nets
     - every path
     - The specification's 5% on-chip variation.
   * - all
     - ``set_timing_derate -cell_delay`` early 0.90, late 1.10, on the
       ``fakeregfile`` library cells
     - arcs of the eight register files
     - The register files have a typical view only, so their delays take
       twice the derate of the cells at every corner.
   * - func, capture
     - ``set_max_delay 800`` with ``set_false_path -hold``, ``core_clk`` to
       ``host_clk``
     - line and completion queue words and write pointers
     - Gray pointers through ``awb_sync``, with the words written before
       the pointer that makes them visible.
   * - func, capture
     - the same, ``host_clk`` to ``core_clk``
     - drain queue words and write pointer, read pointers of the line and
       completion queues
     - As above.
   * - func
     - the same, ``fab_clk`` to ``core_clk``
     - register request, address, write flag and data
     - Four-phase handshake, with address and data held while the request
       is high.
   * - func
     - the same, ``core_clk`` to ``fab_clk``
     - acknowledge, read data, the core's in-reset status
     - Acknowledge and status through ``awb_sync``, read data held while the
       acknowledge is high.
   * - capture
     - the same, ``scan_clk`` to ``core_clk`` and back
     - the register handshake, with the fab domain on ``scan_clk``
     - As in func, at shift speed on the fab side.
   * - all
     - ``set_max_delay 800`` with ``set_false_path -hold`` from
       ``core_rst_n``, ``host_rst_n``, ``fab_rst_n``
     - reset ports to the reset synchronizers, and in scan through their
       bypass to the registered reset copies
     - The resets are asserted asynchronously and released through each
       domain's synchronizer. In scan the tester holds them steady while
       clocks pulse.
   * - func
     - ``set_max_delay 800`` from ``scan_in*`` and to ``scan_out*``
     - the first and last flop of each chain
     - The chain ports have no budget and are idle in functional operation.
   * - shift
     - ``set_max_delay 800`` from every functional input and
       ``scan_trigger``, and to every functional output
     - ports to and from the registers on ``scan_clk``, and
       ``scan_trigger`` into the controllers' synchronizers
     - The specification budgets no functional port in shift. The tester
       holds the functional inputs while ``scan_clk`` pulses.
   * - shift
     - ``set_max_delay 2300`` with ``set_false_path -hold`` from
       ``scan_en`` to ``core_clk`` and ``host_clk``
     - ``scan_en`` into the controllers' synchronizers
     - These flops run on the functional clocks, which are unrelated to
       ``scan_clk``. The bound counts from the edge of the 1.5 ns input
       delay, so 800 ps of it lie inside the block. Every other path from
       ``scan_en`` is timed on ``scan_clk`` from its input delay.
   * - capture
     - ``set_max_delay 800`` from the AHB inputs, ``scan_trigger`` and
       ``scan_in*``, and to the AHB outputs and ``scan_out*``
     - the fab slave on ``scan_clk``, the trigger synchronizers and the chain
       ends
     - These ports have no budget at speed. The north and south ports keep
       their functional budgets in capture.

Allowances in the sign-off configuration
----------------------------------------

``signoff`` judges crossings, unread inputs and inserted scan from the
entries below. Each entry states its reason in the configuration as well.

.. list-table::
   :header-rows: 1
   :widths: 11 25 30 34

   * - mode
     - entry
     - signals
     - reason
   * - all
     - unread input
     - ``desc_data[2:0]``, ``desc_data[127:50]``, ``resp_data[127:83]``,
       ``ahb_htrans[0]``
     - Reserved descriptor and response bits. ``HTRANS[0]`` only tells SEQ
       from NONSEQ, which this single-transfer slave does not need.
   * - func
     - crossing, reset
     - the three reset ports
     - Asserted asynchronously, released through each domain's reset
       synchronizer.
   * - shift, capture
     - crossing, other
     - the three reset ports
     - The synchronizers are bypassed in test mode, so the tester drives
       reset directly and holds it steady while clocks pulse.
   * - all
     - crossing, synchronizer
     - the Gray read and write pointers of the three queues, the register
       request, acknowledge and in-reset status
     - Each passes a two-flop ``awb_sync``.
   * - all
     - crossing, qualified
     - the words of the line, drain and completion queues
     - Written before the Gray write pointer that makes them visible passes
       its synchronizer, and read only behind it.
   * - all
     - crossing, qualified
     - register address, write flag, write data and read data
     - Held stable while the request or the acknowledge is high.
   * - shift
     - crossing, static
     - the north and south data inputs and the AHB inputs
     - Not timed in shift. The tester holds them while ``scan_clk``
       pulses.
   * - capture
     - crossing, static
     - the AHB inputs
     - No budget at speed. The tester holds them while the capture pulses
       run.
   * - capture
     - crossing, synchronizer
     - ``scan_trigger``
     - Passes a two-flop synchronizer in each controller.
   * - all
     - inserted scan, ``scan_en`` = 0 outside scan
     - ``scan_in*``, ``scan_out*`` and the clock gates' test enables
     - Scan flops are swapped in after the floorplan, and the chains are
       stitched by location after placement.

What covers them
----------------

* The crossing entries are checked by the ``crossings`` check of ``signoff``,
  which passed on r08. The bounds themselves are timed in func and capture,
  and runs/r08_reports.rst gives the worst slack of each pair.
* The reset behaviour behind the reset entries is exercised by the bench
  runs ``+test=core_reset``, ``+test=host_reset``, ``+test=fab_reset`` and
  ``+test=short_reset``, on RTL and on the final netlist.
* The static and test-mode entries rest on the tester holding the named
  inputs. The block cannot check that, so doc/integration.rst states it as a
  requirement on the test controller.

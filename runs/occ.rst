Clock controller simulation
===========================

``make occ`` simulates ``rtl/awb_occ.v`` in Icarus Verilog 13.0 with the
kit's typical RVT cell models, once at the ``core_clk`` period (1111 ps) and
once at the ``host_clk`` period (1000 ps), with ``scan_clk`` at 10 ns. The
testbench ``tests/occ/occ_tb.v`` goes from functional operation into shift,
through shift-speed capture, at-speed shift and six at-speed capture
triggers, and back to functional operation. It fails on any pulse count that
differs from its source clock, any trigger that gives other than two
pulses one functional period apart, any pulse where none is allowed, and any
high or low time below 45% of the source period. At each of the seven
switches into shift and the seven out of it, it also measures the pulse
before the switch, the low time across it and the pulse after it.

The run below is at commit 82f5bef, on the RTL of r08.

Results
-------

==========  ===================  =============================  ============================  ======
controller  pulses per trigger   entering shift, high and low   leaving shift, high and low   result
==========  ===================  =============================  ============================  ======
core        2 2 2 2 2 2          0.555 ns, 12.500 ns            0.555 ns, 12.500 ns           PASS
host        2 2 2 2 2 2          0.500 ns, 12.500 ns            0.500 ns, 12.500 ns           PASS
==========  ===================  =============================  ============================  ======

The shortest high time around a switch is half the functional period, so no
runt pulse leaves either controller entering or leaving shift. From the
log::

    core: pair spacing 1.111 ns (100.0% of the functional period)
    core: window pair ends 289.530 ns: 2 pulses
    core: pulses per trigger: 2 2 2 2 2 2 (6 triggers)
    core: entering shift, 7 switches: shortest high 0.555 ns (50.0% of the functional period), shortest low 12.500 ns
    core: leaving shift, 7 switches: shortest high 0.555 ns (50.0% of the functional period), shortest low 12.500 ns
    core: 122 pulses measured, 0 errors
    PASS: core domain, functional period 1111 ps
    host: pulses per trigger: 2 2 2 2 2 2 (6 triggers)
    host: entering shift, 7 switches: shortest high 0.500 ns (50.0% of the functional period), shortest low 12.500 ns
    host: leaving shift, 7 switches: shortest high 0.500 ns (50.0% of the functional period), shortest low 12.500 ns
    host: 129 pulses measured, 0 errors
    PASS: host domain, functional period 1000 ps

The launch pulse of each pair is the fourth functional edge after
``scan_trigger`` rises, and the capture pulse the fifth.

Broken controllers
------------------

``make occ-cases`` runs the same testbench on each controller in
``tests/cases/occ_broken`` and passes only if each one fails. Both did:

* ``awb_occ_no_latch.v`` gates the clock with a plain AND gate. Its third
  pulse is a runt of zero width, cut where the gate closes::

      core: pulse 56 pair rise 264.974 ns high 0.000 ns (0.0%) low before 0.556 ns (50.0%)
      core: ERROR 264.974 ns high time below 45% of the source period
      core: pulses per trigger: 3 3 3 3 3 3 (6 triggers)
      FAIL: core domain, functional period 1111 ps

* ``awb_occ_three_pulses.v`` keeps the gate open for a third pulse::

      core: ERROR 289.530 ns trigger did not give exactly two pulses
      core: pulses per trigger: 3 3 3 3 3 3 (6 triggers)
      FAIL: core domain, functional period 1111 ps

Not covered: the controller is simulated as RTL with the kit's cell models
without cell delays, not as the routed netlist with its extracted delays.

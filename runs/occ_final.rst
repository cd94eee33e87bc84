Clock controller simulation on the final netlist
================================================

``make occ-final`` simulates both clock controllers, ``u_core_occ`` and
``u_host_occ``, as they stand in the final netlist, with the delays of the
final database at SS and at FF. The run below is on r09's final database,
its SPEF and its netlist (the build of b5e5acc), with the scripts of commit
27bf778.

How it runs
-----------

For each corner one OpenROAD session (4 threads) reads that corner's
Liberty, the final database and its SPEF, sets the port drivers of the
constraint sets and writes the SDF of the whole block with ``write_sdf``.
No mode constraints are read, since their case settings would leave the
arcs of the unselected clock legs without delays. The same session takes
each controller's cone from its output select back to the block ports and
lists every pin, net and driver. The cone holds the controller's own 26
cells and the cells in front of it: the port buffers, the tie cell of the
gate's test enable and the repeaters of the ``test_mode`` and scan clock
nets (8 cells for the core controller and 10 for the host controller).
Every cell of a cone is checked against the final netlist by name and
master.

Icarus 13 reads no COND and no INTERCONNECT entry of an SDF file, and an
IOPATH without COND sets every state-dependent path of a cell to one
value. At SS the host select's fall from ``A1`` would then take 49.7 ps,
against 37.7 ps in functional mode. ``tests/occ/annotate.py`` therefore
gives each instance its own copy of the kit's RVT model (the kit ships
Verilog for RVT only) with the SDF delays written into its specify paths,
one per state, and feeds each load pin through a buffer with its
INTERCONNECT delay. A path or an SDF entry left without a partner fails the
run. The copies are built in the build folder with a 1 fs time precision,
where the kit files have 10 ps. SS takes the late column of its SDF and FF
the early one.

The testbench and stimulus are those of ``make occ``: functional operation,
shift, shift-speed capture, at-speed shift, six at-speed capture triggers
and functional operation again, with the same checks. Each pulse must also
start between 1 ps and 250 ps after its source edge, so a run whose delays
were not applied fails.

Results
-------

Pulses are measured at the output of each controller's select.

======  ==========  ===========  ==============  ==============  ============  ============  ======
corner  controller  pulses per   entering shift  leaving shift   latency from  latency from  result
                    trigger      shortest high   shortest high   func clock    scan clock
======  ==========  ===========  ==============  ==============  ============  ============  ======
SS      core        2 2 2 2 2 2  0.558 ns        0.558 ns        57 to 68 ps   59 to 60 ps   PASS
SS      host        2 2 2 2 2 2  0.503 ns        0.502 ns        65 to 75 ps   119 to 120 ps PASS
FF      core        2 2 2 2 2 2  0.554 ns        0.554 ns        34 to 40 ps   35 to 36 ps   PASS
FF      host        2 2 2 2 2 2  0.500 ns        0.499 ns        37 to 42 ps   80 to 81 ps   PASS
======  ==========  ===========  ==============  ==============  ============  ============  ======

The shortest high time around the seven switches into shift and the seven
out of it stays within 3 ps of half the functional period (0.555 ns on
``core_clk``, 0.500 ns on ``host_clk``) at both corners, against 45% in
the check, so no runt pulse leaves either controller entering or leaving
shift. Every trigger gives two pulses exactly one functional period apart.
The lowest low time across a switch is 12.486 ns. The spread of the
functional latency comes from the state-dependent delays of the select and
from the capture pairs, which pass the clock gate. From the log::

    SS: core: 34 cells and 66 wires from the final netlist, 120 specify paths annotated (max column)
    SS: host: 36 cells and 68 wires from the final netlist, 122 specify paths annotated (max column)
    SS host: pulses per trigger: 2 2 2 2 2 2 (6 triggers)
    SS host: entering shift, 7 switches: shortest high 0.503 ns (50.3% of the functional period), shortest low 12.486 ns
    SS host: leaving shift, 7 switches: shortest high 0.502 ns (50.2% of the functional period), shortest low 12.494 ns
    SS host: latency from the functional clock: 0.065 to 0.075 ns over 93 pulses
    SS host: latency from the scan clock: 0.119 to 0.120 ns over 36 pulses
    SS host: 129 pulses measured, 0 errors
    PASS: host controller at SS, functional period 1000 ps
    ...
    FF host: leaving shift, 7 switches: shortest high 0.499 ns (49.9% of the functional period), shortest low 12.498 ns
    PASS: host controller at FF, functional period 1000 ps
    time: 60 s
    PASS: both controllers of the final netlist at SS FF

The host select in the SS SDF, as the run reads it (the second entry is the
functional state)::

    (INTERCONNECT clock_port_host_clk.Y u_host_occ\.u_select.A1 (1.291:1.451:1.610) (1.303:1.464:1.626))
    (IOPATH A1 Y (35.438:36.224:37.010) (48.371:49.056:49.740))
    (COND (A2 & ~B1 & ~B2 & ~C1 & ~C2)
    (IOPATH A1 Y (35.438:36.224:37.010) (36.377:37.014:37.651)))

The stimulus changes ``test_mode`` a quarter of the low phase after a
falling edge of the functional clock at the port, as ``make occ`` does. In
the SS SDF the host controller's ``test_mode`` path, through the long net
whose slew misses its limit, reaches the select in 227 ps when it rises and
247 ps when it falls, which leaves about 155 ps before the next functional
edge reaches the select.

The whole target took 60 s: about 25 s for each OpenROAD session, 2 s for
the annotation and about a second for each simulation.

Broken gate
-----------

``make occ-final-cases`` replaces each controller's clock gate with an AND
gate in a copy of the final database, renames the gate's pins in a copy of
the SPEF so that the parasitics read back without a warning, and runs the
same simulation. It passes only if all four runs fail. They did (87 s)::

    case occ_broken_gate: SS     core  3 3 3 3 3 3    0.091     0.474     FAIL
    case occ_broken_gate: SS     host  3 3 3 3 3 3    0.099     0.409     FAIL
    case occ_broken_gate: FF     core  3 3 3 3 3 3    0.043     0.516     FAIL
    case occ_broken_gate: FF     host  3 3 3 3 3 3    0.047     0.457     FAIL

Without the latch the enable changes while the clock is high, so the gate
opens inside the first pulse and closes inside the third::

    SS core: pulse 54 pair rise 262.915 ns high 0.474 ns (42.6%) low before 26.600 ns (2394.2%)
    SS core: pulse 55 pair rise 263.939 ns high 0.561 ns (50.5%) low before 0.550 ns (49.5%)
    SS core: pulse 56 pair rise 265.050 ns high 0.091 ns (8.2%) low before 0.550 ns (49.5%)
    SS core: ERROR 289.530 ns trigger did not give exactly two pulses

The RTL cases of ``make occ-cases`` (no latch, three pulses) still fail
with the changed testbench. The latency floor was seen to fail once: the
RTL controller run with ``+latency_floor_ps=1`` gives 122 errors, "pulse
does not start at a functional clock edge". The SPEF check was seen to fail
once: the broken database read with the unedited SPEF stops with
"parasitics at SS do not match the database".

What is not covered
-------------------

* The timing checks of the cell models (setup, hold and width) do not run,
  since Icarus does not support them. The synchronizer flops are timed by
  ``signoff``.
* Only the controllers are simulated, up to the output of their select. The
  clock trees behind them are not.
* The L and SL cells run on the function of the kit's RVT models, with
  their own delays from the SDF.
* The test pins change at one point of the functional low phase, as in
  ``make occ``. Other switch times are not simulated. TT is not run.
* ``make occ-final`` is not yet part of ``make signoff`` or CI.

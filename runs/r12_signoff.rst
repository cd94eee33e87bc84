r12: make signoff from a clean checkout of release 1.1
======================================================

r12 is ``make signoff THREADS=8`` on a fresh clone of commit 69ce441 (tag
``v1.1``), with an empty build folder and the lock beside it, in one
uninterrupted run: synthesis, layout, ECO, final database, GDS, hand-off
views, the whole ``signoff run``, then the clock report and the project's
own checks. It ran without ``--record``, so the record check compared the
run with runs/signoff.csv as r11 wrote it. The build folder was empty
because the machine's cache was empty at the start: r12 is the first build
on this machine.

After it, in a second clone of 69ce441 with a build folder of its own and
``ANALYSIS_RUN`` set to r12's build, ``make correlation hold-classes``
read r12's databases; and in r12's checkout ``make reports`` and ``make
clock-stages`` read its final database. These change nothing in the
build.

Reproducibility
---------------

Every stage output that r10 and r11 recorded is byte-identical in r12
(SHA-1 prefixes):

=============================  ==========  ==========
output                         r10, r11    r12
=============================  ==========  ==========
synthesized netlist            458b5287b2  458b5287b2
power grid database            b1328a72df  b1328a72df
placed database                7814bd28ba  7814bd28ba
clock tree database            569cbc9a82  569cbc9a82
tree stage, after shift hold   673bd8803c  673bd8803c
global route database          5891120a02  5891120a02
detailed route database        bef38b5542  bef38b5542
=============================  ==========  ==========

r10, r10b and r11 ran on one machine, r12 on a machine whose build cache
started empty; whether it is different hardware is not known, so a
difference between machines is neither shown nor ruled out.

The ECO went as in r11: the same 188 new cells, 1 resize and 41 threshold
swaps, 369 nets routed again; its first route session stopped with
DRT-1231 on ``u_line_cam.entry[24].tag_word[0].tag[8]$_DFF_P_/SE`` and
unwired that net, and the second, incremental, ended clean (1,859, 82, 67,
3, 2, 2, 0 violations).

Sign-off run
------------

The whole ``signoff run`` took 43 min 26 s (2,606 s; r11's took 16 min 17
s on the machine of r10 and r11; during r12's, the correlation sessions
below ran beside it on 4 threads). Tool lines::

    PASS  lock, size, structure, placement, grid, design, crossings, equiv,
          coverage, bench, lvs, parasitics, electrical, corners, slack,
          macros, power, ir, routing, rtl, drc, gatesim, mutants,
          exceptions, clocks, sdc, constrained, goals, record
    N/A   rebuilt, frozen, antenna, levels, faults
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_resp_per_kcycle=1000 bench_scatter_writes_per_khost=500
      synth_cells=52893 die_area_um2=24405 core_area_um2=22736
      cell_area_um2=10111 wire_length_um=6.018e+05 power_mw=75.683
      period_ns=1.111 setup_slack_ns=0.015139 hold_slack_ns=0.00474 ...
    SIGNOFF PASS staysail_awb: 29 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults

The record check compared the run with runs/signoff.csv as r11 wrote it,
and all 17 figures agreed. The final database (c17ffbeb14) and GDS
(a6a2ef13d2) are the outputs of this run.

Worst path of each group at SS and FF, from the sign-off run's slack
items (the same as r11's)::

    setup/func/SS      +15.1 ps  u_resp_ingress.r0_seq[0] to u_retire.ring_state[1].answered_ring[15]
    hold/func/SS       +21.3 ps  u_cpl_queue.u_fifo.words[5][56] to u_cpl_queue.u_fifo.words[10][67]/SI
    setup/func/FF     +247.4 ps  host_wr_ready to clock_gate_clone_152/ENA
    hold/func/FF        +4.7 ps  u_host_writer.cpl_data[65] to u_host_writer.host_wr_data[65]
    setup/shift/SS    +283.6 ps  scan_en to u_retire.ring_state[1].error_ring[4]/SE
    hold/shift/SS       +8.2 ps  u_ahb_regs.ack_rdata[6] to u_ahb_regs.ahb_hrdata[6]
    setup/shift/FF    +463.6 ps  scan_en to u_host_writer.line_data[436]/SE
    hold/shift/FF       +4.7 ps  u_host_writer.cpl_data[65] to u_host_writer.host_wr_data[65]
    setup/capture/SS   +15.1 ps  as func
    hold/capture/SS    +21.3 ps  as func
    setup/capture/FF  +244.9 ps  host_wr_ready to clock_gate_clone_152/ENA
    hold/capture/FF     +4.7 ps  as func

The worst slew is 312.9 ps at SS (``u_host_occ.cell_63_/A``), 285.9 ps at
TT and 285.5 ps at FF, with no pin over 320 ps at any corner. Static IR drop is 2.19% on VDD and
1.99% on VSS, both worst at the macro of merge lane 1. Power is 75.68 mW
(workload test, func, TT). The drc deck ran on 52 of the 256 windows, and
35,759 markers lay in the 16 rules that stock blocks break too. The one
surviving mutant is the retire unit's ``answered_pair`` inversion that the
README lists.

Estimate against extraction, by class
-------------------------------------

``make correlation hold-classes`` read r12's databases (51 min on 4
threads, one session at a time; build/analysis/correlation.txt and
hold_classes.txt of that build). The views and the method are those of
runs/r09_correlation.rst. One difference matters here: the ``routed``
view extracts the routed database with scripts/wire_rc.tcl, which leaves
the vias at the technology LEF's 0 ohm, while the ``final`` view reads the
final SPEF, which flow/via_rc.tcl gives the vias' resistance. The routed
view is therefore optimistic against sign-off by the vias as well as by
the ECO's reroute.

Setup at SS, func (capture gives the same figures to 0.5 ps, apart from
``port_in``), estimated less extracted slack in ps, mean / 95th percentile /
max over the worst endpoints of each class, the paths through cells that a
later stage added or resized left out:

================  ======================  ======================  ======================  ======================
class             global against final    global against routed   routed against final    calibrated against
                                                                                          routed
================  ======================  ======================  ======================  ======================
core_clk          +0.5 / 11.4 / 20.1      -7.0 / 4.9 / 10.6       +7.8 / 11.5 / 13.0      +16.2 / 28.1 / 30.2
host_clk          -19.7 / -4.0 / 6.9      -23.4 / -8.4 / -2.6     +4.1 / 9.0 / 15.2       -10.0 / 13.2 / 23.5
crossing          -9.3 / 2.4 / 12.7       -11.4 / -0.1 / 11.4     +1.7 / 7.1 / 10.5       -3.8 / 15.3 / 29.8
port_in           -7.3 / 4.0 / 8.5        -8.6 / 3.8 / 7.8        +1.2 / 3.8 / 4.5        -3.3 / 7.9 / 10.7
port_out          -15.2 / -5.8 / 0.4      -15.8 / -6.6 / -1.6     +0.6 / 2.5 / 4.7        -8.9 / 5.2 / 19.0
register_file     -19.6 / -3.5 / -3.3     -22.2 / -7.2 / -6.9     +2.5 / 3.7 / 3.7        .
retire_window     +19.9 / 20.1 / 20.1     .                       +9.8 / 9.8 / 9.8        .
================  ======================  ======================  ======================  ======================

A dot is a figure not copied here; the whole table is in correlation.txt.
The global route estimate that the flow uses (the layer values fitted on
r09) is now, on core_clk, within +0.5 ps of the final extraction on
average and at most 20.1 ps optimistic, on the two retire window
endpoints; on host_clk, the crossings and the ports it is pessimistic.
The setup margin of the repair at global route, 30 ps
(``route_setup_margin`` in flow/route_config.tcl), covers the largest
optimistic difference of r12, 20.1 ps.
The layer values fitted again on r12 (``calibrated``) would be worse on
core_clk (+16.2 ps mean) than the values in use, so they were not taken.

Hold at FF, func, the same figures:

================  ======================  ======================  ======================
class             global against final    global against routed   routed against final
================  ======================  ======================  ======================
core_clk          +0.9 / 3.6 / 6.0        +0.6 / 2.7 / 6.3        +0.5 / 1.1 / 2.0
host_clk          +1.2 / 4.9 / 14.6       +1.3 / 6.4 / 13.5       +0.3 / 0.9 / 2.3
fab_clk           +0.9 / 2.1 / 4.1        +0.9 / 2.0 / 4.1        -0.0 / 0.1 / 0.2
port_in           +1.8 / 4.4 / 6.8        +0.9 / 2.8 / 5.5        +1.0 / 1.9 / 2.0
port_out          +9.6 / 15.6 / 16.4      +9.6 / 15.4 / 16.3      -0.1 / 0.3 / 2.0
register_file     +2.4 / 8.0 / 10.7       +2.7 / 7.7 / 10.4       -0.1 / 0.8 / 3.4
================  ======================  ======================  ======================

Hold buffers by stage and class
-------------------------------

Each stage's new hold buffers, timed at FF in the mode that repaired them
(build/analysis/hold_classes.txt):

========================  ==========  ======  ============  ==========  ==========  =====  =====
class                     tree, func  shift   global route  ECO, func   ECO, shift  r12    r09
========================  ==========  ======  ============  ==========  ==========  =====  =====
shift, within a tree      283         0       50            66          0           399    1,442
shift, between trees      0           0       0             0           0           0      0
capture (shift mode)      0           0       0             0           0           0      2
crossing (shift mode)     0           75      0             0           27          102    52
functional                21          0       25            42          0           88     11
register file inputs      65          0       0             17          0           82     304
port inputs               871         0       28            0           0           899    463
all                       1,240       75      103           125         27          1,570  2,274
========================  ==========  ======  ============  ==========  ==========  =====  =====

The scan regrouping by clock leaf took the scan hops from 1,442 buffers to
399, and feeding the register files one level up took their inputs from
304 to 82. The port inputs are now the largest class, 899 buffers on 183
endpoints (4.9 each): ``u_resp_ingress`` 443, ``u_desc_ingress`` 273,
``u_ahb_regs`` 182, ``u_host_writer`` 1. Their clock term averages 42.8 ps
at FF. For example ``resp_data[6]`` counts from the reference register's
clock arrival, 217.6 ps, and ``u_resp_ingress.r0_result[6]`` captures at
257.9 ps on an ungated leaf, so it took six buffers. This is the cause
that runs/r09_correlation.rst names (port registers that capture later than
the register that the input delays count from), and ``u_resp_ingress``,
which the release 1.1 floorplan moved into the CAM region, now has 443 of
them (r09: 56). The class is listed, not reduced: the fix, port registers
on leaves at or ahead of the reference arrival, changes the tree and every
stage after it, and was not tried.

The project's own checks
------------------------

After the sign-off run, ``make signoff`` ran the clock report and the
project's own checks on the same database. The target ended with status 2
because the clock report fails on insertion, the one row of
signoff/pending; everything else passed::

    clock_report: FAIL (insertion, six verdicts at SS; skew passes)
    PASS: every chain shifts its length with the expected polarity
    PASS: core domain, functional period 1111 ps
    PASS: host domain, functional period 1000 ps
    PASS: core controller at SS, functional period 1111 ps
    PASS: host controller at SS, functional period 1000 ps
    PASS: core controller at FF, functional period 1111 ps
    PASS: host controller at FF, functional period 1000 ps
    PASS: both controllers of the final netlist at SS FF
    PASS: every control output is known after reset
    PASS size: 52901 synthesized cells, at most 81000
    check_floorplan: PASS (utilization 53.9% measured, 53.7% planned)
    check_vt: PASS (cells 55053: LVT 52807, SLVT 2246, 4.1%)

The whole run, from the empty build folder to the last check, took 4 h 26
min on this machine (22:07 to 02:33 UTC). Detailed route took 58 min (49
min 31 s of routing), the ECO from 00:12 to 00:58, the final database, GDS and views 31 min, and
the sign-off run 43 min. Analysis sessions of 4 threads ran beside it:
the hold classes of the tree and global route stages during placement and
detailed route, the correlation sessions during the views and the sign-off
run, and ``make reports`` during the last own checks.

Timing reports
--------------

``make reports`` on the final database (build/reports/summary.txt), each
mode and corner in a session of its own with the extracted SPEF::

    mode     corner check  group          WNS ps  TNS ps  failing
    func     SS     setup  core_clk         15.1     0.0        0
    func     SS     setup  fab_clk         968.7     0.0        0
    func     SS     setup  host_clk         46.6     0.0        0
    func     SS     setup  path delay       38.4     0.0        0
    func     SS     hold   core_clk         21.3     0.0        0
    func     SS     hold   fab_clk          31.6     0.0        0
    func     SS     hold   host_clk         22.4     0.0        0
    func     FF     hold   core_clk          5.0     0.0        0
    func     FF     hold   fab_clk           7.0     0.0        0
    func     FF     hold   host_clk          4.7     0.0        0
    shift    SS     setup  core_clk        953.2     0.0        0
    shift    SS     setup  host_clk        842.3     0.0        0
    shift    SS     setup  path delay      283.6     0.0        0
    shift    SS     setup  scan_clk       8904.1     0.0        0
    shift    SS     hold   core_clk         37.9     0.0        0
    shift    SS     hold   host_clk         38.0     0.0        0
    shift    SS     hold   scan_clk          8.2     0.0        0
    shift    FF     hold   core_clk         15.5     0.0        0
    shift    FF     hold   host_clk         15.4     0.0        0
    shift    FF     hold   scan_clk          4.7     0.0        0
    capture  SS     setup  core_clk         15.1     0.0        0
    capture  SS     setup  host_clk         43.1     0.0        0
    capture  SS     setup  path delay       38.4     0.0        0
    capture  SS     setup  scan_clk       9577.1     0.0        0
    capture  SS     hold   core_clk         21.3     0.0        0
    capture  SS     hold   host_clk         22.4     0.0        0
    capture  SS     hold   scan_clk         31.6     0.0        0
    capture  FF     hold   core_clk          5.0     0.0        0
    capture  FF     hold   host_clk          4.7     0.0        0
    capture  FF     hold   scan_clk          9.8     0.0        0

The host-to-core bound (``path delay``, 800 ps) keeps 38.4 ps at SS.

Clock report and stage breakdown
--------------------------------

Clock report at SS (insertion, the row of signoff/pending), the same
figures as r11::

    FAIL func SS core_clk core insertion 375.9 ps, limit 350 ps
    FAIL func SS fab_clk fab insertion 365.8 ps, limit 350 ps
    FAIL shift SS scan_clk core insertion 374.2 ps, limit 350 ps
    FAIL shift SS scan_clk fab insertion 389.7 ps, limit 350 ps
    FAIL capture SS core_clk core insertion 386.8 ps, limit 350 ps
    FAIL capture SS scan_clk fab insertion 389.7 ps, limit 350 ps

Host insertion passes in every mode (291.3, 304.2 and 344.5 ps). Skew at
SS is 46.3 ps (core), 59.8 ps (host) and 8.6 ps (fab). FF and TT pass
everywhere (core at FF 228.5 to 262.9 ps in func).

``make clock-stages`` (build/final/clock_stages.txt). The latest core
register is now ``u_line_queue.u_fifo.words[22][35]`` in every mode, and
the latest host register ``u_host_writer.lower_data[1][115]``. The core
path in capture at SS, arrival after each cell with the wire ahead of it::

      27.0 ^ clock_port_core_clk/Y (BUFx16f_ASAP7_75t_SL)
      43.3 ^ u_core_occ.u_pulse_gate.u_icg/GCLK (ICGx2_ASAP7_75t_SL)
      70.4 ^ u_core_occ.u_select/Y (AO222x2_ASAP7_75t_SL)
      92.2 ^ clock_spine_core_feed/Y (BUFx16f_ASAP7_75t_SL)
     162.4 ^ clock_spine_core_0_0/Y (BUFx16f_ASAP7_75t_SL)
     204.1 ^ clock_spine_core_1_1/Y (BUFx16f_ASAP7_75t_SL)
     229.4 ^ clock_spine_core_2_3/Y (BUFx16f_ASAP7_75t_SL)
     250.5 ^ clkbuf_0_clknet_clock_spine_core_2_3/Y (BUFx12f_ASAP7_75t_SL)
     285.1 ^ clkbuf_2_0_0_clknet_clock_spine_core_2_3/Y (BUFx12f_ASAP7_75t_SL)
     334.5 ^ clkbuf_6_12_0_clknet_clock_spine_core_2_3/Y (BUFx12f_ASAP7_75t_SL)
     380.7 ^ clock_gate_clone_334/GCLK (ICGx4_ASAP7_75t_SL)
     386.8 ^ u_line_queue.u_fifo.words[22][35]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

==========================  ========  ========
stage (capture, SS)         r09       r12
==========================  ========  ========
port                        26.8 ps   27.0 ps
controller                  45.9 ps   43.4 ps
feed and spine              170.7 ps  159.0 ps
tree below the tap          148.0 ps  157.4 ps
insertion                   391.4 ps  386.8 ps
==========================  ========  ========

The defect that r09 showed is gone: the latest register now hangs
from a cloned gate directly below a tree buffer, at the depth of the
other registers, not from a gate one stage below a leaf buffer (the leaf
buffers of flow/cts.tcl). What remains is the stack itself: 229 ps down to
the tap and 157 ps below it, with no one stage that the three attempts of
runs/r09_signoff.rst did not address, so no fourth attempt was made. The
fab tree follows the core tree: in shift and capture its path runs through
twelve balance buffers (``clock_balance_48`` to ``_59``, 269.5 ps) that
match it to the core tree under ``scan_clk``, and arrives at 389.7 ps.

.. image:: img/r12_routed.png

The picture is r12's database after the ECO, drawn by
scripts/layout_dump.tcl and scripts/layout_picture.py; it is byte-identical
to r11's.

Figures before and after
------------------------

=================================  ====================  ====================
figure                             r09 (release 1.0)     r12 (release 1.1)
=================================  ====================  ====================
synthesized cells (signoff)        56,339                52,893
placed cells (check_vt)            59,587                55,053
cell area                          10,433 um2            10,111 um2
routed wire                        657,669 um            601,795 um
utilization (own check)            55.3%                 53.9%
setup at SS                        -67.5 ps              +15.1 ps
hold at FF                         -3.9 ps               +4.7 ps
slew over 320 ps                   12 pins, 372.2 ps     none, 312.9 ps worst
core insertion at SS, capture      391.4 ps              386.8 ps
core skew at SS                    49.4 ps               46.3 ps
hold buffers, all stages           2,274                 1,570
power                              76.7 mW               75.7 mW
IR drop VDD / VSS                  2.23% / 1.96%         2.19% / 1.99%
verdict                            SIGNOFF OPEN          SIGNOFF PASS
=================================  ====================  ====================

Every r12 figure equals r11's (runs/r11_signoff.rst), as the identical
databases lead one to expect.

Second drc draw
---------------

A second draw, ``signoff run --only drc --seed 23`` on r12's GDS with its
own ``--out``, run after the record's other parts::

    PASS  drc          3 of 3 items passed, 979 s
            note: the deck ran on 52 of the die's 256 windows; --seed draws others
            note: 31341 markers lie in 15 rules that stock blocks break too, and are not judged
    SIGNOFF PARTIAL staysail_awb (not signed off): 1 passed; not run: lock, ...

(PARTIAL because ``--only`` runs one check.) The sign-off run's own draw ran on 52 windows as well and passed with 35,759
such markers in 16 rules; r11's ``--seed 11`` draw passed too.

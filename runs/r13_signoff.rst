r13: the layout of release 1.2
==============================

r13 builds the RTL and constraints of release 1.2 from an empty build
folder on this machine with 8 threads: ``make route views THREADS=8`` on a
fresh clone of 01a8f03 (17:18), then, after the shift constraint fix of
80cb4a3, ``make route views`` again in the same checkout, and ``make
signoff THREADS=8 SIGNOFF_ARGS=--record`` at e7f0fac. The commits after
01a8f03 change the testbench, the documents, the sign-off configuration,
``sdc/shift.sdc`` and the stamps in flow/flow.mk and flow/route.mk; of the
layout stages only the shift hold repair, the ECO and the views read any
of them.

Changes against release 1.1
---------------------------

* Port resets (c1f9b61): ``desc_ready``, ``resp_ready``, ``host_wr_valid``
  and the host writer's load mask reset from the synchronizer output ORed
  with the first registered copy, so the ports act at the first edge of a
  reset.
* Reserve close (01a8f03): the oldest line closes from ``OPEN_LINES/2``
  OPEN lines. The scatter run read 499.5 line writes per 1000 host cycles
  with the earlier rule, counted by intervals over 5,501 host cycles (one
  gap of three host cycles every 1,000 core cycles), and reads 500.0 now.
* Chain ports in shift (a88ff5a, 80cb4a3): ``scan_in`` and ``scan_en``
  take input delays of 0.5 to 1.5 ns after the falling edge of
  ``scan_clk``, ``scan_out`` output delays of 0.5 to 1.5 ns, so hold is
  checked at both chain ends.

Stages
------

=============================  ==========  ===========================================
output                         SHA-1       note
=============================  ==========  ===========================================
synthesized netlist            b67ec4313c  52,695 cells (r12: 52,893)
power grid database            608e13add1
placed database                8ab9125da8
clock tree database            ff5d2ed0e9
tree stage, after shift hold   4bb0322d3c  the same in both passes
global route database          66b4c0c918
detailed route database        bf80e2a18a  30,388 violations after the first
                                           iteration, 0 at the end (62 min)
=============================  ==========  ===========================================

At the tree stage, after repair, setup at SS was +21.5 ps and hold at FF
+5.0 ps. The routing gate at global route read +5.3 ps in func and
capture against its 30 ps margin, so it was missed, with hold at FF at
-2.0 ps; the worst path was the host-to-core crossing from a drain queue
word to ``u_line_cam.drained_tags`` (5.3 ps inside the 800 ps bound).
Detailed routing was started with no overflow and all setup met, as in
r10 to r12. The routed database read -11.2 ps of setup at SS (three
endpoints) and -1.2 ps of hold at FF before the ECO.

The shift constraint fix and the second pass
--------------------------------------------

The first pass reached the ECO with 01a8f03's ``sdc/shift.sdc``. There the
ECO's summary read a setup miss of -1,127.2 ps in shift, and a session of
our own with ``shift.sdc`` alone on the routed database at SS found two
endpoints, the controllers' ``u_test_sync.first_stage[1]`` flops on
``core_clk`` and ``host_clk``, at -870.5 and -826.3 ps: the 800 ps bound
on ``scan_en`` into these synchronizers counted the 1.5 ns of its new
input delay as well. 80cb4a3 makes the bound 2300 ps, 800 ps inside the
block. The same session with the fixed file finds every shift path met
(worst setup +226.2 ps on func paths at shift speed). The ECO's own
summary of shift mode still reads -1,127.2 ps, because it reads the three
modes' constraints into one session in turn and ``read_sdc`` adds to what
is already read; the ECO repairs no setup in shift, and sign-off times
each mode in a session of its own.

The stamps of placement, the tree, its repair and global route named
every constraint file, although their scripts read only ``func.sdc`` (and
``capture.sdc`` at global route), so the fix would have redone the layout
from placement. 80cb4a3 makes each stamp name the files its script reads.
In r13's checkout these five stamps were then renewed by ``make -o`` on
the stamp targets alone, with every upstream database marked as up to
date, and the five databases were touched to stay newer than their stamps.
The renewed stamps differ from the old ones only by the lines of
``shift.sdc`` and ``capture.sdc`` that they no longer name; no file that
these stages read had changed. The shift hold stage then ran again and
wrote a byte-identical database (4bb0322d3c), so global and detailed
route were kept, and the ECO and everything after it ran again. A clean
build of release 1.2 runs every stage from its committed files.

The ECO added 150 cells, resized 4 and swapped 3 thresholds, and routed
291 nets again. Its incremental route stopped with DRT-1231 three times,
each on another pin (``u_line_queue.u_fifo.words[0][8]$_DFF_P_/D``,
``u_retire.ring_state[0].view_error[5]$_DFF_P_/SE``,
``u_line_queue.u_fifo.words[2][7]$_DFF_P_/SI``), unwired that net, and
ended clean in its fourth session.

Sign-off run
------------

The whole ``signoff run`` with ``--record`` took about 43 min. Tool
lines::

    PASS  size, placement, structure, grid, design, crossings, equiv, lvs,
          parasitics, electrical, slack, corners, macros, bench, coverage,
          power, drc, ir, gatesim, routing, mutants, rtl, clocks,
          exceptions, sdc, constrained, goals
    N/A   frozen, lock, rebuilt, antenna, levels, faults
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_resp_per_kcycle=1000 bench_scatter_writes_per_khost=500
      synth_cells=52687 die_area_um2=24405 core_area_um2=22736
      cell_area_um2=10074 wire_length_um=6.0095e+05 power_mw=75.557
      period_ns=1.111 setup_slack_ns=0.008247 hold_slack_ns=0.001117 ...
    SIGNOFF PASS staysail_awb: 27 passed; not applicable: lock, frozen,
      antenna, rebuilt, levels, faults, record

The lock check was N/A because r13's checkout had no lock beside it. It
was run on its own afterwards in the same checkout, with the lock in
place: ``PASS lock 2 of 2 items passed``. The record check wrote
runs/signoff.csv and compared nothing.

Worst path of each group, from the sign-off run's slack items::

    setup/func/SS       +8.2 ps  u_matcher.cam_line[41] to u_line_cam.open_count[4]
    hold/func/SS       +16.3 ps  u_line_queue.u_fifo.words[19][49] to words[28][49]/SI
    hold/func/FF        +1.1 ps  u_host_writer.hold_run[41] to u_host_writer.host_wr_addr[41]
    setup/shift/SS    +226.9 ps  core_rst_n to u_host_writer.lane_group[5].line_waits
    hold/shift/SS      +11.5 ps  u_ahb_regs.ack to u_ahb_regs.u_fab_sync.first_stage[1]
    hold/shift/FF       +1.1 ps  as func
    output_hold/shift/FF  +752.3 ps  u_drain_queue.u_fifo.full_gray[2] to scan_out[14]
    setup/capture/SS    +8.2 ps  as func
    hold/capture/FF     +1.1 ps  as func

The worst slew is 316.5 ps at SS (``u_host_writer.cell_8235_/D``), under
320 ps at every corner. Static IR drop is 2.20% on VDD and 1.99% on VSS,
worst at the macro of merge lane 1. Power is 75.56 mW (workload test,
func, TT). The drc deck ran on 52 of the 256 windows, and 34,669 markers
lay in the 16 rules that stock blocks break too. Mutants: 29 of 30 caught,
20 of 20 in control logic; the survivor is the retire unit's
``answered_pair`` inversion that the README lists. Coverage: 100% of
lines, 99.6% of branches.

Against r12
-----------

======================================  ==============  ==============
figure                                  r12             r13
======================================  ==============  ==============
synthesized cells (signoff)             52,893          52,687
cell area, final                        10,111 um2      10,074 um2
routed wire                             601,795 um      600,950 um
setup at SS, func and capture           +15.1 ps        +8.2 ps
setup at SS, shift                      +283.6 ps       +226.9 ps
hold at FF, every mode                  +4.7 ps         +1.1 ps
worst slew                              312.9 ps        316.5 ps
IR drop VDD / VSS                       2.19 / 1.99%    2.20 / 1.99%
power                                   75.68 mW        75.56 mW
scatter line writes per 1000 host cyc.  500 (by count)  500 (by interval)
======================================  ==============  ==============

The project's own checks
------------------------

After the sign-off run, ``make signoff`` ran the clock report and the
project's own checks on the same database. The target ended with status 2
because the clock report fails on insertion, the one row of
signoff/pending; everything else passed::

    clock_report: FAIL (insertion at SS: core 384.1 func, 394.0 capture,
                  385.1 shift; fab 362.5 func, 386.9 shift and capture;
                  host 360.2 shift; skew passes)
    RESULT PASS: 16 chains, 1209 shift cycles (shift simulation, final netlist)
    PASS: both controllers of the final netlist at SS FF
    PASS: every control output is known after reset
    PASS size: 52695 synthesized cells, at most 81000
    check_floorplan: PASS (utilization 53.7%)
    Cells 54854: LVT 52680, SLVT 2174 (4.0%), RVT 0, SRAM 0
    check_vt: PASS

The host tree now misses in shift (360.2 ps; r12 344.5 ps). The new
layout was not studied stage by stage for insertion; ``make
clock-stages``, ``make reports``, ``make correlation`` and ``make
hold-classes`` were not run on r13.

.. image:: img/r13_routed.png

The picture is r13's final database, drawn by scripts/layout_dump.tcl and
scripts/layout_picture.py.

Not checked
-----------

* The drc deck ran on 52 of 256 windows; no second draw was made.
* The hand-off views were written (LEF, Liberty and SPEF at SS, TT and
  FF, netlist and three mode SDCs, one corner a session) and read back by
  the views' own checks; they were not used by a top level.
* r13 is not a single uninterrupted ``make signoff``: the first pass was
  stopped in the ECO for the shift constraint fix, as described above.

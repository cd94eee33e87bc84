r11: make signoff from a clean checkout of 2ee906d
===================================================

r11 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a fresh clone of
commit 2ee906d with an empty build folder: synthesis, layout, ECO, final
database, GDS, hand-off views, the whole ``signoff run`` with ``--record``,
then the clock report and the project's own checks.

Changes since r10
-----------------

r10 and r11 share every input of the stages up to detailed routing. The
commits between them change the ECO and the extraction only:

* Every extraction (the ECO's and the final database's) now gives each via
  its resistance. The kit's technology LEF gives the cut layers none, so
  the flow's extraction had left every via at 0 ohm, while ``signoff``
  extracts with the platform's via values. On r10's routed database the
  flow's session read +10.3 ps setup at SS and -3.8 ps hold at FF, and
  ``signoff run --only slack,electrical,clocks`` read +2.6 ps and -5.0 ps,
  with 44 slew pins over 320 ps at SS and 2 load pins over 23 fF. With the
  via values in flow/via_rc.tcl, the ECO's own session reads +2.6 ps and
  -5.0 ps as well.
* The ECO's slew margin is 10%: its slews now come from the same extraction
  as sign-off's, so the 20% margin that covered placement estimates is no
  longer needed.
* Where the ECO's incremental detailed route leaves violations, every
  signal wire is destroyed and the detailed router routes the block again
  from the kept guides (below).

Reproducibility
---------------

r11 is the third build of these stages: its synthesized netlist
(458b5287b2) and global route database (5891120a02) are byte-identical to
r10's and r10b's, and global route again read +14.3 ps in func and capture.

ECO
---

The ECO repaired r11's routed database with SS, TT and FF loaded on its
own extraction, vias included:

================================  ==============  ==============
figure                            before repair   estimated after
================================  ==============  ==============
setup at SS, func                 +2.6 ps         +16.8 ps
setup at SS, capture              +7.7 ps         +15.5 ps
hold at FF, func and capture      -5.0 ps         +5.0 ps
hold at SS, shift                 -0.7 ps         +8.5 ps
slew nets over 288 ps at SS       30              0
================================  ==============  ==============

It added 188 cells (36 slew buffers in 29 nets, 125 hold buffers in func
and 27 in shift), resized one and swapped the threshold of 41 in place,
and 369 nets lost their wires or were new.

r11 ran the ECO three times on its routed database, which is byte-identical
to r10's (bef38b5542):

* At 2ee906d, in one session as in r10: the incremental detailed route
  stopped with DRT-1231 on
  ``u_line_cam.entry[24].tag_word[0].tag[8]$_DFF_P_/SE``, and the route
  made again in the same session, with that scan-enable net unwired,
  stalled at 1,136 violations from its fourth iteration to its last.
  Three in four of its markers lie more than 1.5 um from any new or
  changed cell. In that session, routing the nets of every marker again
  from new incremental guides gave 1,136 twice more, and a full route
  from the kept guides gave 1,136 as well. The same full route in a fresh
  session, on the database saved after the first route, ended clean
  (31,238, 5,954, 5,051, 148, 12, 1, 1, 0 violations). A plain detailed
  route of the unchanged routed database in a fresh session also stops
  with DRT-1231 on that pin, and with only that net unwired it ends clean
  (20 violations after its first iteration, none after its third). The
  stall therefore comes from a second detailed route in a session whose
  first one stopped with an error, not from the ECO's edits.
* At 2656185, each route in a session of its own (flow/eco_route.tcl):
  make stopped at the first DRT-1231 session, because the recipe's shell
  runs with -e.
* At a92e039: session 1 stopped with DRT-1231 and unwired that net;
  session 2, the incremental route, ended clean in 6 min 48 s (1,859, 82,
  67, 3, 2, 2, 0 violations). Every other net kept its wires. The full
  route from the kept guides was not needed.

Sign-off run
------------

The run at a92e039 reached the whole ``signoff run`` (with ``--record``),
which took 16 min 17 s, then the clock report and the project's own checks.
The layout stages before the ECO were not rebuilt at 2656185 or a92e039,
since their inputs had not changed. Tool lines::

    PASS  lock, size, placement, structure, grid, design, equiv, crossings,
          lvs, coverage, macros, power, bench, parasitics, electrical, slack,
          corners, ir, routing, gatesim, drc, rtl, mutants, clocks,
          exceptions, sdc, constrained, goals
    N/A   frozen, rebuilt, antenna, levels, faults
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_resp_per_kcycle=1000 bench_scatter_writes_per_khost=500
      synth_cells=52893 die_area_um2=24405 core_area_um2=22736
      cell_area_um2=10111 wire_length_um=6.018e+05 power_mw=75.683
      period_ns=1.111 setup_slack_ns=0.015139 hold_slack_ns=0.004744
      timed_endpoints=1.1601e+05 exceptions=36 excepted_endpoints=20797
      max_delays_ns=0.8
    SIGNOFF PASS staysail_awb: 28 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults, record

The signoff/pending of that commit held only the clock insertion and
utilization rows of the project's own checks. The project's own checks on
the same database::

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

Worst path of each group at SS and FF, from the sign-off run's slack
items::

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

The worst slew at SS is 312.9 ps (``u_host_occ.cell_63_/A``), with no pin
over 320 ps at any corner. Static IR drop is 2.19% on VDD and 1.99% on VSS.
Coverage is 606 of 606 lines and 273 of 274 branches; mutants 29 of 30
(20 of 20 in control logic).

Clock report at SS (insertion, the row of signoff/pending)::

    FAIL func SS core_clk core insertion 375.9 ps, limit 350 ps
    FAIL func SS fab_clk fab insertion 365.8 ps, limit 350 ps
    FAIL shift SS scan_clk core insertion 374.2 ps, limit 350 ps
    FAIL shift SS scan_clk fab insertion 389.7 ps, limit 350 ps
    FAIL capture SS core_clk core insertion 386.8 ps, limit 350 ps
    FAIL capture SS scan_clk fab insertion 389.7 ps, limit 350 ps

Host insertion passes in every mode (291.3, 304.2 and 344.5 ps; r09 missed
in shift at 352.5 ps). Skew at SS is 46.3 ps (core), 59.8 ps (host) and
8.6 ps (fab). FF and TT pass everywhere. The stage breakdown (``make
clock-stages``) was not run on r11, so which register is latest in capture
is not recorded here.

.. image:: img/r11_routed.png

The picture is r11's database after the ECO.

Estimate against sign-off
-------------------------

Setup at SS in func, worst path, at each stage of r11 (the per-class
tables of runs/r09_correlation.rst were not made again):

=======================================================  ==========
stage and parasitics                                     setup
=======================================================  ==========
global route after repair, fitted layer values           +14.3 ps
detailed route, flow extraction without via resistance   +10.3 ps
detailed route, sign-off (r10, same database)            +2.6 ps
detailed route, ECO's extraction with vias               +2.6 ps
ECO estimate after repair                                +16.8 ps
final database, sign-off                                 +15.1 ps
=======================================================  ==========

Hold at FF read -5.0 ps before the ECO in both the ECO's session and
sign-off, +5.0 ps estimated after the repair, and +4.7 ps at sign-off.

Figures before and after
------------------------

=================================  ====================  ====================
figure                             r09 (release 1.0)     r11
=================================  ====================  ====================
synthesized cells (signoff)        56,339                52,893
placed cells (check_vt)            59,587                55,053
cell area                          10,433 um2            10,111 um2
routed wire                        657,669 um            601,795 um
utilization (own check)            55.3%                 53.9%
setup at SS                        -67.5 ps              +15.1 ps
hold at FF                         -3.9 ps               +4.7 ps
slew over 320 ps                   12 pins, 372.2 ps     none, 312.9 ps worst
core insertion at SS, func         379.0 ps              375.9 ps
core skew at SS                    49.4 ps               46.3 ps
hold buffers, tree and shift hold  1,704                 1,315
hold buffers at global route       302                   103
hold buffers in the ECO            268                   152
power                              76.7 mW               75.7 mW
IR drop VDD / VSS                  2.23% / 1.96%         2.19% / 1.99%
verdict                            SIGNOFF OPEN          SIGNOFF PASS
=================================  ====================  ====================

The whole ``signoff run`` was made again without ``--record`` in the same
checkout, with runs/signoff.csv as the first run wrote it::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS staysail_awb: 29 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults

A second drc draw, ``signoff run --only drc --seed 11`` on the same GDS,
passed: the deck ran on 52 other windows of the 256, and 34,624 markers
lay in the 16 rules that stock blocks break too.

Hold-buffer classes were not counted again on r11. r10's logs give the
scan regrouping's effect (hops between leaves: core 9,759 to 2,042, host
1,523 to 170, fab 42 to 6), and r11's are the same.

r09: make signoff from a clean checkout, with the P4 fix and HELD_WRITE
=======================================================================

Commit b5e5acc, built by ``make signoff`` on a fresh clone with an empty
build folder, from synthesis to the final database, GDS and hand-off views,
then the whole ``signoff run``, the clock report and our own checks, in
2 h 6 min on 8 threads. ``make reports`` and ``make clock-stages`` followed
on the same database. The whole ``signoff run`` was made again in the same
checkout at commit 350727b with ``--record``. That commit changes the bench,
its reference model, the pending list and documents since b5e5acc, and no
input of any layout stage, so make rebuilt nothing before the sign-off run.
Against r08:

* The RTL has the P4 fix (the CAM frees a drained slot when its tags are
  marked written and drops the one stale retire request) and
  ``STATUS.HELD_WRITE``. It synthesizes to 56,347 cells (54,847 before).
* Clock gates are cloned clear of macros and within 40 um.
* ``scan_clk`` reaches the host select through a repeater halfway.
* The ECO loads SS, TT and FF and splits every slew buffer with more than
  20 loads by location.

Clock tree attempts
-------------------

The insertion miss of r08 was broken down stage by stage on its final
database (``make clock-stages`` now prints the same breakdown). The latest
core register in func at SS, against the plan's budget:

=================================  ========  ===========  ======
stage                              r08, ps   cumulative   budget
=================================  ========  ===========  ======
port and port buffer (BUFx16f)     26.8      26.8         20
controller select (AO222x2)        33.1      59.9         80
spine feed, 150 um to the middle   54.8      114.7        .
spine, three levels                98.6      213.3        100 with the feed
tree builder's root buffer         17.3      230.6        .
three tree levels and the leaf     147.3     377.9        100
=================================  ========  ===========  ======

The controller is within its budget. The spine and feed together take 153
ps for 290 um, five BUFx16f stages at 20 to 33 ps each and 50 ps of wire,
not the 0.3 ps/um of the plan. Below the tap the tree builder put a root
buffer that drove one load and four levels above each register, 165 ps
against 100. Capture adds the pulse gate (11.5 ps) and shift the heavier
``scan_clk`` port buffer (6 ps). The host tree in shift missed through its
feed: the ``scan_clk`` wire from the west pin reached the host select at
137 ps of slew, which made the select 51 ps.

Each attempt below was built on r08's placed database and judged at the
tree stage with parasitics estimated from placement (r08's tree stage read
383.8 ps for the core; its final database 377.9 ps), and the third also at
global route. Figures are the core tree's latest leaf at SS in func before
any balance chain, unless named otherwise.

=====  ================================================  =============  =================================
no.    change                                            core, ps       other results
=====  ================================================  =============  =================================
r08    as built                                          383.8          1,471 hold buffers after the tree
1      tree builder's register root removed, BUFx12f     378.2          the balance rounds then climbed to
       leaves within 24 um, gates cloned within 24 um,                  402.0 ps, since each round chased
       ``scan_clk`` repeater to the host select                         the last one's overshoot (fixed);
                                                                        2,310 hold buffers
1b     as 1, gates clustered by 20 in the tree builder   387.9          .
2      as 1b, four taps instead of eight                 378.9          2,865 hold buffers; sixteen taps
                                                                        read 396.9 ps
3      own tap trees: leaves and clock gates of at most  356.3          clock report: 363.5 func, 368.2
       20 registers within 24 um and clear of macros,                   shift, 375.2 capture; host in
       BUFx16f inner buffers of at most 16 loads                        shift 348.9 (389.4 in r08);
                                                                        2,103 + 65 hold buffers; global
                                                                        route 0 overflow, but setup
                                                                        -4.9 ps and hold at FF -16.7 ps
                                                                        after its repair, with 1,014 more
                                                                        hold buffers
3b     as 3, four taps                                   363.5          .
3c     as 3, feed repeater and BUFx24 inner buffers      370.7          the repeater and BUFx24 were
                                                                        each slower than what they
                                                                        replaced
3d     as 3, inner fanout 24 and taps of 32 loads        382.2          .
3e     as 3, sixteen taps                                376.7          .
=====  ================================================  =============  =================================

Attempt 3 came closest, about 20 ps under r08, but still missed 350 ps in
every mode at the estimate, and it did not close setup and hold at global
route. Each remaining stage of its latest path is a BUFx16f with 10 to 60
fF and the tap's own wire, so a fourth variant of the same tree had
nothing left to take out. The released flow therefore keeps the tree
builder below the taps, with these parts of the attempts, each aimed at a
measured miss:

* clock gates cloned into groups of at most 20 registers within 40 um that
  cross no macro, for the TT clock slew of the host writer's lanes;
* the ``scan_clk`` repeater to the host select, for the host tree in shift;
* balance rounds that keep the first round's target, and a BUFx12f for a
  chain ahead of a register file.

On r09 the latest core register in every mode is ``u_line_cam.drained_slot[2]``,
one of the CAM's new registers, behind a clock gate that hangs below a leaf
buffer of the tree builder, so it sits one gate deeper than the other
registers. From ``make clock-stages``, capture at SS::

     20.7   26.8 ^ clock_port_core_clk/Y (BUFx16f_ASAP7_75t_SL)
     18.5   45.3 ^ u_core_occ.u_pulse_gate.u_icg/GCLK (ICGx2_ASAP7_75t_SL)
     27.4   72.7 ^ u_core_occ.u_select/Y (AO222x2_ASAP7_75t_SL)
     21.7   94.4 ^ clock_spine_core_feed/Y (BUFx16f_ASAP7_75t_SL)
     71.5  165.9 ^ clock_spine_core_0_0/Y (BUFx16f_ASAP7_75t_SL)
     45.1  211.0 ^ clock_spine_core_1_0/Y (BUFx16f_ASAP7_75t_SL)
     32.4  243.4 ^ clock_spine_core_2_1/Y (BUFx16f_ASAP7_75t_SL)
     23.7  267.2 ^ clkbuf_0_clknet_clock_spine_core_2_1/Y (BUFx12f_ASAP7_75t_SL)
     25.9  293.0 ^ clkbuf_2_0_0_clknet_clock_spine_core_2_1/Y (BUFx12f_ASAP7_75t_SL)
     23.8  316.8 ^ clkbuf_3_0__f_clknet_clock_spine_core_2_1/Y (BUFx12f_ASAP7_75t_SL)
     34.5  351.3 ^ clkbuf_leaf_4_clknet_clock_spine_core_2_1/Y (BUFx8_ASAP7_75t_SL)
     37.9  389.2 ^ u_line_cam.cell_47197_/GCLK (ICGx2_ASAP7_75t_SL)
      2.2  391.4 ^ u_line_cam.drained_slot[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

Each delay includes the wire ahead of the cell. Against the budget, the
port takes 26.8 ps, the controller 45.9 ps, the feed and spine 170.7 ps
and the tree below the tap 148.0 ps.

Insertion stays listed in signoff/pending with r09's figures and this
breakdown; the target stays at 350 ps.

Figures
-------

=======================================  ================  ================
figure                                   routed, no ECO    final, after ECO
=======================================  ================  ================
setup WNS at SS, func (TNS)              -138.7 ps (-767)  -67.5 ps (-219.9)
setup WNS at SS, capture                 .                 -67.5 ps
setup WNS at SS, shift                   .                 +244.4 ps
hold WNS at FF, func                     -6.0 ps           -0.9 ps
hold WNS at FF, capture                  .                 -3.9 ps
hold WNS at FF, shift                    .                 +4.1 ps
slew over 320 ps                         .                 10 to 12 pins, 372.2 ps
clock slew at TT                         .                 passes
static IR drop, VDD / VSS                .                 2.23% / 1.96%
utilization, final database              .                 55.3%
cells (taps, fillers aside)              .                 59,587
SLVT share                               .                 4.6%
=======================================  ================  ================

The routed column is the ECO's own extraction before its repair; the
final column is ``signoff`` and flow/final_timing.tcl. The tree stage
added 1,657 hold buffers. Global route: 0 overflow and 792,629 um of wire
(714,652 um in r08); its repair reached +12.3 ps of setup at SS on the
routes that it judged, and the routes made again after it read -72.7 ps.
Detailed route ended with no violation. The ECO changed 578 cells (216
slew buffers on 217 nets, 21 of them copies that split a heavy slew
buffer's loads, 63 threshold swaps, 259 hold buffers in func and 9 in
shift) and estimated +13.7 ps of setup and +5.0 ps of hold before it
routed every net again. Its route ended with no violation and read the
final column.

.. image:: img/r09_routed.png

Sign-off run at 350727b (``make signoff SIGNOFF_ARGS=--record``, 21 minutes
with nothing to rebuild)::

    PASS  lock, size, placement, structure, grid, bench, design, equiv,
          coverage, lvs, crossings, macros, parasitics, corners, gatesim,
          power, drc, mutants, rtl, ir, clocks, exceptions, sdc,
          constrained, routing, goals
    OPEN  electrical   10 of 19 items passed
    OPEN  slack        56 of 60 items passed
    SIGNOFF OPEN staysail_awb (not signed off): 26 passed; open: slack, electrical;
      not applicable: frozen, antenna, rebuilt, levels, faults, record

Both open checks fail only under rows of signoff/pending. The first run at
b5e5acc also failed ``core_reset`` in bench, gatesim, coverage and mutants,
with the bench as it was then (its reference model kept the held record's
count through the reset), and the clocks check on the TT slew row, under
which nothing failed any more. Our own checks on the same database::

    clock_report: FAIL (insertion, seven verdicts at SS; skew passes)
    PASS: every chain shifts its length with the expected polarity
    PASS: core domain, functional period 1111 ps
    PASS: host domain, functional period 1000 ps
    PASS: every control output is known after reset
    PASS size: 56347 synthesized cells, at most 81000
    FAIL floorplan: utilization by cells is 55.3%, target 54%
    check_vt: PASS, SLVT 2735 of 59587 (4.6%)

Clock report on the final database, SS::

    FAIL func SS core_clk core insertion 379.0 ps, limit 350 ps
    FAIL func SS fab_clk fab insertion 362.5 ps, limit 350 ps
    FAIL shift SS scan_clk core insertion 381.5 ps, limit 350 ps
    FAIL shift SS scan_clk host insertion 352.5 ps, limit 350 ps
    FAIL shift SS scan_clk fab insertion 385.0 ps, limit 350 ps
    FAIL capture SS core_clk core insertion 391.4 ps, limit 350 ps
    FAIL capture SS scan_clk fab insertion 385.0 ps, limit 350 ps

Host insertion passes in func (294.9 ps) and capture (306.7 ps), skew
passes in every mode and corner (core 49.4 ps, host 44.8 ps, fab 10.0 ps at
SS), and FF and TT pass everywhere. The worst path of every group and mode
at SS and FF is in runs/r09_reports.rst.

Setup
-----

Nine endpoints fail in func and capture at SS. The worst are on paths
from R0's sequence register through the retire unit's window check to the
matcher's drop and R1 registers; the host_clk group misses by 33.6 ps and
one host-to-core crossing by 4.4 ps (runs/r09_reports.rst). The retire unit is split by the CAM, so
these paths cross the CAM region twice (the picture), and their wires are
long::

    334.5  334.5   clock network delay (propagated)
     77.1  411.6 v u_resp_ingress.r0_seq[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    138.7  790.7 v u_retire.cell_55624_/Y (OR3x1_ASAP7_75t_SL)
    137.7  964.0 v place9378/Y (BUFx2_ASAP7_75t_SL)
     85.7 1416.1 ^ u_matcher.cell_1478_/Y (INVx3_ASAP7_75t_SL)
    296.1 1407.1   clock network delay (propagated)
          -67.5   slack (VIOLATED)

The ECO repairs on the routed layout, but routes every net again, and the
new wires of these paths read 80 ps worse than what it repaired. Three
further repairs were tried on this database, none landed:

* sizing and threshold swaps on the routes made after the global route's
  repair, for up to two rounds: repair_timing stopped with EST-0104
  (inconsistent parasitics state);
* a second full ECO on the ECO's result: its repair reached only -0.2 ps
  by sizing, and the run was stopped before its route;
* a touch-up that repairs the ECO's extracted layout and removes the wires
  of the changed nets only (104 cells, 211 nets, +10.2 ps estimated): its
  detailed route stopped with a segmentation fault while it read the
  incremental global route's guides.

Slew
----

The slew misses at every corner (worst 372.2 ps at SS against 320 ps) are
all on the net of the ``test_mode`` port buffer, a BUFx12f at the west
pin, where it reaches the host controller's test logic at the middle of
the south edge. The r08 misses at FF, behind one BUFx24 ahead of 79 loads,
are gone: the ECO split that buffer's kind into copies of at most 20
loads, and on r08's routed database the same ECO left no slew violation at
SS or FF. The clock slew at TT on the host writer's lanes passes.

Not run
-------

No second drc draw with ``--seed``. The controller simulation runs on the
RTL, not on the routed netlist.

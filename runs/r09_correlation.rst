r09: estimated against extracted timing, and where the hold buffers go
======================================================================

This record reads r09's own databases and changes nothing in them. In the
release run, global route estimated -72.7 ps of setup after its repair, the
detailed route extracted -138.7 ps, the ECO estimated +13.7 ps after its
repair, and its full reroute gave -67.5 ps. The run also placed 2,274 hold
buffers. The notes below measure how far
each stage's parasitic estimate is from the extraction, class by class, and
what every hold buffer repairs.

Every figure is from r09's build at b5e5acc, made by::

    make correlation hold-classes ANALYSIS_RUN=<r09 build folder> ANALYSIS_DIR=build/analysis/r09

at commit 9596f49, which adds scripts/correlation.tcl, scripts/wire_rc.tcl,
scripts/hold_classes.tcl, scripts/analysis_tables.py and
scripts/analysis.mk. Each session opens its database the way the flow does
(flow/route_session.tcl, the platform's layer RC, clock wires on M5),
reads the committed mode SDC with propagated clocks, and times one mode at
one corner on 4 threads. The final view reproduces sign-off exactly:
-67.5 ps setup at SS in func and capture, -33.6 ps on host_clk, -4.4 ps on
the crossings, and hold at FF of -0.9 ps (func), -3.9 ps (capture) and
+4.1 ps (shift).

Views
-----

==========  ==================================  =========================================
view        database                            parasitics
==========  ==================================  =========================================
placement   cts/staysail_awb.odb (after the     ``estimate_parasitics -placement``
            tree, repair and shift hold)
global      route/staysail_awb.grt.odb          ``estimate_parasitics -global_routing``
routed      route/staysail_awb.odb (before      ``extract_parasitics`` with
            the ECO)                            rcx_patterns.rules, the same SPEF as the
                                                ECO's own extraction
final       final/staysail_awb.odb              final/staysail_awb.spef
calibrated  route/staysail_awb.grt.odb          global route estimate with the fitted
                                                layer values below
==========  ==================================  =========================================

The global and routed databases hold the same cells, so comparing them
isolates the estimate's error from the ECO. The final database differs from
the routed one by the ECO's 578 changed cells and its reroute of every net.

How the endpoints are compared
------------------------------

Each session writes the worst path of every endpoint and path group (setup
at SS below 400 ps of slack, hold below 60 ps). The tables join two views
on the endpoint and take, in each class, the worst 300 endpoints by
extracted slack. A path that passes a cell that a later stage added or
resized is marked and kept out of the figures, so that the ECO's repair is
not counted as estimation error. The difference is estimated less extracted
slack, so a positive figure is an optimistic estimate.

Classes are the path groups with the port paths taken out (``port_in``,
``port_out``), paths to or from a register file, and the crossings (the
``path delay`` group between registers). Three families of r09's worst
paths are followed besides:

* ``retire_window``: ``u_resp_ingress.r0_seq`` through ``u_retire`` to
  ``u_matcher`` (two endpoints, ``drop_pulse`` and ``r1_valid``);
* ``host_output_data``: ``u_host_writer`` to ``host_wr_data``;
* ``drain_tags``: ``u_drain_queue.u_fifo.words`` to
  ``u_line_cam.drained_tags``.

Setup at SS
-----------

Mean and 95th percentile of the difference, in ps, func mode. Capture gives
the same figures to 0.1 ps, apart from the port classes, which differ by up
to 2 ps.

==================  =====  =============  =============  =============  =============  =============
class               worst  global-routed  global-final   placement-     routed-final   calibrated-
                                                         final                         routed
==================  =====  =============  =============  =============  =============  =============
core_clk            300    +18.9 / 38.1   +1.3 / 25.4    +32.8 / 62.9   -2.8 / 14.5    +5.2 / 30.6
host_clk            300    +28.9 / 36.5   +35.2 / 46.0   -10.3 / 22.0   +6.4 / 13.4    +2.7 / 16.7
crossing            300    -9.2 / 16.4    -10.7 / 17.2   +4.5 / 21.6    -0.2 / 15.1    -10.4 / 5.3
port_in             57     -26.3 / 8.8    -26.9 / 9.6    -10.4 / 4.3    -0.6 / 2.6     -22.4 / 9.8
port_out            300    +15.1 / 31.5   +15.1 / 30.1   +28.0 / 65.5   +0.9 / 7.1     +6.8 / 19.7
register_file       31     -7.9 / 29.0    -14.3 / 1.4    +2.3 / 7.6     -2.6 / 7.9     -22.1 / 7.8
retire_window       2      +66.5 / 66.9   .              .              .              +32.5 / 33.0
host_output_data    97     +19.6 / 34.9   +5.3 / 19.1    -10.3 / 20.4   -7.9 / 2.6     -7.0 / 4.3
drain_tags          72     +1.3 / 20.7    +11.9 / 25.2   +8.4 / 43.7    +10.1 / 20.3   -8.1 / 11.6
==================  =====  =============  =============  =============  =============  =============

A dot means that every endpoint of the class had a changed cell. The ECO
changed cells on both retire window paths, and over all of them the global
estimate and the final extraction agree to -0.7 ps on average: the ECO's
repair won back exactly what its reroute took again.

The global route estimate is optimistic on the register paths, by 19 ps on
average in core_clk and 29 ps in host_clk, with the clock contributing -4
and -2 ps (the clock is slightly pessimistic, the data paths are too fast).
The worst endpoints, from build/analysis/r09/compared.global.routed.setup.func.tsv::

    class     family            endpoint                                   estimated  extracted  difference
    core_clk  retire_window     u_matcher.drop_pulse$_SDFF_PP0_/D          -72.7      -138.7     66.0
    core_clk  retire_window     u_matcher.r1_valid$_SDFF_PP0_/D            -48.4      -115.4     67.0
    host_clk  host_output_data  u_host_writer.host_wr_data[335]$_DFF_P_/D  -35.8      -68.5      32.7
    host_clk  host_output_data  u_host_writer.host_wr_data[333]$_DFF_P_/D  -40.0      -68.4      28.4

On ``drop_pulse`` the data path is 59.8 ps slower on the routed database
and the clock 6.3 ps worse. Most of it sits on two long nets of the retire
unit: ``net9478`` (131 um of M6 and 46 um of M5, 37.0 fF estimated and
46.0 fF extracted) ahead of the OR3x1 ``u_retire.cell_55624_`` (130.8 ps
to 168.3 ps with its wire), and ``net9322`` behind the BUFx2 ``place9378``
(145.6 ps to 166.0 ps).

Hold at FF
----------

Mean and 95th percentile, in ps, func mode; ``scan_clk`` is from shift.
Capture gives the same figures, except ``port_in`` (-9.2 / -2.2 from global
to routed).

==================  =====  =============  =============  =============  =============  =============
class               worst  global-routed  global-final   placement-     routed-final   calibrated-
                                                         final                         routed
==================  =====  =============  =============  =============  =============  =============
core_clk            300    +1.1 / 3.7     +0.8 / 2.9     +1.2 / 3.8     +0.3 / 1.4     +0.4 / 3.6
host_clk            300    +0.8 / 2.6     +0.7 / 2.5     +0.8 / 2.3     +0.0 / 0.6     +0.9 / 2.6
fab_clk             124    +1.1 / 2.7     +1.1 / 2.6     +0.3 / 1.3     +0.0 / 0.5     +1.0 / 2.5
scan_clk (shift)    300    +1.2 / 3.7     +0.9 / 2.8     +1.3 / 3.6     +0.3 / 1.4     +0.5 / 3.6
port_in             234    -7.0 / 1.5     -6.5 / 1.6     +0.2 / 8.6     +0.5 / 2.7     -7.9 / 1.5
port_out            212    -6.0 / 5.7     -6.9 / 5.3     -7.5 / 0.4     -1.3 / 0.3     -6.2 / 7.1
register_file       300    +2.1 / 6.9     +1.5 / 6.2     -0.7 / 10.0    -0.4 / 2.0     +2.7 / 6.9
host_output_data    300    +0.6 / 2.3     +0.5 / 2.2     +0.2 / 2.2     -0.1 / 0.6     +0.7 / 2.4
==================  =====  =============  =============  =============  =============  =============

Hold is estimated well at every stage. The largest single differences from
global route to the detailed route are 6.8 ps in core_clk, 10.1 ps at the
register files and 15.0 ps on one port input. The ECO's reroute moved port
inputs most (up to 10.2 ps, cells unchanged), and that is r09's hold miss:
``resp_data[19]`` into ``u_resp_ingress.r0_result[19]`` had +6.3 ps in
capture on the routed database and -3.9 ps on the final one.

Wire RC of the global route
---------------------------

``scripts/wire_rc.tcl`` writes, for the routed database, each net's global
and detailed length by layer, the global route estimate as SPEF and the
extraction. Extracted over estimated, by the net's global route length
(build/analysis/r09/layer_rc.txt):

============  ======  =============  =============  ====================
length, um    nets    C, platform    C, fitted      R, platform / fitted
============  ======  =============  =============  ====================
0 to 5        36,113  0.651          0.664          0.696 / 0.684
5 to 20       15,306  0.904          0.910          0.855 / 0.823
20 to 50      4,232   0.955          0.935          0.889 / 0.848
50 to 100     2,726   1.062          1.008          0.955 / 0.909
100 and up    1,713   1.097          1.013          0.977 / 0.924
============  ======  =============  =============  ====================

Long nets carry 6 to 10% more capacitance in the extraction than in the
estimate, which is what makes the setup estimate optimistic. Short nets
carry about a third less, because the global route counts whole gcells
(M2 has 216,853 um of global route against 128,378 um routed). The fit
weights each net's global length on each layer by the platform's value and
fits both the extraction and the estimate on those columns, so the ratio of
the two fits is the correction:

=====  ==========  ==========  ========  ========  ============  ============
layer  global, um  routed, um  R scale   C scale   R, ohm/um     C, fF/um
=====  ==========  ==========  ========  ========  ============  ============
M2     216,853     128,378     0.846     0.975     39.1          0.180
M3     266,758     205,240     1.170     0.982     42.5          0.151
M4     160,110     174,184     1.040     1.092     21.1          0.207
M5     43,795      41,394      1.129     1.015     21.8          0.174
M6     101,053     100,686     1.016     1.214     12.1          0.214
M7     3,983       3,715       1.617     1.244     20.3          0.183
=====  ==========  ==========  ========  ========  ============  ============

Vias are scaled by 0.742 on every via layer (822,401 routed against
453,561 in the global route). The values are written as ``set_layer_rc``
lines in build/analysis/r09/layer_rc.tcl. M7 carries too little wire for
its figures to mean much. The main correction is M6 capacitance (+21%),
where the long wires of the retire unit run, and M4 (+9%).

With these values the global route estimate of the same database is within
+5.2 ps on average in core_clk and +2.7 ps in host_clk, and the 95th
percentile falls from 36.5 to 16.7 ps in host_clk and from 16.4 to 5.3 ps
on the crossings. It leaves 32.5 ps on the retire window and 30.6 ps at
the 95th percentile of core_clk, and it does not change hold. The fit and
its check use the same database, so the next run must confirm it.

Proposed margins
----------------

The flow repairs setup to 10 ps at global route and at the ECO, and hold
to 5 ps at every stage. We propose the 95th percentile of each class,
rounded up to 5 ps. The ECO's hold margin takes the largest difference,
rounded up to the next picosecond, because its reroute goes straight to
sign-off:

==================  ============  ============  ========  ========  ========
class               setup at      setup at      hold at   ECO       ECO
                    global route  global route  global    setup     hold
                    (platform)    (fitted RC)   route
==================  ============  ============  ========  ========  ========
core_clk            40            35            5         15        3
host_clk            40            20            5         15        3
crossing            20            10            .         20        .
port_in             15            15            5         5         11
port_out            35            20            10        10        3
register_file       30            10            10        10        6
retire_window       70            35            .         .         .
host_output_data    35            5             5         5         3
drain_tags          25            15            .         25        .
==================  ============  ============  ========  ========  ========

* At global route one margin is set per repair, so with the fitted layer
  values we propose 35 ps for every path, which covers the 95th percentile
  of every class, the retire window included. Without them it takes 40 ps,
  and 70 ps for the retire window. On r09's global route 188
  endpoints have less than 40 ps; with the fitted values 314 have less than
  35 ps, which is the repair work this asks for.
* The ECO's reroute moves setup by up to 15.1 ps at the 95th percentile
  (20.3 ps on the drain tags), so its 10 ps setup margin is short by 5 to
  10 ps.
* At the ECO, hold to 5 ps is more than it needs on the register paths,
  which the reroute moves by at most 2.3 ps, and less than the port inputs
  need (up to 10.2 ps). Of the 253 endpoints below 5 ps on the routed
  database, 42 were below 0 and 95 below 3 ps. With 11 ps on the port
  inputs the resp_data[19] miss would have been repaired.
* At the tree stage the placement estimate is 62.9 ps optimistic at the
  95th percentile of core_clk, against the flow's 20 ps. Global route
  repairs again, so we leave it.

Hold buffers by class
---------------------

Every buffer named ``hold<N>`` that a stage added, against the database
before it, is timed at FF in the mode of the repair that placed it (the
stage's log counts each repair's buffers in order) and judged by the worst
hold path through it. A scan input is counted as a shift path whichever
mode placed it. Launch and capture are the registers' trees below the two
controllers and the fab mux (build/analysis/r09/hold_classes.txt):

=====================  ==========  ======  ======  ==========  ========  =====
class                  tree, func  shift   global  ECO, func   ECO,      all
                                           route                shift
=====================  ==========  ======  ======  ==========  ========  =====
shift, within a tree   969         2       257     214         0         1,442
shift, between trees   0           0       0       0           0         0
capture (shift mode)   0           2       0       0           0         2
crossing (shift mode)  0           43      0       0           9         52
functional             1           0       7       3           0         11
register file inputs   259         0       3       42          0         304
port inputs            428         0       35      0           0         463
all                    1,657       47      302     259         9         2,274
=====================  ==========  ======  ======  ==========  ========  =====

The hold path's clock term (capture less launch arrival, less CRPR, plus
the 8 ps uncertainty) and hold time at FF, averaged over each class:

======================  =======  =========  ==========  =========  ============
class                   buffers  endpoints  clock term  hold time  data with
                                                                   the buffers
======================  =======  =========  ==========  =========  ============
shift, within a tree    1,442    1,178      25.3        6.5        46.2
port inputs             463      138        40.1        5.9        57.4
register file inputs    304      169        19.9        50.0       83.0
crossing (shift mode)   52       29         48.7        6.0        64.8
======================  =======  =========  ==========  =========  ============

2,274 BUFx2 take 166 um2, 0.7% of the core area, while r09's utilization
misses its target by 0.3 points.

Causes and fixes
----------------

**Scan hops between clock leaves (1,442 buffers, 63%).** Every one of
them sits on a chain hop whose two flops hang on different leaf nets, 2.0
um apart on average. The stitch orders each chain by location in bands of
rows, while the clock gates are cloned into groups of at most 20 registers,
so neighbouring flops in a band mostly belong to different gates. The
chains of the tree stage's database, by the leaves of each hop:

============  ===========  ===========  ======  =================================
leaves        launch       capture      hops    hops buffered (tree, global, ECO)
============  ===========  ===========  ======  =================================
other leaf    gated        gated        8,803   601, 204, 174
other leaf    gated        ungated      345     92, 16, 12
other leaf    ungated      gated        336     164, 10, 17
other leaf    ungated      ungated      1,596   31, 6, 8
same leaf     gated        gated        1,703   0, 0, 0
same leaf     ungated      ungated      2,245   0, 0, 0
============  ===========  ===========  ======  =================================

No hop within one leaf needed a buffer. On the buffered hops the capture
clock arrives 39.4 ps after the launch on average, before CRPR. For
example ``slot_ring[103]`` launches at 206.3 ps from a clock gate below
leaf 16 of the tap ``clock_spine_core_2_3``, and its successor
``even_line[3]`` captures at 267.9 ps through the tap's register subtree
and two balance buffers.

Most of these buffers were placed by the func repair, because case
analysis on ``scan_en`` does not remove the hold check at SI, so shift
repair found only two left. The chains' 15,044 flops sit on 1,740 leaves
(2,179 counted chain by chain). A stitch that takes each chain leaf by
leaf, and walks from a later leaf to an earlier one where it can, would
have about 2,160 hops between leaves instead of 11,080. At r09's rate of
one buffered endpoint in 9.4 such hops that leaves about 230 endpoints
instead of 1,178, so roughly 1,100 fewer buffers. That figure is an
estimate and is not tried.

**Port inputs (463 buffers, 20%).** The input delays count from the
register nearest the mean clock arrival, with -min 0 as the limits
require, and the port registers capture 20 to 38 ps later than that
register at FF. ``desc_data[38]`` counts from
``u_line_queue.u_fifo.words[17][12]`` at 216.0 ps, while
``u_desc_ingress.next_data[35]`` captures at 251.8 ps behind the cloned
gate ``clock_gate_clone_117``, and it took six buffers. By unit:
``u_desc_ingress`` 226 buffers on 48 endpoints, ``u_ahb_regs`` 181 on 46,
``u_resp_ingress`` 56 on 44. The fix is to clock the port registers of
each interface from ungated leaves at the mean arrival or ahead of it, and
to leave them out of the clock gate cloning. The plan already asks for the
port registers at one depth.

**Register file inputs (304 buffers, 13%).** The register files' typical
view asks 50.0 ps of hold at every input, and their clock pins arrive later
than the registers that drive them (clock term 19.9 ps),
so 169 inputs (281 buffers on ``wdata_in``) need 1.8 buffers each. Their
write inputs keep 303.6 ps of setup on the final database, so the files'
clock pins can be taken about 20 ps earlier, from the level above their
leaf, at no setup cost. That is not tried.

**Crossings in shift (52 buffers).** In shift the core tree captures 46.3
ps after the host tree launches at FF (40 buffers host to core, mostly the
first synchronizer stages of the queue pointers). A root chain for the host
tree in shift, as the fab tree has, would remove them. The class is small.

**Repair to margin, not to violation.** At the ECO, 214 of the 259 func
buffers are scan hops again. The routed database had 253 endpoints below 5
ps but only 42 below 0, because every earlier stage had repaired hold to
exactly 5 ps and the routes moved them by a few picoseconds. The margins
above would cut that stage's work to the violations.

No scan path crosses between trees, since every chain stays in its own
domain.

What is open
------------

* The layer values are fitted and checked on r09 alone, and no repair was
  run with them or with the proposed margins.
* The 95th percentile leaves the largest differences out: 69.5 ps in
  core_clk and 57.8 ps in host_clk from global route to the detailed route.
  The retire window has two endpoints, so its figure is their worst.
* A path is called changed only for a cell that is new or has another
  master. Cells that moved in legalization count as unchanged.
* Each buffer is classed by one worst path through it. Buffer counts saved
  by the scan, port and register file fixes are estimates from r09's rates.
* Not compared: TT, setup at FF, hold at SS, and capture mode repair, which
  the flow does not run.

Runs
====

One row per run that decided something. Timing is at the SS corner with 5%
OCV and the specification's uncertainty; before the clock tree the clocks
are ideal and the wires are estimated from placement. Every figure that
rests on the SRAM macros uses their typical-only views and is an estimate.

=====  =======  ===========  ==============  =================  =========  ====  ========  =====  ==========  =======
run    commit   OPEN_LINES   stage reached   WNS core / host    TNS        hold  overflow  DRC    area um2    cells
=====  =======  ===========  ==============  =================  =========  ====  ========  =====  ==========  =======
r01    5b1bec4  32           placement       +0.3 / met (ps)    0          .     .         .      10,725 syn  55,794
r02    60a77e2  24 and 28    bench only      .                  .          .     .         .      .           .
r03    481420e  28           placement       +25.0 / +235.3     0          .     .         .      10,444 syn  53,127
r04    r04      28           global route    -80.4 (SS, all)    -357.5     -27   0         .      .           63,532
r05    cfe3919  28           detailed route  -15.5 (SS, all)    -127.4     -16   0         15     .           57,131
r06    da5870b  28           final, no ECO   -45.7 (SS, all)    -773.2     -87   0         0      10,114 fin  56,631
r07    304a0c4  28           final, ECO      -7.4 (SS, all)     -13.7      -3    0         0      10,139 fin  56,829
r08    8b2e3dc  28           make signoff    +0.3 (SS, all)     0          +1.6  0         0      10,195 fin  57,416
r09    b5e5acc  28           make signoff    -67.5 (SS, all)    -219.9     -3.9  0         0      10,433 fin  59,587
r10    3d8d3e3  28           detailed route  +10.3 (SS, all)    0          -3.8  0         0      .           .
r11    a92e039  28           make signoff    +15.1 (SS, all)    0          +4.7  0         0      10,111 fin  55,053
r12    69ce441  28           make signoff    +15.1 (SS, all)    0          +4.7  0         0      10,111 fin  55,053
r13    01a8f03  28           make signoff    +8.2 (SS, all)     0          +1.1  0         0      10,074 fin  54,854
=====  =======  ===========  ==============  =================  =========  ====  ========  =====  ==========  =======

A dot means the stage that gives the figure was not reached. Area is the
synthesized area with macros ("syn"); cells are counted on the placed
database, taps and fillers aside where the tool separates them.

In r04 the timing is the worst over all groups with estimated parasitics
(hold at FF), and the commit is the one that adds its record, because the
tree and routing scripts were still changing during the run. From r05 on
the timing is extracted (r05 before its ECO), hold is the worst over the
three modes at SS and FF, and "fin" is the cell area on the final
database, taps, fillers and macros aside.

Records: ``r01_trial.rst``, ``r02_open_lines.rst``, ``r03_placed.rst``,
``r04_trees.rst``, ``r05_routed.rst``, ``r06_routed.rst``,
``r07_signoff.rst``, ``r08_signoff.rst``, ``r09_signoff.rst`` (the run of
release 1.0, commit 360fa3f, with the clock tree attempts on r08's
placement), ``r10_route.rst`` (a clean checkout through detailed route, the
reproducibility check and the incremental ECO), ``r11_signoff.rst`` (the
run of release 1.1: a clean checkout of 2ee906d through detailed route,
the ECO and sign-off at a92e039, SIGNOFF PASS), ``r12_signoff.rst`` (the
release 1.1 commit 69ce441 built by one ``make signoff`` from a clean
checkout, SIGNOFF PASS, with its correlation tables, hold-buffer classes,
timing reports and clock stage breakdown). ``r13_signoff.rst`` is the layout of
release 1.2 (the port resets, the reserve close and the chain port
constraints), SIGNOFF PASS. The estimate against
extraction on r09 is in ``r09_correlation.rst``, and the controller
simulation of r09's final netlist in ``occ_final.rst``. Timing reports of r08 and r09 are
in ``r08_reports.rst`` and ``r09_reports.rst``, the controller simulation
in ``occ.rst``.

r05: cloned clock gates, scan_en tree and first detailed route
==============================================================

Commit cfe3919, from synthesis to a filled and extracted database. The
changes against r04 answer its findings:

* Each clock gate with more than 20 loads is cloned and its loads split by
  location, so no leaf net crosses the core (321 clones, 1,207 gates).
* Each macro clock pin gets its own buffer, a copy of the nearest leaf
  driver, and balance buffers are sized by their load.
* The fab tree's root gets a delay chain that brings its latest leaf to the
  core tree's, because the AHB handshake crosses between the two.
* ``scan_en`` gets a buffer tree built by location (1,024, 128, 16, 2 and 1
  buffers a level for 16,231 loads) instead of the chain that
  ``repair_design`` made in r04.
* The core is sized with a growth factor of 1.264, the ratio of the cell
  area after routing in r04 (10,653 um2) to the synthesized area (8,426 um2).

The build folder of this run was not kept, so this record gives the
figures read from its logs during the run, without report excerpts or a
layout picture. r06 repeats the run with one change to the spine's wire
rule.

Figures
-------

=================================  ===============  ===============
figure                             r04              r05
=================================  ===============  ===============
core (um)                          302.29 x 72.36   314.12 x 75.33
hold buffers, func repair          4,014            962
hold buffers, shift repair         1,821            46
shift setup (scan_en, SS)          -1.88 ns         +186.8 ps
setup WNS at SS after repair       +15.6 ps         +5.7 ps
setup WNS at SS after GRT repair   -80.4 ps         -15.9 ps (TNS -136.8 ps)
hold WNS at FF after GRT repair    -27.0 ps         -3.0 ps
global route overflow              0                0
wire length after GRT              731,827 um       714,962 um
detailed-route violations          25 (stopped)     15 after 20 iterations
=================================  ===============  ===============

Clock report on the tree database, wires estimated from placement, SS:

=========  ===========  ==================================  =========
domain     skew (func)  insertion func / shift / capture    limit
=========  ===========  ==================================  =========
core_clk   41.2 ps      385.5 / 399.8 / 394.3 ps            80 / 350
host_clk   40.0 ps      318.4 / 384.6 / . ps                80 / 350
fab_clk    11.0 ps      374.6 / 397.8 / . ps                80 / 350
=========  ===========  ==================================  =========

Every skew passes. Insertion passes at FF and TT and misses 350 ps at SS in
the core tree, in the fab tree (the root chain that matches it to the core
tree), and in shift mode, where both fast trees hang below ``scan_clk``.

Diagnosis
---------

* All 15 remaining detailed-route violations are M5 rectangle-only faults
  on ``clock_spine_core_0_0`` (9) and ``clock_spine_host_0_0`` (6). The
  spine's rule doubled the width on M4 to M7, and the router took spine
  segments down to M5 near their first buffers, where a double-width wire
  breaks the rule. The rule now widens only M6 and M7 and keeps double
  spacing on M4 and M5.
* Extracted timing before the ECO read -15.5 ps setup at SS (TNS
  -127.4 ps) and -16.4 ps hold at FF. The functional ECO placed 116 hold
  buffers and changed 118 cells, then the detailed router crashed with a
  segmentation fault after ``checkConnectivity break`` on net
  ``scan_out[8]``, so the ECO result was not used.

Not checked here: the whole ``signoff run``, IR drop and the decks, since
the run's database did not reach a clean route.

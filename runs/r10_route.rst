r10: clean checkout to the ECO
==============================

r10 is ``make`` from a clean checkout of commit 3d8d3e3, at 8 threads with
an empty build folder, through detailed routing (44 min), followed by the
ECO stage of commit 63a2aec. The run did not reach the final database, the
views or sign-off, so there is no sign-off verdict for it. A second clean
checkout of 3d8d3e3 (r10b) was built beside it through global route.

Changes since r09
-----------------

* Synthesis writes the design sorted after ``splitnets``, and maps indexed
  slot reads as a decoded select (``bmuxmap -pmux``). Synthesis gave 52,901
  cells, against 56,347 for r09's RTL.
* The host writer forms each completion record in its own register group,
  and the retire unit's head waits four cycles (``head_wait_case``).
* The CAM region also holds the response ingress, the matcher and the drain
  queue (87.0 x 61.7 um at x 88.2).
* The route sessions take layer values fitted to r09's extraction
  (flow/layer_rc.tcl), and repair at global route holds 30 ps.
* Scan chains are regrouped by clock leaf before hold repair.
* The test-mode nets get a repeater toward the host controller, cloned clock
  gates get enable trees, clock gates hang at the depth of the leaf buffers,
  and register files are fed one level above their nearest leaf.

Reproducibility
---------------

The clean rebuild of release 1.0 did not give r09's layout, though its cell
count agreed. Two syntheses of one input gave netlists with the same 56,347
cells but different names and wire order. With every step of
flow/synth.tcl written out as RTLIL, the first step that differed was
``splitnets``, which creates the split wires in an order that changes from
run to run. ABC's mapping follows that order. With the design written
sorted after ``splitnets``, two runs gave identical RTLIL after all 17 steps
and an identical netlist. Two layout builds from one netlist, side by side
at 8 threads, were already byte-identical at every stage through global
route. The divergence therefore started in synthesis, on one machine.

r10 and r10b, two clean checkouts of 3d8d3e3 built side by side, agree at
every stage through global route (SHA-1 prefixes of the outputs):

=============================  ==========  ==========
output                         r10         r10b
=============================  ==========  ==========
synthesized netlist            458b5287b2  458b5287b2
power grid database            b1328a72df  b1328a72df
placed database                7814bd28ba  7814bd28ba
clock tree database            569cbc9a82  569cbc9a82
tree stage, after shift hold   673bd8803c  673bd8803c
global route database          5891120a02  5891120a02
global route path report       d7849e8de0  d7849e8de0
=============================  ==========  ==========

Both builds ran on this machine. Whether another machine gives the same
bytes was not tried.

Figures
-------

==========================================  ============  ============
figure                                      r09           r10
==========================================  ============  ============
synthesized cells                           56,347        52,901
hold buffers, tree stage and shift hold     1,704         1,315
hold buffers at global route                302           103
setup at SS after global route repair       -72.7 ps      +14.3 ps
detailed route, extracted, setup SS func    -138.7 ps     +10.3 ps
detailed route, extracted, setup SS capture .             +10.3 ps
detailed route, extracted, hold FF          -6.0 ps       -3.8 ps
detailed route violations                   0             0
==========================================  ============  ============

The routed figures of r10 come from the ECO's own extraction and an OpenSTA
session on the routed database with the mode SDCs (5% OCV). Shift mode read
+453.9 ps setup at SS and -2.3 ps hold at SS. The hold misses at FF are on
``u_host_writer.lower_data`` to ``host_wr_data`` (-3.8 ps) and
``cpl_data`` to ``host_wr_data`` (-2.0 ps). The routing gate at global
route read +14.3 ps against its 30 ps margin in func and capture, so it
was missed, and detailed routing then read 4 ps less than the global
route's calibrated estimate.

In r10, scan regrouping cut the hops between clock leaves from 9,759 to
2,042 in the core domain, 1,523 to 170 in the host domain and 42 to 6 in
the fab domain (cts_repair.log). On the tree database of an earlier build
of the same placement flow, without the clock stage changes, the tree
stage's hold buffers fell from 1,990 to 1,195 with the regrouping.

ECO
---

The ECO repaired with SS, TT and FF loaded: setup rose to an estimated
+18.1 ps and shift hold to +11.8 ps. It added 215 cells, resized 3 and
routed 412 nets again (197 lost their wires, one more after a DRT-1231
stop). Detailed routing then ended with 1,428 violations (857 shorts, 398
end-of-line keep-outs), so its database is not usable. The r10 record
ends here: finish, views and sign-off were not run on it.

.. image:: img/r10_routed.png

The picture is r10's routed database before the ECO. The CAM region now
holds the matcher, the response ingress and the drain queue.

Open
----

* The incremental ECO does not route clean. Until it does, the routed
  database of r10 misses hold at FF by 3.8 ps and has no sign-off run.
* The routing gate was missed by 15.7 ps.
* Slew, insertion and utilization were not measured on r10's final
  database, since it was not built.

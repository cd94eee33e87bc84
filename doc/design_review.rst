Staysail-AWB design review
==========================

The plan was reviewed from the requirements and the plan alone. Each finding
of the first two reviews was shown on a concrete case and the plan was then
fixed. Findings 1 to 14 come from the review of the first plan, findings 15 to
19 from a second review of the revised plan, findings 20 to 29 from a
review of its clocking section, and findings 30 to 34 from a review of the
changed floorplan section (at the end). The fixes are part of the
specification in doc/plan.rst and doc/interface.rst.

The last column names the test or run that covers each case and its result.
Bench results are those of the twelve runs on the RTL in CI; layout results
name their run in runs/. A case counts as covered only once that run has
passed in full.
Bench runs are ``+test=NAME`` of the top-level testbench, and model runs are
those of ``make model``.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 28 25

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The clock controller took its selection enables from its own flops,
       which case analysis cannot pass. In func, ``scan_clk`` then reached
       every register, core paths were also timed between 1.111 ns and 10 ns,
       and shift could not be told from capture.
     - critical
     - Selection combinational from ``test_mode``, ``scan_at_speed`` and
       ``scan_en``, with flops only on the pulse gate.
     - The three mode constraint sets under ``signoff run --early`` and the
       whole run, and the controller simulation (tests/occ/run.sh). Passed:
       the early run in all three modes (r03), the sdc, constrained and
       corners checks of the whole run in all three modes (r06, r07, r08), and
       the controller simulation, 122 core and 129 host pulses.
   * - 2
     - An error response at ring 0's head left its tag answered with no slot
       to drain, so it never became written. Ring 0 used up its 128 tags and
       head-of-line blocking stopped all four rings.
     - critical
     - An error answer is marked written at R3 and makes no merge write.
     - ``+test=errors``, with an error at a ring head and one inside a run.
       Passed on RTL.
   * - 3
     - After ``host_rst_n`` in mid-traffic the send engine reissued tag
       {0, 5}. The old response for the earlier operation was merged into the
       new one, completed it with the wrong result and wrote a record to a
       queue not yet programmed.
     - critical
     - ``CTRL.ENABLE`` is 0 after reset and holds ``desc_ready`` low until
       software has programmed the rings and the transport has ended all
       earlier operations.
     - ``+test=core_reset`` and ``+test=host_reset``, with old responses
       before the enable that must be dropped and counted with no host write.
       Both pass these checks on RTL. ``+test=core_reset`` then fails in its
       last case, the M2 case (doc/models.rst), in the drain after ring 0 is
       cleared early, where the bench's reference model still expects the
       stale record.
   * - 4
     - Scattered results opened lines faster than the host drained them, so
       the slots ran out. R3 then held a response for a slot round trip, with
       R0 to R2 already full behind it, about 17 cycles from R0 to the merge
       buffer.
     - major
     - ``resp_ready`` from a flop, set only while ``free_count`` is at least
       the responses in R0 to R3 plus two, so R3 always finds a slot. Early
       closing as in finding 16.
     - Six-cycle property of the pipeline model (model/awb_pipeline.m) and
       ``+test=scatter``. The property holds in the pipeline model
       (8,113,606 states with four tags against three slots). The latency
       is internal, so the bench has no assertion on it and shows only that
       no response is lost while ``resp_ready`` throttles.
   * - 5
     - Two copies of a response one or two cycles apart both read
       outstanding at R1 before R3 recorded the first. Both were written, and
       the second slot later marked the tag's next user written before its
       result existed.
     - major
     - R1 tests and sets the answered bit in one cycle.
     - ``+test=duplicates``, with copies one, two and ten cycles behind, and
       the pipeline model. The same run takes a response at the edge at
       which the allocator takes its descriptor, which is live, and one an
       edge earlier, which is dropped and counted. Passed on RTL; the
       property holds in the pipeline model.
   * - 6
     - A core or host reset shorter than one ``fab_clk`` period was missed by
       the two-flop sync of the in-reset status. The core then repeated the
       still-raised request or waited for it to fall while the fab side waited
       for an acknowledge, with HREADYOUT low.
     - major
     - In-reset status held until the core sees the request low, a request
       executed only if it rises after the core's reset, and a pending access
       ended with ERROR.
     - ``+test=short_reset``, a 1 ns core reset and a 1 ns host reset during
       an AHB write. Passed on RTL.
   * - 7
     - ``core_rst_n`` fell mid-cycle and the synchronous-reset ``desc_ready``
       stayed high to the next edge, where the send engine counted a
       descriptor that the resetting logic dropped. The reset also reached
       thousands of D inputs asynchronously.
     - major
     - Asynchronous assertion kept inside ``awb_reset_sync``. Port handshake
       flops reset from the first registered copy, the rest of the domain
       from the second.
     - ``+test=core_reset``, ``+test=host_reset`` and ``+test=fab_reset``,
       each reset asserted mid-cycle with traffic on every port and an access
       in the first cycle after it ends. All three pass these checks on RTL,
       and ``+test=core_reset`` fails later at the M2 case, as in finding 3.
   * - 8
     - The first outline of 266 x 66 um was at 55% with cells and macros
       alone. Taps, about 3,200 macro hold buffers, the trees and repair
       would bring it to 59 to 66% against 54%.
     - major
     - Core sized as (synthesized area x 1.15 + taps + macros) / 0.54, about
       284 x 71 um, and fixed from the first routed run.
     - Floorplan check (scripts/check_floorplan.tcl), utilization on each
       routed run. Passed at placement, 53.3% against 54% (r03). On the
       first outline the final database reached 51.8% (r06), and the
       outline was fixed from that run; on the fixed
       outline r07 reached 53.9% and r08 54.3%, both passes.
   * - 9
     - A stock tree at 0.5 ps/um over the 290 um from the west pin to the
       east end, with the controller as first drawn, the leaves and the port
       buffer, gave about 378 ps of insertion at SS against 350.
     - major
     - Controller of an ICG and one selection stage, a scripted spine on M6
       and M7 with a double-width rule and strong buffers, and a budget of
       20 + 80 + 100 + 100 = 300 ps.
     - Skew and insertion script (scripts/clock_report.tcl) on each tree
       run, per domain, mode and corner. In r08, on
       extracted parasitics, skew passes for every domain in every mode
       and corner (host 64.9 ps at SS, against 90.9 ps in r07), and every
       insertion passes at FF and TT. Insertion at SS misses for core
       (377.9 ps in func, 389.4 ps in capture) and fab (361.2 ps in func),
       and in shift for all three trees (up to 389.4 ps); host passes in
       func (332.2 ps) and capture (342.6 ps). Open.
   * - 10
     - With one result per line each result also needed its own completion
       write. Serving them one after the other took three host cycles per
       result, about 333 line writes per 1000 host cycles against 500.
     - major
     - Lane reads pipelined behind the output stage with completion writes
       between line writes, and short runs held up to ``RUN_HOLD`` while later
       tags of the ring are answered but unwritten.
     - ``scatter_writes_per_khost`` from ``+test=scatter``, which counts the
       intervals between line writes over at least 5,500 host cycles. Passed
       on RTL: 500 line writes per 1000 host cycles.
   * - 11
     - Eight results of one ring returning in order into one line were split
       by the ring-head close request after three words. A ring's first 16
       results left as six line writes instead of two.
     - minor
     - The close request is made only after the head has waited
       ``RETIRE_WAIT`` cycles, 32 after reset.
     - ``+test=workload``, which reports line writes per result. Passed on RTL: 0.141 line writes per result.
   * - 12
     - The host writer could not address a completion record. For run
       {ring 2, sequence 296, count 5} in a 256-entry queue at base B it needs
       B + 320, byte enables 0 to 39 and the second-pass phase, but base and
       size were only in the core domain.
     - minor
     - The retire unit puts the line address, first offset, count and phase
       into the completion queue entry.
     - ``+test=workload``, whose 128-entry queues wrap during the run. Passed on RTL, in the workload and in ``+test=ring_full``.
   * - 13
     - ``host_wr_ready`` loads about 620 output enables. 1000 - 450 - 30 ps,
       less setup and the early derate, leaves about 457 ps for that tree,
       not the 500 ps first assumed.
     - minor
     - Budget and pin position stated. The tree closes near 305 ps with the
       pin at mid-edge.
     - Timing of that path. At placement with ideal clocks host_clk has
       +235.3 ps of slack (r03). With routed
       trees and extracted parasitics the worst path from
       ``host_wr_ready``, to a clock gate enable of the host writer, has
       +9.9 ps at SS (r07), so the budget holds with little to spare. In
       r08 every setup path of the block meets at SS (+0.3 ps worst).
   * - 14
     - Two pending lanes stacked need 67.2 um, more than the core height.
       Side by side, the outer lane's 210 pins faced the inner lane, whose M1
       to M4 are blocked.
     - minor
     - Lanes side by side against the north edge, back to back in R0 and MY,
       each facing logic across a channel of at least 4 um.
     - Floorplan check, macro orientation and pin-side channels. Passed at placement (r03).
   * - 15
     - A descriptor accepted for a full ring could not get its tag one cycle
       later, and no signal marked a tag that came late.
     - major
     - ``desc_tag_valid``, one cycle per allocated descriptor, in order.
     - ``+test=ring_full``. Passed on RTL.
   * - 16
     - After one host stall the CLOSED slots kept the FREE count below the
       reserve, so early closing sent each new line out as soon as it opened.
       Merging stopped and throughput stayed near half.
     - major
     - Early closing only while ``OPEN_LINES/2`` or more lines are OPEN.
     - ``+test=host_stall``, which measures merging after the stall. Passed on RTL.
   * - 17
     - A late duplicate of a retired sequence arrived after its tag had been
       reissued, and was accepted as the result of the new operation. The
       wrong data went to the host with no error.
     - critical
     - Responses carry the full 16-bit sequence, and R1 accepts one only
       inside its ring's window with the tag's answered bit clear.
     - ``+test=duplicates``. Passed on RTL.
   * - 18
     - ``core_rst_n`` alone withdrew a host write that was valid but not yet
       accepted.
     - major
     - ``host_wr_valid`` and its payload held until accepted. Only
       ``host_rst_n`` clears it at once.
     - ``+test=core_reset``, in mid-traffic and in the M1 case, where the
       held result line is accepted after a new line has opened in its slot.
       Both pass on RTL. The run fails later at the M2 case, as in finding 3.
   * - 19
     - The plan bounded host-to-core Gray pointers by the destination period,
       1.111 ns, which exceeds the 1.0 ns host period, so two pointer changes
       could be in flight at one destination edge.
     - major
     - Every crossing bounded at 800 ps (1000 - 80 - 80 = 840, rounded down)
       with ``set_false_path -hold``.
     - The sdc, constrained and exceptions checks of ``signoff``, and the
       early run in CI. Passed in the early run on the placed database in
       every mode (r03, and in CI) and in the whole run on the routed
       database (r06, r07, r08).

Clock plan review
-----------------

The clocking section of the plan was reviewed once more from the
requirements and the plan alone, after the tree below the spine taps was
redesigned. The plan under review had the taps drive trees built by script;
the released flow keeps the tree builder below the taps and takes the gate
clones, the scan feed repeater and the balance rule from that plan (r09,
runs/r09_signoff.rst, says why). Findings 20 to 29 are listed with what
covers each on r09.

.. list-table::
   :header-rows: 1
   :widths: 4 38 9 24 25

   * - no.
     - finding
     - severity
     - response
     - covered by
   * - 20
     - In shift mode ``scan_clk`` reaches the core and host trees through
       different feeds and trees, and nothing balances them against each
       other, so the offset becomes hold demand on every core-host path.
     - major
     - Shift-mode hold is repaired on the placed tree (flow/shift_hold.tcl)
       and judged by sign-off in shift mode at SS and FF.
     - Sign-off hold in shift mode at SS and FF: passes on r09 (+4.1 ps at FF). The shift-mode hold stage added 47 buffers on r09 and the ECO 9.
   * - 21
     - The plan gave no insertion budget for the host and core trees in
       shift mode, where the host tree starts at the west ``scan_clk`` pin.
     - major
     - The repeater on the ``scan_clk`` feed to the host select; the clock
       report measures insertion in every mode.
     - Clock report in shift at SS on r09: host 352.5 ps (389.4 ps on r08), core 381.5 ps, fab 385.0 ps, all over 350 ps and listed in signoff/pending.
   * - 22
     - How the cloned gates' test enables are driven, and the clock gating
       check on their enables, were not specified.
     - major
     - Every gate's ``SE`` is a load of the scan enable tree, so it follows
       ``scan_en``. Sign-off times the gating checks in func and capture.
     - The shift simulation of every chain on r09's final netlist passes; sign-off's slack check times the gates' enables in func and capture, where setup misses on r09 on other paths (signoff/pending).
   * - 23
     - The insertion budget rests on rates without a source, leaves the late
       derate out and counts 290 um where the east end is 306 um from the
       west pin.
     - minor
     - The stage breakdown on the routed database replaces the estimate.
     - ``make clock-stages`` on r09: port 26.8 ps, controller 45.9 ps, feed and spine 170.7 ps, tree below the tap 148.0 ps in capture (runs/r09_signoff.rst). Insertion misses and is listed.
   * - 24
     - Port registers have no limit on their arrival spread, though
       sign-off times port budgets from their mean arrival.
     - major
     - Port registers are leaves at one depth; sign-off judges every port
       budget from the mean arrival.
     - Sign-off's constrained check, which times the port budgets from the mean arrival at the port registers: passes in every mode on r09.
   * - 25
     - The sinks, corner and method of the skew figure were undefined
       (controller flops, register file pins, balance corner).
     - minor
     - The clock report counts every register and register file below each
       controller's select, not the controller's own flops, at the late
       arrival of each pin, at SS, TT and FF. Balancing uses SS.
     - The clock report on r09 at SS, TT and FF in every mode: skew passes everywhere (core 49.4 ps, host 44.8 ps, fab 10.0 ps at SS).
   * - 26
     - Electrical limits below the taps were not checked, and a clock gate
       drives up to 20 registers like a buffer.
     - major
     - Sign-off's electrical and clock slew checks at every corner.
     - Sign-off's clocks check passes its slew items at every corner on r09; its electrical check fails on the test_mode net only (signoff/pending).
   * - 27
     - The fab chain is aimed at the core tree's latest leaf in func mode,
       while shift-mode hold between the trees depends on their arrivals
       under ``scan_clk``.
     - minor
     - Fab insertion and shift-mode hold at FF are measured.
     - Clock report on r09: fab 362.5 ps in func and 385.0 ps in shift and capture at SS, over 350 ps and listed; shift-mode hold at FF passes.
   * - 28
     - Double-width spines on M6 and M7 pass the register files' M7 straps
       and M8 and M9 via stacks, with routing and DRC risk.
     - minor
     - The spine rule is three times the minimum width on M6 and M7.
     - Sign-off's drc and routing checks on r09: pass, and detailed route ended with no violation.
   * - 29
     - At-speed patterns shift with ``scan_at_speed`` = 1 and ``scan_en`` =
       1, which no constraint set times; chains stitched by location link
       registers on different leaves; and the no-runt rule depends on the
       tester.
     - minor
     - The select passes ``scan_clk`` on the same input in that state as in
       shift mode, so the shift constraint set covers its clock paths.
       Shift-mode hold covers every link between leaves. The tester rule is
       in doc/integration.rst.
     - Not covered by a run of its own: the at-speed shift state rests on the select argument, and the controller bench does not change ``scan_en`` while ``scan_clk`` is high. Listed as open.
   * - 30
     - The region's size was not stated, and at the plan's 1,050 cells a
       slot the CAM alone would not fit beside the retire unit and the
       pending lanes in 308.45 um.
     - minor
     - The per-slot figure is about 550 cells (56,441 at 32 slots, 54,235 at
       28). The flow sizes the region from the synthesized area of its
       units at 65% after growth.
     - r10's floorplan: region 87.0 x 61.7 um at x 88.2, and the floorplan
       check passes on the global-routed database of the same flow (54.4%
       utilization). Not yet checked on a final database.
   * - 31
     - The window check and answered-bit set between R0 and R1 reach the
       retire unit east of PT2 and PT3 and back, with no budget of their
       own.
     - major
     - Not changed in the RTL. The placement keeps the ingress and the
       matcher at the region's east side, and the path is timed.
     - r10's routed database: the path from ``r0_seq`` to
       ``answered_ring`` was among the worst core paths at global route and
       setup at SS reads +10.3 ps on the routed database. Not yet covered by
       a sign-off run.
   * - 32
     - The fixed outline is 85 um2 smaller than the plan's formula gives.
     - minor
     - The outline is locked. Utilization is measured on each run by the
       floorplan check.
     - Floorplan check on the global-routed database of the r10 flow:
       54.4%. Not yet measured on a final database.
   * - 33
     - The spine distance used 290 um where the fixed outline gives about
       306 um.
     - minor
     - The plan now uses 306 um (about 92 ps). The stage breakdown on the
       routed database stands for the estimate.
     - ``make clock-stages`` on r09 (runs/r09_signoff.rst). Not run on r10.
   * - 34
     - The drawing put the host writer's output stage under the merge
       lanes, which the text places flush with the south edge.
     - minor
     - The drawing now shows the output flops beside the flush lanes.
     - The floorplan check's macro and pin items pass on r10's flow at
       global route.

r08: timing reports of the final database
=========================================

``make reports`` was run at commit 7f08fa0 on a copy of r08's build (commit
8b2e3dc), with the final database and its SPEF as ``make signoff`` left
them. Each mode and corner was timed in a session of its own with the
extracted parasitics, the committed mode SDC and 5% OCV: setup at SS, hold
at SS and FF. The clock report is r08's own, reused by the target because it
is newer than the final database.

Every figure below is from that run. Paths through the register files rest
on their typical-only views and are estimates.

Summary
-------

Negative slack appears nowhere, so every TNS is 0 and no endpoint fails.
The groups are those of OpenSTA: one for each capture clock, and
``path delay`` for the ``set_max_delay`` bounds.

=======  ======  =====  ===========  ========  ======  =======
mode     corner  check  group        WNS ps    TNS ps  failing
=======  ======  =====  ===========  ========  ======  =======
func     SS      setup  core_clk         14.4     0.0        0
func     SS      setup  fab_clk         947.8     0.0        0
func     SS      setup  host_clk          3.5     0.0        0
func     SS      setup  path delay       26.4     0.0        0
func     SS      hold   core_clk         17.0     0.0        0
func     SS      hold   fab_clk          22.3     0.0        0
func     SS      hold   host_clk         10.6     0.0        0
func     FF      hold   core_clk          3.7     0.0        0
func     FF      hold   fab_clk           5.4     0.0        0
func     FF      hold   host_clk          4.1     0.0        0
shift    SS      setup  core_clk        954.9     0.0        0
shift    SS      setup  host_clk        839.2     0.0        0
shift    SS      setup  path delay      168.6     0.0        0
shift    SS      setup  scan_clk       8903.4     0.0        0
shift    SS      hold   core_clk         39.2     0.0        0
shift    SS      hold   host_clk         40.6     0.0        0
shift    SS      hold   scan_clk          6.0     0.0        0
shift    FF      hold   core_clk         16.3     0.0        0
shift    FF      hold   host_clk         17.2     0.0        0
shift    FF      hold   scan_clk          1.6     0.0        0
capture  SS      setup  core_clk         14.4     0.0        0
capture  SS      setup  host_clk          0.3     0.0        0
capture  SS      setup  path delay       26.4     0.0        0
capture  SS      setup  scan_clk       9586.8     0.0        0
capture  SS      hold   core_clk         17.0     0.0        0
capture  SS      hold   host_clk         10.6     0.0        0
capture  SS      hold   scan_clk         22.3     0.0        0
capture  FF      hold   core_clk          3.7     0.0        0
capture  FF      hold   host_clk          4.1     0.0        0
capture  FF      hold   scan_clk          5.4     0.0        0
=======  ======  =====  ===========  ========  ======  =======

Setup in every mode and hold in shift equal the figures of r08's sign-off
run. Hold at FF in func and capture reads 3.7 ps here against 3.8 ps in
``signoff``, which extracts the layout afresh.

Crossings and ports
-------------------

The bounds between clocks, at SS. The fab domain runs on ``fab_clk`` in
func and on ``scan_clk`` in capture. Shift has no bound between clocks.

======================  ==========  =============
crossing                func, ps    capture, ps
======================  ==========  =============
core_clk to host_clk    488.7       488.7
host_clk to core_clk    26.4        26.4
fab domain to core_clk  172.3       172.3
core_clk to fab domain  620.4       620.4
======================  ==========  =============

The tightest port paths in func are ``host_wr_ready`` into the host
writer's clock gates (setup 3.5 ps at SS, 0.3 ps in capture) and the
``resp_data`` and AHB inputs at FF (hold 7.4 and 7.1 ps). The north and
AHB outputs keep at least 451.9 ps of setup, and the host channel outputs
184.5 ps.

Worst path of each group
------------------------

Setup at SS, func::

    Startpoint: u_drain_queue.u_fifo.words[9][0]$_DFF_P_
                (rising edge-triggered flip-flop clocked by host_clk)
    Endpoint: u_line_cam.drained_tags[24]$_DFF_P_
    Path Group: path delay
             26.4   slack (MET)

    Startpoint: u_matcher.r2_error$_DFF_P_
    Endpoint: u_line_cam.all_free$_SDFF_PP1_
    Path Group: core_clk
             14.4   slack (MET)

    Startpoint: ahb_hsel (input port clocked by fab_clk)
    Endpoint: u_ahb_regs.ahb_hresp$_DFFE_PP_
    Path Group: fab_clk
            947.8   slack (MET)

    Startpoint: host_wr_ready (input port clocked by host_clk)
    Endpoint: clock_gate_clone_109
              (rising clock gating-check end-point clocked by host_clk)
    Path Group: host_clk
              3.5   slack (MET)

Hold at FF, func::

    Startpoint: u_cpl_queue.u_fifo.words[8][49]$_DFF_P_
    Endpoint: u_line_queue.u_fifo.words[16][47]$_DFF_P_
    Path Group: core_clk
              3.7   slack (MET)

    Startpoint: u_ahb_regs.ahb_hrdata[17]$_SDFFE_PP0P_
    Endpoint: u_ahb_regs.req_wdata[8]$_DFF_P_
    Path Group: fab_clk
              5.4   slack (MET)

    Startpoint: u_host_writer.lower_data[1][172]$_DFF_P_
    Endpoint: u_host_writer.lower_data[0][172]$_DFF_P_
    Path Group: host_clk
              4.1   slack (MET)

Setup at SS, shift::

    Startpoint: scan_en (input port)
    Endpoint: clock_gate_clone_125
    Path Group: path delay
            168.6   slack (MET)

    Startpoint: u_core_occ.gate_enable$_SDFF_PP0_
    Endpoint: u_core_occ.u_pulse_gate.u_icg
    Path Group: core_clk
            954.9   slack (MET)

    Startpoint: u_host_occ.gate_enable$_SDFF_PP0_
    Endpoint: u_host_occ.u_pulse_gate.u_icg
    Path Group: host_clk
            839.2   slack (MET)

    Startpoint: u_matcher.r2_error$_DFF_P_
    Endpoint: u_line_cam.all_free$_SDFF_PP1_
    Path Group: scan_clk
           8903.4   slack (MET)

Hold at FF, shift::

    Startpoint: u_core_occ.u_test_sync.first_stage[1]$_SDFF_PN0_
    Endpoint: u_core_occ.shift_sync$_SDFF_PN0_
    Path Group: core_clk
             16.3   slack (MET)

    Startpoint: u_host_occ.u_test_sync.first_stage[0]$_SDFF_PN0_
    Endpoint: u_host_occ.trigger_sync$_SDFF_PN0_
    Path Group: host_clk
             17.2   slack (MET)

    Startpoint: u_cpl_queue.u_fifo.u_write_gray_sync.d[0]$_SDFFE_PP0P_
    Endpoint: u_cpl_queue.u_fifo.u_write_gray_sync.first_stage[0]$_SDFF_PP0_
    Path Group: scan_clk
              1.6   slack (MET)

Setup at SS, capture::

    Startpoint: u_drain_queue.u_fifo.words[9][0]$_DFF_P_
    Endpoint: u_line_cam.drained_tags[24]$_DFF_P_
    Path Group: path delay
             26.4   slack (MET)

    Startpoint: u_matcher.r2_error$_DFF_P_
    Endpoint: u_line_cam.all_free$_SDFF_PP1_
    Path Group: core_clk
             14.4   slack (MET)

    Startpoint: host_wr_ready (input port clocked by host_clk)
    Endpoint: clock_gate_clone_109
    Path Group: host_clk
              0.3   slack (MET)

    Startpoint: u_ahb_regs.core_in_reset_sync$_DFF_P_
    Endpoint: u_ahb_regs.ahb_hrdata[19]$_SDFFE_PP0P_
    Path Group: scan_clk
           9586.8   slack (MET)

Hold at FF, capture::

    Startpoint: u_cpl_queue.u_fifo.words[8][49]$_DFF_P_
    Endpoint: u_line_queue.u_fifo.words[16][47]$_DFF_P_
    Path Group: core_clk
              3.7   slack (MET)

    Startpoint: u_host_writer.lower_data[1][172]$_DFF_P_
    Endpoint: u_host_writer.lower_data[0][172]$_DFF_P_
    Path Group: host_clk
              4.1   slack (MET)

    Startpoint: u_ahb_regs.ahb_hrdata[17]$_SDFFE_PP0P_
    Endpoint: u_ahb_regs.req_wdata[8]$_DFF_P_
    Path Group: scan_clk
              5.4   slack (MET)

The worst bounded crossing in func and capture passes the ECO's slew buffer
``load_slew12430``, the same net that misses the slew limit at FF
(``signoff/pending``).

Clock report
------------

The reused report ends ``clock_report: FAIL`` with 54 verdicts, as recorded
in runs/r08_signoff.rst: insertion misses 350 ps at SS in the core and fab
trees and in shift, and skew passes everywhere.

Not run here: TT timing, and setup at FF.

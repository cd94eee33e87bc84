r09: timing reports of the final database
=========================================

``make reports`` was run on r09's build (commit b5e5acc) after its sign-off
run, with the final database and its SPEF as ``make signoff`` left them.
The report script and the mode SDCs are those of b5e5acc. Each mode and
corner was timed in a session of its own with the extracted parasitics, the
committed mode SDC and 5% OCV: setup at SS, hold at SS and FF. The clock
report is the one that r09's sign-off run wrote, reused by the target
because it is newer than the final database.

Every figure below is from that run. Paths through the register files rest
on their typical-only views and are estimates.

Summary
-------

Setup fails at SS in func and capture, and hold fails at FF on the core
clock in func and capture. Shift passes. The groups are those of OpenSTA:
one for each capture clock, and ``path delay`` for the ``set_max_delay``
bounds.

=======  ======  =====  ===========  ========  ========  =======
mode     corner  check  group        WNS ps    TNS ps    failing
=======  ======  =====  ===========  ========  ========  =======
func     SS      setup  core_clk        -67.5    -119.8        2
func     SS      setup  fab_clk         963.2       0.0        0
func     SS      setup  host_clk        -33.6     -92.6        4
func     SS      setup  path delay       -4.4      -7.4        3
func     SS      hold   core_clk         15.2       0.0        0
func     SS      hold   fab_clk          24.5       0.0        0
func     SS      hold   host_clk         21.1       0.0        0
func     FF      hold   core_clk         -0.9      -0.9        1
func     FF      hold   fab_clk           5.9       0.0        0
func     FF      hold   host_clk          5.0       0.0        0
shift    SS      setup  core_clk        952.5       0.0        0
shift    SS      setup  host_clk        839.2       0.0        0
shift    SS      setup  path delay      244.4       0.0        0
shift    SS      setup  scan_clk       8821.5       0.0        0
shift    SS      hold   core_clk         39.8       0.0        0
shift    SS      hold   host_clk         44.6       0.0        0
shift    SS      hold   scan_clk         12.5       0.0        0
shift    FF      hold   core_clk         16.9       0.0        0
shift    FF      hold   host_clk         18.8       0.0        0
shift    FF      hold   scan_clk          4.1       0.0        0
capture  SS      setup  core_clk        -67.5    -119.8        2
capture  SS      setup  host_clk        -33.6     -92.6        4
capture  SS      setup  path delay       -4.4      -7.4        3
capture  SS      setup  scan_clk       9579.4       0.0        0
capture  SS      hold   core_clk         13.1       0.0        0
capture  SS      hold   host_clk         21.1       0.0        0
capture  SS      hold   scan_clk         24.5       0.0        0
capture  FF      hold   core_clk         -3.9      -7.5        4
capture  FF      hold   host_clk          5.0       0.0        0
capture  FF      hold   scan_clk          6.8       0.0        0
=======  ======  =====  ===========  ========  ========  =======

These figures equal those of r09's sign-off run. There, setup at SS in func
and capture misses by 67.5 ps on 9 endpoints with -219.9 ps in all, and
hold at FF misses by 0.9 ps on 1 endpoint in func and by 3.9 ps on 4
endpoints in capture. The flow's own final timing, with every corner in one
session, reads hold at FF as -1.2 ps in func and -3.5 ps in capture.

Crossings and ports
-------------------

The bounds between clocks, at SS. The fab domain runs on ``fab_clk`` in
func and on ``scan_clk`` in capture. Shift has no path between two clocks.

======================  ==========  =============
crossing                func, ps    capture, ps
======================  ==========  =============
core_clk to host_clk    386.1       386.1
host_clk to core_clk    -4.4        -4.4
fab domain to core_clk  175.3       175.3
core_clk to fab domain  634.6       634.6
======================  ==========  =============

The tightest port paths are these:

* ``resp_data[19]`` into ``u_resp_ingress.r0_result[19]`` misses hold at
  FF (-0.9 ps in func, -3.9 ps in capture) and keeps 16.4 ps at SS in func.
* ``ahb_hsize[0]`` into the AHB slave keeps 5.9 ps of hold at FF.
* ``host_wr_ready`` keeps 47.8 ps of setup at SS in func and 43.1 ps in
  capture.
* The north and AHB outputs keep at least 401.9 ps of setup, and the host
  channel outputs 148.6 ps.

Worst path of each group
------------------------

Setup at SS, func::

    Startpoint: u_drain_queue.u_fifo.words[24][1]$_DFF_P_
                (rising edge-triggered flip-flop clocked by host_clk)
    Endpoint: u_line_cam.drained_tags[0]$_DFF_P_
    Path Group: path delay
             -4.4   slack (VIOLATED)

    Startpoint: u_resp_ingress.r0_seq[2]$_DFF_P_
    Endpoint: u_matcher.drop_pulse$_SDFF_PP0_
    Path Group: core_clk
            -67.5   slack (VIOLATED)

    Startpoint: ahb_hready (input port clocked by fab_clk)
    Endpoint: u_ahb_regs.ahb_hresp$_DFFE_PP_
    Path Group: fab_clk
            963.2   slack (MET)

    Startpoint: u_host_writer.hold_run[2]$_DFF_P_
    Endpoint: u_host_writer.host_wr_data[335]$_DFF_P_
    Path Group: host_clk
            -33.6   slack (VIOLATED)

Hold at FF, func::

    Startpoint: resp_data[19] (input port clocked by core_clk)
    Endpoint: u_resp_ingress.r0_result[19]$_DFF_P_
    Path Group: core_clk
             -0.9   slack (VIOLATED)

    Startpoint: ahb_hsize[0] (input port clocked by fab_clk)
    Endpoint: u_ahb_regs.fab_state[2]$_DFF_P_
    Path Group: fab_clk
              5.9   slack (MET)

    Startpoint: u_host_writer.line_data[506]$_DFF_P_
    Endpoint: u_host_writer.lower_data[0][183]$_DFF_P_
    Path Group: host_clk
              5.0   slack (MET)

Setup at SS, shift::

    Startpoint: scan_en (input port)
    Endpoint: u_line_queue.u_fifo.words[7][38]$_DFF_P_
    Path Group: path delay
            244.4   slack (MET)

    Startpoint: u_core_occ.gate_enable$_SDFF_PP0_
    Endpoint: u_core_occ.u_pulse_gate.u_icg
    Path Group: core_clk
            952.5   slack (MET)

    Startpoint: u_host_occ.gate_enable$_SDFF_PP0_
    Endpoint: u_host_occ.u_pulse_gate.u_icg
    Path Group: host_clk
            839.2   slack (MET)

    Startpoint: u_resp_ingress.r0_seq[2]$_DFF_P_
    Endpoint: u_matcher.drop_pulse$_SDFF_PP0_
    Path Group: scan_clk
           8821.5   slack (MET)

Hold at FF, shift::

    Startpoint: u_core_occ.u_test_sync.first_stage[1]$_SDFF_PN0_
    Endpoint: u_core_occ.shift_sync$_SDFF_PN0_
    Path Group: core_clk
             16.9   slack (MET)

    Startpoint: u_host_occ.u_test_sync.first_stage[1]$_SDFF_PN0_
    Endpoint: u_host_occ.shift_sync$_SDFF_PN0_
    Path Group: host_clk
             18.8   slack (MET)

    Startpoint: u_cpl_queue.u_fifo.words[15][72]$_DFF_P_
    Endpoint: u_cpl_queue.u_fifo.words[8][72]$_DFF_P_
    Path Group: scan_clk
              4.1   slack (MET)

Setup at SS, capture::

    Startpoint: u_drain_queue.u_fifo.words[24][1]$_DFF_P_
    Endpoint: u_line_cam.drained_tags[0]$_DFF_P_
    Path Group: path delay
             -4.4   slack (VIOLATED)

    Startpoint: u_resp_ingress.r0_seq[2]$_DFF_P_
    Endpoint: u_matcher.drop_pulse$_SDFF_PP0_
    Path Group: core_clk
            -67.5   slack (VIOLATED)

    Startpoint: u_host_writer.hold_run[2]$_DFF_P_
    Endpoint: u_host_writer.host_wr_data[335]$_DFF_P_
    Path Group: host_clk
            -33.6   slack (VIOLATED)

    Startpoint: fab_rst$_DFF_P_
    Endpoint: u_ahb_regs.ahb_hresp$_DFFE_PP_
    Path Group: scan_clk
           9579.4   slack (MET)

Hold at FF, capture::

    Startpoint: resp_data[19] (input port clocked by core_clk)
    Endpoint: u_resp_ingress.r0_result[19]$_DFF_P_
    Path Group: core_clk
             -3.9   slack (VIOLATED)

    Startpoint: u_host_writer.line_data[506]$_DFF_P_
    Endpoint: u_host_writer.lower_data[0][183]$_DFF_P_
    Path Group: host_clk
              5.0   slack (MET)

    Startpoint: u_ahb_regs.ahb_hrdata[24]$_SDFFE_PP0P_
    Endpoint: u_ahb_regs.req_addr[0]$_DFF_P_
    Path Group: scan_clk
              6.8   slack (MET)

Clock report
------------

The reused report ends ``clock_report: FAIL`` with 54 verdicts. Insertion
misses 350 ps at SS in 7 of them: the core tree in every mode (379.0 ps in
func, 381.5 ps in shift, 391.4 ps in capture), the fab tree in every mode
(362.5 ps in func, 385.0 ps in shift and capture) and the host tree in
shift (352.5 ps). Skew passes everywhere, at most 49.4 ps.

Not run here: TT timing, and setup at FF.

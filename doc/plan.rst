Staysail-AWB plan
=================

Staysail-AWB is the fetch-atomic result write-back block of the NIC, one
instance per PCIe host port. The send engine hands it a descriptor for each
fetch-atomic that it issues, and the receive transport later returns the
operation's 8-byte result, in any order. The block writes each result to its
host result address, merges results that fall in one 64-byte line into one
line write, and writes completion records to a queue per ring in issue order.
It sustains one response per core cycle.

The block is one flat level, ``staysail_awb``, of about 54,000 synthesized
cells and eight SRAM macros, signed off in ASAP7 at 900 MHz on ``core_clk``. There is one
level, so the flat timing of the block is the level's own timing and no budget
is shared between levels. What is seen at the ports and registers is specified
in doc/interface.rst, and the ports between units in doc/units.rst. This note
uses their names and widths.

Units and data flow
-------------------

The block has three clock domains. The core domain owns tags, rings, the
pending table, the matcher, the CAM and the retire unit. The host domain reads
finished lines out of the merge buffer and drives the host write channel. The
fab domain holds only the AHB-Lite slave.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - unit
     - domain
     - job
   * - ``awb_desc_ingress``
     - core
     - Descriptor input register and two-entry buffer, ``desc_ready`` from a
       flop.
   * - ``awb_tag_alloc``
     - core
     - Gives each descriptor the next sequence of its ring, writes its pending
       entry and reports ``{ring, sequence}`` one cycle later. Holds a
       descriptor whose ring is full.
   * - ``awb_pending_table``
     - core
     - Four lanes of 128 pending entries, lane ``r`` for ring ``r``.
   * - ``awb_resp_ingress``
     - core
     - R0 register and the ``resp_ready`` flop.
   * - ``awb_matcher``
     - core
     - R1 to R4 of the response pipeline.
   * - ``awb_line_cam``
     - core
     - ``OPEN_LINES`` line slots with lookup, allocate and update in one cycle,
       and the rules that close lines.
   * - ``awb_retire``
     - core
     - Per-tag state of 512 tags, the R1 test and set, ring heads, completion
       runs and close requests.
   * - ``awb_merge_buffer``
     - core, host
     - Four lanes of two-clock RAM holding the result words of each slot. It
       is also the crossing for result data.
   * - ``awb_line_queue``
     - core to host
     - Closed lines ``{slot, line address, word map}``.
   * - ``awb_drain_queue``
     - host to core
     - Slots whose line write has been accepted.
   * - ``awb_cpl_queue``
     - core to host
     - Completion runs.
   * - ``awb_async_fifo``
     - both
     - The FIFO inside each of the three queues.
   * - ``awb_host_writer``
     - host
     - Line reads, completion record lines, the output stage and slot returns.
   * - ``awb_ahb_regs``
     - fab, core
     - AHB-Lite slave on ``fab_clk`` and the register file on ``core_clk``
       behind a four-phase handshake.
   * - ``awb_occ``
     - core, host
     - Clock controller of each fast domain (``u_core_occ``, ``u_host_occ``).
   * - wrappers
     - all
     - ``awb_sram_128x64``, ``awb_sram_64x64``, ``awb_clock_gate``,
       ``awb_clock_mux``, ``awb_sync``, ``awb_reset_sync``.

Data moves through the block as follows:

* A descriptor passes the ingress buffer to the allocator, which writes the
  pending entry (result address, ring, full sequence) into lane ``ring`` at row
  ``sequence[6:0]``. One cycle later ``desc_tag_valid`` is asserted with the
  tag. The send engine issues the operation only after it has seen the tag.
* A response enters R0, is checked against its ring's window and the tag's
  answered bit at R1, reads its pending entry, finds or opens its line in the
  CAM at R3 and is written into the merge buffer from R4.
* A closed line goes through the line queue to the host writer, which reads
  its two rows, writes the line to the host and returns the slot through the
  drain queue. The retire unit then marks the tags that the slot carried as
  written, and the CAM frees the slot.
* The retire unit releases runs of answered and written tags at each ring head
  through the completion queue, and the host writer turns each run into one
  completion write.
* Register accesses are taken by the fab slave and carried into the core
  register file by the handshake.

Response pipeline
-----------------

=====  ==============================================================
stage  work
=====  ==============================================================
R0     response register at the north port
R1     pending-table read issued with the tag, window check and the
       test and set of the answered bit
R2     pending entry registered, line address and word formed, a
       rejected response dropped and counted
R3     CAM lookup, allocate and update, slot chosen
R4     merge write register beside the lanes, RAM write at the next
       edge
=====  ==============================================================

No stage after R0 holds. The pipeline contains two loops of one cycle each.

The first is the R1 test and set on the 512 per-tag bits. The retire unit
accepts a response (``ts_accept``) only when its sequence lies inside its
ring's window and the tag's answered bit is clear, and it sets the bit at the
same edge. The window uses the full 16-bit sequence that the response
carries::

    (sequence - head) mod 2^16  <  (tail - head) mod 2^16

Here head is the oldest sequence of the ring not yet retired and tail the next
sequence to be allocated. A duplicate one cycle behind its original already
sees the bit set. A late copy of a retired sequence falls outside the window
even when its tag has been given to a newer sequence, because the two
sequences differ in their upper bits. A rejected response makes no CAM access
and counts in ``DROP_COUNT``.

Note that the window cannot tell a response from one that is 2^16 sequences
older. A stale response is taken for a new operation only after its ring has
allocated 65,536 more descriptors, about 73 us at one descriptor per core
cycle, so the transport must deliver or discard a response well within that
time.

The second loop is the CAM at R3. A result that hits an open line in cycle N
must see the word map that cycle N-1 wrote, so the update and the next lookup
are one cycle with no bypass. This loop sets the clock (see `R3 loop`_).

An accepted error response marks its tag answered and written at R3
(``err_valid``), makes no merge write and counts in ``ERROR_COUNT``. A result
whose word is already valid in its open line (two operations with one result
address) closes that line and opens a new one for the same address, so both
writes reach the host in the order the responses were taken.

Entry is controlled at the port. ``resp_ready`` is a flop, set for the next
cycle only when ``free_count >= inflight + 2``, where ``inflight`` counts the
valid responses in R0 to R3. The two extra slots cover the response that can
be taken at the edge where the flop is loaded and the one that can be taken
in the cycle after. R3 therefore finds a FREE slot for each response that
needs one, and the response link needs no skid buffer.

Line slots
----------

Each of the ``OPEN_LINES`` slots is FREE, OPEN or CLOSED. An OPEN slot is in
the CAM and takes merge writes. A CLOSED slot waits in the line queue or the
host writer and is neither matched nor written. When the host writer
returns it, its word map and tags go to the retire unit, and it becomes FREE
at the edge at which the retire unit marks those tags written.

A line is closed when:

* its word map becomes full,
* a result hits a word that is already valid,
* the retire unit asks for it,
* its age reaches ``LINE_TIMEOUT``,
* a flush (``CTRL.FLUSH``) has marked it,
* it is the oldest OPEN line while ``OPEN_LINES/2`` or more lines are OPEN.

At most one line enters the line queue per cycle. A close made by the lookup
itself comes first. Otherwise the lowest slot among those asking is closed,
and a slot hit in that cycle waits. The line queue entry is pushed one cycle
after the close, so all merge writes of the line are in the RAM before the
host domain can see the entry.

Early closing keeps scattered traffic moving towards the host, and it is
limited by the number of OPEN lines rather than by FREE slots. A host stall
fills the CLOSED state, and a rule on FREE slots would go on closing each new
line as soon as it opened, long after the stall. Early closing keeps fewer
than ``OPEN_LINES/2`` lines OPEN, so merging resumes when the host recovers.
The other half of the slots covers the round trip of a scattered line
through the line queue, the host writer and the drain queue at one line per
two host cycles, at every phase of the two clocks. The port rule above keeps
R3 supplied with slots in either case.

The retire request is what keeps the block free of deadlock. A ring head that
is answered but not written waits for its line, and a half-full line of a
quiet ring could hold it forever. The retire unit asks for the line only after
the head has waited ``RETIRE_WAIT`` cycles (32 after reset, about the time to
fill one line), so lines still filling in order are not split, and it repeats
the request after each further ``RETIRE_WAIT`` cycles while the head waits.
A request for a slot that is no longer OPEN is dropped.

Retire and completion
---------------------

The retire unit keeps three bits and a slot number for each of the 512 tags:
answered, written, error and the slot that holds its result. The state
changes as follows:

* ``alloc_valid`` clears the state of the tag being allocated,
* the R1 test and set marks it answered,
* ``merge_valid`` stores its slot,
* ``err_valid`` marks it written with error,
* ``drained_valid`` marks written the tags in the drained slot's word map,
  up to eight in one cycle.

At each ring head the unit forms a run of tags that are answered and written,
at most eight, not past the tail, not past the end of the 64-byte record line
and not more than the space left in the ring's queue. A run is released when
it has the largest length allowed, when the tag after it is not answered and
unwritten, or after ``RUN_HOLD`` cycles. Holding short runs lets scattered
traffic share one completion write between several results. One run per cycle
goes into the completion queue, the rings taken in turn.

The completion queue entry carries the ring, the record line address, the
first record offset, the count, the phase and the error bit of each record,
with the first sequence. The retire unit keeps each ring's producer index and
computes the address from the ring's base and size, so the host domain needs
no register. A run stays inside one record line, and a queue of at least 128
records holds whole lines, so a run never straddles the wrap and one phase bit
serves it. A ring whose queue is full (``RING_PROD - RING_CONS`` equal to its
size) is held until software advances ``RING_CONS``.

Host writer
-----------

A line read takes two host cycles, one row of four lanes each. Lane reads are
pipelined behind the output stage, so a line write can leave once in two
host cycles and completion writes take the cycles between. Neither queue waits
for more than one write of the other while it has an entry.

Data, strobes, address, kind and valid leave through one registered output
stage of 620 flops (512 data, 64 strobes, 42 address, kind and valid), which
holds its write while ``host_wr_ready`` is low. A slot goes into the drain
queue only after its line write has been accepted, and the retire unit relies
on this to hold a completion behind its lines.

A reset from ``core_rst_n`` alone resets the host domain too, but a write that
is already valid stays valid with its payload until it is accepted, as the
channel requires. No new write is loaded from the first host edge of the
reset, because the load is masked by the host synchronizer's output as well
as by ``host_rst_port``. ``host_rst_n`` clears ``host_wr_valid`` at the
first host edge of its reset, from the hard synchronizer's output ORed with
``host_hard_rst_port``.

Registers
---------

The AHB-Lite slave runs on ``fab_gclk`` and holds no register. The register
file lives in the core domain behind a four-phase level handshake, in which
the fab side holds address, write flag and data stable while ``req`` is high
and the core answers on ``ack``. The registers and their access rules are in
doc/interface.rst.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 24 30 18 28

   * - instances
     - macro
     - size (um)
     - clocks
   * - ``u_pending_lane[0..3]``
     - fakeregfile_128x64
     - 8.36 x 33.6
     - write and read on ``core_gclk``
   * - ``u_merge_lane[0..3]``
     - fakeregfile_64x64 (fakeregfile_128x64 when ``OPEN_LINES`` > 32)
     - 8.36 x 28.0
     - write on ``core_gclk``, read on ``host_gclk``

Pending lane ``r`` holds ring ``r``, with sequence bits 6:0 as the row. In the
merge buffer, word ``w`` of slot ``s`` is in lane ``w mod 4``, row
``2s + w div 4``. Each row holds one 8-byte result, so the word masks are tied
to all ones. A host read of row ``{s, h}`` returns words ``4h`` to ``4h+3`` of
slot ``s``, one from each lane.

Each macro sits in its wrapper as ``u_macro``. The kit's Verilog for these
macros has other ports than the LEF, so each wrapper is simulated with a
behavioural model in rtl/models/, which has the LEF's pins and writes
plainly.

The macros have typical timing views only. Any figure below that rests on
them is an estimate, and sign-off derates them by 10%. A read takes 218 ps
typical, 240 ps derated, and is registered before any logic except the
pending table's 4:1 lane select. The macro inputs have 50 ps of setup and
50 ps of hold. The driven inputs number about 630 (80 on each pending lane and
78 on each merge lane, the masks being tied), and with about five hold buffers
on each we expect about 3,200 hold buffers in all.

Clocks and modes
----------------

========  ==================================  ========  ==================
clock     source                              period    uncertainty
                                                        (setup, hold)
========  ==================================  ========  ==================
core_clk  NIC PLL, west pin                   1.111 ns  33 ps, 8 ps
host_clk  PCIe controller, south pin          1.000 ns  30 ps, 8 ps
fab_clk   fabric, west pin                    2.5 ns    0, 8 ps
scan_clk  test controller, west pin           10 ns     0, 8 ps
========  ==================================  ========  ==================

The functional clocks are asynchronous to each other. Each fast domain has one
``awb_occ``. Its output selection is combinational from static pins: the
functional clock when ``test_mode`` is 0, ``scan_clk`` when ``test_mode`` is 1
and either ``scan_at_speed`` is 0 or ``scan_en`` is 1, and the pulse gate
otherwise. The pulse gate is an ICG whose enable comes from flops on the
functional clock. It passes two functional pulses for each rising edge of
``scan_trigger``, which it takes through a two-flop synchronizer, and it is
closed whenever ``scan_en`` changes. The test controller holds ``scan_clk``
low while ``scan_en`` changes, so both inputs of the selection are quiet at
each switch and no runt pulse is made. The controller's flops are not on scan
chains, and its clock path is an ICG and one selection stage. The fab domain
uses ``awb_clock_mux``, switched by ``test_mode``.

.. list-table::
   :header-rows: 1
   :widths: 10 34 30 26

   * - mode
     - case analysis
     - clocks timed
     - covers
   * - func
     - ``test_mode`` = 0, ``scan_en`` = 0
     - ``core_clk``, ``host_clk``, ``fab_clk``
     - functional paths, crossings bounded
   * - shift
     - ``test_mode`` = 1, ``scan_at_speed`` = 0, ``scan_en`` free
     - ``scan_clk`` at every register, ``core_clk`` and ``host_clk`` only at
       the controllers' flops
     - shift and shift-speed capture, crossings and fab paths included
   * - capture
     - ``test_mode`` = 1, ``scan_at_speed`` = 1, ``scan_en`` = 0
     - ``core_clk`` and ``host_clk`` at speed, ``scan_clk`` on the fab domain
     - at-speed launch and capture in each fast domain, crossings bounded as
       in func

Clocks are created on their ports in all three modes. The selections depend
only on ports, so case analysis decides which clock reaches each register and
no generated clock sits on a mux. This follows the per-mode case settings of
*SDC clock constraints in practice: from basic commands to multi-clock design
pitfalls*, section 4.3 (multi-mode clock constraints). We do not use the
asynchronous clock groups of its section 2.2 between functional clocks,
because a group removes the bound that each crossing needs. Shift mode times
the two trees against each other at 10 ns, so the crossings get their hold
repair there.

Resets
------

======================  ========================  ========================
synchronizer            asserted by               registered copies
======================  ========================  ========================
u_core_reset_sync       core_rst_n or host_rst_n  core_rst_port, core_rst
u_host_reset_sync       core_rst_n or host_rst_n  host_rst_port, host_rst
u_host_hard_reset_sync  host_rst_n                host_hard_rst_port
u_fab_reset_sync        fab_rst_n                 fab_rst
======================  ========================  ========================

Either data-path reset port resets both fast domains at once. The assertion is
asynchronous into each synchronizer, and its output reaches only the
registered copies and the port flops. After the port rises, the output rises
at the second edge of the domain's clock, the first copy falls at the third
and the second copy at the fourth, where the domain leaves reset. The
domain's functional flops use synchronous reset from the second copy. Each side of a crossing queue must be in
reset before a pointer change caused by the other side's reset can pass its
two synchronizer stages, so the queues restart empty on both sides. In test
mode the synchronizer output is bypassed from the port.

The port handshake flops ``desc_ready`` and ``resp_ready`` reset from the
synchronizer output ORed with the first copy. The output asserts with the
port, so both are low after the first edge of the reset, and the first copy
keeps them low until one edge before the rest of the domain leaves reset. A
transfer taken at that first edge is held by logic that is still running,
and is lost with the other outstanding work. A descriptor taken there may
still be tagged at the next edge. ``host_wr_valid`` resets in the same way
from the hard synchronizer, as described under `Host writer`_. Outstanding
tags, open lines and programmed registers are lost.

After a core or host reset ``CTRL.ENABLE`` is 0 and ``desc_ready`` stays low
until software has programmed the rings and set it. Software sets it only
after the transport has ended all operations issued before the reset,
because sequences restart at 0 and an old response could otherwise fall in
the window of a new operation. Responses that arrive meanwhile find an empty
window and are dropped and counted.

``fab_rst_n`` alone resets only the AHB slave, and the data path keeps
running. The slave's response logic still works while it is in reset, so an
access whose data phase is in progress, and any access addressed before the
slave leaves reset (three ``fab_clk`` edges after the pin rises), ends with a
two-cycle ERROR. A master that is not reset with the slave therefore never
takes a lost write for a finished one. A core or host reset during an AHB
access ends that access with a two-cycle ERROR, unless the core executed it
before the reset reached it (doc/interface.rst, Resets). An access while the
core is in reset ends with ERROR after one wait state, or after up to four
when addressed within three core cycles plus two ``fab_clk`` cycles (about
8.3 ns) of the assertion, before the fab side has seen the core's in-reset
status. The core's in-reset status is held from reset until the core has seen
the request line low, so even a reset shorter than one ``fab_clk`` period is
seen by the fab side, and the core executes only a request that rises after
the core's reset ends. The status is held for 12 core cycles after the reset
ends and then until the request is low, which covers both synchronizer
delays, so accesses in about the first 20 ns after a core or host reset port
rises also end with ERROR and must be retried.

Crossings
---------

.. list-table::
   :header-rows: 1
   :widths: 36 16 48

   * - path
     - direction
     - scheme
   * - line queue and completion queue
     - core to host
     - Gray pointers through ``awb_sync``, words kept in core flops and
       qualified by the pointers
   * - drain queue
     - host to core
     - Gray pointers, words qualified
   * - register request with address and data
     - fab to core
     - four-phase level handshake, ``req`` through ``awb_sync``, the rest
       held stable while ``req`` is high
   * - register acknowledge with read data
     - core to fab
     - ``ack`` through ``awb_sync``, read data qualified by it
   * - core in-reset status
     - core to fab
     - ``awb_sync``
   * - held host write flag
     - host to core
     - ``awb_sync``, read as ``STATUS.HELD_WRITE``
   * - merge buffer rows
     - core to host
     - inside the macro, written before the line enters the line queue, so
       not seen by the crossing check
   * - ``scan_trigger``
     - scan to core, host
     - two-flop synchronizer in each controller

Every crossing path carries ``set_max_delay -ignore_clock_latency 0.8`` with
``set_false_path -hold``, in func and capture. The reset ports and
``scan_trigger`` are asynchronous inputs and take the same bound into their
synchronizers. No clock groups and no full false paths are used between the
functional clocks.

The bound comes from the Gray pointers. Successive changes of a pointer are at
least one source period apart, and the shorter period is 1.0 ns on
``host_clk``. The launch flops of one pointer may differ by the 80 ps skew
limit of their tree, and the capturing flops by the 80 ps of theirs. A bound
of 1000 - 80 - 80 = 840 ps therefore keeps one change settled at all
destination flops before the next can arrive, so at most one bit is in flight
at any destination edge. We round it down to 800 ps. Queue words and
handshake data are written at least one source cycle before the pointer or
request that qualifies them and are read at least two destination edges
later, so the same bound covers them.

Floorplan
---------

The outline is 4:1, wide east to west, at 54% utilization, counted as standard
cells with taps plus macros over the core area on the final database. Scan,
the clock trees, the hold buffers and repair add 8 to 24% to the synthesized
cell area, so the core is sized as::

    core area = (synthesized area x 1.15 + taps + macros) / 0.54

For the first plan, 7,600 um2 of cells (8,740 um2 after the factor), at most
about 110 um2 of taps and 2,060 um2 of macros give about 20,200 um2, or
284 x 71 um at 4:1. The outline is fixed from the first routed run.

The routed run r06 measured the growth. Its final database holds 10,114 um2
of cells over 8,426 um2 synthesized, a factor of 1.200, and reached 51.8%
utilization on the first outline. With a factor of 1.205, which leaves room
for the ECO's cells, the formula gives the outline that is now fixed:

===============  ======================
core             308.45 x 73.71 um
die              312.77 x 78.03 um
die area         24,405 um2
aspect ratio     4.01:1 (die)
core margin      2.16 um on every side
===============  ======================

The core height is a whole number of 0.27 um rows (273) and the width a whole
number of sites.

::

  north:         desc_* pins                  resp_* pins
  +--------+----------------+---------+---------------+---------+-----------+
  | AHB    | desc ingress   | PT0 PT1 | resp ingress  | PT2 PT3 | retire    |
  | regs   | tag alloc      |         | matcher, CAM  |         | per-tag   |
  | resets |                |         | drain queue   |         | state     |
  | core   |                |         | (one region)  |         |           |
  | clock  |  line and completion queues at the domain boundary             |
  | entry  | output   ML0 ML1 | host writer lane registers | ML2 ML3 output |
  |        | flops    (flush) | and output flops           | (flush) flops  |
  +--------+----------------------------------------------------------------+
  west: core_clk fab_clk ahb_* scan_*   south: host_wr_* spread, host_clk
                                        and host_wr_ready at mid-edge

Pins
~~~~

=====  ============================================================  ====
edge   ports                                                         pins
=====  ============================================================  ====
north  ``desc_*`` over the ingress and allocator, ``resp_*`` over     279
       the matcher
south  ``host_wr_*`` spread along the edge, ``host_clk`` and          623
       ``host_wr_ready`` at the middle, ``host_rst_n``
west   ``core_clk``, ``core_rst_n``, ``fab_clk``, ``fab_rst_n``,      127
       ``ahb_*``, ``scan_*``, ``test_mode``
=====  ============================================================  ====

The south edge is the densest, at about 0.46 um per pin on M5.

Macros
~~~~~~

* The pending lanes stand against the north edge, side by side, two on each
  side of the matcher. The merge lanes stand against the south edge below the
  CAM, two on each side of the host writer's lane registers. The R4 write
  register sits beside the merge lanes, so the core-side distance is spent in
  a registered stage.
* All signal pins of a lane are on one edge (M4, west in R0), and M1 to M4 are
  blocked over it. The two lanes of each pair stand back to back, one in R0
  facing west and one in MY facing east, so each faces logic across a channel
  of at least 4 um for its hold buffers and no pin edge faces a macro.
* Macros are flush with the core edge and keep a halo. Short rows beside a
  macro get no tap.

The CAM, the response ingress, the matcher and the drain queue sit in one
placement region under the ``resp_*`` pins, between PT1 and PT2, sized for
their cells at 65% density after growth. The R3 loop and the window check
between R0 and R1 then have short wires. The drain queue's storage and read
mux lie beside the CAM that reads them, so only its write data and Gray
pointers come from the host writer below. In r09 the region held the CAM
alone, the response ingress and the matcher were placed on either side of
it, and the worst core path crossed it twice.

Clock structure
~~~~~~~~~~~~~~~

Each controller sits at the centroid of its domain's registers. ``u_core_occ``
is near the matcher, and the ``core_clk`` net from the west pin to it counts
toward the insertion. ``u_host_occ`` is at the middle of the south edge, next
to the ``host_clk`` pin. Each tree gets a spine built by script on M6 and M7
with a double-width rule and strong buffers, and the leaves are built below
it. The port registers of each domain are leaves at the same depth, because
sign-off times port budgets from the mean clock arrival at those registers.

The core and host spines are binary trees of three levels along the block,
with eight taps at equal electrical depth. Below each tap a script groups
the registers into leaves of at most 20 within 40 um, each behind a leaf
buffer at its centre, and the tree builder clusters nothing: it builds the
levels above the leaf buffers and the clock gates alike, so a gated
register hangs at the same depth as the others. Clock gates are handled by
script:

* Every clock gate drives its registers directly. A gate whose registers
  number more than 20, spread over a box of more than 40 um half
  perimeter, or lie on both sides of a macro is cloned, one copy for each
  group, so a gated register is never more than one gate below the tree.
* Each register file's clock pin gets a buffer of its own, fed one level
  above the nearest leaf buffer of its domain, since the pin loads like a
  whole leaf.
* Leaves that arrive more than 40 ps before the domain's latest leaf get
  balance chains, sized for their loads, up to 20 ps short of it.

The fab tree is small and is built the same way. A chain at its root holds
it to the core tree's latest leaf, so that shift-mode hold between the trees
needs few buffers. ``scan_clk`` reaches the host select through a repeater
halfway along the south edge.

Power, layers and scan
~~~~~~~~~~~~~~~~~~~~~~

Signals route on M1 to M7. Power uses M8 and M9 straps fed as block pins,
with the kit's lower grid joined to them, and the macros are fed on their M4
pins. The static drop must stay within 3% per rail with 2 mW taken for each
macro at full rate.

We size the grid for the register files, which draw most of the block's
current on a small area. Sign-off adds the 2 mW to each file's Liberty
power (5.1 mW in the workload), so each file takes about 7.3 mW there.
M8 and M9 straps are 1.8 um wide at a 10.8 um pitch, and each file has
M5 straps at 1.35 um and M7 straps at 2.7 um over it, which carry its
current up to M8. With M8 and M9 at 21.6 um and the files fed through M6
alone, the drop was 5.9% (r07); the grid above gave 2.2% (r08).

There are 16 scan chains (``scan_in[15:0]``, ``scan_out[15:0]``), stitched by
location in the layout and each inside one clock domain. The number of chains
in each domain follows its flop count, and the split is recorded in runs/ from
the first scan insertion.

Sizes and margins
-----------------

Clock insertion
~~~~~~~~~~~~~~~

Insertion must stay within 350 ps at SS, controller included, and skew within
80 ps per domain. From the west pin to the farthest core register at the east
end is about 306 um on the fixed outline (about 133 um to the controller and
173 um on). A stock tree at about 0.5 ps/um would spend about 153 ps on that
distance alone, while the spine at about 0.3 ps/um takes about 92 ps.

=================  ===========  =========================================
part               SS budget    basis
=================  ===========  =========================================
port buffer        20 ps
controller         80 ps        ICG and one selection stage
spine              100 ps       about 306 um at about 0.3 ps/um
leaves             100 ps       local tree below the spine
total              300 ps       of 350 ps, leaving 50 ps
=================  ===========  =========================================

The host tree starts at the middle of the south edge and reaches at most about
215 um, so it fits the same budget.

Port budgets
~~~~~~~~~~~~

A north input leaves 1111 - 445 - 33 = 633 ps, before OCV, for the path from
the pin to its first register, and a north output the same from its register
to the pin. This is why each port is registered at the edge, with no logic
between the pin and its register.

A south output has 1000 - 450 - 30 = 520 ps. The input ``host_wr_ready`` has
the same 520 ps, which after setup and the early derate leaves about 457 ps to
reach about 620 output enables. With its pin at the middle of the edge, the
buffer tree is expected to close near 305 ps.

The AHB ports have 1.25 ns of the 2.5 ns ``fab_clk`` period outside the block,
which leaves the fab slave at the west edge more than 1 ns.

R3 loop
~~~~~~~

=================================================  =============
item                                               ps
=================================================  =============
core_clk period                                    1111
setup uncertainty                                  -33
clock-to-output of a scan flop at SS               about -100
setup at SS                                        about -20
OCV, 5% late on data and early on capture clock    about -55
logic and wire for lookup, allocate and update     about 900
=================================================  =============

Macro paths
~~~~~~~~~~~

A pending read leaves 1111 - 33 - 240 = 838 ps, less setup and OCV, for the
lane select and the wire from the outer lane to the R2 register. A merge lane
read leaves 1000 - 30 - 240 = 730 ps on ``host_clk`` for the wire to the lane
registers. Both figures rest on the typical macro views and are estimates.

Latency
~~~~~~~

A response is in the merge buffer five cycles after the edge that took it into
R0, within the six cycles required:

=====  ===============================================
edge   event
=====  ===============================================
0      response taken into R0
1      R1 registered, test and set done
2      R2 registered, pending entry read back
3      R3 registered, slot chosen
4      R4 merge write register loaded
5      row written in the merge lane
=====  ===============================================

Throughput
~~~~~~~~~~

The testbench prints two figures, which sign-off holds to their targets.

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - figure
     - target
     - definition
   * - ``resp_per_kcycle``
     - 1000
     - Workload run (merging traffic on four rings, ``resp_valid`` and
       ``host_wr_ready`` never held back by the testbench once warm). 1000
       times the response handshakes over the core cycles between the first
       and the last handshake of a window of at least 4,000 cycles after
       warm-up.
   * - ``scatter_writes_per_khost``
     - 500
     - Scatter run, one result per line. 1000 times the intervals between
       result line writes (kind 0), over the host cycles between the first and
       the last such write of a window of at least 5,000 host cycles, so that
       the beat of the two clocks (1,000 core cycles) falls inside. Completion
       writes are not counted but must fit between the line writes.

The first target rests on a pipeline that never stalls after R0 and on
merging traffic keeping few slots busy. The second is the line read rate of
two host cycles per line, with completion writes in the cycles between.

Size
~~~~

The dominant terms, counted from the register widths of the units, are:

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - term
     - flops
   * - line slots, about 130 flops each (line address 42, word map 8, tags
       72, state 2, age 8)
     - about 4,200
   * - age matrix of the slots (32 x 31 / 2)
     - about 500
   * - per-tag state, 8 bits for each of 512 tags
     - 4,096
   * - line, completion and drain queues
     - about 3,100
   * - 512-bit host output stage with strobes and address, and the lane
       registers
     - about 1,100
   * - the two 128-bit links (83 and 47 bits used), response pipeline and
       descriptor buffer
     - about 500
   * - registers, ring heads, tails and indices
     - about 600
   * - total
     - about 14,000

With scan flops, the 42-bit comparator of each slot and the muxes of the
per-tag state, we expect 40,000 to 50,000 cells after synthesis.
``OPEN_LINES`` (16 to 48, planned 32) moves the size most, at about 550
cells a slot (56,441 cells at 32 slots and 54,235 at 28). The retire unit
(per-tag state for 512 tags, about 21,800 cells) and the CAM hold most of
the block, so the first synthesis at 32 slots gave 56,441 cells. At 24
slots the scattered run fell to 434 line writes per 1000 host cycles, below
the required 500. At 28 slots it holds 500 with the early close described
under `Line slots`_. We therefore set ``OPEN_LINES`` = 28, the value nearest
48,000 placed cells that keeps the throughput; it gives 54,235 synthesized
and 53,127 placed cells (runs/r02 and r03, with the cell count per unit).

The specification's 48,000 cells is an estimate made before the slot count
was known. Since the scattered-write rate sets ``OPEN_LINES`` at 28, the
planned size is the trial synthesis, about 54,000 synthesized cells, and
about 57,000 once scan, the trees and repair are in (57,416 on r08's final
database). ``make size-check`` holds the synthesized netlist to 1.5 times the
planned 54,000, that is 81,000 cells. The locked ``cells`` = 96,000 is a
ceiling at twice the estimate, which ``signoff`` checks on its own.

Protocol models
---------------

The matching, replay and ordering rules are model-checked in Murphi by
``make model``, outside CI. model/awb_messages.m covers the messages between
the send engine, the transport, the block and the host, and
model/awb_pipeline.m follows R0 to R4 cycle by cycle with the per-tag state,
the CAM and the port rule. They check that each live result is written once
and last for its address, that records keep sequence order and follow their
lines, that the six-cycle bound holds, and that nothing deadlocks. The sizes
they run at, what each leaves out, their results and the rules that their
counterexamples settled are in doc/models.rst.

Targets and checks
------------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - target
     - measured by
   * - setup at SS with 5% OCV, hold at SS and FF, all three modes,
       uncertainty, port budgets
     - ``signoff`` timing checks
   * - static drop 3% per rail
     - ``signoff`` ir check
   * - layers M1 to M7, M8 and M9 for power
     - ``signoff`` routing check
   * - one response per core cycle, one scattered write per two host cycles
     - testbench figures above, held by ``signoff`` goals
   * - skew 80 ps per domain, insertion 350 ps with the controller
     - skew and insertion script on the final database, in all modes and
       corners
   * - SLVT at most 25% of cells
     - SLVT script
   * - utilization, outline, pin sides, macro orientation, chains, layers
     - floorplan check (scripts/check_floorplan.tcl), in CI
   * - two pulses per capture trigger, no runt pulse entering or leaving
       shift
     - controller simulation (tests/occ/run.sh)

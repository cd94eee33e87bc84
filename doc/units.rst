Staysail-AWB unit interfaces
============================

The block is one flat level built from the units below. This note fixes the
ports between them, so that each unit can be written and tested on its own.
All resets inside the block are active high and synchronous; only
``awb_reset_sync`` has an asynchronous clear. ``SLOT_BITS`` is
``$clog2(OPEN_LINES)`` (5 for 32 slots). A tag is 9 bits, ``{ring[1:0],
sequence[6:0]}``. Buses that carry one field per ring are flattened with
ring ``r`` on bits ``16r+15:16r`` (or the field's width times ``r``).

Clocks and resets
-----------------

=====================  ======================================================
signal                 meaning
=====================  ======================================================
core_gclk              core_clk through ``u_core_occ``
host_gclk              host_clk through ``u_host_occ``
fab_gclk               fab_clk or scan_clk through ``u_fab_clock_mux``
core_rst_port          core reset, first registered copy
core_rst               core reset, second registered copy (everything else)
core_port_rst          ``core_rst_port`` or the synchronizer output (port
                       handshake flops)
host_rst_port          host reset from either reset port, first copy
host_rst               host reset from either reset port, second copy
host_port_rst          ``host_rst_port`` or the synchronizer output
host_hard_rst_port     host reset from ``host_rst_n`` only, first copy
host_hard_port_rst     ``host_hard_rst_port`` or the synchronizer output
fab_rst                fab reset, registered copy
=====================  ======================================================

The core and host domain resets are asserted by ``core_rst_n`` or
``host_rst_n`` (``u_core_reset_sync`` and ``u_host_reset_sync`` take
``core_rst_n & host_rst_n``), ``u_host_hard_reset_sync`` takes
``host_rst_n`` alone and ``u_fab_reset_sync`` takes ``fab_rst_n``. The
synchronizer outputs assert with the port, so the ``*_port_rst`` signals
are high from the first edge of a reset. They fall at the third edge after
the port rises, and the second copies at the fourth.

Core pipeline
-------------

================  ======  ==============================================
stage             unit    register contents at the end of the stage
================  ======  ==============================================
R0                resp    response from the port
R1                match   pending-table read issued, test and set done
R2                match   pending entry read back; line address and word
R3                match   CAM lookup, allocate and update; slot chosen
R4                match   merge write register; RAM write at the next edge
================  ======  ==============================================

Units and ports
---------------

Signals are listed from the unit's side. "reg" marks an output that comes
straight from a flop.

awb_desc_ingress (core)
~~~~~~~~~~~~~~~~~~~~~~~

Two-entry buffer with ``desc_ready`` from a flop.

===================  ===  =====  ==========================================
port                 dir  width  meaning
===================  ===  =====  ==========================================
clk, rst, rst_port   in   1      ``core_gclk``, ``core_rst``, ``core_port_rst``
enable               in   1      ``CTRL.ENABLE``
desc_valid           in   1      port
desc_data            in   47     ``desc_data[49:3]`` of the port
desc_ready           out  1      port, reg, reset by ``rst_port``
out_valid            out  1      a descriptor is waiting
out_addr             out  45     result address bits 47:3
out_ring             out  2      ring
out_ready            in   1      the allocator takes it this cycle
===================  ===  =====  ==========================================

awb_tag_alloc (core)
~~~~~~~~~~~~~~~~~~~~

Takes one descriptor per cycle whose ring is not full, writes the pending
entry, advances the ring's tail and reports the tag one cycle later.

===================  ===  =====  ==========================================
port                 dir  width  meaning
===================  ===  =====  ==========================================
clk, rst             in   1
in_valid             in   1      from ingress ``out_valid``
in_addr, in_ring     in   45, 2
in_ready             out  1      to ingress ``out_ready`` (combinational)
head_seq             in   64     oldest unretired sequence of each ring
tail_seq             out  64     reg, next sequence of each ring
pt_wen               out  1      pending-table write
pt_wlane             out  2      ring
pt_waddr             out  7      sequence bits 6:0
pt_wdata             out  64     pending entry (below)
alloc_valid          out  1      the tag below is allocated this cycle
alloc_tag            out  9      ``{ring, sequence[6:0]}``
desc_tag_valid       out  1      port, reg, one cycle after ``alloc_valid``
desc_tag             out  18     port, reg, ``{ring, sequence}``
===================  ===  =====  ==========================================

A ring is full when ``tail - head`` is 128. Pending entry: bits 44:0 result
address 47:3, bits 60:45 sequence, bits 62:61 ring, bit 63 zero.

awb_pending_table (core)
~~~~~~~~~~~~~~~~~~~~~~~~

Four ``awb_sram_128x64`` lanes ``u_pending_lane[0..3]``, lane ``r`` for ring
``r``. Both RAM clocks are ``core_gclk``.

===================  ===  =====  ==========================================
port                 dir  width  meaning
===================  ===  =====  ==========================================
clk                  in   1
wen, wlane, waddr    in   1,2,7  from the allocator
wdata                in   64
ren, rlane, raddr    in   1,2,7  from R1
rdata                out  64     the read lane's RAM output in the next
                                 cycle, selected by a registered lane number
===================  ===  =====  ==========================================

awb_resp_ingress (core)
~~~~~~~~~~~~~~~~~~~~~~~

The R0 register. ``resp_ready`` is a flop, reset by ``rst_port``, set for the
next cycle only when ``free_count >= inflight + 2``, where ``inflight`` is the
number of valid responses in R0 to R3 in this cycle. R3 then always finds a
free slot, so no stage after R0 holds and the link needs no skid buffer.

===================  ===  =====  ==========================================
port                 dir  width  meaning
===================  ===  =====  ==========================================
clk, rst, rst_port   in   1
resp_valid           in   1      port
resp_data            in   83     ``resp_data[82:0]`` of the port
resp_ready           out  1      port, reg
free_count           in   6      ``SLOT_BITS+1`` wide, from the CAM, reg
pipe_count           in   2      valid responses in R1 to R3 (0 to 3)
r0_valid             out  1      reg
r0_result            out  64     reg
r0_seq               out  16     reg
r0_ring              out  2      reg
r0_error             out  1      reg
===================  ===  =====  ==========================================

awb_matcher (core)
~~~~~~~~~~~~~~~~~~

R1 to R4.

===================  ===  =====  ==========================================
port                 dir  width  meaning
===================  ===  =====  ==========================================
clk, rst             in   1
r0_*                 in          from the ingress
pipe_count           out  2      to the ingress
pt_ren               out  1      R1: read the pending entry
pt_rlane, pt_raddr   out  2,7    ring, sequence bits 6:0
pt_rdata             in   64     R2: entry
ts_valid             out  1      R1: test and set request
ts_ring, ts_seq      out  2,16
ts_accept            in   1      combinational from the retire unit: live
drop_pulse           out  1      reg, one dropped response
error_pulse          out  1      reg, one live error response
cam_valid            out  1      R3: lookup, allocate and update
cam_line             out  42     result address bits 47:6
cam_word             out  3      result address bits 5:3
cam_tag              out  9
cam_slot             in   5      combinational from the CAM
err_valid, err_tag   out  1,9    R3 live error: tag answered and written
merge_valid          out  1      reg, R4: the tag was merged into slot
merge_tag            out  9      reg
merge_slot           out  5      reg
mb_wen               out  1      reg, R4 merge write
mb_slot              out  5      reg
mb_word              out  3      reg
mb_wdata             out  64     reg
===================  ===  =====  ==========================================

awb_line_cam (core)
~~~~~~~~~~~~~~~~~~~

``OPEN_LINES`` entries, entry ``s`` for slot ``s``. Each holds the slot
state (FREE, OPEN, CLOSED), line address, word map, the tag of each valid
word, an age counter and a row of the age matrix. Only OPEN entries match.

In the R3 cycle, for a lookup with line ``L``, word ``w`` and tag ``t``:

* Hit on OPEN entry ``h`` with word ``w`` clear: set ``w``, store ``t``,
  ``cam_slot = h``. If the map becomes full, ``h`` is closed.
* Hit with word ``w`` already set: ``h`` is closed and the lowest FREE slot
  ``f`` opens for ``L`` with word ``w`` and tag ``t``, ``cam_slot = f``.
* Miss: the lowest FREE slot ``f`` opens, ``cam_slot = f``.

At most one line enters the line queue per cycle. A close made by the
lookup comes first. Otherwise one OPEN entry that is not hit in this cycle
is closed, lowest slot first, among those that ask for it: the retire unit's
request, an age at or above ``LINE_TIMEOUT``, a flush mark (set on every OPEN
entry by ``flush``), and the oldest OPEN entry while ``OPEN_LINES/2`` or
more entries are OPEN. A retire request for an entry that is not
OPEN is dropped. The line queue entry is written one cycle after the close,
so every merge write of the line is in the RAM before the entry becomes
visible.

A drained slot from the drain queue is popped in the cycle it is valid. In
the next cycle its word map and tags go to the retire unit, and the slot
becomes FREE at the edge at which the retire unit marks those tags written.
``free_count`` counts the slot from the same edge.

The retire unit can still ask for a drained slot after it is FREE, because
it registers each request from a head view that was itself loaded at the
edge before. We name the edges of one drain as follows:

* E1 pops the slot and loads ``drained_valid``.
* E2 marks the slot's tags written and makes the slot FREE.
* E3 is the earliest edge at which a lookup opens a new line in the slot.

The head view loaded at E2 was read before the tags were marked, so it
still shows the head waiting. Its request reaches the CAM in the cycle
after E3, when the new line may be OPEN. The CAM therefore drops a retire
request that names the slot ``drained_valid`` named two cycles before. A
request made from an earlier view arrives while the slot is CLOSED or FREE
and is dropped as for any entry that is not OPEN. Views loaded at E3 or
later show the head written and make no request for the drained line.

The drop never loses a request for the new line. Every result in that line
was marked answered at E1 or later, two cycles before its lookup, and the
retire unit asks only after the head has waited four cycles in its view.
A request for the line therefore reaches the CAM in the fifth cycle after
E3 at the earliest, whatever ``RETIRE_WAIT`` is, including 0.

===================  ===  =====  ==========================================
port                 dir  width  meaning
===================  ===  =====  ==========================================
clk, rst             in   1
cam_*                in          from the matcher; ``cam_slot`` out
close_valid          in   1      retire unit request
close_slot           in   5
flush                in   1      pulse from ``CTRL.FLUSH``
line_timeout         in   8
lq_push              out  1      reg, to the line queue
lq_data              out  55     reg, ``{slot, line[41:0], map[7:0]}``, slot
                                 on the top bits
dq_valid             in   1      drain queue has a slot
dq_slot              in   5
dq_pop               out  1
drained_valid        out  1      reg
drained_map          out  8      reg
drained_tags         out  72     reg, word ``w`` on bits ``9w+8:9w``
free_count           out  6      reg, FREE slots
all_free             out  1      reg
===================  ===  =====  ==========================================

awb_retire (core)
~~~~~~~~~~~~~~~~~

Per-tag state (answered, written, error, slot) for 512 tags, per-ring head,
producer index and timers. It owns the test and set of R1.

* Test and set: ``ts_accept`` is high when the sequence is in the ring's
  window and the tag's answered bit is clear; the bit is set at the edge.
* ``alloc_valid`` clears the tag's state.
* ``err_valid`` marks the tag written with error.
* ``merge_valid`` stores the tag's slot.
* ``drained_valid`` marks every tag of the map written.
* Per ring, the run is the tags from the head that are answered and
  written, at most eight, not past the tail, not past the end of the
  record line (``8 - prod[2:0]``) and not more than the free queue space.
  The run is released when it has the largest length allowed, or when the
  tag after it is not answered-and-unwritten, or when it has been held
  ``RUN_HOLD`` cycles. One run per cycle is pushed, rings taken in turn.
* When a ring's head tag is answered and not written, and the head view
  has shown it so for at least four cycles and for ``RETIRE_WAIT`` cycles,
  the unit asks the CAM to close the tag's slot, and asks again every
  ``RETIRE_WAIT`` cycles while it waits. The four cycles make sure that the
  slot is known (below).
  The request is registered from the registered head view, so the last
  request for a drained slot can arrive after the slot has reopened. The
  CAM drops that request (awb_line_cam above).

===================  ===  =====  ==========================================
port                 dir  width  meaning
===================  ===  =====  ==========================================
clk, rst             in   1
tail_seq             in   64
head_seq             out  64     reg
alloc_valid/tag      in   1,9
ts_valid/ring/seq    in   1,2,16
ts_accept            out  1      combinational
err_valid, err_tag   in   1,9
merge_valid/tag/slot in   1,9,5
drained_valid        in   1
drained_map          in   8
drained_tags         in   72
ring_base            in   152    base bits 47:10, 38 bits per ring
ring_size            in   16     4 bits per ring
ring_cons            in   64
retire_wait          in   8
run_hold             in   8
ring_prod            out  64     reg
close_valid          out  1      reg
close_slot           out  5      reg
cq_push              out  1      reg
cq_data              out  75     reg, completion queue entry (below)
cq_full              in   1
all_retired          out  1      reg, every ring's head equals its tail
===================  ===  =====  ==========================================

Completion queue entry, ``cq_data[74:0]`` from the top bit down: ring (2),
record line address bits 47:6 (42), first record offset (3), count minus one
(3), phase (1), error bit of each record (8, record ``i`` of the run on bit
``i``) and first sequence (16).

The close request must name the slot that the head tag's own response was
merged into. The per-tag slot is not cleared at allocation, so until the
merge it still holds the slot of the tag's earlier user. The edges are
these, with A the edge at which R1 sets the tag's answered bit:

* No stage after R0 holds, so ``merge_valid`` is high in the cycle after
  A+3 and the slot is stored at A+4. A live error response is marked
  written at A+2 and stores no slot.
* The head view loaded at an edge reads the tag state as it stood after
  the edge before, so the first view that shows the head answered is
  loaded at V >= A+1.
* ``head_age`` is cleared by a push and by every cycle in which the view
  does not show the head waiting. It counts each other edge and stops at
  4. A request needs ``head_age`` = 4, so ``close_ready`` is
  first high in the cycle after V+4, and the registered request takes
  ``view_slot`` from the view loaded at V+4. That view read the slot as it
  stood after V+3 >= A+4, which is the merged slot.
* An error head is shown written in the view loaded at A+3, before
  ``head_age`` reaches 4, so it never asks.

A view cannot show the head answered and unwritten from the tag's earlier
user, because that user retired only once written, and ``alloc_valid``
clears both bits before the tag enters the window. ``wait_count`` starts
with ``head_age``, so ``RETIRE_WAIT`` of 4 or more sets the time of the
first request alone, and a smaller one gives the request in the cycle after
V+4. A count of three would let the request take the view loaded at V+3,
which read the slot after A+3, one edge before the merge. The pipeline
model waits instead until the tag's slot is known from R4 (doc/models.rst,
P2). The RTL needs no slot-known bit, since the slot always lands four
edges after the answered bit.

One mutant of this unit survives every bench run, and no input can make it
change an output. It inverts ``answered_even[3]`` of ring 0 where
``answered_pair`` is formed for ``head[3]`` = 1, which is bit 11 of
``answered_pair``. With ``head[3]`` = 1 the lower eight bits of the pair are
the head's own group and bits 8 to 15 are the next group of eight sequences,
so bit 11 is sequence 3 of the next group. The head view takes
``answered_pair[head[2:0] +: 8]``, so the bit reaches ``view_answered`` only
while ``head[2:0]`` is at least 4, at position ``p = 11 - head[2:0]``, where
``head[2:0] + p`` is 11.

``view_answered`` feeds three terms, and the bit is masked in each:

* ``ready`` and ``next_waiting`` are both ANDed with ``view_limit``, whose
  ``line_ok`` term for position ``p`` is ``prod[2:0] <= 7 - p``. ``head`` and
  ``prod`` are reset to 0 together and both advance by ``run_last + 1`` at
  every push, so ``prod[2:0]`` always equals ``head[2:0]``. Every position in
  the next group has ``head[2:0] + p >= 8``, so its ``line_ok`` is 0.
* ``head_waiting`` reads only position 0, which is the head itself.

The run, its length, its error bits, the hold counter, the release, the
close request and ``cq_data`` therefore never see the inverted bit, and
nothing else reads the view. The mutant is equivalent to the design. The
proof that ``signoff`` tries on each survivor does not settle it within its
time, so it stays in the report as a survivor.

awb_async_fifo and the three queues
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``awb_async_fifo #(WIDTH, DEPTH_LOG2)`` keeps its words in flops of the
write domain and passes Gray pointers through ``awb_sync``. ``awb_line_queue``
(55 bits, depth ``OPEN_LINES``, core to host), ``awb_drain_queue`` (5 bits,
depth ``OPEN_LINES``, host to core) and ``awb_cpl_queue`` (75 bits, depth 16,
core to host) each hold one.

===================  ===  =====  ==========================================
port                 dir  width  meaning
===================  ===  =====  ==========================================
wclk, wrst           in   1
wpush, wdata         in   1,W
wfull                out  1
rclk, rrst           in   1
rvalid, rdata        out  1,W
rpop                 in   1
===================  ===  =====  ==========================================

awb_merge_buffer (core write, host read)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Four lanes ``u_merge_lane[0..3]`` of ``awb_sram_64x64`` (``awb_sram_128x64``
when ``OPEN_LINES`` > 32). Word ``w`` of slot ``s`` is in lane ``w mod 4``,
row ``2s + w div 4``. Write port on ``core_gclk``, read port on
``host_gclk``.

===================  ===  =====  ==========================================
port                 dir  width  meaning
===================  ===  =====  ==========================================
wclk                 in   1
wen, wslot, wword    in   1,5,3  from R4
wdata                in   64
rclk                 in   1
ren                  in   1
rrow                 in   6      ``{slot, half}``
rdata                out  256    lane ``k`` on bits ``64k+63:64k``, the
                                 cycle after ``ren``
===================  ===  =====  ==========================================

awb_host_writer (host)
~~~~~~~~~~~~~~~~~~~~~~

Pops the line queue, reads the two rows of the slot in two host cycles
into lane registers, and loads the output stage; completion writes take the
cycles between line writes, and neither queue waits for more than one write
of the other while it has an entry. After a result line write is accepted,
the slot goes into the drain queue. The output stage holds its write while
``host_wr_ready`` is low.

===================  ===  =====  ==========================================
port                 dir  width  meaning
===================  ===  =====  ==========================================
clk                  in   1      ``host_gclk``
rst, rst_port        in   1      ``host_rst``, ``host_port_rst``
hard_rst_port        in   1      ``host_hard_port_rst``
lq_valid, lq_data    in   1,55
lq_pop               out  1
cq_valid, cq_data    in   1,75
cq_pop               out  1
mb_ren, mb_rrow      out  1,6
mb_rdata             in   256
dq_push, dq_slot     out  1,5
dq_full              in   1
host_wr_*            out         ports, reg
host_wr_ready        in   1
held_write           out  1      reg, a write held through a core reset
                                 is still presented
===================  ===  =====  ==========================================

On ``rst_port`` without ``hard_rst_port`` (a reset from ``core_rst_n``
alone), a write that is valid stays valid until it is accepted, and no new
write is loaded. ``hard_rst_port`` clears ``host_wr_valid`` at once.

``held_write`` is set at a host edge where ``rst_port`` and
``host_wr_valid`` are high and the write is not accepted. It is cleared at
the edge that accepts the write, or by ``hard_rst_port``. ``rst`` leaves it
alone, so it lasts through a reset from ``core_rst_n`` exactly as the held
write does.

A completion record line carries the eight records of its 64-byte line,
record ``o`` on data bits ``64o+63:64o`` and strobes ``8o+7:8o``. Each
record has its own register group ``cpl_record[o]``, loaded from the queue
word at the edge that pops it (``take_run``), the same edge that loads
``hold_run``, which keeps only the record line address. With ``index``
= ``o`` minus the first record offset, modulo 8, the group holds:

==================  =====  ===============================================
register            width  loaded with
==================  =====  ===============================================
record_sequence     16     first sequence + ``index``
record_error        1      error bit ``index`` of the entry
record_ring         2      ring
record_phase        1      phase
record_present      1      ``index`` <= count minus one (strobes)
==================  =====  ===============================================

Record ``o`` is ``{phase, 44 zero bits, error, ring, sequence}``. The
groups of equal contents (ring and phase) are kept apart in synthesis, so
each group drives only its own 64 data bits and 8 strobe bits of the
output stage. The select of each lane group's output mux also comes from a
flop of its own, ``lane_group[g].line_waits``.

The write stream at the ports is the same, cycle by cycle, as in release
1.0, where the records were formed from ``hold_run`` after its register:

* Every record group and ``hold_run`` are loaded at the same edges from
  the same word, and each group holds a function of that word alone, so
  after the first load each group equals the record that the word in
  ``hold_run`` gives.
* Record data enter the output stage only when a run is sent
  (``run_sent``). That needs ``hold_valid``, because ``run_turn`` is only
  set while ``hold_valid`` is high and both are cleared together. Only
  ``take_run`` sets ``hold_valid``, so every record that is sent was
  loaded with the run that it belongs to.
* ``line_waits`` is reset with ``upper_full`` and ``run_turn`` and is
  loaded with the next state of ``upper_full & ~run_turn``. When
  ``out_load`` is high, ``line_sent`` is ``pick_line`` and ``run_sent`` is
  its inverse, so that next state is ``(capture_upper | (upper_full &
  ~pick_line)) & ~(pick_line & hold_valid)``, since ``pick_line`` already
  implies ``~run_turn``. When it is low, no write is loaded, and the next
  state is ``(capture_upper | upper_full) & ~run_turn``. Each lane group's
  select ``line_waits & ~dq_full`` therefore equals ``pick_line`` in every
  cycle after reset.

The record arithmetic lies between the completion queue's read and the
record registers. That path starts at the queue's read select on
``host_clk`` and has the whole period, and the queue words keep their
800 ps bound from ``core_clk``. In the RTL, ``host_wr_ready`` reaches the
eight ``line_waits`` flops through ``out_load`` and one mux, as it reaches
the stage's enables through ``out_load``.

awb_ahb_regs (fab and core)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

AHB-Lite slave on ``fab_gclk``; the register file on ``core_gclk`` behind a
four-phase level handshake (``req`` from fab, ``ack`` from core) with address,
write flag and data held stable by the requester while ``req`` is high.

===================  ===  =====  ==========================================
port                 dir  width  meaning
===================  ===  =====  ==========================================
fab_clk, fab_rst     in   1
ahb_*                         ports
core_clk, core_rst   in   1
enable               out  1      reg
flush                out  1      reg, one-cycle pulse
line_timeout         out  8      reg
retire_wait          out  8      reg
run_hold             out  8      reg
ring_base            out  152    reg
ring_size            out  16     reg
ring_cons            out  64     reg
ring_prod            in   64
drop_pulse           in   1
error_pulse          in   1
idle                 in   1      all tags retired and all slots free
held_write           in   1      host domain, from the host writer
===================  ===  =====  ==========================================

``held_write`` passes ``u_held_write_sync`` (``awb_sync``, reset by
``core_rst``) into the core domain and is read as ``STATUS.HELD_WRITE``.
The synchronizer output falls at the second or third core edge after the
host edge that accepts the write, so a read executed at the fourth core
edge or later returns 0.

Clock and test units
~~~~~~~~~~~~~~~~~~~~

``awb_occ`` (``u_core_occ``, ``u_host_occ``): inputs ``func_clk``,
``scan_clk``, ``test_mode``, ``scan_at_speed``, ``scan_en``,
``scan_trigger``; output ``clk_out``. ``awb_clock_mux`` (``u_fab_clock_mux``):
``clk0``, ``clk1``, ``sel``, ``clk_out``. ``awb_clock_gate``: ``clk``,
``enable``, ``test_enable``, ``gclk``. ``awb_sync #(WIDTH)``: ``clk``,
``rst``, ``d``, ``q``. ``awb_reset_sync``: ``clk``, ``rst_n_in``,
``test_mode``, ``rst_n_out`` (released two edges after ``rst_n_in`` rises,
bypassed by the port in test mode). The domain's registered copies
(``*_rst_port``, ``*_rst``) are flops in the top level, and the port resets
(``*_port_rst``) are each a copy ORed with its synchronizer's output.

``awb_sram_128x64`` and ``awb_sram_64x64`` have the macro's pins (``wclk``,
``wen_in``, ``waddr_in``, ``wdata_in``, ``wmask_in``, ``rclk``, ``ren_in``,
``raddr_in``, ``rdata_out``) and instantiate the macro as ``u_macro``. The
behavioural models in ``rtl/models/`` have the same module names as the
macros and write plainly (the masked bits are replaced).

Staysail-AWB interface
======================

Staysail-AWB takes the 8-byte results of fetch-atomic operations from the
receive transport, writes each result to its host result address, merges
results that fall in one 64-byte line into one line write, and writes
completion records to a completion queue per ring, in issue order within each
ring. This note gives what is seen at the ports and registers, in enough
detail to verify the block from it.

The top level is ``staysail_awb`` with one parameter, ``OPEN_LINES`` (the
number of line slots, 16 to 48, set to 28).

Ports
-----

All handshakes are valid/ready: a transfer takes place at a rising clock edge
where both are high. A source never withdraws valid or changes its payload
before the transfer. Reserved input bits are ignored.

North edge, ``core_clk``:

================  =====  =====  =================================================
port              dir    width  meaning
================  =====  =====  =================================================
desc_valid        in     1      descriptor valid
desc_ready        out    1      descriptor ready (from a flop)
desc_data         in     128    descriptor (format below)
desc_tag_valid    out    1      one cycle per allocated descriptor, in order
desc_tag          out    18     ``{ring, sequence}`` of that descriptor
resp_valid        in     1      response valid
resp_ready        out    1      response ready (from a flop)
resp_data         in     128    response (format below)
================  =====  =====  =================================================

South edge, ``host_clk``:

================  =====  =====  =================================================
port              dir    width  meaning
================  =====  =====  =================================================
host_clk          in     1      host clock, 1.0 GHz
host_rst_n        in     1      host reset, active low, asynchronous
host_wr_valid     out    1      write valid
host_wr_ready     in     1      write ready
host_wr_addr      out    42     ``[47:6]``, 64-byte line address
host_wr_data      out    512    line data, byte ``b`` on bits ``8b+7:8b``
host_wr_strb      out    64     byte enables, one per data byte
host_wr_kind      out    1      0 result line, 1 completion records
================  =====  =====  =================================================

West edge:

================  =====  =====  =========  ======================================
port              dir    width  clock      meaning
================  =====  =====  =========  ======================================
core_clk          in     1      .          core clock, 900 MHz
core_rst_n        in     1      .          core reset, active low, asynchronous
fab_clk           in     1      .          register fabric clock, 400 MHz
fab_rst_n         in     1      .          register fabric reset, active low
ahb_hsel          in     1      fab_clk    AHB-Lite HSEL
ahb_haddr         in     12     fab_clk    HADDR, byte address
ahb_htrans        in     2      fab_clk    HTRANS
ahb_hwrite        in     1      fab_clk    HWRITE
ahb_hsize         in     3      fab_clk    HSIZE
ahb_hwdata        in     32     fab_clk    HWDATA
ahb_hready        in     1      fab_clk    HREADY (bus)
ahb_hrdata        out    32     fab_clk    HRDATA
ahb_hreadyout     out    1      fab_clk    HREADYOUT
ahb_hresp         out    1      fab_clk    HRESP (1 is ERROR)
scan_clk          in     1      .          scan shift clock, 100 MHz
test_mode         in     1      static     1 in both scan modes
scan_en           in     1      scan_clk   shift enable
scan_at_speed     in     1      static     1 for at-speed capture
scan_trigger      in     1      scan_clk   starts one launch and capture pair
scan_in           in     16     scan_clk   chain inputs
scan_out          out    16     scan_clk   chain outputs
================  =====  =====  =========  ======================================

``scan_out`` is driven low in functional RTL; the chains are stitched in the
layout. ``test_mode``, ``scan_en`` and ``scan_at_speed`` must be 0 in
functional operation.

Descriptor
----------

===========  ==============================================================
bits         field
===========  ==============================================================
2:0          reserved
47:3         result address, bits 47:3 (results are 8-byte aligned)
49:48        ring (0 to 3)
127:50       reserved
===========  ==============================================================

A descriptor is taken when ``desc_valid`` and ``desc_ready`` are high.
``desc_ready`` is low while the enable bit (``CTRL.ENABLE``) is 0 and while the
core domain is in reset. The allocator gives each descriptor the next
sequence number of its ring (16 bits, starting at 0 after reset) and writes
its pending entry. One cycle later ``desc_tag_valid`` is high for one cycle
with ``desc_tag = {ring, sequence}``. Tags are returned in the order in which
descriptors were taken. The send engine issues the operation only after it
has seen its tag.

A ring holds at most 128 outstanding operations (sequence minus head below
128). A descriptor for a full ring waits at the head of the two-entry
ingress buffer until that ring retires a completion, and descriptors behind
it wait too (head-of-line blocking). At most two descriptors are therefore
taken and not yet allocated, and ``desc_ready`` falls at the latest two
transfers after the allocator stops. Descriptors already taken are still
allocated while ``CTRL.ENABLE`` is 0.

Response
--------

===========  ==============================================================
bits         field
===========  ==============================================================
63:0         result (little-endian 8 bytes)
79:64        sequence, as returned in ``desc_tag``
81:80        ring
82           error: the operation failed and has no result to write
127:83       reserved
===========  ==============================================================

A response is *live* when, in the cycle after it is taken, its sequence
lies in its ring's outstanding window, that is ``(sequence - head) mod 2^16 < (tail - head) mod 2^16``, where
head is the oldest sequence not yet retired and tail the next sequence to be
allocated, and when no earlier response to that sequence has been taken
since the sequence entered the window.
Every other response is dropped without any host write and counts in
``DROP_COUNT``.

A sequence enters the window at the core edge at which the allocator takes
its descriptor, which is the edge after which ``desc_tag_valid`` is high with
that sequence. A response to it that is taken at that edge is live. One that
is taken an edge earlier is outside the window and is dropped.

========================================  ==================================================
case                                      outcome
========================================  ==================================================
live, error = 0                           result merged into its line; written to the host
live, error = 1                           no result write; record written with error = 1;
                                          counts in ``ERROR_COUNT``
duplicate (any distance behind)           dropped, counted; the first copy stands
spurious (sequence never allocated)       dropped, counted
late (sequence already retired, tag       dropped, counted, since the sequence is outside
reissued to a newer sequence)             the window; the newer operation is not affected
response while ``CTRL.ENABLE`` = 0        handled as above; after a reset every response
                                          is outside the window and is dropped
========================================  ==================================================

A taken response always finds a line slot, and it reaches the merge buffer
five core cycles after the edge that took it. With the host channel
stalled, the block takes results for ``OPEN_LINES - 1`` distinct lines
before ``resp_ready`` stays low. The block sustains one response per core
cycle while the host channel keeps up.

Result line writes
------------------

A result line write (``host_wr_kind`` = 0) carries the results of one line:
``host_wr_addr`` is result address bits 47:6, word ``w`` (result address bits
5:3) is on ``host_wr_data[64w+63:64w]`` and ``host_wr_strb[8w+7:8w]`` is
``8'hff`` for each word present, else 0. Data bytes whose strobe is 0 are
undefined.

Results are merged while their line is open. How results are split into
line writes is not defined, with these rules:

* Every live result with error = 0 is written exactly once.
* Two results for one 8-byte address are written in separate line writes, in
  the order in which their responses were taken. The later one is the final
  value.
* Line writes of one line address are in the order in which their results
  were taken. Writes of different lines are in any order.
* A line is written at the latest after the line timeout
  (``LINE_TIMEOUT``), or when the retire unit needs it.

An open line is closed, and then written, only for one of these causes:

* its eight words are present;
* a result arrives for a word that it already holds;
* it has been open for ``LINE_TIMEOUT`` core cycles;
* it holds the result of the oldest unretired operation of a ring, and that
  operation has waited ``RETIRE_WAIT`` core cycles since it became the
  oldest unretired operation of its ring with its result taken;
* ``CTRL.FLUSH`` is written;
* ``OPEN_LINES/2`` lines are open, in which case the line that was opened
  first is closed.

So while fewer than ``OPEN_LINES/2`` lines are open, results of one line
that arrive within ``LINE_TIMEOUT`` and ``RETIRE_WAIT`` of its first result
are merged into one write. One line is closed per core cycle, a close made
by a result first, otherwise the lowest slot that is due. Each time limit
may therefore be exceeded by up to 8 core cycles of pipeline delay plus one
core cycle for each other line closed before it, and none is ever cut
short.

Completion records
------------------

Each ring has a completion queue in host memory: ``2^RING_SIZE`` records of
8 bytes at ``RING_BASE``, which is aligned to the queue's size in bytes. The
producer index (``RING_PROD``) and the consumer index (``RING_CONS``, written
by software) are free-running 16-bit record counts. Record ``p`` is at byte
address ``RING_BASE + 8 * (p mod 2^RING_SIZE)``.

===========  ==============================================================
bits         field
===========  ==============================================================
15:0         sequence
17:16        ring
18           error
62:19        zero
63           phase: 1 on the first pass through the queue, then flipping at
             each wrap (``~p[RING_SIZE]``)
===========  ==============================================================

A completion write (``host_wr_kind`` = 1) carries from one to eight
consecutive records of one ring in one 64-byte line of its queue, record
``p`` on bytes ``8(p mod 8)`` to ``8(p mod 8)+7``, with the other strobes 0.

Order rules:

* Records of a ring are written in sequence order, each exactly once.
* A record is written only after every result line write carrying its result
  has been accepted on the host channel. An error record needs no line.
* Records of different rings are in any order with respect to each other and
  to result lines of other operations.
* A ring is held while its queue is full (``RING_PROD - RING_CONS`` equals
  the size); it goes on once software advances ``RING_CONS``.
* A run shorter than eight records is held while the next sequence of its
  ring is answered but its line has not yet been written, for at most
  ``RUN_HOLD`` core cycles, counted as under Latency below. It is
  released shorter only when that hold has run out, when the next sequence
  is not answered, or when the record line or the queue ends.

Registers
---------

The registers are 32 bits wide at byte addresses on ``ahb_haddr``. Accesses
must be 32-bit (``ahb_hsize`` = 2); any other size ends with an ERROR
response and has no effect. Unlisted addresses read 0 and ignore writes, with
an OKAY response. Reserved bits read 0.

=======  ===============  ====  ========  =========================================
address  name             type  reset     meaning
=======  ===============  ====  ========  =========================================
0x000    CTRL             rw    0         bit 0 ENABLE: descriptors are taken;
                                          bit 1 FLUSH: write 1 to close every open
                                          line (reads 0). The lines open when the
                                          core executes the write are marked and
                                          then closed one per core cycle, and a
                                          marked line merges results until it is
                                          closed
0x004    STATUS           ro    .         bit 0 CORE_IN_RESET; bit 1 IDLE: no
                                          outstanding operation and every line
                                          slot free; bit 2 HELD_WRITE: a host
                                          write presented before the last core
                                          reset is not yet accepted
0x008    LINE_TIMEOUT     rw    64        bits 7:0, core cycles an open line may
                                          stay open (1 to 255)
0x00C    RETIRE_WAIT      rw    32        bits 7:0, core cycles a ring head waits
                                          on an open line before asking for it
0x010    RUN_HOLD         rw    64        bits 7:0, core cycles a short run is held
0x014    DROP_COUNT       rw    0         bits 15:0, dropped responses,
                                          saturating; any write clears it, and a
                                          drop in the core cycle of that write
                                          is counted
0x018    ERROR_COUNT      rw    0         bits 15:0, error responses, saturating;
                                          any write clears it, and an error in
                                          the core cycle of that write is counted
0x040    RING0_BASE_LO    rw    0         bits 31:10 of the queue base
0x044    RING0_BASE_HI    rw    0         bits 15:0 are base bits 47:32
0x048    RING0_SIZE       rw    7         bits 3:0, log2 of the queue size (7 to
                                          15; other values are reserved)
0x04C    RING0_CONS       rw    0         bits 15:0, consumer index
0x050    RING0_PROD       ro    0         bits 15:0, producer index
=======  ===============  ====  ========  =========================================

Rings 1 to 3 repeat the ring registers at 0x060, 0x080 and 0x0A0. Base,
size and the interval registers are set while ``CTRL.ENABLE`` is 0. A write
has taken effect in the core domain when its data phase ends, so a read of
the same register in the next access returns the new value.

Latency
-------

The bounds below hold with the host channel always ready and nothing queued
ahead. They are derived from the pipeline depths, with each clock crossing at
its worst phase: a synchronizer adds up to one cycle of its receiving clock.
A host cycle is 1.0 ns and a core cycle 1.111 ns at the rated clocks.

=================================  =================================  ================================
event                              bound                              counted from
=================================  =================================  ================================
``desc_tag_valid`` with the tag    high after the next core edge      the transfer, with room in the
                                                                      ring
completion write with a record     7 host cycles + 9 core cycles:     the host edge that accepts the
                                   17.0 ns, 15.3 core cycles          record's last result line, with
                                                                      the next sequence unanswered
held run of records                ``RUN_HOLD`` + 9 core cycles       the same edge, with the next
                                   + 7 host cycles: ``RUN_HOLD``      sequence answered and its line
                                   + 15.3 core cycles                 not yet written
closes of ``CTRL.FLUSH``           one per core cycle, the first      the end of the write's data phase
                                   before the end
``STATUS.IDLE`` reads 1            access addressed at or after       the host edge that accepts the
                                   that edge                          last completion write
=================================  =================================  ================================

The two completion bounds add these stages, counted from the host edge
``H`` that accepts the head's last result line:

1. one host cycle: the line's slot, registered at ``H``, is written into the
   drain queue at the next host edge;
2. up to one core cycle to the first core edge after that write (the
   crossing);
3. five core cycles: the second synchronizer stage, the queue's valid flag,
   the drained slot register, the tags' written bits and the retire unit's
   view of the ring's head, which then shows the head answered and written;
4. ``RUN_HOLD`` core cycles for a held run, none otherwise;
5. three core cycles: the run's candidate register, the push register, and
   the write into the completion queue;
6. up to one host cycle to the first host edge after that write (the
   crossing);
7. five host cycles: the second synchronizer stage, the queue's valid flag,
   the writer's record registers, the output register, and the edge that
   accepts the completion write.

``RUN_HOLD`` therefore counts from the core edge at which the retire unit's
view shows the ring's head answered and written, the end of stage 3: one
host cycle plus five to six core cycles (6.6 to 7.7 ns) after ``H``. A held
run is written into the completion queue ``RUN_HOLD`` + 3 core edges after
that edge, and a run that is not held 3 edges after it. ``STATUS.IDLE``
covers outstanding operations and line slots only, so it can read 1 shortly
before the last completion write is accepted.

Resets
------

Every reset input is asserted asynchronously and released synchronously
inside the block. No port accepts a transfer while the logic behind it is in
reset: ``desc_ready`` and ``resp_ready`` are low from the first core edge of
a reset until the core domain has left it. A descriptor taken at that first
edge may still be tagged at the next edge, and its operation is lost with
the others. After ``core_rst_n`` or ``host_rst_n`` rises, each fast domain
leaves reset at the fourth edge of its own clock, and the first response
can be taken at the fifth core edge.

=================  ==================================================================
reset              effect
=================  ==================================================================
core_rst_n alone   Core and host domains are reset: outstanding operations, open and
                   closed lines, queued completions and all core registers are lost,
                   ``CTRL.ENABLE`` returns to 0. A host write already presented on
                   the channel stays valid, with its payload, until it is accepted;
                   then ``host_wr_valid`` stays low until the host domain leaves
                   reset. AHB accesses during the reset end with ERROR after one
                   wait state, or after up to four when addressed within
                   three core cycles plus two fab_clk cycles (about 8.3 ns)
                   of the assertion, before the fab side has seen the reset;
                   such an access never takes effect. The fab side keeps
                   running.
host_rst_n         Alone or with core_rst_n, core and host domains are reset as
                   above. ``host_wr_valid`` falls at the first host edge of the
                   reset.
fab_rst_n alone    Only the AHB slave is reset. An access whose data phase ends by
                   the second fab_clk edge after fab_rst_n falls ends normally and
                   has taken effect. Every later one, and every access addressed
                   while the slave is in reset, ends with ERROR. The slave leaves
                   reset at the third fab_clk edge after fab_rst_n rises. An access
                   addressed at that edge still ends with ERROR, and the first one
                   served is addressed at the fourth. A write that ends with ERROR
                   may or may not have taken effect. The data path keeps running.
=================  ==================================================================

A core or host reset, however short, is seen by the fab side, and an AHB
access that meets it ends with ERROR. An access that the core executed before
the reset reached it may still end with OKAY, within three core cycles plus
three fab_clk cycles (about 10.8 ns) after the assertion, and the reset then
undoes a write. The core executes a request up to its second edge after the
assertion, and the acknowledge then passes the fab side's two synchronizer
stages and the slave's own edge before the data phase ends. The fab side
keeps seeing the reset until 12 core cycles after the core domain has left it
and the request line is low, so accesses in about the first 20 ns after the
reset port rises also end with ERROR and software must retry them. The core
executes a register access only if the request for it rises after the core
left reset, so an access is never executed twice. ``STATUS.CORE_IN_RESET``
therefore always reads 0 in an access that completes with OKAY.

A write that is presented on the host channel when ``core_rst_n`` alone
asserts still completes after the reset. When it is a completion write, its
records belong to operations that the reset lost, so software must not take
records from a queue until it has cleared that queue after the write was
accepted, or has given the ring a new base. ``STATUS.HELD_WRITE`` is 1 from
the end of the reset while such a write is still presented, and falls within
four core cycles after the host edge that accepts it. Software reads
``STATUS`` after a core reset and clears its queues only once
``HELD_WRITE`` reads 0. A write that is accepted before the core domain
leaves reset never sets it.

After a core or host reset, ``desc_ready`` stays low until software has
programmed the rings and set ``CTRL.ENABLE``. Software sets it only after the
transport has ended every operation issued before the reset. Responses that
arrive meanwhile find an empty window, are dropped and are counted.

Test modes
----------

With ``test_mode`` = 1 the block is in scan. With ``scan_at_speed`` = 0 every
register shifts and captures on ``scan_clk``. With ``scan_at_speed`` = 1 and
``scan_en`` = 0, each rising edge of ``scan_trigger`` makes each fast
domain's clock controller pass exactly two pulses of its functional clock;
the fab domain stays on ``scan_clk``. The test controller holds ``scan_clk``
low while ``scan_en`` changes.

Shifting loads arbitrary values into the registers, including state codes
that functional operation never reaches (an idle AHB slave with
``ahb_hreadyout`` low, for example). After scan the state is undefined
until every reset input has been asserted and released. When no access is
addressed meanwhile, the AHB slave's outputs take their reset values by the
fourth ``fab_clk`` edge after ``fab_rst_n`` falls, once any ERROR response
under way has finished.

Staysail-AWB protocol models
============================

The ordering rules of the block are checked with two Murphi models, run by
the rumur model checker (Debian package ``rumur``). The message model treats
each unit as an agent that sends and receives whole messages, so it checks the
protocol between the transport, the core, the host writer and software. The
pipeline model steps the matcher, the CAM and the retire unit one core cycle
at a time, so it checks the stalls, bypasses and register timing that the
protocol rests on. ``make model`` builds both in ``build/model/`` and fails if
either finds an error or runs longer than five minutes.

Both models are kept at the smallest size at which requests still meet on a
tag, a slot, a line and a result address. Idle fields are undefined, and the
pipeline model renumbers sequences after every cycle so that the ring head is
always 0. The block compares sequences only by distance and uses a tag only
as a name, so the renumbering loses no behaviour.

Message model
-------------

``model/awb_messages.m`` holds one ring with its allocator, per-tag state,
the CAM slots, the line queue, the host write channel, the drain queue, the
retire unit, the completion queue and the host memory of the ring's queue.
The environment is the transport, the host channel and software:

* Descriptors are allocated while the ring has room and ``CTRL.ENABLE`` is 1.
* The transport holds a pool of responses. It may take a copy of any of them
  at any time, keep the response for a later duplicate, and end a duplicate
  or an operation issued before a reset. A taken copy may carry the error
  bit. Spurious and late responses are offered for every sequence outside
  the window.
* Any OPEN line may close at any time. This stands for the timeout, the
  reserve close, the retire request and the flush.
* The host accepts the presented write at any time. A run of any allowed
  length is retired, which covers every ``RUN_HOLD`` setting.
* Software consumes records whose phase is new and advances ``RING_CONS``.
* A core reset or a host reset may come at any point. A write that is
  presented stays presented across a core reset and is dropped by a host
  reset.

A message that the receiving state does not expect is an assertion, for
example a drain return of a slot that is not CLOSED or a line that carries a
tag which is not answered. Only the responses that the interface note lists
as dropped and counted may be dropped.

======================  ======  ==============================================
size                    value   reason
======================  ======  ==============================================
rings                   1       two rings do not finish in five minutes
tags per ring           2       two operations meet on a line and an address
sequence space          4       tags are reissued, late copies fall outside
line slots              2       a second slot is needed to reopen a line
result addresses        3       two in line 0, one in line 1
completion queue        2       one record line, so the queue fills
completion FIFO         2
responses in the pool   3       a duplicate can wait while two are live
resets                  0 or 1  two start states
======================  ======  ==============================================

The properties are:

* Every live result reaches the host exactly once, before its completion is
  released, and results for one address reach it in the order their
  responses were taken.
* Records of the ring are written in sequence order, each once, and never
  over a record that software has not consumed. Software never finds a record
  that the block did not write.
* The block takes a response as live exactly when it is the first copy of an
  operation of the current epoch.
* A FREE slot holds no tag, a CLOSED slot is in exactly one of the line
  queue, the channel and the drain queue, and an answered result sits in its
  own slot.
* From every state in which no reset is left, all work can finish (rumur
  liveness), so the block neither deadlocks nor livelocks without outside
  help.

Pipeline model
--------------

``model/awb_pipeline.m`` has one rule, the core cycle, whose inputs are a
response on the link, a descriptor, and whether the host side accepts the
oldest closed line. It holds the R0 to R4 registers, ``resp_ready``, the
per-tag state (answered, written, error, slot, pending entry), the CAM
entries with state, line, word map, word tags and age order, the merge
buffer words, the line queue with its push register and one crossing stage,
the drain queue head and the drained register, the ring head and tail, the
head wait counter and the retire close request. It models exactly these
stalls and bypasses:

* R1 tests and sets the answered bit against the window.
* R3 looks up, allocates and updates in one cycle, with no bypass, and closes
  a line that fills or whose word is hit again.
* ``resp_ready`` is set for the next cycle only when
  ``free_count >= inflight + 2``.
* The oldest OPEN entry is closed while more than ``OPEN_LINES/2`` are OPEN.
  The RTL closes it already at ``OPEN_LINES/2``, which only adds closes.
* The retire unit asks for the head tag's slot after ``RETIRE_WAIT`` cycles
  and again every ``RETIRE_WAIT`` cycles.
* One line per cycle is closed, a lookup close first, then the lowest slot
  that asks and is not hit in that cycle.
* Drained slots mark their tags written.

From any state the environment may stop issuing and then answer, drain and
accept as early as it can. The model then requires some progress at least
every eight cycles until all work is done, which is how deadlock and
livelock are checked. A retire request alone does not count as progress.

=======================  ================  =============  =================
size                     ``awb_pipeline``  ``_pressure``  reason
=======================  ================  =============  =================
tags (one ring)          3                 4              pressure has more
                                                          tags than slots
sequence space           6                 8              twice the tags
line slots               3                 3
``OPEN_LINES/2``         1                 1
words per line           2                 2
result addresses         3                 3              two lines
``RETIRE_WAIT``          2                 2
error responses          on                off            keeps pressure
                                                          under five minutes
=======================  ================  =============  =================

The pressure run is made by ``make`` from the same file. With three tags and
three slots R3 can never run short of a slot whatever ``resp_ready`` does,
because every non-FREE slot holds a live tag, so the reservation is only put
to the test with four tags.

The properties are:

* R3 always finds a FREE slot when it must open a line, so every taken
  response is in the merge buffer five edges after the edge that took it,
  within the six-cycle bound, and no stage after R0 holds.
* The test and set agrees with the first copy of a current operation.
* The host reads only words whose merge write has landed, each holding the
  result of the operation named by the word's tag, at its own address, and
  in response order for one address.
* A tag is marked written only after its line was accepted, and retired only
  when written.
* A FREE slot holds no tag, no merge write lands in a FREE slot, and a merge
  write stays inside its own word.
* A retire request names the slot that holds the head tag's result.
* Work finishes while the environment drains, as above.

What the models leave out
-------------------------

* Both models have one ring. A run of the message model with two rings and
  a pool of three was stopped after 45 minutes and 60.7 million states with
  no error, so results that share a line across rings and the interleaving
  of two rings' records are checked only that far.
* The message model keeps no descriptor buffer, so head-of-line blocking in
  the allocator is not modelled. A full ring waits only on its own
  completions, which depend on no descriptor, so it adds no cycle.
* Neither model has the register path, ``FLUSH`` as a command,
  ``DROP_COUNT`` and ``ERROR_COUNT``, or a fab reset. Record contents other
  than phase and sequence, and queue addressing, are not checked.
* The pipeline model has no ``LINE_TIMEOUT`` and no flush, so only the retire
  request and the reserve close end a line. Timeout closes only add closes,
  and leaving them out makes the deadlock check stricter.
* The pipeline model releases a run as soon as it is answered and written,
  with no length limit, no ``RUN_HOLD`` and no completion queue or software.
* The pipeline model has no reset and takes at most one response a cycle.
  The host side accepts a line at the earliest two edges after the line
  queue write and returns its slot one cycle later. Error responses are off
  in the pressure run.
* The transport is assumed never to hold a response while its ring
  allocates the same sequence again. With 16-bit sequences and 128 tags this
  is a response older than 65,408 allocations of its ring.

Results
-------

The runs below were made with ``make model`` on four threads.

=========================  ==========  ===========  ======  ========
run                        states      rules fired  time    result
=========================  ==========  ===========  ======  ========
``awb_messages``           485,381     6,353,871    31 s    no error
``awb_pipeline``           1,012,916   2,433,224    16 s    no error
``awb_pipeline_pressure``  8,113,606   20,667,722   150 s   no error
=========================  ==========  ===========  ======  ========

Each property was also shown to fail when the rule it guards is taken out.
These runs are not part of ``make model``.

=======================================  =========================================
change                                   first failure
=======================================  =========================================
enable set before old responses end      an old response matches a reissued tag
answered bit set at R3 instead of R1     a duplicate one cycle behind is taken
``resp_ready`` on ``free_count >= 1``    R3 finds no FREE slot (pressure run)
retire request removed                   work stops while draining
run retired without the written bit      a tag retires before its line
same word hit merged in place            a merge write lands outside its word
``OPEN_LINES`` of 2                      work stops while draining
=======================================  =========================================

The last case holds generally. The reservation needs two FREE slots with an
empty pipeline, so the reserve close must leave at least two slots that are
not OPEN, that is ``OPEN_LINES - OPEN_LINES/2 >= 2`` for the model's rule.
Below that only ``LINE_TIMEOUT`` keeps the block going. The RTL's rule leaves
one slot more, and every size from 16 to 48 meets it.

Decisions
---------

Staysail-AWB interface and Staysail-AWB unit interfaces leave these points
open, and the models take the following readings:

* ``free_count`` is the number of FREE slots in the current cycle, and
  ``inflight`` counts every valid response in R0 to R3, dropped ones too.
* The window for the test and set is the one R1 sees, one cycle after the
  response was taken.
* A drained slot becomes FREE at the edge where the retire unit marks its
  tags written.
* The retire unit waits on the head only while the head tag is answered,
  not written and its slot is known from R4. ``RETIRE_WAIT`` counts from
  then, which is also what the interface note's "waits on an open line"
  says. A request that loses the close arbitration is not kept, it is asked
  again after ``RETIRE_WAIT`` cycles.
* A result line write that a core reset leaves on the channel returns no
  slot when it is accepted.
* After a core reset, software clears its completion queues and sets
  ``CTRL.ENABLE`` only after the transport has ended the earlier operations
  and the channel has accepted the write that was presented.
* A duplicate may carry a different error bit from the first copy. The first
  copy decides.

Counterexamples
---------------

Each counterexample below was found with the rule as first written. The
model now carries the fix, and the bench case named should reproduce the
failure on the RTL.

Each counterexample has a directed case in the bench:

* M1 is ``held_line_case`` at the start of ``+test=core_reset``. The held
  result line is the only line in use, so it is in slot 0, and after the
  reset the first new line opens in slot 0 again. ``host_wr_ready`` stays
  low across the reset until four new lines are open, then the held write
  is accepted. For 150 core cycles after that no new operation may be
  written or completed, and after ``FLUSH`` each record must follow its
  own line write. It passes on the frozen RTL.
* M2 is ``held_record_case`` at the end of ``+test=core_reset``. A
  completion write is held through ``core_rst_n`` alone. ``STATUS`` must
  read ``0x6`` (``IDLE`` and ``HELD_WRITE``) after the reset and for as long
  as the write waits, and ``HELD_WRITE`` must read 0 in a read that starts
  four core cycles after the accepting edge. Software that clears ring 0
  before that finds the stale record. Software that clears it once
  ``HELD_WRITE`` reads 0 finds the queue empty. On the frozen RTL, which has
  no ``HELD_WRITE`` yet, it fails with ``register 004 reads 00000002,
  expected 00000006``.
* P1 is ``allocating_edge_case`` in ``+test=duplicates``. The descriptor
  port edge is planned so that the allocator takes the descriptor one edge
  later, and the bench checks that ``desc_tag_valid`` is high after that
  edge. A response taken at that edge must be merged. One taken an edge
  earlier must be dropped, and the operation's own response after the tag
  must then be written. Each case must add exactly one to ``DROP_COUNT``.
  It passes on the frozen RTL.
* P2 is ``retire_wait_bound`` and the ``RETIRE_WAIT 16`` case in
  ``+test=registers``, which pass, and ``head_wait_case`` there, described
  below, which fails on the release 1.0 RTL and passes with the four-cycle
head wait. P3 is ``fill_close_pass`` in
  the same run, and passes.
* P4 is ``retire_race_case`` in ``+test=registers``, described below. It
  fails on the frozen RTL and passes with the CAM changes described there.

The RTL follows the fixed rule for M1 (a held write returns no slot) and P3
(the line queue entry lands one edge after the last merge write of its line
is in the RAM), and P1 and M2 are settled in doc/interface.rst. P4 is fixed
in the CAM.

**M1. A held result line returns its slot after a core reset.** In 7 steps
one result merges into slot 1, the line closes and is presented, the host
holds ``host_wr_ready`` low, and ``core_rst_n`` resets both domains. When the
host accepts the held write, its slot enters the new drain queue, where slot
1 is FREE. Had slot 1 reopened for a new line, its tags would be marked
written before their own line write. The model now drops the drain return of
a write held across a reset. The host writer must not push the slot of the
held write into the drain queue. Bench case: hold ``host_wr_ready`` low with a
result line presented, pulse ``core_rst_n``, set ``CTRL.ENABLE``, issue one
descriptor whose result opens a line, then release ``host_wr_ready``. No
completion of the new operation may come before its own line write.

**M2. A held completion write lands in a queue that software has cleared.**
In 9 steps an error response retires its operation, the record line is
presented and held, and a core reset follows. Software clears its queue and
sets ``CTRL.ENABLE``, and then the held write is accepted. It carries phase
1 at record 0, so software takes a record of an operation that the reset
lost. The model now lets software clear and enable only after the channel
has taken the held write. The interface note must tell software to wait for
that write before it clears a queue after a core reset, or ``STATUS`` must
show that a write is still presented. Bench case: the same reset with a
completion write held, with the software model clearing its queue before
``host_wr_ready`` rises. It must find the stale record, which shows why the
rule is needed.

**P1. A spurious response at the allocating edge is taken as live.** In 3
cycles a response for the ring's next sequence is taken at the edge that
allocates that sequence. R1 then sees it inside the window with the answered
bit clear and takes it. The operation's real response later counts as a
duplicate. A transport cannot do this, since the send engine issues only
after ``desc_tag``. The model now defines liveness by the window that R1
sees. The interface note should say that the window is the one in the cycle
after the transfer. Bench case: send a response for a ring's next sequence
in the cycle in which a descriptor of that ring is taken, and expect it to be
merged, not dropped.

**P2. A retire request names a slot before the tag has one.** In 4 cycles
the head waits ``RETIRE_WAIT`` cycles for its response, which then passes R1.
The head is answered and not written in the next cycle, so the retire unit
asks at once, but the slot arrives from R4 three cycles later. The request
carries the tag's old slot and closes whatever line is open there. This
costs an extra line write, not correctness. The model now asks only when the
slot is known and counts ``RETIRE_WAIT`` from then. The retire unit must keep
a slot-known bit per tag, set by ``merge_valid`` and cleared by
``alloc_valid``. Bench case: a ring head whose response comes after more
than ``RETIRE_WAIT`` cycles, followed by in-order responses to the same line.
The line must leave as one write.

The RTL at release 1.0 did not follow the P2 rule in full. The retire unit
waited three cycles after the head's answered bit (``head_age``), but the
slot reaches its per-tag state four edges after that bit is set. With
``RETIRE_WAIT`` of 3 or less, and the ring's round-robin turn falling on
that cycle, the first request for a head answered while it waited could
carry the tag's old slot. A simulation of ``awb_retire`` alone, outside the
bench, showed a request naming old slot 7 where the tag's slot was 3. As in
P2, the cost is an extra line write. ``head_age`` now waits four cycles, so
the first request names the slot that the head's own response was merged
into (doc/units.rst, awb_retire).

The bench case is ``head_wait_case`` in ``+test=registers``, with
``LINE_TIMEOUT`` 255 and ``RETIRE_WAIT`` 3. It first gives every ring 0 head
tag of its passes an old slot of 0. Three full ring 0 lines are opened one
at a time while every slot is FREE, so each is placed in slot 0, and error
answers, which use no slot, then bring ring 0 round its 128 tags to the
first of them. Each of eight passes then goes as follows:

* Four two-word lines of rings 1 to 3, whose heads are held by unanswered
  operations, get their first results and open in the lowest slots.
* The ring 0 head, which has waited far longer than ``RETIRE_WAIT``, is
  answered, and two more results of its line follow on the next two edges.
* Once the head's record is written, the held lines get their second
  results in order and ``FLUSH`` closes them.

The head line must leave in one write with its three results, and each held
line in one write with its two, since only ``FLUSH`` may close it. These
checks do not depend on slot numbers. The old slot only aims a premature
request at the held line in slot 0. The requests take the rings in turn,
one per core cycle, so in pass n the head response is taken at a core edge
whose count is n modulo four, and each phase of that turn is met in two
passes.

On the release 1.0 RTL pass 3 fails::

  ERROR at 15297.532 ns: head wait pass 3: line 0e8804000b7 of ring 1, which
  only FLUSH may close, went out in 2 writes

A trace of the retire unit's requests, made on a copy of the RTL, showed that
in this pass the first request after the head's merge write named slot 0,
which held the ring 1 line, while the head tag's slot was 4. Every later
request named slot 4. With ``head_age`` waiting four cycles, all eight
passes and the rest of ``+test=registers`` pass.

**P3. The host can read a line before its last merge write.** In 8 cycles
two responses fill line 0 back to back. The second one's lookup closes the
line, the line queue entry is written at the edge that loads its R4, and the
RAM write lands one edge later. A host that saw the entry in the next cycle
would read the old word. The unit note says the entry is written one cycle
after the close so that every merge write is already in the RAM, but it
comes one edge early, and the block relies on the two-flop pointer
synchronizer for a margin of about 0.9 ns. The model keeps one crossing stage
between the entry and the host. The CAM should write the line queue entry
two cycles after the close, which makes it independent of the crossing.
Bench case: two results of one line on consecutive cycles, the second one
filling it, with ``host_wr_ready`` high, checking the written data.

**P4. A retire request names a slot that is already FREE.** In 13 cycles
the head tag's slot is drained and becomes FREE at the pop, while its tags
are marked written one cycle later. In that cycle the head is still answered
and not written, so the retire unit asks for a FREE slot, which may already
hold a new line. Again only an extra line write results. The model now frees
the slot at the edge where its tags are marked written, and the CAM does the
same.

The bench case runs eight passes with ``LINE_TIMEOUT`` 255 and
``RETIRE_WAIT`` 3. The ring 0 head line is closed by its own retire request
and held by a stalled host, and the retire unit goes on asking for its slot
every four cycles. The host then takes the line, and first results of rings
1 to 3, whose heads are held by unanswered operations, open ten new lines on
consecutive edges around the drain. Their second results follow 30 cycles
later and ``FLUSH`` closes them, so each must leave in exactly one write. Each
pass moves the host release one core cycle further against the requests.

On the frozen RTL the first pass fails::

  ERROR at 12261.169 ns: retire race pass 0: line 0e880c0005f, opened while
  the ring 0 head line drained, went out in 2 writes with only FLUSH to close it

While the case was written, the CAM and retire signals were traced. In that
pass the slot drains (``dq_valid``) in cycle N, a new line opens in it from
the lookup in cycle N+1, and the retire unit names the slot again in cycle
N+3, which closes the new line.

Note that the retire unit asks from a registered head view, which shows a
drained tag as written one cycle after its state bit is set. Its last stale
request can therefore come two cycles after ``drained_valid``, one cycle later
than in the model. The case was also run on a copy of the RTL in which the CAM
frees a slot at the edge where ``drained_valid`` marks its tags written. Pass
0 still failed in the same way, with line 0e88040006b in 2 writes: the
lookup one cycle later took the slot, and the request that followed closed
it. With that change alone in the RTL, the case as it now stands fails at
pass 7, with line 0e8804000a3 in 2 writes.

The CAM now also drops a retire request that names the slot which
``drained_valid`` named two cycles before. That is exactly the request made
from the head view loaded at the edge that marks the tags written. Earlier
requests find the slot CLOSED or FREE, later views show the head written,
and a request for a line opened in the slot cannot reach the CAM before the
fourth cycle after the line opens (doc/units.rst, awb_line_cam). The slot
is still freed at the edge that marks its tags written, so the slot round
trip is unchanged, and the scattered run still gives 500 line writes per
1000 host cycles. With this change ``retire_race_case`` passes all eight
passes, and ``+test=registers`` passes.


Protocol models
===============

The order of the rasterizer stream, the ownership of spill and readback lines and the merger's flow control are
checked in two Murphi models, at the smallest sizes at which requests collide. The message model
(``model/messages.m``) holds the messages between the slices, the order merger, the spill write combiner, the
readback buffer and the L2, with every unit running at its own pace. The pipeline model (``model/pipeline.m``) holds
the merger's token, state token and strip pipeline cycle by cycle, with its tables and place accounting. Both
terminate with a finite workload, so a state with work left and nothing that can move is a deadlock.

``make model`` runs both with the rumur model checker (Debian package ``rumur``). The generated verifier is compiled
with ``cc -O2 -mcx16`` and runs on four threads. The target then runs the failing variants described under
`Findings`_, four at a time on one thread each, and passes only if every variant fails with its own error. The
logs, and for a variant its counterexample trace, are written to ``build/model/``. The target is not part of CI.

Results
-------

Figures of the last ``make model``, four threads.

.. list-table::
   :header-rows: 1

   * - model
     - result
     - states
     - rules fired
     - check time
     - with generation and compilation
   * - messages
     - no error
     - 30,873,703
     - 129,051,906
     - 132 s
     - about 2.5 min
   * - pipeline
     - no error
     - 1,962,505
     - 21,615,910
     - 86 s
     - about 1.6 min
   * - 16 failing variants
     - each fails with its error
     - 1,618 to 708,969
     -
     - 0 to 58 s each
     - about 2.5 min in all

The whole target takes about 6.5 minutes.

Message model
-------------

**Units and sizes.**

.. list-table::
   :header-rows: 1

   * - unit
     - held in the model
   * - command decoder
     - one of four command scripts, one word at a time, with the waits of the interface reference ("Command link")
   * - shader groups
     - two slices, each with two invocations and three vertices, the strip shape chosen at every beat (vertex, cut,
       end, empty invocation), all invocations dispatched from the start
   * - slice
     - decoded-invocation gate, pending setting with its tag, ring of 3 beats, maximum strip length 3, descriptor
       queue of 3 strips, tier decision, overlong split, grant count, skip, spill credit, output bus to the combiner
   * - merger
     - order queue of 4 tokens, grant, one strip table per slice, allowances marked certain or uncertain, readback
       requests, ``mrg_skip``, 2 rasterizer credits, 2 streamout slots
   * - combiner
     - region of 2 lines per slice with write pointer and free count, 1 buffer line per slice, credit
   * - AXI master and L2
     - 2 writes and 2 reads outstanding per ID, in order within the writes and within the reads of one ID and in any
       order otherwise, memory per region line, one W channel shared with streamout bursts
   * - readback buffer
     - 1 line per slice, reads in region order after the B responses, ``rb_last`` drops a line's high half,
       ``line_free``
   * - streamout buffer
     - 2 beats, two-beat bursts for aligned pairs

.. list-table::
   :header-rows: 1

   * - script
     - command words
     - case
   * - 0
     - ``ORDER`` 0/1, 1/1, 0/1, 1/1 (slice/count), streamout on
     - invocations move between slices after every invocation
   * - 1
     - ``ORDER`` 0/1, ``SLICE_LIMIT`` 0/1, ``ORDER`` 1/1, 0/1, 1/1
     - a slice setting after a dispatched invocation, and an ``ORDER`` for that slice while the setting waits
   * - 2
     - ``ORDER`` 0/1, 1/1, ``SPILL_SIZE`` 0/0, ``ORDER`` 0/1, 1/1
     - a spill region setting while the subsystem is busy, and spilling switched off
   * - 3
     - ``ORDER`` 1/2, 0/2, streamout on
     - tokens of two invocations

**Messages.** Grants, allowances and skips travel from the merger to a slice in order, and each allowance returns a
beat or nothing in order. ``desc_`` reaches the merger's table when the strip starts and closes. Spilled beats go to
the combiner in order, and each line goes to the L2 as one burst. A B response adds a written line to the readback
buffer, an R response fills its line, and a merger request takes a beat and frees the line with its second beat or
with ``rb_last``. A message that its receiver does not expect stops the run: a grant while a grant stands, a skip of
a strip that is not a closed spilled strip at the head, a beat for a certain allowance that comes back empty, a beat
from a slice without the grant or beyond the strip that the merger holds, a spilled beat without credit, a close of a
strip the merger does not hold, and read data for another line.

**Checks.**

.. list-table::
   :header-rows: 1

   * - property
     - check
   * - order
     - each beat at the rasterizer belongs to the current order token, and is the next vertex of its slice
   * - data
     - every vertex arrives exactly once, and a beat read from a line never written, or written for another strip,
       stops the run. The L2 applies a write only when it answers B, so a read that passes a write is seen
   * - strip ends
     - ``rast_last`` on exactly the vertices that end a strip, splits included
   * - slice settings
     - each invocation runs with the maximum strip length of the last ``SLICE_LIMIT`` before its ``ORDER`` word
   * - line ownership
     - a region line is allocated only when free, read only after its B response, taken once, and reused only after
       the merger has taken it. Combiner and readback lines never overflow
   * - credit
     - spill credit never exceeds the free lines of the region or of the combiner
   * - places
     - rasterizer credits never below zero, streamout slots never overrun
   * - deadlock
     - no reachable state other than the finished one lacks an enabled rule

Every rule moves the workload forward except an allowance that comes back empty, and such an allowance is sent
again to the same slice only after that slice has taken a beat. The state graph therefore has no cycle, and the
deadlock check excludes livelock as well.

**Left out.** Four slices, the shared readback lines and the lookahead, lead slices and the credit of eight, the
sizes of the streamout buffer and its overflow, state tokens, ``SO_REPORT``, reset, AXI error responses and W data
ahead of its address. A front end whose dispatch waits on the command link is not modelled (see `Findings`_, F12).

Pipeline model
--------------

**Timing.** One rule of the model is one clock cycle of the whole subsystem. The merger decides in cycle c what it
sends in c+1.

.. list-table::
   :header-rows: 1

   * - cycle
     - allowance to slice n
     - request to the readback buffer
   * - T-1
     - merger decides the allowance and takes its places
     - merger decides the request and takes its places
   * - T
     - ``mrg_read``, with ``mrg_grant`` and ``mrg_skip`` of the same cycle
     - ``rb_req``, ``rb_last``
   * - T+1
     - slice applies grant, then skip, then reads the head strip if a beat is written
     - readback reads its line
   * - T+2
     - SRAM output
     -
   * - T+3
     - slice output register, the merger sees whether the allowance was used and returns the places of an unused one
     - ``rb_data``
   * - T+4
     - merger select register
     - merger select register
   * - T+5
     - rasterizer output register, credit spent, streamout slot filled
     - rasterizer output register

A beat written in cycle w can be read from w+1, and its ``desc_`` message is seen by the merger in w+1. A closing
beat may instead be written up to ``DESC_LEAD`` (2) cycles after its ``desc_close``. The merger sees ``desc_`` and
returns unused places one cycle earlier than the specification ("Read allowances and places") has it, so the model
sends allowances sooner and keeps more in flight than the design does.

**Held.** Two slices with two invocations and two vertices each, strips of one or two vertices, descriptor queues
of two strips, a strip table of three records per slice in the merger, 3 rasterizer credits and 2 streamout slots.
In every cycle one slice may take a vertex that continues, cuts or ends a strip (ring or spilled), close a ring strip
two cycles early or end an empty invocation, and the environment may return a credit and a slot, deliver a held
readback beat of a slice, do all of these, or nothing. Spilled beats reach the readback buffer only after the merger
has seen their strip's ``desc_`` messages. Three token scripts are checked.

.. list-table::
   :header-rows: 1

   * - script
     - tokens
     - case
   * - 0
     - ``ORDER`` 0/1, 1/1, 0/1, 1/1
     - source switches between slices and readback, strips closed early
   * - 1
     - ``ORDER`` 0/1, ``DRAW_CTRL`` (rasterizer off, streamout on), ``ORDER`` 1/1, ``DRAW_CTRL`` (rasterizer on,
       streamout off), ``ORDER`` 0/1
     - state tokens against beats in flight
   * - 2
     - ``ORDER`` 0/1, 0/1, 1/2
     - consecutive tokens of one slice, a token of two invocations

**Checks.**

.. list-table::
   :header-rows: 1

   * - property
     - check
   * - places
     - no beat reaches the rasterizer without a credit or the streamout buffer without a slot, and the places held
       never exceed 3 credits and 2 slots
   * - order
     - every beat leaving the output register is the next in API order, with ``rast_last`` on strip ends
   * - state tokens
     - every beat carries the rasterizer and streamout enables of its own order token
   * - messages
     - an allowance the merger counted as certain finds its beat, no beat comes without an allowance, a beat belongs
       to the strip the merger holds, skips and grants meet the slice state they expect, a readback request finds a
       held beat
   * - no lost cycle
     - after the request that completes a strip whose end the merger knew, the next cycle carries a request to the
       next source whenever that source is known and has places: a ring strip or an unknown next strip of the same
       grant, a spilled strip with a held beat, or the next order token's slice behind any state tokens
   * - deadlock
     - with the environment returning everything it holds, eight cycles without progress occur only when the
       workload is finished or a slice can still emit

**Left out.** Ring space and banks, the slice's input queue and descriptor window, spill data and lines (taken from
the message model), the combiner, ``SO_REPORT`` and the status queue, streamout overflow, and grants sent ahead of a
run's end. The model sends a grant with the token's first allowance. The cumulative grants of the interface
reference ("Order of the slice's messages"), which let the issuer send a grant beside the current run, are not
modelled.

Findings
--------

Each finding was a counterexample of a model, or of a variant that breaks the rule adopted. The variant is kept in
``model/Makefile`` and must fail in every ``make model``. The last column gives where the specification stands now.

.. list-table::
   :header-rows: 1
   :widths: 4 40 16 40

   * - id
     - finding and rule
     - variant
     - specification
   * - F1
     - The slice frees a descriptor when it reads the strip's last beat, before the merger has seen that beat, and can
       start a new strip at once. A merger table as deep as the descriptor queue then overflows. The message model
       passes with one more record for each allowance in flight, the pipeline model with one more record
     - ``messages_table``, ``pipeline_table``
     - Stated. The specification ("Order merger") keeps 64 records per slice in entry q mod 64 and argues from
       the RTL's timing that record q is taken before the start of strip q+64 is written, with one cycle of margin
       for a speculative read. That argument rests on reading the RTL; no model or bench run checks it yet. Test
       case 1
   * - F2
     - Spill credit must reserve a combiner buffer line as well as a region line, or a stalled W channel overflows the
       combiner
     - ``messages_combiner``
     - Adopted (specification, "Spill write combiner")
   * - F3
     - A credit for every beat against free lines deadlocks when the last free line holds the low half of an open
       strip. The beat that fills a high half needs no new line and must be credited
     - ``messages_half_line``
     - Adopted (interface reference, "Spill regions")
   * - F4
     - Credit kept over a spill region setting of size 0 writes outside every region. The model passes when the
       slices' credit and the combiner's count are cleared with the setting, which is safe because the subsystem is
       idle then. Rule proposed: no slice holds credit after a spill region setting that the new region did not give
     - ``messages_update``
     - Adopted. A spill region setting takes back every credit the slices hold (interface reference, "Spill
       regions", and specification, "Spill write combiner"). Test case 5
   * - F5
     - A line read before its B response can return old data, since the L2 orders a read and a write of one ID in
       no particular way
     - ``messages_read_after_b``
     - Adopted. The interface reference ("AXI4 master") says that AXI orders no read of an ID against its writes and
       that the read-after-B rule alone keeps the data right
   * - F6
     - An allowance sent while its strip was open (uncertain) can be used or dropped. The merger may count a closed
       strip as covered only when no uncertain allowance to that slice is in flight, or it counts a beat twice and
       reads past the strip
     - ``messages_uncertain``, ``pipeline_uncertain``
     - Adopted as tracked allowances (specification, "Order merger")
   * - F7
     - As a consequence of F6, a strip that closes while uncertain allowances are in flight costs up to three cycles
       at the next source switch. The promise of no lost cycle holds only when the merger knew the strip's end before
       it sent the allowances that complete it
     - ``pipeline_promise``
     - Stated. The specification ("Order merger") gives the promise only where the merger knew the strip's end
       first. The design loses three cycles when the strip ends its token and the next token goes to another
       slice, and up to 11 otherwise, and the specification gives the cause. The bench measures the rates. Test
       case 2
   * - F8
     - A two-beat streamout burst started before its second vertex has arrived holds the W channel, while that vertex
       may be a spilled beat whose line needs the W channel. A two-beat burst is offered only with both beats held
     - ``messages_streamout_pair``
     - Adopted (interface reference, "AXI4 master")
   * - F9
     - ``desc_close`` may reach the merger's decision at most two cycles before the slice can read the strip's last
       beat, or an allowance counted as certain finds no beat
     - ``pipeline_lead``
     - Met. ``desc_close`` comes in the first cycle in which the beat can be read, and the merger captures it in a
       register
   * - F10
     - Places of an allowance that finds no beat must be returned, or the credits run out and the merger stops
     - ``pipeline_release``
     - Adopted (specification, "Read allowances and places")
   * - F11
     - Rasterizer and streamout enables travel with each allowance, since beats of the token before a ``DRAW_CTRL``
       are still in flight when it is taken
     - ``pipeline_settings``
     - Adopted (specification, "Order merger", settings marker of the beat stage)
   * - F12
     - A ``SLICE_LIMIT`` waits until every invocation dispatched before it has ended, and an ``ORDER`` for that slice
       waits behind it. A front end that dispatches the second invocation of an ``ORDER`` of two only after the
       command link takes its next word then deadlocks. The front end must dispatch without waiting on
       ``cmd_ready``. Found by reasoning, and the model holds every invocation dispatched from the start
     - none
     - Stated. The interface reference says that nothing else ties the emit ports to the command link, and the
       integration notes ("Front end") give the front end's side. Test case 10
   * - F13
     - A state token taken in a cycle of its own costs a cycle at the switch. It is taken together with the order
       token behind it
     - ``pipeline_state_token``
     - Adopted (specification, "Order merger", state item taken with the item behind it)
   * - F14
     - ``mrg_skip`` held for the next allowance to its slice never comes when the grant ends with the spilled strip
       and the next token goes to another slice, and the slice's grant stands when it is granted again. The skip goes
       out with the strip's last readback request
     - ``pipeline_skip``
     - Adopted, with skips counted in the slice
   * - F15
     - A grant and a skip in one cycle, when a token starts with an empty spilled strip, must be applied grant first,
       then skip, then read
     - ``pipeline_grant_order``
     - Covered by cumulative grants and the skip count (interface reference, "Order of the slice's messages")

Decisions that the models rest on, without a variant of their own:

- A slice setting applies to the invocations whose ``ORDER`` words follow it on the command link, also when their
  beats already wait at the emit port. "Dispatched" in the interface reference means that.
- ``rb_ready`` counts the held beats less every request already sent, the request of the current cycle included, so
  the merger can request one beat a cycle.
- An order token whose invocations are all empty, and an empty spilled strip, cost one cycle and are exempt from the
  promise of no lost cycle. The specification now makes an empty invocation a ring strip of count 0.

Test cases
----------

For the top-level bench, each with its finding:

1. (F1) Slice 0 keeps 64 strips of one vertex outstanding while the merger reads them with standing allowances and
   the shader group starts a new strip in the cycle after each read. Every beat and ``rast_last`` is checked, at
   strips of one and two vertices and with the rasterizer stalling at random.
2. (F6, F7) A ring strip closes while allowances to it are in flight, followed at once by a spilled strip of the same
   slice and, in a second run, by the next token's slice. Order is checked and the gap at the switch is at most three
   cycles.
3. (F3) ``SPILL_SIZE`` 16 and a 32-vertex spilled strip while the merger waits for another slice. The strip fills the
   region, completes and arrives in order.
4. (F2) ``axi_wready`` held low for 2,000 cycles while a slice with a large region spills strips of 32. Spill credit
   stops at the combiner's 16 lines and no beat is lost.
5. (F4) ``SPILL_SIZE`` 0 set while slices hold credit, then strips that the ring cannot take. No write outside the
   regions and the streamout buffer, and no deadlock.
6. (F5) The L2 delays the B response of one spill line by 1,000 cycles while the merger waits for that line, and
   answers a later read of the same ID before that B. ``axi_ar`` for the line comes only after its B.
7. (F8) A draw whose last vertex lands on an even streamout offset, followed by a spilled strip of the next draw and
   a spill region setting. The streamout beat goes out as a one-beat burst and the setting is applied.
8. (F11, F13) ``DRAW_CTRL`` turning the rasterizer off and streamout on, and back, directly between two order tokens
   whose beats are in flight. Credits, ``rast_beats`` and the streamout memory match the tokens.
9. (F14, F15) A token whose grant ends with a spilled strip, followed by a token of the same slice, and a token of
   one empty invocation between two tokens of one slice.
10. (F12) ``ORDER`` 0/2, the first invocation emitting, ``SLICE_LIMIT`` for slice 0, then ``ORDER`` 0/1 twice, with
    the second invocation of the first token offered 1,000 cycles after the first ends. The slice holds the setting in
    its pending register, so the first ``ORDER`` 0/1 is taken before that invocation starts, as the interface
    reference ("Command link") states. The second waits with ``cmd_ready`` low until that invocation has ended and
    the setting has applied. Both later invocations run with the new length.
11. (deadlock, script 2 of the message model) ``SPILL_SIZE`` while invocations of earlier tokens still emit and a
    shader group already offers the invocation of the next token. The setting is applied only once the subsystem is
    idle, and the next invocation then runs.

LUARCA-GSR specification
========================

LUARCA-GSR collects geometry-shader output from four groups of shader cores, holds it in on-chip rings, spills what
does not fit to the L2 over AXI4, and sends the vertices to the rasterizer in API order, with an optional streamout
copy to memory. It runs at 1.0 GHz in ASAP7. The top level ``gsr_top`` holds four copies of the hardened slice
``gsr_slice``, the top's own logic, six SRAMs and the thermal sensor macro. What is seen at the ports and registers
is given in the interface reference. This document gives the structure behind it, the signals between the units of
the top, the floorplan and the clocking.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - item
     - value
     - basis
   * - beat
     - 256 bits, one vertex
     -
   * - ring
     - 1024 beats (32 KB) in each slice, eight 256x128 SRAMs paired to 256 bits
     - `Slice`_
   * - ring banks
     - ``RING_BANKS`` = 4 as built, 2 allowed
     - `Slice`_
   * - descriptor queue
     - 64 strips in each slice
     - one 64x28 SRAM
   * - maximum strip length
     - 1 to 32 vertices, 32 after reset
     - 6-bit counts
   * - primitive-order queue
     - 256 tokens of 64 bits in two 128x64 register files
     - `Primitive-order queue`_
   * - strip records in the merger
     - 64 for each slice
     - `Order merger`_
   * - rasterizer credits
     - 16
     - `Read allowances and places`_
   * - streamout buffer
     - 8 beats
     - `Read allowances and places`_
   * - spill line
     - 64 bytes, two beats
     -
   * - spill write combiner
     - 64 lines, 16 for each slice, in two 64x256 SRAMs
     - `Spill write combiner`_
   * - spill credit
     - 1 for a slice, 8 for a lead slice, at most two lead slices
     - `Spill write combiner`_
   * - spill readback buffer
     - 64 lines in two 64x256 SRAMs, 8 reserved for each slice and 32 shared
     - `Spill readback buffer`_
   * - status queue
     - 4 words
     - shift queue with ``sts_data`` as its head

Pipeline and latency
--------------------

.. list-table::
   :header-rows: 1

   * - cycle
     - register
     - place
   * - 0
     - top emit input register (``u_emitN``, skid pair with registered ready)
     - spine, under the emit port's column
   * - 1
     - slice input queue, from which the beat is written into its ring SRAM pair
     - slice, at its pin edge
   * - 2
     - ring read issued for the beat
     - slice, pin-edge strip
   * - 3
     - ring SRAM output
     - slice, ring row
   * - 4
     - slice output register (``out_``)
     - slice, at its pin edge
   * - 5
     - merger select register, one of five sources
     - spine, east of the sensor
   * - 6
     - rasterizer output register
     - spine, east end

An unspilled beat without contention reaches the rasterizer output register six cycles after the top emit input
register captured it, against the limit of 11. The merger grants a slice when it takes the slice's order token and
keeps read allowances standing while the token's next strip is not yet known, so the allowance that reads the beat
is on its way before the beat arrives. No station has been added between the slices and the merger. A station there
would add one cycle to this path, one cycle to the allowance loop and one stage to the merger's tag pipeline.

Read allowances and places
--------------------------

The merger reads a slice by read allowances (``mrg_read``) and the readback buffer by requests (``rb_req``). Both
are registered in the merger, and both sources answer in the same cycle. For an allowance on ``mrg_read`` in cycle
T, the slice issues the ring read in T+1, the SRAM output is valid in T+2 and the beat is in the slice output
register in T+3. A readback request on ``rb_req`` in T puts its beat on ``rb_data`` in T+3. The merger's tag for the
allowance reaches its beat stage in T+3, the beat enters the select register in T+4 and the rasterizer output
register in T+5, and the streamout copy is offered to the streamout buffer in T+4.

A place is a rasterizer credit, while the rasterizer is enabled, and a streamout slot, while streamout is enabled.
The issuer takes the places of an allowance in the cycle it decides it (T-1), so no source sends a beat without a
place. The beat stage returns them in T+4 when the allowance finds no beat, and the issuer can use them again in T+5.

The rasterizer credit loop is nine cycles. A credit taken in T-1 is used by a beat in the rasterizer output register
in T+5, a rasterizer that returns it at once drives ``rast_credit`` in T+6, the merger captures it in T+7 and can
spend it in T+8. One beat per cycle therefore needs nine credits, and the 16 credits leave seven cycles for the
rasterizer's own return delay.

The streamout loop is eight cycles. A slot taken in T-1 is written into the streamout buffer at the end of T+4, the
AXI master can take the beat in T+5, ``so_free`` follows in T+6 and the slot can be spent again in T+7. The eight
slots hold one beat per cycle while the master takes each streamout beat in the first cycle it is offered, so any
wait on the W channel slows the merger while streamout is on.

Slice
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
   * - port registers
     - ``gsr_slice``
     - ``mrg_``, ``spl_`` and ``rst_n`` input registers, idle flag
   * - emit input
     - ``gsr_slice_input``
     - two-entry queue behind a registered ``emit_ready``
   * - configuration
     - ``gsr_slice_config``
     - ``cfg_`` messages, decoded-invocation count, pending setting
   * - ring write control
     - ``gsr_slice_write``
     - framing, tier decision, overlong split, write pointer, free space, spill credit, ``desc_`` outputs
   * - descriptor queue
     - ``gsr_slice_desc_queue``
     - register window over the 64x28 SRAM (``u_desc``)
   * - ring read control
     - ``gsr_slice_read``
     - allowances, grants, skips, read pointer
   * - ring banks
     - ``gsr_slice_ring``
     - hold register and the eight 256x128 SRAMs (``u_pairP_lo``, ``u_pairP_hi``, P = 0 to 3)
   * - output stage
     - ``gsr_slice_output``
     - output register, ring beats before spilled beats
   * - counters
     - ``gsr_slice_stats``
     - four 32-bit event counters and the counter select

Every input is captured in a register before use. The valid inputs ``emit_valid`` and ``cfg_valid`` meet only the
slice's own registered ready on the way. ``rst_n`` is registered once inside the slice, and this register is the last
stage of the reset distribution.

**Emit input.** A two-entry queue stands behind a registered ``emit_ready``. Ready is set for the next cycle only
when every beat that the queue holds at the start of this cycle leaves in it, so the queue holds at most the beat
taken in this cycle and the second entry is free for a beat in flight. The queue streams one beat per cycle, and after
a stall one cycle passes without a transfer. The two entries are loaded through clock gates.

**Configuration.** An invocation count message is added to the decoded-invocation count (24 bits) 8 bits a cycle
over three cycles, and the old value stays visible until the sum is complete. ``cfg_ready`` is a register that is low
in the cycle after a transfer and while the message is added, so it accepts a count message at most every four
cycles. The first beat of an invocation is
taken only while the decoded count exceeds the count of invocations started. A ``SLICE_LIMIT`` setting waits in the
pending register with ``cfg_ready`` low, and is applied once no decoded invocation is waiting or open. The decoded
count is frozen while the setting waits, so this is the moment at which every invocation dispatched before it has
ended.

**Ring write control.** The tier of a strip is decided at its first beat from registered state. The strip goes to the
ring if the free ring space is at least the maximum strip length, otherwise it is spilled if the slice holds spill
credit, and otherwise the beat waits. Only one strip is open at a time and an open ring strip never writes more than
the length that it found free, so no reservation register is needed. An empty invocation is a ring strip of count 0
that takes no ring space. Reads and writes both advance sequentially through the 1024 ring addresses. A spilled beat
is taken from the queue only when the slice holds credit and no ring beat is loaded into the output register in the
same cycle. The ``desc_``
outputs are registered in the cycle after the beat that starts or closes the strip is taken from the queue, which is
the first cycle in which that beat can be read.

**Ring banks.** The eight SRAMs form four pairs of 256 bits. With ``RING_BANKS`` = 4 pair P is bank P and holds beat
address a in pair a[1:0], entry a[9:2]. With ``RING_BANKS`` = 2 beat address a lies in pair {a[9], a[0]}, entry
a[8:1]. Instance names do not change with the bank count. The read goes first. A write that meets the read in its pair
waits in the one-beat hold register, which is loaded through a clock gate, and is written in the next cycle together
with the next beat when one comes. Because both pointers are sequential, a beat that meets the read is at least two
addresses ahead of it, the next read lies in another pair, and the read pointer reaches the held address two cycles
later at the earliest. The held beat is therefore always in its SRAM before it is read, the hold register never serves
a read, and it has no read path. At two banks a read and a write to
one bank but different pairs both proceed. The first synthesis placed both counts at the same outline (run record
"First synthesis and the ring bank count").

**Descriptor queue.** Strips are kept in start order, at most 64 in the slice, in a window of four registers for the
oldest strips and the 64x28 SRAM for the rest. A strip enters the window at its start when nothing older waits outside
it, so a strip is read while it is still being written. Otherwise it stays outside while open, and at its close passes
through a staging register into the SRAM. The window refills from the SRAM one strip a cycle, read one cycle ahead,
and a staged or open strip enters directly behind a strip arriving from the SRAM. The SRAM takes one access a cycle.
Reads go before the staged write, except in the cycle in which a closing strip needs the staging register, so the emit
input never waits for the SRAM. The slice does not keep the start pointer or the cut flag, since sequential reads need
neither. The SRAM word is:

.. list-table::
   :header-rows: 1

   * - strip
     - bit 27
     - bits 26:22
     - bits 21:0
   * - ring strip
     - 0
     - count minus one
     - invocation index
   * - spilled strip
     - 1
     - 0
     - invocation index
   * - empty invocation
     - 1
     - 1
     - invocation index

The invocation index is the count of invocations started before the strip's invocation, modulo 2^22.

**Ring read control.** An allowance reads the next beat of the head strip when that strip is a ring strip of a
granted invocation and holds a written, unread beat. Otherwise the allowance is dropped. Grants are cumulative. The
slice keeps the granted total (22 bits), and each window entry the difference between its invocation index and that
total. A strip is granted while its invocation index is below the total, including a grant captured in the same cycle,
so any number of grants may be outstanding. A granted, closed head strip that is empty, or spilled with a skip
available, is passed over in the same cycle, and the allowance of that cycle reads the strip behind it. When that read
is the last beat of its strip, both strips leave the window. Skips are counted (6 bits) and matched to spilled strips
in read order, since the merger may skip a spilled strip before the slice reaches it.

Two cases lose read cycles. Strips of one beat that close while a backlog refills the window need two SRAM accesses
each, so the read side falls to about half a beat per cycle (0.53 in the slice's own bench), while strips of two beats
or more keep one beat per cycle. In a run of k empty strips every strip after the first costs one cycle, k-1 in all.
The merger allows for both by tracking the allowances of runs near such strips (`Order merger`_, issuer).

**Output stage.** A read issued in cycle x owns the output register at the end of x+1. Spilled beats take the cycles
that ring reads leave free. The output data register is loaded through a clock gate.

**Counters.** Each counter is built from 8-bit groups, each with a registered flag that it holds all ones, so the carry
into a group is an AND of flags. The count of invocations started, which the configuration compares with the decoded
count, is built the same way. Each counter event is registered and then counted, so an event of cycle x is in the
counter from x+2.
``stat_value`` shows, two cycles after ``stat_sel``, the counter selected one cycle after ``stat_sel``. Empty
invocations count in no strip counter.

**Idle.** ``stat_idle`` is registered and high when the input queue is empty, no strip is open, the descriptor queue,
the ring and the hold register are empty and no read is in flight.

Top
---

.. list-table::
   :header-rows: 1

   * - unit
     - instance and module
     - function
   * - emit input stage
     - ``u_emit0`` to ``u_emit3``, ``gsr_emit_stage``
     - emit input register as a skid pair with registered ready, invocation gate
   * - command decoder
     - ``u_decoder``, ``gsr_cmd_decoder``
     - command words to tokens, slice messages, spill region and sensor settings and status requests
   * - status encoder
     - ``u_status``, ``gsr_status_encoder``
     - status queue, register read multiplexer
   * - primitive-order queue
     - ``u_order``, ``gsr_order_queue``
     - 256 tokens, pop port and lookahead port
   * - order merger
     - ``u_merger``, ``gsr_merger``
     - strip records, planner, issuer, beat stage with the five-source select, streamout copy
   * - spill readback buffer
     - ``u_readback``, ``gsr_readback``
     - line slots, reads after the B responses, lookahead
   * - spill write combiner
     - ``u_combiner``, ``gsr_spill_combiner``
     - spill credit, line assembly in two 64x256 SRAMs, spill region write pointers
   * - streamout buffer
     - ``u_streamout``, ``gsr_streamout_buffer``
     - eight beats between the merger and the AXI master
   * - AXI4 master
     - ``u_axi``, ``gsr_axi_master``
     - write arbitration, write address queue, read issue, response routing
   * - sensor interface
     - ``u_sensor_if``, ``gsr_sensor_if``
     - enable and trim registers, reading capture
   * - reset control
     - ``u_reset``, ``gsr_reset_ctrl``
     - reset synchronizer, distribution pipeline, port enables
   * - thermal sensor
     - ``u_sensor``, ``thermal_sensor``
     - hard macro

Emit input stage
~~~~~~~~~~~~~~~~

The emit input register is a skid pair, a main and a skid register behind clock gates, with a registered ready, and
passes one beat per cycle. A beat is offered to the slice in the cycle after it is taken. The stage also keeps the
port's ready low at an invocation boundary while no dispatched invocation waits. It counts the invocation counts that
its slice takes on ``cfg_`` (the dispatch snoop) less the invocations started at the stage, in 24 bits. The slice
applies the same rule, but the skid pair can take two beats ahead of the slice, so the port needs the rule of its own.

Command decoder
~~~~~~~~~~~~~~~

The decoder captures the operation of the word waiting at the port in a register, and raises ``cmd_ready``, also a
register, only once what that word needs is free. A word is therefore taken only when it can be passed on, and it is
consumed in the cycle after it is taken, so a word takes three cycles. An ``ORDER`` word loads the token register
towards the order queue and the message register of its slice in the same cycle, so the token and the invocation
count are passed on as one. Each slice has one message register, which keeps that slice's messages in order. Unused
fields pass unchanged in ``tok_data``. A ``SPILL_SIZE`` of 1 to 15 lines is stored as 16.

A spill region word is applied after four consecutive cycles in which the registered AND of the idle flags is high
and the decoder's own token and message registers are empty. The four cycles cover idle flags whose delays differ
by up to three cycles, so the idle flag of every unit must cover its input registers and must rise within three
cycles of the flag of the unit that hands it the last work. ``spill_update`` pulses in the first cycle that shows the
new values.

Primitive-order queue
~~~~~~~~~~~~~~~~~~~~~

Token a lies in register file a[0], row a[7:1], so consecutive tokens alternate files. Three prefetch registers are
refilled from registered counts, so the merger can pop a token every cycle. A token's row is free again when it is
popped, so 256 tokens fit. The prefetch and lookahead registers keep only the fields that the merger and the
lookahead read. The lookahead port reads the token ``look_index`` places behind the head of the cycle in which
``look_req`` is high. The request waits for a cycle in which the prefetch leaves that file free, and the answer comes
on ``look_valid`` three cycles after the request at the earliest.

Order merger
~~~~~~~~~~~~

The merger consists of four strip record stores, the planner, a four-entry item queue, the issuer and the beat stage.

**Strip records.** Each slice has 64 records, enough for every strip that its descriptor queue can hold. The
``desc_`` messages are captured in registers, and record q of a slice lies in entry q mod 64, written when the strip
starts and again when it closes, with its tier, cut flag and count. The planner takes the oldest record. The lookahead
of the readback buffer reads any of the sixteen oldest.

Record q must be taken before the start of strip q+64 is written into its entry. The slice starts strip q+64 only
after strip q has left it, and for an allowance on ``mrg_read`` in cycle T that reads the last beat of strip q, the
start of strip q+64 is written into the store at the end of T+4 at the earliest. Strip q leaves the slice in one of
three ways:

- A spilled strip leaves at its skip, which goes out with its last readback request, after the planner took the record.
- A ring strip whose last beat is read by an allowance for a known beat leaves after the planner took the record, since
  the count of known beats comes from it.
- A ring strip whose last beat is read by a speculative allowance, and an empty strip passed behind it, close in the
  slice's ``desc_`` no later than T. The record shows the close from T+3, and because the run that reads the strip is
  open and takes in one item a cycle, the item queue has room and the planner takes the record in T+3 or T+4, or
  in T+2 when the run ends on the captured close.

Every strip that the slice passes over without an allowance belongs to a token whose grant the issuer has sent, and
the planner sends a token's grant only with its first item, after every empty record before it, or with the last
record of a token of empty invocations. The margin is checked with 64 outstanding strips of one beat (Protocol
models, "Test cases", case 1).

**Planner.** The planner pops tokens and turns each order token into work items for the issuer. An order token
activates its slice with its invocation count, and the planner walks that slice's records until the token's last
invocation. While the token's next strip is unknown, or is a ring strip still open, it sends an open ring item that
starts a run of standing allowances. A closed ring strip adds its count to the run, a spilled strip ends the run and
becomes a spill item with its count, and a token whose invocations carry no beats becomes a grant item. Consecutive
state tokens are merged into one group, which closes at the next order token or at an ``SO_REPORT`` and travels as a
state item. One group waits at a time. A group that no token follows is applied directly to the issuer and the beat
stage, in the first cycle in which the merger has been empty for a cycle and the queue still shows no head token, so a
lone ``DRAW_CTRL`` or a final ``SO_OFFSET`` takes effect as soon as the beats before it have left. The planner also
reports its position to the lookahead (``plan_``).

**Issuer.** The issuer works on one item at a time. The item that carries a token's grant sends ``mrg_grant`` and
``mrg_count`` as it is loaded, one cycle before its first allowance. A grant item goes out beside the current run.

A ring item opens a run with a budget, the beats known to be written less the allowances sent, plus the allowances
found unused. A run takes in the next item when that is a close or a ring item of the same slice without a new
grant, so the strips of one slice under one grant are read back to back. While the run is open the issuer sends
allowances past the known beats (speculative allowances). An allowance is tracked until the beat stage has seen it
when it is speculative, when its run holds a strip of one or two beats or follows two strips without beats, when the
slice closed a strip of one or two beats in the last 31 cycles, or for 127 cycles after an allowance for a known beat
came back unused. A run ends only when its budget is zero and no tracked allowance is in flight, so no allowance of a
finished run can still read a beat.

The switch to the next source costs no cycle when the merger knew the strip's end before it sent the allowances that
complete the strip. A strip that is read as it arrives and ends its token costs three cycles at the switch to the next
token's slice. Let the allowance that reads the strip's last beat be on ``mrg_read`` in cycle T. The slice sends
``desc_close`` in T+1 and the merger captures it in T+2. In that cycle the issuer ends the run on the captured close
and loads the next token's first item directly from the planner, so the grant is on ``mrg_grant`` in T+3 and the
first allowance to the next slice on ``mrg_read`` in T+4. The run ends on the captured close when all of these hold:

- the planner is on the token's last invocation and waits on its head strip, an open ring strip, and the captured
  close ends that invocation (``desc_cut`` low) with three beats or more;
- the head of the order queue is an order token of another slice, with no state token open before it;
- the issuer holds no queued item, its run is open, and the run tracks no allowance for a short or empty strip or
  after an unused known beat;
- one of the run's speculative allowances has come back unused, and the run has sent an allowance in every cycle
  since that allowance.

The unused allowance shows that the slice held no readable, unread beat in its read cycle. After it each cycle makes
at most one more beat readable, and the allowance of that cycle reads it, so the allowance that reads the last beat
has been sent by T. The run's later allowances find no beat, because the token's grant ends with the strip and the
next grant goes to another slice. They stay counted as tracked allowances in flight, so the next run ends only after
they have come back, and their drops, which return in the five cycles after the switch, are not added to the next
run's budget. In the same cycle the planner takes the closed record, pops the next token and carries on with it as
with a token whose first strip was unknown when its open item was sent. The beats of the next slice's first strip are
then read under tracked allowances until its close item reaches the issuer.

In every other case the run ends on the close item. The close reaches the issuer through the capture register, the
record store, the planner and the item queue in T+4, with the next token's first item two cycles later. The run ends
when the last tracked allowance has come back from the beat stage in T+10, and the first allowance to the next slice
is on ``mrg_read`` in T+12, 11 cycles late. A strip read as it arrives that is followed by a spilled strip, by a token
of the same slice or by a state token, or whose run tracks allowances for short or empty strips, therefore still costs
up to 11 cycles at the switch. The empty invocations of a token, and an empty spilled strip, cost one cycle each. The
rates of the specification are measured by the bench with these costs included. Protocol model test case 2 measures
three lost cycles at each of its eight switches (``tests/run_model_cases.sh``, ``+model_case=2``).

A spill item sends one readback request a cycle while the line status allows it and a place is free. The readback line
status is registered, and the issuer adds its own request of the current cycle to it. ``mrg_skip`` goes out with the
strip's last request. A state item is taken together with the item behind it, and updates the issuer's own rasterizer
and streamout enables, which decide the places, from the group that the planner holds. A state item with a report is
taken only while ``so_rep_ready`` is high and no earlier report is outstanding.

**Beat stage.** The tag of each allowance (source, tracked, expected, place flags, last spill beat, settings marker)
passes through stages 2 to 4 and meets its beat in the cycle the beat is in the slice output register or on
``rb_data``. The allowance is used when its source holds a ring beat (``out_valid`` high, ``out_spill`` low) or
``rb_valid`` is high. A used beat is loaded into the select register through a clock gate and then into the
rasterizer output register. The streamout state lives here as well. A beat is written while its position (offset plus
beat index of the draw) is below the size and no overflow is set, and at a strip's last beat the offset advances if the
strip fits, otherwise the primitive is counted as dropped and the overflow state is set. A settings marker applies the
state group in beat order. Unused allowances, tracked allowances seen, unexpected drops and released places are
reported to the issuer from registers. An ``SO_REPORT`` is captured here and held until ``so_rep_ready``.

``merger_idle`` is high while no state group is open and a register shows that in the cycle before no token was
active and no state group waited, the issuer held no item, no tracked allowance and no report and had every
streamout slot back, the allowance pipeline and the beat stage were empty and the queue showed no head token.

Spill readback buffer
~~~~~~~~~~~~~~~~~~~~~

**Slots.** Line slot s holds the low beat of its line in ``u_readback_ram_low`` and the high beat in
``u_readback_ram_high``, both at address s. Slots 8n to 8n+7 are reserved for slice n and slots 32 to 63 are shared.
Each slice keeps its slots in a linked list, with a head (the line that the merger reads), a fill pointer (the next
line to receive data) and a tail.

**Reads.** A slot is picked every cycle for a slice that has a written line, counted from its B responses
(``spill_done``), and either a free reserved slot or room in its share of the shared slots. Slices whose planned
strips still lack lines go first, in turn. The line read is requested in the next cycle at the slice's region read
address, which wraps at the region size. Read data is written into the line memories two cycles after it arrives, and
``rb_busy`` tells the merger which memory is written two cycles ahead. A merger request reads a memory in the cycle
after the request, and its beat is on ``rb_data`` in the third cycle after the request. A request frees its line with
the high beat, or with the low beat when ``rb_last`` ends the strip, and ``line_free`` follows one cycle later.

**Lookahead.** The lookahead walks from the planner's token through the order queue (lookahead port) and the strip
records (the sixteen oldest of each slice), up to 256 beats of merger work, and adds up the spilled lines of each
slice. The shared lines are handed out in merger order and never oversubscribed, because the walk stops before the
32 shared lines would be exceeded. When the walk stops, the sums become the slices' quotas. A slice may hold lines for
its planned strips plus its quota, less the lines of strips planned since the walk began. The walk reads tokens
ahead of itself, with one request to the order queue in flight and two tokens held, so it takes a token every three
cycles. A walk that took a token every seven cycles covered only about 80 beats while the planner popped a token of
one short invocation every nine cycles, and the spilled rate then fell to 720 to 755 beats per 1000 cycles with ring
strips of 3 to 8 vertices between spilled strips of 32; with the read-ahead that case gives 887 to 989.

**Sizes.** A read takes 100 cycles in the L2 of the bench, and a spilled strip of up to 32 vertices needs 16 lines.
The eight reserved lines of a slice let the line that the merger needs next always be fetched, so the buffer never
fills with lines of other slices. The shared lines cover the read latency. The walk reaches 256 beats of merger work,
more than twice the 100-cycle read, and with a quarter of the beats spilled those 256 beats hold about 64 spilled
beats, which is the 32 shared lines. A spilled strip always has close to a full ring of beats ahead of it in its
slice, so its lines are written long before the walk reaches it.

Spill write combiner
~~~~~~~~~~~~~~~~~~~~

Each slice has an input register for one spilled beat. Ring beats on ``out_`` are ignored. Slice n owns SRAM words
16n to 16n+15 in both macros, and line i of slice n lies at word 16n+i. The beats of a slice alternate between the two
macros, so one slice writing every cycle leaves the other macro free for reads, and the low half of a line lies in
either macro. Lines are read by halves into two queues of two beats, one for each macro, and a burst is offered on
``spw_`` when all its beats are in. A buffer line is free again when its burst's last beat is taken by the AXI master.

The two single-port SRAMs cannot take four slices' beats every cycle, and the slices' output bus has no back-pressure.
Safety comes from the credit rules.

- A slice that is not a lead slice holds one credit at a time, and receives none while a beat of it waits in its
  input register.
- At most two lead slices hold up to eight credits each. A lead beat is written in the cycle it arrives or moves into
  the one overflow register, which is written with top priority in the next cycle. With two lead slices at most one
  lead beat a cycle misses its macro, so one overflow register suffices.
- A slice that spilled in the last 15 cycles becomes a lead slice when a lead place is free. When two lead slices
  exist and a third slice spills, the lead slices stop taking new credit after a tenure of 63 cycles and are demoted
  once they hold at most one credit.
- Each macro port serves first the overflow beat, then one of two lead beats that arrive together, then a half-line
  read, then a lone lead beat, which otherwise moves into the overflow register, then waiting and then newly arrived
  beats of other slices. The first half of a line is not read while a waiting beat of another slice needs the macro.
- A credit reserves one of the slice's 16 buffer lines and one line of its spill region. A beat that fills the high
  half of a line returns the reservation, a burst's last beat taken by the master frees the buffer line, and
  ``line_free`` frees the region line.
- A slice with an open line and no credit outstanding sends that line's high half next. Its credit is given even
  when every region line is reserved, reserves no region line, and its beat returns none. A strip that fills its
  region needs this beat to close, and its lines are freed only after it closes.

The credit loop is six cycles with the slice's three cycles from ``spl_credit`` to the beat on ``out_``. A credit
sent in cycle c reaches ``out_`` in c+3 and the input register in c+4, frees the count at the end of c+4, and a new
credit goes out in c+6. Eight credits keep a lead slice at one beat per cycle with two cycles to spare. A slice that
takes up to five cycles from credit to beat still spills at one beat per cycle.

On ``spill_update`` and in the cycle after it no credit is sent, and every region address returns to its base. In
the cycle after ``spill_update`` the combiner sends ``spl_clear`` to the four slices, clears its count of credit
outstanding, returns the buffer lines that this credit reserved, and starts each region's free count at its size.
The last credit sent before the setting is captured by the slice one cycle before ``spl_clear``, so the slice drops
it with the rest, and the first credit of the new region arrives two cycles after ``spl_clear``. No spilled beat is
in flight then, because the setting waits for idle. ``spill_idle`` ignores credit held by a slice, since every slice
holds credit while its region has room.

Streamout buffer
~~~~~~~~~~~~~~~~

The buffer holds eight beats in clock-gated slots. A beat is marked as the pair of the one before it when it is the
high half of the line whose low half was written just before. At the head a two-beat burst is offered when the next
slot holds the head beat's pair, otherwise a one-beat burst. ``so_free`` is a registered pulse for each beat that the
AXI master takes.

AXI4 master
~~~~~~~~~~~

Writes are arbitrated by whole bursts, in turn between the combiner and the streamout buffer when both offer one. A
burst starts only when its first beat is offered, and each source offers a burst only with all its beats present. The
next burst starts in the cycle after the previous last beat, so the W channel never idles while a burst waits.

The W channel has an output register and a skid register. ``axi_wready``, ``axi_awready`` and ``axi_arready`` only
load the output registers, so a source's ready depends only on the skid register, the address queue and the count of
outstanding writes. Write addresses pass a four-entry queue in front
of the AW register, so the W data of up to five bursts may lead their addresses, as AXI4 allows. At most 255 writes
are outstanding. Reads pass an AR register with a skid register, each a line (ARLEN 1) with the slice as ID. B and R
responses are captured in registers first, and ``spill_done`` and ``rdat_`` are decoded from those registers.
``axi_bready`` and ``axi_rready`` are high from the first cycle after the unit's reset. The error count adds one
registered step after the capture.

Status encoder
~~~~~~~~~~~~~~

A ``REG_READ`` or ``SENSOR_READ`` request passes a four-stage pipeline. ``stat_sel`` is registered in the cycle after
the request, ``stat_value`` and the top's registers are sampled two cycles later, and the word enters the queue one
cycle after that. The queue of four is a shift queue whose entry 0 is the ``sts_data`` register. ``sts_room`` is high
while at most two of the four places are occupied or reserved, and a request reserves its place in the cycle it
arrives. One ``SO_STATUS`` word waits in a holding register and enters the queue when a place is free beyond the
reservations, so the merger waits only while that register is full. ``READING`` words for reporting have the lowest
priority, carry the newest reading, and are dropped when no unreserved place is free.

Sensor interface
~~~~~~~~~~~~~~~~

``enable`` and ``trim`` are registered on ``clk`` beside the sensor, which captures them with 150 ps setup and 40 ps
hold. The sensor's ``valid`` passes the two-flop synchronizer ``gsr_sync``, and ``reading`` is captured on the rising
edge of the synchronized strobe, because the reading is held between strobes. The previous strobe value resets to 1,
so a strobe that is already high when reset ends is not taken as a new reading. Reading and count reset to 0.

Reset control
~~~~~~~~~~~~~

``gsr_reset_sync`` synchronizes ``rst_n`` in two flops that ``rst_n`` clears asynchronously. With ``test_mode`` high
the synchronizer is bypassed and ``rst_n`` is used directly. Four distribution stages follow for every register. The
first stage is shared. Each top unit then has two shared stages and a copy of the fourth beside it. Each slice has its
own copy of stages two and three in the top, and the fourth is the slice's register on its ``rst_n`` pin, so
``gsr_reset_ctrl`` is built with ``SLICE_INNER_STAGES`` = 1. Every other register that needs a reset is reset
synchronously.

Each port enable is a flop that ``rst_n`` clears asynchronously and that is set one cycle after the last stage of
every unit has released. After ``rst_n`` rises the synchronizer releases in two cycles, the distribution in four more
and the port enables one cycle later, seven cycles in all (five with ``test_mode`` high). ``rst_n`` must stay low
until the reset has reached the last stage, or a port enable could sample a stale released state. That needs four
cycles. The minimum of 8 cycles in the interface reference leaves a margin of four and gives every clock gate, which
is held open while its local reset is asserted, at least one edge.

Internal interfaces of the top
------------------------------

Signals are named as in ``gsr_top``. Every valid/ready pair transfers when both are high, and every pulse lasts one
cycle. Flattened arrays keep slice n at bits [n*W +: W]. Beat addresses are byte addresses divided by 32, and line
addresses byte addresses divided by 64.

.. list-table::
   :header-rows: 1
   :widths: 12 12 34 42

   * - from
     - to
     - signals
     - meaning
   * - reset control
     - top units
     - ``unit_rst_n[12:0]``
     - synchronous reset, low active, of the decoder (0), status encoder (1), order queue (2), merger (3), readback
       buffer (4), combiner (5), streamout buffer (6), AXI master (7), sensor interface (8) and emit stages 0 to 3
       (9 to 12)
   * - reset control
     - slices
     - ``slice_rst_n[3:0]``
     - each slice's ``rst_n``, one stage before the slice's own
   * - reset control
     - port gating in ``gsr_top``
     - ``port_enable[7:0]``
     - enables of the emit ports (0 to 3), rasterizer (4), AXI (5), command (6) and status (7) ports. Each is ANDed
       with every valid and ready output of its port and with every handshake input of it, ``rast_credit`` included,
       so each unit sees exactly the transfers at the pins
   * - emit stage
     - slice
     - ``stage_valid``, ``slice_emit_ready``, ``stage_data[255:0]``, ``stage_cut``, ``stage_end``, ``stage_empty``
     - the slice's ``emit_`` port
   * - decoder
     - emit stages
     - ``dispatch_valid[3:0]``, ``cfg_data[47:0]``
     - dispatch snoop, ``cfg_valid & cfg_ready & ~cfg_kind``, with its invocation count ``cfg_data[n*12 +: 12]``
   * - decoder
     - order queue
     - ``tok_valid``, ``tok_ready``, ``tok_data[63:0]``
     - the command word of every ``ORDER`` and state token, unchanged. ``tok_ready`` is low while the queue is full
   * - decoder
     - slices
     - ``cfg_valid[3:0]``, ``cfg_ready[3:0]``, ``cfg_kind[3:0]``, ``cfg_data[47:0]``
     - slice messages, kind 0 an invocation count and kind 1 a maximum strip length in ``cfg_data[5:0]``
   * - decoder
     - combiner, readback buffer
     - ``spill_base[135:0]`` (34 bits a slice, line address), ``spill_size[63:0]`` (16 bits a slice, lines),
       ``spill_update``
     - spill region settings, with a size of 1 to 15 lines already taken as 16. ``spill_update`` pulses in the first
       cycle that shows new values and returns every region pointer to its base
   * - decoder
     - sensor interface
     - ``sensor_enable``, ``sensor_trim[7:0]``
     - sensor settings
   * - decoder
     - status encoder
     - ``sensor_report``, ``reg_rd_valid``, ``reg_rd_addr[7:0]``, ``reading_rd_valid``, ``cmd_errors[31:0]``
     - reporting of new readings, register and reading requests (each sent only while ``sts_room`` is high), error
       count
   * - status encoder
     - decoder
     - ``sts_room``
     - at most two of the four queue places are occupied or reserved
   * - order queue
     - merger
     - ``head_valid``, ``head_data[63:0]``
     - the oldest token, shown until popped, with bits 63:60, 57:56 and 39:0 kept and the others 0
   * - merger
     - order queue
     - ``pop``
     - the head token is taken in this cycle
   * - order queue
     - decoder, status encoder
     - ``queue_empty``
     - no token in the queue
   * - readback buffer
     - order queue
     - ``look_req``, ``look_index[7:0]``
     - read of the token ``look_index`` places behind the head of this cycle
   * - order queue
     - readback buffer
     - ``look_valid``, ``look_data[63:0]``
     - the token read, three cycles after ``look_req`` at the earliest, with bits 63:60, 57:56 and 11:0 kept and the
       others 0
   * - order queue
     - readback buffer
     - ``queue_count[8:0]``
     - tokens in the queue, 0 to 256
   * - merger
     - readback buffer
     - ``grant_index[7:0]``
     - tokens popped since reset, modulo 256, the queue position of the head token
   * - readback buffer
     - merger
     - ``record_slice[1:0]``, ``record_index[3:0]``
     - record read, by slice and by the low four bits of the sequence number of one of its sixteen oldest records
   * - merger
     - readback buffer
     - ``record_entry[8:0]``, ``record_fill[27:0]``, ``record_first[27:0]``
     - the record read in the same cycle (bit 8 closed, 7 spilled, 6 cut, 5:0 count, which is 0 while open), and for
       each slice the records held and the sequence number of the oldest, 7 bits a slice
   * - merger
     - readback buffer
     - ``plan_active``, ``plan_slice[1:0]``, ``plan_left[11:0]``
     - the planner holds an order token of this slice with this many invocations not yet planned
   * - merger
     - readback buffer
     - ``plan_spill``, ``plan_spill_slice[1:0]``, ``plan_spill_lines[4:0]``
     - pulse when the planner takes a spilled strip with vertices, with its slice and the lines it needs,
       (count + 1) / 2
   * - merger
     - slices
     - ``mrg_grant[3:0]``, ``mrg_count[47:0]``
     - grant pulse to slice n with its invocation count. One count is driven to all four slices, and only the granted
       slice uses it
   * - merger
     - slices
     - ``mrg_read[3:0]``
     - one read allowance
   * - merger
     - slices
     - ``mrg_skip[3:0]``
     - pulse, the merger has taken the spilled strip next in the slice's read order
   * - slices
     - merger
     - ``desc_start[3:0]``, ``desc_spill[3:0]``, ``desc_close[3:0]``, ``desc_count[23:0]``, ``desc_cut[3:0]``
     - strip start with its tier, strip close with its count and cut flag. A start and a close in one cycle describe
       one strip
   * - slices
     - merger, combiner
     - ``out_valid[3:0]``, ``out_spill[3:0]``, ``out_last[3:0]``, ``out_data[1023:0]``
     - the slices' output buses, ring beats for the merger and spilled beats for the combiner
   * - combiner
     - slices
     - ``spl_credit[3:0]``
     - pulse, one beat of spill credit
   * - combiner
     - slices
     - ``spl_clear``
     - pulse to every slice in the cycle after ``spill_update``, drop all spill credit held
   * - merger
     - readback buffer
     - ``rb_req``, ``rb_slice[1:0]``, ``rb_last``
     - take the next beat of the slice's spill stream. ``rb_last`` ends the strip and frees its line at a low beat
   * - readback buffer
     - merger
     - ``rb_ready[3:0]``
     - at least one whole line of slice n is held, from a register that leaves out the request now on ``rb_req``
   * - readback buffer
     - merger
     - ``rb_ready_two[3:0]``
     - at least two whole lines of slice n are held, likewise
   * - readback buffer
     - merger
     - ``rb_half[3:0]``
     - the next beat of slice n is the high half of its head line
   * - readback buffer
     - merger
     - ``rb_busy[1:0]``
     - read data now arriving is written into the low (bit 0) or high (bit 1) line memory two cycles later, so a
       request decided now must not read that memory
   * - readback buffer
     - merger
     - ``rb_valid``, ``rb_data[255:0]``
     - the beat of the request on ``rb_req`` three cycles earlier
   * - readback buffer
     - combiner
     - ``line_free[3:0]``
     - pulse, one line of slice n's region has been taken by the merger
   * - merger
     - streamout buffer
     - ``so_valid``, ``so_addr[34:0]``, ``so_data[255:0]``
     - one streamout beat at beat address ``so_addr``, for which a slot was reserved
   * - streamout buffer
     - merger
     - ``so_free``
     - pulse, one slot freed
   * - streamout buffer
     - AXI master
     - ``sob_valid``, ``sob_ready``, ``sob_addr[34:0]``, ``sob_len``, ``sob_data[255:0]``, ``sob_last``
     - a burst of one or two beats (``sob_len`` 0 or 1), the beat address with the first beat
   * - combiner
     - AXI master
     - ``spw_valid``, ``spw_ready``, ``spw_slice[1:0]``, ``spw_addr[34:0]``, ``spw_len``, ``spw_data[255:0]``,
       ``spw_strb[31:0]``, ``spw_last``
     - a spill burst, the beat address of the line with the first beat. Every strobe is set
   * - AXI master
     - readback buffer
     - ``spill_done[3:0]``
     - the B response of one spill burst of slice n has arrived
   * - readback buffer
     - AXI master
     - ``rd_valid``, ``rd_ready``, ``rd_slice[1:0]``, ``rd_addr[33:0]``
     - read one line at line address ``rd_addr``
   * - AXI master
     - readback buffer
     - ``rdat_valid``, ``rdat_slice[1:0]``, ``rdat_data[255:0]``, ``rdat_last``
     - read data of ID 0 to 3, ``rdat_last`` on the line's high beat
   * - merger
     - status encoder
     - ``so_rep_valid``, ``so_rep_ready``, ``so_rep_offset[31:0]``, ``so_rep_dropped[23:0]``
     - an ``SO_REPORT`` reached the beat stage. ``so_rep_ready`` is a register
   * - status encoder
     - slices
     - ``stat_sel[1:0]``
     - counter select, shared by the four slices
   * - slices
     - status encoder
     - ``stat_value[127:0]``
     - the selected counter of each slice
   * - units
     - decoder, status encoder
     - ``queue_empty``, ``merger_idle``, ``stat_idle[3:0]``, ``spill_idle``, ``axi_idle``
     - idle flags. ``spill_idle`` is the combiner's idle flag ANDed with ``readback_idle`` in ``gsr_top``
   * - merger, AXI master
     - status encoder
     - ``rast_beats[31:0]``, ``so_dropped[31:0]``, ``so_offset[31:0]``, ``axi_errors[31:0]``
     - register values
   * - sensor interface
     - thermal sensor
     - ``ts_enable``, ``ts_trim[7:0]``
     - registered on ``clk``
   * - thermal sensor
     - sensor interface
     - ``ts_reading[11:0]``, ``ts_valid``
     - launched on the conversion clock, asynchronous to ``clk``. ``conv_clk`` drives no logic
   * - sensor interface
     - status encoder
     - ``reading[11:0]``, ``reading_count[15:0]``, ``reading_new``
     - last captured reading, readings captured since reset, pulse for a new reading
   * - ports
     - every unit with clock gates, slices
     - ``scan_en``, ``test_mode``
     - ``scan_en`` opens every clock gate. ``test_mode`` goes to the reset control and the slices

Clocks and test
---------------

There is one clock, ``clk``, at 1.000 ns in mode ``func`` and 10.000 ns in mode ``shift``. The sensor's conversion
clock ``ts_clk`` (20 ns, declared on the sensor's ``conv_clk`` pin) is asynchronous to it. Its two crossings are the
synchronized valid strobe and the reading, which is held between strobes. Both are bounded by a maximum delay of
3 ns, the 2 ns launch and one ``clk`` period.

Clock gates are the kit's ICG cell behind ``gsr_clock_gate``, which is open while its local reset is asserted and
while ``scan_en`` is high. At every corner the registers on port paths of each level must lie within 5% of the period
or 30 ps of the registers' mean clock arrival, since the port budgets count from that mean. Each level's final timing
report prints the mean arrival and the farthest port register (``make route-report-slice``, ``make
final-report-top``).

**Slice tree.** The tree (``make cts-slice``) is built for the registers alone, priced on M5, with a skew target of
30 ps and the non-default rule on the upper half of its levels. The clock pins of the nine SRAMs are taken off the
net before the tree is built, because the tree builder would otherwise put them on a macro tree of their own, clocked
well ahead of the registers. Each SRAM then hangs on the register tree. A copy of the buffer that drives the register
leaf nearest to the SRAM's clock pin is fed from that buffer's input net and placed 1.5 um off the macro's edge at the
pin, so the SRAM is clocked with the registers' latency. These buffers (``ram_clock_buffer_N``) and their nets
(``ram_clock_N``) take different names, because a cell and a net of one name stopped the sign-off netlist reader. A
buffer stands at every port. With the tree in place the constraints are read again, so that port delays count from
the mean register arrival, and setup and hold are repaired at the slow and fast corners with a setup margin of 10 ps
and a hold margin of 20 ps.

**Top tree.** One tree (``make cts-top``) clocks the top's registers and clock gates, the six SRAMs, the sensor's
``clk`` pin and the four slice clock pins. It is priced and routed on M5 to M7, whose resistances are low and alike,
so routing keeps the balance of the estimate. Its leaves aim at 60 ps of slew, the limit at the typical corner, with
at most 32 sinks each and low-threshold buffers (``BUFx4`` to ``BUFx24``). The slice's timing view carries the
insertion delay of the slice's own tree as its clock tree path, and the tree builder balances each slice clock pin
earlier by that delay, so the slice registers are clocked with the top's. The eight clock pins of the six SRAMs leave
the net before the tree is built. Afterwards each SRAM gets a ``BUFx12f`` of its own (``clkbuf_ram_N``) on the input
net of the nearest leaf buffer of the ungated tree that clocks flops (a buffer that feeds clock gates only stands
higher in the tree), placed between that leaf and the macro. The SRAM is thus clocked with the leaf's registers, the
leaf keeps its load, and the larger buffer drives the macro's 25 fF clock pins. Every port that switches has a
``BUFx4`` buffer that the repairs keep, and each of the eight port enables has an ``HB3xp67`` delay cell on its clear,
for removal in mode ``shift``, where the reset comes straight from ``rst_n``. Slews are repaired on every net, the
nets of case-analysis ports included, setup at the slow corner with a margin of 20 ps, and hold at both corners with
the kit's delay cells, 10 ps past the routed estimate. The SRAM inputs keep 10 ps more hold margin than the
registers, on top of the SRAM's own 50 ps hold check.

**Scan.** Full scan uses the kit's SDFH flops, swapped in after the floorplan and stitched by placement after global
placement, in two chains in each slice and four in the top's own logic. Mode ``shift`` holds ``scan_en`` and
``test_mode`` at 1, and mode ``func`` holds both at 0. The reset synchronizer, the port enables and the sensor's valid
synchronizer are not scanned. The SDFH flop has only an inverting output (``QN``), and each flop's ``QN`` feeds the
next scan input, so a chain of odd length shifts out the complement of what it took in. The lengths below are those
of the stitch logs of the slice and the top (``make place-slice``, ``make place-top``). The slice netlist holds 1,659
scan flops and the top's own logic 15,202.

.. list-table::
   :header-rows: 1

   * - chain at the top
     - ``scan_in``, ``scan_out`` bit
     - flops
     - output
   * - slice n, chain 0
     - 2n
     - 830, in ``u_sliceN``
     - true
   * - slice n, chain 1
     - 2n+1
     - 829, in ``u_sliceN``
     - inverted
   * - top chain 8
     - 8
     - 3,800
     - true
   * - top chain 9
     - 9
     - 3,801
     - inverted
   * - top chain 10
     - 10
     - 3,800
     - true
   * - top chain 11
     - 11
     - 3,801
     - inverted

Floorplan
---------

**Slice.** The placement of the trial netlist gives an outline of 206.280 x 112.320 um (1.84:1) at 54.9% utilization
(run record "Trial netlist: bank count and placement of both levels"). At 54% and 1.8:1 the synthesized area would
give 203 um, narrower than the row of four SRAM pairs around 18 um channels, so the ring row sets the width and the
utilization the height. The eight ring SRAMs stand along the far edge as four bank pairs, one macro mirrored (MY) and
one not, with their pin edges facing the pair's bank channel. The 28.3 um strip between the ring row and the pin edge
holds the rest of the logic and the descriptor SRAM. That SRAM sits 4 um east of the middle of the slice, as near as
the row grid allows to the centre of the first M6 supply strap pair above the ring row. Its lower edge lies on a
multiple of eight rows (95.040 um in the slice's floorplan log), because the M4 tracks line up with the rows only
every eight rows, and off the tracks the router found no access point on any of the macro's M4 pins.

The architecture places each bank's logic in its bank channel. The slice departs from this. Soft placement blockages
cover the four bank channels, so the read multiplexer, the input registers and the descriptor registers are placed in
the pin-edge strip, and each bank's pins run up its channel from there. With that logic in the channels, the read
data of all four banks crossed the SRAMs on M6 alone, and global routing overflowed where the channels meet the
strip. With the blockages the final congestion report of the slice's global route (``make global-route-slice``) shows
no overflow on any layer. The blockages bind global placement only, and the routed DEF of ``make route-slice`` still
has 93 cells in the channels, eight of them the SRAM clock buffers.

All signal pins are on M6 on the pin edge. The emit port is at one end, the configuration, counter, reset and scan
pins lie between it and the clock pin in the middle, the merger's pins lie beyond the clock pin, and the output bus is
at the other end, which lies nearest the spine centre. The slice routes signals and its clock on M2 to M6 and leaves
10 bands of 64 M6 tracks (640 of the 1,755 tracks in the slice's floorplan log) free across its whole length for the
chip. The slice's port budgets are derived in Slice timing budgets.

The slice's grid has rails on M1 and M2, upright M5 straps 0.12 um wide at a pitch of 2.16 um, and M6 strap pairs
between the bands, which are the supply pins. The SRAMs' supply pins run across the macros on M4 and are met by M5
straps over each ring SRAM at the same pitch, with a 0.5 um halo. The descriptor SRAM has straps of its own at
0.54 um, a quarter of that pitch. The static IR analysis feeds that macro's current in at its centre on each M4 rail,
and at the ring pitch the drop there was 0.84%, against the slice's limit of 0.5%. A signal pin takes its via from M5, so an M5 supply
strap that covers every M5 track of a pin leaves the pin no way in but along its own M6 track, where detailed routing
broke the end-of-line rules. Such straps end 0.48 um below the pin edge, below the top two rails, which keep their vias
at the other straps (91 straps in the log of ``make global-route-slice``).

**Top.** The placement with the final slice pins gives a die of 431.244 x 317.250 um (run record "Slice pin access";
the spine was chosen in "First placement of the top"). The slices sit in two rows around a horizontal spine of
83.97 um, two on each side, with a plain channel of 10.000 um between the two slices of a row. The spine is 84 um
rather than the planned 60 um because the top's own logic came to about 45,000 cells, close to three times its
estimate. At 60 um a trial global route of the placed top overflowed 56,000 gcell edges, at 72 um 8,000 and at 84 um
none. Rows stand only in the spine, since cells in the channels and edge strips pulled port registers below the
slices, where no horizontal track is free.

.. list-table::
   :header-rows: 1

   * - instance
     - lower-left corner (um)
     - orientation
   * - ``u_slice0`` (north-west)
     - 4.352, 200.610
     - MX
   * - ``u_slice1`` (south-west)
     - 4.352, 4.320
     - R0
   * - ``u_slice2`` (north-east)
     - 220.632, 200.610
     - R180
   * - ``u_slice3`` (south-east)
     - 220.632, 4.320
     - MY
   * - ``u_sensor``
     - 205.632, 146.880
     - R0
   * - combiner SRAMs
     - 261.707 and 312.219, 136.080
     - MY, R0
   * - readback SRAMs
     - 349.787 and 395.979, 136.080
     - MY, R0
   * - order queue register files
     - 108.565 and 129.867, 142.560
     - MY, R0

Every slice's pin edge faces the spine, and every output bus ends near the centre. The sensor sits at the die centre
in the spine, with a 4 um placement halo, and the top blocks M1 to M4 over its body. Each SRAM pair faces a channel of
its own logic. The east slices' output buses come down into the spine between the sensor and x = 289 um and the west
slices' between x = 142 um and the sensor. The combiner and readback pairs stand flush with the east end of the spine,
which leaves 32 um of logic between the sensor's halo and the combiner for the merger and the combiner's input
registers; the combiner's channel is 17.28 um and the readback's 12.96 um. The order queue stands west of the west
slices' buses (channel 12.96 um), on the way from the command decoder; this departs from the plan, which put it east
of the sensor, because with all three pairs east of the sensor the east slices' buses landed on the combiner SRAMs and
the order queue's channel met the rasterizer's bus at the east end (run record "Second layout of the top"). Each SRAM
is moved by less than an M5 track so that a track stands 15 nm outside its pin edge, where the via to each pin clears
the macro's M4 supply rails. The top routes signals on M2 to M7, its clock on M5 to M7, and over the slices on M7
alone, which blockages on M1 to M6 over each slice enforce; M6 is open only in a window round each slice pin. M8 and
M9 carry power only. The top is placed at a target density of 0.65, since its rows are about half full and a target
of 0.85 packed the logic round the combiner and left the west end of the spine empty. North and south ports stand on
M7 tracks that are free over the slices they cross (not over the middle of a slice pin, nor under an M7 supply strap),
east and west ports on M6 tracks clear of the M6 straps; the emit ports of a slice column take its emit pins' span and
8 um beyond each end.

The top's grid has M5 and M6 straps where the top has cells, M5 straps over its SRAMs at a 2.16 um pitch, M7 straps
in VDD and VSS pairs 0.256 um apart at a 10.8 um pitch with a pair at the centre of each slice, where the static
analysis feeds a slice's current into its M6 straps, M8 strap pairs at a 5.2 um pitch (1.6 um straps 1.0 um apart, as the spacing rule allows)
and M9 straps under the bumps. M8 carries the slices' current across to the bump columns.

The top's M7 supply straps run across the slices and meet the slices' M6 straps. A slice pin under an M7 strap has no
way in, so each strap that covers a slice pin is cut from 0.5 um inside the slice to 3 um into the spine, and the
pin's M7 track then takes a via and a wire down to the spine's layers (68 straps cut in the log of ``make
floorplan-top``). Pin sides, supplies and bumps are given in the integration notes.

RTL freeze
----------

The RTL is frozen as of the revision that adds this section. From then on an RTL change needs a reason taken from a
report, a review finding or a failing test. The reason is named in the change's commit message and in the table of
changes after the freeze below.

The last changes before the freeze, with their reasons, were:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - change
     - modules
     - reason
   * - The macro order of each header place of the spill combiner is reset.
     - ``gsr_spill_combiner``
     - The four-state simulation of the top bench stopped the ``spill_full`` run on its watchdog with the AXI write
       valids unknown after reset, because the beat's macro select reads the header order from reset on.
   * - Slice input ``spl_clear``. A spill region setting takes back every credit that the slices hold.
     - ``gsr_slice``, ``gsr_slice_write``, ``gsr_spill_combiner``, ``gsr_top``
     - Protocol model finding F4 (test case 5). A slice that held credit when ``SPILL_SIZE`` 0 was applied could start
       a spilled strip that no later credit could finish, with its lines written outside every region.
   * - The readback lookahead reads order tokens ahead of its walk, one token every three cycles instead of seven.
     - ``gsr_readback_lookahead``
     - The spilled rate fell to 720 to 755 beats per 1000 cycles, below the goal of 750, with short ring strips
       between spilled strips of 32 vertices.
   * - The slice's descriptor window holds four strips and reads the descriptor SRAM one strip ahead, and grants go
       by invocation index.
     - ``gsr_slice`` and its read, write, configuration and descriptor queue modules
     - After short strips an allowance could find the head strip missing although its beats were written.
   * - The combiner gives no credit to a spill region of size 0.
     - ``gsr_spill_combiner``
     - A slice that kept credit over a setting of size 0 went on spilling from the region base without bound.
   * - The combiner gives the credit for the beat that completes a held half line.
     - ``gsr_spill_combiner``
     - ``spill_full`` stopped on its watchdog at seeds 1 and 5 when an open strip held the low half of the last line of
       a full 16-line region.

Changes after the freeze, with their reasons:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - change
     - modules
     - reason
   * - A ring run that is read as its last strip arrives ends on the captured ``desc_close`` when the allowances
       since an unused one show the strip covered, and the next token's first item is loaded from the planner in
       the same cycle (`Order merger`_, issuer).
     - ``gsr_merger``, ``gsr_merger_issuer``, ``gsr_merger_planner``, ``gsr_merger_records``
     - Protocol model test case 2 (``tests/run_model_cases.sh``, ``draws +model_case=2``) failed with 11 cycles lost
       at the switch to the next token's slice, against at most three. It measures three.

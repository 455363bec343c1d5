Interface
=========

LUARCA-GSR has one clock, ``clk``, and one reset, ``rst_n``. Every port is sampled or launched on the rising edge of
``clk``. A transfer on a valid/ready port takes place in a cycle in which both are high. Widths are in bits, and a
beat is 256 bits (32 bytes). Byte addresses are 40 bits.

Top-level ports (gsr_top)
-------------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock, 1.0 GHz in mode ``func``, 100 MHz in mode ``shift``
   * - ``rst_n``
     - in
     - 1
     - reset, low active, asserted asynchronously, released through the reset synchronizer
   * - ``test_mode``
     - in
     - 1
     - 1 bypasses the reset synchronizer, so that ``rst_n`` controls reset directly; 0 in functional use
   * - ``scan_en``
     - in
     - 1
     - 1 shifts the scan chains and opens every clock gate; 0 in functional use
   * - ``scan_in``
     - in
     - 12
     - chain inputs; bits 2n and 2n+1 enter slice n, bits 8 to 11 the top's own chains
   * - ``scan_out``
     - out
     - 12
     - chain outputs, numbered as ``scan_in``
   * - ``emitN_valid``
     - in
     - 1
     - shader group N offers a beat (N = 0 to 3)
   * - ``emitN_ready``
     - out
     - 1
     - the subsystem takes the beat; from a register
   * - ``emitN_data``
     - in
     - 256
     - vertex attributes
   * - ``emitN_cut``
     - in
     - 1
     - last vertex of a strip; the invocation continues
   * - ``emitN_end``
     - in
     - 1
     - last beat of the invocation; it ends the strip as well
   * - ``emitN_empty``
     - in
     - 1
     - the beat carries no vertex; only with ``emitN_end``, for an invocation without output
   * - ``rast_valid``
     - out
     - 1
     - one vertex to the rasterizer; uses one credit
   * - ``rast_data``
     - out
     - 256
     - vertex attributes
   * - ``rast_last``
     - out
     - 1
     - last vertex of a strip
   * - ``rast_credit``
     - in
     - 1
     - the rasterizer returns one credit
   * - ``axi_aw*``
     - out/in
     -
     - write address: ``axi_awid`` (4), ``axi_awaddr`` (40), ``axi_awlen`` (8), ``axi_awsize`` (3),
       ``axi_awburst`` (2), ``axi_awvalid``, ``axi_awready`` (in)
   * - ``axi_w*``
     - out/in
     -
     - write data: ``axi_wdata`` (256), ``axi_wstrb`` (32), ``axi_wlast``, ``axi_wvalid``, ``axi_wready`` (in)
   * - ``axi_b*``
     - in/out
     -
     - write response: ``axi_bid`` (4), ``axi_bresp`` (2), ``axi_bvalid``, ``axi_bready`` (out)
   * - ``axi_ar*``
     - out/in
     -
     - read address: ``axi_arid`` (4), ``axi_araddr`` (40), ``axi_arlen`` (8), ``axi_arsize`` (3),
       ``axi_arburst`` (2), ``axi_arvalid``, ``axi_arready`` (in)
   * - ``axi_r*``
     - in/out
     -
     - read data: ``axi_rid`` (4), ``axi_rdata`` (256), ``axi_rresp`` (2), ``axi_rlast``, ``axi_rvalid``,
       ``axi_rready`` (out)
   * - ``cmd_valid``
     - in
     - 1
     - the front end offers a command word
   * - ``cmd_ready``
     - out
     - 1
     - the command decoder takes the word; from a register
   * - ``cmd_data``
     - in
     - 64
     - command word
   * - ``sts_valid``
     - out
     - 1
     - a status word is offered
   * - ``sts_ready``
     - in
     - 1
     - the front end takes the status word
   * - ``sts_data``
     - out
     - 64
     - status word

Every output comes from a register, and every valid and ready output is further gated by its port's enable
(see `Reset`_). Inputs are captured in registers before any logic other than the enable gating.

Emit ports
----------

Each shader group sends the beats of its invocations in dispatch order. A strip is the run of beats up to and including
a beat with ``emitN_cut`` or ``emitN_end``. An invocation is the run of beats up to and including a beat with
``emitN_end``. An invocation without output sends exactly one beat with ``emitN_end`` and ``emitN_empty``; its data is
ignored, and it reaches neither the rasterizer nor memory. ``emitN_empty`` without ``emitN_end``, or ``emitN_cut``
with ``emitN_end``, is a protocol error, and the beat is taken as if only ``emitN_end`` were set.

``emitN_ready`` is low:

- while the port enable is clear (during reset and one cycle after it),
- at the first beat of an invocation whose order token has not yet been decoded from the command link,
- while the slice's descriptor queue is full (64 strips in the slice),
- at the first beat of a strip while neither tier can take it (the ring lacks the maximum strip length and the
  slice has no spill credit),
- inside a spilled strip while the slice has no spill credit or its output bus is busy with ring beats.

Because of the second rule a shader core may emit before the front end's token arrives, and its beats wait at the port.
Nothing else ties the emit ports to the command link.

A strip longer than the slice's maximum strip length is closed after that many vertices and continues as a new strip.
The rasterizer then sees ``rast_last`` at the split point, and the slice counts an overlong strip.

Rasterizer port
---------------

The subsystem sends a beat only while it holds a credit. It holds 16 credits after reset, and ``rast_credit`` high in a
cycle returns one. Beats arrive in API order: order tokens in command order, and within a token the invocations of its
slice in dispatch order, each strip's vertices in emit order. ``rast_last`` marks the last vertex of every strip. No
beat is sent for an empty invocation. While the rasterizer is disabled by a state token, beats are not sent and no
credit is used, and the streamout copy is unaffected.

AXI4 master
-----------

The master uses INCR bursts of 32-byte beats (``axi_awsize`` and ``axi_arsize`` are 5, ``axi_awburst`` and
``axi_arburst`` are 1) and never crosses a 64-byte line. It issues bursts of one or two beats.

.. list-table::
   :header-rows: 1

   * - traffic
     - ID
     - bursts
   * - spill write, slice n
     - n
     - two beats for a full line, one beat with strobes for a strip's odd last beat
   * - readback read, slice n
     - n
     - two beats, one line
   * - streamout write
     - 4
     - two beats where two consecutive vertices fill an aligned line, else one beat

The master accepts every B and R beat in the cycle it is offered (``axi_bready`` and ``axi_rready`` are high while the
port is enabled). A response with ``resp`` other than OKAY is counted in register ``axi_errors`` and otherwise treated
as OKAY. Write data follows the order of write addresses, and the W channel sends the next burst's first beat in the
cycle after the previous ``axi_wlast`` when it has one. Reads and writes of one slice's spill region use that slice's
ID, so their responses return in issue order. A line of a spill region is read only after the B response of every write
to it has arrived.

Command link
------------

The front end sends 64-bit words. Bits 63 to 60 hold the operation. Fields not listed are zero and ignored.

.. list-table::
   :header-rows: 1

   * - op
     - name
     - fields
     - effect
   * - 1
     - ``ORDER``
     - [57:56] slice, [11:0] invocation count (1 to 4095)
     - order token; the slice's next invocations in that count come next in API order
   * - 2
     - ``SLICE_LIMIT``
     - [57:56] slice, [5:0] maximum strip length (1 to 32)
     - slice setting, applied at the slice's next invocation in dispatch order
   * - 3
     - ``SPILL_BASE``
     - [57:56] slice, [39:6] base line address
     - spill region setting, applied when the subsystem is idle
   * - 4
     - ``SPILL_SIZE``
     - [57:56] slice, [15:0] size in 64-byte lines (0, or 16 to 65535)
     - spill region setting, applied when idle; 0 disables spilling for the slice
   * - 5
     - ``SO_BASE``
     - [39:5] base beat address
     - state token: streamout buffer base; clears the overflow state
   * - 6
     - ``SO_SIZE``
     - [31:5] size in beats of 32 bytes
     - state token: streamout buffer size; clears the overflow state
   * - 7
     - ``SO_OFFSET``
     - [31:5] write offset in beats
     - state token: streamout write offset; clears the overflow state
   * - 8
     - ``DRAW_CTRL``
     - [0] streamout enable, [1] rasterizer enable
     - state token: draw settings; clears the overflow state
   * - 9
     - ``SO_REPORT``
     - none
     - state token: report the dropped count and the write offset on the status link
   * - 10
     - ``SENSOR``
     - [0] enable, [15:8] trim, [16] report every reading
     - sensor settings, applied at once
   * - 11
     - ``SENSOR_READ``
     - none
     - send the last captured reading on the status link
   * - 12
     - ``REG_READ``
     - [7:0] register address
     - send the register's value on the status link

Other operations are ignored and counted in register ``cmd_errors``.

State tokens enter the primitive-order queue between order tokens and take effect when the merger pops them, so they
apply to the beats of the order tokens after them and to none before. Slice settings take effect in the slice between
the invocations dispatched before the packet and those after it. Spill region settings are applied only when every
queue and ring is empty and no AXI transaction is outstanding: ``cmd_ready`` stays low from the cycle the word is seen
until then. A shader core that already emits the next invocation does not block this, because the invocation's beats
wait at the emit port for its token.

``cmd_ready`` is also low while the primitive-order queue is full (256 tokens), while a slice cannot take a setting
(one pending setting per slice), and while the status queue is full for ``SENSOR_READ`` and ``REG_READ``.

Status link
-----------

Status words wait in a queue of four. Bits 63 to 60 hold the kind.

.. list-table::
   :header-rows: 1

   * - kind
     - name
     - fields
     - sent
   * - 1
     - ``REG``
     - [47:40] register address, [31:0] value
     - for ``REG_READ``
   * - 2
     - ``READING``
     - [11:0] reading, [31:16] number of readings captured since reset
     - for ``SENSOR_READ``, and for each new reading while reporting is on
   * - 3
     - ``SO_STATUS``
     - [31:0] write offset in beats, [55:32] primitives dropped since the last streamout setting
     - for ``SO_REPORT``, when the merger pops it

A new reading that finds the queue full is not sent; it can still be read by ``SENSOR_READ``. An ``SO_REPORT`` stops
the merger until the queue has room. ``sts_ready`` held low therefore stops, in turn, the merger at its next
``SO_REPORT`` and the command decoder at its next ``REG_READ`` or ``SENSOR_READ``; no status word is lost or
reordered except readings that are not sent.

Registers
---------

Registers are read by ``REG_READ``. Counters are 32 bits, count from zero after reset and wrap.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - value
   * - 4n + 0
     - ``slice_ring_strips``
     - strips of slice n that went to the ring
   * - 4n + 1
     - ``slice_spill_strips``
     - strips of slice n that were spilled
   * - 4n + 2
     - ``slice_overlong``
     - strips of slice n split at the maximum strip length
   * - 4n + 3
     - ``slice_invocations``
     - invocations of slice n completed at its emit port
   * - 0x10
     - ``rast_beats``
     - beats sent to the rasterizer
   * - 0x11
     - ``so_dropped``
     - primitives dropped by the streamout copy since the last streamout setting
   * - 0x12
     - ``so_offset``
     - streamout write offset in beats
   * - 0x13
     - ``axi_errors``
     - B and R responses other than OKAY
   * - 0x14
     - ``cmd_errors``
     - command words with an unknown operation
   * - 0x15
     - ``sensor_reading``
     - [11:0] last captured reading, [31:16] readings captured
   * - 0x16
     - ``idle``
     - [0] order queue empty, [1] merger idle, [5:2] slice n idle, [6] spill path idle, [7] no AXI transaction
       outstanding

Other addresses read as zero.

Streamout
---------

While streamout is enabled, the merger copies every vertex it sends in API order (also while the rasterizer is
disabled) to the streamout buffer, at byte address base + 32 x offset, and advances the offset by the strip's vertex
count when the strip closes. A strip fits if offset + count is at most the size. The copy of a strip is written as its
vertices pass, provisionally, as far as the buffer reaches; if the closed strip does not fit, the offset stays, the
primitive is counted as dropped, and every later strip is dropped and counted until a streamout setting or
``DRAW_CTRL`` arrives. Bytes at or beyond the final offset are undefined. The offset and the count are reported by
``SO_REPORT`` and in registers.

Spill regions
-------------

Slice n's spill region is a circular buffer of ``SPILL_SIZE`` lines from ``SPILL_BASE``. A spilled strip of c vertices
takes ceil(c / 2) lines from the region's write pointer, vertex 2k in the low half of line k and 2k+1 in the high half.
The next spilled strip starts on a new line. A line is free again once the merger has taken its vertices from the
readback buffer. The slice receives spill credit only while its region has a free line for each beat that credit
covers; with ``SPILL_SIZE`` 0 a slice never spills and waits for ring space. A region holds at least 16 lines, so a
strip of the maximum length always fits an empty region and can complete; a size from 1 to 15 is taken as 16. Memory outside the regions and the
streamout buffer is never written.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ring read and ring write to one bank in one cycle
     - the read goes first; the write waits in the hold register and is written in a later cycle, and a read of the held
       beat is served from the hold register; neither stream loses a cycle
   * - spill write of a line and its readback
     - the read is issued only after that line's B response has arrived
   * - state token against beats in flight
     - the token takes effect between the beats of the order token before it and those of the order token after it
   * - slice setting against an invocation already emitting
     - the setting applies from the first invocation dispatched after it; an invocation that started earlier keeps
       the old setting
   * - spill region setting against traffic
     - applied only when the subsystem is idle
   * - streamout and spill writes on the W channel
     - whole bursts alternate in the order their addresses were issued, without an idle cycle between bursts; the order
       between a spill line and a streamout burst is free
   * - readback reads of different slices
     - order between slices is free; within a slice, lines are read in region order
   * - ``REG_READ`` and an event counter in the same cycle
     - the value read is the count before that cycle's event

Reset
-----

``rst_n`` low clears, asynchronously, the enable of every port: ``emitN_ready``, ``rast_valid``, ``axi_awvalid``,
``axi_wvalid``, ``axi_arvalid``, ``axi_bready``, ``axi_rready``, ``cmd_ready`` and ``sts_valid`` fall in the cycle
``rst_n`` falls. Every control register, in the top and in the slices, is reset synchronously while the synchronized
reset is asserted. Data registers that are read only under a valid flag are not reset. After ``rst_n`` rises, the reset synchronizer releases in two cycles and the distribution pipeline
in four more; the port enables are set one cycle after the last stage, seven cycles after the release. The minimum
length of ``rst_n`` low is 8 cycles of ``clk``, which covers the synchronizer, the distribution pipeline and one edge
through every clock gate, since each gate is open while its local reset is asserted.

The far side of every port is reset with ``rst_n``: the shader groups' emit ports and the invocations running in them,
the front end's command and status ports, the rasterizer's receiving port, whose credits return to 16, and the AXI
interconnect port (``rst_n`` is its ARESETn). No response from before a reset arrives after it. The L2's memory
contents are not reset. No port accepts a transfer while the logic behind it is in reset, and a transfer offered in the
first cycle after the port enable is set is taken as in any other cycle.

Settings return to their reset values: maximum strip length 32, spill regions of size 0 at base 0, streamout disabled
with base, size and offset 0, rasterizer enabled, sensor disabled with trim 0 and reporting off.

Slice partition ports (gsr_slice)
---------------------------------

Every slice output comes from a register, and every slice input is captured in a register before use, so the
partition's port budgets need no logic on either side of the boundary.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - clock; reset from the top's distribution pipeline, synchronous, low active
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2
     - the slice's two scan chains
   * - ``emit_valid``, ``emit_ready``, ``emit_data``, ``emit_cut``, ``emit_end``, ``emit_empty``
     - in, out, in
     - 1, 1, 256, 1, 1, 1
     - emit beats from the top's emit input register
   * - ``out_valid``
     - out
     - 1
     - a beat on the output bus
   * - ``out_spill``
     - out
     - 1
     - 1 for a spilled beat to the spill write combiner, 0 for a ring beat to the merger
   * - ``out_last``
     - out
     - 1
     - last vertex of its strip
   * - ``out_data``
     - out
     - 256
     - vertex
   * - ``mrg_grant``
     - in
     - 1
     - pulse: the merger grants this slice an order token
   * - ``mrg_count``
     - in
     - 12
     - invocations of the granted token, with ``mrg_grant``
   * - ``mrg_read``
     - in
     - 1
     - one read allowance for this cycle
   * - ``mrg_skip``
     - in
     - 1
     - pulse: the merger has taken the spilled strip at the head of the slice's read order
   * - ``desc_start``
     - out
     - 1
     - a strip has started; ``desc_spill`` gives its tier
   * - ``desc_spill``
     - out
     - 1
     - tier of the starting strip, 1 for spilled
   * - ``desc_close``
     - out
     - 1
     - the strip has closed; ``desc_count`` and ``desc_cut`` describe it
   * - ``desc_count``
     - out
     - 6
     - vertices in the closed strip, 0 for an empty invocation
   * - ``desc_cut``
     - out
     - 1
     - the closed strip ended with a cut; 0 when it ended its invocation
   * - ``spl_credit``
     - in
     - 1
     - pulse: one beat of spill credit from the combiner
   * - ``cfg_valid``, ``cfg_ready``
     - in, out
     - 1
     - an ordered configuration message from the command decoder
   * - ``cfg_kind``
     - in
     - 1
     - 0: ``cfg_data`` more invocations have been decoded for this slice; 1: maximum strip length ``cfg_data[5:0]``
   * - ``cfg_data``
     - in
     - 12
     - count or setting
   * - ``stat_sel``
     - in
     - 2
     - counter select: ring strips, spilled strips, overlong strips, invocations
   * - ``stat_value``
     - out
     - 32
     - the selected counter, two cycles after ``stat_sel``
   * - ``stat_idle``
     - out
     - 1
     - ring empty, no strip open, descriptor queue empty and no spilled beat waiting

Order of the slice's messages
-----------------------------

The slice's read order is its descriptor order: strips in the order they started. Under a grant of k invocations the
slice walks its read order from the first strip of the next ungranted invocation to the end of the k-th invocation.

- A ring strip at the head is read one beat for each allowance that finds an unread, written beat. The read is issued
  in the cycle after ``mrg_read`` is captured, and the beat is on ``out_`` two cycles after the read is issued. An
  allowance that finds no such beat is dropped, and no beat comes for it.
- A ring strip is finished when it has closed and all its beats have been read; a strip of count 0 is finished when
  it closes. The head then moves on.
- A spilled strip at the head is finished when ``mrg_skip`` arrives. A ``mrg_skip`` and a ``mrg_read`` in one cycle
  are applied in that order.
- The grant ends when the k-th invocation's last strip is finished. Allowances outside a grant are dropped.

``desc_start`` for a strip is sent no later than the cycle in which its first beat can be read, and ``desc_close`` no
later than the cycle in which its last beat can be read. Both may come in one cycle. The merger keeps, for each
slice, the strips that have started and not finished, in order, so it knows the next source before a strip ends.

Spilled beats leave on ``out_`` with ``out_spill`` high, one for each credit, in the cycles the output bus carries no
ring beat. Ring beats have priority.

Interface
=========

LUARCA-GSR has one clock, ``clk``, and one reset, ``rst_n``. Every port is sampled or launched on the rising edge of
``clk``. A transfer on a valid/ready port takes place in a cycle in which both are high. A valid input, once high,
stays high with its data unchanged until the transfer, and the data is free while valid is low. Widths are in bits, and
a beat is 256 bits (32 bytes). Byte addresses are 40 bits.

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
     - core clock, any frequency from 100 MHz to 1.0 GHz in mode ``func``, 100 MHz in mode ``shift``
   * - ``rst_n``
     - in
     - 1
     - reset, low active, asserted asynchronously, released through the reset synchronizer
   * - ``test_mode``
     - in
     - 1
     - 1 bypasses the reset synchronizer, so that ``rst_n`` controls reset directly, 0 in functional use
   * - ``scan_en``
     - in
     - 1
     - 1 shifts the scan chains and opens every clock gate, 0 in functional use
   * - ``scan_in``
     - in
     - 12
     - chain inputs, bits 2n and 2n+1 for slice n and bits 8 to 11 for the top's own chains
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
     - the subsystem takes the beat, from a register
   * - ``emitN_data``
     - in
     - 256
     - vertex attributes
   * - ``emitN_cut``
     - in
     - 1
     - last vertex of a strip whose invocation continues
   * - ``emitN_end``
     - in
     - 1
     - last beat of the invocation, which ends the strip as well
   * - ``emitN_empty``
     - in
     - 1
     - the beat carries no vertex, only with ``emitN_end`` for an invocation without output
   * - ``rast_valid``
     - out
     - 1
     - one vertex to the rasterizer, using one credit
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
     - the command decoder takes the word, from a register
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

Every output comes from a register, and every valid and ready output is further gated by its port's enable (see
`Reset`_). Inputs are captured in registers before any logic other than the enable gating and the handshake with a
registered ready.

The lowest frequency of ``clk`` is set by the sensor crossing alone, because the sensor's valid strobe of one 20 ns
conversion clock period must meet a ``clk`` edge with setup and hold, and the reading is captured up to three cycles
after the strobe rises, before the next conversion can change it 40 ns after that rise.

Emit ports
----------

Each shader group sends the beats of its invocations in dispatch order. A strip is the run of beats up to and including
a beat with ``emitN_cut`` or ``emitN_end``. An invocation is the run of beats up to and including a beat with
``emitN_end``. An invocation without output sends exactly one beat with ``emitN_end`` and ``emitN_empty``. Its data is
ignored, and it reaches neither the rasterizer nor memory.

``emitN_empty`` without ``emitN_end``, and ``emitN_cut`` with ``emitN_end``, are protocol errors. Such a beat is taken
as a vertex with ``emitN_end`` only. A beat with ``emitN_end`` and ``emitN_empty`` and without ``emitN_cut`` carries no
vertex when it starts a strip, also after a cut, and is taken as a vertex with ``emitN_end`` when it continues a strip.

A beat is held in these cases:

- while the port enable is clear, during reset and for seven cycles after it (five with ``test_mode`` high),
- at the first beat of an invocation whose ``ORDER`` word the command decoder has not yet passed to the slice,
- at the first beat of a strip while 64 strips of the slice, strips of count 0 included, have started and are not
  yet finished in its read order (`Order of the slice's messages`_),
- at the first beat of a strip while neither tier can take it (the ring lacks the maximum strip length and the
  slice has no spill credit),
- inside a spilled strip while the slice has no spill credit or its output bus is busy with ring beats.

The first two rules act at the port, where ``emitN_ready`` is low while they hold. The last three, on 64 strips, on
the tiers and inside a spilled strip, act on the beat at the head of the slice's input queue. A port can therefore take
up to four more beats, the held beat and three behind it, which wait in the emit input register and the slice's input
queue.

Because of the second rule a shader core may emit before the front end's ``ORDER`` word arrives, and its beats wait at
the port. Nothing else ties the emit ports to the command link. A port takes one beat per cycle while none of the
rules holds. After an ``ORDER`` word that an invocation's first beat waited for, the port can lose two cycles after the
invocation's fourth beat, because the slice adds the invocation a few cycles after the emit input register has
counted it, and the first beat waits at the head of the slice's input queue until then.

A strip that reaches the slice's maximum strip length is closed at that vertex, so the next beat starts a new strip.
The rasterizer sees ``rast_last`` at that vertex, and when the vertex has neither ``emitN_cut`` nor ``emitN_end`` the
slice counts a split in ``slice_overlong``. For example, with a maximum length of 4, an invocation of twelve vertices
and a last beat with ``emitN_end`` and ``emitN_empty`` gives the rasterizer three strips of four vertices, the last
beat closes a strip of count 0, and ``slice_overlong`` reads 3.

Rasterizer port
---------------

The subsystem sends a beat only while it holds a credit. It holds 16 credits after reset, and ``rast_credit`` high in a
cycle returns one. Beats arrive in API order, which is order tokens in command order, within a token the invocations of
its slice in dispatch order, and within an invocation each strip's vertices in emit order. ``rast_last`` marks the last
vertex of every strip. No beat is sent for an empty invocation. While the rasterizer is disabled by a state token,
beats are not sent and no credit is used, and the streamout copy is unaffected.

AXI4 master
-----------

The master uses INCR bursts of 32-byte beats (``axi_awsize`` and ``axi_arsize`` are 5, ``axi_awburst`` and
``axi_arburst`` are 1) and never crosses a 64-byte line. It issues bursts of one or two beats, and every write strobe
is set.

.. list-table::
   :header-rows: 1

   * - traffic
     - ID
     - bursts
   * - spill write, slice n
     - n
     - two beats for a full line, one beat at the line's start for a strip's odd last vertex, whose line keeps its
       high half unwritten
   * - readback read, slice n
     - n
     - two beats, one line (``axi_arlen`` 1)
   * - streamout write
     - 4
     - two beats when two consecutive vertices fill an aligned line and the second has reached the streamout buffer
       when the first is sent, else one beat for each vertex

Write data follows the order of the write addresses. The W data of a burst may be sent before its address, by up to
five bursts, as AXI4 allows. The W channel sends the next burst's first beat in the cycle after the previous
``axi_wlast`` when it has one. At most 255 writes are outstanding. Reads and writes of one slice's spill region use
that slice's ID. AXI keeps the writes of one ID in order and the reads of one ID in order, but does not order a read
against a write. A line of a spill region is read only after the B response of every write to it has arrived, and this
rule alone keeps the data read back right.

The master accepts every B and R beat in the cycle it is offered (``axi_bready`` and ``axi_rready`` are high while the
port is enabled). A response with ``resp`` other than OKAY is counted in register ``axi_errors`` and otherwise treated
as OKAY.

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
     - order token, the slice's next invocations in that count come next in API order. A count of 0 has no effect
   * - 2
     - ``SLICE_LIMIT``
     - [57:56] slice, [5:0] maximum strip length (1 to 32)
     - slice setting, applied at the slice's next invocation in dispatch order. 0 and 33 to 63 are taken as 32
   * - 3
     - ``SPILL_BASE``
     - [57:56] slice, [39:6] base line address
     - spill region setting, applied when the subsystem is idle
   * - 4
     - ``SPILL_SIZE``
     - [57:56] slice, [15:0] size in 64-byte lines (0, or 16 to 65535)
     - spill region setting, applied when idle. 0 disables spilling for the slice, and 1 to 15 are taken as 16
   * - 5
     - ``SO_BASE``
     - [39:5] base beat address
     - state token, streamout buffer base. Clears the overflow state and the dropped count
   * - 6
     - ``SO_SIZE``
     - [31:5] size in beats of 32 bytes
     - state token, streamout buffer size. Clears the overflow state and the dropped count
   * - 7
     - ``SO_OFFSET``
     - [31:5] write offset in beats
     - state token, streamout write offset. Clears the overflow state and the dropped count
   * - 8
     - ``DRAW_CTRL``
     - [0] streamout enable, [1] rasterizer enable
     - state token, draw settings. Clears the overflow state
   * - 9
     - ``SO_REPORT``
     - none
     - state token, report the dropped count and the write offset on the status link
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
   * - 13
     - ``SENSOR_LIMIT``
     - [11:0] threshold, [16] alert enable
     - temperature alert settings, applied at once. Clears the alert (`Temperature alert`_)

Other operations (0, 14 and 15) are ignored and counted in register ``cmd_errors``.

State tokens enter the primitive-order queue between order tokens and take effect when the merger pops them, so they
apply to the beats of the order tokens after them and to none before. Slice settings take effect in the slice between
the invocations dispatched before the packet and those after it. Spill region settings are applied only when every
queue and ring is empty and no AXI transaction is outstanding. ``cmd_ready`` stays low from the cycle the word is seen
until then. A shader core that already emits the next invocation does not block this, because the invocation's beats
wait at the emit port for its ``ORDER`` word.

The command decoder takes at most one word every three cycles. It looks at the operation of the word at the port before
it raises ``cmd_ready``, and takes the word only when what the word needs is free. A word that cannot be passed on
therefore waits at the port with ``cmd_ready`` low, and the words behind it wait as well. An ``ORDER`` or state token
waits while the primitive-order queue is full (256 tokens) and the decoder already holds one more, an ``ORDER`` or
``SLICE_LIMIT`` while the slice has not taken its previous message (the slice takes an invocation count at most every
four cycles and holds a setting until it applies), a spill region word until the subsystem is idle, and ``SENSOR_READ``
and ``REG_READ`` while the status queue has no room. The first word after reset is taken without this wait. A
``REG_READ`` or ``SENSOR_READ`` word that directly follows another can be taken before the place of that one is counted,
and it then waits in the decoder with ``cmd_ready`` low until the status queue has room.

Status link
-----------

Status words wait in a queue of four. Bits 63 to 60 hold the kind, and bits not listed are zero.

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
     - [31:0] write offset in beats, [55:32] primitives dropped since the last ``SO_BASE``, ``SO_SIZE`` or
       ``SO_OFFSET``
     - for ``SO_REPORT``, when the merger pops it
   * - 4
     - ``ALERT``
     - [11:0] reading, [12] deferred, [31:16] number of readings captured since reset
     - for the reading that sets the temperature alert, and with [12] set after a held ``ALERT`` word when the alert
       was set while that word waited (`Temperature alert`_)

One of the four places is kept for an ``ALERT`` word, and ``REG``, ``READING`` and ``SO_STATUS`` words share the other
three. Places among the three are reserved for ``REG_READ`` and ``SENSOR_READ`` answers when the decoder passes the
requests on. The decoder passes a request on while at most two of the three places are occupied or reserved and no
``SO_STATUS`` word waits for a place. An ``SO_STATUS`` word or a reported reading enters only when at most two of the
three are occupied or reserved after it, counting a request that the decoder passes on in the same cycle, so these
words alone take two places at most and an answer can have the third. The one exception is an ``SO_STATUS`` word
that waits. Because no request is passed on while it waits, it enters as soon as the three places are not all
occupied or reserved, and it can take the third. Register reads offered back to back therefore cannot keep it out,
and with ``sts_ready`` high it waits only until the answers already requested have left.

A reported reading that finds no free place beyond the reserved ones is not sent, and can still be read by
``SENSOR_READ``. A reported reading that waits to enter the queue is replaced by a newer one, and a word in the queue
never changes. An ``SO_REPORT`` stops the merger until the status encoder can take the report. ``sts_ready`` held low
therefore stops, in turn, the merger at its next ``SO_REPORT`` and the command decoder at its next ``REG_READ`` or
``SENSOR_READ``. No status word is lost or reordered except reported readings. An ``ALERT`` word never waits for a
place, also while ``sts_ready`` is low and the three shared places are taken, and it is never dropped.

Registers
---------

Registers are read by ``REG_READ``. Counters are 32 bits, count from zero after reset and wrap. A register read
returns the value that the register held in one cycle between the transfer of the ``REG_READ`` word and the transfer of
its ``REG`` word.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - value
   * - 4n + 0
     - ``slice_ring_strips``
     - strips of slice n with at least one vertex that went to the ring
   * - 4n + 1
     - ``slice_spill_strips``
     - strips of slice n that were spilled
   * - 4n + 2
     - ``slice_overlong``
     - splits of strips of slice n at the maximum strip length
   * - 4n + 3
     - ``slice_invocations``
     - invocations of slice n ended at its emit port
   * - 0x10
     - ``rast_beats``
     - beats sent to the rasterizer
   * - 0x11
     - ``so_dropped``
     - primitives dropped by the streamout copy since the last ``SO_BASE``, ``SO_SIZE`` or ``SO_OFFSET``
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
   * - 0x17
     - ``sensor_alert``
     - [11:0] alert threshold, [16] alert enable, [17] alert set

Other addresses, and bits not listed, read as zero.

Streamout
---------

While streamout is enabled, the merger copies every vertex it sends in API order (also while the rasterizer is
disabled) to the streamout buffer, at byte address base + 32 x offset, and advances the offset by the strip's vertex
count when the strip closes. A strip fits if offset + count is at most the size. The copy of a strip is written as its
vertices pass, provisionally, as far as the buffer reaches. If the closed strip does not fit, the offset stays, the
primitive is counted as dropped, and every later strip is dropped and counted until a state token other than
``SO_REPORT`` takes effect. Strips without vertices are never counted as dropped. Bytes at or beyond the final offset
are undefined. The offset and the count are reported by ``SO_REPORT`` and in registers.

Spill regions
-------------

Slice n's spill region is a circular buffer of ``SPILL_SIZE`` lines from ``SPILL_BASE``. A spilled strip of c vertices
takes ceil(c / 2) lines from the region's write pointer, vertex 2k in the low half of line k and 2k+1 in the high half.
The next spilled strip starts on a new line. A line is free again once the merger has taken its vertices from the
readback buffer.

Spill credit is given against free lines of the region. Each credit reserves a line, the beat that fills a line's high
half uses the reservation of its low half, and the region's write pointer wraps at its size. A slice is given one
credit whenever it holds none and its region has a free line, and a slice that spills often holds up to eight. A
slice that holds no credit while its open spilled strip has filled only the low half of a line is given the credit
for the high half even when every line is taken, because that beat needs no new line. A region holds at least 16
lines, so a strip of the maximum length always fits an empty region and can complete. With
``SPILL_SIZE`` 0 no credit is given, and a strip that the ring cannot take waits for ring space.

A spill region setting takes back every credit that the slices hold, so each new region starts with all its lines
free, and a slice whose region is set to size 0 holds no credit after the setting. The setting is applied only when
the subsystem is idle, so no spilled strip is open then. Memory outside the regions and the streamout buffer is never
written.

Temperature alert
-----------------

The status encoder compares every reading that the sensor interface captures with the alert threshold. While the
alert is enabled, a reading at or above the threshold sets the alert, and the reading that sets it sends one
``ALERT`` word. A reading below the threshold clears the alert, and so does every ``SENSOR_LIMIT`` word, so that the
next reading at or above the threshold sends again. Crossings while an ``ALERT`` word waits on the status link are
reported together by one more word. The readings are those that ``SENSOR_READ`` and ``READING`` words return, with
the sensor's trim applied. While the sensor is disabled no reading is captured, and the alert stays as it is.

A ``SENSOR_LIMIT`` word needs nothing to be free, so the decoder takes it without a wait of its own, as it takes a
``SENSOR`` word. Like every command word it waits at the port behind an earlier word that waits for a status place
or for idle (`Command link`_), and readings are compared with the old settings until it is taken. An ``ALERT`` word
raised before the ``SENSOR_LIMIT`` word is taken is still sent, even when its reading is below the new threshold or
the alert is now disabled, and the front end can tell it from the settings that it wrote last.

A reading is captured in the cycle in which the sensor interface loads it, and it is compared with the threshold in
the next cycle. The ``ALERT`` word takes the place kept for it in the status queue (`Status link`_). The cycles of an
``ALERT`` word that finds the queue empty and ``sts_ready`` high are these, with the capture in cycle c and a
``SENSOR_LIMIT`` word transferred in cycle T:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - cycle
     - event
   * - c
     - the reading is captured
   * - c + 1
     - the reading is compared, and a hit sets the alert
   * - c + 2
     - the ``ALERT`` word is written into the queue, or in c + 3 when an answer is written in c + 2
   * - c + 3
     - the word is on ``sts_data`` with ``sts_valid`` high
   * - T
     - the ``SENSOR_LIMIT`` word is transferred, and a reading captured in T or earlier is compared with the old
       settings
   * - T + 1
     - the decoder applies the word, and a reading captured in T + 1 or later is compared with the new settings
   * - T + 2
     - the new settings show in ``sensor_alert``, and the alert is cleared unless the reading compared in that
       cycle sets it

Status words leave in the order in which they enter the queue. An ``ALERT`` word that enters in the same cycle as an
``SO_STATUS`` word or a reported reading goes first. The ``ALERT`` word of a reading therefore comes before that
reading's reported ``READING`` word, and it follows that:

- a ``REG`` word of ``sensor_alert`` that shows the alert set comes after the ``ALERT`` word of that alert, or, for an
  alert set while an ``ALERT`` word was held, after the held word,
- the words that carry a reading count (``READING``, ``ALERT``, and ``REG`` words of ``sensor_reading``) never carry a
  smaller count than a word before them, counted modulo 65,536. The count is 16 bits wide and wraps, unlike
  the 32-bit counters of `Registers`_.

An ``SO_STATUS`` word that waits in the encoder's holding register for a place is not yet in the queue, so an
``ALERT`` word raised later can leave before it. ``REG`` words carry values sampled after their request, so an
``ALERT`` word that comes before a ``REG`` word agrees with it.

At most one ``ALERT`` word is in the queue. A word is held from the cycle after its reading's capture until its
transfer on the status link. While it is held the alert still follows every reading and every ``SENSOR_LIMIT`` word,
and ``sensor_alert`` shows it, but a reading that sets the alert sends no word at once. The crossing is remembered
instead, and in the cycle in which the held word is transferred one more ``ALERT`` word is raised, with [12] set. It
enters the queue one or two cycles later and carries the reading and count of that cycle, which can lie below the
threshold when the temperature has fallen again since the crossing. Any number of crossings during one hold give one
such word, and it is sent also when a ``SENSOR_LIMIT`` word has changed the settings since the crossing. A reading
compared in the cycle of the transfer counts as one during the hold. ``sts_ready`` held low therefore holds back one
``ALERT`` word in the queue and one remembered crossing.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a reading captured close to a ``SENSOR_LIMIT`` word
     - a reading captured up to the cycle in which the word is transferred is compared with the old settings, and
       the alert that it may set is cleared by the word, while its ``ALERT`` word is still sent. A reading captured
       later is compared with the new settings
   * - an ``ALERT`` word and an ``SO_STATUS`` word or a reported reading ready in one cycle
     - the ``ALERT`` word enters first, and the other word one cycle later if its place is still free
   * - an ``ALERT`` word and an answer ready in one cycle
     - the answer enters first into its reserved place, and the ``ALERT`` word in the next cycle
   * - a reading at or above the threshold while an ``ALERT`` word is held
     - the alert is set if it was clear or was cleared by a ``SENSOR_LIMIT`` word, and one ``ALERT`` word with
       [12] set follows the held word
   * - ``REG_READ`` of ``sensor_alert`` while a reading is captured
     - the value of one cycle between the two transfers, as given in `Registers`_

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ring read and ring write to one SRAM pair in one cycle
     - the read goes first, and the write waits in the hold register and is written in the next cycle. The read
       pointer reaches the held address two cycles later at the earliest, so neither stream loses a cycle
   * - spill write of a line and its readback
     - the read is issued only after that line's B response has arrived
   * - state token against beats in flight
     - the token takes effect between the beats of the order token before it and those of the order token after it
   * - slice setting against an invocation already emitting
     - the setting applies from the first invocation dispatched after it, and an invocation that started earlier
       keeps the old setting
   * - spill region setting against traffic
     - applied only when the subsystem is idle
   * - spill region setting while a slice holds spill credit
     - the slice drops the credit, and the new region starts with every line free
   * - streamout and spill writes on the W channel
     - whole bursts, in the order their addresses were issued, without an idle cycle between bursts. When both wait
       they alternate, and the order between a spill line and a streamout burst is otherwise free
   * - readback reads of different slices
     - order between slices is free, and within a slice lines are read in region order
   * - ``REG_READ`` of a counter while events occur
     - the value of one cycle between the two transfers, as given in `Registers`_

Reset
-----

``rst_n`` low clears, asynchronously, the enable of every port. ``emitN_ready``, ``rast_valid``, ``axi_awvalid``,
``axi_wvalid``, ``axi_arvalid``, ``axi_bready``, ``axi_rready``, ``cmd_ready`` and ``sts_valid`` fall in the cycle
``rst_n`` falls, and the handshake inputs of each port are ignored while its enable is clear. Every control register,
in the top and in the slices, is reset synchronously while the synchronized reset is asserted. Data registers that are
read only under a valid flag are not reset.

After ``rst_n`` rises, the reset synchronizer releases in two cycles and the distribution pipeline in four more, and
the port enables are set one cycle after the last stage, seven cycles after the release. With ``test_mode`` high the
synchronizer is bypassed and the enables are set five cycles after the release. The minimum length of ``rst_n`` low is
8 cycles of ``clk``. It covers the four cycles in which the reset reaches the last distribution stage before any
enable could be set again, and one edge through every clock gate, since each gate is open while its local reset is
asserted.

The far side of every port is reset with ``rst_n``. This includes the shader groups' emit ports and the invocations
running in them, the front end's command and status ports, the rasterizer's receiving port, whose credits return to
16, and the AXI interconnect port (``rst_n`` is its ARESETn). No response from before a reset arrives after it. The
L2's memory contents are not reset. No port accepts a transfer while the logic behind it is in reset, and a transfer
offered in the first cycle after the port enable is set is taken, except the first beat of an invocation at an emit
port, which waits for its ``ORDER`` word. ``cmd_ready`` is high in that cycle, so the first word after a reset is
taken without the check of its operation, because everything that a word can need is free after a reset.

Settings return to their reset values: maximum strip length 32, spill regions of size 0 at base 0, streamout disabled
with base, size and offset 0, rasterizer enabled, sensor disabled with trim 0 and reporting off, and the temperature
alert disabled with threshold 0xFFF. Counters and the sensor reading return to 0. The alert and a remembered crossing
are cleared, and the words in the status queue, an ``ALERT`` word included, are lost, as the front end's status port
is reset as well.

Slice partition ports (gsr_slice)
---------------------------------

Every slice output comes from a register, and every slice input is captured in a register before use, so the
partition's port budgets need no logic on either side of the boundary. ``emit_valid`` and ``cfg_valid`` meet only the
slice's registered ready on the way to their registers.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - clock, and the reset from the top's distribution pipeline, synchronous and low active, whose last stage is a
       register inside the slice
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
     - emit beats from the top's emit input register. ``emit_ready`` is high for the next cycle only when every beat
       that the slice's two-entry input queue holds at the start of this cycle leaves in it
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
     - pulse, the merger grants this slice the invocations of an order token
   * - ``mrg_count``
     - in
     - 12
     - invocations granted, read with ``mrg_grant``
   * - ``mrg_read``
     - in
     - 1
     - one read allowance for this cycle
   * - ``mrg_skip``
     - in
     - 1
     - pulse, the merger has taken the next spilled strip in the slice's read order
   * - ``desc_start``
     - out
     - 1
     - a strip has started, and ``desc_spill`` gives its tier
   * - ``desc_spill``
     - out
     - 1
     - tier of the starting strip, 1 for spilled
   * - ``desc_close``
     - out
     - 1
     - the strip has closed, and ``desc_count`` and ``desc_cut`` describe it
   * - ``desc_count``
     - out
     - 6
     - vertices in the closed strip, 0 for an empty invocation
   * - ``desc_cut``
     - out
     - 1
     - the closed strip ended with a cut or a split, 0 when it ended its invocation. For an empty invocation
       (``desc_count`` 0), 1 when it joined the slice's descriptor entry before it
   * - ``spl_credit``
     - in
     - 1
     - pulse, one beat of spill credit from the combiner
   * - ``spl_clear``
     - in
     - 1
     - pulse, drop every spill credit held, sent once at each spill region setting. A ``spl_credit`` captured in the
       cycle before is dropped as well
   * - ``cfg_valid``, ``cfg_ready``
     - in, out
     - 1
     - an ordered configuration message from the command decoder. ``cfg_ready`` takes at most one message every four
       cycles and is low while a setting is pending
   * - ``cfg_kind``
     - in
     - 1
     - 0 for ``cfg_data`` more invocations decoded for this slice, 1 for maximum strip length ``cfg_data[5:0]``
   * - ``cfg_data``
     - in
     - 12
     - count or setting
   * - ``stat_sel``
     - in
     - 2
     - counter select, 0 to 3 for ring strips, spilled strips, splits and invocations
   * - ``stat_value``
     - out
     - 32
     - two cycles after ``stat_sel``, the selected counter as it was one cycle after ``stat_sel``
   * - ``stat_idle``
     - out
     - 1
     - input queue empty, no strip open, no strip queued, ring and hold register empty and no read in flight

Order of the slice's messages
-----------------------------

The slice's read order is its descriptor order, the strips in the order they started. Grants add up. A strip can be
read once the invocations granted so far include its invocation, and a grant counts from the cycle in which
``mrg_grant`` is captured, so an allowance on ``mrg_read`` in the same cycle can read a newly granted strip.

- A ring strip at the head is read one beat for each allowance that finds a written, unread beat of a granted strip.
  The read is issued in the cycle after ``mrg_read`` and the beat is on ``out_`` three cycles after ``mrg_read``. An
  allowance that finds no such beat is dropped, and no beat comes for it.
- A ring strip is finished when it has closed and all its beats have been read, and a strip of count 0 when it is
  closed and granted at the head. The head then moves on.
- Each ``mrg_skip`` finishes the next spilled strip in read order once that strip has closed and is granted. A skip
  that arrives earlier waits in a count. A ``mrg_skip`` and a ``mrg_read`` in one cycle are applied in that order, so
  the allowance can read the strip behind the skipped one.

``desc_start`` for a strip comes in the cycle after its first beat is taken from the input queue, which is the first
cycle in which that beat can be read, and ``desc_close`` likewise for its last beat. A start and a close in one cycle
describe one strip. The merger keeps, for each slice, the strips that have started and are not yet planned, in order,
so it knows the next source before a strip ends.

Spilled beats leave on ``out_`` with ``out_spill`` high, one for each credit, in the cycles in which the output bus
carries no ring beat. Ring beats have priority.

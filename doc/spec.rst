LUARCA-GSR specification
========================

LUARCA-GSR collects geometry-shader output from four groups of shader cores, holds it in on-chip rings, spills what
does not fit to the L2 over AXI4, and sends the vertices to the rasterizer in API order, with an optional streamout
copy to memory. It runs at 1.0 GHz in ASAP7. The top level ``gsr_top`` holds four copies of the hardened slice
``gsr_slice``, the top's own logic, six SRAMs and the thermal sensor macro. The ports, packets and registers seen from
outside are given in the interface reference (doc/interface.rst); this document gives the structure behind them.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - item
     - value
     - derivation
   * - beat
     - 256 bits
     - one vertex, the width of every data path
   * - ring
     - 1024 beats per slice
     - eight 256x128 SRAMs, paired to 256 bits, 32 KB
   * - ring banks
     - ``RING_BANKS``, 4 (2 allowed)
     - beat address a lives in bank a mod ``RING_BANKS``
   * - descriptor queue
     - 64 strips per slice
     - one 64x28 SRAM; 18 of 28 bits used
   * - maximum strip length
     - 1 to 32, default 32
     - ``SLICE_LIMIT``; 6-bit counts
   * - order queue
     - 256 tokens of 64 bits
     - two 128x64 register files, one read and one write a cycle
   * - spill line
     - 64 bytes, two beats
     - the combiner's and readback buffer's SRAM word is one line (two 64x256 SRAMs side by side)
   * - combiner lines
     - 64
     - 16 for each slice
   * - readback lines
     - 64
     - 8 reserved for each slice, 32 shared
   * - rasterizer credits
     - 16
     - covers the 9-cycle credit loop (allowance, slice, select, output, receiver, credit input)
   * - streamout buffer
     - 8 beats
     - four lines between the merger and the W channel

Descriptor
----------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 9:0
     - start pointer in the ring
   * - 15:10
     - vertex count (0 for an empty invocation)
   * - 16
     - cut: the strip ended with a cut and its invocation continues
   * - 17
     - spill: the strip was spilled
   * - 27:18
     - zero

Pipeline and latency
--------------------

.. list-table::
   :header-rows: 1

   * - cycle
     - register
     - place
   * - 0
     - top emit input register (skid pair, registered ready)
     - spine, under the emit port's column
   * - 1
     - slice input register
     - slice, at its pin edge
   * - 2
     - ring write into the bank of the beat's address
     - slice bank channel
   * - 3
     - ring read of the same beat, at the earliest
     - slice bank channel
   * - 4
     - slice output register
     - slice, at its pin edge
   * - 5
     - merger select register, one of five sources
     - spine, east of the sensor
   * - 6
     - rasterizer output register
     - spine, east end

An unspilled beat without contention reaches the rasterizer output register six cycles after the emit input register,
against the limit of 11. The merger issues read allowances to the granted slice before the beat arrives, so the
grant and the descriptor do not add to the path. No station has been added.

Read allowances
---------------

The merger grants a slice when it pops the slice's order token, and from then on sends it one read allowance
(``mrg_read``) in each cycle in which a place is reserved for a beat. An allowance sent in cycle t is captured by the
slice in cycle t+1, the ring read is issued in t+2, the beat is in the slice output register in t+3 and in the merger
select register in t+4. The merger therefore knows in cycle t+3 whether the allowance was used, and releases the place
of an unused one then. A place is a rasterizer credit (unless the rasterizer is disabled) and, for a draw with
streamout on, a slot of the streamout buffer. Since every allowance holds a place until its beat leaves or is known not
to come, no source sends a beat without a place.

The merger keeps, for each slice, the strips that have started and not finished (tier, and count once closed), as the
slice reports them on ``desc_``. It knows when the current strip ends: a closed ring strip needs exactly as many more
allowances as it has unread beats, since all its beats are written. It then switches, in the next cycle, to the next
source: the readback buffer for a spilled strip, or the slice of the next order token. The readback buffer's read path
has the same four-cycle latency as the slice's, so beats from the two sources meet the select register without a gap.
After the last beat of a spilled strip is requested from the readback buffer, the merger sends ``mrg_skip`` to the
slice, together with the next allowance.

The slice reads only strips of the invocations under the current grant, so a stale allowance never reads a beat of a
later token.

Slice
-----

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - emit input
     - input register, strip and invocation framing, ready generation, the decoded-invocation count
   * - ring write control
     - write pointer, free space, tier decision, bank selection, write hold register
   * - ring banks
     - ``RING_BANKS`` banks over the eight 256x128 SRAMs, two macros side by side for 256 bits
   * - descriptor queue
     - 64x28 SRAM of strip descriptors with head and tail pointers
   * - ring read control
     - cut-through read of the head strip under the grant, bank conflict arbitration
   * - output stage
     - one 256-bit output bus shared by ring reads and spilled beats
   * - configuration and counters
     - the ``cfg_`` message queue, the pending setting, event counters

The tier of a strip is decided when its first beat is accepted. The strip goes to the ring if the free ring space is
at least the maximum strip length; otherwise it is spilled if the slice has spill credit; otherwise the first beat
waits. Only one strip is open at a time, and an open ring strip holds its reservation of the maximum strip length until
it closes, so a ring strip can never overwrite unread beats.

A slice setting received on ``cfg_`` waits in the slice's pending register, tagged with the number of invocations
decoded so far, and is applied when that many invocations have ended at the emit port. ``cfg_ready`` is low while a
setting is pending. The decoded-invocation count also gates the start of every invocation (interface reference,
"Emit ports").

Top
---

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
   * - emit input stage
     - ``gsr_emit_stage`` (four)
     - emit input register as a skid pair with registered ready
   * - command decoder
     - ``gsr_cmd_decoder``
     - command words to tokens, slice messages, spill region and sensor settings, read requests
   * - status encoder
     - ``gsr_status_encoder``
     - status queue, register read multiplexer
   * - primitive-order queue
     - ``gsr_order_queue``
     - 256 tokens in two 128x64 register files, pop port and lookahead port
   * - order merger
     - ``gsr_merger``
     - grants, allowances, five-source select, credits, streamout copy and overflow count
   * - spill readback buffer
     - ``gsr_readback``
     - prefetch of each slice's spill region after its B responses, lookahead over the order queue
   * - spill write combiner
     - ``gsr_spill_combiner``
     - line assembly in two 64x256 SRAMs, spill credit, spill region write pointers
   * - streamout buffer
     - ``gsr_streamout_buffer``
     - eight beats between the merger and the AXI master
   * - AXI4 master
     - ``gsr_axi_master``
     - write arbitration, read issue, response routing
   * - sensor interface
     - ``gsr_sensor_if``
     - enable and trim registers, reading capture
   * - reset and test control
     - ``gsr_reset_ctrl``
     - reset synchronizer, distribution pipeline, port enables

Internal interfaces of the top
------------------------------

Signals are named from the producer's side. Every valid/ready pair transfers when both are high. Flattened arrays keep
slice n at bits [n*W +: W].

.. list-table::
   :header-rows: 1

   * - from
     - to
     - signals
     - meaning
   * - decoder
     - order queue
     - ``tok_valid``, ``tok_ready``, ``tok_data[63:0]``
     - the command word of every ``ORDER`` and state token, unchanged
   * - decoder
     - slices
     - ``cfg_valid[3:0]``, ``cfg_ready[3:0]``, ``cfg_kind[3:0]``, ``cfg_data[47:0]``
     - slice messages
   * - decoder
     - combiner, readback
     - ``spill_base[135:0]`` (34 bits a slice), ``spill_size[63:0]`` (16), ``spill_update``
     - region settings; ``spill_update`` pulses in the cycle they change, and resets the region pointers
   * - decoder
     - sensor interface
     - ``sensor_enable``, ``sensor_trim[7:0]``, ``sensor_report``
     - sensor settings
   * - decoder
     - status encoder
     - ``reg_rd_valid``, ``reg_rd_addr[7:0]``, ``reading_rd_valid``
     - one status word each; sent only while ``sts_room`` is high
   * - status encoder
     - decoder
     - ``sts_room``
     - the status queue has two free entries
   * - order queue
     - merger
     - ``head_valid``, ``head_data[63:0]``, ``pop``
     - the oldest token, shown until popped; ``queue_empty``
   * - order queue
     - readback
     - ``look_req``, ``look_index[7:0]``, ``look_valid``, ``look_data[63:0]``
     - read of the token ``look_index`` places behind the head, answered two cycles later in a cycle without a pop
       read
   * - merger
     - status encoder
     - ``so_rep_valid``, ``so_rep_ready``, ``so_rep_offset[31:0]``, ``so_rep_dropped[23:0]``
     - an ``SO_REPORT`` popped
   * - merger
     - readback
     - ``rb_req``, ``rb_slice[1:0]``, ``rb_last``
     - take the next beat of the slice's spill stream; ``rb_last`` ends the strip, which drops the rest of its line
   * - readback
     - merger
     - ``rb_ready[3:0]``, ``rb_data[255:0]``, ``rb_valid``
     - ``rb_ready[n]``: the next beat of slice n is held; ``rb_data`` is valid in the third cycle after ``rb_req``, as ``out_`` is after ``mrg_read``
   * - merger
     - readback
     - ``desc_*`` copies, ``grant_index``
     - the strips reported by the slices and the position of the merger in the order queue, for the lookahead
   * - merger
     - streamout buffer
     - ``so_valid``, ``so_addr[34:0]``, ``so_data[255:0]``
     - one streamout beat at beat address ``so_addr``; a slot was reserved for it
   * - streamout buffer
     - merger
     - ``so_free``
     - one slot freed
   * - streamout buffer
     - AXI master
     - ``sob_valid``, ``sob_ready``, ``sob_addr[34:0]``, ``sob_len``, ``sob_data[255:0]``, ``sob_last``
     - a burst of one or two beats (``sob_len`` 0 or 1), the address with the first beat
   * - combiner
     - AXI master
     - ``spw_valid``, ``spw_ready``, ``spw_slice[1:0]``, ``spw_addr[34:0]``, ``spw_len``, ``spw_data[255:0]``,
       ``spw_strb[31:0]``, ``spw_last``
     - a spill burst, the address with the first beat
   * - AXI master
     - readback
     - ``spill_done[3:0]``
     - the B response of one spill burst of slice n has arrived
   * - readback
     - AXI master
     - ``rd_valid``, ``rd_ready``, ``rd_slice[1:0]``, ``rd_addr[33:0]``
     - read one line
   * - AXI master
     - readback
     - ``rdat_valid``, ``rdat_slice[1:0]``, ``rdat_data[255:0]``, ``rdat_last``
     - read data, by ID
   * - readback
     - combiner
     - ``line_free[3:0]``
     - one line of slice n's region has been taken by the merger
   * - each unit
     - decoder and status
     - ``queue_empty``, ``merger_idle``, ``stat_idle[3:0]``, ``spill_idle``, ``axi_idle``
     - idle flags for spill region settings and register ``idle``
   * - each unit
     - status encoder
     - ``rast_beats``, ``so_dropped``, ``so_offset``, ``axi_errors``, ``cmd_errors``, ``reading``,
       ``reading_count``, ``reading_new``
     - register values

Clocks, resets and test
-----------------------

There is one clock, ``clk``: 1.000 ns in mode ``func`` and 10.000 ns in mode ``shift``. The sensor's conversion clock
``ts_clk`` (20 ns, on the sensor's ``conv_clk`` pin) is asynchronous to it. The sensor's ``valid`` passes a two-flop
synchronizer, and ``reading`` is captured when the synchronized strobe rises, since the reading is held between
strobes.

``gsr_reset_ctrl`` synchronizes ``rst_n`` in two flops that ``rst_n`` clears asynchronously, and distributes the result
through a pipeline of two stages in the top and two more to and inside each slice. The port enables are flops cleared
asynchronously by ``rst_n`` and set one cycle after the last stage. With ``test_mode`` high the synchronizer is
bypassed. Clock gates are the kit's ICG cell behind ``gsr_clock_gate``, which is open while its local reset is asserted
and while ``scan_en`` is high.

Full scan uses the kit's SDFH flops, swapped in after the floorplan and stitched by placement. Mode ``shift`` holds
``scan_en`` and ``test_mode`` at 1, and mode ``func`` holds both at 0. The synchronizer flops and the port enables are
not scanned.

Floorplan
---------

Each slice is about 220 um by 122 um. Its signal pins are on one long edge, the pin edge, with the output bus at the
end nearest the spine centre and the clock pin in the middle. The eight ring SRAMs stand in a row along the far edge as
four bank pairs, one macro mirrored and one not, with their pin edges facing an 18 um channel that holds the bank's
logic. The rest of the logic and the descriptor SRAM lie in a strip of about 34 um along the pin edge. One third of the
M6 tracks is left free in bands across the slice's whole width.

The top is about 462 um by 314 um. The slices sit in two rows around a horizontal spine about 60 um tall, two on each
side, with a 10 um channel between the two slices of a row.

.. list-table::
   :header-rows: 1

   * - slice
     - position
     - orientation
   * - ``u_slice0``
     - north-west
     - MX
   * - ``u_slice1``
     - south-west
     - R0
   * - ``u_slice2``
     - north-east
     - R180
   * - ``u_slice3``
     - south-east
     - MY

The sensor sits at the die centre in the spine, with a 4 um halo and an M1 to M4 routing blockage over its body. The
merger, order queue, combiner, readback buffer and AXI master lie east and south-east of the sensor, the command decoder
and status encoder at the west end, and the rasterizer output register at the east end. Emit ports are on the north
edge in slice order, the rasterizer port east, AXI south, command and status west.

Design review
=============

The plan was reviewed against the requirements before design work, by reading alone, for faults in normal operation,
at limits, at errors and at mode changes, and against the budgets. A second reading of the plan added cases C1 to C4.
Each finding below is stated with the case that fails, its severity, the fix now in the specification, and the bench
run or flow run that covers it. Bench runs are named by their ``+test`` argument (test plan, "Runs").

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Draw N (strip limit 32, streamout on) is still arriving when draw N+1's packet (limit 4, streamout off) is
       decoded. A slice with 4 free beats takes a 32-beat strip into the ring and overwrites 28 unread beats, and the
       streamout copy stops halfway through draw N.
     - high
     - Merger and AXI settings are state tokens in the order queue and apply when popped. Slice settings apply at the
       slice's next dispatched invocation. Spill regions change only when idle.
     - ``draws``
   * - R2
     - With nothing spilled a slice is written about one beat in four and read every cycle. If the write goes first,
       two banks give 0.75 beat per cycle and four banks 0.92.
     - high
     - The read goes first and the write waits in a one-beat hold register; the held beat and the next lie in
       different banks and are written together.
     - ``pattern`` at the built bank count; the slice unit bench at two and four banks
   * - R3
     - Granting a strip only after its descriptor arrives makes an unspilled beat take nine cycles, and each station
       between slice and merger cost three.
     - high
     - The merger grants the token's slice when it pops the token and sends read allowances before the beat arrives;
       the path is six cycles.
     - ``latency`` (``latency_cycles``)
   * - R4
     - The rasterizer stops taking beats in mid-strip; beats already read from the ring have no credit and no place,
       and are lost or overrun the receiver.
     - high
     - Every read allowance holds a rasterizer credit, and a streamout slot where streamout is on, until its beat
       leaves or is known not to come.
     - ``stalls``
   * - R5
     - For the length of the reset pipeline after ``rst_n`` falls, AXI valids stay high into an interconnect in reset
       and ``emit_ready`` and ``cmd_ready`` accept beats that are then lost.
     - high
     - Each port's valid and ready outputs are gated by an enable that ``rst_n`` clears asynchronously and that is set
       one cycle after the last reset stage behind the port.
     - ``reset``
   * - R6
     - A register behind a clock gate whose enable is a push sees no edge during reset and keeps a stale value.
     - high
     - The clock gate wrapper is open while its local reset is asserted; the minimum reset length includes one edge
       through every gate.
     - ``reset`` (random start, minimum length)
   * - R7
     - With streamout on and nothing spilled the W channel must carry a beat every cycle; an idle W cycle at every
       switch between spill and streamout bursts gives about 0.67 beat per cycle.
     - high
     - Both rates hold with streamout on and off; odd last beats are one-beat bursts with strobes; the arbiter
       switches bursts without an idle cycle; the streamout copy has an eight-beat buffer.
     - ``workload``, ``workload_so``
   * - R8
     - With eight readback lines per slice and a 100-cycle read, a spilled strip longer than 16 beats stalls about 70
       cycles, giving about 0.65 beat per cycle.
     - high
     - A lookahead assigns the 32 shared lines to spilled strips at least 128 beats of merger work ahead.
     - ``workload`` and ``workload_so`` (spilled rate)
   * - R9
     - The sensor's ground was shared with the core beside about 26 mW of SRAMs, and the IR split gave the slice 1% and
       the top 2%.
     - high
     - ``VDD_TS`` and ``VSS`` bumps over the sensor with their own straps; drop plus rise at its pins within 1%; core
       split 0.5% in the slice and 2.5% in the top.
     - the top's IR run, not run yet
   * - R10
     - A circular streamout buffer of 128 beats is overwritten by a draw of 150 vertices, with nothing reported.
     - medium
     - Linear buffer with base, size and offset; the copy stops at the first whole primitive that does not fit,
       counts dropped primitives and reports count and offset.
     - ``so_overflow``
   * - R11
     - The ``emit_ready`` output budget computed with clock insertion added gives between +39 and -33 ps.
     - none
     - Not a fault: port budgets count from the mean clock arrival at the port registers, leaving 420 ps for about
       140 ps of output and wire delay.
     - placed and routed port timing at each level
   * - C1
     - A ``SLICE_LIMIT`` raising the limit waits behind a full order queue while the shader core already emits the
       invocation after it. The slice decides with the old, shorter limit, sends a 32-beat strip to a ring with 10
       free beats, and overwrites unread beats.
     - high
     - The slice receives the count of its decoded invocations on the same ordered path as its settings, and holds
       ``emit_ready`` low at the first beat of any invocation whose token has not been decoded.
     - ``draws`` (limit behind a full queue)
   * - C2
     - A spill region packet waits for idle while an invocation dispatched behind it fills a ring; that ring can only
       drain under the invocation's token, which waits behind the packet, so the subsystem hangs.
     - high
     - The same emit gating keeps every invocation behind the packet out of the rings.
     - ``draws`` (spill region change under load)
   * - C3
     - The shader cores' emit ports were not reset with ``rst_n``; after a reset the remaining vertices of an old
       invocation are matched to the first new token, and every later invocation of that slice is one token late.
     - high
     - The emit ports and the invocations running in them are reset with ``rst_n``, like the other ports' far sides.
     - ``reset`` (reset in mid-invocation)
   * - C4
     - Streamout must drop a strip that does not fit, but a cut-through strip is forwarded before its count is known.
     - medium
     - An open strip is written provisionally within the buffer's bounds; the offset advances only when it closes
       and fits; bytes beyond the final offset are undefined.
     - ``so_overflow`` (cut-through strip)

Review of the floorplan as built
--------------------------------

The floorplan was changed from the plan's after the second layout of the top (specification, "Floorplan"): the slice
pins gained a stretch without pins where the top's ports cross, the merger's pins moved to the end nearest the spine
centre, and the SRAM pairs moved beyond the slices' output buses. A reviewer who had no part in the change read the
requirements, the specification, the budgets reference, the integration notes, the floorplan scripts and a placed
trial of the new floorplan, and reported the cases below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - Each emit port's valid, cut, end and empty stood at the far end of its group from the slice's emit pins, so
       ``emit1_valid`` ran about 290 um to the enable of the emit stage's clock gate, whose clock arrives early; the
       trial missed setup there by 57 ps after the clock tree and 38 ps after global routing.
     - high
     - The control bits of each emit port stand at the end of its group nearest the slice's emit pins.
     - top timing at each stage and sign-off slack (run record "Closure layouts")
   * - F2
     - The slice budgets were derived from the second layout of the top, whose emit ports, output buses and SRAMs
       stood elsewhere; on that layout the budget view already missed setup at ``out_`` by 14.3 ps and hold by up to
       115 ps, and the new placement lengthens the routes to the combiner's credit registers and the status encoder.
     - high
     - The top is repaired against the budget view, and flat timing of the closure layouts gives every port group's
       margin in all four copies; a group that misses stands in the pending list.
     - ``make flat-timing`` (run record "Closure layouts")
   * - F3
     - The top's M6 supply straps and signal routing could cross the slices' M6 bands in the 10 um channel and the
       edge strips, so no chip bus could reach a band.
     - high
     - M5 and M6 straps and M6 routing are kept out of the channel and the edge strips. The top's hand-off abstract
       still opens the bands over the slice bodies only.
     - the routed top's DEF; the abstract's bands remain open (integration notes)
   * - F4
     - The integration notes gave the top's static drop from an earlier grid, above its 2.5% share.
     - medium
     - The top's IR analysis runs on the closure layout's grid and the figure is recorded.
     - sign-off ``ir`` of the top (run record "Closure layouts")
   * - F5
     - The ``VDD_TS`` bump stands 12.8 um from a ``VSS`` bump, with 2.0 um between their 7.2 um and 14.4 um pads,
       where the core bumps stand 35.4 um apart with about 15 um between pads. (Before the release grid the pair stood
       8.8 um apart with 1.6 um between 7.2 um pads.)
     - medium
     - Stands, with reason. The plan puts a ``VDD_TS`` bump and a ``VSS`` bump directly over the sensor, each
       reaching its pins through its own M9 and M8 straps. The sensor is 20.304 um wide, so two bump centres over it
       stand at most 20.3 um apart, and pads of 7.2 and 14.4 um cannot keep the core bumps' spacing there. The
       requirements state no bump pitch or pad spacing. The kit's LEF has a ``Pad`` layer above M9 that asks 2.0 um
       between pads, and 3.0 um only where a pad of 12 um or more runs beside another for 12 um or more. These two
       pads run beside each other for 7.2 um, so the pair meets the rule at exactly 2.0 um. The kit's DRC deck checks
       no pad spacing, and the block draws no pads. Under the pads the nearest ``VDD_TS`` and ``VSS`` M9 straps stand
       3.2 um apart, where 1.6 um straps need 1.0 um, and the top's sign-off DRC passes. The ``VDD_TS`` bump could
       move at most 2.15 um further west and stay over the sensor, which would need the sensor IR analysis again, so
       it is kept. The least pad gap is stated for chip integration in the integration notes (Power).
     - bump table of ``make floorplan-top`` (``reports/bumps.txt``), the top's sign-off ``drc``, own check
       ``sensor_ir_drop`` (0.122%)
   * - F6
     - Port tracks were kept 0.05 um from a strap's edge by centre, so 13 edge pins on M6 and 28 port tracks on M7
       stood closer than the 0.072 um spacing to a supply strap.
     - low
     - Port tracks keep 0.088 um from a strap's edge to the track's centre.
     - detailed routing of the closure layout (run record "Closure layouts")
   * - F7
     - The integration notes' pin table, the number of cut straps and the rows' fill in the specification described
       earlier layouts; the east emit ports run in reverse bit order without a note.
     - low
     - The documents are updated from the closure layout's logs and DEF.
     - the documents

Review of the temperature alert
-------------------------------

The temperature alert of the interface reference and of the specification (both "Temperature alert") was reviewed by
reading alone when it was first described, as the ECO of release 1.4, against the requirements and the
specification's sections on the status encoder and the command decoder, without the RTL or the testbench. The
findings were then checked against the two wording fixes of the interface reference that followed, and each row gives
the state after the fixes below. A finding whose fix or test is still missing says "open" with the reason. Phases of
the run ``alert`` are named as in the test plan, "Temperature alert".

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - A1
     - Threshold 0x800, alert enabled, ``sts_ready`` low. A reading of 0x900 queues an ``ALERT`` word, 0x700 clears
       the alert, 0x900 comes while the word is held and sets nothing, and 0x700 follows. No later reading reaches
       the threshold, so the second crossing is never reported and ``sensor_alert`` reads the alert clear after it.
     - high
     - Fixed. The alert follows every reading also while a word is held, a crossing in that time sets
       ``alert_deferred``, and one more ``ALERT`` word with bit 12 set is raised when the held word leaves. It
       carries the reading of its write cycle, and the queue still holds one ``ALERT`` word at most.
     - ``alert`` (full queue, alert at the head, and alert at the head with a reading below before the transfer),
       which failed on the alert's RTL before the fix, in the ECO of release 1.4
   * - A2
     - Two ``REG`` answers queued with ``sts_ready`` low and a reported reading ready. The interface let the reading
       take the third shared place and the specification dropped it, so a bench written from the interface failed
       on the specified design.
     - medium
     - Fixed by the first wording fix of the interface reference, which states the specification's rule that at most
       two shared places are occupied or reserved after the word, counting a request passed on in that cycle. While an
       ``SO_STATUS`` word waits, ``sts_room`` is held low (A3), and the word may then take the third place.
     - ``alert`` (alert at the head, full queue)
   * - A3
     - ``REG_READ`` words offered back to back keep one request passed on every three cycles, and each answer is
       counted for five cycles, so the shared places stay reserved and an ``SO_STATUS`` word never enters. The merger
       stops at its ``SO_REPORT``.
     - medium
     - Fixed. While an ``SO_STATUS`` word waits, ``sts_room`` is held low, so no further read is passed on and the
       word enters once the answers have left. Reported readings are still dropped while the polling lasts, as a
       reading that finds no place always is. Open: the bound in cycles and the cycle table that proves it are not
       yet in the specification.
     - ``alert`` (register polling), which failed on the alert's RTL before the fix, in the ECO of release 1.4
   * - A4
     - A disabling ``SENSOR_LIMIT`` word is transferred in cycle T and a reading of 0x900 is compared in T + 1. The
       interface did not say whether "captured" meant the cycle of the capture or of the comparison, so the word
       sent for that reading followed from the specification only. The case of a hit in the cycle in which the held
       word leaves was open as well.
     - medium
     - Fixed in the interface reference with a cycle table: capture in c, comparison in c + 1, write in c + 2 and
       the link in c + 3, and a ``SENSOR_LIMIT`` word transferred in T applies to readings captured from T + 1. A
       hit compared in the cycle in which the held word leaves counts as one during the hold and gives the deferred
       word.
     - ``alert`` (``SENSOR_LIMIT`` at a capture, and held word at a comparison, which transfers the held word from
       three cycles before to three cycles after the comparison of a reading that crosses again)
   * - A5
     - An ``SO_STATUS`` word waits in the holding register while two answers fill the queue, and a later crossing's
       ``ALERT`` word leaves before it, although the ``SO_REPORT`` took effect before the reading.
     - low
     - Stands as designed. The interface reference now states that a word in the holding register is not yet in the
       queue, so a later ``ALERT`` word can pass it, and that ``REG`` words carry values sampled after their request.
     - open: no run places the two words in this order, and the reference model accepts either order
   * - A6
     - After 65,536 readings a ``READING`` word with count 0xFFFF is followed by an ``ALERT`` word with count 0, which
       broke the stated rule that counts never fall.
     - low
     - Fixed in the interface reference: the count is 16 bits, wraps, and never falls modulo 65,536. No RTL change.
     - open: a wrap needs 65,536 readings, about 2.6 ms of simulated time at the sensor's fastest rate, which no
       run spends
   * - A7
     - The rule that an ``ALERT`` word comes before its own reading's ``READING`` word rested on the cycle in which a
       reported reading is first ready, which was not stated.
     - low
     - Fixed in the specification: a reported reading is first offered in the cycle after ``reading_new``, in which
       the ``ALERT`` word is written ahead of it.
     - ``alert`` (alert at the head), and the reference model's count order
   * - A8
     - The interface, its command link section and the decoder section gave three accounts of ``cmd_ready`` in the
       first cycle of the port enable.
     - low
     - Fixed in both documents: ``cmd_ready`` is set by reset, so the first word after a reset is taken in that
       cycle without the check of its operation, because everything a word can need is free. No RTL change.
     - ``alert`` (first cycle after reset), ``reset``
   * - A9
     - An ``ALERT`` word queued before a disabling ``SENSOR_LIMIT`` word still arrives after it, with a reading
       below the new threshold, which the interface only implied.
     - low
     - Fixed in the interface reference: a word raised before the ``SENSOR_LIMIT`` word is taken is always sent,
       and the front end tells it from the settings that it wrote last. No RTL change.
     - ``alert`` (``SENSOR_LIMIT`` at a capture, disabled while held)
   * - A10
     - A ``SENSOR_LIMIT`` word behind a ``REG_READ`` that waits for a status place waits as long as ``sts_ready``
       stays low, while the alert section said that it applied at once.
     - low
     - Fixed in the interface reference: the settings apply when the word is taken, and the word can wait behind
       earlier words. No RTL change.
     - ``alert`` (``SENSOR_LIMIT`` behind a read)

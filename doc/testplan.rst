Test plan
=========

The top-level testbench ``gsr_tb`` drives ``gsr_top`` (instance ``dut``, no parameter override) from its ports alone,
as the interface reference describes them. It is written from the interface reference and the specification, without
the RTL's internals, and checks every beat that leaves the design against a SystemVerilog reference model. Each run is
selected by ``+test=NAME`` (and ``+seed=N``, 1 by default), receives ``+period_ns`` last and drives ``clk`` with that
period. A run ends with ``BENCH PASS``, or with ``BENCH FAIL`` after its errors, and stops at 20 errors, when no
transfer happens for 3000 cycles while work is pending, or at 200,000 cycles.

Bench models
------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - model
     - behaviour
   * - shader groups (four)
     - Emit the invocations of their slice in dispatch order: strips of 1 to 48 vertices as a run needs (3 to 32 in
       the workload), cuts, invocation ends, empty invocations, a last strip closed by a cut and followed by a beat
       with end and empty, and the two emit protocol errors. Each group offers its next invocation at once, before
       its ``ORDER`` word, at full rate, at a random rate, in the one-in-four pattern (slice n offers when the cycle
       number is n modulo 4), from given cycles, or not at all. Vertex data encodes epoch, slice,
       invocation (24 bits), strip (8 bits) and vertex, with the other 192 bits a hash of these, so every beat is
       identified and checked.
   * - front end
     - Sends command words in order, each at once or from a given cycle, and holds each until ``cmd_ready``. The
       status sink takes words at once, at random, or holds ``sts_ready`` low.
   * - rasterizer
     - Counts 16 credits after reset, takes every beat into a queue and returns one credit for each beat it consumes,
       one a cycle, unless told to stall.
   * - L2
     - AXI slave with a byte memory that is kept across ``rst_n``. It accepts one beat a cycle on AW, W and AR,
       answers B 50 cycles after a burst's last W beat and R 100 cycles after AR, one beat a cycle, and drops its port
       state in reset. It can stall each ready, hold W for a given number of cycles, and answer SLVERR on every nth
       response.
   * - sensor
     - The behavioural sensor model inside ``dut``. The bench sets ``thermal_sensor_pkg::temperature_code``.

Checks
------

The reference model takes each command word when it is transferred and expands every ``ORDER`` token into the
rasterizer beats of its invocations, with the strip limit of the slice at that invocation, and into the streamout
copies of the draw settings in force at that point of API order. The tier of a strip depends on timing, so the model
accepts either tier for each strip and checks consistency: the rasterizer stream is the same for both, and a strip
whose first spill line appears must appear whole, in its region, in order.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - port
     - checked
   * - rasterizer
     - Every beat is compared with the next expected beat, all 256 bits and ``rast_last``. No beat may use a credit
       that the rasterizer has not returned.
   * - AXI writes, ID 0 to 3
     - A spill line is written only while the slice's region is enabled, inside it and at its write pointer, and only
       once its previous contents have been read back. Every region's write pointer returns to its base at each spill
       region setting. A full line carries vertices 2k and 2k+1 of one strip, and a one-beat burst only a strip's
       odd last vertex. Each strip starts a new line, the strips of a slice come in order, and every strobe is set.
   * - AXI reads
     - Each read fetches one line of its slice's region (ID 0 to 3, two beats) at the region's read pointer, after
       the B response of the line's write.
   * - AXI writes, ID 4
     - Each beat lies at base + 32 x offset of its vertex, and only vertices of a fitting strip or of a dropped strip
       up to the buffer's end are written, each at most once. Every vertex of a fitting strip arrives, and at the end
       of a run the buffer holds them. Two vertices of a fitting strip that fill an aligned line go as one two-beat
       burst when the second reached the rasterizer at least four cycles before the W beat two ahead of the first
       was transferred. The copy reaches the streamout buffer before its beat reaches the rasterizer, and the
       master, which holds at most two W beats, cannot have taken the first vertex from the buffer earlier.
   * - AXI protocol
     - Size 32 bytes, INCR, one or two beats, never across a 64-byte line, ``wlast`` on the last beat, W in AW order,
       payload stable until ready, ``bready`` and ``rready`` high when a response is offered.
   * - status link
     - ``REG`` and ``READING`` answers come in command order, and ``SO_STATUS`` words in API order with the expected
       offset and dropped count. Readings equal the sensor's conversion of the set temperature and trim, their count
       never falls, and no ``READING`` word comes unasked with reporting off. ``ALERT`` words are checked as in
       `Temperature alert`_. A word stays until ``sts_ready``.
   * - registers
     - Read when the subsystem is quiet: invocations, overlong strips, ring and spilled strips (their sum equals the
       slice's strips, and the spilled count matches the strips seen in its region), ``rast_beats``, ``so_dropped``,
       ``so_offset``, ``axi_errors``, ``cmd_errors``, ``idle`` (0xff), the threshold and enable in ``sensor_alert``
       and unused addresses (0). ``rast_beats`` and
       ``slice_invocations`` never run ahead of what has been seen when read in traffic.
   * - emit ports
     - The first beat of an invocation is never taken before its ``ORDER`` word.
   * - command link
     - A spill region word is taken only with no AXI transaction outstanding, no streamout copy pending, every
       dispatched invocation ended and every earlier beat at the rasterizer within four cycles.
   * - rates
     - A run fails when a spilled rate that it measures falls below the goal of 750 beats per 1000 cycles.
   * - merger probe
     - Built with ``GSR_MERGER_PROBE`` defined (``make bench-probe``, in CI), the bench fails when an allowance that
       the issuer left untracked comes back unused at the merger's beat stage, the case in which its run may end
       before the drop returns. Sign-off can't build it, because its design check refuses a bench that reads inside
       the design, and the netlists don't keep the beat stage's names. ``make bench-probe`` runs every bench run of
       ``tests/run_bench.sh``, ``index_wrap`` and three more sets of random mixes (``empty_mixes``) among them.
   * - reset
     - Every port valid and ready is low at each edge while ``rst_n`` is low and in the first seven cycles after the
       release (five with ``test_mode`` high). In the next cycle ``axi_bready`` and ``axi_rready`` are high and a
       command word offered from the release is taken. The first beat of the first ``ORDER`` word's slice, offered
       from the release, is taken no later after that word than in quiet operation. No beat of an invocation from
       before the reset arrives after it.

Figures
-------

Rates are rasterizer beats per thousand cycles over a window of 8000 cycles (3000 in ``pattern``) after a warm-up.
``spilled_share_pct`` is the share of the window's beats whose strip was written to its spill region. The unspilled
rate is measured with every spill region of size 0 and all four shader groups at full rate, so every ring stays full,
and the spilled rate with regions of 256 lines. With strip lengths spread evenly over 3 to 32 the 64-entry descriptor
queue holds few spilled strips beside a full ring, so the spilled phase draws half of its strips (a third with
streamout on, which also carries the streamout copies on W) from 24 to 32 vertices, to bring the spilled share near
30%. Each invocation of the workload goes to another slice than the one before.

The workload runs close with a lookahead phase, in which the readback buffer can keep the rate only if the lookahead
hands out the shared lines ahead of the merger. With the rasterizer held, slices 2 and 3 fill their rings with one
token of 32 strips of 32 vertices each and then spill twelve strips of 32, while slices 0 and 1 hold short ring
strips of 6 to 12 vertices. In API order the full rings come first, and then nine to twelve short strips, alternately
of slices 0 and 1, stand before each spilled strip, alternately of slices 2 and 3. That is about a quarter of the
beats spilled and a new slice for every invocation. The rate is taken from the first beat after the full rings to the
last, every spilled strip must have been spilled, and the run fails below 750. A spilled strip needs 16 lines, twice
the lines reserved for its slice, and the few short strips that the planner holds ahead of the merger take less than
the 100 cycles of a read, so the other eight lines must come on the lookahead's quota. Seeds 1 to 6 measure between
790 and 900. With ring strips of 3 to 8 vertices
(``+look_ring_min=3 +look_ring_max=8 +look_gap_min=14 +look_gap_max=20``) the phase measures 732 at seed 1, below the
goal, and each spilled strip waits about 70 cycles at its seventeenth vertex.

``latency_cycles`` counts clock edges from the edge at which the emit port transfer happens (the emit input
register captures the beat) to the edge at which the rasterizer output register captures it, which is one edge before
the bench first sees ``rast_valid`` with the beat. The pipeline of the specification gives 6. It is measured on
every beat of three invocations per slice sent under a grant that already stands, with the rasterizer free and no
other slice active, and the worst over the four slices is printed.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 20 60 20

   * - run
     - what it checks
     - covers
   * - ``workload``
     - Sustained traffic, streamout off: rate with nothing spilled, then rate and share with about a quarter spilled,
       then the lookahead phase. Its activity is the power workload.
     - R2, R7, R8, unspilled and spilled figures
   * - ``workload_so``
     - The same with streamout on into one large buffer, checked beat by beat and in memory.
     - R7, R8
   * - ``latency``
     - Uncontended latency on each slice.
     - R3, ``latency_cycles``
   * - ``pattern``
     - Rings filled while the rasterizer holds its credits, then each slice written one beat in four while the merger
       reads at full rate. Strips of random length start at every bank phase.
     - R2, unspilled figure
   * - ``draws``
     - Eight draws sent back to back with different strip limits (1 to 32), streamout enables, buffers, offsets and
       raster enables, strips longer than the limit, emit protocol errors, unknown operations (0, 14 and 15) and a
       ``SENSOR_LIMIT`` word without fields. Then a
       ``SLICE_LIMIT`` behind a full order queue while slice 1 offers the next invocation, and a spill region change
       waiting for idle while slice 2 offers the next invocation. Then ``ORDER`` tokens of 300, 256, 511 and 4095
       invocations, so that the decoded counts pass 256 and slice 1 passes 4096, followed by short tokens on every
       slice. Then 600 tokens of one or two invocations with cut strips and half of them empty, half of the tokens
       for slice 0, which emits at 30%, so that its strips are read as they arrive and grants follow each other
       back to back. Then a ``SLICE_LIMIT`` of 4 on every slice while a strip of 30 is emitted one vertex in eight
       cycles and one more invocation is dispatched, and again while the rings are full with the rasterizer held
       and the invocation dispatched before the limit waits to start a strip of 30. Both keep the length 32, and
       the invocation after the limit is split at 4. Last, after the traffic, a lone ``DRAW_CTRL``, a
       ``SPILL_SIZE`` that must be taken, ``idle`` read as 0xff, a lone ``SO_OFFSET``, and ``so_offset`` and
       ``idle`` read 32 cycles after it. Then ``DRAW_CTRL`` turning the rasterizer off with streamout on, and back,
       directly between order tokens whose beats are in flight. Last, behind a full ring of slice 0 with the
       rasterizer held, tokens whose grant ends with a spilled strip, followed by a token of the same slice and by
       one of another slice, and tokens of one empty invocation between two tokens of one slice.
     - R1, C1, C2
   * - ``stalls``
     - Random rasterizer and W, AW, AR stalls, and stalls in mid-strip on each slice and on readback strips, alternately
       of rasterizer credits and of W, with streamout on and strips spilled. Streamout lines must be held whole in
       the buffer behind the stalled W channel, and each such line goes as one burst. Then, with streamout off, slice
       0 holds 64 strips of one vertex, and then of two, while the rasterizer is held (no more strips are taken),
       and they are read under random rasterizer stalls while new strips start behind each read. ``axi_wready`` is
       held low for 2000 cycles while slice 0 spills strips of 32 behind its full ring, and it may spill only its 16
       combiner lines. The L2 delays the B response of the second line of a spilled strip by 1000 cycles, so the
       merger waits for that line while a read of the same ID is answered. Last, a draw ends at an even streamout
       offset, the next draw starts with a spilled strip and a spill region setting follows. With reads held, the
       last vertex must be written alone, and the setting is applied. The run closes with the phases of
       ``empty_sweep``, also a run of its own. From reset, with every far side free, the command link takes
       ``ORDER`` 1/6 and 2/1 three times over, slice 1 emits a strip of four vertices and five empty invocations for
       each of its tokens and slice 2 a strip of three. Then two slices in turn, slice a's tokens each a strip of
       n = 2 to 6 vertices and k = 2 to 7 empty invocations and slice b's a strip of m = 1 to 5, 2 x min(12, 60 /
       (k + 1)) tokens, with the credits free and held until every word and beat is taken, on the next pair of
       slices at every shape: 301 phases in about 72,000 cycles. Each phase fails on a lost or misplaced vertex and on 400
       cycles without a transfer while beats are outstanding. On the RTL of release 1.9 the six-token phase loses the fourth vertex of
       slice 1's third strip, sends slice 2's strip behind the first three and hangs with ``idle`` at 0xf5, and 33
       of the 300 sweep phases fail: 27 lose a vertex and hang, and 6 send slice a's last vertex after slice b's
       strip.
     - R4, order merger with runs of empty invocations
   * - ``so_overflow``
     - A draw that overflows its buffer, a strip that fits exactly, a cut-through strip forwarded before its length is
       known that does not fit (provisional copies inside the buffer only, offset kept, drop counted), the overflow
       state until ``DRAW_CTRL``, and draws with streamout or raster off. Memory, ``SO_STATUS`` and registers are
       checked.
     - R10, C4
   * - ``spill_full``
     - Regions of 16 and 40 lines that fill and wrap, one asked for 8 lines and taken as 16, and one slice without a
       region. Random traffic with rasterizer stalls comes first. Then, with the rasterizer held, each slice with a
       region fills its ring with strips of 30 and spills the strips behind them until its region is full, and the
       rest is written as lines come free. This repeats, at most three times, until every region has taken more line
       writes than it has lines. Then ``SPILL_SIZE`` 16 for slice 0 and a strip of 32 behind its full ring, which
       fills the region, completes and arrives in order while the merger waits for slice 1. Last, ``SPILL_SIZE`` 0
       for slice 0 while it holds spill credit, and strips of 32 behind its full ring, which must not spill.
     - spill credit at a full region
   * - ``status``
     - ``sts_ready`` held low for long stretches while ``SO_REPORT``, ``REG_READ``, ``SENSOR_READ`` and reported
       readings queue, and SLVERR responses counted in ``axi_errors``.
     - status order, no loss
   * - ``sensor``
     - Readings with trim, a temperature change, clamping, reporting on and off, a reading dropped at a full status
       queue, no readings while disabled. Then a reset of 8 to 10 cycles is asserted in each of the 24 cycles before
       a reading reaches the status link, and no reading may be counted after it. The reading is then taken again
       and must arrive whole. The run goes on with the alert phases (`Temperature alert`_).
     - sensor, reset across the crossing, temperature alert
   * - ``reset +seed=3 +verilator+rand+reset+2``
     - From a random start state, reset alone in mid-traffic at each beat of AXI bursts (AW, both W beats, B, AR, both
       R beats, a stalled W), of emit strips (first, second, cut, end and empty beats) and of command words (order,
       slice setting, state token, a word waiting, a spill region word waiting for idle), at the minimum length of 8
       cycles and longer. Then nine of these points with ``test_mode`` high, the reset synchronizer bypassed. Then, in
       each mode, a reset of 8 cycles in mid-traffic is asserted again for 8 cycles after each edge of its release.
       Every restart offers its first command and emit beats from the release, and the traffic after each group
       drains and is checked in memory and in the registers.
     - R5, R6, C3
   * - ``mixed +seed=5``
     - Random settings, emit rates, strip shapes, stalls and SLVERR responses.
     - regression
   * - ``empty_runs`` (phases at the end of run ``mixed``)
     - Strips without vertices in a row in one slice's read order, between a strip of 16 read as it is written and a
       strip of 16 that ends its token, with a token of another slice next. First, from reset, slice 2 takes
       ``ORDER`` 2/1, 2/4 and 0/1 at cycles 16, 20 and 23 and emits a strip of 5 in cycles 21 to 25, a strip of 16
       in 28 to 43, empty invocations in 44 and 45 and a strip of 16 in 46 to 61, and slice 0 offers a strip of 5
       from cycle 27 (cycle n is the nth rising edge, with ``rst_n`` low for the first eight). The phase fails when
       a command word or a beat of slice 2 is taken in another cycle. The same on slices 0, 1 and 3. Then, at full
       rate with the last strip held back 0 to 3 cycles, on every slice: the same pattern, the empty invocations
       split over two tokens of two, and a strip closed by a cut and a beat with end and empty followed by one empty
       invocation. Then short strips next to empty invocations, read as they arrive: seven tokens of three strips of
       two vertices, each followed by an empty invocation, on slices 2 and 1 in turn from reset, the case of the
       change after the freeze that these phases answer; nine such tokens of four strips of three on slices 2 and 1;
       eight tokens on slices 0 and 3; six on slice 1 alone; and, four times each, 24 random tokens of one to three
       invocations of one to five strips of two, three in four followed by an empty invocation, on the slices in
       turn and all on slice 1, and the same with strips of two or three vertices on random slices. Then a backlog of 40 strips of 2, 3 or 6 vertices on slice 1, held while the
       rasterizer returns no credit, read while the same port takes 40 empty invocations or 40 strips of one, the
       port reopened 0 to 80 strip lengths after the rasterizer in steps of 16, with a token of slice 2 next.
       Last, a spilled strip of 16 behind a full ring, an empty invocation and a ring strip of 16,
       released when the rasterizer has 4 to 16 beats beyond the full ring, so that it is read after waiting in the
       ring in some phases and as it is written in others, and the run fails unless both are seen. Each phase starts
       from a reset with its own limit of 20 errors, waits at most 500 cycles for the rest of its beats (1,000 and
       2,000 for the backlog and random phases), and reads ``idle`` as 0xff. Four more phases hold the credits while
       slice 2's token of a strip of eight, 12 or 15 empty invocations and a strip of two waits in the issuer's
       queue behind a run of four strips of 32 on slice 0, with 0, 1, 2 or 4 strips of four on slice 3 in front, so
       that the strip of eight's item waits second in the queue at each of its four places. A token of slice 1 and
       one more of slice 2 follow. The strip of two joins a run with known beats left, and its allowances must be
       tracked. With ``settled`` of slice 2 blind to the queue's second place at odd read pointers, the mutant that
       the sign-off run of commit c842a4b left alive, the phases with 2 and 4 strips in front lose the strip of
       two's vertices behind slice 1's token and do not drain. On the RTL of release 1.5 the first of
       the short-strip phases loses the last vertex of slice 2's second token and reads ``idle`` as 0xe4. The
       backlog phases pass on that RTL and on this one without the rule on the close rate, under which a bench probe
       outside the repository counted six untracked allowances dropped in each backlog phase with empty
       invocations, all while their run was still open, so no phase shows a vertex lost for want of that rule.
     - order merger, end of a run read as it arrives
   * - ``empty_mixes`` (phases at the end of run ``mixed``)
     - 24 random mixes, each reseeded from its own seed counted up from ``+mix_seed``: tokens of an invocation of one
       strip of one to eight vertices followed by none to seven empty invocations, on one slice, on two and on four
       slices in turn and on random slices, with the credits free, held until every word and beat is taken, and
       gated (the rasterizer stalls for 1 to 12 cycles, starting in one cycle in ten), each without and with
       spilled strips (32 strips of 32 vertices fill the first slice's ring while the credits are held, and 3 to 11
       later strips spill). Each phase fails on a lost or misplaced vertex, on a hang (400 cycles without a transfer
       while beats are outstanding), on a word or beat not taken
       while the credits are held, and on a spilled phase without a spilled strip. On the RTL of release 1.9, 3 of
       the 24 phases of ``mixed +seed=5`` lose or misplace a vertex, and over 12 sets 22 of the 72 phases with two
       slices in turn fail, 15 of them with a hang.
     - order merger with runs of empty invocations, spilled strips and stalls
   * - ``token_rate`` (phases at the end of run ``latency``)
     - With the rasterizer returning no credit, 63 tokens of one invocation of 16 strips of two vertices each for
       slice 1, until it holds 64 strips. Then every credit is returned in the cycle after its beat, and the rate from
       the first beat after the 16 sent on the first credits to the last must reach 990 per 1000 cycles. The same
       with the tokens dealt to slices 0 to 3 in turn, and under one ``ORDER`` 1/63. With strips of one vertex the
       rate with a token per invocation may fall at most 5 per 1000 cycles below the rate under one token, which is
       the slice's own rate for such strips. One lost cycle at each token switch gives 970 with strips of two and
       about 16 below with strips of one. Then two sustained streams of 2000 invocations of 16 strips of one vertex,
       with a token each, on slice 1 and dealt to the slices in turn. The invocations that the slices can't hold wait
       in the emit ports and on the command link. Each stream must reach 16/33 of a beat per cycle (484.8 per 1000
       cycles), two cycles a beat and at most one lost cycle at each token switch. The floor holds the slice's present
       rate and lies below the rate target, which both streams miss. Between the strips of two and of one, 128 tokens
       of a strip of four vertices and an empty invocation each, dealt to the slices in turn and all held in the
       slices before the release, must reach 990; the same with strips of two vertices, with 64 such tokens on
       slices 0 and 1 in turn, and with strips of three and of five vertices; and 160 random tokens of one to three
       invocations, each on another slice than the token before, with one to four strips of 2 to 32 vertices an
       invocation and 8% empty invocations, held as far as the slices can hold them, must reach 998, and the same
       with 5% empty invocations. On the RTL of release 1.7 these give 401.9, 251.6, 253.4, 334.5, 456.1, 991.6 and
       997.7. After them come tokens with more than one empty invocation behind their strip, dealt to the slices in
       turn and held in the same way: 16 and 60 tokens of a strip of four vertices and three empty invocations, and 80
       tokens of a strip of three and two empty invocations, so that at most 60 descriptors stand in a slice. Each
       must reach 990. Then a stream of 1200 tokens of a strip of nine vertices and three empty invocations, on the
       slices in turn with every credit returned from the start, must reach 990 from beat 17 to the last. Last before
       the strips of one, slice 2 alone takes 400 tokens ``ORDER`` 2/8, each four strips of two vertices with an empty
       invocation after each, once with the rasterizer returning no credit after its first 16 beats until 1000 cycles
       into the phase, and once without that pause. The slice takes a count message at most every four cycles
       (specification, "Slice"), and a token needs twelve port beats, so the emit port bounds the rate at two vertex
       beats in three cycles (666.7 per 1000 cycles). The rate over the second half of the beats must reach 660, 1%
       below that bound, to allow for the edges of the window and a stray lost cycle. The same two phases with strips
       of one vertex are bounded at 500 and must reach 495. Then tokens of a strip of n vertices and n-1 empty
       invocations (2+1, 3+2 and 4+3), 60 / n tokens a slice, with each slice's tokens two in a row and on random
       slices, and 3+2 on slices 0 and 1 in turn, held and then read, must each reach 990. On the RTL of release
       1.9 they read 404.3, 377.1 and 449.8 two in a row, 662.7, 371.5 and 449.8 on random slices, and 606.6. Last,
       40 tokens of a strip of three vertices, a strip of 16 and four empty invocations, and 20 tokens of a strip of
       four, a strip of 16 and eight empty invocations, dealt to the slices in turn, held and then read, must reach
       990. The slice joins three empty invocations to the strip of 16, so each token's first strip is read behind
       one or two entries of empty invocations left by the slice's token before, after the other slices' strips. With
       the issuer's cycles at rest for slice 3 never counted, the mutant that the sign-off run of commit c842a4b left
       alive, they read 939.4 and 955.2. Each of these phases fails unless every beat of its stream
       arrives, and one below its floor is listed with the failed phases at the end of the run. The rates are printed.
     - order merger, token switches on one slice and between slices, one slice at its emit port's rate
   * - ``index_wrap`` (``tests/run_bench.sh``, ``make bench-index-wrap``, and in CI with the probe by ``make
       bench-probe``; not a sign-off run)
     - The slice's invocation index, kept modulo 2^22, past half its range and across its wrap. Slice 2 takes 1024
       tokens of 4095 invocations, each an invocation of a cut strip of two vertices and a strip of one, then 4094
       empty invocations: 4,193,280 in all. Then 2048 more in random tokens of one or two invocations of up to three
       strips of one to eight vertices, with cuts, splits at a maximum length of 4 and 10% empty invocations,
       alternating with tokens of slices 1, 3 and 0. The index passes 2^22 in the random tokens, with strips that
       continue an invocation and strips that start behind a backlog. Every beat is checked against the model, and
       the registers after the drain. The run takes 4,237,626 cycles, 98 s with the probe in ``make bench-probe`` on a
       clean clone of commit 4e11cd7, too long for the sign-off runs, whose mutant checks repeat them. With the write
       unit's ``open_index`` left unloaded at an invocation's start (its line removed in a copy of the tree at commit
       bbccbcc,
       in a bench built outside the repository), so that every strip after an invocation's first, and a first strip
       that starts behind a backlog, keeps index 0, the run fails at cycle 2,117,704: "watchdog: no transfer for
       20000 cycles", with 2,096,708 of slice 2's invocations ended, once its granted total passed 2^21. Below 2^21
       a strip
       with index 0 counts as granted. The strips that an allowance can meet before their grant are first strips
       behind a strip read as it arrives, which enter the window at their start with the index counted then, so no
       shorter run is known to show that fault (argued from the read order, not proved).
     - slice, descriptor queue and grants

Reset cases
-----------

The design has one reset input, ``rst_n``, released through the synchronizer with ``test_mode`` low and directly with
``test_mode`` high. The sensor's conversion clock has no reset of its own. ``rst_n`` resets the ``clk`` domain alone
while the conversion clock runs on, and it clears the sensor's enable, which stops a conversion at the sensor's next
conversion clock edge. The far side of every port is reset with ``rst_n`` in the bench, as the interface reference
requires. Each case below is a phase of a sign-off run, which passes on the design. Each new check was seen to fail
once on the bad input given, in a build of the bench changed for that run alone.

.. list-table::
   :header-rows: 1
   :widths: 18 22 32 28

   * - case
     - run
     - checked
     - bad input and the first error it gave
   * - each reset alone in mid-traffic
     - ``reset``, at 20 points with ``test_mode`` low and 9 with it high
     - port idle while ``rst_n`` is low and for 7 cycles after (5 in test mode), every beat against the model,
       no beat from before the reset after it, memory and registers after the traffic drains
     - ``rst_n`` low for 3 cycles: "a port valid or ready is high 2 cycles after reset release"
   * - an access in the first cycle after each reset ends
     - ``reset``, after every release in both modes
     - the command word offered from the release is taken in the eighth cycle (sixth in test mode),
       ``axi_bready`` and ``axi_rready`` are high in it, and the first emit beat of the first ``ORDER`` word is taken
       no later than the slowest of four dispatches measured in quiet operation (4 to 5 cycles after the word)
     - ``test_mode`` held opposite to the bench's expectation: "first command word after reset taken 6 cycles after
       release, expected 8" and "axi_bready or axi_rready low 6 cycles after reset release". The quiet reference
       set to the fastest dispatch: "first beat of slice 1 after reset taken 5 cycles after its ORDER word, 4 in
       quiet operation"
   * - minimum length, alone
     - ``reset``, the first reset of every run and every second point, at 8 cycles
     - as above
     - as above, a reset of 3 cycles
   * - minimum length, together
     - ``reset``, two resets of 8 cycles in one release, the second asserted after 1 to 7 edges of the first's
       release (1 to 5 in test mode)
     - as above, with the port enables held clear through both
     - the second reset shortened to 2 cycles: "a port valid or ready is high 3 cycles after reset release"
   * - from a random start state
     - ``reset +verilator+rand+reset+2`` in the sign-off runs (seed 3). ``tests/run_bench.sh`` adds seeds 11 to 13,
       each with the first reset synchronized and in test mode (``+start_test_mode``)
     - the first reset, of 8 cycles, starts from random register and memory contents, then as above
     - as above
   * - in each cycle of a transfer between ``clk`` and the conversion clock
     - ``sensor``, a reset asserted 1 to 24 cycles before a reading reaches the status link. These span the status
       queue, the capture, the two synchronizer stages, the strobe at the sensor's pin and the conversion clock edge
       before it
     - no reading is counted after the reset, because no conversion ends after the enable is cleared and a strobe
       that is high when the reset ends is not taken. The next reading arrives whole, with a count of 1
     - a count of 1 expected: "reset 1 cycles before a reading arrived: 0 readings counted after it"

The ``reset`` run and the ``sensor`` run also pass in the four-state simulator from an unknown start
(``make bench-four-state``), and the ``reset`` run passes there from two random two-state starts of ``gsr_top``
(seeds 5 and 6).

Temperature alert
-----------------

The reference model follows the temperature alert in every run, in reading order, from ``ALERT`` words and reported
readings. An ``ALERT`` word must carry a reading at or above the threshold of an enabled alert, one must come for
every such reading that finds the alert clear, and none may come while the alert is set. A ``REG`` word of
``sensor_alert`` must show the threshold and enable in force at its ``REG_READ``, and may show the alert set only
after the model has seen the ``ALERT`` word of that alert. The reading counts of ``READING``, ``ALERT`` and
``sensor_reading`` words never fall. The model accepts either outcome where the alert's state cannot be known from
the port: after a reading that it has not seen (a reported reading that was dropped, or reporting off), and for a
word that arrives within 20 cycles of a ``SENSOR_LIMIT`` word or of the previous ``ALERT`` word, plus the cycles in
which ``sts_ready`` was low since then, because its reading may have been captured before them. The exact check
resumes at the next reading below the threshold or the next ``ALERT`` word. A deferred ``ALERT`` word (bit 12 set)
must follow an ``ALERT`` word of an earlier reading and may carry any reading, and the model takes the alert as
unknown after it.

The alert phases (``alert``) check the cases that the model leaves open by their exact outcome. The ``sensor`` run
goes on with them after its own phases, and ``+test=alert`` runs them alone. They have a cycle limit of 250,000 of
their own, counted from their start. The ``status`` run keeps the alert disabled, and its answers, reports and
reported readings share the three places of the status queue that are not kept for an ``ALERT`` word.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - phase of ``alert``
     - what it checks
   * - reset values
     - ``sensor_alert`` reads 0x00000FFF after the reset with which the phases start.
   * - crossing
     - Readings of 1500 under a threshold of 2000 send nothing. A reading of 2000 sends one ``ALERT`` word, three
       more readings send none, and the register shows the alert set. The word is compared whole: kind 4, the
       reading 2000, bit 12 clear, a count one above the last ``READING`` word before it and every other bit zero,
       and the crossing's own ``READING`` word with the same count follows it.
   * - re-arming
     - A reading of 1999 clears the alert and a reading of 2500 sends again. A ``SENSOR_LIMIT`` word clears the
       alert at once, and the next reading sends again. With the alert disabled, three readings send nothing.
   * - thresholds 0 and 0xFFF
     - At threshold 0 a reading of 0 sends and later ones do not. At 0xFFF readings of 4094 send nothing and 4095
       sends.
   * - operation 13
     - Operation 13 with no fields disables the alert with threshold 0. ``cmd_errors`` is read after each of the
       operations 13, 0, 14 and 15, and must stay the same after 13 and rise by one after each of the others.
   * - full queue
     - ``sts_ready`` is held low for five reading periods. A reported reading and two ``REG`` answers take the three
       places, the crossing's ``ALERT`` word takes the fourth, its reported reading and the later ones are dropped,
       and a ``SENSOR_READ`` waits at the port. A reading below then clears the alert and the next one above sets it
       again while the word waits. After ``sts_ready`` rises exactly these words arrive: ``READING``, ``REG``,
       ``REG``, ``ALERT`` (the crossing, bit 12 clear), ``ALERT`` (the latest reading, bit 12 set), ``READING`` (the
       answer), and with the next reading only ``READING``, as the alert is set.
   * - alert at the head
     - The same with the ``ALERT`` word alone at the head of the queue: ``ALERT``, ``READING`` of the crossing,
       ``READING`` of the reading below, and the deferred ``ALERT`` word with bit 12 set for the reading above,
       which was dropped as a reported reading. A second pass adds a reading below before the transfer, and the
       deferred word then carries that reading, below the threshold.
   * - register polling
     - An ``SO_REPORT`` word followed by 300 ``REG_READ`` words of ``idle`` back to back. The ``SO_STATUS`` word
       must arrive within 100 cycles and before the last read is taken, which needs ``sts_room`` held low while
       the word waits.
   * - disabled while held
     - A crossing's ``ALERT`` word waits behind a low ``sts_ready`` while a ``SENSOR_LIMIT`` word disables the
       alert. The word still arrives, without bit 12, and ``sensor_alert`` then shows the alert disabled and
       clear.
   * - ``SENSOR_LIMIT`` behind a read
     - With ``sts_ready`` low, three ``REG`` answers take the shared places, a fourth ``REG_READ`` waits at the
       port, and a ``SENSOR_LIMIT`` word that enables the alert waits behind it through two readings above the
       threshold. The word must not be taken before ``sts_ready`` rises, and the only ``ALERT`` word must come for
       the first reading after it is taken.
   * - ``SENSOR_LIMIT`` at a capture
     - With the alert set, a ``SENSOR_LIMIT`` word is transferred in each cycle from two cycles after a capture to
       four cycles before it. The next ``ALERT`` word must come for the first reading captured after the transfer
       cycle, taken three cycles before the word arrives (two to enter the queue and one from the queue register).
       The run fails unless transfers in the cycle of a capture and in the cycle before it were both seen.
   * - held word at a comparison
     - A crossing's ``ALERT`` word waits at the queue head, a reading below clears the alert, and ``sts_ready``
       rises so that the held word is transferred from three cycles before to three cycles after the comparison of
       the next reading above. Exactly one ``ALERT`` word must follow, with that reading and its count, and bit 12
       set when the comparison came in the transfer cycle or earlier and clear when it came later. The run fails
       unless transfers one cycle before, in and one cycle after a comparison were all seen.
   * - reset in mid-alert
     - A reset while the alert is set, its ``ALERT`` word waits behind a low ``sts_ready`` and a later crossing is
       remembered. The word never arrives, ``sensor_alert`` reads 0x00000FFF, and the first ``ALERT`` word after the
       reset, in the next phase, must have bit 12 clear.
   * - first cycle after reset
     - A ``SENSOR_LIMIT`` word offered from the release is taken in the first cycle after the port enable is set,
       and the first reading after reset sends an ``ALERT`` word with count 1.
   * - reset before arrival
     - Resets of 8 to 10 cycles asserted 1 to 12 cycles before an ``ALERT`` word arrives. No ``ALERT`` word
       arrives after them, ``sensor_alert`` reads 0x00000FFF, and the next reading sends an ``ALERT`` word with
       count 1. The arrival is measured once, from a sensor stopped for three conversion clock periods as in every
       later step, because a reset of 8 cycles can leave a running conversion counting. The arrivals of the later
       steps still differ by a few cycles, so the sweep misses some cycles between the capture and the queue
       register, and the next phase covers them.
   * - reset at the queue write
     - Fifteen resets, each placed from 2 cycles after to 12 cycles before the arrival of a crossing's ``ALERT``
       word, from a capture measured in the same run of the sensor after a reset and a ``SENSOR_LIMIT`` word that
       clears the alert. No ``ALERT`` word may arrive after any of them, and ``sensor_alert`` reads 0x00000FFF. The
       run fails unless at least one reset came after the word and ten before it.

Every run of ``tests/run_bench.sh``, the twelve runs of the design description, the six further ``reset``
starts, ``index_wrap`` and the three further sets of ``empty_mixes``, passes with the merger probe (``make
bench-probe``), and the twelve pass in the four-state simulator (``make bench-four-state``). ``index_wrap`` runs in the
two-state simulator alone.

The ECO's own checks for release 1.4, its frozen-design checks and a mutant run of the alert's lines on the patched
bench, ran at commit d8c78ff, where 94 of the 96 mutants were killed and the two survivors are equivalent to the
design.

Protocol model cases
--------------------

Each test case that the protocol models call for ("Protocol models", "Test cases"), the run that covers it and its
result today. Case 2 is a phase of every ``draws`` run, and case 10 runs only when ``+model_case`` names it.
``tests/run_model_cases.sh`` runs both and fails when either fails. Both pass on the merger that ends a ring run on
the captured ``desc_close``.

.. list-table::
   :header-rows: 1
   :widths: 8 26 10 56

   * - case
     - run
     - result
     - coverage
   * - 1
     - ``stalls``
     - pass
     - 64 strips of one and of two vertices held in slice 0, then read under random rasterizer stalls
   * - 2
     - ``draws +model_case=2``
     - pass
     - Eight ring strips of 10 to 17 vertices emitted one vertex every 3 to 10 cycles, each read as it arrives and
       followed by a token of another slice. The bench requires at most three lost cycles at the switch. A spilled
       strip cannot follow a ring strip that is read as it arrives, since the ring then has room for the next strip
   * - 3
     - ``spill_full``
     - pass
     - as written
   * - 4
     - ``stalls``
     - pass
     - as written, with the spilled beats bounded by the 16 combiner lines
   * - 5
     - ``spill_full``
     - pass
     - ``SPILL_SIZE`` 0 for slice 0 while it holds the credit of its last spilled strips, then strips of 32 behind its
       full ring, which must wait for ring space. The run fails when slice 0 spills a strip or writes a line after the
       setting
   * - 6
     - ``stalls``
     - pass
     - the B response of the second line of a strip, so that a read of the same ID is answered before it
   * - 7
     - ``stalls``
     - pass
     - as written, with reads held until the last vertex is written alone
   * - 8
     - ``draws``
     - pass
     - as written
   * - 9
     - ``draws``
     - pass
     - as written
   * - 10
     - ``draws +model_case=10``
     - pass
     - ``ORDER`` 0/2, ``SLICE_LIMIT`` 0/4 and ``ORDER`` 0/1 twice, with the second invocation of the first token
       offered 1000 cycles after the first ends. The slice takes the setting into its pending register, so the first
       ``ORDER`` 0/1 must be taken before the late invocation starts, and the second only after it has ended. The
       model checks both later invocations at the new length
   * - 11
     - ``draws``
     - pass
     - the spill region change that waits for idle while slice 2 offers the next invocation

Benches of one level
--------------------

Two more benches drive one level from its ports alone and count in the sign-off command's coverage and mutant checks
beside ``gsr_tb``. Each run ends with ``BENCH PASS`` or ``BENCH FAIL``, has a cycle limit and a watchdog, and lasts
well under a second. Both ran in the four-state simulator as well, ``gsr_top_cases_tb`` only with registers started
at 0, because the combiner selected its burst headers by a macro order without reset. That order now has a reset
(specification, "RTL freeze"), and a run of ``gsr_top_cases_tb`` from an unknown start is not yet recorded.

``gsr_slice_cases_tb`` drives ``gsr_slice`` as the merger, the combiner and the command decoder would, and checks
every ``desc_`` message, every beat on ``out_`` against its vertex and ``out_last``, every ring beat against an
allowance three cycles before it, every spilled beat against the credit sent, and the four counters at quiet points.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - run
     - what it checks
   * - ``test=framing``
     - The emit protocol errors at a strip's start and inside a strip: cut with end, also with empty, and empty
       without end, each taken as a vertex with end, and end with empty closing a strip as its last vertex.
   * - ``test=timing``
     - With a standing grant and an allowance in every cycle, the first beat of each strip is on ``out_`` two cycles
       after its ``desc_start``, since that is the first cycle in which its read can be issued, or in the cycle after
       the beat before it. Strips of one to 32 vertices, also several in one invocation. Then a grant of 1, 2, 3,
       1024, 2048, 2049 and 4095 invocations and an allowance in one cycle read the head strip, or the strip behind an
       empty invocation at the head, three cycles later.
   * - ``test=skips``
     - A full ring that nothing reads, 20 spilled strips of one vertex behind it, and their 20 skips sent before the
       ring strips ahead of them are read. After the reads the slice passes every spilled strip and reads the ring
       strip behind them.
   * - ``test=counters``
     - Maximum strip length 1 and 17 blocks of 4095 invocations of two vertices, so that the ring strip, split and
       invocation counters pass 16,384 and 65,536. All four counters are read after every block.

``gsr_top_cases_tb`` drives ``gsr_top`` with its own command, emit, rasterizer and L2 models. It checks every
rasterizer beat against the expected stream in API order and the AXI bursts' form, and counts the reads of each
ID.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - run
     - what it checks
   * - ``test=lookahead`` (slice 3), ``test=lookahead +slice=2``, ``+slice=1``, ``+slice=0``
     - The slice fills its ring under a held rasterizer and spills one strip of 32 vertices behind 14 tokens of
       the two lowest other slices. The L2 answers that slice's writes after 3000 cycles. The merger reads the full ring and
       stops on its credits inside the first of those tokens, and the spilled strip stays 8 to 14 tokens behind the
       planner's token throughout. No line may be read before its B response. The lookahead's quota must then let all 16 lines be read
       while the merger waits, the last within 20 cycles of the last B response, since a slot is picked every cycle
       for a slice with a written line and room in its share. Last, the rasterizer is released and the stream is
       checked to its end. Each run then resets the top and repeats the case with the strip's last vertex held
       back until the merger waits, so the strip closes while its token is the last in the order queue. The walk
       has then read every queued token and must publish the quota without a further token, under the same count
       of 16 reads and the same bound.

The unit benches in ``tb/unit/`` (``run.sh`` in each folder) drive one unit or a few with behavioural neighbours and
are run by hand, outside CI and sign-off. The order path bench (``tb/unit/order/run.sh``, seeds 1 to 3) passes every
case but two. Run by hand at seeds 1 to 10 on the RTL of commit c842a4b, ``empties`` (tokens of one invocation, 8% of
them empty, strips of 3 to 32 vertices) passes at nine seeds and reads 994 in its lowest window of 1000 cycles at seed
10. Its slice model keeps every empty invocation as a descriptor of its own, so the merger counts each as an entry
passed over and tracks the strip behind two of them. ``short_strips`` loses a vertex at every seed: its slice model
drops four in ten first reads after a strip of one or two beats, and the merger leaves the allowances of a strip
behind a strip of two beats untracked, since the slice reads such strips one beat a cycle (specification, "Slice").
Its care after an unused allowance starts only after an untracked one, so the first such drop goes unguarded. With
care after any unused allowance for a known beat, as in release 1.9 (the RTL of commit 4e11cd7), the case loses a
vertex at seeds 5 and 8. Both stand as listed misses of the bench. ``cut_through`` and
``cut_stalls`` fail at every seed, with the same failures on the RTL of release 1.4. Their slice model makes a beat readable up to five cycles after it is written (``read_delay``), after the strip's
close message, while the slice's read control can read a beat in the cycle after its write, with the close message
(specification, "Slice"). The run end on the captured close, added after the freeze, rests on that order, so under
the model it ends runs with beats unread. With ``read_delay`` 0 both cases pass at every seed. The cases stay as they
are, listed here, until the model follows the slice.

Coverage and mutants
--------------------

The top level's figures below are from its sign-off run of release 1.10 (run record "Release 1.10"). All benches
together reach 99.9% of the RTL's lines (1,864 of 1,866) and 99.3% of its branches (796 of 802), and the design's own
bench alone reaches the same percentages. The two lines never reached set the issuer's 127 cycles of care, since no
allowance that the issuer left untracked came back unused in any run. The mutant draws are caught 30 of 30 and 19 of 20 (control), and the design's own
bench alone catches 28 of 30 and 18 of 20. The top's mutants are drawn from every RTL file of its configuration, the
alert's logic in the command decoder and the status encoder included.

The slice level's figures are from its sign-off run of release 1.10, with the reset cases above in the bench. All
benches reach every line and branch of the slice (417 lines, 180 branches). The mutant draws are caught 30 of 30 and
20 of 20 (control), where one draw was set aside by the command as one that changes only a RAM's idle pins, unused
reads, the order of words or scan mode, and the design's own bench alone catches 28 of 30 and 17 of 20.

The sign-off run of commit c842a4b, before the phases of the merger's rest and settled rules, left the top's draws
18 (``settled`` of slice 2 blind to the issuer queue's second place at odd read pointers) and 93 (the cycles at rest
of slice 3 never counted) alive, and both are caught now (`Runs`_, ``empty_runs`` and ``token_rate``). The rows
below keep the survivors and the caught mutants that led to a test.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - mutant
     - level, draw
     - reason, or the test that it still needs
   * - ``gsr_merger_output``, ``stage[2].marker`` left out of ``output_idle``
     - top, 91 (control)
     - A settings marker without an allowance can stand alone in stage 2 for one cycle, so ``merger_idle`` can rise
       for a single cycle two cycles early. The decoder waits for four idle cycles in a row, and the ``idle``
       register is read in a cycle that the interface leaves free within its window, so no port shows the pulse.
   * - ``gsr_readback_lookahead``, ``!waiting`` inverted where the walk's token step ends the walk at the last
       token in the queue
     - top, 97
     - Caught by the second phase of every ``test=lookahead`` run of ``gsr_top_cases_tb``. A walk that has read
       every token in the queue then waits in its token step for a further token and never publishes, so the
       quota keeps the count of the last walk, which stopped at the open spilled strip. Only the eight reserved
       lines are read, 8 of 16 by the last B response, where the design reads the last line 5 cycles after that
       response. The first phase cannot see the mutant, because while the merger reads the ring a walk that stops
       on its 256-beat window at the spilled strip publishes that strip's lines before the queue runs dry.
   * - ``gsr_merger_issuer``, ``load`` stuck at 0 where it loads ``track_all``
     - top, 9 on the RTL without the alert
     - Caught by ``test=draws`` in the top's mutant check. Every ``draws`` run now ends with the phase of protocol
       model test case 2, a strip closed under allowances. With the mutant, ``track_all`` is cleared only by a
       switch, which it blocks itself, so it stays set once a run is extended by a risky item and the merger never
       ends a run on the captured ``desc_close``. Each of the eight switches then loses 11 cycles against the 3
       allowed.
   * - ``gsr_readback_lookahead``, the walk's end condition inverted in the logic of ``published``, which in the
       netlist inverts the publish step's match in the write enable of slice 1's quota alone
     - top, 109
     - Caught by ``test=lookahead +slice=1`` of ``gsr_top_cases_tb`` in the top's mutant check. Slice 1's quota is
       then written in every walk state but the publish step, so it follows the walk's partial count and is 0 from
       each walk's start until the walk reaches the spilled strip. The last of that slice's lines is read 67 cycles
       after its B response, against 20. The runs on slices 2 and 3 cannot see it, so the lookahead runs now
       spill on each of the four slices.

Before the merger change the top's draw held ``gsr_merger_planner``, ``run_open`` not cleared at a token's start,
in place of the last two. Every token's last record cleared ``run_open``, so it was clear at every start.

Four-state simulation of the bench
----------------------------------

``make bench-four-state`` builds ``gsr_tb`` from the RTL with the macro models and the kit's sequential cell models
(clock gates included) in the four-state simulator, where every register starts unknown, and runs every run of the
design description with its seed. A run passes on exit status 0 with its ``BENCH PASS`` line, and the target fails
when any run fails. Every run passes since the spill combiner's header order was given a reset. Before that change
most runs failed with the AXI write valids unknown after reset. CI runs this target.

Gate-level simulations
----------------------

The scan and reset simulations run each level's routed netlist (``6_final.v``, or one named in ``SIM_SLICE_NETLIST``
and ``SIM_TOP_NETLIST``) in the four-state simulator, with the kit's cell models and without delays. The top's runs link the four slices as
the slice's netlist. A run passes on exit status 0 with its ``SCAN PASS`` or ``RESET PASS`` line.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - target
     - what it checks
   * - ``make scan-sim-slice``, ``make scan-sim-top``
     - With ``scan_en`` and ``test_mode`` high, each chain shifts a pseudo-random pattern of its own. A chain's length
       is found where a 32-bit window of its pattern comes out, true or inverted, and the inversion must match the
       parity of the length. The next 64 bits must then follow. The lengths must add up to the scan flops of the
       netlist (the top's own plus four times the slice's), and every chain must pass within that count plus 96
       shifts. The lengths are printed (specification, "Clocks and test").
   * - ``make reset-x-sim-slice``
     - From an unknown state, a reset of the minimum 8 cycles. None of the slice's ten control outputs (``emit_ready``,
       ``out_valid``, ``out_spill``, ``out_last``, the four ``desc_`` flags, ``cfg_ready``, ``stat_idle``) may be
       unknown in the 32 cycles after it, ``out_valid``, ``desc_start`` and ``desc_close`` must stay low with no
       traffic, and ``stat_idle`` must be high at the end.
   * - ``make reset-x-sim-top``
     - The same at the top with ``test_mode`` 0 and 1, over its 14 control outputs. Every handshake output is low in
       the cycle ``rst_n`` falls and while it is low, no valid rises with no traffic, and ``cmd_ready``,
       ``axi_bready`` and ``axi_rready`` rise at the seventh edge after the release (the fifth with ``test_mode``
       high).

``make sim-faults`` runs the same benches on damaged copies of the netlists, and each must end on its check's own
``FAIL`` line.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - damaged copy
     - check that fails
   * - slice, scan input of a mid-chain flop tied low
     - slice scan shift
   * - slice, scan inputs of two flops of one chain exchanged, which leaves two flops out of the chain
     - slice scan shift
   * - top, the same exchange in one of its own chains
     - top scan shift
   * - slice, the data input of its ``rst_n`` register tied high
     - slice reset
   * - top, the asynchronous clear of the rasterizer port's enable tied off
     - top reset
   * - top, ``rst_n`` of ``u_slice2`` tied high
     - top reset

Layout checks of the project
----------------------------

``make own-checks`` measures the targets that the sign-off command does not, on the routed databases, DEFs and
netlists of both levels (``CHECK_STAGE`` selects another stage). Every check runs even after a miss, and
``build/checks/summary.txt`` lists each figure, limit and verdict. The summary fails on any miss and on a check that
did not run or left an unreadable result. ``make own-checks-faults`` runs each check on a copy of its input with one
thing broken, where it must fail, and on the good input, where it must pass.

.. list-table::
   :header-rows: 1
   :widths: 22 34 14 30

   * - check
     - measures
     - limit
     - damaged input that it fails on
   * - ``sensor_ir_drop``
     - static ``VDD_TS`` drop plus ``VSS`` rise at the sensor's pins, fed at the bump source points
     - 1.0% of the supply
     - ``VSS`` fed from its first source point alone, under a bump at the die's corner
   * - ``sensor_timing_ss``, ``sensor_timing_ff``
     - setup and hold at the sensor's ``enable`` and ``trim`` pins, and the 13 endpoints of the ``ts_clk`` crossing
       against their maximum delay, on extracted parasitics
     - slack 0
     - the sensor's slow view with a setup time of 950 ps instead of 150 ps
   * - ``slvt_share_gsr_slice``, ``slvt_share_gsr_top``
     - share of SLVT cells among the standard cells of each level, without fill, decap and tap cells
     - 35%
     - the slice DEF with two cells in five changed to SLVT
   * - ``slice_utilization``
     - synthesized cells and macros over the routed slice's core
     - 54 +- 1%
     - the synthesized netlist with every cell doubled
   * - ``slice_channels``
     - plain channel between the two slices of each row, which must face each other
     - 12 um
     - the top DEF with the east slices moved 5 um east
   * - ``m6_free_tracks_gsr_slice``
     - M6 tracks of the slice free of every M6 shape over its whole width
     - a third of the tracks
     - the slice DEF with an M6 wire along every track
   * - ``top_below_m7_over_slices``
     - shapes of the top on M1 to M6 over a slice body, other than the M6 landing of a via on a slice pin
     - 0
     - the top DEF with one M5 wire across ``u_slice0``
   * - ``port_edges_slice``
     - every signal pin on M6 on the track nearest the pin edge with a via from M5 and M7, the clock in the middle,
       the output bus at the east end, the pin groups in order, the supply pins M6 straps alone
     - 0 faults
     - the slice with its clock pin moved to the west end
   * - ``port_edges_top``
     - emit ports north in slice order, rasterizer east, AXI south, command and status west, no pin above M7, every
       slice's output bus nearest the spine centre
     - 0 faults
     - the top with ``rast_valid`` moved to the west edge
   * - ``latency_cycles``
     - register stages from the emit input registers to the rasterizer output register, across the netlists of both
       levels, with a ring SRAM's data counted as two stages
     - 11
     - the top netlist with six registers added in front of every rasterizer data register
   * - ``flat_timing``
     - setup and hold slack of the flat top in both modes at both corners, the margins of every slice copy to the
       slice budgets, and hold inside each copy, from the summary of ``make flat-timing``
     - 0 ps
     - the summary with the hold slack of ``func`` at FF 1 ps below 0
   * - ``port_clock_arrival_ss``, ``port_clock_arrival_ff``
     - clock arrival at the port registers of each slice copy against the copy's mean register arrival, on the
       extracted netlists of both levels
     - 30 ps
     - the slice netlist with six delay cells in the clock of the ``out_data[0]`` register (fails at FF)

Each check was seen to fail on its damaged input and pass on the good one when it was added, on the placed databases.
The figures on the routed design are given with the sign-off results.

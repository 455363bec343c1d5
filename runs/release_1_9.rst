Release 1.9
===========

Release 1.9 is a new layout of both levels from the RTL of commit b9860c3, which changes the slice's descriptor queue
and the order merger's tracking. Release 1.8 kept one beat per cycle with a strip and one empty invocation per token,
but not with more. With a strip and two or three empty invocations per token dealt to the slices in turn, every run
tracked its allowances for one of three reasons, and the switch to the next slice waited about six cycles for the
last of them. The planner marked the item of the token's closing empty record as risky after two empty records. A
strip of two or three beats behind two strips that the slice passes over was tracked however long ago its slice had
been read. The close pressure count rose at every captured close, so a strip and three empty invocations, four closes
in four cycles, armed it. On one slice, a strip of two vertices and an empty invocation per invocation held the read
side to half a beat per cycle once a backlog stood in the slice. Each strip and each empty invocation passed through
the staging register into the descriptor SRAM and was read back, two accesses of the SRAM's one port for each, so
the descriptors took four accesses for every two beats.

In the slice, an empty invocation that starts a new invocation now joins the descriptor entry of the strip before
it, up to three in an entry, while that entry waits in the stage or is the window's newest entry in slot 2 or 3. It
takes no SRAM access and no window slot. The SRAM word keeps the count of joined empty invocations in bits 21:20 and
the low 20 bits of the invocation index. At the head, an entry whose strip is done stays in its slot as its next
empty invocation, so the read side passes empty invocations one a cycle, as before. In the merger, an empty record no
longer makes its item risky, a strip of two or three beats behind two passed strips goes untracked when it is read
first after five cycles without an allowance or skip to its slice, and an empty invocation captured in the cycle
after a close that ends its invocation, which the slice joins, does not count in the close pressure (specification,
"Slice", "Order merger" and "RTL freeze").

The first layout of the new slice, at commit c2a5fdf, missed the die area goal by 25 um2: its synthesized cells rose
from 1054 to 1083 um2, and the outline, set from the cell area at 54% utilization, grew by one row to 206.280 x
112.590 um (23,225 um2 against at most 23,200). Commit b9860c3 replaces the two strip counters by one occupancy
counter, derives the window's fill condition from the stage and the SRAM instead of an entry tail counter, and adds
the conversion's one as a carry. Synthesis then gave 1077 um2, and the outline is release 1.8's again.

The release took three runs of ``make signoff`` in clean clones, on three commits:

.. list-table::
   :header-rows: 1

   * - commit, time (UTC, 2026-12-27)
     - what it held
     - result
   * - c2a5fdf, from 06:23
     - the first RTL of this release
     - the slice's sign-off failed on its die area goal alone (23,225 um2 against at most 23,200; setup +30.4 ps,
       hold +12.2 ps, 27 checks passed); the run was stopped in the top's detailed route
   * - b9860c3, 06:51 to 08:52
     - the slice's area mend
     - every run passed (top setup +3.24 ps at SS, hold +1.71 ps at FF; flat +6.6 ps, +3.4 ps)
   * - bbccbcc, 07:56 to 09:52
     - the same RTL; the bench phases of this release
     - the release run below

The runs at b9860c3 and bbccbcc overlapped on the machine, and their routed DEFs of both levels are the same to the
byte. In ``runs/runs.csv`` the rows ``release_1_9_first_*`` and ``release_1_9_second_*`` hold the runs at c2a5fdf
and b9860c3, and ``release_1_9_*`` the release run.

The fix
-------

The top bench run ``latency`` gained eight ``token_rate`` phases (test plan, "Runs"). The figures below are the
run's own, at its seed 1, on the RTL of release 1.8 (this release's bench, built outside the repository with release
1.8's RTL) and on this release's RTL (the release run's sign-off bench run ``latency``).

.. list-table::
   :header-rows: 1

   * - phase, rate from the 17th beat to the last or over the second half (floor)
     - release 1.8's RTL
     - this release's RTL
   * - 16 tokens of a strip of four vertices and three empty invocations, slices in turn, held (990)
     - 421.1
     - 1000.0
   * - 60 such tokens, held (990)
     - 404.3
     - 1000.0
   * - 80 tokens of a strip of three vertices and two empty invocations, slices in turn, held (990)
     - 335.3
     - 1000.0
   * - 1200 tokens of a strip of nine vertices and three empty invocations, slices in turn, a stream (990)
     - 600.0
     - 1000.0
   * - slice 2, 400 tokens of four strips of two vertices each followed by an empty invocation, rasterizer paused
       for 1000 cycles, second half (660)
     - 509.9
     - 667.8
   * - the same, rasterizer free (660)
     - 667.8
     - 667.8
   * - slice 2, the same with strips of one vertex, rasterizer paused (495)
     - 255.0
     - 508.9
   * - the same, rasterizer free (495)
     - 254.9
     - 501.3

The earlier phases read as before, among them 995.9 and 991.2 with a strip of two and an empty invocation per
token on four and on two slices in turn, and 517.2, 500.5 and 486.2 with strips of one. In a bench copy with the
inputs of the rows that this bench does not run, the held rows 4+2, 6+3, 9+3, 5+4 and 8+4 read 1000.0 on this RTL
(1000.0, 501.5, 600.9, 459.0 and 576.8 on release 1.8's).

A bench probe kept outside the repository counted each allowance that came back unused without being tracked. On
the RTL of commit c2a5fdf it counted none in the twelve sign-off bench runs, in ``mixed`` at seeds 1 and 2,
``empty_runs`` at seeds 3 and 9, ``draws`` at seed 4, ``workload`` at seed 7, ``token_rate`` at seed 2 and the probe's
own rate phases, nor in ``workload``, ``draws``, ``mixed``, ``stalls``, ``spill_full``, ``so_overflow`` and
``pattern`` at seeds 11 to 16, all of which pass; on the RTL of b9860c3 it counted none in 19 runs of the same kinds,
``index_wrap`` among them. With the planner's count of strips passed over held at none, the top's surviving mutant
92 of the release run, it counted none either in ``mixed``, ``empty_runs``, ``draws``, ``stalls``, ``workload`` and
``latency`` at seeds 1 to 8 (test plan, "Coverage and mutants").

``index_wrap`` now takes 4,237,644 cycles, against 8,426,902, because the empty invocations that the slice holds
behind its backlog join their entries and pass one a cycle. With the write unit's ``open_index`` left unloaded, in a
copy of the tree at bbccbcc, it fails at cycle 2,117,704 on its watchdog, as on release 1.8's RTL at cycle 4,210,177.

The order path unit bench (``tb/unit/order/run.sh``), run by hand at seeds 1 to 10 on the RTL of b9860c3, passes
``empties`` at every seed, where release 1.8's RTL missed at seed 10 with a lowest window of 994 beats: the strip and
three empty invocations that slice 3 closed in four cycles in a row no longer arm the close pressure. ``short_strips``
loses a vertex at seed 5, and ``cut_through`` and ``cut_stalls`` fail at every seed, as before (test plan, "Benches of
one level").

The run
-------

A clean clone of commit bbccbcc with a new, empty ``build/`` ran ``make signoff`` (four threads a layout stage,
``-j 8`` for each sign-off run) from 07:56 to 09:52 UTC on 2026-12-27, in one make call. It ended with exit status 0
and "every sign-off run, own check and simulation passed". Lines of its log, with the clock items of the top's
sign-off report (``report.json``) after the slack line:

::

   SIGNOFF PASS gsr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  slack        45 of 45 items passed, 937 s
   slew/func/TT | 52.449 ps (at most 60), u_streamout.g_slot[5].data_q[254]$_DFF_P_/CLK; 0 of 15295 pins over
   port_skew/func/SS/clk | 0.035938 ns (at most 0.05), u_status.count[1]$_SDFF_PP0_/CLK at 0.4974, mean 0.4615
   PASS  gatesim      24 of 24 items passed, 1702 s
   figures: ... synth_cells=45940 ... cell_area_um2=11798 wire_length_um=1.3032e+06 power_mw=312.04 period_ns=1 setup_slack_ns=0.003238 hold_slack_ns=0.00171
   SIGNOFF PASS gsr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   18 of 18 checks pass
   flat timing met in 4 sessions: setup, hold, the slice budgets of 4 copies and hold inside them
   SCAN 21931 flops in 12 chains, 21931 scan flops in the netlist, 3917 shifts
   12 runs, 0 failed
   every sign-off run, own check and simulation passed

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.8
     - release 1.9
   * - slice: setup at SS, hold at FF, clock-pin slew at TT, port register skew at SS
     - +49.9 ps, +12.9 ps, 26.2 ps, 27.9 ps
     - +38.2 ps (``scan_in[0]`` to a scan input of ``u_output.out_data[171]``), +17.2 ps (``mrg_count[10]`` to
       ``grant_count[10]``), 26.4 ps, 9.6 ps
   * - slice: IR drop ``VSS``, ``VDD``; power on the workload
     - 0.40%, 0.38%; 61.37 mW
     - 0.40%, 0.38%; 61.56 mW
   * - slice: cell area synthesized and placed, outline
     - 1,054 um2, 1,626 um2, 206.280 x 112.320 um
     - 1,077 um2, 1,722 um2, 206.280 x 112.320 um
   * - top: setup at SS, hold at FF, hold at SS
     - +12.52 ps, +5.22 ps, +25.4 ps
     - +3.24 ps (``emit0_data[227]`` to ``u_emit0.main_word[227]``), +1.71 ps
       (``u_merger.u_output.select_data[8]`` to ``u_streamout.g_slot[3].data_q[8]``), +15.6 ps
   * - top: clock-pin slew at TT, port register skew at SS (limits 60 ps, 50 ps)
     - 50.2 ps, 42.0 ps
     - 52.4 ps, 35.9 ps (``u_status.count[1]``)
   * - top: IR drop ``VDD``, ``VSS``, ``VDD_TS``
     - 2.33%, 1.93%, 0.07%
     - 2.34%, 1.94%, 0.07%
   * - top: power on the workload, TT
     - 311.15 mW
     - 312.04 mW
   * - top: synthesized cells, cell area, wire
     - 45,472, 11,481 um2, 1.290 m
     - 45,940, 11,798 um2, 1.303 m
   * - own checks; flat setup at SS, hold at FF, least budget margins
     - 18 of 18; +10.9 ps, +4.0 ps, 43.2 ps and 48.8 ps
     - 18 of 18; +6.6 ps, +3.4 ps, 18.7 ps (``u_slice3``, scan output) and 25.9 ps (``u_slice3``)
   * - scan chains of the top
     - 3,817, 3,818, 3,818, 3,818
     - 3,820, 3,821, 3,821, 3,821
   * - hold at the SRAM inputs at FF, flow's last stage (an estimate)
     - +12.9 ps
     - +15.9 ps

The routed layouts hold 13,221 cells in the slice and 87,345 in the top without fill and tap cells. The slice's
placed cell area rose by 96 um2 against 23 um2 of synthesized cells, since the repair buffers the paths through the
new join logic, whose worst, from ``u_write.invocation_open`` through the join into a window register, read -84.6
ps in synthesis before any repair. The top's setup slack fell by 9.3 ps and its hold slack at FF by 3.5 ps; both
worst paths lie outside the changed modules, an emit port into its main register and the merger's select register
into a streamout slot. The top's margins are now the thinnest of any release (Open items in the README).

The bench figures of both levels are unspilled 1000, spilled 990.6 with a spilled share of 26.5% and latency 6.
Coverage of the top is 99.9% of lines (1,853 of 1,855) and 99.4% of branches (799 of 804), by the design's own bench
alone too, and its mutants are caught 30 of 30 and 18 of 20 (control), 28 and 17 by the design's own bench alone.
The slice's coverage is 100% of lines and branches, and its mutants are caught 29 of 30 and 19 of 20, 28 and 16 by
the design's own bench alone. The survivors are the slice's 28 and 109 and the top's 91 and 92 (test plan,
"Coverage and mutants"). The bench run ``latency`` now takes 223,361 cycles.

``make -k handoff``, ``make images`` and ``make unit-cells`` ran in the release clone after the run (09:53 to 10:01
UTC), each with exit status 0. Both abstracts held to their GDS with 0 faults, and the top's Liberty views, held to
timing sessions of the routed top, gave 84 arcs with 0 faults; the two setup arcs of ``axi_rdata[0]`` that missed
the tolerance on release 1.8's layout are within it on this one. Each corner's view comes from a timing run of its
own. The four pictures were rendered anew, and ``make unit-cells`` rewrote the cell counts per unit in
``checks/unit_cells.rst`` and the specification from the release netlists (the slice 7,424 cells, the top 45,940).

CI
--

``.ci/run`` on a clean clone of commit bbccbcc, with an empty ``HOME``, ran from 08:54 to 09:47 UTC on 2026-12-27
and ended with exit status 0 after every step of ``make ci`` (README, "Using the repository"), among them the
sign-off runs of lock, design, bench, coverage and mutants of both levels, ``index_wrap`` (147 s), the wrappers
(12,076 checks passed), the top bench in the four-state simulator (12 runs, 0 failed), and the scan and reset
simulations of the routed slice. The later commits change documents and records only.

What was not run
----------------

No ECO on release 1.8's routed layouts was tried: the change adds registers to the slice's descriptor queue and to
the merger, and both levels were laid out anew. The rows 4+2, 6+3, 9+3, 5+4 and 8+4 of held tokens are not bench
phases; they ran once in a bench copy. The protocol models were not run again, and their merger model does not hold
the slice's descriptor window (protocol models, "Pipeline model"). No bench phase decides the rule on strips behind
strips passed over, so it rests on the argument in the specification alone, and the test that the top's survivor 92
needs is not yet written. The ECO's scripts and sign-off configuration of release 1.4 were not run; they run at
commit d8c78ff. No second machine rebuilt the release.

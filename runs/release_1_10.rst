Release 1.10
============

Release 1.10 is a new layout of both levels from the RTL of commit c842a4b, which changes the slice's descriptor
queue and the order merger's tracking. Release 1.9 lost a vertex and hung with tokens of a strip of four vertices and
five empty invocations on slice 1 and a strip of three on slice 2 in turn. Its planner left the item of a token's
closing empty record untracked, and cleared its count of empty records behind slice 1 when slice 2's strip of three
was read. The run that read slice 1's next strip then went untracked while the slice still passed the empty
invocations of the token before, one a cycle. An allowance that arrived in such a cycle was dropped. Its drop came
back after the run had ended on its budget and was counted in slice 2's next run, so the strip's last beat never got
an allowance. With each slice's tokens two in a row the same slice passed its joined empty invocations one a cycle,
and the merger tracked every strip behind them, so each switch waited about six cycles: 0.40 beats per cycle with a
strip of two vertices and an empty invocation per token, 0.38 with three and two, 0.45 with four and three.

In the slice, an entry now leaves the window with its joined empty invocations in one cycle, at its strip's last beat
or at its pass, once the granted total covers the last of them. An empty invocation reports on ``desc_cut`` whether
it joined. It joins the staged entry until the next closing strip needs the stage, which is now the only cycle in
which the stage is written into the SRAM, and joins the window's newest entry in slot 0 or 1 while that entry holds
two unread beats, so that a held backlog keeps its first strips' empty invocations in their entries too. The merger
counts, for each slice, the entries that the slice passes over since its last strip read from the ring, from that
flag, up to 64, and lowers the count by one a cycle while the slice is settled (seven cycles at rest with nothing of
it in the issuer and no token of it waiting for its grant). A strip behind two or three passed entries is tracked
unless it is read first after five or six cycles at rest, one behind four or more always. A grant of a token of empty
invocations ends a rest, and a run ends on its captured close behind passed entries only once they are surely passed
(specification, "Slice", "Order merger" and "RTL freeze").

The release took five runs of ``make signoff`` in clean clones, on five commits:

.. list-table::
   :header-rows: 1

   * - commit, time (UTC, 2026-12-27)
     - what it held
     - result
   * - b6eb3ea, from 14:55
     - the first RTL of this release: whole entries, the join flag, the passed-entry count and its decay
     - the slice's sign-off passed (setup +34.8 ps, hold +15.4 ps); stopped in the top's sign-off, since the new
       held phases with each slice's tokens two in a row read 422.6 (2+1), 700.0 (3+2) and 734.4 (4+3) on its
       RTL: an empty invocation that came a cycle after its strip's close found the stage already written, and the
       first strips of a held backlog, which enter the window at their start, took none
   * - c842a4b, 15:14 to 16:23
     - the stage written only when a close needs it, joins in slots 0 and 1, and care only after an untracked
       allowance came back unused
     - every run passed (top setup +23.1 ps at SS, hold +2.5 ps at FF; flat +10.3 ps, +3.4 ps); its mutant check left
       the top's draws 18 and 93 alive, for which the bench gained phases
   * - 4789852, from 16:28
     - the same RTL with those phases
     - stopped in the top's layout for the trial below
   * - 4e11cd7, 16:38 to 17:56
     - care again after any unused allowance for a known beat, tracked or not, as in release 1.9
     - the slice passed (its RTL and layout are those of c842a4b); the top's sign-off failed on port register skew
       alone, and the run was stopped after it
   * - eefcba0, 17:55 to 19:01
     - the RTL of c842a4b again
     - the release run below

Care after an unused allowance for a known beat starts 127 cycles in which every allowance is tracked. Commit c842a4b
starts it only for an untracked one, since a tracked one was expected to find no beat. The order path unit bench's
``short_strips``, whose slice model drops first reads that the slice never drops, loses a vertex at every seed from 1
to 10 under that rule and at seeds 5 and 8 under release 1.9's, while the top bench reads the same under both. The
trial at 4e11cd7 took release 1.9's rule back. Its top met setup by 0.6 ps at SS and hold by 2.3 ps at FF, and failed
one check:

::

   FAIL  clocks ... port_skew/func/SS/clk 0.062356 ns (at most 0.05), u_decoder.word[56]$_DFF_P_/CLK at 0.4344,
         mean 0.3721; 7 of 3341 port registers over
   SIGNOFF FAIL gsr_top (not signed off): 28 passed; failed: clocks

The trial's RTL differs from that of c842a4b by one register and a few gates of the merger, and the tree built on its
placement clocked seven of the command decoder's port registers 62 ps after the mean. The layout of c842a4b met the same check at 35.4 ps. A mend of
the tree was not tried, because the wider rule guards only against drops that the probe has never seen, and the RTL
went back to that of c842a4b, whose layout had passed. In ``runs/runs.csv`` the row ``release_1_10_early_*`` holds the
run at b6eb3ea, the rows ``release_1_10_first_*`` the run at c842a4b, ``release_1_10_trial_*`` the one at 4e11cd7 and
``release_1_10_*`` the release run.

The fix
-------

The top bench gained the phases of the test plan's ``stalls`` (``empty_sweep``), ``empty_mixes`` and ``token_rate``
rows, and two more sets of phases for the merger's rest and settled rules. The figures below are at seed 1 on the RTL
of release 1.9 (this release's bench, built outside the repository with release 1.9's RTL) and on this release's RTL
(the release run's sign-off bench runs).

.. list-table::
   :header-rows: 1

   * - phase (floor)
     - release 1.9's RTL
     - this release's RTL
   * - ORDER 1/6 and 2/1 three times over, a strip of four and five empty invocations on slice 1, a strip of three on
       slice 2
     - the fourth vertex of slice 1's third strip lost, ``idle`` 0xf5 after a hang
     - every vertex in order
   * - 300 phases of two slices in turn, a strip of 2 to 6 vertices and 2 to 7 empty invocations against a strip of 1
       to 5, credits free and held
     - 33 fail: 27 lose a vertex and hang, 6 send slice a's last vertex after slice b's strip
     - all pass
   * - 24 random mixes of ``mixed +seed=5``
     - 3 fail
     - all pass
   * - a strip of two and an empty invocation per token, two in a row on each slice; random slices (990)
     - 404.3; 662.7
     - 995.6; 995.6
   * - a strip of three and two empty invocations, two in a row; random slices (990)
     - 377.1; 371.5
     - 1000.0; 1000.0
   * - a strip of four and three empty invocations, two in a row; random slices (990)
     - 449.8; 449.8
     - 1000.0; 1000.0
   * - a strip of three and two empty invocations, slices 0 and 1 in turn (990)
     - 606.6
     - 1000.0

The phases with strips of two take 225 cycles for their 224 beats; where the one cycle is lost was not traced. Every
earlier phase holds its floor: 1000.0 in the four held rows and the stream of release 1.9, 995.9 and 991.2 with a
strip of two and an empty invocation per token on four and on two slices in turn, 1000.0 in both random workloads
(999.6 with 5% empty invocations in release 1.9), 667.8, 508.6 (508.9) and 501.3 on one slice at its emit port's rate,
and 517.2, 500.5 and 486.2 with strips of one. In a bench copy with the remaining rows of held tokens, 3+1,
4+2, 5+2, 6+3, 5+4 and 8+4 with each slice's tokens two in a row and on random slices all read 1000.0.

The bench probe (``make bench-probe``, test plan "Checks") fails when an allowance that the issuer left untracked
comes back unused. On release 1.9's RTL it fires in the six-token phase at cycle 56 and in 7 sweep phases that lose no
vertex. On this release's RTL it found none in the 22 runs of ``make bench-probe`` (index_wrap among them), in 24 more
sets of ``empty_mixes`` (seeds 1 to 12 and 100 to 1200) and in ``mixed`` at seeds 1 to 9.

``index_wrap`` takes 4,237,626 cycles, against 4,237,644, and 98 s in ``make bench-probe`` on a clean clone of
720eda4. The order path unit bench at seeds 1 to 10 misses in ``empties`` at seed 10 (994 against 1000), in
``short_strips`` at every seed, and in ``cut_through`` and ``cut_stalls`` at every seed (test plan, "Benches of one
level").

The run
-------

A clean clone of commit eefcba0 with a new, empty ``build/`` ran ``make signoff`` (four threads a layout stage,
``-j 8`` for each sign-off run) from 17:55 to 19:01 UTC on 2026-12-27, in one make call, in a folder beside the
lock, so both sign-off runs compared it. It ended with exit status 0 and "every sign-off run, own check and
simulation passed". Its routed DEFs of both levels are the same to the byte as those of the run at c842a4b, whose
RTL and flow it holds. Lines of its log, with the clock items of the top's sign-off report (``report.json``) after the
slack line:

::

   SIGNOFF PASS gsr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  slack        45 of 45 items passed, 521 s
   slew/func/TT | 47.378 ps (at most 60), u_axi.ar_skid_command[16]$_DFFE_PP_/CLK; 0 of 15314 pins over
   port_skew/func/SS/clk | 0.03536 ns (at most 0.05), u_status.count[0]$_SDFF_PP0_/CLK at 0.4097, mean 0.3744
   PASS  gatesim      24 of 24 items passed, 1299 s
   figures: ... synth_cells=45513 ... cell_area_um2=11448 wire_length_um=1.2491e+06 power_mw=310.69 period_ns=1 setup_slack_ns=0.023062 hold_slack_ns=0.002512
   SIGNOFF PASS gsr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   18 of 18 checks pass
   flat timing met in 4 sessions: setup, hold, the slice budgets of 4 copies and hold inside them
   SCAN 21950 flops in 12 chains, 21950 scan flops in the netlist, 3922 shifts
   12 runs, 0 failed
   every sign-off run, own check and simulation passed

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.9
     - release 1.10
   * - slice: setup at SS, hold at FF, clock-pin slew at TT, port register skew at SS
     - +38.2 ps, +17.2 ps, 26.4 ps, 9.6 ps
     - +49.6 ps (``stat_sel[1]`` to ``u_stats.select[1]``), +11.5 ps (``emit_data[23]`` to
       ``u_input.entry1_word[23]``), 26.2 ps, 22.2 ps
   * - slice: IR drop ``VSS``, ``VDD``; power on the workload
     - 0.40%, 0.38%; 61.56 mW
     - 0.40%, 0.38%; 61.29 mW
   * - slice: cell area synthesized and placed, outline
     - 1,077 um2, 1,722 um2, 206.280 x 112.320 um
     - 1,069 um2, 1,603 um2, 206.280 x 112.320 um
   * - top: setup at SS, hold at FF, hold at SS
     - +3.24 ps, +1.71 ps, +15.6 ps
     - +23.06 ps (``u_combiner.in_fresh[1]`` to ``wd_in[145]`` of ``u_combiner.u_combiner_ram0``), +2.51 ps
       (``u_streamout.g_slot[3].data_q[50]`` to the scan input of ``u_streamout.g_slot[1].data_q[161]``), +12.9 ps
   * - top: clock-pin slew at TT, port register skew at SS (limits 60 ps, 50 ps)
     - 52.4 ps, 35.9 ps
     - 47.4 ps, 35.4 ps (``u_status.count[0]``)
   * - top: IR drop ``VDD``, ``VSS``, ``VDD_TS``
     - 2.34%, 1.94%, 0.07%
     - 2.33%, 1.93%, 0.07%
   * - top: power on the workload, TT
     - 312.04 mW
     - 310.69 mW
   * - top: synthesized cells, cell area, wire
     - 45,940, 11,798 um2, 1.303 m
     - 45,513, 11,448 um2, 1.249 m
   * - own checks; flat setup at SS, hold at FF, least budget margins
     - 18 of 18; +6.6 ps, +3.4 ps, 18.7 ps and 25.9 ps
     - 18 of 18; +10.3 ps, +3.4 ps, 45.6 ps (``u_slice1``, scan output) and 40.0 ps (``u_slice2``, scan output)
   * - scan chains of the top
     - 3,820, 3,821, 3,821, 3,821
     - 3,825, 3,826, 3,825, 3,826
   * - hold at the SRAM inputs at FF, flow's last stage (an estimate)
     - +15.9 ps
     - +11.4 ps

The routed DEFs hold 12,016 cells in the slice and 81,925 in the top without filler and tap cells, the SRAMs and the
sensor included. The slice's synthesized cell area fell by 8 um2, since the one-at-a-time conversion of joined empty
invocations is gone, and its outline is release 1.9's. The top's setup slack rose by 19.8 ps and its hold slack at FF by 0.8 ps; both worst
paths lie outside the changed modules.

The bench figures of both levels are unspilled 1000, spilled 985.5 with a spilled share of 26.3% and latency 6.
Coverage of the top is 99.9% of lines (1,864 of 1,866) and 99.3% of branches (796 of 802), by the design's own bench
alone too, and its mutants are caught 30 of 30 and 19 of 20 (control), 28 and 18 by the design's own bench alone.
The slice's coverage is 100% of lines and branches, and its mutants are caught 30 of 30 and 20 of 20, 28 and 17 by
the design's own bench alone. The one survivor is the top's 91 (test plan, "Coverage and mutants").

``make -k handoff``, ``make images`` and ``make unit-cells`` ran in the release clone after the run (19:02 to 19:05
UTC), each with exit status 0. Both abstracts held to their GDS with 0 faults, and the top's Liberty views, held to
timing sessions of the routed top, gave 84 arcs with 0 faults. The four pictures were rendered anew, and ``make
unit-cells`` rewrote the cell counts per unit in ``checks/unit_cells.rst``, copied into the specification, from the
release netlists (the slice 7,290 cells, the top 45,513).

CI
--

``.ci/run`` on a clean clone of commit 687a5ec, with an empty ``HOME``, ran from 17:58 to 18:44 UTC on 2026-12-27 and
ended with exit status 0 after every step of ``make ci`` (README, "Using the repository"), among them the sign-off
runs of lock, design, bench, coverage and mutants of both levels, the 22 runs of ``make bench-probe`` (``index_wrap``
in 77 s), the wrappers (12,076 checks passed), the top bench in the four-state simulator (12 runs, 0 failed), and the
scan and reset simulations of the routed slice. The clone stood outside the lock's folder, so its lock check read
"nothing was compared"; the release run compared the lock. The later commits change documents and records only.

What was not run
----------------

No ECO on release 1.9's routed layouts was tried: the change touches the slice's descriptor queue and read control and
the merger's planner and issuer, and both levels were laid out anew. The protocol models were not run again, and their
merger model does not hold the slice's descriptor window. The rows of held tokens beyond the bench's were run once, in
a bench copy. The rest thresholds and the 15 cycles before a run ends on its captured close behind passed entries are
not shown to be needed by a failing phase. The ECO's scripts and sign-off configuration of release 1.4 were not run;
they run at commit d8c78ff. No second machine rebuilt the release.

Release 1.6
===========

Release 1.6 is a new layout of both levels from the RTL of commit 2c805c8, whose only design change is in the order
merger. With strips of two vertices each followed by an empty invocation, and tokens on two slices in turn, release
1.5 lost the last vertex of a token's third strip and hung. The slice's descriptor window ran empty behind the strip
being read, because refilling it after each empty strip and staging the closes of the strips still arriving needed
more than the one access a cycle that the descriptor SRAM gives. The slice then dropped allowances for beats that
were written. Allowances for strips of two beats were not tracked, so the run ended before the drops came back, and
one came back during the next slice's run. Strips of three failed the same way, on release 1.4's merger too.

The merger now tracks the allowances of a run that holds a strip of two or three beats behind a strip that the slice
passes over (an empty strip or a skipped spilled strip), and of a slice whose closes come faster than one in two
cycles, by a pressure count that rises by two at each captured close and falls by one a cycle and arms the
31-cycle timer at 4 (specification, "Order merger" and "RTL freeze").

The run
-------

A clean clone of commit 2c805c8 with a new, empty ``build/`` ran ``make signoff`` (four threads a layout stage,
``-j 8`` for each sign-off run) from 04:28 to 05:47 UTC on 2026-12-26, in one make call. It ended with exit status 0
and "every sign-off run, own check and simulation passed". ``make handoff`` and ``make images`` followed in the same
clone.

::

   SIGNOFF PASS gsr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  slack        45 of 45 items passed, 879 s
   PASS  clocks       10 of 10 items passed, 2627 s
   slew/func/TT | 57.973 ps (at most 60), u_streamout.g_slot[6].addr_q[18]$_DFF_P_/CLK; 0 of 15259 pins over
   figures: ... cell_area_um2=11427 wire_length_um=1.2702e+06 power_mw=311.05 period_ns=1 setup_slack_ns=0.007591 hold_slack_ns=0.00521
   SIGNOFF PASS gsr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   18 of 18 checks pass
   flat timing met in 4 sessions: setup, hold, the slice budgets of 4 copies and hold inside them
   SCAN 21883 flops in 12 chains, 21883 scan flops in the netlist, 3908 shifts
   12 runs, 0 failed

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5's top (commit 7c528d9)
     - release 1.6's top
   * - setup at SS, hold at FF, hold at SS
     - +1.00 ps (``emit2_data[149]`` to its main register), +1.81 ps, +14.5 ps
     - +7.59 ps (``emit0_data[173]`` to its main register), +5.21 ps (``cmd_data[29]`` to ``u_decoder.word[29]``),
       +16.7 ps
   * - clock-pin slew at TT, port register skew at SS (limits 60 ps, 50 ps)
     - 46.2 ps, 34.0 ps
     - 58.0 ps, 29.7 ps
   * - IR drop ``VDD``, ``VSS``, ``VDD_TS``
     - 2.33%, 1.93%, 0.07%
     - 2.33%, 1.93%, 0.07%
   * - power on the workload, TT
     - 311.43 mW
     - 311.05 mW
   * - synthesized cells, placed cells, cell area, wire
     - 44,945, 80,038, 11,364 um2, 1.282 m
     - 45,314, 81,680, 11,427 um2, 1.270 m
   * - own checks; flat setup at SS, hold at FF, least budget margins
     - 18 of 18; +5.4 ps, +3.2 ps, 56.0 ps and 40.5 ps
     - 18 of 18; +6.1 ps, +5.5 ps, 42.9 ps and 41.8 ps
   * - scan chains of the top
     - 3,806, 3,807, 3,807, 3,807
     - 3,811, 3,812, 3,812, 3,812
   * - hold at the SRAM inputs at FF, flow's last stage (an estimate)
     - +15.2 ps
     - +16.1 ps

The slice's RTL did not change, and its layout and sign-off repeated release 1.5's to the last figure (+49.9 ps
setup, +12.9 ps hold, 61.40 mW, IR 0.40%). The top's clock-pin slew rose to 58.0 ps against the limit of 60 ps, on a
streamout slot register; it is the figure with the least room at this release.

``make handoff`` then ran in the same clone (05:55 to 06:01 UTC, with ``make images``). The slice's abstract held to
its GDS with 0 faults, the top's abstract to its GDS with 0 faults, and the top's Liberty views to timing sessions of
the routed top, 84 arcs with 0 faults. ``make images`` rendered the top's two pictures anew; the slice's two came out
the same as before, to the byte.

The fix
-------

.. list-table::
   :header-rows: 1

   * - bench
     - release 1.5's RTL
     - this release's RTL
   * - top bench run ``mixed``, first short-strip phase of ``empty_runs``
     - vertex 1 of slice 2's second token's third strip lost, ``idle`` 0xe4 after the drain
     - passes, as do the run's 113 phases
   * - top bench, all 18 runs of ``tests/run_bench.sh``
     - 
     - pass; unspilled 1000.0, spilled 986.8 and 799.4, latency 6, ``token_rate`` 1000.0 / 1000.0 / 1000.0 and
       517.2
   * - bench probe outside the repository: untracked allowances that came back unused
     - 
     - none in any run, nor in ``empty_runs`` at seeds 1 to 6, ``mixed`` at seeds 1 to 12, and ``workload``,
       ``workload_so``, ``draws``, ``stalls`` and ``spill_full`` at seeds 2 and 3, all of which pass; six per
       backlog phase with empty invocations without the rule on the close rate, all while their run was open
   * - order path unit bench, ``empties``, seeds 1 to 10
     - 1000 in every window
     - lowest window 988 to 994 at seeds 1, 7, 8 and 10 (test plan, "Benches of one level")

Protocol model test cases 2 and 10 (``draws +model_case=2`` and ``+model_case=10``, as ``tests/run_model_cases.sh``
runs them) pass on this RTL. Sign-off's coverage and mutant checks of the top on this RTL give 99.9% of lines (1,800 of 1,802), 99.4% of branches
(777 of 782), and 30 of 30 and 19 of 20 (control) mutants caught, 28 and 17 by the design's own bench alone; the
survivor is 92, as before. CI passed at commit e888700, which adds the documents, and at 170c531, which adds this
record, each in a clean clone with an empty HOME (exit status 0, 04:51 to 05:09 and 06:01 to 06:18 UTC).

What was not run
----------------

The new rules rest on the bench and on the argument in the specification ("Slice"), not on a
proof: below the two rates the window refills at least as fast as strips leave it. No bench phase fails for want of
the close-rate rule alone. The ECO's scripts and sign-off configuration were not run; they run at commit d8c78ff. No
second machine rebuilt the release.

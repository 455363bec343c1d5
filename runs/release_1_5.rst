Release 1.5
===========

Release 1.5 is a new layout of both levels from the RTL. The temperature alert, which release 1.4 added to release
1.3's routed top as an ECO, is now part of the RTL and is synthesized with the top. The order merger ends a run on
the captured close only when the slice's strip before the token's last strip holds vertices, lets the next token of
the same slice join a run whose strips are all known, and tracks allowances for strips of one beat only. The emit
input stage's clock gates no longer take an enable from the port. The floorplan closes one M5 track along each order
queue register file's pin edge. The reasons for each change stand in the specification ("RTL freeze", changes after
the freeze) and in the layout trials below.

Release 1.4 (commit d8c78ff) is not signed off. Its sign-off runs passed, but flat timing of its changed top missed
setup at SS by 10.1 ps (run record "Release 1.4"). Its ECO scripts and patches (``eco/``, the flow's ``eco_`` stages
and the ECO's sign-off configuration) stay in the tree, outside the build and CI, and run at commit d8c78ff.

The run
-------

A clean clone of commit 7c528d9 with a new, empty ``build/`` ran ``make signoff`` (four threads a layout stage,
``-j 8`` for each sign-off run) from 00:12 to 01:27 UTC on 2026-12-26, in one make call: both levels from the RTL to
GDS, both sign-off runs, the own checks, flat timing and the simulations. It ended with exit status 0 and "every
sign-off run, own check and simulation passed". The top's layout repeated trial D below to the last figure (the
setup stage's +5.0 ps, the last stage's 15.2 ps at the SRAM inputs).

::

   SIGNOFF PASS gsr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  clocks       10 of 10 items passed, 2379 s
   PASS  slack        45 of 45 items passed, 620 s
   figures: ... cell_area_um2=11363.9 ... power_mw=311.43 period_ns=1 setup_slack_ns=0.001004 hold_slack_ns=0.001811
   SIGNOFF PASS gsr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   18 of 18 checks pass
   flat timing met in 4 sessions: setup, hold, the slice budgets of 4 copies and hold inside them
   SCAN 21863 flops in 12 chains, 21863 scan flops in the netlist, 3903 shifts
   RESET 14 control outputs checked over 32 cycles after a reset of 8 cycles, test_mode 0
   12 runs, 0 failed

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4's top (commit d8c78ff)
     - release 1.5's top
   * - setup at SS, hold at FF, hold at SS
     - +5.66 ps, +1.95 ps, +17.5 ps
     - +1.00 ps (``emit2_data[149]`` to its main register), +1.81 ps, +14.5 ps
   * - clock-pin slew at TT, port register skew at SS (limits 60 ps, 50 ps)
     - 54.4 ps, not recorded
     - 46.2 ps, 34.0 ps
   * - IR drop ``VDD``, ``VSS``, ``VDD_TS``
     - 2.33%, 1.93%, 0.07%
     - 2.33%, 1.93%, 0.07%
   * - power on the workload, TT
     - 311.04 mW
     - 311.43 mW
   * - synthesized cells, placed cells, cell area, wire
     - 45,263, 80,888, 11,416 um2, 1.349 m
     - 44,945, 80,038, 11,364 um2, 1.282 m
   * - own checks; flat setup at SS, hold at FF, least budget margins
     - 18 of 18; +4.4 ps, +3.5 ps, 42.2 ps and 47.0 ps
     - 18 of 18; +5.4 ps, +3.2 ps, 56.0 ps and 40.5 ps
   * - scan chains of the top
     - 3,800, 3,801, 3,800, 3,801
     - 3,806, 3,807, 3,807, 3,807

The slice repeated release 1.4's figures (SIGNOFF PASS, +49.9 ps setup, +12.9 ps hold, IR 0.40%), with 61.40 mW
against 61.39 mW of power. The top's setup slack of +1.0 ps at sign-off lies on the emit data inputs, whose hold at
FF takes delay cells on the same paths; flat timing reads +5.4 ps at SS.

Layout trials
-------------

Each trial built the top from synthesis on this machine, four threads a stage, and was read in the flow's final
report (setup and hold of the routed top at SS and FF) and in the router's last report; the last three also in
sign-off's timing checks (``signoff run signoff/gsr_top.toml --only slack``, with ``electrical`` and ``clocks`` for
the last). The first trial carried the alert and the merger changes on release 1.4's flow, with the hold margin at
the SRAM inputs raised to 20 ps.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - setup at SS in the flow
     - router violations
     - sign-off
   * - base
     - release 1.4's RTL and flow (commit 9d8285d), to see that this machine repeats it
     - +5.1 ps after the setup stage
     - 
     - not run
   * - 1
     - alert and merger in the RTL, 20 ps of hold margin at the SRAM inputs in every stage
     - -11.1 ps (``emit1_valid`` to ``u_emit1.u_main_gate``)
     - 9, at the west register file's pins
     - not run
   * - 2
     - 20 ps at the SRAM inputs only in the stages on routed wires
     - -26.5 ps (``scan_in[2]`` to ``u_slice1``), the combiner's SRAM write data at -17.4 ps
     - 6, same place
     - not run
   * - 3
     - release 1.4's hold margins
     - -13.7 ps (``scan_in[2]`` to ``u_slice1``)
     - 9, same place
     - slack fails, setup -4.9 ps (``emit1_valid`` to ``u_emit1.u_main_gate``)
   * - A
     - trial 3 with M5 closed over the track 33 nm inside each register file's pin edge
     - -17.9 ps (``emit3_valid`` to ``u_emit3.u_main_gate``)
     - 0
     - not run
   * - B
     - A with a last setup repair that may move cells
     - -18.0 ps, the repair moved nothing that mattered
     - 0
     - not run, not taken
   * - C
     - A with the emit stage's gates opened whenever their register may take a beat
     - +3.3 ps
     - 0
     - slack passes, setup +7.16 ps, hold +4.48 ps
   * - D
     - C with strips of two beats untracked in the merger, the RTL of this release
     - +5.4 ps
     - 0
     - slack, electrical and clocks pass

The SRAM inputs' hold margin was the first change tried, as the specification then stated 10 ps more margin there
than at the registers. In trial 1 the repair of the clock tree stage put delay cells on every register file input,
and the router left shorts at their M4 pins. In trial 2 the extra margin on routed wires put delay cells on the
combiner's SRAM write data, the setup-critical paths that stopped 50 ps of margin before (specification, "Clocks and
test"), which then missed by 17.4 ps. The SRAM inputs keep the registers' margin, and the specification now says so
and marks every hold figure at an SRAM input as an estimate, since the SRAMs have only a typical view. The last hold
stage reports the worst hold slack at the SRAM inputs at FF (15.2 ps in trial D).

The router's violations of trials 1 to 3 stood at the pins of the mirrored order-queue register file. Its M4 is open
only 0.1 um into its pin edge, and its M4 supply rails end 24 nm from its pins. The floorplan puts an M5 track 15 nm
outside each pin edge, but the router also used the track 33 nm inside it, where the via's M4 cover reaches a rail
end, and it chose that track again in every reroute. With M5 closed over that inner track the router takes the
outer one, and trials A to D end with no violation.

Setup at SS decided trials 1 to 3 and A on paths from input ports: the emit valids into the enables of the emit
stages' clock gates, and in the flow's session the scan input of each west slice, whose wire runs 57 um over the
combiner's SRAMs before its first buffer. A clock gate stands early in the tree, about 160 ps ahead of the register
from which the port delays count, since its gated subtree follows it, so a port path into its enable keeps little of
the period. Every layout of the top since release 1.2 was decided on such a path (run record "Release 1.3",
trials). The emit stage now opens its main register's gate whenever that register is free or passes its beat on,
and its skid register's whenever the main register holds on and the skid register is empty; the registers' valid
flags still follow the handshake, and the port reaches no gate enable. In trial C the worst setup path moved off the
emit ports, and sign-off's slack check passed. A repair that may move cells (trial B) changed nothing on the paths
that failed, and was not taken.

Hand-off and pictures
---------------------

``make handoff`` then ran in the same clone (3 minutes). The slice's abstract held to its GDS with 0 faults, the
top's abstract to its GDS with 0 faults, and the top's Liberty views to timing sessions of the routed top, 84 arcs
with 0 faults. ``make images`` rendered the pictures in ``doc/images/`` from the release's databases; the slice's two
came out the same as before, to the byte.

The merger fixes
----------------

The bench run ``mixed`` now ends with the ``empty_runs`` phases and the run ``latency`` with the ``token_rate``
phases (test plan, "Runs"). On release 1.4's RTL, 52 of the 65 ``empty_runs`` phases lost the tail of the token's
last strip and hung, and ``token_rate`` read 843.2 beats per 1000 cycles with strips of two vertices and a token per
invocation, 843.2 with the tokens dealt to the slices in turn, and 497.0 against 517.2 with strips of one vertex. On
this release's RTL every phase passes, and the rates are 1000.0, 1000.0 and 517.2 against 517.2.

Strips of two beats are no longer tracked. The slice reads them one beat a cycle (specification, "Slice"), also while
they close and the window refills, and a run that holds them can end without waiting for its allowances. A bench
probe kept outside the repository counted, in every run of ``tests/run_bench.sh``, each allowance that was not
tracked and came back unused: none did, in the runs with tokens dealt to the slices in turn included, where each slice
is written at full rate while it is read. This is a measurement, not a proof. The order path unit bench, whose slice
model drops the first read after a strip of one or two beats at random, passes its ``short_strips`` case at seeds 1
to 3 with this RTL.

Strips of one vertex stay at the slice's own rate, 517.2 beats per 1000 cycles against one beat per cycle. That miss
stands in the pending list with its cause.

After the run
-------------

Sign-off's mutant check of the top, on the RTL with the alert, left survivor 97 (the lookahead's walk not ending at
the last queued token). Each lookahead run of the top's cases bench now adds a phase in which the spilled strip
closes while its token is the last in the order queue, which catches it (test plan, "Coverage and mutants"). That
bench, and the control unit benches that now follow the alert, changed after commit 7c528d9. CI passed on them.

What was not run
----------------

The ECO's scripts and its sign-off configuration (``signoff/gsr_top_eco.toml``) were not run, since the release no
longer builds them; they run at commit d8c78ff. The order path unit bench runs by hand, outside the release run (test
plan, "Benches of one level"). No second machine rebuilt the release.

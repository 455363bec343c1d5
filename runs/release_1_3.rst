Release 1.3
===========

Release 1.3 is commit 2d18dd4. Against release 1.2 it changes how the top's ECO stages choose the register that
the port delays count from, drops the margins that stood for the gap, and makes flat timing fail on a miss. The
RTL, the slice and the stages of the top before its ECO are those of release 1.2, and so are their databases up to
the routed top (``6_route``); the first ECO stage's route departs by 12 um of wire (Repeatability). The hand-off
views were built and checked on the release layouts for the first time.

Release 1.2's run missed flat timing
------------------------------------

Release 1.2's run printed "every sign-off run, own check and simulation passed", yet flat timing missed hold by
1.2 ps at FF on two ``emit0`` bits in both modes, since ``make flat-timing`` did not fail on a negative slack. That
run is therefore not a sign-off of the design as the specification defines it. ``make flat-timing`` now fails on
any negative slack, margin to a slice budget or hold inside a slice copy, and on a missing or unreadable summary
line, and ``make signoff`` lists it among what failed with each miss.

One port reference
------------------

The top's constraints take the port reference from ``at_mean_arrival``, which picks the register nearest the mean
clock arrival as the timer sees it when the constraints are read. Sign-off reads its extracted parasitics first.
The flow's sessions read the constraints first, with no wires, and flat timing's sessions also counted the slices'
registers. On release 1.2's routed top, in the flow's extraction:

.. list-table::
   :header-rows: 1

   * - session
     - SS register and arrival
     - FF register and arrival
   * - constraints read before the wires (flow up to release 1.2)
     - ``u_merger.g_records[0].u_records.newest[4]``, 367.04 ps
     - ``u_merger.u_output.size[23]``, 227.94 ps
   * - wires extracted first
     - ``u_axi.axi_awaddr[31]``, 391.58 ps (mean 391.58)
     - ``u_status.result[63]``, 231.67 ps (mean 231.66)
   * - sign-off's register, same extraction
     - ``u_emit1.skid_word[177]``, 391.22 ps
     - ``u_axi.w_beat[282]``, 230.97 ps

The flow's reference thus stood 24.5 ps ahead of the mean at SS and 3.7 ps at FF, which the ECO stages had
answered with 35 ps more setup margin and 20 ps more hold margin near the input ports. Flat timing's stood 9.3 ps
ahead at FF and 13.5 ps at SS.

The ECO stages at SS and FF now extract the routed wires before they read the constraints, so their reference is
sign-off's, and flat timing's sessions name the register that a session of the routed top alone chooses at their
corner (``build/flat/6_final/port_reference_ss.txt`` and ``_ff.txt``). On release 1.2's layout that moved flat hold
at FF from -1.2 ps on two ``emit0`` bits (reference 206.8 ps early edge) to +3.4 ps, the ``emit0`` bits to +7.4 and
+7.7 ps (reference 215.5 ps). The worst flat hold is then a register-to-register path of the AXI master.

Trials
------

Each trial ran the two ECO stages and was timed in the exploratory sign-off-like session of "Release 1.1", which
matched sign-off to 0.01 ps on release 1.2 (setup +2.51 ps, hold +1.93 ps there too). Setup is ``func`` at SS, hold
the worst of both modes at FF and of ``func`` at SS.

.. list-table::
   :header-rows: 1

   * - trial
     - start
     - change
     - setup
     - hold FF
     - hold SS
   * - 1
     - whole top rebuilt
     - every session behind the tree reads its wires (estimated or extracted) before the constraints; no near-input
       margins
     - -53.96 ps (``u_emit3.u_main_gate`` enable), 31 router violations left
     - +1.17 ps
     - not timed
   * - 2
     - trial 1's first ECO database
     - the SS stage takes each clock gate whose enable misses setup to its LVT twin
     - -36.72 ps (same gate), 217 router violations left
     - +1.50 ps
     - +19.65 ps
   * - 3
     - release 1.2's first ECO database
     - as trial 2
     - -3.39 ps (``u_emit1.u_skid_gate``, RVT, +0.1 ps in the flow)
     - +1.87 ps
     - +14.12 ps
   * - 4
     - as trial 3
     - gates with less than 10 ps of enable slack take their LVT twin
     - +5.67 ps (``u_emit2.u_skid_gate``)
     - +1.95 ps
     - +17.50 ps, 3 router violations left
   * - 5
     - as trial 3
     - trial 4, and nets left with violations are routed once more
     - +5.66 ps
     - +1.94 ps
     - +17.51 ps, router clean

In trial 1 the repairs of the tree and global-route stages, which now timed the emit ports' enables into their clock
gates against the later reference (-72.1 ps at global route in the flow's session, against -32.7 ps before), rebuilt
them into longer chains. The path from ``emit3_valid`` to its main gate took seven cells (171 ps) where release 1.2
had three (108 ps), and the gate is clocked 191 ps ahead of the reference register, near the root of the tree, so the
SS stage could not recover it. The stages before the ECO keep reading the constraints first; their reference stands
about 24 ps ahead of sign-off's at SS and gives their input paths that much setup margin, which the specification
states.

Trial 3 stalled on an RVT gate whose enable met setup by 0.1 ps in the flow and missed by 3.4 ps in the sign-off-like
session; the gates with less than 10 ps are now taken to LVT. The router left 3 violations on one changed net in
trial 4, a short to ``VSS`` at an M4 pin of an order register file; routed once more from new guides, it was clean.

The release run
---------------

The release run is ``make signoff SIGNOFF_JOBS=12`` in a clean clone of commit 2d18dd4 whose ``build/`` was a new,
empty folder, at the default 4 layout threads, followed by ``make handoff`` on the same build. It started at 22:25:59
and the sign-off part ended at 00:05:31 UTC (99.5 minutes) with exit status 0 and the line "every sign-off run, own
check and simulation passed"; ``make handoff`` ended at 00:09:47 with exit status 0. Both sign-off runs wrote their
figures to ``runs/signoff.csv``, which therefore stood modified in the clone when ``make handoff`` ran, and the
manifests say "with uncommitted changes" for that file alone.

.. list-table::
   :header-rows: 1

   * - step
     - verdict
   * - ``signoff run signoff/gsr_slice.toml --record``
     - SIGNOFF PASS, 28 checks passed
   * - ``signoff run signoff/gsr_top.toml --record``
     - SIGNOFF PASS, 29 checks passed
   * - ``make own-checks``
     - 18 of 18 checks pass
   * - ``make flat-timing``
     - "flat timing met in 4 sessions: setup, hold, the slice budgets of 4 copies and hold inside them"
   * - ``make scan-sim``
     - SCAN PASS on both levels (top: 21,845 flops in 12 chains)
   * - ``make reset-x-sim``, ``make bench-four-state``
     - RESET PASS (slice, top with ``test_mode`` 0 and 1), bench passes
   * - ``make handoff``
     - three manifests; abstract checks 0 faults on both levels; Liberty check "84 arcs checked, 0 faults"

Figures of the top from its run: setup +6.74 ps at SS in ``func`` (+115.9 ps at TT); hold +2.06 ps at FF in both
modes, +18.54 ps at SS and +12.56 ps at TT; removal and recovery met; clock-pin slew at most 54.8 ps at TT (limit
60); router and sign-off routing clean, LVS, parasitics, electrical, DRC and IR pass; static drop 2.33% on ``VDD``,
1.93% on ``VSS`` and 0.07% on ``VDD_TS`` with each slice at 61.39 mW; power 311.03 mW; cell area 11,416 um2; wire
length 1.349 m; 80,889 placed cells. The slice's figures equal release 1.2's (setup +49.9 ps, hold +12.9 ps, 61.39
mW), and so does its database.

The port reference registers of the run, with the mean arrival that sign-off records (``clock_arrival`` figures):

.. list-table::
   :header-rows: 1

   * - corner
     - sign-off
     - flat timing (top alone, flow's extraction)
   * - SS
     - ``u_emit1.add_count[6]``, mean 392.42 ps
     - ``u_merger.u_output.rast_data[111]``, 364.3 and 421.0 ps early and late (392.65)
   * - FF
     - ``u_status.result[56]``, mean 233.27 ps
     - ``u_combiner.g_queue[1].g_place[1].data_q[131]``, 216.4 and 247.7 ps (232.05)

Flat timing (``build/flat/summary.txt``):

::

   mode   corner       WNS        TNS failing      hold   hold_TNS failing
   func   ss           6.5        0.0      0      17.2        0.0      0
   func   ff         186.7        0.0      0       3.4        0.0      0
   shift  ss         745.1        0.0      0      17.2        0.0      0
   shift  ff         821.3        0.0      0       3.4        0.0      0

The worst flat paths: setup +6.5 ps at SS from ``u_combiner.in_valid[2]`` into the combiner's first SRAM, hold
+3.4 ps at FF from ``u_axi.w_skid_beat[60]`` to ``u_streamout.g_slot[5].data_q[11]``. The ``emit0`` bits that missed
in release 1.2 (-1.2 and -1.0 ps on ``emit0_data[252]`` and ``emit0_data[4]``) read +4.8 ps on ``emit0_data[4]``, the
worst ``emit0`` input being ``emit0_data[84]`` at +4.7 ps; ``emit0_data[252]`` is not among the ten worst hold paths.

Every port group of every slice copy meets its budgets (least margins 43.3 ps setup at SS and 47.0 ps hold at FF), and
hold inside each copy is met flat (14.6 ps at FF). Own checks (``build/checks/summary.txt``): IR shares 0.384 + 2.334
= 2.718% on ``VDD`` and 0.399 + 1.931 = 2.331% on ``VSS`` (3%); port clock arrival in each slice copy at most 28.5 ps
at SS and 12.4 ps at FF from the copy's mean, against 30 ps.

Hand-off (``build/handoff``): the manifests name commit 2d18dd4. Their lines are file, SHA-256, make target and
source.

``build/handoff/gsr_slice/MANIFEST``:

::

   # generated by make handoff-slice: file, sha256, make target, source
   # commit 2d18dd4a5ddf978756022867facd1bbb115979eb, with uncommitted changes
   gsr_slice.gds fd56a011f46de1b165f69dbb77424cd6772cf95b9b52ed4625931970bf002a65 gds-slice build/flow/gsr_slice/6_final.gds
   gsr_slice.lef b4171d59043d73e9ed39909ac64d6c45576d7a9a4fe30728386c48f522b69606 handoff-slice build/handoff/work/gsr_slice/gsr_slice.lef
   gsr_slice_ss.lib 3caf3c11aa6bc5e0819331690207ad15f18225b1350a47db01c09c9195dd2689 views-slice build/flow/gsr_top/views/gsr_slice_ss.lib
   gsr_slice_tt.lib 54d7634cbde8623374dc34f9bff51fc52223e2855bab2a2a0830301f3aba72e7 views-slice build/flow/gsr_top/views/gsr_slice_tt.lib
   gsr_slice_ff.lib f9c6d147ee60336e54463714d1e288296a41d32a0a40ee9b46f83d6947154181 views-slice build/flow/gsr_top/views/gsr_slice_ff.lib
   gsr_slice.v 2f16cc3aeb95473a6865aa23a6224c029188b1b5649cb97e407a152cf47ae2ea parasitics-slice build/flat/6_final/gsr_slice.v
   gsr_slice.spef 9aa2101fce1810181d1fd79b5dd1e6789536a0bde45ad53487a57ea5b4769b4b parasitics-slice build/flat/6_final/gsr_slice.spef
   gsr_slice_func.sdc 276c7419168f2f3464bcac06361998bbb6265ae896223e447a762d8129c778d3 handoff-slice constraints/gsr_slice_func.sdc
   gsr_slice_shift.sdc e9cbd33446b8b79bad1f0c257dc07b4b359561ff22b832ab7e696894290491ae handoff-slice constraints/gsr_slice_shift.sdc

``build/handoff/gsr_top/MANIFEST``:

::

   # generated by make handoff-top: file, sha256, make target, source
   # commit 2d18dd4a5ddf978756022867facd1bbb115979eb, with uncommitted changes
   gsr_top.gds ea2eb0a5f0ef0a6f6a537dc2678a650024fa0e9260b91de2ba3993da5d52bd65 gds-top build/flow/gsr_top/6_final.gds
   gsr_top.lef dd030269b451d21405c270f4763509b2acfaf601e4f5cc2b745e3a467829cb4a views-top build/handoff/work/gsr_top/gsr_top.lef
   gsr_top_ss.lib c9673740d49c8123353d55929c4e93db724eec4cd5d8b7d5f25ad416c20179f3 views-top build/handoff/work/gsr_top/gsr_top_ss.lib
   gsr_top_tt.lib 073fb7e1d3f6e42ccf8259b9bf9a3303690e3fb52e2a077eb53325e3041f88d9 views-top build/handoff/work/gsr_top/gsr_top_tt.lib
   gsr_top_ff.lib ee743026bfbfc5e53014003f578b1c54fc6a7717b40f60fd5317b78d795abf3d views-top build/handoff/work/gsr_top/gsr_top_ff.lib
   gsr_top.v 5a239b2876dcd1224b6806810acc129d9ae4e1188694bd8b9dc495faac500d1a parasitics-top build/flat/6_final/gsr_top.v
   gsr_top.spef 5eb5da10e45157ddac54ade84c99c92f7c497490215773c6461959b4b6cfb5e9 parasitics-top build/flat/6_final/gsr_top.spef
   gsr_top_func.sdc dfae76a1b08abe254232d902893083ae4642f3c5ecc20ac7f7317bbdbf172d9e handoff-top constraints/gsr_top_func.sdc
   gsr_top_shift.sdc e65354db5bd72d941243abcae188e342a51f793ceac4abc45d5642c29e2de722 handoff-top constraints/gsr_top_shift.sdc

``build/handoff/thermal_sensor/MANIFEST``:

::

   # generated by make handoff-sensor: file, sha256, make target, source
   # commit 2d18dd4a5ddf978756022867facd1bbb115979eb, with uncommitted changes
   thermal_sensor.lef 64efe2169102aebdee1a8aea8ae27a2b405cd4ed984c4af1a7b15fbf60c3b6df handoff-sensor views/thermal_sensor.lef
   thermal_sensor_ss.lib 5bc5bc4d7a8fb3f7dd7ebbe2d3830170d2f41ea2d23a63c5674a5ed0cd01aa32 handoff-sensor views/thermal_sensor_ss.lib
   thermal_sensor_tt.lib 27f423b7948cdae3326d049a08898b3fca6b6d57a094361148bb9b8e6230f9e7 handoff-sensor views/thermal_sensor_tt.lib
   thermal_sensor_ff.lib 26100dec3b10104529ce037076ddf173033c1339130420e672118c6802fe6f21 handoff-sensor views/thermal_sensor_ff.lib
   thermal_sensor.sv d04ee9baf2dc1dd90f50f68937e0fe2c8aeced38a5bd8f6dde0f760cfc92c239 handoff-sensor models/thermal_sensor.sv
   thermal_sensor_pkg.sv cf9c2512dc6632bb2e016543c597aa95bd690d008bd028d39abdc4232aa5c7d0 handoff-sensor models/thermal_sensor_pkg.sv

The abstract checks read 3,737 outline and pin
shapes and 2,156 labels of the top and 628 shapes and 607 labels of the slice, 0 faults. The Liberty check compared
84 arcs of seven ports at SS, TT and FF with timing sessions of the routed top; the largest difference was 2.75 ps
(``axi_rdata[0]`` setup at SS), against the tolerance of 3 ps plus 0.5%.

Repeatability
-------------

A clean build of the previous commit (711f58f) earlier in the same session, at 4 threads, gave every stage
database of both levels byte for byte equal to release 1.2's working build (stamps and databases compared, the top's
``6_final.odb`` SHA-256 ``378e3c07...`` in both). So the working build of release 1.2 held what its commit builds on
this machine. In the release run of 1.3, every database up to the top's ``6_route`` again equals release 1.2's, and
``6_eco`` is the first that departs: the repairs before its fresh detailed route logged the same changes, the router
reported the same count of violations after every iteration, yet its wires came out 12 um longer (1,350,666 against
1,350,654 um). The run had other jobs beside it (CI and a simulation), and the router's progress at fixed wall-clock
times differed. Run again afterwards from the release run's ``6_route`` database with the commit's files, on a
quieter machine, ``6_eco`` came out byte for byte equal to release 1.2's (1,350,654 um). The route of that stage
therefore depends on the machine's load, most likely through the router's wall-clock limit
(``-droute_time_limit``), and a rebuild repeats exactly only where nothing else runs beside it. An unloaded rebuild
of commit 2d18dd4 would thus give trial 5's ECO stages from that database. The trials 3 to 5
above started from release 1.2's ``6_eco`` database, and the release run's own figures differ from trial 5 by about
1 ps (setup +6.74 against +5.66 ps). The figures of this record and of the README come from the clean clone.

Not run in the release: the protocol models. The sign-off-like session of the trials is outside the repository.

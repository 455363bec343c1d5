Flat timing
===========

The top is timed flat, with its four slice instances (``u_slice0`` to ``u_slice3``) linked as the slice's own
netlist rather than as its timing model. Each level's parasitics are read on its own instances: the top's file for
the top, and the slice's file once for each copy, under the instance's path. A net that crosses a slice pin is joined
from both files, so its wire is counted in full. This shows what the top's sign-off run cannot, because that run
times the slice by its Liberty view: the paths inside the slices in their placed contexts, the clock arrival that the
top's tree gives each copy, and whether the slice's port budgets hold in each of the four places.

``make flat-timing`` runs one session for each mode (``func``, ``shift``) and corner (SS, FF), as sign-off does, and
writes ``build/flat/summary.txt``. The top's constraints of the mode are read as they stand, since they name only
ports and leaf pins. The slice's memories have only a typical view, and the top's constraints derate only the top's
own memories, so the flat run adds the slice constraints' 10% derate on ``fakeram_256x128`` and ``fakeram7_64x28``.
Every figure that passes through a memory rests on these typical views and is an estimate.

Inputs
------

Each level's netlist and parasitics are written together from its database by ``flow/flat_extract.tcl``, so that
their net names agree. The routed database (``6_final``) is extracted with the platform's rules file and timed with
propagated clocks. A placed database (``FLAT_STAGE=6_place``) only gets parasitics estimated from its placement, and
is timed with ideal clocks, because it has no clock tree yet. ``FLAT_PARASITICS=none`` times without parasitics.

.. list-table::
   :header-rows: 1

   * - variable
     - default
   * - ``FLAT_STAGE``
     - ``6_final``
   * - ``FLAT_SLICE_NETLIST``, ``FLAT_SLICE_SPEF``
     - ``build/flat/STAGE/gsr_slice.v``, ``.spef``
   * - ``FLAT_TOP_NETLIST``, ``FLAT_TOP_SPEF``
     - ``build/flat/STAGE/gsr_top.v``, ``.spef``
   * - ``FLAT_PARASITICS``
     - ``spef`` (or ``none``)
   * - ``FLAT_CLOCKS``
     - ``propagated`` at ``6_final``, else ``ideal``

The run stops with an error when an input is missing, when a slice instance is not linked as a netlist, when a cell
has no timing view, when a loaded net has no parasitics or only part of them, when an endpoint is unconstrained, and
when no path crosses a slice's pins. Drivers of a tie cell's constant and drivers with no load are the only
unannotated nets allowed. Each of these checks was seen to fail: a slice SPEF of the wrong design stopped the run with
10,125 loaded drivers unannotated, a top netlist without ``u_slice3`` stopped it at the link check, a missing SPEF
stopped the build before the session started, and a netlist without the slice module stopped the link.

Slice budgets in context
------------------------

The slice's constraints give each port a budget for the part of the path outside the slice, counted from the mean
clock arrival at the slice's registers (Slice timing budgets). The flat run reads these budgets from the slice's
constraints of the same mode, takes the mean clock arrival over the registers of each copy, and times the worst path
through every slice pin at both sides. The wire that crosses the boundary is counted outside. For an input, the
budget margin is the mean arrival plus the budget, less the arrival at the first pin inside the slice. For an output,
it is the required time at the last pin inside the slice, less the period, the mean arrival and the budget, plus the
setup uncertainty. Hold margins are taken the same way against the minimum delays (0 at every port) and the hold
uncertainty. A negative margin means that the top uses more than the slice's budget, so the slice closed alone does
not close in that place, even where the flat slack is positive. Derates on the clock reference of a budget are left
out.

The slice is also timed alone with its own constraints and parasitics, and the worst hold of the paths that start
and end inside it is set beside that of each copy in the flat run.

``build/flat/MODE_CORNER/`` holds the session's paths (``setup_paths.txt``, ``hold_paths.txt``), the clock latency,
every slice pin with its slack and margins (``slice_ports.txt``), and the worst of each port group of each copy
(``slice_groups.txt``).

Results
-------

Routed databases of the layouts in the run records "Sign-off of the routed slice" and "Second layout of the top",
extracted, with propagated clocks (``make flat-timing``). The top's extraction keeps the nets that its router left
touching another net as they are drawn.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - WNS (ps)
     - TNS (ps)
     - failing setup
     - worst hold (ps)
     - failing hold
   * - ``func``
     - SS
     - -95.7
     - -1175.8
     - 65
     - 25.8
     - 0
   * - ``func``
     - FF
     - 196.8
     - 0
     - 0
     - 8.3
     - 0
   * - ``shift``
     - SS
     - 654.0
     - 0
     - 0
     - 12.9
     - 0
   * - ``shift``
     - FF
     - 782.5
     - 0
     - 0
     - -8.5
     - 2

The setup misses are the combiner's writes into its SRAMs, as in the top's sign-off run (-80.7 ps there). The two
hold misses are in ``shift`` at FF; the worst is ``rst_n`` into the reset synchronizer's first stage, whose reset
test mode takes straight from the pin (-8.5 ps here, -1.8 ps in the top's sign-off run, which times the slices by their views).
Inside each slice hold is 51.2 ps at SS and 9.3 ps at FF, flat and alone alike, in every copy.

Of the paths that cross a slice pin, the worst through an output of ``u_slice3`` misses setup by 9.5 ps at SS, and
all others meet it: at SS at least 123.8 ps of setup on inputs and 82.0 ps of hold, at FF 293.7 ps
and 29.9 ps. The slice budgets do not hold in the routed contexts. The worst margin of each port group over the four
copies, in ``func`` at SS:

.. list-table::
   :header-rows: 1

   * - ports
     - budget (ps)
     - setup margin (ps)
     - worst copy and pin
     - hold margin (ps)
   * - ``emit_`` in
     - 250
     - -96.5
     - ``u_slice3`` ``emit_valid``
     - 105.6
   * - ``emit_ready``
     - 200
     - -227.1
     - ``u_slice3``
     - 14.5
   * - ``mrg_``
     - 250
     - -400.5
     - ``u_slice2`` ``mrg_count[4]``
     - 121.2
   * - ``spl_``
     - 250
     - -316.3
     - ``u_slice3`` ``spl_credit``
     - 170.4
   * - ``desc_``
     - 200
     - -159.1
     - ``u_slice3`` ``desc_spill``
     - -64.0
   * - ``out_``
     - 350
     - -381.6
     - ``u_slice3`` ``out_spill``
     - -75.7
   * - ``cfg_`` in
     - 350
     - -155.8
     - ``u_slice3`` ``cfg_valid``
     - 101.0
   * - ``cfg_ready``
     - 300
     - -282.5
     - ``u_slice3``
     - 5.3
   * - ``stat_sel``
     - 350
     - -224.0
     - ``u_slice2`` ``stat_sel[0]``
     - 148.9
   * - ``stat_value``, ``stat_idle``
     - 300
     - -334.6
     - ``u_slice3`` ``stat_value[3]``
     - -45.7
   * - ``rst_n``
     - 250
     - 37.9
     - ``u_slice3``
     - 115.0
   * - ``scan_in``
     - 250
     - -387.4
     - ``u_slice1`` ``scan_in[0]``
     - 84.8
   * - ``scan_out``
     - 200
     - -389.2
     - ``u_slice0`` ``scan_out[1]``
     - 40.4

A negative setup margin means that the top takes longer outside the slice than the slice's constraints allow, while
the flat slack stays positive because the slice's paths behind its port registers are short. The negative hold
margins mean that the top's wire and logic after a slice output are shorter than the hold the slice's constraints
assume; flat hold there is positive. The slice's one set of constraints therefore does not describe the four
contexts, and is open (see Open).

The placed run, for comparison
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Placed databases of commit 8ca5458 (run record "Placement at 8ca5458"), parasitics estimated from placement, ideal
clocks. These figures foretell the routed run only roughly: the clock trees, hold repair and extraction are missing.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - WNS (ps)
     - TNS (ps)
     - failing setup
     - worst hold (ps)
     - failing hold
   * - ``func``
     - SS
     - 18.5
     - 0
     - 0
     - 1.6
     - 0
   * - ``func``
     - FF
     - 217.6
     - 0
     - 0
     - -6.2
     - 152
   * - ``shift``
     - SS
     - 759.4
     - 0
     - 0
     - 1.6
     - 0
   * - ``shift``
     - FF
     - 824.0
     - 0
     - 0
     - -6.2
     - 152

The worst setup path lies inside the slices and equals the slice's own 18.5 ps. Hold at FF fails inside the
slices and the top alike, because the placed databases have no hold repair. Inside each slice, hold is the same
flat and alone (47.1 ps at SS, -6.2 ps with 7 failing endpoints at FF), as expected with ideal clocks.

Every path that crosses a slice pin meets setup and hold in all four copies, with at least 115 ps of setup slack at
SS. The budgets hold less well. In ``func`` at SS the worst margin of each port group over the four copies is:

.. list-table::
   :header-rows: 1

   * - ports
     - budget (ps)
     - setup margin (ps)
     - worst copy and pin
     - hold margin (ps)
   * - ``emit_`` in
     - 250
     - -69.4
     - ``u_slice3`` ``emit_data[106]``
     - 95.8
   * - ``emit_ready``
     - 200
     - -122.5
     - ``u_slice1``
     - 74.5
   * - ``mrg_``
     - 250
     - -237.6
     - ``u_slice2`` ``mrg_count[4]``
     - 142.2
   * - ``spl_credit``
     - 250
     - -120.0
     - ``u_slice2``
     - 221.9
   * - ``desc_``
     - 200
     - -177.4
     - ``u_slice3`` ``desc_close``
     - 4.6
   * - ``out_``
     - 350
     - -311.0
     - ``u_slice3`` ``out_valid``
     - 2.6
   * - ``cfg_`` in
     - 350
     - -61.4
     - ``u_slice2`` ``cfg_valid``
     - 102.5
   * - ``cfg_ready``
     - 300
     - -313.8
     - ``u_slice3``
     - 113.7
   * - ``stat_sel``
     - 350
     - -191.0
     - ``u_slice2`` ``stat_sel[1]``
     - 171.0
   * - ``stat_value``, ``stat_idle``
     - 300
     - -168.6
     - ``u_slice3`` ``stat_value[3]``
     - 56.9
   * - ``rst_n``
     - 250
     - 82.0
     - ``u_slice1``
     - 104.4
   * - ``scan_in``
     - 250
     - -406.0
     - ``u_slice3`` ``scan_in[0]``
     - 85.0
   * - ``scan_out``
     - 200
     - -455.3
     - ``u_slice0`` ``scan_out[1]``
     - 126.1

At FF every group but ``cfg_ready`` (-15.3 ps), ``mrg_`` (-5.5 ps), ``out_`` (-7.8 ps) and the scan ports keeps its
budget. In ``shift`` only the scan ports miss, by up to 206 ps at SS. Each slice scan port is joined straight to a
scan port of the top, whose constraints leave 450 ps outside the top in ``func``, against the slice's 250 ps
(``scan_in``) and 200 ps (``scan_out``) for all that lies outside the slice. In ``shift`` both levels leave 40% of
the period outside, so nothing remains for the route between them.

Open
----

- Setup misses of up to 95.7 ps at SS on the combiner's SRAM writes (65 endpoints), and in ``shift`` at FF a hold
  miss of 8.5 ps on ``rst_n`` into the reset synchronizer, all in the top; one path through an output of
  ``u_slice3`` misses setup by 9.5 ps at SS.
- The routed top exceeds the slice budgets of most port groups at SS, by up to 400 ps (``mrg_count[4]`` of ``u_slice2``), and
  output groups fall below their hold budgets by up to 76 ps. Either the budgets are set to what the top needs, or
  the top's port logic moves nearer the slices.
- The budgets of ``scan_in`` and ``scan_out`` do not fit the top's scan port delays in either mode.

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

The top's port delays count from the register nearest the mean clock arrival of the top's own registers
(specification, "Clocks and test"), and a flat session would take the slices' registers into that mean. A session of
the top alone at each corner, with the slice's timing view and the top's parasitics, therefore writes the register
that the constraints of mode ``func`` choose to ``build/flat/STAGE/port_reference_CORNER.txt``, and both flat sessions
of that corner name it in ``::port_reference_pin`` and print it with its clock arrival. ``make flat-timing`` exits
with an error when a slack, a margin to the slice budgets or the hold inside a slice copy is negative, or when a
session's file or a line of the summary is missing or cannot be read, and lists each miss with its session, figure
and worst path or port group in ``build/flat/check.txt``.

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

Routed databases of release 1.3 (run record "Release 1.3", commit 2d18dd4), extracted, with propagated clocks
(``make flat-timing`` in the release run). The top's port delays count from the register that the top alone chooses
at each corner.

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
     - 6.5
     - 0
     - 0
     - 17.2
     - 0
   * - ``func``
     - FF
     - 186.7
     - 0
     - 0
     - 3.4
     - 0
   * - ``shift``
     - SS
     - 745.1
     - 0
     - 0
     - 17.2
     - 0
   * - ``shift``
     - FF
     - 821.3
     - 0
     - 0
     - 3.4
     - 0

Inside each slice hold is 30.6 ps at SS and 14.6 ps at FF, flat and alone alike, in every copy. Every port group of
every copy meets its budget (reference "Slice timing budgets") in both modes at both corners. The least margins over
the port groups of each copy:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup margin to the budgets (ps), ``u_slice0`` / ``1`` / ``2`` / ``3``
     - hold margin to the budgets (ps), ``u_slice0`` / ``1`` / ``2`` / ``3``
   * - ``func``, SS
     - 43.3 / 44.1 / 44.4 / 45.6 (``scan_out``)
     - 74.8 (``stat_``) / 78.6 / 83.9 / 87.5 (``out_``)
   * - ``func``, FF
     - 121.4 / 116.1 / 134.2 / 134.4 (``scan_out``)
     - 54.1 (``scan_out``) / 55.4 (``out_``) / 51.5 (``scan_out``) / 47.0 (``emit_`` in)
   * - ``shift``, SS
     - 799.2 / 783.1 / 772.8 / 794.0 (``scan_in``)
     - as in ``func``
   * - ``shift``, FF
     - 878.1 / 872.4 / 862.6 / 879.0 (``scan_in``)
     - as in ``func``

Up to release 1.2 the flat sessions took their port reference from the registers of both levels, 9.3 ps ahead of
sign-off's at FF, and hold missed by 1.2 ps on two ``emit0`` bits. The closure layouts (run record "Closure layouts")
missed setup by 101.1 ps at the combiner's SRAM writes, and their second layout of the top, repaired against the
slice's own timing view, exceeded the budgets by up to 400.5 ps at ``mrg_``; the top has since been repaired against
the budget views.

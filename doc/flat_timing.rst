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

Routed databases of the closure layouts (run record "Closure layouts", commit 0cdab99 for the top and 29b6a0e for the
slice), extracted, with propagated clocks (``make flat-timing``). The top's extraction keeps the nets that its router
left touching another net as they are drawn.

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
     - -101.1
     - -447.7
     - 15
     - 30.6
     - 0
   * - ``func``
     - FF
     - 130.6
     - 0
     - 0
     - 11.1
     - 0
   * - ``shift``
     - SS
     - 673.6
     - 0
     - 0
     - 30.6
     - 0
   * - ``shift``
     - FF
     - 788.0
     - 0
     - 0
     - 11.1
     - 0

The setup misses are the combiner's writes into its SRAMs inside the top, as in the top's sign-off run. Hold is met
everywhere, ``rst_n`` into the reset synchronizer included. Inside each slice hold is 30.6 ps at SS and 14.6 ps at FF,
flat and alone alike, in every copy.

Every port group of every copy meets its budget (reference "Slice timing budgets") in both modes at both corners. The
least margins over the port groups of each copy:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup margin to the budgets (ps), ``u_slice0`` / ``1`` / ``2`` / ``3``
     - hold margin to the budgets (ps), ``u_slice0`` / ``1`` / ``2`` / ``3``
   * - ``func``, SS
     - 12.2 (``scan_in``) / 18.5 / 38.4 / 45.4 (``scan_out``)
     - 67.9 / 71.5 / 89.7 (``desc_``) / 75.6 (``emit_ready``)
   * - ``func``, FF
     - 103.7 / 95.9 / 129.1 / 127.3 (``scan_out``)
     - 48.7 / 50.8 (``desc_``) / 44.5 / 48.6 (``emit_`` in)
   * - ``shift``, SS
     - 732.2 / 764.8 / 763.8 / 792.0 (``scan_in``)
     - as in ``func``
   * - ``shift``, FF
     - 840.8 / 859.0 / 866.6 / 877.2 (``scan_in``)
     - as in ``func``

The worst flat slack of the paths that cross a slice pin is +75.6 ps at SS (``u_slice0`` inputs), so no path across the
boundary misses. The second layout of the top, repaired against the slice's own timing view, exceeded the budgets by up
to 400.5 ps at ``mrg_`` and 381.6 ps at ``out_``; the closure layout was repaired against the budget views.

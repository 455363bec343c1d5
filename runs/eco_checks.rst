Temperature alert ECO: the release's checks on the changed top
==============================================================

The project's own checks, flat timing, scan and reset simulations, GDS and hand-off views were run on the changed
top (``build/eco/gsr_top/9_final``) with the release slice, through the ``eco-*`` targets, each on a build of
release 1.3 with four threads. The first run took the ECO stages of commit 384636d, the second those of commit
a292a14, each with ``make eco-layout`` rebuilt from the release's routed top. The ECO's sign-off run was not made,
so the IR share check, which reads its report, did not run and counts as a miss.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - ECO stages of 384636d
     - ECO stages of a292a14
   * - flat setup, ``func`` at SS
     - +6.5 ps
     - -266.8 ps, 290 endpoints
     - -10.1 ps, 1 endpoint
   * - flat hold, FF
     - +3.4 ps
     - +3.6 ps
     - +3.1 ps
   * - least slice budget margin, setup
     - 43.3 ps
     - -6.3 ps (``u_slice1`` ``scan_in[0]``)
     - 38.5 ps
   * - least slice budget margin, hold
     - 47.0 ps
     - not kept
     - 33.0 ps
   * - own checks
     - 18 of 18
     - 17 of 18 (IR shares not run)
     - 17 of 18 (IR shares not run)
   * - scan chains
     - 21,845 flops in 12 chains
     - 21,863, all 18 new ones on chain 9
     - 21,863, all 18 new ones on chain 9
   * - scan and reset simulations
     - pass
     - pass
     - pass
   * - hand-off abstract and Liberty checks
     - 0 faults, 84 arcs, at most 2.75 ps
     - 0 faults, 84 arcs, at most 2.75 ps
     - 0 faults, 84 arcs, at most 2.75 ps

The remaining miss is one path inside the status encoder::

   MISS func ss: setup WNS -10.1 ps, TNS -10.1 ps, 1 failing endpoint, worst path sts_ready to u_status.room$_SDFF_PP1_ (-10.1 ps)

With the stages of 384636d, 290 endpoints behind ``sts_ready`` missed by up to 266.8 ps at the entries' clock
gates, and the setup stage had put two slew buffers (``load_slew56460``, ``load_slew58056``) on a release net that
feeds only ``u_slice1`` ``scan_in[0]``, which cut that pin's margin to its budget from 63.1 ps to -6.3 ps. Commit
a292a14 holds the standing nets during the repairs, and the pin is back within its budget.

Scan chain check
----------------

The scan chain check failed on the changed top as first written, because the ECO puts its 18 registers behind
standing scanned registers, all on chain 9 (3,820 flops against 3,802, 3,802 and 3,803). The check now takes the
release's netlist, requires exactly the 18 new scan flops and no lost one, and holds the balance of the release's
flops. Given 17 as the count, it fails.

What else happened
------------------

A first ``make -n signoff`` started the ECO's sign-off run for real, because make runs every line that holds
``$(MAKE)`` even with ``-n``, and the sign-off command shared such a line. That run was stopped before its report and
is not used. The command now stands on a line of its own.

The release slice's GDS was written again by its own rule during ``make eco-gds``, because the build was older than
the checkout's ``flow/gds_merge.py``. It differs from the release's only in the dates of its records, and the
hand-off's layout stamp changes with it.

Runs
====

One row for each run that decided something. Slack is at the slow corner (1.08 V, 125 C) with 5% OCV, the SDC's
uncertainty, placement parasitics and ideal clocks, except in the routed row. Area is the standard-cell area after placement.

.. list-table::
   :header-rows: 1

   * - run
     - checkout
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - first synthesis, ``CORDIC_STAGES`` 12, ripple adders
     - ``4883a14``
     - detailed placement
     - -4.090
     - -1764.3
     - -0.318
     - not routed
     - not routed
     - 972,522
     - *First synthesis*
   * - bridge crossings bounded by their register names
     - ``d08fe7a``
     - detailed placement
     - -3.339
     - -124.8
     - -0.334
     - not routed
     - not routed
     - 972,749
     - *Placed trial*
   * - ``CORDIC_STAGES`` 6, ripple adders
     - ``7703e85``
     - detailed placement
     - -2.167
     - -15.8
     - -0.333
     - not routed
     - not routed
     - 918,560
     - *Placed trial*
   * - ``CORDIC_STAGES`` 6, prefix adders
     - ``89da436``
     - detailed placement
     - +0.154
     - 0.0
     - -0.314
     - not routed
     - not routed
     - 941,984
     - *Placed trial*
   * - clock tree, routing and fill, sign-off timing
     - ``4b0964e``
     - GDS
     - +0.481 (sign-off, all corners)
     - 0.0
     - -0.218 (shift, typical)
     - 0
     - 0 (router)
     - see record
     - *Routed trial*
   * - full pass, ``make signoff`` from a clean clone
     - ``450d95f``
     - GDS, views, whole sign-off
     - +0.624 (sign-off, all corners)
     - 0.0
     - -0.049 (fast)
     - 0
     - 0 (router), DRC pass
     - 1,131,800
     - *Full pass*
   * - flat synthesis with flops kept, tap balance whose target followed the latest tap
     - working tree after ``61db9ef``
     - detailed placement, clock tree
     - -3.853
     - -1775.1
     - -0.312
     - not routed
     - not routed
     - 957,550
     - *Closure*
   * - closure flow (register-keeping synthesis, fitted RC, tap balance, spares), first ECO round
     - ``e1e553d``, ECO of ``56acc04``
     - ECO round 1
     - -0.030 (extracted, before the ECO)
     - see record
     - +0.055 (extracted, before the ECO)
     - 0
     - 0 (router)
     - see record
     - *Closure*
   * - release 1.0, ``make signoff`` from a clean clone
     - ``73b6ae4``
     - GDS, views, whole sign-off
     - +0.375 (sign-off, all corners)
     - 0.0
     - +0.097 (fast)
     - 0
     - 0 (router), DRC pass
     - 1,132,832
     - *Release 1.0*
   * - release 1.1, ``make signoff`` from a clean clone
     - ``5af7b43``
     - GDS, views, whole sign-off
     - +0.371 (sign-off, all corners)
     - 0.0
     - -0.005 (fast, shift, ``scan_out[2]``)
     - 0
     - 0 (router), DRC pass
     - 1,136,288
     - *Release 1.1*
   * - clock leaf balance on own sinks, trial on the release 1.1 netlist
     - ``09c09e8`` (working tree)
     - global route
     - -0.035 (global route)
     - -0.06
     - +0.068 (fast)
     - 0
     - not routed
     - see record
     - *Closure*
   * - release 1.2, ``make signoff`` from a clean clone
     - ``09c09e8``
     - GDS, views, whole sign-off
     - +0.336 (sign-off, all corners)
     - 0.0
     - +0.101 (fast)
     - 0
     - 0 (router), DRC pass
     - 1,132,699
     - *Release 1.2*
   * - gate copies of at most four registers, trial from release 1.2's placement
     - ``8b39b57``
     - global route
     - -0.014 (global route)
     - -0.03
     - +0.063 (fast, routing estimates)
     - 0
     - not routed
     - see record
     - *Release 1.3*
   * - release 1.3, ``make signoff`` from a clean clone
     - ``8b39b57``
     - GDS, views, whole sign-off
     - +0.484 (sign-off, all corners)
     - 0.0
     - +0.106 (fast)
     - 0
     - 0 (router), DRC pass
     - 1,137,329
     - *Release 1.3*
   * - SRAM pin antenna stage, first two attempts, stopped in sign-off
     - ``f488fcd``, ``63e9788``
     - GDS, views
     - +0.432 (flow's final report, slow)
     - 0.0
     - +0.062 (flow's final report, fast)
     - 0
     - 0 (router)
     - not measured
     - *Release 1.4*
   * - release 1.4, ``make signoff`` on release 1.3's databases up to the ECO
     - ``2705c87``
     - GDS, views, whole sign-off
     - +0.484 (sign-off, all corners)
     - 0.0
     - +0.106 (fast)
     - 0
     - 0 (router), DRC pass
     - 1,137,340
     - *Release 1.4*
   * - release 2.0, ``CORDIC_STAGES`` 12, new outline
     - ``732ea63``
     - detailed placement
     - +0.119
     - 0.0
     - -0.354
     - not routed
     - not routed
     - 1,032,640
     - *Release 2.0*
   * - release 2.0, ``make signoff`` from a clean clone; ``electrical`` failed on one clock buffer's fanout
     - ``732ea63``
     - GDS, views, whole sign-off
     - +0.108 (sign-off, all corners)
     - 0.0
     - +0.101 (fast)
     - 0
     - 0 (router), DRC pass
     - 1,202,182
     - *Release 2.0*
   * - release 2.0, ``make signoff`` with the fanout stage, on the first run's databases up to it
     - ``a4f4eb5``
     - GDS, views, whole sign-off
     - +0.108 (sign-off, all corners)
     - 0.0
     - +0.088 (fast)
     - 0
     - 0 (router), DRC pass
     - 1,202,227
     - *Release 2.0*
   * - release 2.1 placement, 26-entry output slice (``flow/report_place.tcl`` on the clean run's database)
     - ``a432551``
     - detailed placement
     - -0.055
     - -0.084
     - -0.383
     - not routed
     - not routed
     - 1,096,173
     - *Release 2.1*
   * - release 2.1, ``make signoff`` from a clean clone; ``antenna`` failed on one net
     - ``a432551``
     - GDS, views, whole sign-off
     - +0.145 (sign-off, all corners)
     - 0.0
     - +0.111 (fast)
     - 0
     - 0 (router), DRC pass
     - 1,291,942
     - *Release 2.1*
   * - release 2.1, ``make signoff`` with the extended antenna stage, on the first run's databases up to the ECO
     - ``830f4ed``
     - GDS, views, whole sign-off
     - +0.145 (sign-off, all corners)
     - 0.0
     - +0.111 (fast)
     - 0
     - 0 (router), DRC pass
     - 1,291,947
     - *Release 2.1*
   * - release 2.2 placement, ready and STATUS mends (``flow/report_place.tcl`` on the clean run's database)
     - ``c1f443a``
     - detailed placement
     - +0.277
     - 0.0
     - -0.365
     - not routed
     - not routed
     - 1,096,596
     - *Release 2.2*
   * - release 2.2, flow from an empty build folder with the stricter antenna stage, then ``make signoff``
     - ``a23c89f``, ``67fee1d``
     - GDS, views, whole sign-off
     - +0.218 (sign-off, all corners)
     - 0.0
     - +0.104 (fast)
     - 0
     - 0 (router), DRC pass
     - 1,289,519
     - *Release 2.2*

The first three rows were run in a working tree whose flow scripts were ahead of the named commit. The fourth row
was run by the test command on a clean clone of ``89da436`` and repeated exactly on ``2de345d``. The last row
is the routed database built at ``4b0964e``, timed by ``signoff run --only timing``. Before the routed row, hold
is before any hold repair, so it is mostly the SRAM input budget. The full pass row is the whole ``make signoff``
run; its cell area is the standard-cell area of the final layout as the sign-off command reports it.
The release 2.0 placement row was run in a working tree equal to ``732ea63`` but for a comment in
``flow/settings.tcl``.

Release 1.1
===========

``make signoff`` was run on a clean clone of ``5af7b43`` into an empty build folder, with eight threads a stage,
and ``signoff run signoff/bpp.toml --release -j 5`` on the same build beside the sign-off once the flow had
ended. The commit changes synthesis only in how arrays are read (record *Closure*, section *Comparison with the
RTL*) and names the ECO's diodes with a letter first, so every stage was built again.

.. image:: img/route_5af7b43.png
   :width: 600

Flow
----

=============================== ========== ==============================================================
stage                           time (s)   result
=============================== ========== ==============================================================
synthesis                       130        53,027 cells, 7,663 flops, 5,199 ties counted apart
floorplan, scan swap, grid      18         effective utilization 0.494
placement and scan chains       351        spare cells; ``make ci-place`` on a copy of this database passed
clock tree and repair           601        taps balanced to 2.080 ns in four rounds; leaf balance to 2.119 ns
global route and repair         590        setup -0.11 ns, hold +0.04 ns on routing estimates; 385 hold
                                           buffers; 82 diodes, no antenna violation left
detailed route                  1,243      no router violation
ECO, round 1                    1,427      263 hold buffers; antennas: 15 gate pins, then 1, each given a
                                           diode
ECO, round 2                    527        12 hold buffers; no antenna violation
fill, GDS, reports, views       about 900  final report: setup +0.381 ns (slow), hold +0.238 ns (slow)
=============================== ========== ==============================================================

The whole ``make signoff`` took 2 h 56 min, of which the sign-off command took 73 minutes.

Sign-off
--------

``SIGNOFF FAIL``: 28 checks passed and ``slack`` failed on one endpoint. ``rtl`` passes for the first time::

    PASS  rtl          7 of 7 items passed, 3651 s
            note: not a full proof: 273 of 25761 compare points rest on 20000 random cycles (u_interf.product_aa[10], ...)
    FAIL  slack        38 of 39 items passed, 404 s
            fail output_hold/shift/fast_1p32V_m40C: -0.00461 ns (at least 0), u_ahb_bridge.register_address[8]$_DFFE_PP_/Q to scan_out[2]; 1 of 78 endpoints miss, by 0.00461 ns in all

``signoff run --release`` on the same build gave the same verdict, ``SIGNOFF FAIL`` with 29 checks passed
(``record`` among them) and ``slack`` failed on the same endpoint.

The project's own checks ended ``13 passed, 2 failed: signoff clock-check``::

    core_clk: 7601 sinks, insertion 1.964 to 2.493 ns, skew with OCV 0.752 ns
    FAIL: core_clk skew with OCV 0.752 ns over 0.6
    FAIL: u_tile0_odd.u_macro/A_CLK +0.196 ns from its channel's registers, limit 0.1

``check-cells``, ``check-floorplan``, ``scan-sim``, ``four-state-sim`` (synthesized and final netlists) and
``abstract-check`` passed, and each ``-fails`` target failed its damaged input.

Figures
-------

=========================== ======================= =======================
figure                      release 1.0             release 1.1
=========================== ======================= =======================
rtl, registers different    182 of 7,869            0 of 7,943
logic cells                 52,889                  53,027
setup slack                 +0.375 ns               +0.371 ns (func, slow)
hold slack                  +0.097 ns               -0.005 ns (shift, fast, ``scan_out[2]``)
insertion, slow with OCV    1.987 to 2.337 ns       1.964 to 2.493 ns
skew with OCV               0.579 ns                0.752 ns
``u_tile0_odd`` clock pin   +0.015 ns               +0.196 ns, slew 0.148 ns
clock slew                  138 ps                  147 ps
power (func, typical)       103.5 mW                103.2 mW
static IR drop              0.14%                   0.13% (1.57 mV)
cell area                   1,132,832 um2           1,136,288 um2
mutants                     29 of 30, 19 of 20      29 of 30, 19 of 20 (survivors 16 and 110)
=========================== ======================= =======================

Worst paths in the check's reports (``build/signoff/bpp/timing``):

===== ====== ====== ============ ============================================ ==================================
mode  corner check  slack (ns)   startpoint                                   endpoint
===== ====== ====== ============ ============================================ ==================================
func  slow   setup  +0.371       ``u_accum1.readout_bank_capture``            ``u_interf.round_a1[11]``
func  slow   hold   +0.314       ``u_ingest.segment_write_address[6]``        ``u_seg0_even.u_macro``
func  fast   setup  +3.489       ``u_ingest.s_axis_tready``                   port ``s_axis_tready``
func  fast   hold   +0.109       ``u_ingest.pin_data[63]``                    ``u_seg1_even.u_macro``
shift slow   setup  +1.529       ``u_ahb_bridge.register_address[1]``         ``u_ahb_bridge.read_data[1]``
shift slow   hold   +0.119       ``u_ahb_bridge.register_address[8]``         port ``scan_out[2]``
shift fast   setup  +5.718       ``u_ahb_bridge.register_address[1]``         ``u_ahb_bridge.read_data[1]``
shift fast   hold   -0.005       ``u_ahb_bridge.register_address[8]``         port ``scan_out[2]``
===== ====== ====== ============ ============================================ ==================================

Misses
------

The hold miss is on the scan path from the last flop of chain 2 to ``scan_out[2]`` in shift mode at the fast
corner. That flop, ``u_ahb_bridge.register_address[8]``, is clocked by ``hclk``, whose tree reaches it at
0.276 ns, while the port's hold check is taken against the core clock's tree, 0.865 ns at the capturing
register in the report::

    0.2761 ^ u_ahb_bridge.register_address[8]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
    0.9107 v scan_out[2] (out)          data arrival time
    0.8653 ^ u_walker.slot_row[15][4]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
    0.9153   data required time
   -0.0046   slack (VIOLATED)

The chains are stitched by location, and chain 2 ends on a register of the bus clock. The
fix belongs in the stitching (end every chain on a core-clock register) or in the port's delay, and is left for
the next run. The late end of the clock tree (2.493 ns) and the late clock pin of ``u_tile0_odd`` come from a tree
built by the same script as in release 1.0 on a placement of the new netlist. ``flow/report_cts.tcl`` was run
afterwards on the run's tree and global-route databases at the slow corner with OCV:

=================== ================= ================= =================
figure              tree (placement)  global route      final (extracted)
=================== ================= ================= =================
insertion           2.276 to 2.766 ns 2.040 to 2.608 ns 1.964 to 2.493 ns
skew with OCV       0.758 ns          0.796 ns          0.752 ns
``u_tile0_odd`` pin +0.060 ns         +0.258 ns         +0.196 ns
pin slew            0.062 ns          0.194 ns          0.148 ns
=================== ================= ================= =================

The spread is there as soon as the tree is built, so the tap and leaf balance of ``flow/cts.tcl`` stopped short
on this placement; which sinks make the late end was not read. The tile pin's lateness appears with the global
route's repairs, with its slew tripled. Both misses stay open as rows in ``signoff/pending``.

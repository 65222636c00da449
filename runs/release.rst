Release 1.0
===========

``make signoff`` was run on a clean clone into an empty build folder, with eight threads a stage. The clone was
taken at ``56acc04`` and built from synthesis through the ECO there. A fault then showed in its final netlist (the
ECO's diodes were named ``6_eco1_diode1`` and so on, which no Verilog reader accepts), so the sign-off run was
stopped, the finish stage was changed to rename such instances (``73b6ae4``), the clone was brought to
``73b6ae4``, and ``make signoff`` was run again. Make kept every stage before the finish stage by content hash,
since their inputs are identical at both commits, and ran the finish stage, the GDS, the reports, the hand-off
views, the whole ``signoff run signoff/bpp.toml --record`` and the project's own checks at ``73b6ae4``.
``signoff run signoff/bpp.toml --release`` ran on the same build beside it, with five threads.

.. image:: img/route_73b6ae4.png
   :width: 600

Flow
----

=============================== ========== ==============================================================
stage                           time (s)   result
=============================== ========== ==============================================================
synthesis                       118        52,889 cells, 7,660 flops, 5,196 ties counted apart
floorplan, scan swap, grid      16         outline as fixed at RTL freeze, starting utilization 0.5206
placement and scan chains       285        330 spare cells; 8 chains, 7 of 1,082 flops on ``clk``, 86 on
                                           ``hclk``
clock tree                      301        twelve taps balanced in four rounds to 2.082 ns; leaf balance
                                           in six rounds; 1,917 gate copies of at most 6 sinks
repair with the tree            75         306 buffers for fanout and slew, 266 hold buffers
global route and repair         567        no overflow; setup -0.02 ns, hold +0.01 ns on routing
                                           estimates; 119 diodes
detailed route                  1,164      no router violation
ECO, round 1                    2,029      on extracted parasitics: setup +0.321 ns, hold -0.006 ns
                                           before; 296 hold buffers, 360 nets routed again; antennas:
                                           9 gate pins, then 1, each given a diode
ECO, round 2                    575        setup +0.317 ns, hold +0.010 ns before; 17 hold buffers;
                                           no antenna violation
fill, GDS, reports              about 200  final report: setup +0.317 ns (slow), hold +0.075 ns (fast)
hand-off views                  about 450  Liberty for each mode and corner, a session each
=============================== ========== ==============================================================

Clock
-----

``make clock-check`` reads the final report at the slow corner with OCV:

====================== ============== ============== ==============
figure                 full pass      release 1.0    target
====================== ============== ============== ==============
insertion, least       1.841 ns       1.987 ns
insertion, greatest    2.357 ns       2.337 ns       2.7 ns
skew                   0.515 ns       0.350 ns
skew with OCV          0.735 ns       0.579 ns       0.6 ns
SRAM pins off channel  0.173 ns       0.015 ns       0.1 ns
SRAM pin slew          0.177 ns       0.063 ns       0.15 ns
====================== ============== ============== ==============

At the fast corner the insertion is 0.911 to 1.097 ns, with 0.298 ns of skew with OCV.

Sign-off
--------

``SIGNOFF FAIL``: 24 checks passed, ``rtl`` open on its pending row, and ``antenna``, ``slack``, ``clocks`` and
``constrained`` failed only on pending rows from the full pass under which nothing failed any more::

    FAIL  antenna      1 of 2 items passed, 194 s
            fail pending/nets: nothing fails under the pending row bpp:antenna:nets: remove the row
    FAIL  slack        39 of 40 items passed, 654 s
            fail pending/hold/*: nothing fails under the pending row bpp:slack:hold/*: remove the row
    OPEN  rtl          5 of 6 items passed, 4639 s
            fail registers: 182 of 7869 registers' next states differ from the RTL

Those rows were removed at ``e984c59``. ``signoff run signoff/bpp.toml --release`` was started on the same build
with the rows removed; at the time of writing its lock, design, size, slack (39 of 39), lvs, drc, power, ir and
macros checks had passed and the rest had not finished, so it has no recorded verdict. It cannot pass while
``rtl`` is open. It was ended with the session after 24 checks had passed, before ``rtl``, ``gatesim`` and
``mutants`` had finished, and gave no verdict. Figures from ``runs/signoff.csv`` as recorded at ``73b6ae4``:

=========================== ===========================================
figure                      value
=========================== ===========================================
setup slack                 +0.375 ns (func, slow)
hold slack                  +0.097 ns (func and shift, fast)
clock skew, latency         0.335 ns, 2.022 ns mean (slow)
clock slew                  138 ps
power (func, typical)       103.5 mW, 37.7 mW of it in the SRAMs
static IR drop              0.13% VDD, 0.14% VSS (1.71 mV)
cell area                   1,132,832 um2 of 4,116,801 um2 of core
logic cells                 52,889
mutants                     29 of 30, control 19 of 20 (survivor 16)
=========================== ===========================================

Worst paths in the check's reports:

===== ====== ====== ============ ====================================== =====================================
mode  corner check  slack (ns)   startpoint                             endpoint
===== ====== ====== ============ ====================================== =====================================
func  slow   setup  +0.375       ``u_interf.block_pending``             ``u_interf.u_cordic.entry[72]``
func  slow   hold   +0.324       ``u_regs.g_coef[19].coef[1]``          ``u_regs.cfg_coef[305]``
func  fast   setup  +3.559       ``u_ingest.s_axis_tready``             port ``s_axis_tready``
func  fast   hold   +0.097       ``u_ingest.skid_data[16]``             ``u_seg0_odd.u_macro`` (SRAM input)
shift slow   setup  +1.761       ``u_ahb_bridge.register_address[0]``   ``u_ahb_bridge.read_data[12]``
shift slow   hold   +0.324       ``u_regs.g_coef[19].coef[1]``          ``u_regs.cfg_coef[305]``
shift fast   setup  +5.761       ``u_ahb_bridge.register_address[3]``   ``u_regs.counter[57]``
shift fast   hold   +0.097       ``u_ingest.skid_data[16]``             ``u_seg0_odd.u_macro`` (SRAM input)
===== ====== ====== ============ ====================================== =====================================

The project's own checks were run by hand on the release build beside the sign-off, with the same make targets
that ``make signoff`` runs after it: ``clock-check``, ``check-cells``, ``check-floorplan``, ``scan-sim``,
``four-state-sim`` (synthesized and final netlists) and ``abstract-check`` (174 figures within 0.05 ns) passed, and
every ``-fails`` target failed its damaged input. ``make signoff`` then ran them itself and ended with
``14 passed, 1 failed: signoff``, the one failure being the sign-off verdict above.

Open: ``rtl`` (record *Closure*). Not checked: density (the command does not check it), and the inside of the
kit's SRAMs.

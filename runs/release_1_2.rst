Release 1.2
===========

``make signoff`` was run on a clean clone of ``09c09e8`` into an empty build folder, with eight threads a stage,
and ``signoff run signoff/bpp.toml --release -j 5`` on the same build beside the sign-off once the flow had
ended. The commit changes the clock tree's leaf balance and the scan stitching and shift constraints of chain 2
(record *Closure*, sections *Clock skew* and *Scan port and clock slew*). The settings file is an input of every
stage, so the whole flow was built again. The netlist is the same as release 1.1's, and the global-route database
is byte for byte that of the trial in the record *Closure*.

.. image:: img/route_09c09e8.png
   :width: 600

Flow
----

=============================== ========== ==============================================================
stage                           time (s)   result
=============================== ========== ==============================================================
synthesis                       108        53,027 cells, 7,663 flops, 5,199 ties counted apart
floorplan, scan swap, grid      11         effective utilization 0.494
placement and scan chains       205        chain 2 holds the 86 ``hclk`` flops
clock tree and repair           457        taps balanced to 2.080 ns in four rounds; leaf balance to 2.111 ns
                                           in eight rounds
global route and repair         464        setup -0.03 ns, hold +0.07 ns on routing estimates; 354 hold
                                           buffers; 75 diodes, no antenna violation left
detailed route                  1,356      no router violation
ECO, round 1                    1,774      start: setup +0.231 ns, hold +0.060 ns; 197 hold buffers;
                                           antennas: 22 gate pins, then 2, each given a diode
ECO, round 2                    1,429      start: setup +0.343 ns, hold +0.097 ns; 7 hold buffers; 1 diode
fill, GDS, reports, views       about 760  final report: setup +0.343 ns (slow), hold +0.084 ns (fast)
=============================== ========== ==============================================================

The flow took 1 h 47 min, the sign-off command 88 minutes and the project's own checks 17 minutes, 3 h 32 min in
all. The second ECO round's detailed route took 20 minutes, against 8 in release 1.1, while its router cleared
up to 58 violations that it had made itself.

Sign-off
--------

``SIGNOFF PASS`` with 29 checks passed; ``frozen``, ``rebuilt``, ``levels`` and ``faults`` have nothing to judge,
and ``record`` wrote ``runs/signoff.csv``::

    PASS  slack        39 of 39 items passed, 425 s
    PASS  clocks       16 of 16 items passed, 716 s
    PASS  rtl          7 of 7 items passed, 4591 s
            note: not a full proof: 206 of 25512 compare points rest on 20000 random cycles (u_ahb_bridge.register_address[6], ...)
    PASS  drc          3 of 3 items passed, 5296 s
    SIGNOFF PASS bpp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``signoff run --release`` on the same build gave ``SIGNOFF PASS`` with 30 checks passed, ``record`` among them;
its ``rtl`` note gives 274 of 25,761 compare points on random cycles.

The project's own checks ended ``15 passed, 0 failed``::

    core_clk: 7601 sinks, insertion 1.978 to 2.218 ns, skew with OCV 0.467 ns
    fabric_clk: 86 sinks, insertion 0.632 to 0.763 ns, skew with OCV 0.209 ns
    clock-check: PASS, 2 clocks and 12 SRAM clock pins in build/flow/final_clock_slow.txt
    check_abstract: PASS, 174 figures within 0.050 ns

``check-cells``, ``check-floorplan``, ``scan-sim``, ``four-state-sim`` (synthesized and final netlists) and
``abstract-check`` passed, and each ``-fails`` target failed its damaged input. ``signoff/pending`` is empty.

Figures
-------

=========================== ======================= =======================
figure                      release 1.1             release 1.2
=========================== ======================= =======================
logic cells                 53,027                  53,027
setup slack                 +0.371 ns               +0.336 ns (func, slow)
hold slack                  -0.005 ns (``scan_out`` +0.101 ns (func and shift, fast)
                            ``[2]``)
insertion, slow with OCV    1.964 to 2.493 ns       1.978 to 2.218 ns
skew with OCV               0.752 ns                0.467 ns
``u_tile0_odd`` clock pin   +0.196 ns, slew 0.148   +0.002 ns, slew 0.039 ns
SRAM clock pins, worst      +0.196 ns               +0.029 ns (``u_tile1_even``)
clock slew (typical)        147 ps                  147 ps (limit 150)
port skew (slow, core_clk)  not read                0.119 ns (limit 0.5)
power (func, typical)       103.2 mW                103.1 mW
static IR drop              0.13% (1.57 mV)         0.13% (1.56 mV)
cell area                   1,136,288 um2           1,132,699 um2
placed instances            68,814                  68,596
mutants                     29 of 30, 19 of 20      29 of 30, 19 of 20 (survivors 16 and 110)
=========================== ======================= =======================

Worst paths in the check's reports (``build/signoff/bpp/timing``):

===== ====== ====== ============ ============================================ ==================================
mode  corner check  slack (ns)   startpoint                                   endpoint
===== ====== ====== ============ ============================================ ==================================
func  slow   setup  +0.336       ``u_accum1.even_capture[27]``                ``u_interf.round_a1[9]``
func  slow   hold   +0.323       ``u_regs.cfg_coef[149]``                     ``u_regs.cfg_coef[251]``
func  fast   setup  +3.488       ``u_ingest.s_axis_tready``                   port ``s_axis_tready``
func  fast   hold   +0.101       port ``s_axis_tdata[6]``                     ``u_ingest.pin_data[6]``
shift slow   setup  +1.759       ``u_ahb_bridge.register_address[0]``         ``u_ahb_bridge.read_data[9]``
shift slow   hold   +0.323       ``u_regs.cfg_coef[149]``                     ``u_regs.cfg_coef[251]``
shift fast   setup  +5.779       ``u_ahb_bridge.register_address[0]``         ``u_ahb_bridge.read_data[9]``
shift fast   hold   +0.101       port ``s_axis_tdata[6]``                     ``u_ingest.pin_data[6]``
===== ====== ====== ============ ============================================ ==================================

The scan output of chain 2 no longer appears among the worst hold paths of ``shift``. The clock slew at the typical
corner (146.84 ps at ``u_interf.cycle_count[8]``) is 3 ps inside its limit and has the least margin of any clock
figure. The worst setup path is a single stage of the interferometer's rounding, as in release 1.1.

Left unchecked
--------------

The sign-off's notes stand as in release 1.1: ``drc`` did not check density and treats the SRAMs as black
boxes, ``rtl`` rests 206 compare points on random cycles, ``power`` has no glitch power, and ``equiv`` compares
the functional mode only. The kit's stricter antenna deck was not run on this GDS.

Release 1.3
===========

``make signoff`` was run on a clean clone of ``8b39b57`` into an empty build folder, with eight threads a stage.
The commit changes one thing in the layout against release 1.2: each clock gate copy drives at most four
registers within 60 um instead of six (design review R28). The clock tree step is the first that reads the
change, and the databases up to placement are those of release 1.2. ``signoff run signoff/bpp.toml --release`` ran
beside it on the same build; it failed only its ``record`` check, because ``runs/signoff.csv`` at that commit still
held release 1.2's figures (below). The record of this run was then committed (``d155576``), the checkout was
brought to that commit on the same build, and ``--release`` was run again, with ``make handoff`` writing the
timing models without port drivers (design review R29) from the same final database.

.. image:: img/route_8b39b57.png
   :width: 600

Cause of the change
-------------------

Release 1.2's worst clock slew was 146.84 ps at the typical corner against 150 ps, at
``u_interf.cycle_count[8]``. ``scripts/clock_slew_by_driver.tcl``, which groups the register clock pins by the
cell that drives their net and its load count, read on release 1.2's global-route database::

    driver/loads                   pins  worst_ns
    sg13g2_slgcp_1/3               1854    0.0997
    sg13g2_slgcp_1/4                 20    0.1047
    sg13g2_slgcp_1/6               2958    0.1500

The clock gate copies are ``sg13g2_slgcp_1``, the subset's only clock gate with a test enable, at drive 1; at six
registers they set the figure. The trial, a clean clone of ``8b39b57`` started from release 1.2's placement and run
to global route, read at the same stage::

    sg13g2_buf_4/5                  115    0.1137
    sg13g2_slgcp_1/4               4272    0.1117
    sg13g2_slgcp_1/2               1076    0.0835

with 2,158 gate copies instead of 1,967, skew 0.228 ns (0.461 ns with the OCV spread) and setup -0.014 ns on
routing estimates at the slow corner. The global-route database of the release run is byte for byte that of the
trial.

Flow
----

=============================== ========== ==============================================================
stage                           time (s)   result
=============================== ========== ==============================================================
synthesis                       130        53,027 cells, 7,663 flops, 5,199 ties counted apart
floorplan, scan swap, grid      12         as release 1.2
placement and scan chains       315        as release 1.2
clock tree and repair           480        2,158 gate copies of at most four registers; taps balanced to
                                           2.072 ns in five rounds; leaf balance to 2.096 ns in six
global route and repair         477        setup -0.01 ns, hold +0.06 ns on routing estimates; 366 hold
                                           buffers; 55 diodes, no antenna violation left
detailed route                  1,128      no router violation
ECO, round 1                    1,898      start: setup +0.142 ns, hold +0.050 ns; 209 hold buffers;
                                           antennas: 9 gate pins, then 2, each given a diode
ECO, round 2                    715        start: setup +0.403 ns, hold +0.021 ns; 7 hold buffers; no
                                           antenna violation
fill, GDS, reports, views       about 740  final report: setup +0.403 ns (slow), hold +0.100 ns (fast)
=============================== ========== ==============================================================

The flow took 1 h 38 min, the sign-off command 94 minutes beside the first ``--release`` run, and the project's
own checks 21 minutes, 3 h 33 min in all.

Sign-off
--------

``SIGNOFF PASS`` with 29 checks passed; ``frozen``, ``rebuilt``, ``levels`` and ``faults`` have nothing to judge,
and ``record`` wrote ``runs/signoff.csv``::

    PASS  slack        39 of 39 items passed, 612 s
    PASS  clocks       16 of 16 items passed, 840 s
    PASS  rtl          7 of 7 items passed, 3040 s
            note: not a full proof: 275 of 25761 compare points rest on 20000 random cycles (u_interf.product_aa[10], ...)
    PASS  drc          3 of 3 items passed, 5600 s
    SIGNOFF PASS bpp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The first ``--release`` run, at ``8b39b57`` beside it, ended::

    FAIL  record       17 of 18 items passed, 0 s
            fail excepted_endpoints: 13473, recorded as 13523 (within 0.02)
    SIGNOFF FAIL bpp (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The count of endpoints under timing exceptions moved with the gate copies, and the record held release 1.2's.
The second ``--release`` run, at ``d155576`` with this run's record, is given under *Release check* below.

The project's own checks ended ``15 passed, 0 failed``::

    core_clk: 7601 sinks, insertion 1.969 to 2.183 ns, skew with OCV 0.443 ns
    fabric_clk: 86 sinks, insertion 0.647 to 0.764 ns, skew with OCV 0.198 ns
    clock-check: PASS, 2 clocks and 12 SRAM clock pins in build/flow/final_clock_slow.txt
    check_abstract: PASS, 174 figures within 0.050 ns

``check-cells``, ``check-floorplan``, ``scan-sim``, ``four-state-sim`` (synthesized and final netlists) and
``abstract-check`` passed, and each ``-fails`` target failed its damaged input. ``signoff/pending`` is empty.

Figures
-------

=========================== ======================= =======================
figure                      release 1.2             release 1.3
=========================== ======================= =======================
logic cells                 53,027                  53,027
setup slack                 +0.336 ns               +0.484 ns (func, slow)
hold slack                  +0.101 ns               +0.106 ns (func, fast)
insertion, slow with OCV    1.978 to 2.218 ns       1.969 to 2.183 ns
skew                        0.226 ns                0.208 ns
skew with OCV               0.467 ns                0.443 ns
SRAM clock pins, worst      +0.029 ns               +0.037 ns (``u_tile1_even``), slew at most 0.049 ns
clock slew (typical)        146.84 ps               110.89 ps (limit 150), ``u_regs.counter[184]``
port skew (slow, core_clk)  0.119 ns                0.113 ns (limit 0.5)
power (func, typical)       103.1 mW                103.9 mW, of which clock 33.1 mW
static IR drop              0.13% (1.56 mV)         0.14% (1.64 mV)
cell area                   1,132,699 um2           1,137,329 um2
placed instances            68,596                  68,643
antenna diodes              100                     66
mutants                     29 of 30, 19 of 20      29 of 30, 19 of 20 (survivors 16 and 110)
=========================== ======================= =======================

Worst paths in the check's reports (``build/signoff/bpp/timing``):

===== ====== ====== ============ ============================================ ==================================
mode  corner check  slack (ns)   startpoint                                   endpoint
===== ====== ====== ============ ============================================ ==================================
func  slow   setup  +0.484       ``u_accum1.readout_bank_capture``            ``u_interf.round_a1[9]``
func  slow   hold   +0.349       port ``ahb_hwdata[23]``                      ``u_ahb_bridge.register_write_data[23]``
func  fast   setup  +3.471       ``u_ingest.s_axis_tready``                   port ``s_axis_tready``
func  fast   hold   +0.106       port ``hresetn``                             ``u_ahb_bridge.ahb_hresp``
shift slow   setup  +1.620       ``u_ahb_bridge.register_address[0]``         ``u_ahb_bridge.read_data[15]``
shift slow   hold   +0.349       port ``ahb_hwdata[23]``                      ``u_ahb_bridge.register_write_data[23]``
shift fast   setup  +5.752       ``u_ahb_bridge.register_address[0]``         ``u_ahb_bridge.read_data[15]``
shift fast   hold   +0.108       ``u_ingest.skid_data[18]``                   ``u_seg0_even.u_macro`` (SRAM input)
===== ====== ====== ============ ============================================ ==================================

The clock slew now lies 39 ps inside its limit, and the worst slew is no longer at a gate copy. Setup gained
0.148 ns; the clock power rose by 0.8 mW with the 191 more gate copies.

Stricter antenna deck
---------------------

``make antenna-strict`` runs the kit's antenna deck on the hand-off GDS with each layer's ratio taken on the metal
joined up to that layer, so that only a diode or driver joined by then protects the gate, against the ratio of 200
(about 35 minutes on one core). ``make antenna-strict-fails`` removes the 100 diodes from release 1.2's GDS, and
the deck then found 39 nets over the ratio on Metal3 and above, so the target fails as it must. On release 1.2's
GDS the deck found no violation. On this run's GDS it found one net::

    Ant.b_Metal3: 4
    ...
    antenna-strict: FAIL, 20 violations of 5 rules in .../bpp.lyrdb

The four gate areas lie inside ``u_seg0_even``, under its pins ``A_MEN`` and ``A_WEN``, which the SRAM wrapper
ties to one net, ``net12412``. Its cumulative ratio is 203.0 at the one gate and 208.9 at the other, against 200,
of which 185.3 is a Metal3 run. The kit's own deck, which the sign-off runs, passes it, and so does the sign-off's
``antenna`` check. This is a listed miss of this release. The cause was first put down to SRAM abstracts without
antenna data. They do carry it, and the cause is that the router's checker leaves out the pins' own ratio inside
the SRAM (record *Release 1.4*, design review R30).

Views and clock figures
-----------------------

At ``d155576``, on the same build, ``make handoff abstract-check abstract-check-fails`` wrote the timing models
again without port drivers (design review R29); only the hand-off stage was redone, since no input of an
earlier stage had changed. ``check_abstract: PASS, 174 figures within 0.050 ns``: the input setup and hold figures
agree with the block to 0.0001 ns and the clock-to-output delays to 0.0013 ns, and both damaged copies failed.
``make clock-figures`` then gave the clock table of the integration notes; its slow report with OCV equals the
run's own ``final_clock_slow.txt``. ``make picture-routed`` drew the picture above.

Release check
-------------

The second ``signoff run signoff/bpp.toml --release -j 8``, at ``d155576`` on the same build, took 53 minutes and
ended::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bpp: 30 passed; not applicable: frozen, rebuilt, levels, faults

Left unchecked
--------------

``drc`` did not check density and treats the SRAMs as black boxes, ``rtl`` rests 275 compare points on random
cycles, ``power`` has no glitch power, and ``equiv`` compares the functional mode only.

Release 2.2
===========

Release 2.2 is release 2.1 with two port mends and two flow changes, laid out once. ``s_axis_tready`` no longer
falls for a cycle before a late last sample beat (R32), STATUS no longer reads idle for a cycle at a hand-off
between its bits (R33), the fanout stage copies a driver with every input on its own net (R34), and a new flow
stage runs the stricter antenna deck and places a diode at each gate it flags (R35). The RTL was frozen at
``c1f443a``. The flow ran on a clean clone into an empty build folder, with eight threads a stage. It started at
``1c8aaa0`` and, once its fanout stage had ended, was stopped in the finish stage and run on at ``a23c89f``, which
adds stage 12 and leaves every earlier stage's inputs as they were, so the content stamps took those stages as
done. ``make signoff`` then ran on the same clone moved to ``67fee1d``, whose further commits change only the
testbench, its run list and documents, and it found every flow stage up to date.

.. image:: img/route_a23c89f.png
   :width: 600

RTL freeze and size
-------------------

``bpp_ingest`` closed ready once 511 samples were written, whether or not a beat was taken in that cycle. With the
other half held and ``s_axis_tvalid`` low before sample 511, ready fell for a cycle and then every second cycle of
the gap. The close now also needs ``s_axis_tvalid``. The other look-ahead readies that were read, ``bpp_emit``'s
``in_ready`` and the readout's level test in ``bpp_interf``, follow the slice level and predict no beat.

STATUS took WALK from a register of the walk pipeline, a cycle after the take that clears HELD. The tile end
(``tile_done``, then ``readout_busy``) and the end of a discard (``clear_waiting``, ``clear_request``, then
``init_active``) each left a cycle in which no bit was set. WALK is now the state of the cycle, and it also covers
the tile end until the readout has started. INIT also shows a zeroing that waits after a discard. The other bits
already showed the state of the cycle.

Synthesis against release 2.1's (``synth_units.txt``)::

    unit            cells 2.1  cells 2.2   flops 2.1  flops 2.2
    all                58,642     58,628       8,802      8,801

``make outline`` gives the same outline, 2,430.72 x 1,825.74 um, at a starting utilization of 0.5190, so the
settings, the goal ``die_area_um2`` and the IR feed points stay as they were.

Bench
-----

Two tests were added and run after ``drain``, ``halves`` and ``cut`` in one run, since the sign-off takes at most
twelve runs and a thirteenth failed ``design`` (``bench/runs: 13 runs (at most 12)``). ``ready_gap`` watches
``s_axis_tready`` every cycle while a second ping fills the other half with a gap of 1, 2 or 3 cycles before its
last beat, with the first half held by a readout and then by ``RUN`` at 0. ``status_gap`` aims one STATUS read at
each core cycle from 2 before to 44 after a one-pixel tile's last sample beat, and from a discard's, and then polls
until the zeroing pass has ended. On release 2.1's RTL the run fails with ten failures, among them::

    BENCH FAIL at 387487.361 ns: ready_gap, RUN 1, gap of 1: s_axis_tready low in 1 cycles from the header to the last sample beat, at sample 511
    BENCH FAIL at 744321.797 ns: status_gap, STATUS at t+4 of a one-pixel ping: STATUS 00000000, none of HELD, WALK and READOUT, which were seen from t+2
    BENCH FAIL at 1327001.797 ns: status_gap, STATUS at t+29 of a one-pixel ping: STATUS 00000000, none of HELD, WALK and READOUT, which were seen from t+2
    BENCH FAIL at 1746701.797 ns: status_gap, STATUS at t+3 of a discard with no set staged: STATUS 00000000, none of RESYNC, WALK, READOUT and INIT

With the RTL of ``c1f443a`` the bench passes 16 of 16 items, in this run's sign-off too. The sweep of a one-pixel tile reads ``2:28 3:08 4:02 ... 29:02
30:06 31:04``: HELD with STAGED, then HELD, WALK, WALK and READOUT together for a cycle, then READOUT. HELD
counts a tile's first ping until the second cycle after its set is chosen, one cycle after STAGED clears, and
*Ports and registers* says so.

Flow changes
------------

The fanout stage took the driver's last input net and joined every input of a copy to it. Run once through the
stage with routing stubbed, a ``sg13g2_nand2_2`` with twelve loads gave ``u_driver_split1`` with A and B both on
``net_b`` before the change, and A on ``net_a`` and B on ``net_b`` after it. No driver of this layout exceeded
the limit (``fanout: 0 nets over 8 loads``).

Stage 12 (``mk/antenna.mk``, ``flow/strict_antenna_eco.tcl``) streams the fanout stage's database, runs the stricter
antenna deck on it, maps each flagged gate to the cell that holds it and places a diode against that cell on each
of its input nets, then routes those nets and their neighbours again. On a one-cell case, an inverter whose ``A``
carries 400 um of Metal2, the deck gave twelve items in the top cell and the stage placed one diode on ``net_a``.
On this layout the deck took 1,160 s and flagged no gate, so the stage changed nothing::

    strict antennas: 0 flagged gates

Layout
------

Stage times, eight threads: synthesis 61 s, placement 161 s, tree 223 s and its repair 53 s, global route 254 s,
detailed route 797 s, the ECO's two rounds 778 s and 779 s, the SRAM pin antenna stage 71 s, fanout 7 s, the
stricter deck 1,160 s. At placement (``flow/report_place.tcl``) the worst setup slack was +0.277 ns
(``u_interf.round_b1[1]`` to ``u_interf.product_bb[21]``) with no negative slack, against -0.055 ns in release
2.1. The ECO started at +0.222 ns setup and +0.048 ns hold, made 268 cells new or resized, and its second round
started at +0.292 ns and -0.006 ns and changed 12. Global routing placed 106 diodes, the ECO 17 and 1, and the SRAM
pin stage found no pin within 2% and no gate over the ratio, so the final layout holds 124 diodes.

The tree stage's figures on the final database (``make finish``), slow corner with the SDC's derates::

    clock         sinks  late_min  late_max late_mean      skew  ocv_skew
    core_clk       8739     2.072     2.307     2.200     0.234     0.476
    fabric_clk       86     0.662     0.769     0.740     0.106     0.187

Sign-off
--------

``make signoff`` at ``67fee1d`` found every flow stage up to date and ran the sign-off command with eight jobs
(57 minutes)::

    PASS  antenna      1 of 1 items passed, 169 s
    PASS  bench        16 of 16 items passed, 264 s
    PASS  slack        39 of 39 items passed, 356 s
    PASS  coverage     3 of 3 items passed, 462 s
    PASS  lvs          11 of 11 items passed, 1069 s
    PASS  clocks       16 of 16 items passed, 1490 s
    PASS  ir           2 of 2 items passed, 2244 s
    PASS  gatesim      24 of 24 items passed, 2777 s
    PASS  mutants      2 of 2 items passed, 2862 s
            note: survivor 16 (all): rtl/bpp_clock_gate.sv:8: u_emit.g_entry[0].u_gate.clk inverted at pin CLK of u_emit.g_entry[9].u_gate.u_cell
            note: survivor 17 (all): rtl/bpp_reset_sync.sv:22: u_core_reset.test_mode stuck at 0 as the condition of 'test_mode ? rst_n : sync', in the logic of u_ahb_bridge.u_acknowledge_sync.rst_n
    PASS  drc          3 of 3 items passed, 3389 s
    PASS  rtl          7 of 7 items passed, 3439 s
            note: not a full proof: 89 of 28899 compare points rest on 20000 random cycles (u_ahb_bridge.register_address[6], u_ahb_bridge.register_address[7], u_ahb_bridge.register_address[8] and 86 more)
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS bpp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The mutant draw and its survivors are those of release 2.1, since the netlist changed by 14 cells.

Worst paths over every timed endpoint (``sta.tsv`` of each mode and corner), release 2.2 against release 2.1:

===== ====== ===== ========== =============================================================================
mode  corner check release    slack (ns), startpoint to endpoint
===== ====== ===== ========== =============================================================================
func  slow   setup 2.2        +0.218 ``m_axis_tready`` to the enable of ``u_emit.g_entry[8]``'s clock gate
func  slow   setup 2.1        +0.145 ``u_accum1.readout_bank_capture`` to ``u_interf.round_b1[11]``
func  fast   hold  2.2        +0.104 ``u_ingest.pin_data[21]`` to ``u_seg0_odd`` (SRAM input)
func  fast   hold  2.1        +0.111 ``u_ingest.pin_data[24]`` to ``u_seg0_odd`` (SRAM input)
shift slow   setup 2.2        +1.767 ``u_ahb_bridge.register_address[0]`` to ``u_ahb_bridge.read_data[9]``
shift fast   hold  2.2        +0.104 ``u_ingest.pin_data[21]`` to ``u_seg0_odd`` (SRAM input)
===== ====== ===== ========== =============================================================================

Figures
-------

=============================== ============================ ============================
figure                          release 2.2 (``67fee1d``)    release 2.1 (``830f4ed``)
=============================== ============================ ============================
cells, flops                    58,628, 8,801                58,642, 8,802
placed cells, cell area         76,140, 1,289,519 um2        76,207, 1,291,947 um2
wire length                     3.48 m                       3.47 m
diodes                          124                          112
setup, hold                     +0.218 ns, +0.104 ns         +0.145 ns, +0.111 ns
insertion, slow with OCV        2.072 to 2.307 ns            2.077 to 2.265 ns
skew, with OCV                  0.234 ns, 0.476 ns           0.187 ns, 0.430 ns
clock slew (typical)            112.2 ps                     108.4 ps
port register skew              0.074 ns                     0.088 ns
power                           116.6 mW                     116.8 mW
IR drop, VDD and VSS            0.15%, 0.13%                 0.13%, 0.18%
stricter antenna deck           0 violations                 20 at two gates
=============================== ============================ ============================

Own checks
----------

The project's own checks then ran on the same build, the stricter antenna deck beside the sign-off command::

    scan-sim: PASS 8 chains of 1245 1245 86 1245 1245 1245 1245 1245 flops, 4981 clocks, build 91 s, run 2 s
    four-state-sim: PASS 6_final.v, no control output unknown in 640 clk cycles after reset release (26 s)
    check_abstract: PASS, 174 figures within 0.050 ns
    readout-rate: every 2: READOUT_CYCLES 3038 to 3038, bound 3072, 2048 x N 4096, beats 2 to 2 cycles apart, read to beat 23, 46 s
    readout-rate: every 3: READOUT_CYCLES 4020 to 4020, bound 4096, 2048 x N 6144, beats 3 to 3 cycles apart, read to beat 23, 50 s
    antenna-strict: PASS, 0 violations of 31 rules in build/antenna_strict/bpp.lyrdb
    antenna-strict: FAIL, 269 violations of 5 rules in build/antenna_strict/antenna_no_diodes.lyrdb
    antenna-strict-fails: antenna_no_diodes failed as it must
    19 passed, 0 failed:
    make signoff rc=0 4364 s

All 18 own checks passed, each failing case among them failing as it must, ``antenna-strict`` for the first time
since release 2.0. The whole ``make signoff`` took 73 minutes, 57 of them in the sign-off command.

Release check
-------------

With the record ``runs/signoff.csv`` of that run committed at ``edb9448``, ``signoff run --release`` on a clone of
``edb9448`` with the same build folder took 33 minutes::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bpp: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its ``rtl`` rested 89 of 29,118 compare points on random cycles, against 89 of 28,899 in the run above on the same
netlist, so the count of compare points depends on the run.

Left unchecked
--------------

The stricter antenna stage ran on this layout without flagging a gate, so its path that places diodes and routes
them ran only on the one-cell case. The fanout stage's mend ran only on its one-gate case, because no driver of
this layout exceeds the limit. Mutants 16 and 17 survive for the reasons given in record *Release 2.1*, and the
clear wait of R16 is reached by no test. ``rtl`` rests 89 compare points on random cycles. ``drc`` did not check
density and treats the SRAMs as black boxes, ``power`` has no glitch power, ``equiv`` and ``rtl`` compare the
functional mode only, and the timing models give an ideal input transition. The two new bench tests share a run
with ``drain``, ``halves`` and ``cut``, because the sign-off takes at most twelve runs.

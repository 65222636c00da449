Release 2.1
===========

Release 2.1 is release 2.0 with a deeper output slice, so that a sink which takes a beat every N cycles stretches a
tile readout by no more than the cycles it refuses (design review of release 2.0, R14). The RTL was frozen again at
``a432551``, where the slice in ``bpp_emit`` goes from 4 to 26 entries and nothing else in the RTL changes, and the
outline was derived again from that synthesis. ``make signoff`` ran on a clean clone of ``a432551`` into an empty
build folder, with eight threads a stage.

.. image:: img/route_a432551.png
   :width: 600

RTL freeze and size
-------------------

The read-to-beat round trip is 23 cycles at 12 stages. Reads stop while the slice holds more than its depth less
three (one entry for the level sampled as the read goes out and two for the read latency), and the pixels in
flight must then still fit above that level, so the depth is 23 + 1 + 2 = 26. ``bpp`` sets it as a local
parameter, which ``bpp_interf`` and ``bpp_emit`` take together with the level's width. The bench passed 16 of 16
items with ``FIGURE readout_cycles 2048``, ``FIGURE conflict_stall_pct 1.52`` and 57,044 cycles, as in release
2.0, and ``make readout-rate`` gave::

    readout-rate: every 1: READOUT_CYCLES 2048 to 2048, bound 2048, 2048 x N 2048, beats 1 to 1 cycles apart, read to beat 23
    readout-rate: every 2: READOUT_CYCLES 3038 to 3038, bound 3072, 2048 x N 4096, beats 2 to 2 cycles apart, read to beat 23
    readout-rate: every 3: READOUT_CYCLES 4020 to 4020, bound 4096, 2048 x N 6144, beats 3 to 3 cycles apart, read to beat 23

Release 2.0 gave 3,848 and 4,768 cycles at N = 2 and 3. ``make readout-rate-fails`` now has a second case, a copy
of the harness whose pacing never drives ``m_axis_tready`` low, and the harness's guard fails it as it must
(``m_axis_tready off the pacing in 132608 cycles``), so that guard is no longer unseen.

Synthesis, against release 2.0's (``synth_units.txt``)::

    unit            cells 2.0  cells 2.1   flops 2.0  flops 2.1   area 2.0 (um2)  area 2.1 (um2)
    u_emit                356      2,243         146        940          9,317.3        58,593.1
    u_interf           23,114     23,044       3,043      3,043        332,842.4       332,248.8
    all                56,825     58,642       8,008      8,802        876,396.4       925,078.6

The slice adds 25 x 34 entry flops less release 2.0's 3 x 34, the 25:1 read multiplexer and the longer pointers.
``bpp_interf``, whose only change is the width of the level it compares, has 70 cells fewer; that difference was
not traced further. No other unit changed.
``make outline``, with the settings still at release 2.0's outline::

    synthesized cell area        925078.6 um2
    scan swap area               127762.8 um2
    macro area                   1203010.2 um2
    core area target             4338176.1 um2 at 0.52
    u                            607.562 um
    core                         2410.56 x 1803.06 um
    die                          2430.72 x 1825.74 um (4437862.7 um2)
    starting utilization         0.5190
    settings' outline            2398.08 x 1799.28 um, starting utilization 0.5340

The outline was fixed at 2,430.72 x 1,825.74 um in ``flow/settings.tcl`` and as the goal ``die_area_um2`` in
``signoff/bpp.toml``, and the IR feed points were written again from the new grid's database (221 on ``VDD``, 220
on ``VSS``).

Mutants
-------

``signoff run --only lock,design,bench,coverage,mutants`` at ``a432551`` gave 99.95% of lines, 99.64% of branches,
28 of 30 mutants of the whole draw and 20 of 20 of the control draw. The draw follows the netlist, so it is not
release 2.0's. The two survivors:

- 16, the clock of slice entry 9's clock gate inverted. The entry then loads half a cycle early, at the falling
  edge, the same word that it would load at the next rising edge, since its data and enable come from registers
  of the rising edge. An entry is never read in the cycle in which it is written (a write into an empty store
  happens only while the output register holds a beat that the sink refuses), so no output changes in a
  simulation without delays. Only timing would show it, and no case of the bench can.
- 17, the test-mode select of the reset synchronizer stuck at 0 on the branch that resets the bridge's
  acknowledge synchronizer, the same kind as release 2.0's survivor 16: in test mode that synchronizer leaves reset
  two cycles later, which changes no output while the reset keeps its specified minimum length.

Reading at placement and global route
-------------------------------------

At placement (ideal clocks, placement parasitics, slow corner; ``flow/report_place.tcl`` on the run's
``5_place.odb``), the worst setup slack was -0.055 ns, on ``u_interf.cycle_count[1]`` to
``u_interf.readout_length[31]``, the 32-bit count that sets ``READOUT_CYCLES``. It is a ripple chain of 60 gates
with no long net, and release 2.0's synthesis had built it differently. The tree stage's repair resized four of
its gates and ended at +0.038 ns with propagated clocks. The groups, each its worst path::

    group             slack_ns  startpoint                                   endpoint
    worst               -0.055  u_interf.cycle_count[1]                      u_interf.readout_length[31]
    sram_read            0.952  u_seg0_odd.u_macro/B_DOUT[0]                 u_interp0.odd_capture[0]
    accumulate           1.975  u_accum1.select_even                         u_accum1.sum[62]
    multipliers          1.241  u_rotator1.partial_sum[0][4]                 u_rotator1.contribution_q[19]
    square_root          1.681  u_range1.u_sqrt.iteration[4].partial[0]      u_range1.u_sqrt.iteration[7].remainder[3]
    cordic               1.187  u_interf.u_cordic ... g_stage[2].active      u_interf.u_cordic ... stage[782]
    input_ports          2.186  m_axis_tready                                u_emit.m_axis_tuser
    output_ports         2.739  u_ingest.s_axis_tready                       s_axis_tready

``m_axis_tready`` now loads the enables of 25 slice entries and still keeps 2.2 ns. 282 of the 520 SRAM inputs
missed hold with ideal clocks, by up to 0.383 ns, which the repair after the tree covers. The standard-cell area
after placement was 1,096,173 um2 and the placed utilization 0.529. Global route found no overflow on any layer
(Metal2 42%, Metal3 43%, Metal4 and Metal5 9% of capacity). Its repair started from -0.91 ns and left -0.01 ns
before detailed routing, with 293 hold buffers and 91 diodes. The ECO's first round started at setup +0.196 ns and
hold +0.058 ns on extracted parasitics.

Clock
-----

The tree is release 2.0's script on the new outline. The leaf balance settled at 2.207 ns after round 5. The
flow's final report, slow corner with OCV::

    clock         sinks  late_min  late_max late_mean      skew  ocv_skew
    core_clk       8740     2.077     2.265     2.189     0.187     0.430
    fabric_clk       86     0.628     0.725     0.696     0.096     0.175

Every SRAM clock pin is within 0.054 ns of its channel's registers (``u_seg1_even`` 2.225 against 2.171), with
slew at most 0.049 ns. The 794 new slice flops sit in the east band beside the output port and joined the east
band's leaves.

Flow
----

=============================== ========== ==============================================================
stage                           time (s)   result
=============================== ========== ==============================================================
synthesis                       117        58,642 cells, 8,802 flops, 5,201 ties counted apart
floorplan, scan swap, grid      14         outline 2,430.72 x 1,825.74 um, starting utilization 0.5190
placement and scan chains       272        eight chains, 1,245 or 1,246 flops and 86 on ``hclk``
clock tree and repair           399        setup +0.038 ns after four gates resized; 353 hold buffers
global route and repair         459        no overflow; -0.01 ns after repair; 293 hold buffers; 91
                                           diodes
detailed route                  1,308      no router violation
ECO, round 1                    2,078      start: setup +0.196 ns, hold +0.058 ns; 213 hold buffers;
                                           antennas: 11 gate pins, then 3, each given a diode
ECO, round 2                    1,719      start: setup +0.194 ns, hold +0.053 ns; 10 hold buffers;
                                           antennas: 2 gate pins, then 2
SRAM pin antennas               712        pass 1: ``u_seg0_odd`` ``A_ADDR[8]`` at 203.1 and ``u_seg1_odd``
                                           ``A_DIN[7]`` at 200.6 of 200, two diodes; pass 2: none
fanout, fill, GDS, reports      178        no driver over 8 loads
views                           418        six Liberty models, two SDC, LEF, SPEF, netlist
=============================== ========== ==============================================================

The flow took 2 h 8 min to the views, beside other runs on the machine.

Sign-off
--------

The clean run at ``a432551`` ended::

    FAIL  antenna      0 of 1 items passed, 254 s
            fail nets: 1 nets break an antenna rule: net9889 on Metal2 at u_ingest.entry_word[106]$_DFF_P_/D (ratio 210.29, at most 200.00)
    PASS  slack        39 of 39 items passed, 502 s
    PASS  rtl          7 of 7 items passed, 2127 s
            note: not a full proof: 89 of 29121 compare points rest on 20000 random cycles (u_interf.product_aa[13], ...)
    PASS  drc          3 of 3 items passed, 5199 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF FAIL bpp (not signed off): 28 passed; failed: antenna; not applicable: frozen, rebuilt, levels, faults, record

Its own checks passed but ``antenna-strict``, which found 44 violations at three gates, among them the same net's
two flops. ``net9889`` runs from ``place9889`` down the west edge to ``A_DIN[9]`` of both seg1 macros and feeds
``u_ingest.entry_word[106]`` and ``[41]`` on the way. The ECO's first round gave it a diode beside the gate in
each antenna pass, its second round found it mended (2.42) and then, having routed it again as a neighbour of
another diode, at 212.7 with no check after that pass. The routed net has a Metal2 run of about 470 um whose only
connections are the two flop inputs and a Metal3 jumper at each end, so the driver and every diode, all joined
through Metal3, protect nothing on it. Two more diodes beside the gates, in a first version of the fix, left the
ratio at 210.29.

The antenna stage after the ECO (``flow/macro_antenna_eco.tcl``) now also takes every net that the checker still
finds over the ratio, places its diode under the middle of the net's longest segment on the failing layer, routes
it and its neighbours again, and fails if any gate is left over the ratio after its last pass. At ``830f4ed`` it
gave::

    macro antennas, pass 1: 2 pins within 2% of the ratio
      u_seg0_odd.u_macro/A_ADDR[8] on net12732: 203.1 of 200.00
      u_seg1_odd.u_macro/A_DIN[7] on net9891: 200.6 of 200.00
    macro antennas, pass 1: 1 other nets over the ratio
      u_ingest.entry_word\[106\]$_DFF_P_/D on net9889, Metal2
      macro_antenna_diode3 at 58.56 514.08 on net9889
    macro antennas, pass 1: 3 diodes, 62 nets routed again
    macro antennas, pass 2: 0 pins within 2% of the ratio
    macro antennas, pass 2: 0 other nets over the ratio

``make signoff`` then ran on a clone of ``830f4ed`` whose build folder held the clean run's databases. The stages
up to the ECO have the same inputs at both commits, so their content stamps matched and they were not run again;
the antenna stage, the fanout stage, the final database, the GDS, the views, the whole sign-off and the project's
own checks were run.

That run ended::

    PASS  antenna      1 of 1 items passed, 206 s
    PASS  electrical   19 of 19 items passed, 481 s
    PASS  slack        39 of 39 items passed, 484 s
    PASS  rtl          7 of 7 items passed, 2723 s
            note: not a full proof: 89 of 29121 compare points rest on 20000 random cycles (u_interf.product_aa[13], ...)
    PASS  mutants      2 of 2 items passed, 3099 s
            note: survivor 16 (all): rtl/bpp_clock_gate.sv:8: u_emit.g_entry[0].u_gate.clk inverted at pin CLK of u_emit.g_entry[9].u_gate.u_cell
            note: survivor 17 (all): rtl/bpp_reset_sync.sv:22: u_core_reset.test_mode stuck at 0 as the condition of 'test_mode ? rst_n : sync', in the logic of u_ahb_bridge.u_acknowledge_sync.rst_n
    PASS  drc          3 of 3 items passed, 4504 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS bpp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The goals include ``bench_readout_cycles`` at most 2,048 (2,048) and ``die_area_um2`` between 4,437,800 and
4,437,900 um2 (4,437,863). The project's own checks after it::

    core_clk: 8740 sinks, insertion 2.077 to 2.265 ns, skew with OCV 0.430 ns
    clock-check: PASS, 2 clocks and 12 SRAM clock pins in build/flow/final_clock_slow.txt
    check_floorplan: PASS
    scan-sim: PASS 8 chains of 1245 1245 86 1245 1245 1245 1245 1246 flops, 4985 clocks
    check_abstract: PASS, 174 figures within 0.050 ns
    readout-rate: PASS every 1, every 2, every 3 (2,048, 3,038 and 4,020 cycles)
    readout-rate-fails: half_rate failed as it must
    readout-rate-fails: unpaced failed as it must
    antenna-strict: FAIL, 20 violations of 5 rules in build/antenna_strict/bpp.lyrdb
    antenna-strict: FAIL, 184 violations of 5 rules in build/antenna_strict/antenna_no_diodes.lyrdb
    antenna-strict-fails: antenna_no_diodes failed as it must
    18 passed, 1 failed: antenna-strict

17 of the 18 own checks passed. The stricter antenna deck finds 20 violations, on Metal3 and each layer above,
at two gates: the ``D`` input of ``u_interp0.even_capture[3]``, whose net is driven only by ``B_DOUT[3]`` of
``u_seg0_even``, and an input of the clock gate ``u_regs.g_coef[31].u_gate.u_cell_leaf2``. The clean run's GDS
had the same two and, on ``net9889``, a third. The deck counts a net's metal up to each layer and lets only a
driver or diode joined at or below that layer protect the gate, and the SRAM's output is reached through its own
upper metal. Neither the sign-off's checker nor the kit's deck flags them, the ratios under the stricter rule were
not read, and no fix was tried in this run. Release 2.0's GDS had no such violation.

Worst paths of the sign-off's timing reports (``build/signoff/bpp/timing``), release 2.1 against release 2.0:

===== ====== ===== ========== =============================================================================
mode  corner check release    slack (ns), startpoint to endpoint
===== ====== ===== ========== =============================================================================
func  slow   setup 2.1        +0.145 ``u_accum1.readout_bank_capture`` to ``u_interf.round_b1[11]``
func  slow   setup 2.0        +0.108 ``u_regs.cfg_read_shift[0]`` to ``u_interf.round_b1[11]``
func  slow   hold  2.1        +0.309 ``u_ingest.pin_data[36]`` to ``u_seg1_even`` (SRAM input)
func  slow   hold  2.0        +0.331 ``u_accum0.read_word[3]`` to ``u_interf.u_cordic`` ``stage[491]``
func  fast   setup 2.1        +3.216 ``m_axis_tready`` to ``u_emit.write_select[6]``
func  fast   setup 2.0        +3.502 ``u_ingest.s_axis_tready`` to ``s_axis_tready``
func  fast   hold  2.1        +0.111 ``u_ingest.pin_data[24]`` to ``u_seg0_odd`` (SRAM input)
func  fast   hold  2.0        +0.088 ``u_accum0.capture_valid`` to ``u_interf.u_cordic`` ``stage[495]``
shift slow   setup 2.1        +1.897 ``u_ahb_bridge.register_address[1]`` to ``u_ahb_bridge.read_data[14]``
shift slow   setup 2.0        +1.946 ``u_ahb_bridge.register_address[3]`` to ``u_ahb_bridge.read_data[4]``
shift slow   hold  2.1        +0.309 ``u_ingest.pin_data[36]`` to ``u_seg1_even`` (SRAM input)
shift slow   hold  2.0        +0.331 ``u_accum0.read_word[3]`` to ``u_interf.u_cordic`` ``stage[491]``
shift fast   setup 2.1        +5.830 ``u_ahb_bridge.register_address[1]`` to ``u_ahb_bridge.read_data[14]``
shift fast   setup 2.0        +5.749 ``u_ahb_bridge.register_address[7]`` to ``u_regs.counter[61]``
shift fast   hold  2.1        +0.111 ``u_ingest.pin_data[24]`` to ``u_seg0_odd`` (SRAM input)
shift fast   hold  2.0        +0.088 ``u_accum0.capture_valid`` to ``u_interf.u_cordic`` ``stage[495]``
===== ====== ===== ========== =============================================================================

The worst setup path is the tile readout capture into the rounding stage again, release 1.4's group, at
+0.145 ns. ``m_axis_tready`` now fans out to the write pointer of 25 entries, and its input setup at the fast
corner (+3.216 ns) is the closest port path. The clean run at ``a432551`` gave the same worst paths and figures to
the picosecond: setup +0.145 ns, hold +0.111 ns, 116.8 mW.

Figures
-------

=========================== ======================= =======================
figure                      release 2.0             release 2.1
=========================== ======================= =======================
``CORDIC_STAGES``           12                      12
output slice                4 entries               26 entries
readout (held high)         2,048 cycles            2,048 cycles
readout, beat every 2 or 3  3,848 and 4,768 cycles  3,038 and 4,020 cycles
synthesis                   56,825 cells            58,642 cells
outline                     2,398.08 x 1,799.28 um  2,430.72 x 1,825.74 um
setup slack                 +0.108 ns               +0.145 ns (func, slow)
hold slack                  +0.088 ns               +0.111 ns (func and shift, fast)
insertion, slow with OCV    2.069 to 2.301 ns       2.077 to 2.265 ns
skew with OCV               0.472 ns                0.430 ns
clock slew (typical)        115.10 ps               108.36 ps
port skew (slow, core_clk)  0.054 ns                0.088 ns
power (func, typical)       112.6 mW                116.8 mW
static IR drop              0.14% (1.70 mV)         0.18% (2.12 mV, ``VSS``)
cell area                   1,202,227 um2           1,291,947 um2
placed instances            73,044                  76,207
antenna diodes              63                      112
wire length                 3.22 m                  3.47 m
=========================== ======================= =======================

The picture above is from the final database of ``830f4ed`` (``make picture-routed``'s commands).

Release check
-------------

``signoff run signoff/bpp.toml --release -j 8 --out build/signoff_release``, at ``7d5eab4`` on the second run's
build with its record committed, took 39 minutes and ended::

    PASS  rtl          7 of 7 items passed, 1949 s
            note: not a full proof: 278 of 29121 compare points rest on 20000 random cycles (u_interf.product_aa[10], ...)
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bpp: 30 passed; not applicable: frozen, rebuilt, levels, faults

``.ci/run`` on a clean clone of ``53b4501``, with an empty build folder and an empty home, passed 3 of 3 steps.

Left unchecked
--------------

``antenna-strict`` fails at two gates, as above. No ``make signoff`` from an empty build folder has passed: the
clean run at ``a432551`` failed ``antenna`` on one net, and the passing run at ``830f4ed`` reused its databases up
to the ECO. Mutants 16 and 17 survive for the reasons given above; the clear wait of R16 is not reached by any
test, so a mutant that drops it would survive. ``rtl`` rests 89 compare points on random cycles in the second run
and 278 in the release check on the same netlist, so the count depends on the run. ``drc`` did not check density
and treats the SRAMs as black boxes, ``power`` has no glitch power, ``equiv`` and ``rtl`` compare the functional
mode only, and the timing models give an ideal input transition. The 70 cells that ``bpp_interf`` lost at the
freeze were not traced.

Release 2.0
===========

Release 2.0 builds the planned 12 CORDIC stages, so that a tile readout makes one read a cycle in both passes.
The RTL was frozen at ``732ea63``, which sets ``CORDIC_STAGES`` to 12 and changes no other RTL line since release
1.4, and the outline was derived again from its synthesis. ``make signoff`` was run on a clean clone of
``732ea63`` into an empty build folder, with eight threads a stage. Its sign-off failed one check, ``electrical``,
on one pin: the tree builder had given a clock buffer 16 loads against the fanout limit of 8 (design review R31).
A stage that copies such drivers was added at ``a4f4eb5``, and ``make signoff`` was run again at ``a4f4eb5`` in a
clone whose build folder held the first run's databases. The stages up to the SRAM pin antenna stage have the
same inputs at both commits, so their content stamps matched and they were not run again; the fanout stage, the
final database, the GDS, the views, the whole sign-off and the project's own checks were run. It gave SIGNOFF
PASS with 29 checks passed.

.. image:: img/route_a4f4eb5.png
   :width: 600

RTL freeze and size
-------------------

The test cases were generated again at 12 stages (``model/gen_cases.py``, ``model/gen_review_cases.py``), which
changed only their counts. ``signoff run --only lock,design,bench,coverage,mutants`` then passed with 16 of 16
bench items, ``FIGURE readout_cycles 2048``, ``FIGURE conflict_stall_pct 1.52`` and 57,044 cycles in all
(61,155 at 6 stages). With the case ``next_tile`` added, coverage gave 99.95% of lines and 99.64% of branches,
and 29 of 30 mutants of the whole draw and 20 of 20 of the control draw were caught. The survivor is 16, as in
release 1.4; the control draw's 110, which survived at 6 stages, is caught at 12.

Synthesis, against release 1.4's (``synth_units.txt``)::

    unit            cells 1.4  cells 2.0   flops 1.4  flops 2.0   area 1.4 (um2)  area 2.0 (um2)
    u_interf           19,331     23,114       2,698      3,043        285,547.6       332,842.4
    u_regs              2,935      2,950       1,341      1,341         81,551.6        81,621.0
    all                53,027     56,825       7,663      8,008        829,032.2       876,396.4

Every other unit is unchanged. ``bpp_cordic`` at 6 stages runs each pixel through its six iteration stages twice;
at 12 it unrolls all twelve, each with its own register stage, which adds 345 flops and the adders of six
iterations. The 15 cells of ``bpp_regs``, whose RTL did not change, were not traced further.

The outline rule takes a 4u x 3u die whose core, inset by the margins, holds synthesized cell area, scan swap area
and macro area at 52%, with the core rounded up to whole site pairs and rows. ``make outline``'s script on this
synthesis, run while the settings still held release 1.x's outline::

    synthesized cell area        876396.4 um2
    scan swap area               116237.7 um2
    macro area                   1203010.2 um2
    core area target             4222392.8 um2 at 0.52
    u                            599.484 um
    core                         2377.92 x 1776.60 um
    die                          2398.08 x 1799.28 um (4314817.4 um2)
    starting utilization         0.5197
    settings' outline            2367.36 x 1776.60 um, starting utilization 0.5333

The outline was fixed at 2,398.08 x 1,799.28 um in ``flow/settings.tcl`` and as the goal ``die_area_um2`` in
``signoff/bpp.toml``. The floorplan, pin, grid and clock scripts take every position from the core edges, so no
other script changed. The IR feed points were written again from the new grid (``scripts/power_sources.tcl``):
221 on ``VDD`` and 220 on ``VSS``.

Review of release 2.0
---------------------

R14, output slice. ``make readout-rate`` runs the unchanged bench's ``test=tiles`` (128 tiles) with a harness
that forces ``m_axis_tready`` high one cycle in every N from each tile's end to its last beat::

    readout-rate: every 1: READOUT_CYCLES 2048 to 2048, bound 2048, 2048 x N 2048, beats 1 to 1 cycles apart, read to beat 23
    readout-rate: FAIL every 2: READOUT_RATE FAIL 128 of 128 tiles, READOUT_CYCLES 3848 to 3848, bound 3072, beats 2.78 cycles apart on average
    readout-rate: FAIL every 3: READOUT_RATE FAIL 128 of 128 tiles, READOUT_CYCLES 4768 to 4768, bound 4096, beats 3.70 cycles apart on average
    readout-rate-fails: half_rate failed as it must

The bound is 1,024 (N + 1): the first pass sends no beats, so a sink that refuses N - 1 cycles of every N can
stretch only the second pass. The review's 2,048 x N (4,096 and 6,144) would also allow the first pass to slow,
which it never does. The cause is the read rule of ``bpp_interf``: a read is issued only while the four-entry
slice holds at most one entry, while the datapath keeps stepping whenever the slice has room. Under a paced sink
the slice stays at three or four, reads stop, the 24 pixels in flight drain, and the next read needs 23 cycles to
reach the port, so each burst loses about 22 beat slots. On a copy of the RTL with a 26-entry slice (23 cycles of
round trip, one entry for the sampled level and two for the read latency), the same harness gave 2,048, 3,038 and
4,020 cycles at N = 1, 2 and 3, and no ready cycle without a beat in a pattern of 200 cycles low and 100 high
(25 entries lost one beat slot in each low spell). The bench's ``tiles``, ``workload`` and ``stress`` runs passed
on that copy, and its synthesis gave 58,642 cells (``bpp_emit`` 356 to 2,243, 794 more flops, 48,682 um2 more).
It is not in release 2.0, and the miss is listed in ``signoff/pending``. The harness checks on every paced cycle
that ``m_axis_tready`` holds the value it drives; that guard has not been seen to fail on a bad input.

R15, block phases. The harness also timed the block phases with ``m_axis_tready`` high, counted from the tile's
end: rows 0 to 6 are all stored at cycle 915 and first read at 1,043, when pixel row 0 takes its estimate; row 7,
from ``u_block_cordic``, is stored at 1,245 and first read at 1,939 (row 28). Every tile of every bench run is
compared with the model, height included.

R16, a clear and the next tile. The case ``next_tile`` chains four tiles; each of tiles 1 to 3 has its first two
pings received during the readout before it and starting on (31, 30), (31, 31), (0, 0) and both banks. It passes
with all 4,096 beats and six counts against the model. A trace on a copy of the RTL gave, with T the last
readout read, the last clears at T + 1, ``readout_busy`` falling at T + 3, the drained pipeline at T + 24 and the
next tile's first reads at T + 46 and T + 47. With the clear wait taken out the case still passes, because the
drain rule alone leaves 45 cycles; with the clears also held back by 100 cycles, the copy without the wait failed
five beats and the copy with it passed. A mutant that drops the wait would therefore survive every test.

R17, outline: above.

Reading at placement and global route
-------------------------------------

At placement (ideal clocks, placement parasitics, slow corner), the worst setup slack was +0.119 ns, on
``u_interf.round_b1[1]`` to ``u_interf.product_bb[22]`` (the conjugate product's Booth multiplier). The groups
asked about, each its worst path::

    group                                     slack (ns)
    tile readout capture to rounding            +0.978   u_accum*.readout_bank_capture to u_interf.round_a1[9]
    read shift to rounding                      +1.123   u_regs.cfg_read_shift to u_interf.round_b0[11]
    pixel CORDIC                                +1.348   u_interf.u_cordic ... stage[726]
    block CORDIC                                +1.679   u_interf.u_block_cordic ... down
    bpp_interf to the output slice              +5.899   u_emit.store_count[2]
    output slice                                +5.055   u_emit.m_axis_tdata[27]

260 of the 520 SRAM inputs missed hold by up to 0.354 ns with ideal clocks, the unbudgeted input hold that the
global-route repair covers with the SRAM clock pins' extra 0.1 ns of uncertainty. The standard-cell area after
placement was 1,032,640 um2 and the placed utilization 0.529. These figures are from ``make place`` in a working
tree equal to ``732ea63`` but for a comment in ``flow/settings.tcl``, which synthesis reads; the netlist was the
same.

The east part of the middle band, where ``bpp_interf`` and ``bpp_emit`` sit, is the densest region: 0.469 of its
area in placed cells (x 1,100 to 1,543 um, y 514 to 1,285 um), against 0.42 in the south of the middle column and
0.31 in the west band. Global route found no overflow on any layer (Metal2 41%, Metal3 42%, Metal4 and Metal5 8%
of capacity), and detailed routing ended without a violation. Global route's repair left one endpoint at
-0.038 ns (``u_interf.product_bb[22]``), then -0.06 ns after its antenna diodes, where release 1.3 stood at
-0.01 ns; 311 hold buffers, 50 diodes. Since setup reads better once extracted, the run went on to detailed
routing; the ECO's first round started at setup +0.277 ns and hold +0.029 ns on extracted parasitics.

Clock
-----

The tree is release 1.4's script on the new outline. Its tap balance ended at 2.160 ns with no tap delayed, and
the leaf balance at 2.201 ns after round 6. The flow's final report, slow corner with OCV::

    clock         sinks  late_min  late_max late_mean      skew   ocv_skew
    core_clk       7946     2.069     2.301     2.194     0.232     0.472
    fabric_clk       86     0.689     0.808     0.753     0.120     0.204

Every SRAM clock pin is within 0.047 ns of its channel's registers (``u_seg0_odd`` 2.214 against 2.167), with
slew at most 0.045 ns. Against release 1.4 the tree is about 0.1 ns later throughout (1.969 to 2.183 ns), from the
longer trunk and arms of the larger outline and 345 more flops in the east band.

In the final report the worst setup path is no longer the capture to rounding path (+0.484 ns in release 1.4)
but ``u_regs.cfg_read_shift[0]`` to ``u_interf.round_b1[11]``, at +0.275 ns. The launching register sits in the
south of the middle column on a late leaf (clock at 2.269 ns) and the capturing register in the east band on an
early one (1.898 ns), and the path crosses about 1.1 ns of repeated wire into the rounding stage's fanout. The
path meets the cycle and was left as it is.

Flow
----

=============================== ========== ==============================================================
stage                           time (s)   result
=============================== ========== ==============================================================
synthesis                       98         56,825 cells, 8,008 flops, 5,201 ties counted apart
floorplan, scan swap, grid      15         outline 2,398.08 x 1,799.28 um, starting utilization 0.5197
placement and scan chains       251        eight chains, 1,131 or 1,132 flops and 86 on ``hclk``
clock tree and repair           522        2,251 gate copies of at most four registers
global route and repair         934        no overflow; one endpoint at -0.038 ns after repair; 311
                                           hold buffers; 50 diodes, no antenna violation left
detailed route                  1,431      no router violation
ECO, round 1                    2,068      start: setup +0.277 ns, hold +0.029 ns; 253 hold buffers;
                                           antennas: 11 gate pins, then 1, each given a diode
ECO, round 2                    822        start: setup +0.275 ns, hold +0.062 ns; 5 hold buffers; no
                                           antenna violation
SRAM pin antennas               924        pass 1: ``u_seg1_odd`` ``A_ADDR[4]`` at 198.5 of 200, one
                                           diode, 59 nets routed again; pass 2: no pin within 2%
fill, GDS, reports, views       about 630  final report: setup +0.275 ns (slow), hold +0.099 ns (fast)
=============================== ========== ==============================================================

The first run's flow and views took 2 h 10 min, longer than release 1.3's 1 h 38 min, partly because other runs
shared the machine, and its sign-off command 1 h 45 min. The second run took 20 minutes for the fanout stage
(627 s), the final database and the views, and 69 minutes for the sign-off command.

Sign-off
--------

The first run, at ``732ea63``, ended::

    FAIL  electrical   13 of 19 items passed, 758 s
            fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_clock_tap_north_east_band_net_regs/X 16 (at most 8)
            (the same pin in the other five modes and corners)
    PASS  slack        39 of 39 items passed, 775 s
    PASS  rtl          7 of 7 items passed, 2704 s
            note: not a full proof: 281 of 26740 compare points rest on 20000 random cycles (u_interf.product_aa[10], ...)
    PASS  drc          3 of 3 items passed, 5712 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF FAIL bpp (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

The buffer is the root of the tree that ``clock_tree_synthesis`` built below the north-east band's register tap,
which has more sinks than at 6 stages. It drove 16 buffers of the next level directly, already in the tree
stage's database (``6_cts.odb``), and it kept them to the final database. No other net of the routed database had
more than 8 loads. The fanout stage (``flow/fanout_eco.tcl``) copies such a driver and splits its loads by
position. On the first run's antenna-stage database it gave::

    fanout: 1 nets over 8 loads
      clkbuf_0_clock_tap_north_east_band_net_regs (sg13g2_buf_16) on clknet_0_clock_tap_north_east_band_net_regs: 16 loads in 2 groups
        clkbuf_0_clock_tap_north_east_band_net_regs_split1 drives 8 loads on clknet_0_clock_tap_north_east_band_net_regs_split1
    fanout: 59 nets routed again
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

The flow's final report after it gave the same slow-corner clock table to the picosecond but for the core clock's
mean (2.193 against 2.194 ns) and the tile0 channel's mean (2.192 against 2.209 ns), and the same setup and
hold.

The second run, at ``a4f4eb5``, ended::

    PASS  electrical   19 of 19 items passed
            (fanout: worst slew_repair8213299/X 8 (at most 8), u_interf._3290_/X 8 (at most 8))
    PASS  slack        39 of 39 items passed
    PASS  rtl          7 of 7 items passed, 2945 s
            note: not a full proof: 281 of 26740 compare points rest on 20000 random cycles (u_interf.product_aa[10], ...)
    PASS  drc          3 of 3 items passed, 4157 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS bpp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The goals include ``bench_readout_cycles`` at most 2,048 (2,048) and ``die_area_um2`` between 4,314,800 and
4,314,900 um2 (4,314,817). The project's own checks after it::

    core_clk: 7946 sinks, insertion 2.069 to 2.301 ns, skew with OCV 0.472 ns
    check_cells: PASS
    check_floorplan: PASS
    FAIL  spare-cells-fails
      spare-cells-fails: spare_in_halo passed
    scan-sim: PASS 8 chains of 1131 1132 86 1132 1132 1131 1132 1132 flops, 4529 clocks
    check_abstract: PASS, 174 figures within 0.050 ns
    FAIL  readout-rate
      readout-rate: FAIL every 2: READOUT_RATE FAIL 128 of 128 tiles, READOUT_CYCLES 3848 to 3848, bound 3072
      readout-rate: FAIL every 3: READOUT_RATE FAIL 128 of 128 tiles, READOUT_CYCLES 4768 to 4768, bound 4096
    antenna-strict: PASS, 0 violations of 31 rules in build/antenna_strict/bpp.lyrdb
    antenna-strict: FAIL, 111 violations of 5 rules in build/antenna_strict/antenna_no_diodes.lyrdb
    antenna-strict-fails: antenna_no_diodes failed as it must
    17 passed, 2 failed: spare-cells-fails readout-rate

The count includes the sign-off command, so 16 of the 18 own checks passed. ``readout-rate`` fails as the review
of R14 above describes, and is listed in ``signoff/pending``. ``spare-cells-fails`` failed because its case with a
300 um macro halo, written for release 1.x's middle band of 635 um, no longer reaches a cluster in release 2.0's
band of 657 um, so the damaged run passed. At ``b82c986`` the case takes 400 um, and ``make spare-cells-fails`` at
``c3990d1`` on the same database failed each of its three cases as it must::

    spare_cells: cluster w5 at (-50.96, 899.64) leaves the core
    spare_cells: cluster c at (1199.04, 899.64) overlaps the halo of u_tile0_odd.u_macro
    spare_cells: sg13g2_and2_1 is not in the cell subset

Worst paths of the sign-off's timing reports (``build/signoff/bpp/timing``), release 2.0 against release 1.4:

===== ====== ===== ========== =============================================================================
mode  corner check release    slack (ns), startpoint to endpoint
===== ====== ===== ========== =============================================================================
func  slow   setup 2.0        +0.108 ``u_regs.cfg_read_shift[0]`` to ``u_interf.round_b1[11]``
func  slow   setup 1.4        +0.484 ``u_accum1.readout_bank_capture`` to ``u_interf.round_a1[9]``
func  slow   hold  2.0        +0.331 ``u_accum0.read_word[3]`` to ``u_interf.u_cordic`` ``stage[491]``
func  slow   hold  1.4        +0.349 ``ahb_hwdata[23]`` to ``u_ahb_bridge.register_write_data[23]``
func  fast   setup 2.0        +3.502 ``u_ingest.s_axis_tready`` to ``s_axis_tready``
func  fast   setup 1.4        +3.471 ``u_ingest.s_axis_tready`` to ``s_axis_tready``
func  fast   hold  2.0        +0.088 ``u_accum0.capture_valid`` to ``u_interf.u_cordic`` ``stage[495]``
func  fast   hold  1.4        +0.106 ``hresetn`` to ``u_ahb_bridge.ahb_hresp``
shift slow   setup 2.0        +1.946 ``u_ahb_bridge.register_address[3]`` to ``u_ahb_bridge.read_data[4]``
shift slow   setup 1.4        +1.620 ``u_ahb_bridge.register_address[0]`` to ``u_ahb_bridge.read_data[15]``
shift slow   hold  2.0        +0.331 ``u_accum0.read_word[3]`` to ``u_interf.u_cordic`` ``stage[491]``
shift slow   hold  1.4        +0.349 ``ahb_hwdata[23]`` to ``u_ahb_bridge.register_write_data[23]``
shift fast   setup 2.0        +5.749 ``u_ahb_bridge.register_address[7]`` to ``u_regs.counter[61]``
shift fast   setup 1.4        +5.752 ``u_ahb_bridge.register_address[0]`` to ``u_ahb_bridge.read_data[15]``
shift fast   hold  2.0        +0.088 ``u_accum0.capture_valid`` to ``u_interf.u_cordic`` ``stage[495]``
shift fast   hold  1.4        +0.108 ``u_ingest.skid_data[18]`` to ``u_seg0_even`` (SRAM input)
===== ====== ===== ========== =============================================================================

The worst setup path is the one the flow's report named (+0.275 ns there). The sign-off's extraction reads the
read shift's two long nets heavier (146 and 294 fF, 0.97 and 0.79 ns of delay) than the flow's fitted wire model,
which leaves it at +0.108 ns. The worst hold path moved with the fanout stage: the first run gave +0.101 ns at
``u_ingest.pin_data[26]`` into ``u_seg0_odd``, and the split buffers bring the tile0 channel's clock 0.017 ns
earlier, so ``u_accum0``'s capture registers launch earlier into the pixel arctangent.

Figures
-------

=========================== ======================= =======================
figure                      release 1.4             release 2.0
=========================== ======================= =======================
``CORDIC_STAGES``           6                       12
readout (held high)         4,096 cycles            2,048 cycles
synthesis                   53,027 cells            56,825 cells
outline                     2,367.36 x 1,776.60 um  2,398.08 x 1,799.28 um
setup slack                 +0.484 ns               +0.108 ns (func, slow)
hold slack                  +0.106 ns               +0.088 ns (func and shift, fast)
insertion, slow with OCV    1.969 to 2.183 ns       2.069 to 2.301 ns
skew with OCV               0.443 ns                0.472 ns
clock slew (typical)        110.89 ps               115.10 ps
port skew (slow, core_clk)  0.113 ns                0.054 ns
power (func, typical)       103.9 mW                112.6 mW
static IR drop              0.14% (1.64 mV)         0.14% (1.70 mV)
cell area                   1,137,340 um2           1,202,227 um2
placed instances            68,645                  73,044
antenna diodes              68                      63
wire length                 3.13 m                  3.22 m
=========================== ======================= =======================

The abstract check's and the clock figures' results are in the own checks above and in the integration notes.
The commands of ``make picture-routed`` drew the picture above from the second run's final database.

Release check
-------------

``signoff run signoff/bpp.toml --release -j 8``, at ``c3990d1`` on the second run's build with its record
committed, took 35 minutes and ended::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bpp: 30 passed; not applicable: frozen, rebuilt, levels, faults

Left unchecked
--------------

``readout-rate`` fails at N = 2 and 3 (R14), which is listed in ``signoff/pending``; the harness's guard on the
paced ``m_axis_tready`` has not been seen to fail on a bad input. The clear wait of R16 is not reached by any
test, so a mutant that drops it would survive. ``rtl`` rests 281 compare points on random cycles in both runs;
the count depends on the run (275 and 86 in two runs on release 1.4's netlist). ``drc`` did not check density and
treats the SRAMs as black boxes, ``power`` has no glitch power, ``equiv`` and ``rtl`` compare the functional mode
only, and the timing models give an ideal input transition. The second run's stages up to the SRAM pin antenna
stage are the first run's, built from an empty folder at ``732ea63``; no ``make signoff`` has yet run from an
empty folder at ``a4f4eb5`` or later.

Design review
=============

The architecture of ``bpp`` was reviewed before design work began, by reviewers who had no part in the plan and
were given only the requirements and the plan. They worked concrete cases through it step by step (ordinary
operation, limits and mode changes, and budgets) and reported only faults they could show with a failing case.
The plan was then fixed, and the *Specification* describes the fixed plan. A later change to the architecture is
reviewed in the same way, and its findings are added below. R14 to R19 were found later by reading the plan and the
requirements again, R20 to R26 by reading the results of the first whole sign-off run, R27 by the bench test of requests that meet,
R28 by reading the clock slew of release 1.2, R29 by timing release 1.2's Liberty models against the block
without a port driver, R30 by the stricter antenna deck on release 1.3's GDS, R31 by the first sign-off of
release 2.0, and R32 to R35 on release 2.1 (below, with R14 to R17).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Ping k ends on (31, 13) in bank 0 and (31, 14) in bank 1, and ping k+1 starts on (0, 14) in bank 0. A bubble
       placed at the ping boundary lets (0, 14) read bank 0 in the cycle in which (31, 13) is written back, and a
       turn that narrows by an odd step, (6, 9) to (6, 11) then (7, 10), gets no bubble although (7, 10) reads the
       bank that (6, 9) writes.
     - high
     - The walker holds a pixel for one slot exactly when the pixel needs a read and the write-back landing in that
       slot goes to the same bank, judged from its last three issues. The model counts bubbles by the same rule.
     - bench run ``test=bubbles``
   * - R2
     - With a separate write-back register the read-to-write distance is 4. With forwarding only one or two slots
       deep, one-pixel footprints stall every other cycle (50%) and three-pixel footprints one cycle in four
       (25%).
     - high
     - The distance is exactly 3, the sum register drives the macro write, and two copies of the sum make a
       four-way select. An update of a pixel issued one to three slots earlier takes the forwarded value and skips
       its read.
     - bench run ``test=forwarding``
   * - R3
     - A pin register on ``m_axis_tready`` makes the output slice send a beat twice or drop one when ``tready``
       falls, or halves its rate. An AHB address phase registered before decode leaves ``ahb_hreadyout`` unaware of
       the transfer in the first data-phase cycle, so a read returns stale data or every IDLE takes a wait state.
     - high
     - ``m_axis_tready`` drives the load enable of the skid buffer directly, and the address-phase decode feeds the
       ``ahb_hreadyout`` register directly.
     - bench runs ``test=stress`` and ``test=ahb``
   * - R4
     - Counted to the last output beat, a readout at 12 CORDIC stages takes about 2,070 cycles, so the 2,048-cycle
       target fails on every run.
     - medium
     - A readout counts from the first to the last readout read of the tile memory. The latency to the last output
       beat is stated separately.
     - bench run ``test=workload``
   * - R5
     - Gating both channel pipelines during readout also stops ``bpp_accum``. The second-pass clears are never
       written, and the next tile accumulates onto the old values.
     - medium
     - During readout only ``bpp_range``, ``bpp_interp`` and ``bpp_rotator`` are gated.
     - bench run ``test=workload``, second tile
   * - R6
     - ``hresetn`` asserted 0.2 ns before the core's sampling edge clears the held address and data while the
       request is already in the synchronizer, and a torn write lands in a core register that has no reset. A core
       reset does the same to the held read data.
     - high
     - The held address, direction, write-data and read-data registers take no reset, and only request and
       acknowledge are reset. A write is performed whole or not at all.
     - bench run ``test=resets``
   * - R7
     - With ``rst_n`` low for two core cycles, the core's request synchronizer shows its reset value 0 and the
       guard arms. The request, still high, is then performed although the fabric side, which has not yet seen
       the reset, answers ERROR.
     - medium
     - The guard arms only after the request synchronizer has been out of reset for two cycles and has sampled the
       request low. The minimum ``rst_n`` length is 4 ``hclk`` plus 2 ``clk`` periods.
     - bench run ``test=resets``
   * - R8
     - A pin register on ``scan_en`` lands in a chain, so the global enable toggles with the shifted data, and
       outside a chain capture comes one pulse late. Case analysis in ``shift`` stops at the register, so timing
       never shows it.
     - medium
     - ``scan_en`` and ``test_mode`` have no pin register and fan out through buffer trees timed in ``shift``.
     - scan shift simulation through every chain with a capture pulse between two loads (``make scan-sim``, on the
       routed design)
   * - R9
     - In raster order (r, 31) and (r+1, 0) share a bank and are read in consecutive cycles, so the clear of
       (r, 31) meets the read of (r+1, 0) 31 times per tile and channel.
     - medium
     - Each bank has a one-entry deferred clear, which drains at the next row end, where the other bank takes two
       reads in a row.
     - bench run ``test=workload``, second tile with pixels that no ping touches
   * - R10
     - SRAM clock taps 0.3 to 0.5 ns ahead of their capture registers use 50 to 83% of the 0.6 ns skew limit,
       and the read path does not need the offset (1.07 ns of slack on the single-port macro, 0.92 ns on the
       two-port). At a 0.3 ns offset the data pins still miss hold by about 0.43 ns (0.94 ns on the address,
       1.05 ns on write data at 0.15 ns clock slew).
     - high
     - SRAM clock pins are balanced with their registers within 0.1 ns, and their clock slew is held to 0.15 ns.
       About two ``dlygate4sd3_1`` are budgeted on each of about 500 macro inputs, about 1,000 cells in the pin
       channels.
     - placed-trial run record in ``runs/`` (SRAM input hold) and ``make clock-check`` on the routed design
   * - R11
     - At the earlier 2,100 x 1,575 um outline and 52%, 0.517 mm2 is left beside 1.203 mm2 of macros (15.6 um2 a
       cell), while about 3,700 scan flops need 0.24 mm2, the other 28,300 cells 0.31 mm2, and ties for about
       1,700 macro pins more. The rotator's six multipliers of about 16 x 13 bits need about 4,700 cells alone,
       because the library has no full-adder cell.
     - medium
     - Logic is budgeted as flops x 63.5 um2 plus other cells x 11 um2 plus ties, which gives a first outline of
       2,210 x 1,660 um with a middle column of about 620 um. The rotator estimate is raised to 7,000 cells.
     - first-synthesis run record in ``runs/``, with cells and area per unit and the recomputed outline
   * - R12
     - ``sg13g2_slgcp_1`` needs about 0.65 ns to drive a branch of eight buffers and its wire. On a longest path of
       about ten 0.25 ns stages (2.5 ns), a gate at a branch root adds about 0.4 ns, the ungated branches are padded
       to match, and with 5% OCV the insertion delay is about 3.05 ns against 2.7 ns.
     - high
     - Clock gates are cloned down to the leaf clusters, and each clone drives at most 8 sinks and counts as one
       stage.
     - placed-trial run record in ``runs/`` and ``make clock-check`` on the routed design, slow corner with OCV
   * - R13
     - Metal1 and Metal5 are both horizontal, so Metal5 straps never cross the follow-pin rails. No via is made,
       and the rows are left unfed.
     - medium
     - The rails join the TopMetal1 straps, at about 100 um pitch to begin with, through via stacks at every
       crossing. Metal5 straps serve only the macros' Metal4 supply pins.
     - the flow's unconnected-supply check in CI, and the ``grid`` and ``ir`` checks of ``signoff`` on the
       routed design
   * - R14
     - The plan bounds every reset release by an 8 ns maximum delay and drops its removal check. A 7.9 ns branch
       from the core reset synchronizer then passes, although the limit is one period less uncertainty and skew,
       and a flop near the synchronizer with a late clock can miss removal at the fast corner unseen.
     - high
     - Only ``rst_n`` into the two flops of its synchronizer keeps the bound. Each synchronizer's output, and
       ``hresetn``, which is released synchronously to ``hclk``, are timed to every register with recovery and
       removal, clock latency and OCV.
     - ``slack`` check of ``signoff`` (recovery and removal in every mode and corner)
   * - R15
     - The plan gates ``bpp_interf`` once backprojection starts. Tile N+1's first ping can start two cycles after
       tile N's last read, while the last pixels are still in the CORDIC and height pipeline or held by
       ``m_axis_tready``, so they stay frozen until the next readout.
     - high
     - The unit keeps its clock until its pipeline has passed the tile's last pixel to the output buffer, and a
       tile's first ping waits for that point.
     - bench test ``drain``, with ``m_axis_tready`` low across each tile end, with and without pings queued
   * - R16
     - With ``hresetn`` released just after an ``hclk`` edge, a write sampled at the first edge finds the slave's
       synchronizer still in reset and could complete OKAY without effect.
     - high
     - ``hresetn`` is released synchronously, the response registers take it directly and answer ERROR at the
       first and second edges, and the bridge's view of the core reset also restarts from ``hresetn``, so the
       third edge is answered normally.
     - bench test ``release``, and the reset runs after each fabric reset
   * - R17
     - The plan does not say which event frees a segment half. Released at the walker's last issue, a half is
       refilled by ping k+2 about 20 cycles before ping k's last pixels read their lowest range bins.
     - high
     - A half is freed in the cycle after the ping's last sample read, which is made at a fixed stage of the
       walk pipeline.
     - bench test ``halves``, pings k to k+2 back to back with the last pixels nearest
   * - R18
     - The plan gives no point at which new geometry and coefficients take effect. Written at once, they change
       tile N while it is in use, or reach tile N+1's first pings too late.
     - high
     - The registers form a set with a staged copy and a copy in force, committed by ``COMMIT`` and taken whole
       by a tile's first entry, which waits while an uncommitted change stands.
     - bench test ``sets`` and the model's own tests
   * - R19
     - A core reset alone in mid-tile leaves the input without a restart point, and the tile's remaining pings
       form a partial tile that is sent as complete. A reset during a readout leaves the receiver with a short
       tile.
     - medium
     - ``RESYNC`` discards pings up to the next tile end, and ``m_axis_tuser`` on the first pixel of every tile
       lets the receiver drop an unfinished tile.
     - bench tests ``resync`` and ``cut``

   * - R20
     - The sign-off's comparison of the final netlist with the RTL reported 281 of 7,774 registers different or
       undecided. Synthesis had turned 536 registers into constants once ABC found their inputs constant or
       unread (bit 1 of a square, the low bits of the upper Booth half), and the comparison lost their partners.
     - high
     - Synthesis keeps every register from its fine stage on, without gate-level ``opt_dff``. The registers left
       reported different were arrays that the memory passes had merged into one word and renumbered
       (``slot_forward``, ``partial_carry``), so the check paired them with other elements. Synthesis now maps
       every array to one register per element before any optimization, and every register pairs.
     - sign-off check ``rtl``; run record *Closure*
   * - R21
     - The clock taps' trees differ in depth with their loads (150 to 1,500 sinks), so the taps' mean arrivals
       spread over 0.37 ns and the skew with the OCV spread reached 0.735 ns against 0.6.
     - high
     - Early taps take delay buffers ahead of the tap buffer until every tap's mean is within half a buffer's
       delay of the latest, and the leaf balance works to 0.08 ns. The leaf balance moves only a net's own sinks
       behind a new buffer, so that a gate copy or tree buffer on the same net keeps its delay, and places the
       buffer of an SRAM clock pin beside the pin.
     - ``make clock-check``; run record *Closure*
   * - R22
     - The ECO's hold buffers were rerouted with long Metal3 runs, and 11 gate pins broke the antenna ratio.
     - medium
     - The ECO checks antennas on its own routes, places a diode beside each gate over the ratio with every other
       cell locked, and routes the diode's net and its neighbours' nets again.
     - sign-off check ``antenna``
   * - R23
     - The kit flow's wire resistance read a 1,300 um SRAM input net 0.4 ns slow at global route, so hold there
       looked met and was short once extracted.
     - medium
     - Layer resistance and capacitance are fitted to the kit's extraction of a routed run, SRAM clock pins
       take 0.1 ns more hold uncertainty in the repair before detailed routing, and hold is repaired once more
       on the final global routes.
     - sign-off check ``slack``
   * - R24
     - The scan output of chain 2 missed shift hold by 0.007 ns at the fast corner behind the shortest delay cell,
       and by 0.005 ns behind the longer one, because the chain holds the ``hclk`` registers and its ports were
       timed against the core clock's tree.
     - low
     - Scan ports take the longer delay cell. The ``hclk`` registers always form chain 2, and the shift
       constraints time ``scan_in[2]`` and ``scan_out[2]`` on ``fabric_clk``.
     - sign-off checks ``constrained`` and ``slack``
   * - R25
     - The specification gave 12 CORDIC stages and about 32,000 cells; the block is built at 6 and synthesis
       gives about 52,900.
     - low
     - The *Specification* gives the built stage count, the first estimate, the measured count and the corrected
       planned size of 52,700.
     - sign-off check ``size``
   * - R26
     - The block had no spare cells for a metal-only change.
     - low
     - 270 spare gates in 15 clusters on the middle column and band, inputs tied low, marked so that no repair
       removes them.
     - ``make check-cells``, ``make spare-cells-fails``

   * - R27
     - ``RESYNC`` written in mid-tile while ``RUN`` is 1 leaves the walked pings' updates in the tile memory, and
       they come out in the next tile, which the *Tile readout* section says starts from zero.
     - high
     - Once the discard has ended and the walk and any readout are done, the walker restarts the accumulators'
       512-cycle initialization pass, shown by ``STATUS.INIT``. The model clears its tiles at the same point.
     - bench test ``resync_walk``, model test ``test_resync_in_mid_tile_clears_the_tile``
   * - R28
     - The worst clock slew at the typical corner was 146.84 ps against the limit of 150 ps. It lay at the
       registers of drive-1 clock gate copies (``sg13g2_slgcp_1``, the subset's only gate with a test enable),
       each of which drove up to six registers; 2,958 of the 7,663 register clock pins hung on such copies.
     - low
     - Each gate copy drives at most four registers within 60 um. In the flow's timer at global route the
       copies' worst slew fell from 0.150 to 0.112 ns (``scripts/clock_slew_by_driver.tcl`` on the global-route
       databases of release 1.2 and release 1.3).
     - sign-off check ``clocks`` (slew at the typical corner); run record *Release 1.3*
   * - R29
     - The Liberty models were written with the SDC's ``sg13g2_buf_4`` on every data input, and
       ``write_timing_model`` counts that driver into each arc of its port. A top that times its own driver into
       the pin counts a driver twice: release 1.2's models read the input hold of ``m_axis_tready`` 0.053 ns
       lower at the slow corner and 0.019 ns lower at the fast corner than the block without a driver.
     - medium
     - The sessions that write and check the models read the SDC without its drivers (``flow/model_view.tcl``),
       so each input arc starts at the pin with an ideal transition. On release 1.2's database the new models
       agree with the block to 0.0001 ns at every checked input.
     - ``make abstract-check``, ``make abstract-check-fails``
   * - R30
     - On release 1.3's GDS the stricter antenna deck found ``net12412``, into ``A_MEN`` and ``A_WEN`` of
       ``u_seg0_even``, at 203.0 and 208.9 against the ratio of 200, while the router's checker passed the pins
       at 186.7 and 193.3. The checker leaves out the metal inside the SRAM between the pin and its gates, which
       the SRAM LEF gives as the pin's own ratio (``ANTENNAMAXAREACAR``, 16.0 and 15.3 here, up to 82.4 on the
       address pins).
     - medium
     - A stage after the ECO (``flow/macro_antenna_eco.tcl``) adds each SRAM input pin's own ratio to the
       checker's figures and places a diode against every pin within 2% of the rule. On release 1.3's database
       it found those two pins, at 202.7 and 208.5, and none after their diodes were routed.
     - ``make antenna-strict``, ``make antenna-strict-fails``, both in ``make signoff``; run record *Release 1.4*
   * - R31
     - In release 2.0's layout the tree builder gave the root buffer of the north-east band's register tree
       (``clkbuf_0_clock_tap_north_east_band_net_regs``) 16 loads, where the Liberty default fanout limit that
       sign-off holds on every net is 8. The ``electrical`` check failed on that one pin in every mode and
       corner.
     - medium
     - A stage after the SRAM pin antenna stage (``flow/fanout_eco.tcl``) copies every driver over the limit,
       splits its loads by position among the copies, and routes the changed nets and the trunk and H-tree nets
       again.
     - ``electrical`` check of ``signoff``; run record *Release 2.0*

The budget review also worked through the checks below and found no fault in them. It noted that the 2.7 ns
insertion cap holds only with trunk buffers about 300 um or more apart, which the plan requires.

================== ==========================================================================================
check              result
================== ==========================================================================================
macro fit          the four macro pairs and both corridors fit the outline, with the middle column and band
                   left between them
pin counts         68, 36, 95 and 20 pins fit the west, east, south and north edges
corridor capacity  about 80 nets against about 250 tracks in a 60 um corridor
accumulate loop    the four-way select and 32-bit add close in one core period
port budgets       about 4.8 ns remain inside the block for stream inputs and 10.4 ns for AHB-Lite
static IR drop     the grid holds the drop within 3% per rail
================== ==========================================================================================

Release 2.0 and later
---------------------

Release 2.0 builds the planned 12 CORDIC stages, so that a readout makes one read a cycle in both passes. The
change was reviewed in the same way, and its findings form a series of their own, numbered R14 to R17 as the
review numbered them. Release 2.1 changes only the output slice, to close R14. R32 to R35 were found on release
2.1 and are closed by release 2.2.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - outcome
     - covered by
   * - R14
     - With reads issued only against free entries and a slice of a few entries, the second pass cannot send one
       beat a cycle, because a read takes about 20 cycles to reach the slice.
     - high
     - The datapath of ``bpp_interf`` stops as a whole while the slice is full, so no pixel in flight needs an
       entry. Release 2.0's four entries gave one beat a cycle with ``m_axis_tready`` high (2,048 cycles, 23
       from read to beat), but reads waited until the slice held one entry, so under back-pressure the
       datapath emptied: 3,848 cycles at a beat every 2 cycles and 4,768 at 3, against the 3,072 and 4,096
       that the refused cycles give (only the second pass sends beats). Fixed in release 2.1. The slice covers
       the round trip with 23 + 1 + 2 = 26 entries and reads resume at a level of 23: 2,048, 3,038 and 4,020
       cycles at N = 1, 2 and 3, for 1,817 cells more. The review's 2,048 x N assumed that the first pass
       slows too, and it never does.
     - bench (2,048 with ``m_axis_tready`` high, every tile); ``make readout-rate`` (N = 1 to 3, bound
       1,024 (N + 1)), which failed on release 2.0 at N = 2 and 3 and fails on a build at 6 stages
       (``make readout-rate-fails``)
   * - R15
     - With one arctangent, block (7, 7)'s sum competes with pixel (0, 0) of the second pass for a slot.
     - medium
     - Already handled. The block phases have their own arctangent (``u_block_cordic``). Block rows 0 to 6
       are complete 128 cycles before the second pass first needs row 0, and row 7 694 cycles before it needs
       row 28.
     - every tile of every bench run at 12 stages, height included, against the model
   * - R16
     - The next tile's first update to (0, 0) reads bank 0 while the clear of (31, 31) writes it.
     - medium
     - Not reachable. ``readout_busy`` falls only when both banks' clear entries are empty (T + 3 after the
       last read at T), and the next tile's first ping then waits for the drained pipeline (T + 24) and takes 21
       cycles to its first read (T + 46). The clear rule stays as the guard, and with the pipeline's drain it
       leaves a margin of 45 cycles after the last clear.
     - bench run ``test=next_tile``: three tile boundaries whose first updates fall on (31, 30), (31, 31), (0, 0)
       and both banks at the earliest cycle, four tiles against the model
   * - R17
     - At 12 stages the outline fixed for release 1.x would start at a utilization of 0.533, above the 52% target.
     - medium
     - The outline was derived again at release 2.0's RTL freeze (``732ea63``) by the same rule, 2,398.08 x
       1,799.28 um at a starting utilization of 0.5197, and again at release 2.1's (``a432551``), 2,430.72 x
       1,825.74 um at 0.5190.
     - ``make outline``, ``make check-floorplan``, the goal ``die_area_um2``
   * - R32
     - RUN 1, the next tile's first ping held in one half during a readout, and a second ping received into the
       other half with ``s_axis_tvalid`` low for 1 to 3 cycles before its last sample beat. ``s_axis_tready``
       fell for a cycle, and again every second cycle of the gap, although the ping being received had a half.
     - low
     - ``bpp_ingest`` closed ready once 511 samples were written, whether or not a beat was taken in that cycle.
       The close now also needs ``s_axis_tvalid``, so it predicts only a beat that is taken.
     - bench test ``ready_gap`` (gaps of 1, 2 and 3, the other half held by a readout or by ``RUN`` at 0), which
       fails on release 2.1
   * - R33
     - One one-pixel ping that ends its tile, with STATUS read at each cycle from the ping's last sample beat:
       0x00 at 4 cycles (between HELD and WALK) and at 29 (between WALK and READOUT). After a discard ending in
       a ping with ``last`` set, neither RESYNC nor INIT was shown for a cycle.
     - low
     - WALK is the state of the cycle, not registered a cycle late, and also shows a tile end until its readout
       has started. INIT also shows the zeroing that waits after a discard. The STATUS row of *Ports and
       registers* states the rule.
     - bench test ``status_gap`` (STATUS at every cycle from 2 before to 44 after the beat, for the walk and for
       a discard, then until the zeroing ends), which fails on release 2.1
   * - R34
     - The fanout stage copied a driver over the fanout limit and joined every input of the copy to the
       driver's last input net. A copied two-input gate would drive its share of the loads with another
       function. Release 2.1's database had no driver over the limit.
     - medium
     - Each input pin of a copy joins the net of the same pin on the driver, and every input net of the driver
       is routed again.
     - a one-gate case (``sg13g2_nand2_2`` with twelve loads, routing stubbed) run once through the stage before
       and after the fix; build scripts have no kept tests
   * - R35
     - On release 2.1's GDS the stricter antenna deck flagged 20 items at two gates (the ``D`` input of a capture
       flop fed only by an SRAM output, and an input of a clock gate) that the sign-off's checker and the kit's
       deck pass. The stricter deck counts only diffusion joined at or below each layer, and it follows an SRAM
       output through the macro's own upper metal.
     - medium
     - A flow stage after the fanout stage (``strict-antenna``) runs the stricter deck on the stage's GDS and
       places a diode against each flagged cell on each of its input nets.
     - ``make antenna-strict``, ``make antenna-strict-fails``, both in ``make signoff``

Integration
===========

``bpp`` is delivered as a hard block for a chip that carries two engines, one for each side of the swath. Each
instance is a flat layout with eight SRAM macros, signal pins on Metal3 and Metal4 at the outline, and its supply
on TopMetal1 straps that the chip's TopMetal2 grid joins from above. This chapter gives what the top level needs
to place, connect, time and check the block. Unless a figure names another run, it comes from ``make signoff``
at ``67fee1d`` (run record *Release 2.2*), the released database, and its views. Release 2.2 keeps release 2.1's
outline, pins and power grid, which follow from the same outline by the same scripts, and its clock, timing and
power figures are its own.

Views
-----

``make handoff`` writes the views under ``build/handoff`` from the final database ``6_final.odb``. The abstract,
netlist and SPEF are written in one OpenROAD session, the SDC of each mode in a session of its own, and the Liberty
model of each mode and corner in a session of its own, so that no model takes another corner's delays or another
mode's constraints.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - view
     - file
     - how it is built
   * - layout
     - ``bpp.gds``
     - ``6_final.gds`` as ``make finish`` streams it with KLayout from ``6_final.def``, the kit's standard-cell
       GDS and the two SRAM GDS files
   * - abstract
     - ``bpp.lef``
     - ``write_abstract_lef -bloat_occupied_layers``: outline, signal pins, ``VDD`` and ``VSS`` on TopMetal1,
       and an obstruction over the whole outline on Metal1 to TopMetal1; each signal pin then takes
       ``ANTENNAGATEAREA`` and ``ANTENNADIFFAREA`` from the cells on its net (see *Antennas and density*)
   * - Liberty
     - ``bpp_func_slow.lib``, ``bpp_func_typ.lib``, ``bpp_func_fast.lib``, ``bpp_shift_slow.lib``,
       ``bpp_shift_typ.lib``, ``bpp_shift_fast.lib``
     - ``write_timing_model`` from the SDC of the mode, read without its driving cells (``flow/model_view.tcl``),
       and the SPEF of the corner, one session for each mode and corner (slow 1.08 V 125 C, typical 1.20 V 25 C,
       fast 1.32 V -40 C)
   * - netlist
     - ``bpp.v``
     - ``write_verilog`` of the final database, flat, with fill, tie, spare and antenna cells and without supply
       pins
   * - parasitics
     - ``bpp_slow.spef``, ``bpp_typ.spef``, ``bpp_fast.spef``
     - ``extract_parasitics`` with the kit's OpenRCX rules (``IHP_rcx_patterns.rules``), written once for each
       corner
   * - corners
     - ``bpp_corners.txt``
     - the standard-cell corner, extraction rules, SPEF and the two Liberty models of each corner
   * - constraints
     - ``bpp_func.sdc``, ``bpp_shift.sdc``
     - ``write_sdc`` after ``flow/bpp_func.sdc`` or ``flow/bpp_shift.sdc`` is read on the routed block at the
       three corners, so every port delay is written against the register that the SDC chose as its reference
   * - cell list
     - ``bpp_cells.txt``
     - ``scripts/check_cells.py`` on the synthesized, placed and final netlists and on ``6_final.def``:
       instances of each kind and instances outside the cell subset (0 in each file)

The kit's extraction rules have one RC corner, the nominal one, so the three SPEF files hold the same extraction
and the slow and fast Liberty models rest on nominal RC. The sign-off instead times the slow and fast corners with
the nominal wire capacitance times 1.12 and 0.88. A top level that times the block from its Liberty models at the
slow and fast corners therefore sees the block's internal wire delays at nominal RC.

``make abstract-check`` compares each Liberty model with the routed block at its mode and corner, timed in a
session of its own on the same SPEF and SDC and without derates, since the top applies its own. It compares the
setup and hold of seven input ports and the clock-to-output delay of seven output ports in ``func``, and three scan
inputs and two scan outputs in ``shift``, against a tolerance of 0.05 ns, the hold uncertainty of both clocks.
``make abstract-check-fails`` must fail on a copy of ``bpp_func_slow.lib`` with the clock-to-output arc of
``m_axis_tvalid`` scaled by 1.1 and on a copy without the hold arc of ``ahb_hsel``.

Both the models and the block's own timing in that check read the SDC without its driving cells, since
``write_timing_model`` counts an input's driving cell into each arc of the port, and a top that times its own
driver into the pin would count a driver twice. Release 1.2's models, written with the SDC's ``sg13g2_buf_4`` on
every data input, read the input hold of ``m_axis_tready`` 0.053 ns lower at the slow corner and 0.019 ns lower
at the fast corner than the block without a driver (design review R29). An input arc of the models therefore
starts at the pin with an ideal transition, and the arcs are single values, not tables of transition: the top adds
its own driver and wire, and a slower edge at the pin than an ideal one slows the block's port buffer a little,
which costs setup and helps hold. The views of release 2.2 were written so at ``a23c89f``, in the clean run. Both
damaged copies failed, and every model agreed with the routed block, 174 figures in all: every input setup and
hold figure to the printed 0.0001 ns and the clock-to-output delays to 0.0013 ns. A top level should keep some setup margin on the block's
inputs for the transition that its drivers give.

Some figures rest on typical-only or abstract SRAM models and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - figure
     - model it rests on
   * - power, 116.6 mW (estimate)
     - the typical corner alone, activity of the bench run ``test=workload`` simulated without cell delays (no
       glitch power), and the SRAM power of the kit's typical SRAM Liberty (42.8 mW of the total)
   * - static IR drop, 0.15% on ``VDD`` and 0.13% on ``VSS`` (estimate)
     - the power above, with each SRAM's current at its Metal4 supply pins, since the abstract SRAM view has no
       internal grid
   * - clock slew limit of 150 ps
     - the typical corner only, as the sign-off checks it
   * - hold at the SRAM inputs at the fast corner
     - the kit's fast SRAM Liberty, which is characterized at -55 C, against -40 C for the standard cells
   * - slow and fast Liberty models of ``bpp`` (estimate)
     - nominal RC, since the kit's extraction rules have one RC corner

The SRAM macros are black boxes in DRC and LVS. The kit's own views are used for them unchanged.

Outline and pins
----------------

The outline is 2,430.72 x 1,825.74 um with its origin at the south-west corner, and the core is 2,410.56 x
1,803.06 um, inset by 10.08 um in x and 11.34 um in y. The width is 5,064 Metal4 tracks of 0.48 um and the height
is 4,347 Metal3 tracks of 0.42 um, with track offset 0 on every signal layer, so a block whose origin lies on the
chip's Metal4 and Metal3 track grid has every pin on a track in each orientation allowed below.

Pins are placed by interface. Positions are pin centres, read from the abstract of ``make signoff`` at
``67fee1d``, and are those of release 2.1. Each pin is a 0.20 x 0.72 um
rectangle on Metal4 at the north and south edges, and 0.72 x 0.20 um on Metal3 at the west and east edges, touching
the outline. The position of every pin is in ``bpp.lef``.

.. list-table::
   :header-rows: 1
   :widths: 28 8 10 10 44

   * - interface
     - pins
     - edge
     - layer
     - position (um)
   * - input stream ``s_axis_*``
     - 68
     - west
     - Metal3
     - y 950.88 (``s_axis_tdata[0]``) to 1,091.58, 2.10 apart, in the middle band (570.88 to 1,254.86)
   * - output stream ``m_axis_*``
     - 36
     - east
     - Metal3
     - y 837.48 (``m_axis_tdata[0]``) to 910.98, 2.10 apart, in the middle band (514.02 to 1,311.72)
   * - AHB-Lite ``ahb_*``, ``hclk``, ``hresetn``
     - 95
     - south
     - Metal4
     - x 777.12 to 1,463.52 in the middle column (755.57 to 1,575.84); inputs 777.12 to 1,463.52, outputs
       1,259.52 to 1,453.92, ``hresetn`` at 1,271.52, ``hclk`` at 1,381.92
   * - core clock ``clk``
     - 1
     - north
     - Metal4
     - x 1,215.36, the midpoint of the north edge
   * - ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 19
     - north
     - Metal4
     - x 1,194.72 to 1,237.92, 2.40 apart, around ``clk``

Layers and blockages
--------------------

Signals use Metal1 to Metal5. The router uses Metal2 to Metal5, and Metal1 carries only the cells' own shapes and
the follow-pin rails. The supply uses Metal1 rails, Metal5 straps over the macros and TopMetal1 straps over the
whole core. The abstract obstructs Metal1 to TopMetal1 over the whole outline, so the chip routes nothing across
the block below TopMetal2. TopMetal2 is the chip's, for its power grid and any wire that crosses the block. The
block has no shape on TopMetal2 and no via to it. The sign-off found no net above Metal5 and no supply shape above
TopMetal1.

Orientation
-----------

The TopMetal1 straps run north-south, so the chip's TopMetal2 straps must run east-west across them. An
orientation that keeps the straps north-south and the Metal3 pins on the west and east edges is usable. The IR
figure holds where the chip's straps cross the block at the analysed positions (see *Power grid*).

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - orientation
     - pins
     - chip TopMetal2 straps for the analysed feed points
   * - R0
     - as in the table above
     - ``VDD`` at 50 um above the block's south edge and every 200 um, ``VSS`` 100 um above each
   * - MY
     - input stream east, output stream west, ``clk`` still at the midpoint
     - the same y as R0, so one chip grid feeds an R0 and an MY copy alike
   * - MX, R180
     - AHB-Lite north, ``clk`` and the test pins south, and for R180 the streams swapped as in MY
     - ``VDD`` at 175.74 um and ``VSS`` at 75.74 um above the placed south edge, each every 200 um
   * - R90, R270 and their mirrors
     - not allowed: Metal3 pins would lie on north and south edges
     - not allowed: the straps would run parallel to the chip's

The two engines can therefore stand as R0 and MY at the same y, or at y positions that differ by a multiple of
200 um, and both are fed as analysed. An MX or R180 copy on the same chip grid needs its south edge 125.74 um
below that of an R0 copy, modulo 200 um. Any other phase of the chip grid needs the feed points written again
with the chip's pitch and offset (``scripts/power_sources.tcl``) and a new IR run.

Clock
-----

``clk`` carries ``core_clk`` at 8.4746 ns (118 MHz), and ``hclk`` carries ``fabric_clk`` at 20 ns, asynchronous to
it. In ``shift`` both ports carry the tester's clock at 50 ns. Inside the block ``core_clk`` runs as a trunk from
the north pin down the middle column and an H-tree to the pair channels and logic regions, and ``fabric_clk``
has a tree of its own.

The stream neighbours run on ``core_clk`` and exchange data with the block synchronously, so their interface
registers must be clocked at the block's insertion delay. The port budgets count from the mean clock arrival over
the clock's registers (the mean column), so the clock at the neighbours' interface registers must arrive later than
the clock at the block's ``clk`` pin by that mean, at every corner. The port registers lay within 0.074 ns of that
mean at the slow corner (limit 0.5 ns). The insertion delay to every flop and
SRAM clock pin is capped at 2.7 ns at the slow corner with OCV (``make clock-check``), and the neighbours' designs
assume that cap. The skew with the OCV spread is limited to 0.6 ns. Both limits are met in this run, as the table
shows.

The table is the one place for these figures, which change with every routed build. Delays are in ns from the clock
port to the clock pins of the flops and SRAM macros, on parasitics extracted from the routed database of
``make signoff`` at ``67fee1d``, with a ``sg13g2_buf_4`` driving the port. Least is the earliest arrival of the
early analysis and greatest the latest of the late analysis. With OCV means the SDC's 5% derate. Skew is the
greatest less the least with OCV. The slow and fast rows with OCV are the ``final_clock_*.txt`` reports of that run
(``flow/report_cts.tcl``). The typical rows, and every figure without OCV, are from ``make clock-figures``, the
same script on the same database at each corner, once with the functional SDC and once with its
``set_timing_derate`` lines removed; its slow report with OCV equals the run's. The mean is the sign-off's
``clock_arrival`` figure over the clock's registers, midway between early and late with OCV. The Liberty column is the clock tree path of the hand-off model of ``func`` (rise), which has no
driver on the clock port and no OCV. The models of ``shift`` give the same clock tree paths.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - least, OCV
     - greatest, OCV
     - skew, OCV
     - least, no OCV
     - greatest, no OCV
     - mean
     - Liberty
   * - ``core_clk``
     - slow
     - 1.831
     - 2.307
     - 0.476
     - 1.927
     - 2.197
     - 2.111
     - 1.832 to 2.097

   * - ``core_clk``
     - typical
     - 1.189
     - 1.507
     - 0.318
     - 1.253
     - 1.436
     - 1.361
     - 1.195 to 1.374

   * - ``core_clk``
     - fast
     - 0.835
     - 1.087
     - 0.252
     - 0.878
     - 1.035
     - 0.948
     - 0.844 to 0.998

   * - ``fabric_clk``
     - slow
     - 0.582
     - 0.769
     - 0.187
     - 0.612
     - 0.732
     - 0.706
     - 0.446 to 0.557

   * - ``fabric_clk``
     - typical
     - 0.375
     - 0.504
     - 0.129
     - 0.395
     - 0.480
     - 0.451
     - 0.291 to 0.370

   * - ``fabric_clk``
     - fast
     - 0.256
     - 0.347
     - 0.091
     - 0.270
     - 0.331
     - 0.304
     - 0.207 to 0.264

The Liberty figures lie below those without OCV, by up to 0.10 ns on ``core_clk`` and 0.18 ns on ``fabric_clk`` at
the slow corner, because the model has no driver on any port. A chip that drives ``clk`` more weakly than a
``sg13g2_buf_4`` into 20 fF adds the difference to every figure.

Port timing
-----------

Every port is driven by ``sg13g2_buf_4`` and loaded with 20 fF in both modes (``[[timing.port]]`` of the limits),
and every input and output of a stream or the AHB-Lite slave has a ``sg13g2_buf_4`` port buffer inside the block. A
driver must therefore give a slew no worse than ``sg13g2_buf_4`` into the pin, and an output pin must see at most
20 fF, so a longer wire needs a buffer of the chip's beside the pin. Input and output delays count from the clock
edge at the mean clock arrival of the clock's registers, for which ``at_mean_arrival`` picks a reference register
in the SDC. A maximum input delay is the latest time after that edge at which a driver's data reaches the pin, and
the minimum input delay of 0 requires the data to hold until that edge. A maximum output delay is the time the
receiver's path and setup may take before the next edge, and the minimum output delay of 0 requires the receiver's
path to cover its own hold.

.. list-table::
   :header-rows: 1
   :widths: 36 14 16 16 18

   * - ports in ``func``
     - clock
     - input delay (ns)
     - output delay (ns)
     - left inside (ns)
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tuser``, ``s_axis_tlast``, ``m_axis_tready``
     - ``core_clk``
     - 0 to 3.4
     -
     - about 4.8
   * - ``s_axis_tready``, ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tuser``, ``m_axis_tlast``
     - ``core_clk``
     -
     - 0 to 4.2
     - about 4.0
   * - AHB-Lite inputs, ``hresetn``
     - ``fabric_clk``
     - 0 to 9.0
     -
     - about 10.4
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``
     - ``fabric_clk``
     -
     - 0 to 9.0
     - about 10.4
   * - ``rst_n``
     - none
     - at most 8 ns into its synchronizer, no hold check
     -
     -
   * - ``test_mode``, ``scan_en``, ``scan_in``
     - held at 0
     -
     -
     -
   * - ``scan_out``
     - held low by ``test_mode``
     -
     -
     -

.. list-table::
   :header-rows: 1
   :widths: 36 14 16 16 18

   * - ports in ``shift``
     - clock
     - input delay (ns)
     - output delay (ns)
     - left inside (ns)
   * - stream ports, ``scan_in`` and ``scan_out`` of chains 0, 1 and 3 to 7
     - ``core_clk``, 50 ns
     - 0 to 20
     - 0 to 20
     - about 28.5
   * - AHB-Lite ports, ``scan_in[2]``, ``scan_out[2]``
     - ``fabric_clk``, 50 ns
     - 0 to 20
     - 0 to 20
     - about 28.5
   * - ``rst_n``, ``hresetn``
     - none
     - at most 8 ns to their registers, no hold check
     -
     -
   * - ``test_mode``, ``scan_en``
     - held at 1
     -
     -
     -

Setup uncertainty is 3% of the period (0.255 ns on ``core_clk``, 0.6 ns on ``fabric_clk``, 1.5 ns in ``shift``) and
hold uncertainty 0.05 ns. ``m_axis_tready`` has no pin register, because it drives the load enable of the output
skid buffer. ``hresetn`` is released synchronously to ``hclk`` and takes the AHB-Lite input budget, with recovery
and removal timed to its registers. The sign-off of this run met setup and hold at every port, mode and corner.
Over every timed endpoint of its reports (``sta.tsv`` of each mode and corner), the closest at a port are the
input setup of ``m_axis_tready`` into the enable of a slice entry's clock gate (+0.218 ns, slow, ``func``, the
block's worst setup path), the input hold of ``s_axis_tdata[57]`` (+0.122 ns, fast, both modes), the output hold
of ``ahb_hrdata[7]`` (+0.140 ns, fast, both modes) and the output setup of ``m_axis_tvalid`` (+2.476 ns, slow,
``func``).

Power grid
----------

The rows are fed by Metal1 follow-pin rails 0.44 um wide, each joined by a via stack to every TopMetal1 strap it
crosses. The TopMetal1 straps are 2.2 um wide and run north-south over the core (y 11.12 to 1,814.62 um) at a
pitch of 100 um on each net, so a ``VDD`` and a ``VSS`` strap alternate every 50 um. ``VSS`` lies at x = 30.08 um
and every 100 um up to 2,330.08 (24 straps), and ``VDD`` at x = 80.08 um and every 100 um up to 2,380.08 (24
straps). ``VDD`` also has four short TopMetal1 segments at x = 21.32 um and ``VSS`` four at x = 2,396.04 um, level
with the macros. Over each macro, Metal5 straps 2.0 um wide at a 30 um pitch cross the macro's Metal4 supply pins and
join the TopMetal1 straps. The TopMetal1 straps are the block's supply pins.

The static drop is computed with the supplies held ideal where the chip's TopMetal2 straps cross the block's
TopMetal1 straps. The chip's straps are taken to run east-west in ``VDD`` and ``VSS`` pairs at a 200 um pitch,
``VDD`` at 50 um above the block's south edge and ``VSS`` 100 um above each ``VDD`` strap. That gives 221 feed
points on ``VDD`` and 220 on ``VSS``, which ``scripts/power_sources.tcl`` writes into the ``[power]`` table of ``signoff/bpp.toml``.
The block's share of the static drop budget is 3% on each rail (36 mV at 1.2 V), and the drop of the chip's own
grid to the crossings comes on top of it.

============ ============ ======== ===================================================================
rail         drop         limit    worst point
============ ============ ======== ===================================================================
``VDD``      0.15% 1.9 mV 3%       ``clkbuf_2_1_0_clock_tap_south_east_column_net_regs``, (1,540.56,
                                   325.59)
``VSS``      0.13% 1.6 mV 3%       ``clkbuf_regs_8_``, (1,977.36, 267.99)
============ ============ ======== ===================================================================

The load is the 116.6 mW of the bench run ``test=workload`` (483 us simulated) in ``func`` at the typical corner,
so both figures are estimates (see *Views*).
The figures hold only for the crossings given above. If the chip's straps lie elsewhere, the feed points must be
written again with the chip's pitch and offset and the IR check run again. As an estimate, the drop along a strap
between two feeds grows with the square of their spacing, so the chip's straps at a 400 um pitch would give about
four times the figure, still well inside 3%. Straps that miss the short segments at x = 21.32 and 2,396.04 um
leave those segments fed only through the macro grid.

Resets
------

Both resets are active low and assert asynchronously. Neither has to be released before the other. Both clocks
must run while a reset is held, because the minimum lengths count their periods.

.. list-table::
   :header-rows: 1
   :widths: 12 34 22 32

   * - reset
     - release
     - minimum length
     - after release
   * - ``rst_n``
     - at any time, retimed by a two-stage synchronizer in the core domain
     - 4 ``hclk`` + 2 ``clk`` periods
     - the tile memories are zeroed in 512 ``clk`` cycles (``STATUS.INIT``), and bridged accesses are answered
       with ERROR until the fabric side sees the core out of reset
   * - ``hresetn``
     - synchronously to ``hclk``, within the AHB-Lite input budget
     - 4 ``hclk`` + 4 ``clk`` periods
     - a transfer whose address phase ends at the first or second ``hclk`` edge is answered with ERROR, and
       from the third edge on as normal

The effects of each reset are given in *Ports and registers*, section *Resets*. In test mode each domain takes its
reset straight from its port.

Test mode and scan chains
-------------------------

``test_mode`` is static and is 1 for the whole scan test. It bypasses both reset synchronizers and releases the
scan outputs, which are held low while it is 0. ``scan_en`` is 1 during shift and opens every clock gate. Neither
has a pin register. The tester drives ``clk`` and ``hclk`` at 50 ns (20 MHz) in shift.

Every flop is a scan flop (``sg13g2_sdfrbpq_*``), 8,801 in eight chains from ``scan_in[i]`` to ``scan_out[i]``.
No chain mixes the two clocks, and no chain ends on the first stage of a synchronizer. The ``hclk`` registers
always form chain 2, so ``scan_in[2]`` and ``scan_out[2]`` are timed on ``fabric_clk`` in ``shift``, and the other
chains take the remaining ports from west to east. The chains are stitched after global placement, by location, so
their order changes with every placement and the tester's patterns must come from the netlist of the same run
(``scan_chains.txt`` lists each chain's first and last flop).

.. list-table::
   :header-rows: 1
   :widths: 20 14 30 36

   * - chains
     - clock
     - flops
     - run
   * - 2
     - ``hclk``
     - 86
     - ``make signoff`` at ``67fee1d``
   * - 0, 1 and 3 to 7
     - ``clk``
     - 1,245 each
     - ``make signoff`` at ``67fee1d``

A load of the longest chain takes 1,245 shift cycles, 62.25 us at 20 MHz. ``make scan-sim`` shifted every chain of
the final netlist of this run with a capture pulse between two loads and found no mismatch. Only shift is timed.
Capture, with ``scan_en`` at 0 and ``test_mode`` at 1, has no SDC of its own. Each scan port has a
``sg13g2_dlygate4sd3_1`` delay cell behind its port buffer, so that the paths from and to the scan ports meet hold
in ``shift``. The sign-off of this run met hold at every scan port at every corner.

Spare cells
-----------

Spare cells for a metal-only ECO are added after global placement and legalized with the rest of the design. The
block holds 270 spare gates in 15 clusters of 18 on the cross of the middle band and the middle column, 250 um
apart, and 60 tie-low cells, four in each cluster (see *Specification*, section *Spare cells*). The final database
of this run holds all 330 cells, 22 in each cluster.

A spare is named ``spare_<cluster>_<kind>_<n>`` and a tie cell ``spare_<cluster>_tie_<n>``. Each tie cell drives
the net ``spare_<cluster>_low_<n>``, which holds up to eight spare inputs low, and the spare outputs are open.
Spares, tie cells and tie nets are marked dont_touch, so repair neither resizes, buffers nor removes them.

A metal-only ECO takes the nearest spare of the kind it needs, clears its dont_touch mark and that of its tie net,
opens the spare's inputs from the tie net, connects them and the output to the nets to be changed, and reroutes on
Metal1 to Metal5 and their vias, so the base layers stay unchanged. The changed block is then extracted and timed
again, checked for DRC, LVS and antennas, and its views are written again with ``make handoff``. Spares that are
not used stay tied low.

Antennas and density
--------------------

The block's flow repairs antennas with ``sg13g2_antennanp`` diodes at global routing and again in the ECO, which
checks the antennas of its own routes, places a diode beside each gate over the ratio, legalizes it with every
other cell locked and routes the diode's net and its neighbours' nets again. The final database of release 2.2
holds 124 diodes: 106 from global routing, 17 from the first ECO round and 1 from the second, each in its first
antenna pass, and none from the two antenna stages below. The sign-off's antenna check found no net over the kit's
antenna rules.

The router's antenna checker, which the flow and the sign-off use, leaves out the metal inside a macro between its
pin and its gates. The SRAM LEFs give it as each input pin's own cumulative ratio (``ANTENNAMAXAREACAR``, 3.2 to
82.4). A stage after the ECO (``flow/macro_antenna_eco.tcl``) adds that ratio to the checker's figures for every SRAM
input pin and places a diode against each pin that comes within 2% of the rule. In release 2.2 it found no pin
within 2%. Release 2.1's stage placed two, at ``A_ADDR[8]`` of ``u_seg0_odd`` (203.1 of 200) and ``A_DIN[7]`` of
``u_seg1_odd`` (200.6).

The same stage takes every net that the checker still finds over the ratio at a gate, because the ECO's last
antenna pass routes nets again with no check after it. Such a net gets its diode under the middle of its longest
segment on the failing layer, so that the router joins the diode to that segment. In release 2.1 one net came out
of the ECO at 210.3 of 200 on Metal2, with a 470 um Metal2 run that reached two flops while its driver and four
diodes joined it only through Metal3, and the diode under that run cleared it in one pass. In release 2.2 no net
came out of the ECO over the ratio.

``make antenna-strict`` runs the kit's antenna deck on the hand-off GDS with each layer's ratio taken on the metal
joined up to that layer, so that a diode or a driver that the net reaches only through a higher metal does not
protect the gate, and the SRAMs' own metal counts. On release 1.3's GDS it finds one net, ``net12412``, which
drives ``A_MEN`` and ``A_WEN`` of ``u_seg0_even``, at 203.0 and 208.9 against 200. The checker gives 186.7 and
193.3 at these pins, and the pins' own ratios of 16.0 and 15.3 make up the difference to within 0.4. No other
SRAM input pin of release 1.3 comes within 10% of the rule by that sum. The kit's deck as shipped passes the net.
On release 2.1's GDS it found 20 violations at two gates, on Metal3 and every layer above, that the sign-off's
check and the kit's deck pass: the ``D`` input of a capture flop on the net from an SRAM's read data, and an input
of a clock gate. The flow therefore runs the stricter deck itself, in a stage after the fanout stage
(``strict-antenna``), on a GDS of that stage's database, and places a diode against each cell that holds a flagged
gate, on each of its input nets. On release 2.2 the stage's deck flagged no gate, and ``make antenna-strict``
passes the hand-off GDS with no violation. The deck fails on a copy without the diodes (``make
antenna-strict-fails``).

The block's abstract LEF gives each signal pin the antenna areas of the cell pins on its net inside the block,
so that the chip's router can protect a net that enters or leaves the block: ``ANTENNAGATEAREA`` on every pin
that reaches a gate and ``ANTENNADIFFAREA`` on every pin that reaches a driver or a diode, in um2, summed over the
cells' LEF figures. ``make handoff`` writes them from the final database and lists them in ``bpp_antenna.txt``.
In release 2.2, 133 of the 141 inputs take a gate area: 0.3146 um2 where the pin drives its ``sg13g2_buf_4`` port
buffer (41 pins), 0.1092 um2 where hold repair put a ``sg13g2_dlygate4sd3_1`` ahead of the port buffer (90 pins:
``ahb_hwdata``, ``hresetn``, 55 of the ``s_axis_tdata`` pins, ``s_axis_tuser`` and ``s_axis_tlast``), 1.4508
um2 on ``clk`` and 2.9016 um2 on ``hclk``. The eight
unread AHB-Lite inputs take none. Every one of the 78 outputs takes 1.4136 um2 of diffusion, the output of its
port buffer. The block's own metal between the pin and those cells is not counted, so the chip's check of such a
net is complete only on the merged layout.

The sign-off DRC of this run ran the kit's KLayout rules on the block with the SRAMs as
black boxes and did not check density. The block holds standard-cell fill (``sg13g2_fill_*``) but no metal fill.
Metal fill and the density checks on every layer, inside the outline too, are left to the chip, on the merged
layout. The block's timing and IR figures contain no fill parasitics.

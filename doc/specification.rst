Specification
=============

``bpp`` is the time-domain backprojection and interferometry engine of the Kemenche-BPP survey sonar processor.
It takes range-compressed pings of two vertically separated receiver channels and backprojects each ping into a
32 x 32 pixel complex tile for each channel. When the last ping of a tile is in, it reads both tiles, forms the
interferogram and streams height and magnitude. The block is placed and routed flat on IHP SG13G2 with the
yield-approved cell subset, at 118 MHz, and holds eight SRAM macros and a planned 52,700 cells (see *Size*).

The chip carries two engines, one for each side of the swath. Each engine takes its 64-bit input stream from the
pulse compressor and delivers its 32-bit output stream to the mosaic writer. Both neighbours run on the core clock
of ``bpp`` and exchange data with it synchronously, which is why the clock insertion delay inside the block is
capped at 2.7 ns and the cap is not traded against any other target.

What is seen at the ports and in the registers is specified in *Ports and registers*. This document specifies
how the block is built.

Clocks, resets and modes
------------------------

============== ======== ==================== ===========================================================
clock          port     period               contents
============== ======== ==================== ===========================================================
``core_clk``   ``clk``  8.4746 ns (118 MHz)  every unit except the AHB-Lite front end
``fabric_clk`` ``hclk`` 20 ns (50 MHz)       AHB-Lite slave and the fabric half of the register bridge
============== ======== ==================== ===========================================================

The two clocks are asynchronous to each other. The core reset ``rst_n`` and the fabric reset ``hresetn`` assert
asynchronously and are released through a two-stage synchronizer (``bpp_reset_sync``) in their own domain.
``hresetn`` is released synchronously to ``hclk``, as AMBA AHB requires, so the AHB-Lite response registers take it
directly and its release is timed as an input of ``fabric_clk``. In
test mode each domain takes its reset straight from its port, so the tester controls it. The minimum reset
lengths and the effect of each reset are given in *Ports and registers*, section *Resets*.

========= ============= =========== ======================================================================
mode      ``test_mode`` ``scan_en`` clocks
========= ============= =========== ======================================================================
``func``  0             0           ``core_clk`` at 8.4746 ns and ``fabric_clk`` at 20 ns, scan outputs held low
``shift`` 1             1           both clock ports from the tester at 50 ns (20 MHz), every clock gate open
========= ============= =========== ======================================================================

Data flow and units
-------------------

Data flows from west to east. ``bpp_ingest`` decodes the header beat and writes each channel's 512 samples into
the free half of its segment memory. ``bpp_walker`` walks the footprint of each ping over the tile and issues one
pixel address per cycle to both channel pipelines in lockstep, because both channels update the same pixel. In
each channel, ``bpp_range`` computes the range to the phase centre, ``bpp_interp`` reads the two neighbouring
samples and interpolates, ``bpp_rotator`` turns the sample by the carrier phase, and ``bpp_accum`` adds the
contribution into the tile memory. At the end of a tile ``bpp_interf`` reads both tile memories and ``bpp_emit``
sends the result on the output stream.

======================= ====== ==========================================================================
unit                    cells  function
======================= ====== ==========================================================================
``bpp_ahb_bridge``      900    AHB-Lite slave, request and acknowledge crossing into ``core_clk``
``bpp_regs``            2,500  geometry, control, 32 per-row height coefficients, status, counters
``bpp_ingest``          1,000  header decode, ping queue, segment writes into the free ping-pong half
``bpp_walker``          1,200  footprint walk of the current tile, bubble insertion on bank conflicts
``bpp_range`` (two)     7,000  squared range, pipelined square root ``bpp_sqrt``, sample index,
                               fraction and phase
``bpp_interp`` (two)    2,400  reads of both segment banks in one cycle, linear interpolation
``bpp_rotator`` (two)   7,000  12-bit sine and cosine table, complex multiply with three multipliers
``bpp_accum`` (two)     2,600  tile read-modify-write with forwarding, write-back and clear
``bpp_interf``          8,000  two-pass readout, conjugate product, 4 x 4 block average, ``bpp_cordic``,
                               unwrap, height scaling
``bpp_emit``            400    output stream register slice
wrappers                300    ``bpp_sram_2p512x32``, ``bpp_sram_1p512x64``, ``bpp_clock_gate``,
                               ``bpp_sync``, ``bpp_reset_sync``
======================= ====== ==========================================================================

The cell counts are the plan's first estimates and count both instances of a duplicated unit together (33,300
cells in all). Measured cell counts and areas per unit are kept in the run records (``runs/``), from the first
synthesis on.

The parameter ``CORDIC_STAGES`` sets the number of CORDIC iterations unrolled in ``bpp_cordic``. Values from 6 to
12 are allowed. Releases 2.0 and 2.1 are built at 12, the value that ``bpp`` sets and synthesis keeps, and releases 1.0 to
1.4 were built at 6. It moves the size more than any other parameter, and it sets the readout length (see *Tile
banking and readout*).

Size
----

Cells are counted as the sign-off's size check counts them, without buffers and tie cells. The first estimate was
about 32,000 cells. Release 1.x was built at 6 CORDIC stages, the allowed value nearest that estimate, and its
frozen synthesis still came out about 65% above it, so the planned size was corrected to 52,700 cells, the figure
that the block's limits give as ``cells``. Release 2.0 builds the planned 12 stages, and its frozen synthesis
has 56,825 cells. Of the growth of 3,798 cells over release 1.4, 3,783 (345 of them flops) are in
``bpp_interf``, whose pixel CORDIC unrolls 12 iterations in place of 6, each with its own register stage, and 15
are in ``bpp_regs``, whose RTL did not change. That difference was not traced further. Release 2.1 deepens the
output slice from 4 to 26 entries (see *Tile banking and readout*), which adds 1,887 cells and 794 flops in
``bpp_emit`` and takes 70 cells from ``bpp_interf``, 58,642 cells in all. Release 2.2 mends the input's ready
and the STATUS bits, and its frozen synthesis, 58,628 cells, is the planned size. The size check reads the
limits' ``cells``, which still names the 6-stage figure. At 58,628 the block is 11.2% above it, inside the check's
bar of 79,050.

.. list-table::
   :header-rows: 1
   :widths: 20 24 16 40

   * - size
     - cells
     - flops
     - source
   * - first estimate
     - about 32,000 (33,300 by unit)
     - about 3,700 named registers
     - the plan's estimates in the table above
   * - release 1.4
     - 53,027, with 5,199 tie cells counted apart
     - 7,663
     - synthesis at ``CORDIC_STAGES`` 6, ``make signoff`` at ``8b39b57`` (run record *Release 1.3*); the limits'
       ``cells`` of 52,700 is the frozen synthesis of release 1.0 at 6 stages
   * - release 2.0
     - 56,825, with 5,201 tie cells counted apart
     - 8,008
     - frozen synthesis at ``CORDIC_STAGES`` 12 with a 4-entry output slice, RTL freeze ``732ea63`` (run
       record *Release 2.0*)
   * - release 2.1
     - 58,642, with 5,201 tie cells counted apart
     - 8,802
     - frozen synthesis at ``CORDIC_STAGES`` 12 with a 26-entry output slice, RTL freeze ``a432551`` (run
       record *Release 2.1*)
   * - planned and measured, release 2.2
     - 58,628, with 5,201 tie cells counted apart
     - 8,801
     - frozen synthesis of release 2.1 with the ready and STATUS mends, RTL freeze ``c1f443a`` (run record
       *Release 2.2*)

Backprojection pipeline
-----------------------

The squared range of a pixel is formed exactly with pipelined squarers rather than by incremental squares along
the walk, because pings can start back to back at any pixel and an incremental form would need its start values
multiplied out for every ping anyway. The part that both channels share (``dx*dx + dy*dy``, and the two heights
squared once per ping) is formed in the walker, so the walker is larger and each range unit smaller than the
plan's split of the estimates.

Every stage between the walker and the accumulator has a fixed latency and never stalls. The walker issues only
against credits, so a stall always appears as a bubble inserted at the walker and no pipeline register needs a
hold condition. The accumulator sees at most one read and one write-back per bank pair in each cycle.

The accumulate pipeline has a read-to-write-back distance of exactly 3 cycles. A pixel whose read is issued in
cycle s has its data registered at the macro pins at the end of s+1. The contribution is added during s+2 into
the sum register, and the sum register drives the macro write in s+3. Two further registers keep the previous
two sums for one and two more cycles.

A contribution whose pixel was issued one, two or three slots earlier skips its own read and takes the newest
value of that pixel from the sum register or one of its two copies. Every other contribution reads its bank.
Every update still writes back, in issue order, so the last write to a pixel carries its newest value. The
four-way forwarding select (read register, sum register or either copy) and the 32-bit parallel-prefix adders for
I and Q close in one cycle, and the loop takes a new contribution every cycle, to the same pixel or any other.
The address comparisons for forwarding are made one stage earlier, so only the select sits in the loop. It is
built from two-input muxes and AND-OR gates, because the four-input mux is not in the cell subset.

The walker holds a pixel for one slot (a bubble) exactly when the pixel needs a read and the write-back landing
in that slot goes to the same bank. It decides this from the banks and addresses of its last three issues. An update
of a pixel issued one, two or three slots earlier needs no read, so it never costs a bubble. The bench and the
reference model count bubbles by this rule, and on the sustained workload bank-conflict bubbles must be at most
10% of update cycles. The sustained workload runs at ``PITCH`` 8 and ``FOOTPRINT`` (-3, 3, -7, 9): a tile of 48
pings on rows 0 to 31 whose centre moves half a column a ping, then a tile of 16 pings on rows 2 to 29 whose
centre moves one column a ping.

Tile banking and readout
------------------------

Each channel's tile is held as a checkerboard of two banks. Pixel (row, col) lies in bank ``row[0] ^ col[0]`` at
word ``{row, col[4:1]}``. The walker goes through a footprint row by row in serpentine order, so consecutive
pixels alternate banks within a row and across most row turns.

When a tile's last ping has been written back, ``bpp_interf`` reads both tiles twice in raster order, one pixel
of both channels per read. The first pass forms the 4 x 4 block averages and unwraps the block phases along
range. The second pass unwraps each pixel to its block estimate, scales it to height and streams it out. With
``CORDIC_STAGES`` at 12 each pass makes one read a cycle, and a readout takes 2,048 cycles. With fewer stages
each pixel passes the CORDIC twice and a readout takes 4,096 cycles. The block sums have an arctangent of their
own (``u_block_cordic``, one iteration a cycle), separate from the pixel arctangent, so the last block sum of the
first pass never competes with the second pass's first pixel. Block row ``br``'s unwrapped phase must be ready
when the second pass reaches row ``4 br``. At 12 stages with ``m_axis_tready`` high, rows 0 to 6 are complete 915
cycles after the tile's end, 128 cycles before the first pixel of row 0 takes its estimate, and row 7 is complete
after 1,245 cycles, 694 cycles before row 28 needs it. The length counts from the first readout read
of the tile memory to the last. The latency from the last read to the last output beat is not part of it. With
``m_axis_tready`` high it is 24 cycles at 6 stages and 23 cycles at 12 (25, 28 and 33 at 7, 8 and 11), as
measured in the unit simulation of ``bpp_interf``.

The datapath of ``bpp_interf`` stops as a whole while the output slice in ``bpp_emit`` is full, so a pixel in
flight needs no entry of its own. Only the read return cannot stop, because the accumulators keep their clock for
the clears. A read is therefore issued only while the slice holds at most its depth less one, less the read
latency of two, so that its data always finds the datapath moving. With ``m_axis_tready`` high the slice holds
one entry, a read goes out every cycle and reaches the port 23 cycles later.

Under back-pressure the slice must also cover that round trip, or the datapath runs empty while reads wait. Only
the second pass sends beats, so with a beat taken every N cycles the refused cycles alone give a readout of
1,024 (N + 1) cycles. The slice therefore has 23 + 1 + 2 = 26 entries, the output register and 25 behind it
(2,243 cells with 940 flops at 12 stages). Reads stop above a level of 23 and resume at 23, and the slice's
contents last until the first pixel of a resumed read reaches it. The readout then takes 2,048, 3,038 and 4,020
cycles at N = 1, 2 and 3 (``make readout-rate``). Release 2.0's four-entry slice (356 cells) resumed reads only at
a level of one, lost about 22 beat slots a burst and took 3,848 and 4,768 cycles at N = 2 and 3.

The second pass clears each pixel after its read, in the next cycle in which its bank is free. At each row end
raster order reads (r, 31) and (r+1, 0) from the same bank in consecutive cycles, so each bank has a one-entry
deferred clear. It drains at the next row end, where the other bank takes two reads in a row. A tile memory is
zero one or two cycles after the last read of its readout. The readout counts as busy until both banks' clear
entries are empty, so the next tile's first accumulator read never meets a clear in a single-port macro. With
the wait for the drained pipeline below, that read comes 46 cycles after the last readout read at the earliest.
After a core reset an initialization pass zeroes all
four tile memories in parallel in 512 cycles, before the first ping is walked.

During readout the clock gate stops ``bpp_range``, ``bpp_interp`` and ``bpp_rotator`` of both channels.
``bpp_accum``, its channel registers and the tile macros keep their clock, because the reads and the clears pass
through them. ``bpp_interf`` keeps its clock from a tile's end until its pipeline has passed the tile's last pixel to the output
buffer, whether or not the next tile's backprojection could start, and is gated only after that. The next tile's
first ping waits for that point, because the register set in force, which holds the height coefficients of the
tile being read out, changes when it is taken. Register groups are gated on write.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 26 26 14 34

   * - instances
     - master
     - size (um)
     - use
   * - ``u_seg0_even``, ``u_seg0_odd``, ``u_seg1_even``, ``u_seg1_odd``
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 685.49 x 219.77
     - segment of channel 0 or 1, even or odd samples. Address bit 8 selects the ping-pong half. Port A
       writes and port B reads.
   * - ``u_tile0_even``, ``u_tile0_odd``, ``u_tile1_even``, ``u_tile1_odd``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 784.48 x 191.34
     - tile of channel 0 or 1, checkerboard bank. I in bits 31:0, Q in bits 63:32.

Every write is a whole word, so every bit-mask input is tied high. The BIST inputs are tied off, with
``*_BIST_EN`` low, and ``*_DLY`` is tied high. About 1,700 macro pins are tied in all. Every signal pin lies on
the macro's bottom edge, and the supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) are on Metal4. At the slow
corner the read clock-to-output is 6.4 to 6.7 ns, or 7.0 ns with the 5% derate.

Floorplan
---------

The outline is a 4:3 rectangle sized for 52% starting utilization, taken as synthesized standard-cell area plus
macro area over core area. Logic area is budgeted as flops at 63.5 um2 (the scan flop), other cells at 11 um2,
and tie cells (7.26 um2) for about 1,700 tied macro pins. The first outline follows from these steps.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - quantity
     - derivation
     - value
   * - macro area
     - 4 x 685.49 x 219.77 + 4 x 784.48 x 191.34 um2
     - 1.203 mm2
   * - logic of the named registers
     - 3,700 x 63.5 + 29,600 x 11 + 1,700 x 7.26 um2
     - 0.573 mm2
   * - logic budget
     - 0.66 to 0.70 mm2, which at 33,300 cells allows 5,400 to 6,100 flops
     - 0.70 mm2
   * - core area
     - (1.203 + 0.70) / 0.52
     - 3.66 mm2
   * - outline
     - 4:3 rectangle of 3.66 mm2 (2,209 x 1,657 um), rounded up
     - 2,210 x 1,660 um

The flop count is the uncertain term, because the units name about 3,700 registers before they are pipelined for
the clock. The outline is recomputed from each synthesis until RTL freeze and then fixed. The rule takes a die of
4u x 3u whose core, inset by the margins, holds synthesized cell area, scan swap area and macro area at 52%, and
rounds the core up to whole site pairs and rows (``make outline`` prints it for the current synthesis).
Release 2.1's RTL freeze (``a432551``) fixed it at 2,430.72 x 1,825.74 um (4.438 mm2), with a core of 2,410.56 x
1,803.06 um and a starting utilization of 0.5190. Release 2.2's synthesis (``c1f443a``) gives the same outline by
the same rule, also at 0.5190. Release 2.0's, fixed at its own freeze (``732ea63``), was
2,398.08 x 1,799.28 um (4.315 mm2), and its synthesis would start at 0.5340 there. Release 1.x's outline, fixed at its own RTL freeze (``c70a6f9``),
was 2,367.36 x 1,776.60 um (4.206 mm2), and at 12 stages it would have started at 0.5333. The pair positions and
pin spans below are derived for the first outline. The built ones follow from the fixed outline by the same rules,
since the floorplan, pin, grid and clock scripts take every position from the core edges, and are given in
*Integration*.

The macros stand in four pairs. In each pair the even bank (orientation N, pins down) sits above the odd bank
(orientation FS, pins up), so both pin rows face one shared pin channel 120 um high and bit i of both banks lies
at the same x. The channel holds the read capture registers, the write registers and the bit-sliced datapath of
that pair, which is the interpolator for a segment pair and the accumulator for a tile pair. Metal1 to Metal4 are
blocked over the macros and Metal5 runs east-west, so no signal crosses a macro north-south and a channel is
reached only from its two ends. Pair heights and column widths are derived below, with x from the west and y from
the south core edge.

* A segment pair is 2 x 219.77 + 120 = 559.54 um high, and a tile pair 2 x 191.34 + 120 = 502.68 um.
* Across the core, 60 + 685.49 + middle + 784.48 + 60 = 2,210 um, which leaves a middle column of 620.03 um.
* Between the segment pairs 1,660 - 2 x 559.54 = 540.92 um remain for the middle band, and between the tile
  pairs 654.64 um.

====== ========== ===================== ===================== =====================
pair   corner     x (um)                y (um)                pin channel y (um)
====== ========== ===================== ===================== =====================
SEG0   north-west 60.00 to 745.49       1,100.46 to 1,660.00  1,320.23 to 1,440.23
SEG1   south-west 60.00 to 745.49       0.00 to 559.54        219.77 to 339.77
TILE0  north-east 1,365.52 to 2,150.00  1,157.32 to 1,660.00  1,348.66 to 1,468.66
TILE1  south-east 1,365.52 to 2,150.00  0.00 to 502.68        191.34 to 311.34
====== ========== ===================== ===================== =====================

The 60 um corridors run along the west and east core edges. Each holds about 250 vertical tracks (125 on each of
Metal2 and Metal4 at 0.48 um pitch) for about 80 nets. ``bpp_ingest`` sits at the west end of the middle band and
reaches the segment channels through the west corridors. Each channel's range, square-root and rotator pipeline
sits in its half of the middle column, between the east end of its segment channel and the west end of its tile
channel. ``bpp_interf`` and ``bpp_emit`` sit in the east part of the middle band and reach the tile channels
through the east corridors. The walker sits at the centre, and ``bpp_ahb_bridge`` and ``bpp_regs`` sit in the
south part of the middle column.

=========== ===== ==========================================================================================
edge        count pins and position
=========== ===== ==========================================================================================
north       20    ``clk`` at the midpoint (x = 1,105 um), with ``rst_n``, ``test_mode``, ``scan_en``,
                  ``scan_in[7:0]`` and ``scan_out[7:0]`` around it
west        68    ``s_axis_*`` within the middle band (y 559.54 to 1,100.46 um)
east        36    ``m_axis_*`` within the middle band (y 502.68 to 1,157.32 um)
south       95    ``ahb_*``, ``hclk`` and ``hresetn`` within the middle column (x 745.49 to 1,365.52 um)
=========== ===== ==========================================================================================

Clock tree
----------

The clock enters at the north midpoint and runs as a trunk down the middle column to a tap at the core centre.
From there an H-tree reaches one tap for each pair channel and each logic region, about 12 taps in all. Leaf
clusters hold at most 8 sinks, the fanout limit of the Liberty files. The farthest sinks lie about 2.7 mm of
Manhattan distance from the pin (1,105 + 1,660 um to a south corner), so the trunk uses strong buffers placed
about 300 um or more apart on Metal4 and Metal5 with a non-default rule.

The insertion delay to every flop and SRAM clock pin must be at most 2.7 ns at the slow corner with OCV, and the
skew at most 0.6 ns. With a 5% derate this leaves 2.57 ns of nominal delay. The longest path is budgeted at about
ten stages of about 0.25 ns, which gives 2.5 ns, or 2.63 ns with the derate.

=========================================================== ======
segment of the longest path                                 stages
=========================================================== ======
trunk from the north pin to the centre tap                  2
fan-out from the centre to about 12 taps                    2
region of about 2,000 flops down to clusters of 8           4
spine of a 685 um pin channel                               2
=========================================================== ======

The clock gates (``sg13g2_slgcp_1`` behind ``bpp_clock_gate``) are drive-1 cells that need about 0.65 ns to
drive a branch. A gate at a branch root would add about 0.4 ns and force padding on every ungated branch, so each
gate is cloned down to the leaf clusters. Each clone drives one cluster of at most 4 sinks within 60 um and counts
as one of the region's four stages, since a drive-1 clone with six sinks came within 3 ps of the 150 ps clock
slew limit at the typical corner. The test enable of every gate is ``scan_en``.

The SRAM clock pins are balanced with their own registers to within 0.1 ns, because the 0.6 ns skew limit covers
them as well and leaves no room for a planned offset. The clock slew at the SRAM clock pins is held to 0.15 ns,
the slew at which their hold was budgeted.

Power grid
----------

The standard-cell rows are fed by Metal1 follow-pin rails. TopMetal1 straps run north-south over the whole core,
starting at a pitch of about 100 um, which is then set by the drop budget. Metal1 and Metal5 are both horizontal
in this technology, so no Metal5 strap could reach the rails. Each rail is therefore joined to every TopMetal1
strap it crosses by a via stack from Metal1 to TopMetal1.

Over each macro, Metal5 straps run east-west across the macro's Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!``
pins and join the TopMetal1 straps above them. ``VDDARRAY!`` joins ``VDD``. The supply pins of the block are its
TopMetal1 straps, which the chip's TopMetal2 grid joins from above. No signal or clock is routed above Metal5.

Static IR drop must stay within 3% on each rail. It is computed with feed points where the chip's TopMetal2
straps cross the block's TopMetal1 straps, so the figure covers the block's own grid, and the drop of the chip's
grid adds to it. The chip's straps are taken to run east-west in VDD and VSS pairs at a 200 um pitch, VDD at
50 um from the block's south edge and VSS 100 um above each VDD strap. In release 2.1's outline this gives 221
feed points on VDD and 220 on VSS.
``scripts/power_sources.tcl`` writes these points into the ``[power]`` table of ``signoff/bpp.toml`` from the
power grid, and must be run again if the outline changes.

Timing budget
-------------

Timing is signed off at the slow corner (1.08 V, 125 C) with 5% OCV, and hold also at the fast corner (1.32 V,
-40 C). Setup uncertainty is 3% of each period (0.255 ns on ``core_clk``, 0.6 ns on ``fabric_clk``, 1.5 ns in
``shift``) and hold uncertainty is 0.05 ns. Port delays count from the mean clock arrival at the port registers.
Every port is driven by ``sg13g2_buf_4`` and loaded with 20 fF.

================================== ============= ===========================================================
path                               budget        derivation
================================== ============= ===========================================================
SRAM read to capture register      about 1 ns    8.47 - 0.25 uncertainty - 7.0 clock-to-output - setup
accumulate loop                    8.47 ns       four-way select and 32-bit add in one period
multiplier pipeline stages         about 6 ns    logic per stage of the rotator, interpolator and conjugate
                                                 product, before placement
stream inputs to the pin register  about 4.8 ns  8.47 - 3.4 input delay - 0.25
stream outputs from the register   about 4.0 ns  8.47 - 4.2 output delay - 0.25
AHB-Lite inputs and outputs        about 10.4 ns 20 - 9 - 0.6
scan ports in ``shift``            about 28.5 ns 50 - 20 - 1.5
SRAM input hold                    1.16 ns       hold of the address (0.94 ns) and write-data pins (up to
                                                 1.16 ns) at the slow corner, covered by about two
                                                 ``dlygate4sd3_1`` on each of about 500 macro inputs (about
                                                 1,000 cells in the pin channels)
crossings                          8 ns          ``set_max_delay`` with ``-ignore_clock_latency``, and
                                                 ``set_false_path -hold`` on these paths only
``rst_n`` to its synchronizer      8 ns          the same bound, applied only from the port to the two
                                                 flops of ``u_core_reset``
reset releases to the registers    one period    recovery and removal from each synchronizer's output
                                                 and from ``hresetn`` (an input of ``fabric_clk``) to
                                                 every register it releases, with clock latency and OCV
================================== ============= ===========================================================

The SRAM hold figures rise from 0.94 and 1.05 ns at 0.15 ns clock slew to 1.16 ns at 0.35 ns, which is why the
clock slew at the macros is held to 0.15 ns. The setup time at the macro inputs is negative, so the delay cells
cost no setup margin. A crossing's 8 ns bound is below one core period, so held data reaches the capture register
before the synchronized request or acknowledge can select it.

Without four-input gates and the smallest drives, adders and multipliers are one or two levels deeper than on the
full library. Long paths are cut in the RTL until placed timing at the slow corner, with scan flops, clock gates,
OCV and uncertainty, comes within about 5% of the period.

Register bridge
---------------

Every register sits in the core domain and is reached through ``bpp_ahb_bridge``. A bridged access starts in an
AHB-Lite data phase that is held with ``ahb_hreadyout`` low. The fabric side holds the address, direction and
write data in registers and raises a request level, which enters ``core_clk`` through a ``bpp_sync``. The core
side performs the access in one cycle, holds the read data and raises an acknowledge level, which crosses back
the same way. The address-phase decode of ``ahb_hsel``, ``ahb_htrans`` and ``ahb_hready`` feeds the
``ahb_hreadyout`` register directly, so an IDLE transfer takes no wait state.

The held address, direction, write-data and read-data registers are qualified crossings and take no reset, so a
reset of the other domain can never change them while they are sampled. Only the request and acknowledge flops are
reset. The fabric side sees a core reset through a synchronized copy of ``rst_n`` and answers every access made
during it with a two-cycle ERROR and no effect. After its reset ends, the core side acts on a request only once
its request synchronizer has been out of reset for two cycles and has sampled the request low, so a request
abandoned during the reset is never performed late. A fabric reset alone drops the request. A write that reaches
the core side before the request falls is performed whole, and any other is not performed at all. The minimum
reset lengths that these rules need are given in *Ports and registers*, section *Resets*.

Test
----

The design is fully scanned on ``sg13g2_sdfrbpq_*`` flops in eight chains, from ``scan_in[7:0]`` to
``scan_out[7:0]``. No chain mixes the two clock domains, and no chain ends on the first stage of a synchronizer.
The ``hclk`` registers form chain 2, whose ports are timed on ``fabric_clk`` in ``shift``, and the other seven
chains hold the ``clk`` registers. Every clock gate takes ``scan_en`` on its test enable. ``scan_en`` and ``test_mode`` have no pin register and
fan out through buffer trees to the scan enables, the clock-gate test enables and the reset bypass, and these
trees are timed in ``shift``. The scan outputs are forced low while ``test_mode`` is 0, so they are static in
``func``.

Cell subset
-----------

The block is built on the yield-approved subset of the SG13G2 standard-cell library. The subset removes every
four-input NAND, NOR, AND and OR, the four-input mux, and the smallest drive of every combinational cell offered
in more than one drive, except the inverter, the two-input NAND and the two-input NOR. Scan flops, the clock gate
and the physical-only cells (fill, decap, antenna and tie cells) stay. A script derives the subset from the PDK at
build time, as a do-not-use list and as filtered Liberty and LEF views under ``build/``, so the PDK's own rule
decks apply unchanged. The cell-list check reports the instances outside the subset in the synthesized, placed and
final netlists, hold buffers and tie cells included, and must report zero in each.

Spare cells
-----------

The block carries 270 spare gates for metal-only changes, 0.5% of the 52,669 synthesized cells rounded up to
whole clusters. They stand in 15 clusters of 18 gates on the cross through the core centre, which is free of
macros. One cluster is at the centre (1,175.52, 882.63 um), four lie along the middle band on each side of it
and three along the middle column above and below it, 250 um apart. No cluster comes within 20 um of a macro halo.

===== ================== =========== =====
kind  cell               per cluster total
===== ================== =========== =====
nand2 ``sg13g2_nand2_2`` 4           60
nor2  ``sg13g2_nor2_2``  4           60
and2  ``sg13g2_and2_2``  2           30
or2   ``sg13g2_or2_2``   2           30
inv   ``sg13g2_inv_2``   3           45
mux2  ``sg13g2_mux2_2``  1           15
buf   ``sg13g2_buf_2``   2           30
tie   ``sg13g2_tielo``   4           60
===== ================== =========== =====

Every kind takes drive 2, the only drive that the cell subset keeps for the AND, OR and mux. The spares hold no
flops. A spare is named ``spare_<cluster>_<kind>_<n>``, a tie cell ``spare_<cluster>_tie_<n>`` and its net
``spare_<cluster>_low_<n>``. The cluster is ``c`` for the centre and ``w1`` to ``w4``, ``e1`` to ``e4``, ``s1``
to ``s3`` or ``n1`` to ``n3`` counted outward along the arms. Every input of a spare is on a tie-low net, and
every output is left open, so a spare is static and draws only leakage. The 32 inputs of a cluster are shared by
four tie cells, because sign-off holds every net of the block to the fanout limit of 8. The 330 instances take
about 3,300 um2, which the outline does not budget.

The spares are added after global placement and legalized with the rest of the design. Every spare, tie cell and
tie net is marked dont_touch, so no repair step sizes, buffers or removes them. The cell-list check counts the
``spare_*`` instances on a line of their own, apart from the function.

A metal-only change takes the nearest cluster with the kinds it needs. Each input that the change uses is cut from
the tie net and wired to its new driver, and the output is wired to its loads. An input left on the tie net holds
0, so a NOR with one input in use is an inverter, an OR is a buffer and a mux passes ``A0``. A NAND or AND with one
input in use needs its other input joined to it. Note that the dont_touch mark must be cleared on the spare and its
tie net before the change is made in OpenROAD. The cells and their places stay as they are, and only the metal and
via layers change.

Sign-off
--------

The installed ``signoff`` command is the project's sign-off. It is configured for the single level ``bpp`` by
``signoff/bpp.toml``, which includes the locked limits, with the modes ``func`` and ``shift``. The bench reads
the performance counters over AHB-Lite, checks them against the reference model's counts and prints
``FIGURE conflict_stall_pct`` (bank-conflict bubbles as a percentage of update cycles on the sustained workload)
and ``FIGURE readout_cycles`` (first to last readout read of a tile). The project's own scripts measure what the
command does not: insertion delay and skew to every flop and SRAM clock pin (``make clock-check``), utilization
against the outline, pin sides and macro orientation, the cell-list check, chain continuity by a scan shift
simulation through every chain (``make scan-sim``), a four-state simulation in Icarus in which no control
output is unknown after reset, and the readout length with a sink that takes a beat every 1, 2 or 3 cycles
(``make readout-rate``).

CI runs the lock, design and bench checks of ``signoff`` and the flow through global placement on every landing.
The flow fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro placement or an
unconnected supply. ``make signoff`` rebuilds the block from a clean checkout to GDS and runs the command and the
project's scripts. The block is signed off when one such run gives SIGNOFF PASS and every script passes, with the
cell-list check at zero. Until then each miss stands in ``signoff/pending`` with its figure.

=========================== ===================== ======================================================
target                      checked by            value
=========================== ===================== ======================================================
core clock                  ``signoff``           118 MHz (8.4746 ns)
fabric clock                ``signoff``           50 MHz (20 ns), asynchronous to the core clock
scan shift clock            ``signoff``           20 MHz (50 ns) on both clock ports
uncertainty                 ``signoff``           setup 3% of each period, hold 0.05 ns
corners                     ``signoff``           slow (1.08 V, 125 C) with OCV, hold also at fast
stream ports                ``signoff``           3.4 ns input delay, 4.2 ns output delay
AHB-Lite ports              ``signoff``           9 ns input and output delay
insertion delay             ``make clock-check``  at most 2.7 ns to every flop and SRAM clock pin, slow
                                                  corner with OCV
skew                        ``make clock-check``  at most 0.6 ns over every flop and SRAM clock pin
modes                       ``signoff``,          ``func`` and ``shift``, full scan, clock gating
                            ``make scan-sim``
outline                     own script, goal      4:3 rectangle at 52% starting utilization, fixed at RTL
                                                  freeze at 2,430.72 x 1,825.74 um (``die_area_um2``)
pin sides                   own script            input stream west, output stream east, AHB-Lite south,
                                                  clock at the north midpoint
layers                      ``signoff``,          signals on Metal1 to Metal5, grid on Metal5 and
                            own script            TopMetal1, TopMetal2 left to the chip
static IR drop              ``signoff``           at most 3% on each rail
cell subset                 own script            zero instances outside the subset in the synthesized,
                                                  placed and final netlists
peak throughput             bench                 one pixel update of both channels per cycle
bank-conflict stalls        bench                 at most 10% of update cycles on the sustained workload
                                                  (``conflict_stall_pct``)
readout length              bench, goal           2,048 cycles at the built 12 CORDIC stages
                                                  (``bench_readout_cycles``); 4,096 at 6 to 11
readout under back-pressure ``make readout-rate`` at most 1,024 (N + 1) cycles with a beat taken every N
                                                  cycles, only the refused cycles added
=========================== ===================== ======================================================

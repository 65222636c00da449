Closure
=======

The first full pass (record *Full pass*, ``make signoff`` at ``450d95f``) ended SIGNOFF FAIL with misses in
``rtl``, ``antenna``, ``slack`` (hold), ``clocks``, ``constrained`` and the own ``clock-check``. This record gives
the cause found for each class, the fix, the trials that decided it, and the whole run that closed the work.

Comparison with the RTL
-----------------------

The ``rtl`` check of the full pass reported 281 of 7,774 registers different (107) or undecided (170), and named
151 registers of the RTL and 70 of the netlist that it could not pair. Its ``abc.cases`` file stayed empty in every
run below, so no counterexample was read.

The check reads the RTL twice (folders ``read_slang-written`` and ``read_slang-optimised`` in its output). It
pairs the netlist with the written reading first, which is ``proc -norom``, ``flatten``, ``memory_collect`` and
``memory_map`` with no optimization, so that every unpacked array becomes one register per element, named
``slot_entry[3]`` or ``partial_carry[1][5]``. The optimised reading (``synth -run coarse:fine``, then ``opt
-full``) is taken only where it finds no difference at all. The first trace below compared the netlist with the
optimised reading, whose names match the netlist's, and so found nothing.

- The netlist lacked registers that the RTL reading keeps, for example ``u_interf.scale_low`` bits 0 to 7 and 24
  to 31, bit 1 of each square in the walker (``x*x`` has bit 1 at zero) and three bits of the pipelined CORDIC's
  stage registers. The gate-level passes of ``synth`` (``opt_dff`` after ``abc``) had turned them into constants
  or dropped them once ABC found their inputs constant or unread. ``opt_dff`` ignores ``keep``; a five-line case
  showed it. Synthesis now keeps flops from its fine stage on.
- The registers still reported different were arrays, and the registers fed from them. The coarse memory passes
  of synthesis had turned the walker's ``slot_forward`` (17 elements of 2 bits) into one 34-bit word
  (``slot_forward[0][0]`` to ``[0][33]``) and the rotators' three carry-save products into one word whose
  constant bits were dropped and the rest renumbered (``partial_carry[0][1]`` took ``product[0].reduced_carry[2]``).
  The written reading names them ``slot_forward[0]`` to ``[16]`` and ``partial_carry[0]`` to ``[2]``, so the
  check paired registers of different elements or none, and everything that reads them differed in turn.
- Reading the RTL with ``read_slang --no-implicit-memories`` kept the elements apart but packed each array with
  element 0 at the top bit: ``slot_entry[12]`` took ``candidate_entry``. The walker's entry pipeline and all
  that it indexes were then reported different.

Synthesis now maps every array to one register per element straight after elaboration (``proc -norom``,
``memory_collect``, ``memory_map`` in ``flow/synth.tcl``), as the written reading does, and keeps flops from its
fine stage on. Each way was judged by ``signoff run --only rtl`` on a database linked from the synthesized netlist,
each in its own folder under the build cache:

=============================================== ========= ======= ============ =========================
synthesis                                       cells     flops   differ       without a partner
=============================================== ========= ======= ============ =========================
hierarchical, as frozen (full pass, final)      52,669    7,621   281 of 7,774 151 RTL, 70 netlist
flat before optimization, flops kept            51,454    7,555   835 of 7,764 160 RTL, 3 netlist
flops kept from the fine stage (release 1.0)    52,889    7,660   182 of 7,869 56 RTL
flops kept from the start                       52,945    7,886   178 of 7,883 41 RTL
no implicit memories, flops kept from fine      52,771    7,663   105 of 7,943 2 netlist, 8 SRAM enables
arrays mapped first, flops kept from fine       53,027    7,663   0 of 7,943   none
=============================================== ========= ======= ============ =========================

The last trial's comparison reads::

    registers pass 7665 of 7943 registers' next states proved equal to the RTL
    random pass 0 differences from the RTL in 64 random runs of 20000 cycles
    note: not a full proof: 278 of 25761 compare points rest on 20000 random cycles (u_interf.product_aa[10], ...)

The 278 points left to the random runs are the interferometer's products and scale, both CORDICs' stages, the
interpolators' outputs, the rotators' contributions (sums of the carry-save products), the walker's squares and
four bits of the bridge's held address, which the check's proof did not decide. Flat synthesis
renamed registers after top-level nets (``cfg_coef[5]`` for ``u_regs.cfg_coef[5]``), which broke the check's
pairing and the SDC's register names (a bridge crossing read -3.85 ns at placement), so it was dropped. Mapping
the arrays first costs 138 logic cells over release 1.0.

Clock skew
----------

The arrivals of the full pass's final database were read by group at the slow corner (own script on the
extracted SPEF, not committed). The taps' means spread over 0.35 ns, from 1.75 ns (south-west band) to 2.10 ns
(south-west column, 1,301 sinks), while the spread inside a tap was 0.1 to 0.3 ns. The earliest sinks were a
14-sink subtree at depth 4 under the north-west column tap (1.675 ns), the latest gated registers under the
segment channel taps, behind a chain of leaf pads that overshot after routing (2.26 ns at depth 10). The tree
below each tap is built by the tree builder for that tap alone, so a tap with five times the load of another
gets a deeper tree, and nothing balanced the taps against each other.

The fix is a tap balance ahead of the leaf balance in ``flow/cts.tcl``: each tap whose mean arrival is more than
half a buffer's delay (0.05 ns) below the latest tap's takes a buffer ahead of its tap buffer, a round at a time,
against the target of the first round. In the first trial the target followed the latest tap, and taps leapfrogged
each other up to 2.43 ns in eight rounds; with the target fixed, four rounds brought all twelve taps within
0.05 ns. The leaf balance then works to 0.08 ns instead of 0.12 ns.

Release 1.1 met neither bar on its new netlist (0.752 ns with OCV, record *Release 1.1*), though the taps were
within 0.05 ns of each other. Its tree-stage database was read again by sink at the slow corner on the placement
estimate (own script, not committed): the bulk of the sinks lay between 2.01 and 2.22 ns, and the late end was a
few branches, the rotator's contribution registers under the tile channel taps at 2.47 ns and the interpolators'
gated registers under the segment channel taps at 2.43 ns. Their clock paths held four leaf pads in a row ahead of
a gate copy. The leaf balance had padded the whole net each time its own sinks (an SRAM clock pin, a few free
registers) read early, and so carried the delay to the gate copy and its registers on the same net, which were
padded as well behind the gate. The tile macro's late pin had a second cause: its pad was placed at the macro's
centre and legalized below the mirrored odd bank, whose pins face the channel above it, so global routing took the
net around the macro (slew 0.194 ns).

The leaf balance now moves only a net's own sinks behind the new buffer (``insert_buffer -load_pins``), places the
buffer at the mean of the sinks' pins, with an SRAM's clock pin taken where it lies on the macro's edge, and takes
out an overshooting buffer in a round of its own. On the release 1.1 netlist, placed again (trial), the tree
stage read 2.008 to 2.243 ns on the same estimate, and global route 2.046 to 2.304 ns, 0.487 ns with OCV, with
``u_tile0_odd``'s pin 0.002 ns after its registers at 0.040 ns slew (report ``groute_clock_slow.txt``).

Hold
----

Global route had reported hold met, and the first ECO round then added 355 hold buffers on extracted parasitics.
The hold slack of every endpoint at the fast corner was compared between the routed trial's global-route
estimate and its extraction: SRAM inputs lost up to 0.40 ns (1% of them 0.32 ns), registers up to 0.26 ns. On
``u_seg0_even.u_macro/A_MEN`` the estimate put 0.61 ns on a ``sg13g2_buf_2`` stage that drives a 1,300 um
net, against 0.21 ns once extracted: the net read 0.30 pF against 0.22 pF, and its wire resistance about three
times the extracted figure. ``scripts/fit_rc.py`` fitted each layer's resistance and capacitance to the kit's
extraction over 2,477 signal nets longer than 200 um (``make rc-fit``); Metal2 came out at 1.42 ohm/um against
the kit flow's 2.54, and the capacitance 16 to 27% lower on Metal2 to Metal4 and 75% higher on Metal5. ``flow/rc.tcl`` takes the
fitted figures. The SRAM clock pins also take 0.1 ns more hold uncertainty in the repair at global route.

Antennas
--------

The 11 nets of the full pass were all nets that the ECO routed again, over the ratio on Metal3 (worst 306.9
against 200). Diodes from ``repair_antennas`` in the ECO had been placed against routed pins and left two pins
without an access point (DRT-1231). The ECO now checks antennas on its own detailed routes, puts a diode at each
gate over the ratio with every other cell locked, legalizes it, routes its net and the nets of the cells within
3 um of it again, and checks again, up to two passes.

Scan port and clock slew
------------------------

The longer delay cell on the scan ports (``sg13g2_dlygate4sd3_1``) and the next drive for clock buffers whose sinks
pass 0.175 ns of slew were built for the first time in the run below.

The bus-clock chain (chain 2, 86 flops, the last one ``u_ahb_bridge.register_address[8]``) was timed at its
scan output against the core clock's mean arrival (0.865 ns at the fast corner), while its last flop is clocked
by ``hclk`` at 0.276 ns, so its hold met only through the port's delay cell and missed by 0.005 ns in release 1.1.
The shift constraints now time ``scan_in[2]`` and ``scan_out[2]`` on ``fabric_clk``, and the stitching always
gives the ``hclk`` registers that port pair. Timed in OpenROAD on the routed database and fast SPEF of release 1.1,
the output's hold went from -0.013 to +0.594 ns and ``scan_in[2]`` from +1.045 to +0.438 ns.

Runs
----

=================================================== ============================================================
run                                                 what it decided
=================================================== ============================================================
``--only rtl``, flat synthesis (trial)              flat synthesis dropped: 835 registers differ, SDC names lost
placement, flat synthesis (trial)                   a bridge crossing at -3.853 ns once its registers took
                                                    top-level names
clock tree, tap target following the latest tap     taps leapfrogged up to 2.43 ns in eight rounds; the target is
                                                    now fixed at the first round
``--only rtl``, flops kept from fine / from start   182 and 178 registers differ; flops kept from the fine stage
global route, second hold repair in the same        EST-0104 (inconsistent parasitics state); dropped, hold was
session                                             +0.05 ns there already
ECO round 1 with the antenna pass (first)           stopped on the report's escaped net names; fixed in
                                                    ``56acc04``
ECO round 1 with the antenna pass (second, on the   10 gate pins over the ratio, 10 diodes, then none
routed database of ``e1e553d``)
release 1.0 (record *Release 1.0*)                  every class above closed; the rtl comparison stays open
``--only rtl``, no implicit memories (trial)         105 registers differ: the frontend reverses each array
``--only rtl``, arrays mapped first (trial)          no register differs; taken into ``flow/synth.tcl``
release 1.1 (record *Release 1.1*)                  rtl passes; a scan output's hold (-0.005 ns) and the clock
                                                    skew (0.752 ns with OCV) miss on the new netlist
tree and global route, leaf pads on the sinks only   skew with OCV 0.487 ns at global route (0.796 before), the
(trial on the release 1.1 netlist)                  tile pin +0.002 ns
OpenROAD, shift SDC with chain 2 on ``fabric_clk``  ``scan_out[2]`` hold +0.594 ns at the fast corner
(release 1.1 routed database)
release 1.2 (record *Release 1.2*)                  SIGNOFF PASS, ``--release`` too; every own check passes,
                                                    skew with OCV 0.467 ns
=================================================== ============================================================

Before and after, at the slow corner unless named:

================================ ========================== ========================== ==========================
figure                           full pass (``450d95f``)    release 1.0 (``73b6ae4``)   release 1.2 (``09c09e8``)
================================ ========================== ========================== ==========================
hold at the ECO's start (fast)   -0.109 ns                  -0.006 ns                   +0.060 ns
hold buffers added by the ECO    355                        296 and 17                  197 and 7
hold slack, sign-off             -0.049 ns                  +0.097 ns                   +0.101 ns
antenna violations, sign-off     11 nets                    0                           0
clock slew at typical            157 ps on 4 pins           138 ps, no violation        147 ps, no violation
scan output hold (shift, fast)   cut by an exception        met                         met
insertion, greatest              2.357 ns                   2.337 ns                    2.218 ns
skew with OCV                    0.735 ns                   0.579 ns                    0.467 ns
setup slack, sign-off            +0.624 ns                  +0.375 ns                   +0.336 ns
rtl, registers different         281 of 7,774               182 of 7,869                0 of 7,943
================================ ========================== ========================== ==========================

At release 1.0 the ECO still added about 300 hold buffers, because it repairs to a 0.1 ns margin while hold at its
start was already within 0.006 ns of met; at release 1.2 it added 204. Setup fell by about 0.3 ns: the fitted RC no longer overstates the wires, so the
repairs before routing stop with less margin, and the netlist holds 536 more flops.

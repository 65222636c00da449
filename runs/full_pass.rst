Full pass
=========

``make signoff`` was run on a clean clone at ``450d95f``, into an empty build folder, with eight threads a stage.
It built the design from synthesis to GDS and the hand-off views, ran the whole ``signoff run signoff/bpp.toml
--record`` in both modes at every corner, and then the project's own checks. The stages up to routing had been
built at ``1d7e374`` in the same folder; their inputs are identical at ``450d95f``, so make kept them by content
hash, and the ECO stage onward ran at ``450d95f``.

.. image:: img/route_450d95f.png
   :width: 600

Flow
----

=============================== ========== ===========================================================
stage                           time (s)   result
=============================== ========== ===========================================================
synthesis                       113        52,669 cells, 7,621 flops, 5,170 ties counted apart
placement and scan chains       263        8 chains of 1,005 to 1,006 flops on ``clk``, 86 on ``hclk``
clock tree and repair           292        1,929 gate copies of at most 6 sinks
global route and repair         351        no overflow; setup -0.05 ns, hold +0.05 ns on routing estimates
detailed route                  1,058      no router violation
ECO (one round)                 728        on extracted parasitics: setup +0.578 ns, hold -0.109 ns before;
                                           22 slew buffers, 355 hold buffers, 386 nets routed again
fill, GDS, reports, views       about 300  Liberty for each corner in a session of its own
=============================== ========== ===========================================================

Sign-off
--------

``SIGNOFF FAIL``: 24 checks passed, five failed, five not applicable. Figures from ``runs/signoff.csv``:

=========================== ================
figure                      value
=========================== ================
setup slack                 +0.624 ns
hold slack                  -0.049 ns
power (func, typical)       104.5 mW
static IR drop              0.13% VDD, 0.16% VSS
die area                    4.206 mm2
cell area                   1.132 mm2
wire length                 3.117 m
=========================== ================

Passed: lock, design, size, structure, placement, grid, equiv, crossings, bench, parasitics, electrical, corners,
macros, exceptions, sdc, coverage, routing, LVS, power, IR, gatesim (24 of 24), mutants, DRC, goals. The misses:

::

   FAIL  slack  hold/func/fast_1p32V_m40C: -0.049284 ns, u_ingest.skid_data[10]$_DFF_P_/Q to
                u_seg0_odd.u_macro/A_DIN[10]; 2 of 17076 endpoints miss
   FAIL  clocks slew/func/typ_1p20V_25C: 157.28 ps (at most 150), u_core_reset.meta$_DFF_PN0_/CLK; 4 of 7621 pins
   FAIL  constrained port_hold: scan_out[2] timed for setup with hold cut
   FAIL  antenna 11 nets, worst u_accum0.write_sum on Metal3 at hold13860/A (ratio 306.86, at most 200)
   FAIL  rtl    281 of 7774 registers' next states differ from the RTL (107 differ, 170 undecided)

The own checks: ``clock-check`` failed (core_clk skew with the OCV spread 0.735 ns against 0.6, insertion 1.841
to 2.357 ns, and ``u_tile0_odd``'s clock pin 0.173 ns late at 0.177 ns slew); ``check-cells``, ``check-floorplan``,
``scan-sim`` (all eight chains shifted, with a capture pulse between two loads) and ``four-state-sim`` passed, and
each ``-fails`` target failed its damaged input as it must.

Causes and fixes after this run
-------------------------------

The hold misses are the SRAM inputs of one pin channel. The ECO repairs hold on extracted parasitics but sees no
parasitics for the nets that it creates, and its rerouting moves the rest. A second round on freshly extracted
parasitics added 13 hold buffers and met hold at every register and SRAM input.

The four clock pins over the slew limit hang on one leaf net whose buffer also reaches the core reset
synchronizer about 800 um away. The ECO now gives such a buffer the next drive, and five were resized.

The scan output of chain 2 lost its hold check to the shift-mode exception of the bridge's held buses, because the
chain ends on a bridge register. The exception now ends at core registers and at the register groups' gate enables
(``7a9efc1``). Checked, the port then missed hold by 0.007 ns, so the scan ports take the longer delay cell
(``afa6ee1``), which needs a new placement.

The antenna violations are on nets that the ECO's hold repair rerouted. Antenna repair inside the ECO placed
diodes beside routed pins and left two pins without router access (``DRT-1231``), so it was taken out again.

``signoff run --only timing,antenna,routing`` on this run's routed database, put through the two-round ECO of
``62f8d02`` without antenna repair, gave:

=========================== ============== =================
check                       this run       two ECO rounds
=========================== ============== =================
setup slack                 +0.624 ns      +0.612 ns
hold, func and shift        -0.049 ns      met (-0.007 ns only at scan_out[2])
clocks                      4 pins over    pass
constrained                 scan_out[2]    pass
scan_out[2] output hold     not checked    -0.007 ns (fast)
antenna                     11 nets        12 nets
routing                     pass           pass
=========================== ============== =================

Not run on that database: the rest of the sign-off, and the own checks.

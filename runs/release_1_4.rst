Release 1.4
===========

Release 1.4 adds one flow stage after the ECO, which protects SRAM input pins against the antenna rule with the
metal inside the macro counted (design review R30). ``make signoff`` was run at ``2705c87`` in a clone whose build
folder held release 1.3's databases up to the ECO: the stages up to the ECO have the same inputs as release 1.3,
so their content stamps matched and they were not run again. The new stage, the final database, the GDS, the
views, the whole sign-off and the project's own checks were run. It gave SIGNOFF PASS with 29 checks passed and
17 of 17 own checks, the stricter antenna deck among them.

.. image:: img/route_2705c87.png
   :width: 600

Cause
-----

On release 1.3's GDS the stricter antenna deck found ``net12412``, into ``A_MEN`` and ``A_WEN`` of
``u_seg0_even``, at 203.0 and 208.9 against 200. The router's checker, read on the same final database with
``check_antennas -net net12412 -verbose``, gave the two pins a cumulative ratio of 186.71 and 193.28 on Metal3,
below 200, and Metal4 joins the driver. The SRAM LEF gives each input pin a gate area and its own cumulative ratio
inside the macro (``ANTENNAMAXAREACAR 15.965646 LAYER Metal2`` on ``A_MEN``, 15.268608 on ``A_WEN``, up to 82.4
on the address pins), and the checker leaves that ratio out. The sum is 202.68 and 208.55, within 0.4 of the
deck's figures.

``flow/macro_antenna_eco.tcl`` runs after the ECO. For every net into an SRAM input pin it reads the checker's
verbose figures, adds the pin's own ratio, and places an ``sg13g2_antennanp`` against each pin that comes within 2%
of the required ratio on any layer. The diode is legalized with every other cell locked, its net is routed again,
and the check repeats; a pin left after two passes stops the stage. On release 1.3's final database the check at
10% found the same two pins and no other.

First attempts
--------------

The first run of the stage, at ``f488fcd``, routed again the nets of every cell within 3 um of a diode, as the ECO
does, and left every other wire in place. The final report's clock table moved::

    clock    sinks  late_min  late_max  late_mean  skew   ocv_skew
    release 1.3     7601  1.969  2.183  2.086  0.214  0.443
    f488fcd         7601  1.868  2.167  2.039  0.299  0.515

The seg0 SRAM clock pins came 0.12 ns earlier, and the flow's fast hold fell from +0.100 to +0.062 ns. One
neighbour of the diodes was a padded leaf buffer of the seg0 channel (``clock_pad20411662``), whose two clock nets
had been routed again. The run was stopped in its sign-off, and at ``63e9788`` the stage kept every clock net's
wires. The final report gave the same table to the picosecond, so the padded nets were not the cause. Comparing
the wires of the clock nets of ``6_eco.odb`` and ``6_antenna.odb`` then showed seven nets changed, every one a
trunk or H-tree net with a non-default rule (``clock_north_east_net``: 172 wire entries before, 100 after). The
detailed router takes these nets up in part on a routed database, which the ECO already meets by routing them
again whole. That run was stopped as well, and at ``2705c87`` the stage routes the trunk and H-tree nets again
whole, as the ECO does.

Flow and sign-off
-----------------

=============================== ========== ==============================================================
stage                           time (s)   result
=============================== ========== ==============================================================
synthesis to ECO                none       release 1.3's databases, content stamps unchanged
SRAM pin antennas               672        pass 1: 2 pins within 2%, 2 diodes, 49 nets routed again (the
                                           diode's net and the 48 trunk and H-tree nets), no router
                                           violation; pass 2: no pin within 2%
final database, GDS, reports    140        setup +0.432 ns (slow), hold +0.093 ns (fast) in the flow's
                                           report; clock table equal to release 1.3's
hand-off views                  about 400  as release 1.3
=============================== ========== ==============================================================

The flow took 20 minutes, the sign-off command 81 minutes and the project's own checks 13 minutes after it, 1 h
55 min in all. The stricter deck and its failing case ran beside the
sign-off command.

The macro stage's log::

    macro antennas, pass 1: 2 pins within 2% of the ratio
      u_seg0_even.u_macro/A_WEN on net12412: 208.5 of 200.00
      u_seg0_even.u_macro/A_MEN on net12412: 202.7 of 200.00
      macro_antenna_diode1 at 426.24 1530.9 on net12412
      macro_antenna_diode2 at 424.8 1530.9 on net12412
    macro antennas, pass 1: 2 diodes, 49 nets routed again
    [INFO DRT-0199]   Number of violations = 0.
    macro antennas, pass 2: 0 pins within 2% of the ratio

The sign-off ended::

    PASS  antenna      1 of 1 items passed, 578 s
    PASS  clocks       16 of 16 items passed, 722 s
    PASS  drc          3 of 3 items passed, 4876 s
    SIGNOFF PASS bpp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and the project's own checks ``17 passed, 0 failed``::

    core_clk: 7601 sinks, insertion 1.969 to 2.183 ns, skew with OCV 0.443 ns
    check_abstract: PASS, 174 figures within 0.050 ns
    antenna-strict: PASS, 0 violations of 31 rules in build/antenna_strict/bpp.lyrdb
    damage_gds: 68 instances of sg13g2_antennanp removed into build/antenna_strict/antenna_no_diodes.gds
    antenna-strict: FAIL, 143 violations of 5 rules in build/antenna_strict/antenna_no_diodes.lyrdb
    antenna-strict-fails: antenna_no_diodes failed as it must

Figures
-------

=========================== ======================= =======================
figure                      release 1.3             release 1.4
=========================== ======================= =======================
setup slack                 +0.484 ns               +0.484 ns (func, slow)
hold slack                  +0.106 ns               +0.106 ns (func, fast)
insertion, slow with OCV    1.969 to 2.183 ns       1.969 to 2.183 ns
skew with OCV               0.443 ns                0.443 ns
clock slew (typical)        110.89 ps               110.89 ps
port skew (slow, core_clk)  0.113 ns                0.113 ns
power (func, typical)       103.9 mW                103.9 mW
static IR drop              0.14% (1.64 mV)         0.14% (1.64 mV)
cell area                   1,137,329 um2           1,137,340 um2
placed instances            68,643                  68,645
antenna diodes              66                      68
stricter antenna deck       1 net (208.9 of 200)    none
=========================== ======================= =======================

The worst setup and hold paths of each mode and corner are those of release 1.3 (record *Release 1.3*, section
*Figures*): the sign-off's slack figures agree to six decimals except the fast-corner setup of ``func``
(+3.470522 against +3.470525 ns) and the fast-corner hold of ``shift`` (+0.108159 against +0.108113 ns). The
abstract check's input figures agree with the block to within 0.0001 ns and the outputs to 0.0013 ns, as in
release 1.3. ``make clock-figures`` gave the same slow and typical clock tables as release 1.3 and, at the fast
corner, a seg0 channel mean 0.001 ns lower; the integration notes' clock table stands. ``make picture-routed``
drew the picture above.

Release check
-------------

``signoff run signoff/bpp.toml --release -j 8``, at ``20bcf29`` on the same build with this run's record
committed, took 47 minutes and ended::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bpp: 30 passed; not applicable: frozen, rebuilt, levels, faults

Left unchecked
--------------

The stricter antenna deck reads the SRAMs' GDS as the kit ships it; its agreement with the macro stage's sum was
seen on two pins only. ``drc`` did not check density and treats the SRAMs as black boxes, ``rtl`` rests 275
compare points on random cycles, ``power`` has no glitch power, and ``equiv`` compares the functional mode only.

Run 14: release 1.2, the ECO route with held shapes as obstructions
==================================================================

.. image:: 14_release_1_2_eco.png

The ECO's database after fill, the patch's cells marked (``make
eco-picture``).

What was run
------------

The start was release 1.1's database as run 12 rebuilt it, the same as
for run 13. On it, at eight threads:

- ``make THREADS=8 build/huila_sre_eco/5_1_patched.odb`` at 78c392e, the
  patch with the buffers of 6fc1a84;
- a spacing repair after the route, tried and dropped (below);
- ``make THREADS=8 eco-views`` with ``eco/hold_wires.py`` as committed
  in 8c06cfd: the ECO route, the timing ECO stage, fill, GDS and views;
- ``make signoff-checks SIGNOFF_FLAGS=--record`` at 8c06cfd with the
  bench change of 8c64f4d: ``signoff run signoff/huila_sre_eco.toml``
  beside the own checks at four threads.

CI ran at 8c06cfd in a fresh clone with an empty HOME beside the sign-off
run: 8 passed, 0 failed in 1,002 s.

This is still not the clean release run (one ``make THREADS=8 signoff``
from an empty build folder, alone on the machine), which takes about five
hours here.

Why the router left the spacing markers
---------------------------------------

Run 13 left 262 pairs of nets in sign-off's routing check, 231 of them
one held and one routed net. The markers are line ends on neighbouring
tracks: on M3, ``_000034_`` (held) ends at y = 20.957 um and ``net7054``
(routed) starts 14 nm further on the next track, where the rule asks for
20 nm corner to corner. The router's own checker (``drt::check_drc`` on a
5 um box of run 13's routed database, scratch scripts) gives these results:

======================================================  =======
Held net ``_000034_`` given as                          Marker
======================================================  =======
its routed wire (as sign-off reads it)                  yes
special wires, type ROUTED, routed wire detached        no
special wires, type FIXED                               no
special wires with the routed wire kept                 no
obstructions on each layer of its shapes                yes
======================================================  =======

So the router applies corner spacing and end-of-line keep-out between a
routed wire and an obstruction, but not between a routed wire and a
special wire, whatever the special wire's type. The held-wire route of
run 13 routed against special wires only.

``eco/hold_wires.py`` now also gives every held shape that lies within
0.3 um of a global route guide of a net to be routed as obstructions
(each wire rectangle, and each of a via's metal and cut shapes), and
removes them at the release, which fails unless it removes as many as it
made (seen to fail with the count raised by one).

The spacing repair that was dropped
-----------------------------------

Before the obstructions, a repair after the release was tried on this
run's first released database (every net a regular routed net again):
the router set up in single steps (391 s), then one pass that routes
nothing new and only finds violations. That pass took 2,840 s at 29.8
GB and found 938 violations, 905 of them metal spacing on M1 to M5, which
sign-off's routing check does not report, and no corner spacing at all::

  Viol/Layer          M1     M2     M3     M4     M5
  EOL                  0      1      0      4      1
  Metal Spacing      334    503     24     28     16
  eolKeepOut           0      6      0     15      6

It was stopped in its first repair pass. The router's pass over a routed
design does not see the markers that sign-off finds, and is as slow as
half a full route.

ECO route
---------

The patch: 239 cells added, 114 pins moved, 71 cells removed, and the
buffers of ``eco_sat_net_221`` (35 loads over 3 ``BUFx4f`` behind one
``BUFx12f``): 649 nets to route, 626 more with a wire over a new cell::

  Obstructions: 506969 from the held shapes near 28358 guides of the nets to route
  round 1: 3753, 406, 231, 26, 18 (7 passes), 12 (4 passes) violations; 2,137 s, 24.8 GB
  held nets named by a violation: 1, 1 of them new: net8429
  Obstructions: 506761 from the held shapes near 28404 guides of the nets to route
  round 2: 3754, 360, 122, 21, 6 (7 passes), 0 violations; 1,939 s, 24.5 GB
  Found 0 net violations.  Found 0 pin violations.
  Obstructions removed: 506761
  Released nets: 76401, routed wires changed: 0
  ECO route elapsed 4233.05 s

Round 2 routed 1,276 nets, 24,413 um of wire and 34,543 vias. Round 1's
last 12 violations (9 end-of-line keep-out, 2 spacing, 1 end of line, all
on M2) named one held net only: a violation against an obstruction names
no net, so ``eco/route.sh`` cannot route the held net behind it again.
Pin access took 5 min 18 s and 6 min 12 s.

Timing ECO stage, fill and views::

  Before the ECO: worst setup slack -41.9 ps, worst hold slack -0.3 ps
  Swapped the threshold flavour of 13 cells
  After the ECO: worst setup slack 2.5 ps, worst hold slack 0.2 ps
  elapsed 193.66 s, peak 2381316 KB

The buffered patch took the setup miss before the stage from -205.1 ps
(run 13) to -41.9 ps and the swaps from 48 to 13. Fill took 17.7 s, the
GDS 51.4 s.

ECO stage time and memory: patch and global route 63 s, route 4,233 s,
timing ECO 194 s, fill 18 s, GDS 51 s, 4,559 s in all at 24.8 GB peak,
against 8,943 s at 30.7 GB for release 1.1's whole detailed route (run
12). The target of well under a full route is still missed.

Sign-off of the ECO's database
------------------------------

``signoff run signoff/huila_sre_eco.toml --record``::

  PASS  size, structure, design, bench (15 of 15), placement, coverage,
        equiv (6 of 6), frozen (7 of 7), gatesim (24 of 24), crossings, grid,
        lvs, parasitics, slack (54 of 54), corners, mutants, power, macros,
        ir, exceptions, constrained, clocks, sdc, rtl, goals
  OPEN  electrical   18 of 19 items passed
        fail port_buffers: 1 ports meet logic with no buffer or pad between: mbist_mode
  OPEN  drc          3 of 4 items passed
        fail rule/M3.S.6: 2 of 'Min. corner-to-corner spacing between two M3 : 20nm'
        at (66.66, 16.84), (119.69, 11.71)
  OPEN  routing      5 of 17 items passed
        Corner_Spacing M2 33, M3 7, M4 8, M5 1; Lef58EolKeepOut M2 6, M3 3, M4 3,
        M5 9; Lef58SpacingEndOfLine M2 1, M3 1, M5 2; Metal_Spacing M5 2
  FAIL  record       nothing fails under the pending row huila_sre_eco:record: remove the row
  SIGNOFF FAIL huila_sre_eco (not signed off): 26 passed; failed: record; open: routing, drc, electrical

``frozen``: cells added 243 (239 and the 4 buffers), removed 71 (all under
``except``), resized 4, moved 0, nets rerouted 1,292. ``mutants``: 90% of
the whole draw and 95% of the control draw caught; the survivors are 4,
8 and 26 of the whole draw and 109 of the control draw, and mutant 99 is
caught by ``+test=bank_counter_top``. The slew and capacitance misses of
run 13 are gone.

The 76 routing markers are 56 pairs of nets, each one held and one routed
net (read against ``held.txt`` and ``routed.txt``). The hold was repeated
on the same inputs with a scratch copy of ``hold_wires.py`` that lists
each obstruction's net: it made the same 506,761 obstructions, and 69 of
the 76 markers lie within 60 nm of an obstruction of the held net of
their pair, so the router ended with no violation against those; the
other 7, the two DRC markers among them, lie where no obstruction was
(held shapes more than 0.3 um from the routed nets' guides).

One of the 69 was read with ``drt::check_drc`` on a 5 um box of this
run's routed database (scratch scripts): the M2 corner spacing marker
between ``_002905_`` (held) and ``net7396`` is reported with both nets
regular, and is not reported with ``_002905_`` given as the hold gives
it, special wires and an obstruction for each wire rectangle and each of
its vias' shapes. The checker then reports instead a marker of its own
between ``net7846`` and two of those obstructions, which the routed
wires do not break. Obstructions drawn shape by shape do not give the
checker the merged outline of the held net that sign-off reads, so the
router can miss a corner of the outline and flag a corner inside it.
Obstructions built from each held net's merged shapes on each layer are
the next step; they were not tried.

The electrical miss is new: the patch connects ``eco_sat_217/B`` (the
``AND3x1`` of the memory test start cancel) to the net of the port
``mbist_mode``, which in release 1.1 feeds only its port buffer
``hold11545``. ``eco/patch.tcl`` now (02b4d00) connects a new load of such
a port behind the buffer. Its patch stage alone on release 1.1's database
put ``eco_sat_217/B`` on ``net11527``, the buffer's output, and routes that
net in place of ``mbist_mode``; it has not been routed or signed off.

``runs/signoff.csv`` now holds the figures of this run for
``huila_sre_eco`` (written by ``--record``); the record check failed only
on the pending row, which is removed.

Own checks on the ECO's database: floorplan PASS; SLVT 6.24% of 76,174
cells, and the 1% probe fails as it must; views and abstract PASS, and
the bad views fail as they must; hold buffers 1,613 (limit 2,000);
``eco-patch-bad`` fails as it must; SCAN SHIFT PASS (16 chains, 13,386
flip-flops); FOUR STATE PASS; SATURATION PASS; clock insertion 218.3 to
430.8 ps at SS and 119.1 to 255.2 ps at FF.

Before and after
----------------

======================================  ===========  ========  ========
Slack (ps)                              release 1.1  run 13    run 14
======================================  ===========  ========  ========
Setup, ``func``/``mbist``, SS           +3.2         +2.4      +2.5
Setup, ``shift``, SS                    +7,047.7     +7,035.1  +7,030.5
Hold, every mode, SS                    +11.9        +11.9     +11.3
Setup, ``func``/``mbist``, FF           +271.6       +243.9    +260.7
Setup, ``shift``, FF                    +7,727.9     +7,719.0  +7,711.3
Hold, ``func``/``shift``, FF            +0.12        0.0       +0.2
======================================  ===========  ========  ========

Hold at FF is now better than release 1.1's. Setup at SS is the SRAM
read of lane 3's descriptors to ``put_data[63]``, a path that the patch
does not touch, 0.7 ps short of release 1.1 after the timing ECO stage's
swaps; hold at SS (``g_port[0]`` scan input) is 0.6 ps short. Neither was
traced further.

======================================  ===========  ===========
Figure                                  release 1.1  run 14
======================================  ===========  ===========
Placed cells                            76,002       76,174
Cell area (um2)                         11,213.7     11,230.2
Wire (um)                               613,602      620,479
Power at the workload (mW)              102.13       102.14
Hold buffers                            1,613        1,613
======================================  ===========  ===========

What stays open
---------------

- ``routing`` (76 markers) and ``drc`` (2), all between a routed and a
  held net (above).
- ``electrical``: ``mbist_mode`` without its port buffer, fixed in the
  patch script since, not routed.
- The ECO stage takes half the time of a full detailed route.
- Setup at SS and hold at SS are 0.7 and 0.6 ps short of release 1.1's.
- No clean ``make THREADS=8 signoff`` from an empty build folder.

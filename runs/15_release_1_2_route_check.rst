Run 15: release 1.2, the ECO route checked and repaired with every net regular
==============================================================================

.. image:: 15_release_1_2_route_check.png

The ECO's database after fill, the patch's cells marked (``make
eco-picture``).

What was run
------------

The start was release 1.1's database as run 12 rebuilt it, the same as
for runs 13 and 14. On it, at eight threads:

- ``make THREADS=8 eco-views`` from 02:38 UTC with the port buffer fix of
  02b4d00 and the first form of the route check. The two routing rounds
  ran to the end, and the run was stopped twice in its first repair round
  (below).
- ``eco/route.sh build/huila_sre_eco 8`` with
  ``ECO_ROUTE_START_ROUND=check`` at b1151a7 from 05:02, on the released
  database of those two rounds, after the route scripts' stamp was renewed
  with ``make build/huila_sre_eco/5_2_detail_route.sha``. It ran the check
  and three repair rounds.
- ``make THREADS=8 eco-views`` (timing ECO stage, fill, GDS and views),
  then ``make signoff-checks SIGNOFF_FLAGS=--record`` at b1151a7 with the
  testbench of 2792cf4.

CI ran at b1151a7 in a fresh clone with an empty HOME beside the route: 8
passed, 0 failed in 923 s.

This is still not the clean release run (one ``make THREADS=8 signoff``
from an empty build folder, alone on the machine).

Why sign-off saw markers that the router did not
------------------------------------------------

The held nets are special nets while the router runs, and a probe with
the router's checker (``drt::check_drc`` on a 5 um box of run 14's
database, scratch scripts) shows that it does not report the M2 corner
spacing between ``_002905_`` (held) and ``net7396`` when ``_002905_`` is
given as special wires, whether their rectangles are drawn with the
default end extension or truncated exactly to the routed shapes. With
both nets regular the marker is reported. Obstructions drawn shape by
shape (run 14) catch most such corners, but not all.

So the route is now checked after the release, when every net is regular
again. ``eco/route_check.py`` lists the 20 um tiles (with a margin of
1 um) that hold a shape of a net just routed, and ``eco/route_check.tcl``
runs ``drt::check_drc`` on each, in four sessions of two threads. A marker
between two nets of which one was just routed names both nets for a
repair round. On run 14's database the check found 81 such markers, and
its list of nets held both nets of every one of the 56 pairs that
sign-off's routing check had reported there. A report line that it
cannot parse stops it (seen with a line added to a report, and with an
unknown source).

A repair round holds every net except those named, from the released
database, gives a named held net back the guides of the patched
database, and routes in up to 20 iterations. The check then reads the
tiles around the nets of that round, and the round is kept only if it
leaves fewer markers than before.

Two stops on the way
--------------------

The first form of the repair round required the router to end with no
violation and ran 64 iterations. Its first round, on 122 nets, was stuck
at 6 end-of-line keep-out violations on M2 from its 5th iteration and
had reached its 43rd after 34 minutes. It was stopped, and the check
became the judge of a round, since the router can end on violations
against obstructions that the real outline does not have.

The second start from the check reused ``held.txt``, which the stopped
round had rewritten, to decide which named nets could be routed again,
so it named only 61 of the 122 nets (none of the held ones). It was
stopped in its hold. The check now writes the list of every regular net
with a routed wire and names from that.

ECO route
---------

The patch, with the port buffer fix, as in run 14 apart from it::

  Patch: 239 cells added, 114 pins moved, 71 cells removed
  Input port loads placed behind the port buffer: 1
  Nets to route again: 649

The two routing rounds, from the patched database::

  New cells: 243; nets to route: 1274 (649 listed, 625 more with a wire over a new cell)
  Obstructions: 501635 from the held shapes near 28198 guides of the nets to route
  round 1: 12 violations; 2,059 s, 24.6 GB
  round 2: 0 violations; 1,822 s, 24.5 GB
  Released nets: 76402, routed wires changed: 0

The check and the repair rounds (``logs/5_2_detail_route.log``)::

  == ECO route check 0: 92 markers, 122 nets named
  == ECO route repair round 1: the router ended with 6 violations     2,531 s, 17.5 GB
  == ECO route check 1: 22 markers, 29 nets named (before the round: 92)
  == ECO route repair round 2: the router ended with 0 violations       742 s,  7.8 GB
  == ECO route check 2: 7 markers, 13 nets named (before the round: 22)
  == ECO route repair round 3: the router ended with 0 violations       606 s,  6.8 GB
  == ECO route check 3: 2 markers, 4 nets named (before the round: 7)
  == ECO route: 2 markers left after 3 repair rounds kept
  ECO route (from the check) elapsed 5296.08 s

Every release put each held net back unchanged (77,664 in the last). The
two markers left are M2 corner spacing, ``_021660_`` (held) against
``net5940`` at (70.24, 44.91) um and ``_029451_`` (held) against
``net8870`` at (81.26, 58.21) um, each routed again in round 3.

Timing ECO stage::

  Before the ECO: worst setup slack -75.2 ps, worst hold slack -0.3 ps
  Swapped the threshold flavour of 14 cells
  After the ECO: worst setup slack 2.4 ps, worst hold slack 0.1 ps
  elapsed 180.26 s, peak 2400956 KB

ECO stage time and memory: patch and global route 71 s, the two rounds
4,029 s, the check and repair rounds 5,296 s, timing ECO 180 s, fill
16 s, 9,600 s or so in all at 24.6 GB peak, against 8,943 s at 30.7 GB
for release 1.1's whole detailed route. The target is missed by more than
before. Round 2 routes every net of round 1 again from the patched
database for 12 violations, and repair round 1 spent 10 minutes in each of
its first two iterations on 122 nets; both are where the time can be won.

Sign-off of the ECO's database
------------------------------

``signoff run signoff/huila_sre_eco.toml --record``::

  PASS  size, structure, design, placement, bench (15 of 15), equiv (6 of 6),
        coverage, frozen (7 of 7), lvs, grid, parasitics, corners,
        slack (54 of 54), gatesim (24 of 24), crossings, power, macros,
        mutants, ir, exceptions, constrained, clocks, sdc, rtl, goals
  OPEN  electrical   16 of 19 items passed
        fail slew/func/SS: 18 pins over; worst eco_sat_152/A 0.3277 ns (at most 0.32)
        (the same in mbist and shift)
  FAIL  drc          3 of 4 items passed
        fail pending/*: nothing fails under the pending row huila_sre_eco:drc: remove the row
  OPEN  routing      5 of 6 items passed
        fail rules/Corner_Spacing/M2: 2 ...: _021660_ and net5940 at 70.249 44.919 um,
        _029451_ and net8870 at 81.266 58.221 um
  SIGNOFF FAIL huila_sre_eco (not signed off): 26 passed; failed: drc; open: routing, electrical

``drc`` fails only because the deck now finds nothing under its pending
row, which is removed. ``routing`` reports exactly the two markers that
the route check left. ``port_buffers`` passes: ``eco_sat_217/B`` sits on
the output of ``hold11545``.

The slew miss is new. ``_012978_`` is the QN output of the bank 1 reset
register (an ``SDFHx1`` of the SLVT flavour), to which the patch adds 14
loads. It has 17 loads on 71 um of wire, against 3 loads on 33 um in
release 1.1. Run 14 met the limit on its own route of the same net.
``eco/patch.tcl`` buffers the nets that a new cell drives with more than
12 loads, but not a start driver that the patch loads past that. Buffering
the new loads of such a net is the next fix; it was not made in this run.

``frozen``: cells added 243, removed 71 (all under ``except``), resized 6,
moved 0, nets rerouted 1,350 (1,292 in run 14, the repair rounds routing
the held nets that they name). ``mutants``: the same survivors as in run
14 (4, 8 and 26 of the whole draw, 109 of the control draw).

Own checks on the ECO's database (``make signoff-checks``): floorplan
PASS; SLVT 6.24% of 76,174 cells, and the 1% probe fails as it must;
views and abstract PASS, and the bad views fail as they must; hold buffers
1,613 (limit 2,000), and the probe at 100 fails; ``eco-patch-bad`` fails
as it must; SCAN SHIFT PASS (16 chains, 13,386 flip-flops); FOUR STATE
PASS; SATURATION PASS; clock insertion 217.8 to 430.3 ps at SS and 118.9
to 255.0 ps at FF.

Before and after
----------------

======================================  ===========  ========  ========
Slack (ps)                              release 1.1  run 14    run 15
======================================  ===========  ========  ========
Setup, ``func``/``mbist``, SS           +3.2         +2.5      +2.4
Setup, ``shift``, SS                    +7,047.7     +7,030.5  +7,028.8
Hold, every mode, SS                    +11.9        +11.3     +11.7
Setup, ``func``/``mbist``, FF           +271.6       +260.7    +257.6
Setup, ``shift``, FF                    +7,727.9     +7,711.3  +7,710.7
Hold, ``func``/``shift``, FF            +0.12        +0.2      +0.1
======================================  ===========  ========  ========

Setup at SS is again the SRAM read of lane 3's descriptors to
``put_data[63]``, which the patch does not touch. Hold at FF is
``u_cfg.desc_low[21]`` into lane 3's descriptor SRAM (+0.08 ps in
sign-off's figures, against +0.12 ps in release 1.1). Neither was traced
further.

======================================  ===========  ========  ========
Figure                                  release 1.1  run 14    run 15
======================================  ===========  ========  ========
Placed cells                            76,002       76,174    76,174
Cell area (um2)                         11,213.7     11,230.2  11,230
Wire (um)                               613,602      620,479   620,488
Power at the workload (mW)              102.13       102.14    102.14
Hold buffers                            1,613        1,613     1,613
ECO stage (s)                           -            4,559     about 9,600
======================================  ===========  ========  ========

What stays open
---------------

- ``electrical``: slew at SS on ``_012978_`` (above).
- ``routing``: 2 M2 corner spacing markers. A fourth repair round, or a
  check of each round's own tiles until none is left, is the next step.
- The ECO stage now takes longer than a full detailed route.
- Setup at SS (+2.4 ps) and hold at FF (+0.08 ps) are short of release
  1.1's +3.2 and +0.12 ps.
- The route of this run was resumed by hand at its check (above), and
  no clean ``make THREADS=8 signoff`` from an empty build folder has run.

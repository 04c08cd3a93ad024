Run 13: release 1.2, the ECO route with every other net held
=============================================================

.. image:: 13_release_1_2_eco.png

The ECO's database after fill, the patch's cells marked (``make
eco-picture``).

What was run
------------

Release 1.1's database as run 12 rebuilt it (``make THREADS=8 signoff``
in a fresh clone at 544da00, whose stages have not changed since) was the
start. On it, with the commit of this record, at eight threads:

- ``eco/patch.tcl`` (patch, placement of the new cells, incremental global
  route), then ``eco/route.sh`` (detailed route of the patched nets with
  every other net held, below) in rounds; round 1 under ``make``, round 2
  resumed by hand with ``ECO_ROUTE_START_ROUND=2`` after round 1 had
  stopped in the router's last write (below);
- ``make THREADS=8 eco-views``: release 1.1's timing ECO stage and fill on
  the result, GDS, SPEF and every hand-off view;
- ``make signoff-checks`` (without ``--record``): ``signoff run
  signoff/huila_sre_eco.toml`` whole, beside the project's own checks on the
  ECO's database at four threads; ``signoff run`` and the scan checks were
  then run again by hand (below).

This is not the clean release run that the release asks for (one ``make
THREADS=8 signoff`` from an empty build folder, alone on the machine):
that takes about five hours on this machine and did not fit this session
after the route method changed. It stays open (README, Release 1.2).

Why run 12 stopped
------------------

Run 12's detailed route stopped in its third pass with DRT-1231 on
``g_lane[2].u_lane.put_data[133]$_DFF_P_/SE``. Read from release 1.1's
routed database (scratch scripts, not committed): the pin has two M1 ends
joined by an M2 shape from x = 136.777 to 137.795 um; its preferred access
point is at the right end (x = 137.781 um), and its routed wire is an M2
wire that ends on the pin's M2 shape at the left end (x = 136.791 um). The
router's cells are 0.57 um wide, and its third pass works in regions of
seven cells offset by five, so one region boundary lies at cell 240, x =
136.800 um, between the two. In a pass after the first, the router finds a
net's pins from the ends of its existing wires inside the region, and then
keeps only the access points inside the region (``initNet_term_helper`` in
the router's source, read from the public repository); with none left, it
stops with that error. The first two passes put no boundary there, which
fits the stop in the third. Pin access on the start database and on the
patched one gave the same preferred access points for all but 10 of
284,252 pins, all next to new cells, so the patch did not cause it: any
net whose wire joins a pin away from its access points, across such a
boundary, stops the router once it reroutes from an existing route.

The route method
----------------

``eco/route.sh`` routes only the nets of the change and holds every other
net's wires (*Plan of huila-sre*, section Engineering changes):

- ``eco/hold_wires.py hold`` copies each held net's routed wire into
  special wires of the same net, drops its route guides and its pins'
  stored access points, and makes it a special net. The router reads
  special wires as fixed shapes: it checks the new wires against them but
  neither moves nor reconnects them.
- Routed again are the 645 nets that the patch touches, and the nets with
  a wire on M1 or M2 (or a via between them) over a new cell widened by
  0.1 um, since such a wire can cover the new cell's pins: 611 of them.
- A round that ends with violations names the nets involved; the held
  ones among them are routed again in the next round, from the patched
  database.
- ``hold_wires.py release`` drops the copies and fails unless every held
  net's routed wire is exactly as it was (a digest of its shapes).

A first try without the 611 nets (routing only the 645) stalled at 20
violations, 14 of them M2 shorts, after six passes; it was stopped.

Round 1 (1,256 nets, 76,417 held; 20 passes): pin access 5 min 33 s, then
1,830, 197, 134 and 10 violations after the first four passes and 3 from
the fifth on, all three ``Lef58EolKeepOut`` on M2 between ``_021755_``
(held) and ``net7756``. The router then stopped with a segmentation fault
in ``dbITerm::setAccessPoint`` while writing its results (1,605 s, 17.0 GB
peak). ``pin_access`` alone on the held database stopped the same way, and
with the held pins' stored access points dropped it wrote its results: the
router carries the stored access points of pins that it no longer gives
access to and cannot write them back. ``hold_wires.py`` now drops them.

Round 2 (``_021755_`` routed too: 1,257 nets, 76,416 held; 20 passes at
most): pin access 8 min 41 s, then 1,792, 198, 100, 7, 6, 6 and 0
violations; no antenna violation (``Found 0 net violations``, ``Found 0
pin violations``); 23,890 um of new wire and 33,635 vias on the routed
nets. Its first run put the held wires back and the release check failed
on every one of the 76,416 held nets: the router had dropped the routed
wire of each special net that it read, so the check did what it is for.
``hold_wires.py`` now detaches the routed wire from the held net while the
router runs and attaches it again after; round 2 was run again with that::

  Held nets: 76416, with 635944 wire shapes, 811928 tech vias, 0 generated vias
  [INFO DRT-0199]   Number of violations = 0.
  elapsed 2509.86 s, peak 16032692 KB          (the router; CI ran beside it)
  Released nets: 76416, routed wires changed: 0
  == ECO route: 1257 nets routed in round 2

In a run from an empty folder, round 1 ends with the same three
violations (the write that stopped it no longer fails) and round 2
follows.

Timing ECO stage, fill and views
--------------------------------

Release 1.1's own stage (``flow/eco.tcl``) on the ECO's routed database::

  Before the ECO: worst setup slack -205.1 ps, worst hold slack -0.4 ps
  Swapped the threshold flavour of 48 cells
  After the ECO: worst setup slack 1.0 ps, worst hold slack 0.0 ps
  elapsed 169.43 s, peak 2344560 KB

The setup miss before it is the memory test start cancel: the patch
drives ``eco_sat_net_221`` (35 loads in the three memory test controllers,
spread over 125 um) from one new ``NOR2x1``, where release 1.1 had placement
repair buffers on the start nets that the patch removes with the cells
they served. Its slew at SS is 766 ps on the extracted wires against the
limit of 320 ps (read with ``report_check_types -max_slew`` on the routed
ECO database before the timing ECO; a scratch read). The flavour swaps
brought setup back to +1.0 ps but cannot change a slew of that size, so
the ECO's database misses the slew limit (sign-off below).

Fill took 15.00 s, the GDS 49.06 s and the views 743 s in all.

ECO stage time and memory
-------------------------

From release 1.1's routed database to the GDS, at eight threads, the
stages of a run from an empty folder as this run measured them: patch
and global route 51 s, route round 1 52 + 1,605 s, round 2 32 + 2,510 +
24 s, timing ECO 169 s, fill 15 s, GDS 49 s: 4,507 s in all, at 17.0 GB
peak (the router). Release 1.1's whole detailed route took 8,943 s at
30.7 GB on this machine (run 12). The ECO stage takes half the time of a
full detailed route; the target of well under it is missed. Each round
runs pin access over all 84,000 cells and three passes over every region
of the die, whatever the number of nets (5.5 to 8.7 min and 6.5 to 12 min
each here), and the route needs two rounds.

Sign-off of the ECO's database
------------------------------

``signoff run signoff/huila_sre_eco.toml`` (run by hand after ``make
signoff-checks`` had started it without ``build/eco/design.json``, which
``make eco-views`` does not write: every check then stopped on the missing
file. ``make signoff-checks`` now runs ``make eco-src`` first)::

  PASS  size, structure, design, bench (15 of 15), equiv (6 of 6),
        placement, coverage, frozen (7 of 7), grid, crossings, gatesim (24 of 24),
        macros, parasitics, slack (54 of 54), corners, lvs, power, mutants,
        ir, exceptions, constrained, clocks, sdc, rtl
  FAIL  electrical   0 of 19 items passed
        fail slew/func/SS: 35 pins over; worst _111884_/A 0.5603 ns (at most 0.32)
        fail capacitance/func/SS: 1 pins over; worst eco_sat_221/Y 47.78 fF (at most 46.08)
  FAIL  drc          3 of 6 items passed
        fail rule/M2.S.6: 12 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (102.62, 14.37) ...
        fail rule/M3.S.6: 38 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (101.51, 12.28) ...
        fail rule/M4.S.2: 2 of 'Min. horizontal spacing between M4 : 40nm' at (129.92, 87.80) ...
        note: the deck ran on 80 of the die's 400 windows

  FAIL  routing      5 of 16 items passed
        fail rules/Corner_Spacing/M2: 82 ... _000161_ and _054698_ at 121.169 25.479 um ...
        fail rules/Corner_Spacing/M3: 134 ...
        fail rules/Corner_Spacing/M4: 7, M5: 1; Lef58EolKeepOut M2: 9, M4: 15, M5: 6;
        Lef58SpacingEndOfLine M2: 2 (and more in the routing report)
  PASS  goals        11 of 11 items passed
        note: nets_rerouted = 1272, with no bound
  ERROR record       runs/signoff.csv has no row for huila_sre_eco
  SIGNOFF FAIL huila_sre_eco (not signed off): 26 passed; failed: routing, drc, electrical, record

``frozen`` figures: cells added 239, removed 71 (all under ``except``),
resized 39 (the timing ECO stage's flavour swaps on start cells), moved 0,
nets rerouted 1,272 (the 1,257 routed nets and, counted by ``frozen``,
nets whose wires differ for other reasons, not traced). ``equiv`` proves
the ECO's database against the patched synthesis at every register.

The DRC markers lie where the new cells are (x 91 to 108 um, y 10 to 50
um, and one pair at 130, 88 um), and ``routing`` names the pairs of nets:
corner spacing and end-of-line keep-out between two nets, for instance
``_009558_`` and ``eco_sat_net_189``. The router ended with no violation,
so either it does not apply these rules between a routed net and a
special wire, or the special wires it saw differ from the routed wires
put back (they were copied from the routed wire's path shapes, and a
shape that the copy misses would let a new wire come too close). Which
one was not traced in this run. Of the 262 pairs in sign-off's routing
report, 231 are one held net and one routed net, 25 one routed net and a
net found in neither list, 2 one held net and such a net, and 4 two such
nets (names that the lists spell with escaped brackets; read against
``held.txt`` and ``routed.txt`` with a scratch script), so the markers are
where new wires meet held ones.

Own checks on the ECO's database (``make signoff-checks``, four threads):
floorplan PASS; SLVT 6.24% of 76,170 cells (limit 28%), and the 1% probe
fails as it must; views and abstract PASS (8 and 3 checks), and the bad
views fail as they must; hold buffers 1,613 (limit 2,000), and the probe at
100 fails as it must; ``eco-patch-bad`` fails as it must;
``saturation-sim`` SATURATION PASS; clock report: insertion delay 217.5 to
429.9 ps at SS, 118.7 to 254.8 ps at FF, skew 212.5 and 136.1 ps. Scan
shift and four-state stopped first on a missing scan chain listing, which
the ECO's folder did not link from release 1.1's (``make eco`` links it
now; the ECO adds no flip-flop); run again after: SCAN SHIFT PASS (16 chains, 13,386 flip-flops) and
FOUR STATE PASS (14 control outputs known in all 613 cycles checked).

Before and after
----------------

Worst paths (``make worst-paths``; run 11 for release 1.1):

======================================  ===========  ===========
Slack (ps)                              release 1.1  release 1.2
======================================  ===========  ===========
Setup, ``func``/``mbist``, SS           +3.2         +2.4
Setup, ``shift``, SS                    +7,047.7     +7,035.1
Hold, every mode, SS                    +11.9        +11.9
Setup, ``func``/``mbist``, FF           +271.6       +243.9
Setup, ``shift``, FF                    +7,727.9     +7,719.0
Hold, ``func``/``shift``, FF            +0.12        0.0
======================================  ===========  ===========

Setup at SS is the SRAM read of lane 3's descriptors to
``put_data[63]``, and hold at FF ``u_cfg.desc_low[21]`` to that SRAM's
write data, both as in release 1.1 and neither in the patch; they moved
with the timing ECO stage's 48 flavour swaps and the rerouted nets, which
was not traced further. Setup at FF is now ``mbist_mode`` to
``u_mbist_c.element[0]``, through the memory test start cancel.

Design figures (``signoff run``; release 1.1 from run 11):

======================================  ===========  ===========
Figure                                  release 1.1  release 1.2
======================================  ===========  ===========
Placed cells                            76,002       76,170
Cell area (um2)                         11,213.7     11,230
Wire (um)                               613,602      620,320
Power at the workload (mW)              102.13       102.14
Hold buffers (cts, global route, ECO)   1,613        1,613
ECO stage, routed database to GDS       -            4,507 s, 17.0 GB
Full detailed route, same machine       8,943 s      -
======================================  ===========  ===========

What stays open
---------------

- ``electrical``: one net of the patch, driven by one ``NOR2x1``, misses
  the slew and capacitance limits. ``eco/patch.tcl`` now (commit after
  this record) buffers a net that a new cell drives with more than 12
  loads; on the patched, placed database its slew misses are gone in a
  placement estimate (worst setup -72.5 ps in that estimate, against
  -245.9 ps without the buffers and -12.7 ps for release 1.1's database),
  but it has not been routed or signed off.
- ``drc`` and ``routing``: 52 DRC markers, and at least 256 markers in
  11 failing items of ``routing``, in the ECO's region between pairs of nets (above), not traced.
- ``record``: ``runs/signoff.csv`` has no row for ``huila_sre_eco``; it
  is written by a passing run with ``--record``.
- The ECO stage takes half of a full detailed route.
- Setup and hold are not all as good as release 1.1's (table above).
- No clean ``make THREADS=8 signoff`` from an empty build folder has run
  on this route method; ``runs/signoff.csv`` is not renewed.

Run 12: release 1.2 candidate, stopped in the ECO's detailed route
==================================================================

No layout picture: the run wrote no ECO database to draw (below).

What was run
------------

``make THREADS=8 signoff SIGNOFF_FLAGS=--record`` in a fresh clone at
commit 544da00, whose ``build/`` was a link to an empty folder, with no
other job on the machine, from 09:02 UTC. The machine was not the one of
run 11: each stage took 1.3 to 1.8 times as long. At about 12:50, with the
ECO's detailed route running, the outer ``make`` was stopped so that its serial
tail (``signoff run``, then each own check in turn) could be replaced by
``make signoff-checks`` of commit 0b94810, which runs both side by side;
the inner ``make eco-views`` went on. It stopped at 14:10 with an error in
the ECO's detailed route, so neither tail ran.

Release 1.1 rebuilt
-------------------

Every stage of release 1.1 printed the same figures as in run 11 (``make``
rebuilds it exactly at eight threads). Stage times from the stage logs::

  3_1_global_place.log:elapsed 1082.92 s, peak 1903024 KB   (run 11: 606.26 s)
  4_1_cts.log:elapsed 652.99 s, peak 1932584 KB            (run 11: 405.52 s)
  5_1_global_route.log:elapsed 966.20 s, peak 3069940 KB   (run 11: 577.50 s)
  5_2_detail_route.log:elapsed 8942.84 s, peak 30650364 KB (run 11: 5391.87 s)
  5_3_eco.log:elapsed 192.33 s, peak 2261604 KB            (run 11: 151.07 s)

with, as in run 11::

  Pass 3, 84 delay cells in all: gated registers -16.4 to 10.0 ps at SS, -2.9 to 10.3 ps at FF early, 148 gates
  [INFO RSZ-0032] Inserted 1101 hold buffers.     (clock tree stage)
  worst slack max 0.22
  worst slack min 6.01
  [INFO RSZ-0032] Inserted 512 hold buffers.      (global route stage)
  Total wire length = 613602 um.                  (detailed route, 0 violations)
  Before the ECO: worst setup slack -6.2 ps, worst hold slack -5.1 ps
  Swapped the threshold flavour of 7 cells
  After the ECO: worst setup slack 3.2 ps, worst hold slack 0.1 ps

ECO patch
---------

Synthesis of the patched RTL, then ``eco/functional_patch.py`` on the
release 1.1 database's netlist (``build/huila_sre_eco/logs/patch.log``)::

  Cells added: 239, cells removed: 71, pins moved: 114
  Patched netlist equals the new one at all 13386 registers on 4096 fresh patterns
  elapsed 33.20 s, peak 455692 KB

The same figures as the patch made before this run from the committed
scripts, so the patch is repeatable.

ECO route
---------

``eco/patch.tcl`` applied the patch, legalized the new cells with every
start cell locked and removed the wires of the touched nets::

  Patch: 239 cells added, 114 pins moved, 71 cells removed
  Nets dropped: 71
  Total Placement Failures:          0
  max displacement            7.6 u
  Nets to route again: 645

Detailed routing then worked over the whole die: its pin access took
6 min 56 s, iteration 0 took 43 min 29 s and left 2,656 violations and
620,336 um of wire (6.7 mm more than the start), iteration 1 left 970.
In iteration 2 it stopped::

  [ERROR DRT-1231] Pin g_lane\[2\].u_lane.put_data\[133\]$_DFF_P_/SE does not have access point
  Error: patch.tcl, 169 DRT-1231
  elapsed 5738.48 s, peak 32479224 KB

The flip-flop and its four nets (``CLK``, ``D``, ``SE``, ``SI``) are not in
the patch (read from ``patch.txt`` against the start netlist). The patch and legalization, repeated without
routing on the same start database, put the nearest new cell (an
``OR2x2``) 43 um from the flip-flop, which sits in the top rows of lane 2
beside the output buffers of the put pins; so no new cell took its access
points. Pin access found 489 unique patterns over 5,119 pins, against
483 over 5,085 in release 1.1's route, and in the start database each
signal pin of the flip-flop, ``SE`` included, has one preferred access
point (read with ``getPrefAccessPoints``). After the run,
``pin_access`` on the patched and legalized database (the patch and
legalization repeated, no routing) also gave that ``SE`` pin one preferred
access point, so neither the placement nor pin access on the placed
cells removes it; what takes it inside the detailed route is not traced.
These two reads were made with scratch scripts that are not committed.

What the figures show is that the router did not limit
itself to the 645 touched nets: it read guides for every net, iterated
over every region of the die and lengthened the wire by 6.7 mm, so the
ECO stage took 64% of the time of the whole detailed route of release 1.1
on the same machine, at more memory (32.5 GB against 30.7 GB).

Not run
-------

The timing ECO and fill on the ECO's database, its GDS and views, ``signoff
run signoff/huila_sre_eco.toml`` and the own checks on the ECO's database.
``runs/signoff.csv`` is not renewed.

What stays open
---------------

- The ECO's detailed route stops with DRT-1231, and it reroutes far more
  than the touched nets. Release 1.2 has no routed database.
- The ECO stage's time and memory are not well under a full detailed route
  (above).

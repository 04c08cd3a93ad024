Run 10: release 1.1 candidate
=============================

.. image:: 10_release_1_1.png
   :width: 400

What was run
------------

``make THREADS=8 signoff SIGNOFF_FLAGS=--record`` in a fresh clone at
commit 015aa44, whose ``build/`` was a link to an empty folder, with no
other job on the machine, from 23:45 UTC. The RTL is that of commit
b25ff7b. The commit holds the scan chains by clock gate, the balancing of
the clock gates at both corners and the hold margins of 2 ps after the
clock tree and 6 ps after global route (run 09).

The target did not finish. Every stage through detailed routing ran, but
the ECO stage found the routed design missing setup and hold and stopped
with a segmentation fault in OpenSTA (``Signal 11`` in
``PathExpanded::expand`` under ``getProperty``), so nothing after it ran.
Release 1.0 had needed no ECO, and this was the first time the flavour
loop ran with more than one failing path. Two fixes followed, each
committed before it ran:

- 53e4c87: the ECO lists the cells of every failing path before it swaps
  any, because a swap leaves the later path objects of the same query
  stale, and a swap stands where the other kind's worst slack stays at or
  above zero or above its value before (the loop required zero, which a
  design missing both at once never meets).
- 64cc898: a net whose slew misses its limit gets a faster flavour of its
  driver, where hold allows, after ``signoff run`` on the database of the
  first fix failed ``electrical`` at FF.

The same clone was then brought to commit 8b588ad and the run went on
from its routed database: ``make THREADS=8 build/huila_sre/final.gds views``, which
reran the ECO stage and what follows it (the earlier stages' inputs were
unchanged in content, so make kept them), then ``signoff run
signoff/huila_sre.toml --out build/signoff_full --record`` and each own
check of ``make signoff``. This is not one uninterrupted ``make signoff``
from an empty folder, which release 1.1 needs.

Stage times from the stage logs (eight threads)::

  3_1_global_place.log:elapsed 687.15 s, peak 1902656 KB
  4_1_cts.log:elapsed 384.85 s, peak 1918996 KB
  5_1_global_route.log:elapsed 594.84 s, peak 3070456 KB
  5_2_detail_route.log:elapsed 5281.69 s, peak 30885348 KB
  5_3_eco.log:elapsed 115.85 s, peak 2262060 KB (the rerun at 64cc898)

The clock tree stage printed::

  Tree as built: gated registers -16.4 to 46.5 ps at SS, -0.4 to 25.4 ps at FF early, 148 gates
    BUFx2 SL delay cell: 22.7 ps at SS, 11.2 ps at FF
    BUFx2 L delay cell: 27.6 ps at SS, 12.8 ps at FF
    BUFx2 R delay cell: 35.5 ps at SS, 15.5 ps at FF
  Pass 3, 84 delay cells in all: gated registers -16.4 to 10.0 ps at SS, -2.9 to 10.3 ps at FF early, 148 gates
  [INFO RSZ-0046] Found 818 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 1101 hold buffers.

and global route, with no overflow::

  [INFO RSZ-0046] Found 516 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 512 hold buffers.
  worst slack max 0.92
  worst slack min 6.01

The ECO stage (rerun at 64cc898) printed::

  Before the ECO: worst setup slack -11.7 ps, worst hold slack -4.5 ps
  Slew: place8148 from BUFx10_ASAP7_75t_L to BUFx10_ASAP7_75t_SL
  Swapped the threshold flavour of 11 cells
  After the ECO: worst setup slack 7.4 ps, worst hold slack 0.4 ps
  _095443_/B                            320.00  329.70   -9.70 (VIOLATED)

The setup misses were two ``put_data`` registers of lane 1 behind its
descriptor SRAM read (-11.69 and -1.35 ps), the path that bounds setup in
release 1.0 too; the hold misses, two ``put_valid`` SI pins and three
SRAM data inputs (-4.54 to -0.61 ps). Detailed routing took 5,282 s at a
peak of 30.9 GB, against 4,781 s and 31.5 GB in run 08, with a routed wire
length of 613,428 um against 595,049 um. The stitch by clock gate
lengthened the scan links and the global route wire by 2.1%, and the
route ended 3.1% longer.

Hold buffers
------------

``make hold-buffers`` on ``final.odb`` printed ``HOLD BUFFERS PASS: 1613
hold buffers, limit 2000``, and ``make hold-buffers-bad`` failed at a limit
of 100, as it must. Against the rebuild of release 1.0 (run 09):

.. list-table::
   :header-rows: 1

   * - 
     - Release 1.0 (run 09 rebuild)
     - Run 10
   * - After the clock tree
     - 6,617
     - 1,101
   * - After global route
     - 305
     - 512
   * - In the ECO stage
     - 0
     - 0
   * - All
     - 6,922
     - 1,613
   * - On SI pins
     - 6,100
     - 991
   * - At port buffers and D pins (input ports)
     - 633
     - 518
   * - At logic cells, SE and SRAM pins
     - 189
     - 104

The scan links::

  Scan link                                    Links  Buffers  Buffered  Mean skew FF  Max skew FF
  Both on one leaf net                          6482        0         0             -            -
  Two leaves under one clock gate               1290        3         3        4.4 ps       6.6 ps
  Two leaves of the ungated register tree       3901      198       196        6.9 ps      32.2 ps
  A gated group and the register tree            262      350       214        3.0 ps      43.9 ps
  The groups of two different clock gates       1434      424       417        0.9 ps      31.6 ps
  From a scan_in port                             17       16

Buffered links between two gates: 102 inside one bank tile, 8 between two
tiles, 10 from a tile to the channel and 297 in the channel; between a
gated group and the register tree, 75, 55, 51 and 33; between two leaves
of the register tree, 137, 13, 19 and 27.


Own checks
----------

Each ran on ``final.odb`` and its views after the ECO rerun::

  FLOORPLAN CHECK PASS
  VT CHECK PASS: SLVT 6.18% of 75952 cells, limit 28.0%
  check-vt failed at a 1% limit, as it must
  SCAN SHIFT PASS: 16 chains, 13386 flip-flops
  FOUR STATE PASS: 14 control outputs known in all 613 cycles checked
  CLOCK insertion delay: mean 378.0 ps, earliest 209.0 ps (g_bank[4].u_bank.u_image.u_ram/clk), latest 421.5 ps (g_lane[0].u_lane.put_valid$_SDFFE_PN0P_/CLK)
  CLOCK insertion delay: mean 219.3 ps, earliest 113.8 ps (g_bank[4].u_bank.u_image.u_ram/clk), latest 249.7 ps (g_lane[0].u_lane.put_valid$_SDFFE_PN0P_/CLK)
  LEF CHECK PASS (8 checks)
  VIEWS CHECK PASS (3 checks)
  HOLD BUFFERS PASS: 1613 hold buffers, limit 2000

``check-views-bad`` and ``hold-buffers-bad`` failed on every faulty input,
as they must. The earliest clock pin is the image SRAM of bank 4, whose
clock buffer stands behind four delay cells sized at a guessed 60 ps each
(27.6 ps measured): it arrives at 209.0 ps at SS against the 376.1 ps that
the clock tree stage printed for it. Run 08 read 290.7 ps at its
earliest pin, the descriptor SRAM of lane 1.

Worst paths
-----------

``make worst-paths`` wrote the worst setup and hold path of each mode at
each corner (`10_worst_paths.rst <10_worst_paths.rst>`_, generated by
``scripts/worst_paths_excerpt.py``)::

  func, mbist  setup SS  +7.4 ps    lane 1 descriptor SRAM rd_out[1] to put_data[45]
  func, mbist  hold SS   +11.9 ps   a scan link into the base register file
  shift        setup SS  +7,007.8 ps from scan_en
  func, mbist  setup FF  +264.1 ps  sts_ready to the status clock gate's enable
  every mode   hold FF   +0.4 ps    bank 3 write_data[18] to its live SRAM's data input

The two reports read different parasitics. ``make worst-paths`` reads the
SPEF of ``make views``, one extraction by OpenROAD's ``extract_parasitics``
with the platform's ``rcx_patterns.rules`` and the via resistances of the
kit's technology LEF, loaded for both corners. Sign-off extracts afresh
with the same rules file after setting its own resistance on each cut
layer (17.2 ohm on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7, 6.3 on
V8 and V9), writes the same SPEF for SS, TT and FF, and times each mode
and corner in a session of its own. The via resistances are the likely
cause of the FF setup figures that differed in run 08 (+271.5 ps and
+273.1 ps); that was read from sign-off's extraction script, not measured
net by net.

Sign-off
--------

``signoff run signoff/huila_sre.toml --out build/signoff_full --record``
printed (its first attempt at 8b588ad stopped with ``SIGNOFF ERROR:
there are two lists of open items, tb/pending and signoff/pending; keep
one``, since the locked ``tb/pending`` is one such list; the slew row was
taken out again at fd11e8f)::

  FAIL  electrical   16 of 19 items passed, 479 s
  PASS  slack        54 of 54 items passed, 481 s
  PASS  routing      6 of 6 items passed, 1064 s
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL huila_sre (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The three failing items are ``slew/func/FF``, ``slew/mbist/FF`` and
``slew/shift/FF``: ``18 pins over; worst _095443_/B 0.3318 ns (at most
0.32)`` before the slew step of the ECO, the same 18 pins after it. They
are the inputs of NAND gates on ``net8148``, which ``place8148``, a
``BUFx10`` that placement repair added, drives to 82 loads. Release 1.0
had no such miss. The SLVT flavour of the driver took about 2 ps off in
the ECO's own timing (329.7 ps); a stronger driver or a split of the net
needs placement and routing, and was not tried in this session.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 08 (release 1.0)
     - Run 10
   * - Setup, ``func`` and ``mbist``, SS, TT, FF
     - +13.4, -, +273.1 ps
     - +7.4, +184.1, +272.5 ps
   * - Setup, ``shift``, SS
     - +7.02 ns
     - +7.02 ns
   * - Hold, SS, TT, FF
     - +15.7, +11.9, +5.6 ps
     - +11.9, +6.5, +0.45 ps
   * - Clock pin slew at TT, port register skew
     - 49.6 ps, 32.6 ps
     - 52.8 ps, 43.7 ps
   * - Mean clock arrival at the registers, SS and FF
     - 348, 203 ps
     - 354, 206 ps
   * - Placed cells, cell area (without macros)
     - 81,211, 11,588.9 um2
     - 75,952, 11,205.5 um2
   * - Hold buffers
     - 6,922
     - 1,613
   * - Power at the workload, TT; of it in the SRAMs
     - 102.07 mW; 85.45 mW
     - 102.13 mW; 85.45 mW
   * - Leakage at TT, standard cells and SRAMs (``scripts/report_leakage.tcl``; run 09 rebuild for release 1.0)
     - 109.2 uW and 2,062.4 uW
     - 109.1 uW and 2,062.4 uW
   * - Leakage in sign-off's power report
     - not kept
     - 2.19 mW
   * - Static drop, worst rail
     - 1.96% (13.7 mV)
     - 1.96% (13.7 mV)
   * - Wire, router and DRC violations
     - 595,049 um, 0, 0
     - 613,429 um, 0, 0
   * - Detailed route, time and peak memory
     - 4,781 s, 31.5 GB
     - 5,282 s, 30.9 GB
   * - Mutants, coverage
     - 27 of 30, 99.7% and 99.3%
     - 27 of 30 (90%), 20 of 20 in control

Power did not fall. The 5,309 hold buffers fewer are RVT ``BUFx2`` with
little leakage (0.485 uW for all 6,922 in the rebuild), and the
route is 18.4 mm longer, mostly in the scan links, which switch with the
functional QN nets. Sign-off read 102.13 mW against 102.07 mW. Setup at
SS fell from +13.4 ps to +7.4 ps and hold at FF from +5.6 ps to +0.45 ps,
both after the ECO's flavour swaps.

What stays open
---------------

- ``electrical``: slew at FF on 18 pins of one net, above. Sign-off fails,
  so this run does not make release 1.1.
- The run is not one uninterrupted ``make signoff`` from an empty folder:
  the ECO stage was fixed and rerun on the routed database of the same
  folder.
- Hold at FF is +0.45 ps and setup at SS +7.4 ps, both thinner than in
  release 1.0; the margin of 6 ps after global route left five hold misses
  of up to 4.5 ps for the ECO, more than the measurement of run 09
  predicted for endpoints under 10 ps.
- Power at the workload did not fall (above).
- ``runs/signoff.csv`` now holds this run's figures (written with
  ``--record``), for the next run to be compared with.

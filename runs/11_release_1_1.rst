Run 11: release 1.1
===================

.. image:: 11_release_1_1.png
   :width: 400

What was run
------------

``make THREADS=8 signoff SIGNOFF_FLAGS=--record`` in a fresh clone at
commit 699eb4d, whose ``build/`` was a link to an empty folder, with no
other job on the machine, from 03:23 to 06:16 UTC. It ran without a stop
and exited 0. The RTL is that of commit b25ff7b. Commit 699eb4d is the
candidate of run 10 with one change: global route repairs slew against 75%
of the limit (section Slew). Release 1.1 is this commit, 699eb4d.

Stage times from the stage logs (eight threads)::

  3_1_global_place.log:elapsed 606.26 s, peak 1902300 KB
  4_1_cts.log:elapsed 405.52 s, peak 1935780 KB
  5_1_global_route.log:elapsed 577.50 s, peak 3070276 KB
  5_2_detail_route.log:elapsed 5391.87 s, peak 31349636 KB
  5_3_eco.log:elapsed 151.07 s, peak 2261836 KB

The clock tree stage printed the same as in run 10::

  Tree as built: gated registers -16.4 to 46.5 ps at SS, -0.4 to 25.4 ps at FF early, 148 gates
    BUFx2 SL delay cell: 22.7 ps at SS, 11.2 ps at FF
    BUFx2 L delay cell: 27.6 ps at SS, 12.8 ps at FF
    BUFx2 R delay cell: 35.5 ps at SS, 15.5 ps at FF
  Pass 3, 84 delay cells in all: gated registers -16.4 to 10.0 ps at SS, -2.9 to 10.3 ps at FF early, 148 gates
  [INFO RSZ-0046] Found 818 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 1101 hold buffers.

and global route, which ended with no overflow::

  worst slack max -14.83
  worst slack min -3.00
  [INFO RSZ-0034] Found 40 slew violations.
  [INFO RSZ-0038] Inserted 73 buffers in 39 nets.
  [INFO RSZ-0046] Found 516 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 512 hold buffers.
  worst slack max 0.22
  worst slack min 6.01

Detailed routing ended with 0 violations and 613,602 um of wire. The ECO
stage printed::

  Before the ECO: worst setup slack -6.2 ps, worst hold slack -5.1 ps
  Swapped the threshold flavour of 7 cells
  After the ECO: worst setup slack 3.2 ps, worst hold slack 0.1 ps

The setup misses were two ``put_data`` registers of lane 1 behind its
descriptor SRAM read (-6.17 and -0.18 ps), the path that bounds setup in
every release; the hold misses, the ``put_valid`` SI pins of lanes 0 and
1, two data inputs of lane 3's descriptor SRAM and one of bank 3's live
SRAM (-5.10 to -0.46 ps). No net missed its slew limit, so the ECO's slew
step did nothing.

Slew
----

Run 10 failed ``electrical`` at FF on 18 NAND and OA inputs of one net
behind a ``BUFx10`` of 82 loads (0.330 ns against 0.32 ns). On run 10's
databases, slew at each input pin above 150 ps was read at global route
(the router's estimate) and on the final database (sign-off's SPEF of SS
and FF). Of 21,972 pins read on both, the extracted slew was at most 1.22
times the estimate for 99% and 1.42 times at most; for pins estimated at
225 to 275 ps, 1.24 times at most. The failing net was estimated at
267 ps and read 330 ps. Global route now repairs slew against 75% of the
limit (240 ps); on run 10's clock tree database that stage split 39 nets
with 73 buffers, left the worst estimate at 238 ps, and kept the same 512
hold buffers and the same slack at the estimate within 0.7 ps. This run
reproduced that stage exactly, and sign-off read a worst slew of
0.2761 ns at FF and 0.2945 ns at SS (run 10: 0.3297 and 0.3175 ns).

Hold buffers
------------

``make hold-buffers`` on ``final.odb`` printed ``HOLD BUFFERS PASS: 1613
hold buffers, limit 2000``, and ``make hold-buffers-bad`` failed at a
limit of 100, as it must. Against the rebuild of release 1.0 (run 09):

.. list-table::
   :header-rows: 1

   * - 
     - Release 1.0 (run 09 rebuild)
     - Run 11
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

The scan links, with the skew that the buffers pad at FF::

  Scan link between two flip-flops             Links  Buffers  Buffered Mean skew FF  Max skew FF
  Both on one leaf net                          6482        0         0            -            -
  Two leaves under one clock gate               1290        3         3       4.4 ps       6.6 ps
  Two leaves of the ungated register tree       3901      198       196       6.9 ps      32.2 ps
  A gated group and the register tree            262      350       214       3.0 ps      43.9 ps
  The groups of two different clock gates       1433      424       417       0.9 ps      31.6 ps
  From a scan_in port                             18       16

Buffered links between two gates: 102 inside one bank tile, 8 between two
tiles, 10 from a tile to the channel and 297 in the channel; between a
gated group and the register tree, 75, 55, 51 and 33; between two leaves
of the register tree, 137, 13, 19 and 27. The counts differ from run 10
by one link (1,433 against 1,434 between two gates, 18 against 17 from a
``scan_in`` port); the cause was not traced.

Own checks
----------

``make signoff`` ran each on ``final.odb`` and its views::

  FLOORPLAN CHECK PASS
  VT CHECK PASS: SLVT 6.17% of 76002 cells, limit 28.0%
  VT CHECK FAIL: SLVT 6.17% of 76002 cells, above 1.0%   (check-vt-bad, as it must)
  SCAN SHIFT PASS: 16 chains, 13386 flip-flops
  FOUR STATE PASS: 14 control outputs known in all 613 cycles checked
  CLOCK insertion delay: mean 378.3 ps, earliest 209.1 ps (g_bank[4].u_bank.u_image.u_ram/clk), latest 421.4 ps (g_lane[0].u_lane.put_valid$_SDFFE_PN0P_/CLK)
  CLOCK insertion delay: mean 219.5 ps, earliest 113.9 ps (g_bank[4].u_bank.u_image.u_ram/clk), latest 249.9 ps (g_lane[0].u_lane.put_valid$_SDFFE_PN0P_/CLK)
  LEF CHECK PASS (8 checks)
  VIEWS CHECK PASS (3 checks)
  HOLD BUFFERS PASS: 1613 hold buffers, limit 2000

``check-views-bad`` and ``hold-buffers-bad`` failed on every faulty input,
as they must.

Worst paths
-----------

``make worst-paths`` wrote the worst setup and hold path of each mode at
each corner. Within ``make signoff`` it gave +262.7 ps for setup at FF,
where sign-off read +271.6 ps, on the same path (``sts_ready`` to the
status clock gate's enable) with the same cell and wire delays. The
difference was the launch: the port budgets count from a register at the
mean clock arrival, which the constraints choose when they are read
(``at_mean_arrival``), and ``scripts/worst_paths.tcl`` read them before
the SPEF, so it chose a register on unannotated wires, at 227.8 ps against
sign-off's 218.9 ps. The script now reads the SPEF first; rerun on this
run's database after that change, it gives the figures below, equal to
sign-off's (`11_worst_paths.rst <11_worst_paths.rst>`_, generated by
``scripts/worst_paths_excerpt.py``)::

  func, mbist  setup SS  +3.2 ps     lane 1 descriptor SRAM rd_out[1] to put_data[45]
  func, mbist  hold SS   +11.9 ps    a scan link in event port 0
  shift        setup SS  +7,047.7 ps from scan_en
  func, mbist  setup FF  +271.6 ps   sts_ready to the status clock gate's enable
  func, shift  hold FF   +0.1 ps     a configuration register to lane 3's descriptor SRAM data input
  mbist        hold FF   +1.4 ps     a scan link into the base register file

Run 08's two FF setup figures (+271.5 ps and +273.1 ps) came from the same
cause, read from the scripts and not rerun. Both reports read the same
kind of parasitics: ``make worst-paths`` reads the SPEF of ``make views``,
one extraction by OpenROAD's ``extract_parasitics`` with the platform's
``rcx_patterns.rules``, loaded for one corner a session; sign-off extracts
afresh with the same rules file after setting its own resistance on each
cut layer (17.2 ohm on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7, 6.3
on V8 and V9), writes the same SPEF for SS, TT and FF, and times each mode
and corner in a session of its own. On this run the two agree on every
figure above to 0.1 ps.

The hand-off constraints of each mode (``make views``) are written by
``flow/write_timing_view.tcl``, which also reads the constraints before
the SPEF: they name ``_128836_/CLK`` as the reference register, where
sign-off chose ``g_bank[3].u_bank.scan_lane[0]$_SDFF_PN0_/CLK`` at SS;
the two registers' setup required times differ by 4.7 ps. This stays in
release 1.1's views. After the release the script reads the SPEF first
too; rerun on this run's database (``make check-views check-views-bad``
passing after it), the three mode constraints name sign-off's register,
and the SS and FF Liberty views are unchanged byte for byte.

Sign-off
--------

``signoff run signoff/huila_sre.toml --out build/signoff_full --record``
printed::

  PASS  electrical   19 of 19 items passed, 719 s
  PASS  slack        54 of 54 items passed, 725 s
  PASS  routing      6 of 6 items passed, 1432 s
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS huila_sre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 08 (release 1.0)
     - Run 11 (release 1.1)
   * - Setup, ``func`` and ``mbist``, SS, TT, FF
     - +13.4, -, +273.1 ps
     - +3.2, +181.2, +271.6 ps
   * - Setup, ``shift``, SS
     - +7.02 ns
     - +7.05 ns
   * - Hold, SS, TT, FF
     - +15.7, +11.9, +5.6 ps
     - +11.9, +6.3, +0.12 ps
   * - Worst slew at FF (limit 0.32 ns)
     - met
     - 0.276 ns
   * - Clock pin slew at TT, port register skew at SS
     - 49.6 ps, 32.6 ps
     - 51.8 ps, 43.2 ps
   * - Mean clock arrival at the registers, SS and FF
     - 348, 203 ps
     - 354, 206 ps
   * - Placed cells, cell area (without macros)
     - 81,211, 11,588.9 um2
     - 76,002, 11,213.7 um2
   * - Hold buffers
     - 6,922
     - 1,613
   * - Power at the workload, TT; of it in the SRAMs
     - 102.07 mW; 85.45 mW
     - 102.13 mW; 85.45 mW
   * - Leakage at TT, standard cells and SRAMs (``scripts/report_leakage.tcl``; run 09 rebuild for release 1.0)
     - 109.2 uW and 2,062.4 uW
     - 109.0 uW and 2,062.4 uW
   * - Leakage in sign-off's power report
     - not kept
     - 2.19 mW
   * - Static drop, worst rail
     - 1.96% (13.7 mV)
     - 1.96% (13.7 mV)
   * - Wire, router and DRC violations
     - 595,049 um, 0, 0
     - 613,603 um, 0, 0
   * - Detailed route, time and peak memory
     - 4,781 s, 31.5 GB
     - 5,392 s, 31.3 GB
   * - Mutants, coverage
     - 27 of 30, 99.7% and 99.3%
     - 27 of 30, 20 of 20 in control, 99.7% and 99.3%

The hold buffers fell by 5,309 and the cell area by 375 um2 (3.2%), and
leakage of the standard cells by 0.2%. Power at the workload did not
fall: the hold buffers that went are RVT ``BUFx2`` with little leakage
(0.485 uW for all 6,922 in the rebuild of release 1.0, 0.112 uW for the
1,613 here), and the route is 18.6 mm longer (3.1%), mostly in the scan
links by clock gate, which switch with the functional QN nets. Detailed
routing took 13% longer at about the same memory.

Setup at SS fell from +13.4 ps to +3.2 ps and hold at FF from +5.6 ps to
+0.12 ps, both after the ECO's flavour swaps. The design meets every
limit, with less room than release 1.0 had.

CI
--

``.ci/run`` in a fresh clone at commit 699eb4d, under ``env -i`` with an
empty HOME, after this run had ended: ``6 passed, 0 failed`` in 710 s.

What stays open
---------------

- Setup at SS (+3.2 ps) and hold at FF (+0.12 ps) are thin; the ECO
  stage closed misses of -6.2 ps and -5.1 ps on the routed design. The
  hold margin of 6 ps after global route rests on one measurement (run
  09).
- Power at the workload did not fall (above).
- Release 1.1's mode constraints in the views name a reference register
  chosen before the SPEF was read (above); fixed after the release, with
  no whole run since.
- ``runs/signoff.csv`` now holds this run's figures (written with
  ``--record``), for the next run to be compared with.

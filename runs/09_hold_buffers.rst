Run 09: where the hold buffers of release 1.0 come from
=========================================================

What was run
------------

- A rebuild of commit 71fe551, whose flow inputs equal those of release
  1.0 (commit 008cdc9), at eight threads in a second checkout with an
  empty build folder: ``make THREADS=8 build/huila_sre/5_3_eco.odb``,
  through detailed routing and the ECO stage. At a fixed thread count the
  flow repeats exactly, and this rebuild inserted the same 6,617 and 305
  hold buffers as run 08.
- ``scripts/hold_buffers.tcl`` on its clock tree and global route
  databases. The script finds hold buffers by their name and master, sorts
  them by the stage that added them and by the first pin that each chain
  of them reaches, and sorts the links between two scan flip-flops by the
  clock leaf nets and clock domains (the clock gate, or the ungated
  register tree) of the two flip-flops. Skews are early clock arrivals at
  FF, capture minus launch, on the placement estimate.
- Attempts of the new flow in the main checkout, from the rebuild's global
  placement (``3_1_global_place.odb``, which the changes do not touch)
  through the clock tree and global route stages, and two variants of the
  clock tree and global route stages in scratch folders. Each was judged
  there; none was routed in detail.

Release 1.0, rebuilt
--------------------

.. list-table::
   :header-rows: 1

   * - Sink of the buffer chain
     - After the clock tree
     - After global route
   * - SI pin of a scan flip-flop
     - 5,839
     - 6,100
   * - Port buffer (``BUFx4``)
     - 408
     - 438
   * - D pin of a flip-flop
     - 195
     - 195
   * - Logic cell
     - 140
     - 154
   * - SE pin, SRAM input pins
     - 1, 34
     - 1, 34
   * - All
     - 6,617
     - 6,922

.. list-table::
   :header-rows: 1

   * - Scan link (after the clock tree)
     - Links
     - Hold buffers
     - Links with buffers
     - Mean skew at FF
     - Largest
   * - Both on one leaf net
     - 3,563
     - 0
     - 0
     - 
     - 
   * - Two leaves under one clock gate
     - 400
     - 19
     - 19
     - 1.8 ps
     - 4.4 ps
   * - Two leaves of the ungated register tree
     - 3,817
     - 376
     - 369
     - 5.7 ps
     - 32.4 ps
   * - A gated group and the register tree
     - 589
     - 1,105
     - 491
     - 4.0 ps
     - 43.1 ps
   * - The groups of two different clock gates
     - 4,999
     - 4,326
     - 3,871
     - 0.6 ps
     - 29.1 ps

The links from a ``scan_in`` port carry 16 more. The sorting by first pin
gives 408 port buffer and 140 logic cell chains where the job's count gave
407 and 142 (one ``SE`` pin among the logic cells): one chain is sorted
differently, the rest agree. Where the buffered links lie, after global
route: between two gates, 1,844 inside one bank tile and 1,969 from channel
to channel; between a gated group and the register tree, 154 inside a bank
tile, 109 between two tiles, 90 from a tile to the channel and 139 in the
channel; between two leaves of the register tree, 315 inside a bank tile.

Cause
-----

The mean skew of the buffered links between two gates is 0.6 ps, so skew
alone does not explain them. The path report of such a link on the clock
tree database of the first attempt (a link from entry 0 to entry 3 of the
gates of bank 0, port 0) reads, at FF::

  clock reconvergence pessimism   -17.4
  launch clock at the flip-flop    240.4   (early derate 0.95)
  capture clock at the flip-flop   265.4   (late derate 1.05)
  slack with one hold buffer        28.1

The two clock paths share the tree only down to ``clkbuf_2_2_0_clk``.
Without derate the two flip-flops are clocked within 1 ps of each other,
but the 5% derate on the 110 to 117 ps of each path that they do not share
costs 7.6 ps against hold once the shared part is given back, on top of
the 8 ps of uncertainty and 5.6 ps of hold time. Against the flip-flop's
31.7 ps from clock to QN, that leaves the link within about a ps of the
10 ps margin without its buffer (28.1 ps less the buffer's 17.4 ps). Inside one leaf net the
paths share everything, and none of the 3,563 such links needed a buffer.
The clock tree builder feeds the 148 gates from the root by a tree of
their own, so every gate-to-gate or gate-to-register link has most of its
clock path unshared, and the stitch by position alone made 5,588 of them.

The 195 D-pin chains and the port buffer chains lie on input ports:
``ev3_data[5]`` into ``g_port[3].u_port.skid_data[5]``, for one, and
``cfg_data[30]`` into ``u_cfg.base_wr_data[30]``. The port budget puts the
input change at the mean clock arrival with no delay at the minimum, and
the capture clock's whole path (268.0 ps at FF) takes the late derate,
with no shared part to give back. Hold there needs about 38 ps of data
delay (8 ps of uncertainty, 4.3 ps of hold time and 25.6 ps between the
reference arrival and the capture clock), and the port buffer gives 16.8
ps, so two hold buffers remain on most such inputs. They are needed by
the port budgets, which are the specification's, and stay.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Flow
     - After the clock tree
     - After global route
     - All
     - Setup at global route, estimate
   * - Release 1.0 (rebuild)
     - 6,617
     - 305
     - 6,922
     - +3.48 ps
   * - Chains by clock gate, gates balanced at SS and FF, margins 10 and 10 ps
     - 2,475
     - 176
     - 2,651
     - +0.58 ps
   * - The same, margins 5 and 5 ps
     - 1,549
     - 112
     - 1,661
     - +0.22 ps
   * - The same, margins 2 and 5 ps
     - 1,101
     - 386
     - 1,487
     - +0.92 ps

Every one of them ended global route with no overflow. The global route
wire grew from 744,826 um to 762,219 um with the chains by clock gate
(760,369 um with margins 2 and 5), and the cell area fell from 21,288 um2
to 20,981 um2 (20,896 um2).

1. Chains by clock gate (``flow/scan_stitch.tcl``). Within each half
   column, each run of one gate's flip-flops with no gap of more than
   15 um goes in as one block at its median height. Links inside one
   domain rose from 7,781 to 11,674, between two gates fell from 5,000 to
   1,434, and between a gate and the register tree from 589 to 262. The
   chains keep 836 to 837 flip-flops, the same ends near the south edge
   (first and last flip-flop of each chain within 18 um of it, as before)
   and ``make check-floorplan`` passes on the stitched database.
2. Gates balanced at both corners (``flow/cts.tcl``). The cells measured
   22.7, 27.6 and 35.5 ps at SS and 11.2, 12.8 and 15.5 ps at FF (SLVT,
   LVT, RVT ``BUFx2``). As built the gated groups lay from 16.4 ps late to
   46.5 ps early at SS and from 0.4 ps late to 25.4 ps early at FF; after
   the chains, from 16.4 ps late to 10.0 ps early at SS and from 2.9 ps late
   to 10.3 ps early at FF, with 84 cells. With both changes and the margins
   of release 1.0, the clock tree stage inserted 2,475 buffers: 1,671 on SI
   pins, 430 at port buffers, 195 at D pins, 148 at logic cells, 30 at SRAM
   pins and one at an SE pin.
3. Gates fed from the register tree. A test of the clock tree stage gave
   groups of up to eight gates a ``BUFx4`` fed from the register tree net
   whose arrival came nearest, so that the two clock paths of a link would
   share more. The nets early enough for a gate lie near the root, up to
   60 um away, and the groups came out between 111 ps late and 79 ps early
   at SS. It was dropped.
4. Hold margins. With the chains by clock gate, the number of buffers
   follows the margin closely (table above): after the clock tree, 2,475
   buffers at 10 ps, 1,549 at 5 ps and 1,101 at 2 ps. Global route repairs
   again on its routed estimate, so a lower margin after the tree moves a
   few hundred buffers there and saves the rest. The margin after global
   route stands for the gap between its estimate and the extracted wires,
   measured below.

With margins 2 and 5 ps, the buffers after global route sort as 878 at SI
pins, 323 at port buffers, 195 at D pins, 87 at logic cells, 3 at SRAM
pins and one at an SE pin. The scan links::

  Scan link                                    Links  Buffers  Buffered  Mean skew FF  Largest
  Both on one leaf net                          6482        0         0             -        -
  Two leaves under one clock gate               1290        0         0             -        -
  Two leaves of the ungated register tree       3901      178       177        7.5 ps  32.2 ps
  A gated group and the register tree            262      334       212        3.3 ps  43.9 ps
  The groups of two different clock gates       1434      350       345        1.6 ps  31.6 ps

Gap between estimated and extracted wires
-----------------------------------------

``make hold-gap`` reads the routed rebuild of release 1.0 twice: with the
wires estimated as a repair stage estimates them, and with the parasitics
that the ECO stage extracted from the routed database, and compares the
hold slack at FF of each endpoint under 30 ps in either reading
(``scripts/hold_gap.tcl``). For the global route estimate it routes the
global route database again, as the stage does. Estimate minus
extracted, in ps:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Number
     - Median
     - 99%
     - Largest
   * - Placement estimate, all
     - 14,219
     - -0.19
     - 10.53
     - 20.05
   * - Global route estimate, all
     - 14,368
     - 0.65
     - 5.71
     - 16.04
   * - Global route estimate, SI pins
     - 12,858
     - 0.61
     - 5.12
     - 9.82
   * - Global route estimate under 10 ps
     - 103
     - -2.73
     - 2.81
     - 3.14
   * - Global route estimate from 10 to 15 ps
     - 2,442
     - 0.21
     - 4.47
     - 7.08

The worst endpoint reads 5.10 ps on the second global route and 5.61 ps
extracted, where the stage's own route had read 10.0 ps: the global route
estimate itself moves by a few ps from one route to the next. The repair
after global route leaves the endpoints that it buffers just above its
margin, so the margin is set from the two bands under 15 ps: 6 ps, which
covers the band under 10 ps with 3 ps to spare and 99% of the next band.
A miss beyond it is left to the ECO stage, which now also swaps the
threshold flavour of a scan link's launching flip-flop, since the hold
buffers on a link are already of the slowest flavour. The placement
estimate is too rough to set a margin from, so the clock tree stage
repairs to 2 ps and leaves the rest to global route.

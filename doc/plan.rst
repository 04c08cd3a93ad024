Plan of huila-sre
=================

huila-sre is one flat block, ``huila_sre``, built in ASAP7 with one clock,
``clk``, at 800 MHz and one synchronous active-low reset, ``rst_n``. It
replays a compiled collective schedule with 72,742 standard cells (the
synthesis of run 02) and 16 SRAM macros. Counting events enter on four
ports at the west edge and update the counters of ``NUM_BANKS`` counter
banks. A counter that reaches its threshold fires, and the fire crosses the
die to one of four issue lanes along the north edge. The lane walks a list
of descriptors, rebinds each local address from a common base register file
and sends the put at the north edge. The host loads the schedule and starts
each iteration over the configuration stream at the south edge.

You will find the ports, word formats, packets and the outcome wherever
requests meet in the interface specification. They are not repeated here.
``NUM_BANKS`` is 6, so the engine holds 768 counters (6 banks of 128) in
12 bank SRAMs, and the four descriptor SRAMs make 16 macros in all. The
section on the bank count explains the choice.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 10 44 16 12

   * - Unit
     - Instances
     - Contents
     - Region
     - Cells (estimate)
   * - ``sre_event_port``
     - 4
     - Port register and skid register, registered ready
     - Event spine, west end
     - 600 with the crossbar
   * - ``sre_event_xbar``
     - 1
     - Broadcast of each port's head to the banks, push per bank and port,
       bad-bank counter
     - Event spine
     -
   * - ``sre_bank``
     - ``NUM_BANKS``
     - Four event queues of depth 4, arbiter, update pipeline with
       forwarding, clearing and restart sweeps, a fire queue of depth 4 per
       lane, fire-pending set with lane tags, held set, drain, statistics
     - Bank tile, with its event queues in the event spine
     - 2,000, and 800 for the event queues
   * - ``sre_fire_xbar``
     - 1
     - One round-robin arbiter with credits and one station register per
       lane
     - Fire spine, centre
     - 1,500
   * - ``sre_lane``
     - 4
     - Lane queue of depth 8, list walker, rebind adder, put register and
       skid register
     - Lane channel
     - 2,000 each
   * - ``sre_base_rf``
     - 1
     - 32 base registers of 64 bits, one write port, four read ports
     - Base column
     - 10,000
   * - ``sre_cfg``
     - 1
     - Packet decoder, status return, request buses to banks and lanes
     - South band
     - 3,000
   * - ``sre_mbist``
     - 3
     - March C- controllers: A for banks 0 to 2, B for banks 3 to 5, C for
       the descriptor SRAMs
     - Event spine (A), south band (B), base column (C)
     - 5,800 with the SRAM input muxes
   * - SRAM wrappers
     - 16
     - ``sre_sram_tp128x64`` (live counters, ``fakeregfile_128x64``),
       ``sre_sram_sp128x64`` (counter image, ``fakeram7_128x64``),
       ``sre_sram_sp256x128`` (descriptors, ``fakeram_256x128``)
     - Beside their macros
     - In the line above
   * - ``sre_clock_gate``, ``sre_reset_pipe``
     - several
     - ICG wrapper with its test enable on ``scan_en``, reset registers
     - Each region, south band
     - 500

At six banks the estimates add up to about 46,000 cells, of which 11,000
to 15,000 are flip-flops, and the channel widths below are sized from them.
The estimate of 50,000 cells in the requirements did not hold. At six
banks, the fewest that the specification accepts, the synthesis of run 02
has 72,742 cells with 13,386 flip-flops, and the plan carries that as the
size of the block. The outline is sized from that synthesis.

The table splits the synthesized cells by unit, as
``scripts/cell_breakdown.py`` counts them in the netlist of run 06, which
has the same 72,742 cells. A register counts to the unit that holds it.
A logic cell counts to the unit of the nearest registers that it feeds,
or, where it feeds only output ports, of the registers behind it. The four
read multiplexers of the base register file feed lane registers, so they
count with the lanes.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flip-flops
     - Share
   * - Counter banks (six)
     - 42,529
     - 8,702
     - 58.5%
   * - Put lanes (four)
     - 22,369
     - 1,735
     - 30.8%
   * - Base register file
     - 2,214
     - 2,048
     - 3.0%
   * - Configuration and status
     - 2,199
     - 361
     - 3.0%
   * - Fire crossbar
     - 1,730
     - 72
     - 2.4%
   * - Event ports (four)
     - 640
     - 268
     - 0.9%
   * - Memory test controllers (three)
     - 613
     - 110
     - 0.8%
   * - Top level, reset and test pins
     - 359
     - 74
     - 0.5%
   * - Event crossbar
     - 89
     - 16
     - 0.1%
   * - Total
     - 72,742
     - 13,386
     - 100%

Most of the difference from the estimate is in the banks, at about 7,100
cells each with their event queues and pending state.

Each SRAM wrapper holds exactly one 2:1 mux level on each macro input,
selected by ``mbist_mode``, and nothing on read data. Functional and
configuration accesses are merged ahead of that mux.

Pipeline
--------

Every port is registered inside the block, and no path runs
combinationally from an input port to an output port. An event that meets
an idle engine passes the registers below, one edge each, so its first put
is valid at edge 7 against the bound of 10.

.. list-table::
   :header-rows: 1
   :widths: 8 40 20 32

   * - Edge
     - Register
     - Unit
     - Region
   * - 0
     - Port register
     - ``sre_event_port``
     - Event spine, west end
   * - 1
     - Event queue of the bank
     - ``sre_bank``
     - Event spine, beside the tile
   * - 2
     - Row address in the live SRAM, op register
     - ``sre_bank``
     - Bank tile
   * - 3
     - Write register and fire queue
     - ``sre_bank``
     - Bank tile
   * - 4
     - Spine station
     - ``sre_fire_xbar``
     - Fire spine, centre
   * - 5
     - Lane queue
     - ``sre_lane``
     - Lane channel, south end
   * - 6
     - Descriptor address in the descriptor SRAM
     - ``sre_lane``
     - Lane channel
   * - 7
     - Put register, ``putL_valid`` high
     - ``sre_lane``
     - Lane channel

The three spare edges are kept for a second spine station or a rebind
register, should placement call for one. Either changes the latency table
of the interface specification.

Events into the banks
~~~~~~~~~~~~~~~~~~~~~

Each event port is a two-entry buffer. The port register holds the head,
and the skid register catches the event accepted while the head waits.
``evP_ready`` comes from registers only. It is high once all banks have
cleared and while fewer than two entries are held.

The crossbar has no register. It broadcasts the four heads along the event
spine and raises the push of bank b for port p when the head names bank b
and that bank's queue for port p is not full. Full is decoded from the
queue's registered count. A head leaves at the next edge when its bank
takes it, or at once when its bank number is ``NUM_BANKS`` or more, which
the bad-bank counter counts.

The update loop
~~~~~~~~~~~~~~~

The live SRAM has one read slot per cycle. The arbiter gives it, in this
order of priority, to the restart or clearing sweep, a ROW read from the
configuration decoder, a drain of the fire-pending set that has waited 8
cycles, an event (round robin over the four port queues) and a drain that
has not yet waited. Events are not taken while the bank clears, sweeps or
empties its pipeline before a sweep. The row address enters the SRAM at
edge 2.

The row lands 218 ps after that edge, or 240 ps with the derate of the
macro's typical-only view. In the same cycle the update stage takes the
newest copy of the row. That is the write register if its row matches,
else the row written at edge 2 (kept in a second register) if that
matches, else the SRAM data. The design never relies on reading a row
while it is written, and the project's SRAM models return inverted data
for such a read so that simulation exposes any reliance on it. The stage
classifies the event by generation, adds with saturation, compares with
the threshold and registers the new row and any fire record at edge 3.
The write register drives the write port. This loop sets the clock of the
block, and its RTL is written and timed first.

A fire record goes into the bank's fire queue for its lane when the
queue's registered count shows room. Otherwise the row's bit is set in the
fire-pending set, with the lane in a 2-bit tag. While the configuration
decoder holds ``hold`` high, new fires go into the held set instead and
join the pending set when ``hold`` falls. The drain takes the lanes in turn
among those with pending rows and room, and the lowest row within a lane.
It reads the list pointer from the live row through a read slot, with
forwarding, and clears the bit when it pushes the fire. At most one drain
is in flight for a row. ``fire_idle`` is high when no pending bit is set
(held bits excluded), all fire queues are empty and no fire is in the
update stage.

A restart runs as the interface specification describes. The sweep reads
the image row and the live row of one row in the same slot and writes the
restored row, one row a cycle. Restored rows that reach their threshold go
straight to the pending set, so the sweep always takes 128 cycles. After
reset, and when ``mbist_mode`` falls, each bank runs a clearing sweep of
128 cycles, and the event ports stay not ready until the last bank has
finished.

Fires into the lanes
~~~~~~~~~~~~~~~~~~~~

The fire crossbar holds a round-robin arbiter over the banks for each
lane. It grants only while it holds a credit for the lane queue and the
lane's ``stop`` is low. Credits start at 8, the depth of the lane queue,
fall with each grant and come back with each pop, so the lane queue never
overflows. A grant loads the lane's station register and pops the bank's
fire queue at the same edge. ``fire_pop`` therefore crosses the die and
back within the cycle of ``fire_valid``, which the budget below covers.

A lane takes records in arrival order. The walker reads descriptors
``list``, ``list`` + 1 and onwards (modulo 256), one a cycle, and chooses
the next address in the cycle in which the current descriptor lands, so
lists run back to back. A walk ends at the last flag, or after 256
descriptors with a list error. In the landing cycle the slot field reads
the base register file through a combinational read port and the offset
is added. The rebound put enters the put register at edge 7, and a skid
register behind it keeps one put a cycle when ``putL_ready`` falls. The
lane may use ``putL_ready`` combinationally in its own control.

Configuration
~~~~~~~~~~~~~

The decoder sends each bank one request at a time (image write, start,
status or row read) and waits for its one-cycle response. A BASE packet
raises ``hold``, waits at least four cycles, and then waits until
``fire_idle`` of all banks, ``spine_idle`` of the crossbar and ``idle`` of
all lanes are high together, all sampled through the same number of
registers. It writes the base register for one cycle and drops ``hold``.
A DESC packet raises ``stop`` of its lane. The lane lets the granted
records arrive and the queued lists finish, writes the SRAM and answers
with ``dw_done``.

Protocol models
~~~~~~~~~~~~~~~

Two Murphi models check the bank's rules before and beside its RTL. You
run them with ``make model`` (Debian package ``rumur``, its C compiled with
``-O2 -mcx16``). Each model is small enough to finish in well under a
minute, and each is also run once with one rule broken, which it must
reject. Neither model runs in CI.

The generation model (``models/generation.m``) works on whole actions: an
event applied, a row restored, a fire moved one place. It has one bank
with two rows, one port, two lanes with lists of two descriptors,
generations modulo 8 starting one short of the wrap, counts up to 2, two
restarts, two base writes and one image write. Events arrive at offsets
older, current, next and far from the bank generation. It checks that each
trigger fires exactly once per iteration, that count and parked sum always
equal what was sent for the current and next generation, that a waiting
fire keeps its lane and list, that a put never takes a base written after
its fire, that the generation class equals the true one across the wrap,
and, with deadlock detection on states that have no way out, that the
engine always drains. It leaves out cycle timing, more than one bank, the
fire crossbar's credits, ROW reads, status, descriptor writes, the
clearing sweep, memory test and saturation at the full 15-bit width.

The first form of the restart rule let a bank sweep with no pending fire
while a fire was held under a base-write hold. The model found a trace in
which the held fire and the restored fire of the same row then share one
pending bit, so one list is sent for two iterations. A restart therefore
waits until the held set is empty as well. The trace is kept as a test
case, and the faulty rule is the broken variant that the model run must
reject.

The pipeline model (``models/bank_pipeline.m``) follows the bank cycle by
cycle: four port queues of depth 2, the arbiter, the read slot, both
forwarding registers, fire queues of depth 1 per lane (so that full queues
are reached within few events), the pending set with its lane tags and the
drain with a wait of 2 cycles before it takes priority. It has three rows,
two lanes and counts up to 3, five events and one ROW read. A read of a row
that is written at the same edge returns a marked value, and the model
fails if the update stage ever uses it. It checks that each update sees the
newest copy of its row, that each row fires once and is delivered once, and
that the bank never stops with work left. It leaves out generations,
restarts, the hold, the image SRAM and the crossbars. Its broken variant
drops the forwarding from the row being written and fails at once.

Clocking
--------

The block has one clock. ``clk`` enters at the centre of the south edge,
and the tree is built from that pin. The 22 SRAM clock pins (two on each
live SRAM, one on each other macro) are disconnected before the tree is
built. Left to itself, the tree builder puts the macros on a tree of their
own that arrives early and costs hold buffers.

Once the tree stands, each SRAM clock pin gets a ``BUFx8`` of its own,
placed at the pin. The buffer is fed from the net of the tree whose
measured arrival, near the pin, comes closest to one buffer level (40 ps)
ahead of the mean register arrival, with ``BUFx2`` delay cells in between
where no net arrives late enough. The SRAM's read access of about 240 ps
needs that time more than its input pins do. An SRAM clock pin loads its
net with 25 fF, as much as 50 flip-flops. In run 04 these pins were hung
straight on leaf nets, and the lane leaves reached 98 ps of clock slew at
TT against the limit of 60 ps.

The tree builder also counts every clock gate as a macro sink, and clocks
the 148 gates from a shallow tree beside the nine-level register tree. The
registers behind a gate then arrive up to about 50 ps before the others
(run 09: 16.4 ps late to 46.5 ps early at SS, 0.4 ps late to 25.4 ps early
at FF). The clock tree stage measures each gate's registers at SS and at
FF and puts a chain of up to four ``BUFx2`` delay cells in front of the
gate's clock pin. One cell delays 22.7, 27.6 or 35.5 ps at SS and 11.2,
12.8 or 15.5 ps at FF, as its flavour is SLVT, LVT or RVT (run 09), so a
chain of mixed flavours reaches an offset in steps of a few ps. For each
gate the stage takes the chain that leaves the smaller of the two largest
offsets, at SS and at FF, because a path between a gated group and the
register tree must meet setup at SS and hold at FF. It then measures again
and corrects each gate once by what its first chain left. In run 09 this
left every gated group between 16.4 ps late and 10.0 ps early at SS and
between 2.9 ps late and 10.3 ps early at FF, with 84 delay cells. The
group that stays 16.4 ps late at SS has no chain, and a chain only delays.
Release 1.0 used chains of one flavour with a guessed cell delay, and left
the groups between 14.3 ps late and 24.1 ps early at SS.

The gates' tree leaves the register tree at the root. A path between a
gated register and an ungated one, or a register of another gate, shares
little of its two clock paths, and the 5% derate of the unshared part
each way (about 20 ps at FF on this tree) counts against its hold besides
the skew; inside one leaf net it counts nothing. A scan link is the
shortest such path, so the chains keep each gate's flip-flops together
(section Scan). Feeding the gates from register tree nets instead, so that
the two paths share more, was tried in run 09 and dropped: the nets whose
arrival suits a gate lie up to 60 um from it, and the groups came out
between 111 ps late and 79 ps early at SS.

Hold is repaired twice: after the tree on the placement estimate of the
wires, to a margin of 2 ps, and after global route on the routed
estimate, to 6 ps. The second margin stands for the gap between the
global route estimate and the extracted wires, measured on the routed
rebuild of release 1.0 (run 09); the placement estimate is too rough to
set a margin from. Release 1.0 repaired to 10 ps at both stages and
inserted 6,617 and 305 hold buffers, 5,839 of the first on SI pins.
Release 1.1 (run 11) inserts 1,101 and 512, and the ECO stage none.

Global route also repairs slew, against 75% of the limit of 320 ps. On the
routed database of run 10, slew at the loads of wide nets read up to 1.24
times the global route estimate once extracted, and one net of 82 loads
behind a ``BUFx10``, estimated at 267 ps, read 330 ps at FF. With the
margin, that stage splits such nets before detailed routing; on the clock
tree database of run 10 it buffered 39 nets with 73 buffers and left the
worst estimate at 238 ps, and sign-off read a worst slew of 0.276 ns at FF
on release 1.1 (run 11).

Clock gating uses only ``sre_clock_gate``, an ``ICGx1_ASAP7_75t_R`` whose
test enable is ``scan_en``, for groups of 16 or more data flip-flops with
one load enable. No register that needs reset is gated, and there is no
other clock logic.

Port registers stay within 30 ps of the mean clock arrival at the
registers, because the port budgets count from that mean. These are the
event port and skid registers, the put and skid registers and the
registers behind the south-edge pins. The budgets below assume an
insertion delay near 300 ps at SS. Run 03 measured a mean of 404.5 ps at SS
and 233.7 ps at FF on the global-route database. Release 1.1 was signed
off at a mean of 354 ps at SS and 206 ps at FF, with its port registers
within 43.2 ps of that mean and a clock slew of 51.8 ps at TT (run 11).

Reset
-----

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Stage
     - Registers
     - Placed
   * - ``rst_n`` sampled
     - 2
     - South band, beside the pin
   * - Functional reset, the sampled ``rst_n`` and not the registered
       ``mbist_mode``
     - 1 (``mbist_mode``)
     - South band
   * - Region stage for the event ports and crossbar, the configuration
       decoder, the fire crossbar, each bank and each lane
     - 1 per region
     - In its region
   * - Memory test controllers, from the sampled ``rst_n`` without
       ``mbist_mode``
     - 1
     - South band

Every functional unit leaves reset three edges after ``rst_n`` is sampled
high, and all registers of one region leave it at the same edge. The event
ports are ready about 134 cycles after ``rst_n`` is sampled high (three
reset stages, the clearing sweep of 128 cycles and the ready registers),
inside the 140 cycles that the interface specification allows. Only
control state is reset. Data
registers, the base registers and the SRAMs have none. While
``mbist_mode`` is high, every functional register is held in reset, so
nothing runs on test patterns.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 14 16 14 16 40

   * - Mode
     - ``clk`` period
     - ``scan_en``
     - ``mbist_mode``
     - Use
   * - ``func``
     - 1.25 ns
     - 0
     - 0
     - Normal operation
   * - ``mbist``
     - 1.25 ns
     - 0
     - 1
     - Memory test at speed
   * - ``shift``
     - 10 ns
     - 1 in shift, 0 in capture
     - free
     - Scan shift and capture

Each mode has its own SDC. Those of ``func`` and ``mbist`` set this case
analysis, with the ``mbist_mode`` column held on the register that selects
the SRAM test muxes (``mbist_select``), not on the pin, so the pin's paths
to the memory test controllers stay timed. The ``shift`` SDC sets no case
analysis: ``scan_en`` and the memory test select stay free, and shift,
capture and the paths from ``scan_en`` are timed at the 10 ns test clock.
Setup and hold are met at SS (0.63 V, 100 C) and at FF. Every mode uses 35 ps of setup and
8 ps of hold uncertainty and 5% OCV, and the SRAM arcs get 10% because
the macros have only a typical view. The implementation SDC leaves
``scan_en`` and ``mbist_mode`` free, so shift and test paths get the same
repair as functional ones.

Floorplan
---------

Outline
~~~~~~~

The die is square. Its side comes from 53% utilization over the core
area, counting the macros and the standard cells with the scan flip-flops
that the floorplan stage swaps in. ``SDFHx1`` takes 0.365 um\ :sup:`2`
against 0.292 um\ :sup:`2` for ``DFFHQNx1``. The keep-out counts as core
area. The core sits 1.08 um (four rows) inside the die on every side. The
areas below are those of the synthesis summary of run 02.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - Area (um\ :sup:`2`)
   * - 6 ``fakeregfile_128x64``, 8.36 x 33.60 um
     - 1,685.4
   * - 6 ``fakeram7_128x64``, 16.72 x 21.60 um
     - 2,166.9
   * - 4 ``fakeram_256x128``, 16.72 x 84.00 um
     - 5,617.9
   * - 72,742 standard cells as synthesized
     - 9,578.4
   * - Scan swap of 13,386 flip-flops to ``SDFHx1``
     - 975.8
   * - Core at 53%
     - 37,781.9
   * - Core side
     - 194.38 um, fixed at 194.40 um
   * - Die side
     - 196.56 um

The side is rounded up to a whole number of rows (720) and sites (3,600).
The core is then 37,791.4 um\ :sup:`2`, and the floorplan check of run 02
reads 52.99% with the scan flip-flops counted. Without the 572
um\ :sup:`2` of keep-out inside the core it would read 53.8%. The side
follows the synthesis of the complete RTL until RTL freeze and is fixed
from then on. The synthesis summary prints the side that 53% gives for
each new netlist, so that a drift shows.

Arrangement
~~~~~~~~~~~

::

   north edge        put0, put1                       put2, put3
   +------+-------+------+------------+------+-------+------+---+--------+
   |  D0  | lanes |  D1  | base       |  D2  | lanes |  D3  |   |keep-out|
   |  MY  | 0, 1  |  R0  | registers, |  MY  | 2, 3  |  R0  |   +--------+
   |      |       |      | BIST C     |      |       |      |            |
   +------+-------+------+------------+------+-------+------+------------+
   | fire spine                fire crossbar                             |
   |  [ I | b0 | L ]            [ I | b1 | L ]            [ I | b2 | L ] |
 ev  event spine: event ports and crossbar, event queues, BIST A         |
   |  [ I | b3 | L ]            [ I | b4 | L ]            [ I | b5 | L ] |
   | south band: configuration, status, BIST B, reset, clock root        |
   +---------------------------------------------------------------------+
   south edge: scan pairs along the edge, cfg, clk, rst_n, sts, mbist

All three macros have their pins on the west edge on M4 and block M1 to
M4. They are placed only as R0 or MY, so each pin edge faces a logic
channel.

- The descriptor SRAMs stand upright along the north edge of the core in
  two facing pairs: D0 (MY) and D1 (R0) around the channel of lanes 0 and
  1, and D2 (MY) and D3 (R0) around lanes 2 and 3. Lane l reads Dl. The
  base register file and controller C fill the column between the pairs,
  because all four lanes read the base registers. The second pair ends
  2 um west of the keep-out.
- The fire spine runs across the die under the lane row, with the fire
  crossbar at its centre below the base column.
- A bank tile is the image SRAM (I, MY), the bank channel and the live
  SRAM (L, R0). Both SRAMs sit at the south end of the tile, so their read
  data (the lowest 9 um of each macro) and write data (the next 9.5 um)
  face each other across the channel. The 12.0 x 16.72 um pocket above the
  image SRAM belongs to the channel. Banks 0 to 2 form the upper row,
  nearest the lanes, and banks 3 to 5 the lower row, west to east. Wide
  gaps separate the three tile columns.
- The event spine runs between the bank rows. It holds the event ports
  and crossbar at its west end, the event queues of each bank beside its
  tile, and controller A, which tests the upper row.
- The south band holds the configuration decoder and status return,
  controller B, which tests the lower row, the first reset stages and the
  clock root.
- The keep-out is the 25 x 25 um square at the north-east corner of the
  die. It is a placement blockage and a routing blockage on M1 to M7, so
  only M8 and M9 cross it.

Signals use M1 to M7, and M8 and M9 carry only power.

Channel widths
~~~~~~~~~~~~~~

Each channel is sized by the wires that must run along it and by the
cells that it must hold. The widths were set before the first synthesis,
so they rest on the unit estimates with 11,000 and 15,000 flip-flops, and
the table gives the needs at six banks. Buses between regions are counted
from the unit interfaces at the busiest cut of the channel. The logic in the
channel is estimated with Rent's rule, T = t B\ :sup:`p` (Toward Fast and
Accurate Architecture Exploration in a Hardware/Software Codesign Flow,
section 3.2), with t = 4 terminals per cell. The exponent is not assumed.
It is solved from the terminals that the interfaces give each channel
(SRAM pins, buses and ports), and comes out between 0.58 and 0.69. For a
layout in two dimensions the mean connection length grows as
N\ :sup:`p-1/2` cell pitches (Connectivity Models for Optoelectronic
Computing Systems, section 1, with the coefficient taken as one). The cell
pitch is the root of the mean cell area over a local density of 0.6. Every
cell input makes one connection (3N for N cells), and half of the local
wire runs along the channel. The hierarchical model on which these
estimates rest came out about a factor of two off measured lengths
(Toward Fast and Accurate Architecture Exploration in a Hardware/Software
Codesign Flow, section 3.3), which is why only half of each track is
counted as usable.

The track pitches come from the kit's technology LEF and the platform's
track grid: 25.9 tracks per um on M2, 27.8 on M3, 20.8 on M4 and M5, and
15.6 on M6 and M7. The usable half leaves room for the power straps, vias
to the crossing layers, pin access and detours. A bus that runs along a
spine is counted on M4 and M6 only, because M2 and M3 are too resistive
over 100 um. The area width holds the channel's cells at a density of 0.6,
which leaves room for the 8 to 24% of area that repair and the clock tree
add on this kit, plus five hold buffers for each SRAM input (the macros
need 50 ps of hold).

The table is printed by ``scripts/plan_figures.py --banks 6`` with
``FLOW_HOME`` set. It reads the macro sizes, pins and track pitches from
the kit.

.. list-table::
   :header-rows: 1
   :widths: 14 9 10 8 10 8 10 11 11 9

   * - Channel
     - Cells
     - Terminals
     - p
     - Mean length (um)
     - Bus wires
     - Local tracks
     - Routing width (um)
     - Area width (um)
     - Drawn (um)
   * - Bank tile (33.6 um long)
     - 2,153
     - 599
     - 0.65
     - 1.6 to 1.7
     - 175
     - 151 to 163
     - 10.1 to 10.5
     - 12.0 to 14.4
     - 14.5
   * - Lane pair (84 um long)
     - 4,276
     - 1,205
     - 0.68
     - 2.2 to 2.4
     - 163
     - 171 to 184
     - 10.4 to 10.8
     - 14.0 to 16.0
     - 20.0
   * - Event spine
     - 6,741
     - 921
     - 0.62
     - 1.4 to 1.5
     - 199
     - 78 to 81
     - 10.9
     - 9.0 to 10.1
     - 12.5
   * - Fire spine
     - 1,500
     - 288
     - 0.58
     - 0.9 to 1.0
     - 144
     - 12
     - 7.9
     - 2.0 to 2.3
     - 10.5
   * - South band
     - 4,841
     - 1,445
     - 0.69
     - 2.5 to 2.7
     - 154
     - 104 to 108
     - 8.4
     - 6.5 to 7.3
     - The rest

Ranges run from 11,000 to 15,000 flip-flops. The bus wires are these:

- Bank tile: the heads of the four event queues and their pops (120), the
  fire interface to the crossbar (40), and the test bus with its fail bits
  (15). The configuration bus enters at the end where the datapath sits
  and does not run along the channel. The cells include the 153 SRAM
  input muxes of the tile.
- Lane pair: the descriptor write data common to both SRAMs (128), the
  address and enables of each SRAM (20) and the test bus (15). The put
  outputs run north over the SRAMs on M5 and M7, outside the channel.
- Event spine, at its west end: the four heads broadcast (4 x 33), push
  and full for every bank and port (48), and controller A's bus and fail
  bits (19).
- Fire spine, at its centre: the fire interfaces of three banks (3 x 40)
  and the links of two lanes (2 x 12).
- South band: the selected bank response (64), the request bus (74) and
  status bits (16). The six response buses drop into the band beside
  their tile columns, and the response mux runs along it.

Each channel is drawn at its widest need over both counts, rounded up to
0.5 um. The lane channels need 16 um but are drawn at 20 um, because the
lane row has width to spare. Each pair then spans 53.4 um, which spreads
its 324 put pins, and the rebind path, the tightest in the block, gets
room for larger cells. The spines are drawn wider than they need, 12.5 um
for events and 10.5 um for fires against 10.9 and 7.9 um. The spare width
of the bank rows goes into the two gaps between tile columns, and the
spare height into the south band. The synthesis of run 02 has 72,742
cells against the 46,000 of the estimate, and run 02 placed them in these
channels, the gaps, the base column and the south band.

Traffic that crosses the bank rows runs north and south on M5 and M7,
over the SRAMs and through the gaps. The upper row is crossed by the fire
interfaces of the lower row and the configuration buses of the lanes and
base registers (about 370 wires), and the lower row also by the
configuration buses of the upper row (about 680). Across the 194.40 um
width of the core that uses 10% and 19% of the usable M5 and M7 tracks.

Fit
~~~

The fit is taken at the side of run 02, 194.40 um, with the drawn widths.
The floorplan stage derives the gaps and the south band from the macro
masters and prints them (``Bank tile gaps 34.83 um, south band 20.20 um``
in run 02). It stops when a gap falls below 2.0 um or the south band
below 8.8 um.

.. list-table:: Vertical, north to south (um)
   :header-rows: 1
   :widths: 70 30

   * - Band
     - Height
   * - Lane row (descriptor SRAMs)
     - 84.0
   * - Fire spine
     - 10.5
   * - Upper bank row, banks 0 to 2
     - 33.6
   * - Event spine
     - 12.5
   * - Lower bank row, banks 3 to 5
     - 33.6
   * - South band, needs 8.4
     - 20.2

.. list-table:: Horizontal, west to east (um)
   :header-rows: 1
   :widths: 52 14 20 14

   * - Row
     - Fixed
     - Left
     - Needed
   * - Bank rows: west column 4.0, three tiles of 39.58 (16.72 + 14.5 +
       8.36), east margin 2.0, then two gaps
     - 124.7
     - 69.7, or 34.83 a gap
     - 2.0 a gap
   * - Lane row: 2.0, D0, lane channel 20, D1, base column, D2, lane
       channel 20, D3, 2.0, keep-out 23.9 inside the core
     - 134.8
     - 59.6 for the base column
     - 32.0 to 37.1

The block fits in both axes. The south band has 11.8 um more than it needs,
and each gap between tile columns is 34.83 um wide. The east descriptor
pair ends 2.0 um west of the keep-out (D3 ends at x = 169.54 um of the die
and the keep-out begins at 171.56 um). The upper bank row starts 94.5 um
below the north edge of the core, 70.6 um below the keep-out, so the banks
stay clear of it.

Bank count
~~~~~~~~~~

The specification plans eight banks and accepts 6 to 10 once the trial
synthesis gives the area. ``NUM_BANKS`` is the count in that range whose
synthesis comes nearest 50,000 cells. At eight banks the synthesis gave
88,381 cells (commit 7e2c2d4), and a bank with its event queues is about
6,600 cells, so six banks, the smallest count accepted, come nearest.
Commit b25ff7b sets ``NUM_BANKS`` to 6, and run 02 gives 72,742 cells. No
count in range reaches 50,000, because the queue and pending-state
contracts fix about 1,460 flip-flops a bank.

Two rows serve 6 to 8 banks. Nine or ten banks would need five tiles in a
row (203.9 um of fixed width) or a third bank row, so either count would
need a new arrangement, with its fit shown here before the outline
freezes.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 9 8 12 30 19

   * - Group
     - Edge
     - Pins
     - Layers
     - Span
     - Pitch on one layer
   * - Event ports, ``evP_*``
     - west
     - 136
     - M4, M6
     - 40 um centred on the event spine, 10 um a port, port 0 northmost
     - 0.59 um (12 M4 or 9 M6 tracks)
   * - Puts of one pair, ``putL_*``
     - north
     - 324
     - M5, M7
     - The whole pair, 53.4 um, each lane over its own half
     - 0.33 um (6.9 M5 or 5.2 M7 tracks)
   * - Configuration, ``cfg_*``
     - south
     - 66
     - M5, M7
     - 24 um west of the clock pins
     - 0.73 um
   * - Status, ``sts_*``
     - south
     - 66
     - M5, M7
     - 24 um east of the clock pins
     - 0.73 um
   * - ``clk``, ``rst_n``
     - south
     - 2
     - M5, M7
     - Centre
     -
   * - Memory test, ``mbist_*``
     - south
     - 6
     - M5, M7
     - East of the status pins
     -
   * - Scan, ``scan_en``, ``scan_in[i]``, ``scan_out[i]``
     - south
     - 33
     - M5, M7
     - Pair i at (i + 0.5)/16 of the die width, between the other pins,
       and ``scan_en`` west of the configuration pins
     -

Pins alternate between the two layers of their edge. At one pin on every
second track of both layers an edge takes 18.2 pins per um, so the event
pins need at least 7.5 um and one pair's puts 17.8 um. The spans above
leave five or more tracks between neighbours on a layer, so each pin
escapes straight into its channel, and the put wires run south over the
SRAMs on the pin layers. Pins sit on free tracks between the M7 straps.
The put pins of the second pair end west of the keep-out.

Every port but ``clk`` meets one ``BUFx4`` and nothing else, so the level
above sees one known load and one known driver at each pin. The repair
stage after scan stitching inserts these 956 buffers (222 inputs, 734
outputs) beside their pins. Run 04 had none, and 19 ports whose nets also
fed other logic failed the port-buffer rule of sign-off.

Cycle budget
------------

Each budget is taken at SS for a cycle of 1,250 ps. It charges 35 ps of
setup uncertainty, 30 ps for the part of the clock tree that launch and
capture do not share under 5% OCV, and a late derate of 5% on the data
path. Port paths charge the outside delay instead, and 30 ps for a port
register clocked off the mean arrival. A flip-flop is ``SDFHx1`` (58 ps
from clock to QN and 35 ps of setup in the kit's SS LVT Liberty). SRAM
data lands 240 ps after the macro's clock, and its inputs need 50 ps of
setup. A logic level is 45 ps, the mean of x1 gates of the kit's SS LVT
library at a fanout of about three. A buffered wire on M4 to M7 costs
0.55 ps per um (``BUFx12`` every 100 um). Distances come from the fit
above, at the side of run 02.

.. list-table::
   :header-rows: 1
   :widths: 30 36 9 8 9 8

   * - Path (edges)
     - Logic
     - Wire (um)
     - Levels
     - Total (ps)
     - Slack (ps)
   * - Event input to port register (0), 550 ps outside
     - Valid and ready control, head or skid select
     - 10
     - 3
     - 798
     - 452
   * - Port register to bank queue (0 to 1)
     - Bank decode and full, then ``head_take`` back to the port: full mux
       by bank, take, load enable fanout
     - 175
     - 10
     - 734
     - 516
   * - Arbiter to live SRAM address (1 to 2)
     - Priority and round robin, row address mux, test mux
     - 20
     - 9
     - 613
     - 637
   * - Read-modify-write update (2 to 3)
     - Forwarding mux, 15-bit add with saturation, threshold compare
       beside the add, fire decision, pending-set enable
     - 10
     - 14
     - 1,007
     - 243
   * - Fire queue to spine station (3 to 4)
     - Round-robin grant with credits, record mux, pop back to the bank
     - 286 there and back
     - 8
     - 704
     - 546
   * - Spine station to lane queue (4 to 5)
     - Write decode and enable
     - 67
     - 4
     - 389
     - 862
   * - Descriptor to next descriptor address (6 to 7)
     - Last flag, next-address select, test mux
     - 80
     - 6
     - 685
     - 565
   * - Descriptor to rebind to put register (6 to 7)
     - Slot decode and fanout, 32:1 base mux, 64-bit add (26-bit add and
       carry select on 38 bits), put or skid select
     - 93
     - 17
     - 1,197
     - 53
   * - Put register to put port (7), 500 ps outside
     - Output buffer
     - 66
     - 1
     - 711
     - 539
   * - ``putL_ready`` to lane control, 500 ps outside
     - Walker hold, put and skid enables for 322 bits
     - 66
     - 7
     - 969
     - 281
   * - Configuration input to register, 650 ps outside
     - Valid and ready control
     - 10
     - 3
     - 898
     - 352

The update loop and the rebind path set the clock. The update loop holds
14 levels only with the threshold compare in carry-save form (count plus
increment minus threshold) beside the add. A compare after the add costs
five more levels and leaves almost nothing. The rebind path has the least
margin at LVT. The flow may use SLVT on its slot decode, base mux and
adder within the limit of 28% SLVT cells. If that is not enough, a rebind
register after the base mux moves the first put to edge 8, inside the
bound of 10, and the latency table of the interface specification changes
with it. After placement in run 02 the rebind path is still the worst.
With an ideal clock at the slow corner, that of lane 1 has 17.6 ps of
setup slack in ``func`` (1,173.8 ps of arrival).

The descriptor SRAM's read data leave the lowest 37 um of the macro and
its address pins sit near the top, so the walker loop carries 80 um of
wire. The put register sits beside the read data, and its outputs run
66 um north to the pins, which the 500 ps budget easily covers. The SRAM
inputs also need 50 ps of hold at every corner, so the flow's hold repair
adds about five delay buffers an input, for which the bank and lane
channels keep room.

Power
-----

.. list-table::
   :header-rows: 1
   :widths: 14 16 14 18 38

   * - Layer
     - Direction
     - Width (um)
     - Pitch of one net (um)
     - Use
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - Followpins on every row
   * - M5
     - vertical
     - 0.12
     - 5.4
     - Straps over core and macros, joined to the macros' M4 supply pins
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - Straps over core and macros
   * - M7
     - vertical
     - 0.544
     - 10.8
     - Straps
   * - M8
     - horizontal
     - 1.6
     - 10.8
     - Straps
   * - M9
     - vertical
     - 1.6
     - 10.8
     - Straps, the block's supply pins

No strap below M8 enters the keep-out. Sign-off takes the static drop at
the typical corner (0.7 V) with the workload's power and feeds each rail at
its M9 pins, so the limit of 3% per rail is 21 mV. The limit covers the
block alone. The drop from the package to these pins belongs to the level
above and adds to it.

The macros draw the specification's estimates: 2.5 mW for each
``fakeregfile_128x64``, 1.5 mW for each ``fakeram7_128x64`` and 3.0 mW for
each ``fakeram_256x128``, 36 mW in all. The logic is estimated at 20 mW
(about 1 fJ per flip-flop clock in the kit's TT Liberty, and switching at
800 MHz) until the workload run gives its figure. The densest region is a
bank tile column, 5.1 mW over 62.8 x 33.6 um at the side of run 02, or
3.5 uA/um\ :sup:`2`. Each level below is loaded evenly and fed at both ends
of its span by the level above.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Level
     - Span between feeds (um)
     - Drop (mV)
   * - M1 and M2 followpins
     - 5.4
     - 0.2
   * - M5 straps
     - 5.4
     - 0.3
   * - M6 straps
     - 10.8
     - 0.4
   * - M7 straps
     - 10.8
     - 0.4
   * - M8 straps
     - 10.8
     - 0.1
   * - Sum, as if the worst points coincided
     -
     - 1.4 of 21

Sheet resistances are the platform's layer values (1.27, 0.83, 0.46, 0.38
and 0.40 ohm per square on M1, M2, M5, M6 and M7) and 0.4 ohm per square on
M8, as sign-off reads the top layers. Via stacks and the macros' own pins
are left out, and they have the remaining 19.6 mV.

The even load leaves out the SRAMs, whose current enters through their M4
supply pins and the few M5 straps above them, up to 4.3 mA for one
``fakeram_256x128``. With M7 to M9 every 21.6 um (run 04), the east column
of bank SRAMs lay 11 um from the nearest M7 strap. Its current crossed that
distance on the M6 straps, and sign-off read 4.11% on VDD and 4.91% on VSS
there. The straps above M6 therefore repeat every 10.8 um, which leaves no
SRAM more than 5.4 um from an M7 strap. Run 05 then read 1.53% on VDD and
1.96% on VSS (13.7 mV), still at the live SRAM of bank 5.

Scan
----

Every flip-flop is a scan flip-flop. The floorplan stage swaps each
``DFFHQN`` for ``SDFHx1`` with an odb script of the project, because
``scan_replace`` fails on ASAP7. The stitch after global placement orders
them into 16 chains from ``scan_in[i]`` to ``scan_out[i]``. Chain i takes
the i-th sixteenth of the flip-flops counted from west to east and runs
north up the west half of its column and back down the east half, so both
of its ends lie near its pins. In run 02 the 16 chains cover all 13,386
scan flip-flops with 836 to 837 each, 0.12% apart against the limit of 5%.
A shift at 100 MHz then takes 8.4 us per load.

Within each half column the flip-flops of one clock gate follow one
another. The gate that drives each clock pin is known before the tree is
built, so the stitch takes each run of one gate's flip-flops with no gap of
more than 15 um in height as one block, and orders the blocks and the
ungated flip-flops by height, a block at its median. A link between two
flip-flops of one clock domain shares all of its clock path but the last
levels, and needs no hold buffer unless its two leaves differ (section
Clocking). On the placement of run 09, 11,674 of the 13,370 links between
two flip-flops stay inside one domain, against 7,781 when the order
followed height alone, links between two gates fall from 5,000 to 1,434
and links between a gate and the register tree from 589 to 262. The links
grow from 30.9 mm to 52.8 mm of distance between flip-flops, in a routed
total near 600 mm.

``SDFHx1`` has only a QN output, so each stage inverts. The scan shift
simulation expects ``scan_out[i]`` to follow ``scan_in[i]`` after the
chain length, inverted when that length is odd. The clock gates are
transparent in shift, because their test enable is ``scan_en``.

Memory test
-----------

Three controllers run March C- at speed, each on all of its SRAMs in
parallel. The test is {up or down (w0); up (r0, w1); up (r1, w0); down
(r0, w1); down (r1, w0); up or down (r0)}, ten operations an address, run
once with a solid background and once with an alternating one.

.. list-table::
   :header-rows: 1
   :widths: 12 46 20 22

   * - Controller
     - SRAMs
     - Placed
     - Operations
   * - A
     - Live and image SRAMs of banks 0 to 2, the upper row
     - Event spine
     - 2,560
   * - B
     - Live and image SRAMs of banks 3 to 5, the lower row
     - South band
     - 2,560
   * - C
     - The four descriptor SRAMs
     - Base column
     - 5,120

The three run together, so a run takes about 5,200 cycles with the
pipeline of the test bus, against the limit of 49,999. The mbist run of
the testbench prints the measured figure. Each controller registers its
bus at the controller and at most once more near its SRAMs, so that the
bus meets 1.25 ns across half the die. The wrapper compares the read data
in a register beside the macro and reports a one-cycle fail, which keeps
the compare off the functional read path.

Engineering changes
-------------------

A change to a released block is made as an engineering change order (ECO)
on its routed database, so that everything the top level has built
against stays where it is. Release 1.2 (saturating statistics counters and
the memory test start cancel, *Interface of huila-sre*, sections Status
words and Memory test) is the first such change.

What stays frozen. The RTL, the flow scripts, the constraints and the base
sign-off configuration stay as at the release commit, so that ``make``
rebuilds that release's database exactly; the change lives in ``eco/`` as
patches and scripts, none of them a copy of a base file. On the database,
the ports, pins and their order, the outline, the placement of every
existing cell and the clock tree stay as built. An ECO adds no flip-flop,
so the scan chains, the clock gates and the registers that the clock tree
balances are those of the release. A start cell that the ECO removes (one
that drives nothing after the patch) is named with its reason in the
``[frozen]`` table of the ECO's sign-off configuration.

Method. ``make`` applies ``eco/rtl.patch`` to a copy of the RTL and
synthesizes it with the base synthesis settings; that netlist is the
reference that ``equiv`` proves the patched database against, register by
register, with every register keeping its name. ``eco/functional_patch.py``
compares the released netlist with the new one by simulating both on the
same random values at the ports, register outputs and SRAM outputs, so
that every net carries a signature of its function. For each register
group whose next state changed it takes the cheaper of two patches: one
net of the group's own cone replaced by a function of that net and one net
of the new netlist (most counters need five to eight cells), or the new
netlist's cone, taking from the released netlist each net whose function
already exists there. Start cells left without loads are removed. The
patched netlist is then simulated against the new one on fresh patterns,
and the script stops if they differ; ``make eco-patch-bad`` leaves one
counter out and must fail there.

``eco/patch.tcl`` applies the edits to the routed database before fill,
places each new cell near the pins it connects with every existing cell
locked, legalizes only the new cells, puts a net that a new cell drives
with more than 12 loads behind a strong buffer and one buffer per group
of at most 12 loads (legalized the same way; added after run 13, whose
ECO left such a net 240 ps over the slew limit), puts the new loads of a
start driver that the patch takes past 12 loads behind one buffer per 12
(added after run 15, whose bank 1 reset register's QN missed the slew
limit with 14 new loads), connects a new load of
an input port behind the port's buffer (added after run 14, whose patch
put a gate on ``mbist_mode`` itself), removes the wires of the
nets that the edits touch and global routes those nets again
incrementally.
``eco/route.sh`` then detail routes them with every other net held:
``eco/hold_wires.py`` copies each held net's routed wire, shape by shape,
into special wires of that net, which the detailed router reads as fixed
shapes, so that it routes only the nets of the change and neither moves
nor reconnects a held wire; the routed wire itself is kept off the net
while the router runs, since the router drops the routed wires of the
special nets that it reads. The router's checker does not apply the
corner spacing and end-of-line keep-out rules of M2 to M5 between a
routed wire and a special wire, which left 262 pairs of nets too close in
run 13. It does apply them against obstructions, so every held shape
within 0.3 um of a global route guide of a net to be routed is also given
to the router as an obstruction on its layers (about 500,000 for this
patch), and the obstructions are removed again with the copies. In run
14 this took sign-off's routing markers from 262 to 76, all still between
a new wire and a held one, because obstructions drawn shape by shape do
not give the checker the merged outline of the held net. A net with a
wire on M1 or M2 over a new cell (widened by 0.1 um) is routed again
too, since such a wire can cover the new cell's pins. If the router ends a
round with violations, the held nets that they name are routed too in the
next round, from the patched database again (three rounds at most, the
last of 64 iterations). Antennas of the new wires are repaired within the
same session. The copies are then dropped, the kept wires put back, and the
step fails if any held net's routed wire is not exactly as it was.

The route is therefore checked once the held nets are regular again. The
router's own checker (``drt::check_drc``) reads the 20 um tiles that hold
a shape of a routed net, with a margin of 1 um. On run 14's database it
found every one of the 56 net pairs that sign-off's routing check reported.
A repair round then routes the two nets of each marker between a routed
net and another again, from the released database, with every other net
held as before. A held net that it names gets its guides back from the
patched database. The tiles around those nets are then read again, and
the round is kept only if it leaves fewer markers than before it (five
rounds at most, since run 15's three left 2 markers). The router's own count does not decide this, since it
can end on violations against an obstruction that the real outline does
not have.

Holding the wires is what makes the route an ECO. Run 12 showed why: the
detailed router, given the patched database with all its wires, reread
every net, worked every region of the die for three full passes, and
stopped with DRT-1231 on a flip-flop pin 43 um from any new cell. The
run 13 record gives the likely mechanism: the pin's existing wire ends on
its M2 shape on one side of a boundary of the router's work regions, and
its preferred access point lies on the other.

The release's own timing ECO stage and fill then run on the result in the
ECO's build folder, and GDS, SPEF and every hand-off view are written
again from it.

What is rebuilt. ``make eco`` rebuilds the release's database from clean
if it is missing, and only the stages after the patch in
``build/huila_sre_eco``. The ECO's sign-off configuration,
``signoff/huila_sre_eco.toml``, includes the specification's limits
unchanged, points ``files.synth`` at the patched synthesis, and adds the
``[frozen]`` table whose ``start`` is the release's routed database before
fill; its goals hold the cells added to at most 300 and the start cells
moved to none, and report the nets rerouted. ``make signoff`` runs that
configuration and the project's own checks on the ECO's database.

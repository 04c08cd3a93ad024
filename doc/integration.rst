Integration of huila-sre
========================

huila-sre is delivered as one flat hard block, ``huila_sre``, built in the
ASAP7 kit. It has one clock, ``clk``, at 800 MHz, one synchronous
active-low reset, ``rst_n``, and 16 SRAM macros, and the NIC holds one
instance of it. Events enter at the west edge, puts leave at the north
edge, and the configuration stream, status, clock, reset and test pins sit
on the south edge. The ports and their behaviour are specified in
*Interface of huila-sre*, and the floorplan, clocking and cycle budgets in
*Plan of huila-sre*.

The figures in this guide come from run 11, the signed-off build of
release 1.1, and each names the run that made it. A few still name run 08,
release 1.0's build, where they were not read again on run 11: the pin
positions of the abstract, whose floorplan and view scripts have not
changed since, and the contents of the keep-out. Release 1.2 (below) is
not signed off yet; its views exist from run 15 but are not for use.

Release 1.2
-----------

Release 1.2 is release 1.1 changed by an engineering change order on its
routed database (*Plan of huila-sre*, section Engineering changes). Its
ECO routed to the end in run 15 and its views were written, but it is not
signed off (two spacing markers between new and held wires, and slew at
the slow corner on one net that the patch loads with 14 new pins); this
section says what the top level will see change. That is
function only:

- The 18 statistics counters of the status words stop at 0xFFFF and keep
  it until reset (*Interface of huila-sre*, section Status words). Release
  1.1 and 1.0 wrap to 0.
- A memory test start is taken only if ``mbist_mode`` is sampled high at
  the 3rd and 4th edges after the start is sampled (section Memory test
  below). Release 1.1 and 1.0 take it when the mode is first sampled low
  at the 4th edge and then end the run at once with ``mbist_fail``
  cleared.

The ECO's sign-off holds the ports, pins and their order, the outline,
the placement of every existing cell and the clock tree to release 1.1's
routed database, and it adds no flip-flop, so the scan chains, the supply
grid, the SRAM placement and the port budgets stay as in release 1.1. In
run 15 the patch added 243 cells (4 of them buffers) and removed 71, and
sign-off's ``frozen`` check found no start cell moved, 6 resized (threshold
flavour swaps of the timing ECO stage) and 1,350 nets rerouted; the ports, pins, abstract and
views passed the project's view checks (957 pins agree with the netlist).
The views are written again from the ECO's database: the GDS, SPEF and
netlists change, and the figures of the Liberty views may move where a
rerouted net lies on a port path. Do not mix views of the two releases.

Hand-off views
--------------

``make views`` writes all views of release 1.1 into
``build/huila_sre/views/`` from the routed database
``build/huila_sre/final.odb``, and first builds that database if any input
of a flow stage has changed. ``make eco-views`` writes those of release
1.2 into ``build/huila_sre_eco/views/`` from the ECO's database
``build/huila_sre_eco/final.odb``, with the same file names. Each file can also be
built alone by its path (for example
``make build/huila_sre/views/huila_sre_SS.lib``).

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - File
     - Contents
     - Made from
   * - ``huila_sre.gds``
     - Layout, with the kit's cell layouts merged
     - ``final.odb``, streamed by ``flow/finish_gds.py``
   * - ``huila_sre.lef``
     - Abstract with outline, signal and supply pins and obstructions
     - ``final.odb``, ``write_abstract_lef``, with the keep-out opened
   * - ``huila_sre.v``
     - Netlist without supply pins
     - ``final.odb``, ``write_verilog``
   * - ``huila_sre_pg.v``
     - Netlist with ``VDD`` and ``VSS``
     - ``final.odb``, ``write_verilog -include_pwr_gnd``
   * - ``huila_sre.spef``
     - Parasitics of the routed nets
     - ``final.odb``, extracted with the kit's one set of rules
   * - ``huila_sre_SS.lib``
     - Timing model at SS (0.63 V, 100 C)
     - ``final.odb``, the SPEF, the SS libraries and
       ``constraints/huila_sre_views.sdc``
   * - ``huila_sre_FF.lib``
     - Timing model at FF (0.77 V, 0 C)
     - As above, with the FF libraries
   * - ``huila_sre_func.sdc``, ``huila_sre_mbist.sdc``,
       ``huila_sre_shift.sdc``
     - Constraints of each mode as OpenSTA reads them
     - ``final.odb``, the SPEF, the SS libraries and
       ``constraints/huila_sre_MODE.sdc``
   * - ``huila_sre_scan_chains.txt``
     - Scan chains, traced stage by stage
     - ``final.odb``, ``scripts/describe_scan.tcl``
   * - ``huila_sre_mbist.txt``
     - Memory test controllers, their SRAMs, algorithm and cycle counts
     - ``final.odb``, ``scripts/describe_bist.tcl``

``flow/write_timing_view.tcl`` writes each Liberty view in an OpenROAD
session that loads only that corner's libraries, because a session with
both corners lets the fast view take the slow corner's clock arrivals. The
view is written by ``write_timing_model`` with the extracted parasitics
and propagated clocks. Its constraints are the implementation constraints
(``constraints/huila_sre_flow.sdc``), read through
``constraints/huila_sre_views.sdc``, which drops their driving cell so
that the model describes the block from its pins. They set no case
analysis on ``scan_en`` or ``mbist_mode``, so the model keeps the arcs of
all three modes. They carry the functional clock of 1.25 ns, propagated through the
block's tree. The ``clk`` pin carries the minimum and maximum clock tree
path.

OpenSTA's model writer sets port delays, output loads, derates and clock
uncertainty aside, so the Liberty arcs hold none of them, and the
multicycle on ``scan_en`` leaves its arcs unchanged too. Apply your own
derates and uncertainty at the top level, and time ``scan_en`` with the
``shift`` constraints. Input slews in the model are ideal, because the
views drop the driving cell. ``VDD`` and ``VSS`` appear in the Liberty
views as plain input pins without capacitance, not as ``pg_pin`` groups.

The mode constraints are written with the same script at SS, one session
a mode. Each port delay in them counts from the clock pin of one register
(``-reference_pin``) that stands for the mean clock arrival, as described
under Clock.

Outline and pins
----------------

The die is a square of 196.56 um with its origin at the south-west corner.
The core is 194.40 um square and sits 1.08 um inside each edge. Each
signal pin is a rectangle 0.192 um deep from the die edge, 0.024 um wide
on M4 and M5 and 0.032 um wide on M6 and M7. Positions below are pin
centres along the edge, from the pin shapes of the abstract of run 08.

===============================  ====  =====  ======  =======================
Group                            Pins  Edge   Layers  Span (um)
===============================  ====  =====  ======  =======================
``ev0_*``                        34    west   M4, M6  y = 71.29 to 80.98
``ev1_*``                        34    west   M4, M6  y = 61.26 to 70.99
``ev2_*``                        34    west   M4, M6  y = 51.28 to 61.01
``ev3_*``                        34    west   M4, M6  y = 41.29 to 50.96
``put0_*``                       162   north  M5, M7  x = 3.09 to 29.71
``put1_*``                       162   north  M5, M7  x = 29.87 to 56.46
``put2_*``                       162   north  M5, M7  x = 116.22 to 142.74
``put3_*``                       162   north  M5, M7  x = 142.91 to 169.49
``scan_en``                      1     south  M5      x = 72.78
``cfg_*``                        66    south  M5, M7  x = 73.98 to 97.62
``clk``, ``rst_n``               2     south  M5, M7  x = 98.27 and 98.26
``sts_*``                        66    south  M5, M7  x = 98.94 to 122.22
``mbist_*``                      6     south  M5, M7  x = 123.61 to 126.80
``scan_in[i]``, ``scan_out[i]``  32    south  M5, M7  x near 12.285 (i + 0.5)
===============================  ====  =====  ======  =======================

Pins alternate between the two layers of their group. Each ``scan_in``
pin is on M5 and each ``scan_out`` pin on M7, and the scan pairs lie among
the other south pins. Each port except ``clk`` meets a single
``BUFx4`` inside the block (0 ports without one in run 11). Sign-off timed
the block with each input, ``clk`` included, driven by
``BUFx4_ASAP7_75t_R`` and each output loaded with 5 fF. The Liberty views
leave the driver out and take the load from their tables, so your
analysis uses your drivers and loads.

Keep-out
~~~~~~~~

The 25 x 25 um square at the north-east corner of the die (x and y from
171.56 to 196.56 um) is kept for the process and voltage monitor of the
top level. In the routed database of run 08 it is a placement blockage
and an obstruction on M1 to M7 and V1 to V6, and it holds no cell and no
signal wire. The block draws only its supply grid there: two M8 and two
M9 straps of each of ``VDD`` and ``VSS``, with the V8 vias between them.
The put pins end at x = 169.49 um, west of the keep-out.

The abstract leaves the keep-out open for placement and on M1 to M7, and
shows only the M8 and M9 straps and the V8 vias that the block draws
there. The abstract of run 06 still blocked every layer over the whole
outline. ``make check-views`` holds the written abstract to this, and
fails on an abstract that blocks the keep-out.

The kit's technology LEF defines no ``OVERLAP`` layer, so the abstract
cannot give the block an L-shaped outline, and a placer still takes the
whole 196.56 um square as the block. Place and fix the monitor in the
keep-out before you place the rest of the top level, and let it overlap
the block's outline there.

Layers
~~~~~~

Signals route on M2 to M7 and the clock on M4 to M7 (run 11 has no signal
wire on M1, M8 or M9). The supply grid uses the M1 and M2 followpins,
straps on M5, M6 and M7, and M8 and M9, which carry nothing else. Over the
outline the block therefore leaves no layer to your signals. The abstract
blocks M1 to M9 and the threshold implant layers everywhere outside the
keep-out, and the top level reaches the block only at its pins.

Clock
-----

``clk`` enters at the centre of the south edge (x = 98.27 um, M5), and the
clock tree inside the block is built from that pin. It is a single clock
at 1.25 ns in functional use and memory test, and 10 ns in scan shift.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Figure, run 11
     - SS
     - FF
     - Source
   * - Mean clock arrival at the registers (``clock_arrival_clk_func``)
     - 354 ps
     - 206 ps
     - sign-off
   * - Port register skew from that mean (``port_skew``)
     - 43.2 ps
     - 29.8 ps
     - sign-off
   * - Mean insertion delay over all clock pins
     - 378.3 ps
     - 219.5 ps
     - ``make clock-report``
   * - Earliest and latest clock pin
     - 209.1 and 421.4 ps
     - 113.9 and 249.9 ps
     - ``make clock-report``
   * - Clock tree path in the Liberty view, rise, minimum and maximum
     - 157.6 and 363.4 ps
     - 94.9 and 226.1 ps
     - views
   * - ``clk`` pin capacitance
     - 16.9 fF
     - 17.3 fF
     - views

The two mean figures count differently. ``make clock-report`` averages the
late arrival, with the 5% late derate of the functional constraints, over
all 13,402 register and SRAM clock pins, on the SPEF of ``make views``.
Sign-off takes the mean clock arrival at the registers, which is the time
that the port budgets count from (``at_mean_arrival`` in
``constraints/huila_sre_common.sdc``), on parasitics that it extracts
itself. For the same register, ``put_valid`` of lane 0, the clock report
reads 421.4 ps and sign-off 397.6 ps at SS (run 11).

Use the sign-off figure. Balance your tree so that the block's ``clk``
pin leads your registers on the block's ports by the block's mean arrival,
354 ps at SS and 206 ps at FF in run 11. The block's port registers then
lie within 43.2 ps of your clock (the limit is 62.5 ps, 5% of the period),
and the budgets below hold as they were signed off. The earliest pins are
the SRAM clock pins, which the tree places one buffer level ahead on
purpose; the image SRAM of bank 4 arrives earlier than that, at 209.1 ps
at SS, because the delay cells ahead of its clock buffer were sized with a
guessed cell delay. Clock slew at the register clock pins is 51.8 ps at TT
(limit 60 ps).

The mode constraints of release 1.1's views (``huila_sre_func.sdc`` and
the others, as built at commit 699eb4d) count the port budgets from
``_128836_/CLK``, a register that the view script chose before it read
the SPEF. Sign-off chose ``g_bank[3].u_bank.scan_lane[0]$_SDFF_PN0_/CLK``
at SS, and the two registers' setup required times differ by 4.7 ps
(run 11). The script now reads the SPEF first: rewritten from run 11's
database, the three mode constraints name sign-off's register, and the
Liberty views come out unchanged byte for byte. Where the two disagree,
the sign-off mean above is the figure the block was signed off against.

Port budgets
~~~~~~~~~~~~

Each budget counts from the clock edge at the block's mean register
arrival and is part of the period of 1,250 ps. For an input, the path from
your launching register to the pin may take up to the budget. For an
output, the path from the pin to your capturing register, with its setup
time, may take up to the budget. The minimum is 0 ps both ways, so an
input may change at that clock edge and an output may change right after
it, and your side carries the hold time of its registers.

========================================================  =====  ======  =======
Pins                                                      Edge   Input   Output
========================================================  =====  ======  =======
Event ports, ``evP_*``                                    west   550 ps  550 ps
Put lanes, ``putL_*``                                     north  500 ps  500 ps
``cfg_*``, ``sts_*``, ``rst_n``, ``scan_*``, ``mbist_*``  south  650 ps  650 ps
========================================================  =====  ======  =======

The same budgets hold in all three modes. In scan shift they are taken
against the 10 ns test clock.

Reset
-----

``rst_n`` is synchronous and active low, so ``clk`` must run while it is
low. It is sampled at each rising edge and reaches the logic through three
registers. Reset takes hold 3 cycles after ``rst_n`` is first sampled low
and ends 3 cycles after it is first sampled high. Hold ``rst_n`` low for at
least 8 cycles. The testbench uses 8 (6 in its mid-traffic test), and
shorter pulses were not simulated.

While reset holds, ``evP_ready``, ``putL_valid``, ``cfg_ready``,
``sts_valid``, ``mbist_done`` and ``mbist_fail`` are low and no port takes
a transfer. The four-state simulation of the netlist of run 11 found these
14 outputs known in all 613 cycles that it checked after reset. Reset
clears the control registers only. The SRAMs and base registers are
undefined afterwards, and you must load images, descriptors and bases
again.

After reset every bank runs a clearing sweep of 128 cycles, all banks at
once. ``cfg_ready`` is high no more than 8 cycles after ``rst_n`` is
sampled high, and the event ports are ready no more than 140 cycles after
it. A START waits for the sweep to end. An access that you offer in the
first cycle after ``rst_n`` rises waits for ready and then completes.

Modes
-----

=========  =======  ===================  ==============  =====================
Mode       ``clk``  ``scan_en``          ``mbist_mode``  Use
=========  =======  ===================  ==============  =====================
``func``   1.25 ns  0                    0               Normal operation
``mbist``  1.25 ns  0                    1               Memory test at speed
``shift``  10 ns    1 shift, 0 capture   free            Scan shift, capture
=========  =======  ===================  ==============  =====================

The functional and memory test constraints hold ``scan_en`` low. They fix
the SRAM select at a register behind ``mbist_mode`` rather than at the pin,
so that the paths from the pin stay timed, because memory test can be
entered in mid-traffic. The shift constraints leave ``scan_en`` and
``mbist_mode`` free and time shift, capture and the paths from ``scan_en``
at the test clock.

Scan
~~~~

All 13,386 flip-flops (run 11) are ``SDFHx1`` scan flip-flops on 16
chains from ``scan_in[i]`` to ``scan_out[i]``, and ``scan_en`` is their
common enable, active high. The clock gates take ``scan_en`` as their
test enable and are open during shift. Since release 1.1 each chain keeps
the flip-flops of one clock gate together within each half of its column,
so the order of the stages differs from release 1.0's; take it from
``huila_sre_scan_chains.txt`` of the release that you integrate.

================  ======  =================================================
Chains, run 11    Length  ``scan_out[i]`` after as many clocks as the length
================  ======  =================================================
0 to 9            837     The inverse of the bit applied at ``scan_in[i]``
10 to 15          836     The bit applied at ``scan_in[i]``
================  ======  =================================================

Every stage drives the chain from its QN output, so a chain inverts when
its length is odd. To shift, raise ``scan_en`` and run ``clk`` at 100 MHz.
One load takes 837 clocks, or 8.37 us. Lower ``scan_en`` for capture.
Change ``scan_en`` only while ``clk`` runs at 10 ns, because its paths are
timed only at the test clock. Its setup arc in the SS Liberty view is
1,728 ps for a rising and 1,800 ps for a falling ``scan_en`` (run 11),
longer than the functional period, so time it at the
test clock in your analysis too. ``huila_sre_scan_chains.txt`` lists the
stages of each chain in order with the placed centre of each flip-flop.
The scan shift simulation passed through all 16 chains on the netlist of
run 11 (``make scan-sim``).

Memory test
~~~~~~~~~~~

Three controllers run March C- at speed, each on all of its SRAMs at once,
with a solid and an alternating data background. ``rst_n`` resets the
controllers and must be high throughout.

1. With ``clk`` at 800 MHz, raise ``mbist_mode`` and hold it static. The
   functional logic is held in reset from 3 cycles after ``mbist_mode`` is
   first sampled high, and the ports then hold ready and valid low. A
   transfer may still complete in those 3 cycles.
2. Raise ``mbist_start``, so that it is sampled low and then high. All
   three controllers start together, 4 edges after the start is sampled
   high, if ``mbist_mode`` is still sampled high at the 3rd and 4th of
   those edges (release 1.2); otherwise the start is not taken and
   ``mbist_fail`` keeps the previous run's value. A new rise during a run
   starts the run again.
3. Wait for ``mbist_done``. It rises when all three controllers have
   finished, within 49,999 cycles of the start.
4. Read ``mbist_fail`` while ``mbist_done`` is high. Bit 0, 1 or 2 is high
   if controller A, B or C saw a read mismatch.
5. Lower ``mbist_mode``. ``mbist_done`` falls, and the engine leaves reset
   as after ``rst_n``, with a clearing sweep. Images, descriptors and bases
   are undefined, and you must load them again.

If ``mbist_mode`` falls during a run, the run ends without ``mbist_done``.
From the second clock edge that samples ``mbist_mode`` low, ``mbist_done``
is low and ``mbist_fail`` shows the mismatches of the reads compared up to
that edge. Both keep these values until the next start or ``rst_n``, also
in functional operation. Reads still in flight at that edge are dropped,
so a mismatch in them never shows.

==========  ====================================  ======  ==================
Controller  SRAMs                                 Cycles  Result
==========  ====================================  ======  ==================
A           Live and image SRAMs of banks 0 to 2  2,568   ``mbist_fail[0]``
B           Live and image SRAMs of banks 3 to 5  2,568   ``mbist_fail[1]``
C           Descriptor SRAMs of lanes 0 to 3      5,128   ``mbist_fail[2]``
==========  ====================================  ======  ==================

The SRAM instances are ``g_bank[b].u_bank.u_live.u_ram`` and
``g_bank[b].u_bank.u_image.u_ram`` for bank b, and
``g_lane[l].u_lane.u_desc.u_ram`` for lane l.

The cycles count from the first edge that samples ``mbist_start`` high to
the controller's done, as ``huila_sre_mbist.txt`` derives them from the
controllers' RTL. A whole run took 5,128 cycles in the testbench's
``+test=mbist`` in run 11. The memory test also passed on the final
netlist of run 11 in gate simulation, and each of three SRAM models with a
stuck bit was reported on the bit of its controller.

Cells
-----

========================================================  ==================
Figure, run 11                                            Value
========================================================  ==================
Placed cells, as sign-off counts them                     76,002
Their area                                                11,213.7 um2
Area of the 16 SRAM macros                                9,470.2 um2
Utilization of the core (37,791.4 um2), by sign-off       55.3%
SLVT cells                                                6.17%
Hold buffers, after the clock tree and global route       1,101 and 512
========================================================  ==================

Release 1.0 (run 08) had 81,211 placed cells of 11,588.9 um2, of which
6,922 were hold buffers.

Power
-----

``VDD`` and ``VSS`` are the block's supply pins, 18 vertical M9 straps each,
1.6 um wide and running from y = 1.07 to 195.49 um. One ``VSS`` and one
``VDD`` strap repeat every 10.8 um, their west edges at x = 2.98 + 10.8 k and
6.18 + 10.8 k um (k = 0 to 17). Below them the grid has M8 straps at the
same pitch, M7 straps every 10.8 um, M5 and M6 straps every 5.4 um and the
M1 and M2 followpins. *Plan of huila-sre*, section Power, gives the full
grid. You feed both nets on the M9 straps.

===============================================  ==================
Figure, run 11                                   Value
===============================================  ==================
Power at the workload, TT                        102.1 mW
Of which the SRAM macros                         85.45 mW
Static drop on ``VDD``, fed at the M9 straps     1.53% (10.7 mV)
Static drop on ``VSS``, fed at the M9 straps     1.96% (13.7 mV)
Left to your grid on ``VDD``, of 3% (21 mV)      1.47% (10.3 mV)
Left to your grid on ``VSS``, of 3% (21 mV)      1.04% (7.3 mV)
===============================================  ==================

The workload is the testbench's ``+test=workload``, four events and four
puts a cycle at 800 MHz. Sign-off takes power at TT on the final netlist
with its extracted parasitics, and the static drop at 0.7 V with ideal
supplies on the M9 straps. Both worst points lie at live SRAMs of the
lower bank row, bank 3 for ``VDD`` and bank 5 for ``VSS``. The drop of
your grid from the supply to these straps adds to the block's, and the
limit of 3% a rail covers the sum. Your grid may therefore drop at most
the figures in the last two rows at the block's pins, at this power.

Estimates and open checks
-------------------------

These figures and checks rest on estimates or were not made in full:

- The kit has only typical timing views for its SRAMs, and the same view
  serves SS and FF. Their arcs get a derate of 10% instead of 5%, and
  the timing figures of SRAM paths, at either corner, are estimates.
- The SRAMs have no layout. They are empty cells in the GDS, to be
  replaced by the real macros at the top level, and DRC and LVS treat them
  as black boxes with their LEF pins.
- SRAM power is their Liberty power plus the specification's estimates of
  2.5 mW for each ``fakeregfile_128x64``, 1.5 mW for each
  ``fakeram7_128x64`` and 3.0 mW for each ``fakeram_256x128``. Total power
  and static drop are therefore estimates. Glitch power is not counted.
- Sign-off ran the DRC deck on 80 of the die's 400 windows in run 11.

Run 05: fixes for the four sign-off misses, rebuilt from an empty folder
=======================================================================

.. image:: 05_clean_rebuild.png
   :width: 400

Run 04 failed four checks: hold on one input path, clock pin slew, port
buffers and static drop. Each had a cause upstream of routing, so this run
changed the repair, clock tree and power grid stages and rebuilt the
design. The build was made by ``make THREADS=8 signoff`` in a fresh clone
at commit ad0ce7c, with an empty build folder. The RTL is that of commit
b25ff7b.

Causes and fixes
----------------

Port buffers. Nothing in the flow buffered the ports, and 19 of them met a
net that also fed other logic::

  port_buffers  19 ports meet logic with no buffer or pad between: cfg_valid, put1_ready, scan_out[0], ...

The repair stage now runs ``buffer_ports`` on inputs and outputs, which
inserted 222 input and 734 output ``BUFx4_ASAP7_75t_R`` cells, and buffers
any input that it leaves out (none in this run). The buffer on
``sts_ready`` also lengthened the one path that missed hold in run 04.

Clock pin slew. The clock tree stage hung each SRAM clock pin on a leaf net
of the register tree, up to three pins a net and 30 um from its driver.
An SRAM clock pin is 25 fF in the kit's Liberty, as much as 50
flip-flops, so the leaves that took one slowed down. A first change, one
pin a leaf and within 12 um of its nearest pin, still left 65 ps at SS on
``g_lane[2].u_lane.put_valid``, in a report of clock pin slews outside the
flow on placement estimates (110.5 ps there for run 04, whose sign-off read
98.5 ps at TT). Every SRAM clock
pin now gets a ``BUFx8`` of its own at the pin, fed from an earlier tree
net. The SRAM arrivals came out between 342 and 389 ps against a wanted
366 ps (mean register arrival 406.5 ps less 40 ps), and the worst clock pin
slew fell to 52 ps at SS in the same estimate.

Static drop. Sign-off feeds each rail at its M9 pins. The worst points of
run 04 lay at the east column of bank SRAMs, whose current reached the
nearest M7 strap, 11 um away, over two 5.4 um segments of the 0.288 um M6
straps::

  M6  179.58,28.59  to  184.98,28.59   1.383e-03 A
  M6  184.98,28.59  to  190.38,28.59   1.358e-03 A

M7, M8 and M9 now repeat every 10.8 um instead of 21.6 um, with 18 pin
shapes a rail on M9. Sign-off cannot judge drop before detailed routing,
so ``analyze_power_grid`` was run outside the flow with estimated activity
and the specification's SRAM powers. It read 4.55% and 4.91% on the final
database of run 04, and 2.26% and 2.30% on this run's global-route
database, before detailed routing started.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Repair after placement
     - setup +3.0 ps, 956 port buffers
   * - Clock tree
     - setup -162.1 ps before repair, +1.23 ps after; hold +9.55 ps; 6,617 hold buffers
   * - Global route
     - no overflow; setup +3.48 ps, hold +10.0 ps; 305 more hold buffers
   * - Detailed route
     - 4,608 s and 31.5 GB at eight threads; 20,661, 1,966, 977, 13, then 0 violations
   * - ECO
     - setup +13.4 ps, hold +5.6 ps on extracted wires, nothing to repair

The ECO stage then stopped ``make signoff``::

  No violation to repair
  Error: eco.tcl, 38 invoked "return" outside of a proc.

This branch had never run before, because run 04 had violations to
repair. The stage now ends the session with ``exit`` (commit 499d010).
The build went on with ``make`` in the same folder from the ECO stage,
through fill, GDS and the hand-off views, and the sign-off part of the
``signoff`` target was then run by hand in that folder: ``signoff run
signoff/huila_sre.toml`` and the project's own checks.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 04
     - Run 05
   * - Worst setup slack, func and mbist, SS
     - +18.6 ps
     - +13.4 ps
   * - Worst hold slack, every mode, FF
     - -8.8 ps
     - +5.6 ps
   * - Clock pin slew at TT (limit 60 ps)
     - 98.5 ps, 7 pins over
     - 49.6 ps
   * - Ports without a buffer
     - 19
     - 0
   * - Static drop, VDD and VSS (limit 3%)
     - 4.11%, 4.91%
     - 1.53%, 1.96%
   * - Port skew (limit 62.5 ps)
     - 42.8 ps
     - 32.6 ps
   * - Placed cells, cell area
     - 82,386, 11,725.6 um2
     - 81,211, 11,588.9 um2
   * - Wire length
     - 593,048 um
     - 595,049 um
   * - Power at the workload
     - 102.0 mW
     - 102.1 mW

The first sign-off run on this build ended in SIGNOFF FAIL with 23 checks
passing. ``slack``, ``clocks``, ``electrical`` and ``ir`` failed only
because their rows in ``signoff/pending`` had nothing left under them, and
the rows were removed. ``gatesim`` failed the three memory test runs with
a stuck SRAM bit, on both netlists::

  [5282] CHECK FAILED: mbist_fail 000 with mbist_done, expected 010

The SRAM models looked for the fault's instance by a path that ends the
hierarchical name after a dot, and the gate simulation's flattened netlist
names the instance ``u_g_bank[5].u_bank.u_live.u_ram``. The same models
stopped the Icarus compile of the four-state simulation, since Icarus 13
has no ``getc`` string method. Both were fixed in the models (commit
cfe0990), and the design and its database are unchanged by that.

The project's own checks on the first run's database: floorplan and scan
pass, SLVT 5.75% of 81,211 cells (and the check fails at a 1% limit, as it
must), scan shift through 16 chains passes, the four-state simulation
failed to compile as above, and the clock report gives a mean insertion
delay of 372.0 ps at SS and 216.0 ps at FF.

With the models fixed and the rows removed, the same folder was brought to
commit a97d340 and made again: the ECO stage and fill ran once more and
gave the same database. ``signoff run signoff/huila_sre.toml --record``
then read::

  PASS  gatesim      24 of 24 items passed, 1543 s
  SIGNOFF PASS huila_sre: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Lock is not applicable in that folder, which has no copy of the
specification's limits beside it; ``signoff lock`` in the project's own
checkout passes. Every own check passed on this database, the four-state
simulation included (14 control outputs known in all 613 cycles).

A second rebuild from an empty folder, at commit 499d010, ran beside that
sign-off run and was stopped in detailed routing by the kernel's
out-of-memory killer::

  Out of memory: Killed process 4640 (openroad.bin) total-vm:32079124kB, anon-rss:31123532kB

Detailed routing takes 31 GB of the machine's 47 GB at eight threads, so
it must run alone.

Left unchecked
--------------

The SRAMs have only typical timing views and no layout, so their timing,
power and drop are estimates, and DRC and LVS take them as black boxes. The
DRC deck ran on 80 of the die's 400 windows, as sign-off samples them. The
ECO stage had nothing to repair, so its repair steps were not exercised on
this build.

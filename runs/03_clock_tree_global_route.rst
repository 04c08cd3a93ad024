Run 03: clock tree and global route
===================================

The six-bank design of run 02 was taken through the clock tree and global
route at eight threads, at commit 09fd4fc. The run decided how the SRAM
clock pins and the clock gates join the tree.

First tree
----------

The first tree hung each SRAM clock pin on the nearest net of the tree
that reached a register. The tree builder's log showed why that went
wrong::

  [INFO CTS-0011]  Clock net "clk" for macros has 148 sinks.
  [INFO CTS-0011]  Clock net "clk_regs" for registers has 6897 sinks.

The tree builder counts a clock gate as a macro sink. It builds a shallow
tree for the 148 gates and a deep one, nine buffers, for the registers.
The clock net of the gates fed registers through the gates, so the search
counted it as a leaf and put ten SRAM pins on it, up to 154 um from its
driver::

  613.83 source latency g_bank[5].u_bank.u_live.u_ram/rclk ^
 -210.18 target latency g_bank[5].u_bank.write_data[32]$_SDFF_PP0_/CLK ^
  438.64 setup skew

The search now takes only nets that feed registers alone, and picks among
them by the arrival that it measures at each driver. A pin aims one buffer
level (40 ps) ahead of the mean register arrival, since the SRAM's 240 ps
read access needs the time more than its input pins do. The descriptor
SRAMs of lanes 0 and 1 have no such net within 30 um, so each gets a
buffer of its own, fed from an earlier net of the tree.

A second attempt moved the clock gates off their tree onto register-tree
nets at the arrival that their branch needed. The nets at that arrival are
trunk nets far from the gates, and the stubs slowed whole branches (444 ps
of spread, hold -563 ps before repair), so it was dropped. A third attempt
built the tree without insertion delays, so that the gates joined the
register tree. The registers behind the gates then came up to 220 ps late,
and the tree builder added no delay to balance them.

The tree now stays as the tree builder makes it. The registers behind each
gate are measured, and a chain of delay cells in front of the gate takes
up the difference. In this run 62 cells moved the gated groups from
between 7.6 ps late and 52.2 ps early to between 7.6 ps late and 20.3 ps
early. The search for every pin arrival reads the rising edge; the first
reading of the fall edge gave 939 ps at a gate.

After the tree
--------------

From ``build/huila_sre/logs/4_1_cts.log`` (estimated wires, flow
constraints that leave the test pins free)::

  worst slack max -88.25      (before repair)
  worst slack min -76.78
  [INFO RSZ-0046] Found 6064 endpoints with hold violations.
  worst slack max 0.17        (after repair)
  worst slack min 9.24
  Design area 21394 um^2 57% utilization.

Hold repair added 8,293 buffers, most of them on scan links between
neighbouring flip-flops of different clock leaves at FF. The design then
has 81,981 cells, of which 21,401 are buffers and inverters. In each mode's
own constraints, func and mbist read +0.17 ps of setup slack at SS and
+9.24 ps of hold at FF, and shift reads 8.76 ns and +9.65 ps.

Global route
------------

From ``build/huila_sre/logs/5_1_global_route.log``::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              504905        227654           45.09%             0 /  0 /  0
  M3              816427        343509           42.07%             0 /  0 /  0
  M4              841046        187501           22.29%             0 /  0 /  0
  M5              934127        130347           13.95%             0 /  0 /  0
  M6              703750        133677           18.99%             0 /  0 /  0
  M7              758638          7116            0.94%             0 /  0 /  0
  Total          4558893       1029804           22.59%             0 /  0 /  0

  worst slack max -54.44      (global-route wires, before repair)
  worst slack max 0.78        (after repair)
  worst slack min 10.00
  [INFO ANT-0002] Found 0 net violations.

Setup repair on the routed estimates took 147 cell changes. There is no
overflow and no antenna violation. Global route took 455 s.

From ``scripts/report_clock.tcl`` on the global-route database (estimated
wires):

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean insertion delay
     - Earliest pin
     - Latest pin
   * - SS
     - 404.5 ps
     - 308.0 ps (descriptor SRAM of lane 1)
     - 449.7 ps (live SRAM of bank 0)
   * - FF
     - 233.7 ps
     - 183.4 ps
     - 265.4 ps

.. image:: 03_clock_tree_global_route.png

Before and after
----------------

The middle column is the tree with each SRAM pin on its nearest leaf net
and no delay cells, which was taken through repair and global route before
the present scheme.

.. list-table::
   :header-rows: 1

   * - Figure
     - First tree
     - Nearest leaf
     - This run
   * - Latest SRAM clock arrival at SS
     - 613.8 ps
     - 498.9 ps
     - 449.7 ps
   * - Worst setup slack after the tree's repair, func
     - not repaired
     - -26.5 ps
     - +0.17 ps
   * - Worst setup slack at global route before repair, flow constraints
     - not routed
     - -137.4 ps
     - -54.4 ps

What was not checked
--------------------

Every figure here rests on estimated wires, and the SRAM views are
typical-only, so SRAM timing is an estimate. Port registers against the
mean arrival were not measured by the project's own script; sign-off's
clock check judges them on the routed design.

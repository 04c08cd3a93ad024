Run 04: first routed pass and whole sign-off
============================================

The design of run 03 was routed, repaired on extracted wires, filled,
streamed to GDS and judged by ``signoff run signoff/huila_sre.toml`` whole,
at eight threads. The flow scripts were those of commit 0835c70 and the RTL
that of commit b25ff7b. The build was made stage by stage in one build
folder from the committed scripts, not by ``make signoff`` from an empty
one.

Detailed route and ECO
----------------------

Detailed routing took 4,256 s and 31 GB::

  [INFO DRT-0199]   Number of violations = 20133.   (first pass)
  [INFO DRT-0199]   Number of violations = 1962.    (first optimization)
  [INFO DRT-0199]   Number of violations = 0.       (fifth guides tiles)

The layer options of ``detailed_route`` stopped the first attempt with
DRT-0509, so the stage now takes its layers from ``set_routing_layers``.

On the extracted wires, the ECO stage read::

  Before the ECO: worst setup slack 18.6 ps, worst hold slack -3.0 ps

Its first form added hold buffers and routed them incrementally. The
router stopped with::

  [ERROR DRT-1231] Pin g_bank\[3\].u_bank.g_port\[3\].entry\[76\]$_DFF_P_/SE does not have access point

on a net that the ECO had not touched. The ECO now swaps threshold
flavours on the failing paths, which keeps every footprint and so every
routed wire. It swapped one cell. The remaining miss, from ``sts_ready``
through an RVT ``OA21x2`` and ``NOR2x1`` into ``u_cfg.state[6]``, has no
faster cell left to slow down.

Fill placed 489,070 fillers; the first attempt failed with ``DPL-0050 No
fillers found for RVTN`` until fillers of each flavour were given.

Sign-off
--------

From ``build/signoff_full/report.json``::

  SIGNOFF FAIL huila_sre (not signed off): 24 passed; failed: ir, slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Worst setup slack, func and mbist
     - +18.6 ps
     - +203.0 ps
     - +289.4 ps
   * - Worst setup slack, shift
     - 8.77 ns
     - 8.95 ns
     - 9.04 ns
   * - Worst hold slack, every mode
     - +8.4 ps
     - -0.7 ps
     - -8.8 ps

Other figures of the run: 82,386 placed cells (66,960 logic cells), cell
area 11,725.6 um2, utilization 56.7% with taps and macros, wire length
593,048 um with none on M8 and M9, clock latency 348 ps, clock skew
69.6 ps, port skew 42.8 ps, power 102.0 mW at the workload of which
85.5 mW in the SRAMs, no router or DRC violation beyond the 35,450 markers
in rules that stock blocks also break.

The four failing checks:

- ``slack``: the one hold endpoint above, at TT and FF in every mode.
- ``clocks``: slew of 98.5 ps at TT against 60 on 7 of 13,386 clock pins,
  the worst at ``g_lane[2].u_lane.put_valid``. Few ungated registers sit
  in the lane region, so its leaf nets run long.
- ``electrical``: 19 ports reach logic with no buffer between, among them
  ``cfg_valid``, ``put1_ready`` and the scan outputs. The flow has no step
  that buffers every port yet.
- ``ir``: 4.11% on VDD and 4.91% on VSS against 3%, worst at the live SRAM
  of bank 5 in the south-east corner.

A second ECO was tried on the routed database after the sign-off run. It
buffered the 23 ports whose nets are shared with other logic, split the
two clock leaf nets whose far pins saw more than 90 ps of slew at SS, and
repaired the eight hold endpoints left, with a site of padding around each
new cell. The incremental route stopped again with DRT-1231 on the same
untouched pin of ``g_bank[3]``. With that cell's nets stripped, the next
pass had 874 violations at 70% after 12 minutes, so the attempt was
stopped and the flavour-swap ECO kept.

The fixes belong upstream of routing: port buffers in the repair stage,
a denser supply mesh or more M9 pins near the bank SRAMs, and a clock leaf
rule for the lane region. Each needs the flow run again from that stage.

The project's own checks on the final database all passed: the floorplan
and scan check, the SLVT share (5.82% of 82,386 cells, and the check fails
at a 1% limit as it must), the scan shift simulation through all 16
chains, the four-state simulation of the netlist (14 control outputs known
in all 613 cycles after reset), and the clock report (mean insertion delay
372.0 ps at SS and 216.8 ps at FF on extracted wires).

.. image:: 04_first_routed_pass.png

What was not checked
--------------------

SRAM paths rest on typical-only views, so their timing is an estimate, and
the SRAMs are black boxes in DRC and LVS because the kit has no layout for
them. The DRC deck ran on 80 of the die's 400 windows. ``make signoff``
from an empty build folder was not run.

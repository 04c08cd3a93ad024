Run 02: six banks, placed
=========================

The bank count was set from the synthesis of run 01's successor (commit
7e2c2d4), which gave 88,381 cells at eight banks. A bank with its event
queues synthesizes to about 6,600 cells, so six banks, the smallest count
that the specification accepts, come nearest to the 50,000-cell estimate.
Commit b25ff7b sets ``NUM_BANKS`` to 6 and fixes the core side from this
run's synthesis. The run used eight threads.

Synthesis
---------

From ``build/huila_sre/reports/synth_summary.txt``::

  Standard cells                    72742
    without buffers, inverters      60196
    flip-flops and latches          13386
    clock gates                       148
    L    Vt                         15024   20.7%
    R    Vt                         48746   67.0%
    SL   Vt                          8972   12.3%
  Macros                               16
  Standard cell area                9578.4 um2
    scan flip-flop growth            975.8 um2
  Macro area                        9470.2 um2
  Core side at 53%                  194.38 um

The side was rounded up to 194.40 um, a whole number of rows and sites.
The count is still 45% over the estimate. Most of the difference is in the
banks, whose flip-flops the queue and pending-state contracts fix (about
1,460 a bank), so no bank count in range reaches 50,000.

Floorplan and placement
-----------------------

``make check-floorplan`` on the placed database::

  PASS utilization: 52.99% of 37791.4 um2 (target 53.0%, taps add 0.61%)
  PASS square_die: 196.560 x 196.560 um
  PASS macro_orientation: 16 macros of 16, 0 misoriented or unfixed
  PASS pin_sides: 0 misplaced
  PASS scan_chains: 16 chains cover 13386 of 13386 scan flip-flops
  PASS scan_balance: lengths 836 to 837, 0.12% apart (limit 5%)
  FLOORPLAN CHECK PASS

The six bank tiles stand in two rows of three under the descriptor SRAMs,
as the specification's floorplan draws them, with 34.83 um between tiles
and a south band of 20.20 um below the lower row.
Global placement took 632 s with its timing-driven rounds, repair 310 s and
detailed placement 31 s. The placed design has 71,942 cells (11,364 of them
buffers and inverters) and 7,860 tap cells, with 20,373 um2 of cell and
macro area.

From ``place_timing_func.rpt`` and ``place_timing_mbist.rpt`` (slow corner,
scan flip-flops, ideal clock, 5% OCV, 35 ps uncertainty)::

  func at the slow corner: worst setup slack 17.6 ps, TNS 0.0 ps
  mbist at the slow corner: worst setup slack 17.6 ps, TNS 0.0 ps

The worst path is still the lane's: descriptor SRAM of lane 1, the rebind
adder, and the put register (1,173.8 ps of arrival). Against run 01 the
lane logic now sits next to its SRAM, and the 415 ps buffer tree on the
SRAM data is gone. The flow's own constraints, which time shift and memory
test paths at the functional period too, read -33.1 ps after detailed
placement.

.. image:: 02_six_banks_place.png

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 01 (8 banks)
     - Run 02 (6 banks)
   * - Cells after synthesis
     - 96,080
     - 72,742
   * - Flip-flops
     - 16,341
     - 13,386
   * - Core side
     - 203.85 um (about 58%)
     - 194.40 um (52.99%)
   * - Placed worst setup slack, ``func``
     - -7.3 ps
     - +17.6 ps

What was not checked
--------------------

Hold at the placed stage is read with an ideal clock and was not judged.
Routing was not run in this record.

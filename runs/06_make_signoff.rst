Run 06: one uninterrupted ``make signoff`` from a clean checkout
================================================================

.. image:: 06_make_signoff.png
   :width: 400

What was run
------------

``make THREADS=8 signoff`` in a fresh clone at commit ce0e69f, whose
``build/`` was a link to an empty folder, with no other heavy job on the
machine. The RTL is that of commit b25ff7b. The target removed the build
folder, ran every flow stage to ``final.gds`` and the hand-off views, then
``signoff run signoff/huila_sre.toml`` whole and each of the project's own
checks. It ran from 09:28 to 11:34 UTC without a stop, and make reported no
error.

Stage times from the stage logs (eight threads)::

  3_1_global_place.log:elapsed 658.42 s, peak 1902496 KB
  3_3_repair.log:elapsed 81.36 s, peak 1315456 KB
  4_1_cts.log:elapsed 423.05 s, peak 1972516 KB
  5_1_global_route.log:elapsed 357.83 s, peak 3084772 KB
  5_2_detail_route.log:elapsed 4064.87 s, peak 31292908 KB
  5_3_eco.log:elapsed 116.94 s, peak 2289448 KB

Global route ended with no overflow, setup +3.48 ps and hold +10.0 ps as
the flow estimates them. The ECO stage found nothing to repair on the
extracted routed database (worst hold +5.61 ps, at
``g_port[0].u_port.ev_ready`` SI, FF) and exited, as fixed in 499d010 after
run 05 had stopped there. Antenna check after routing: 0 net and 0 pin
violations.

Sign-off
--------

``signoff run`` printed::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  gatesim      24 of 24 items passed, 319 s
  PASS  slack        54 of 54 items passed, 463 s
  PASS  drc          3 of 3 items passed, 528 s
  PASS  ir           2 of 2 items passed, 591 s
  PASS  clocks       15 of 15 items passed, 729 s
  PASS  routing      6 of 6 items passed, 1028 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS huila_sre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The five that were not applicable, with sign-off's reasons: the
configuration freezes nothing, the kit has no antenna rules, no
``[[rebuilt]]`` view is listed, no macro is a hardened block, and no
``[[fault]]`` is listed. Lock and record, not applicable in run 05's
folder, ran here and passed; record compares the run's main figures with
``runs/signoff.csv``, which run 05 wrote, and found all 22 within 2%.

The figures in the report equal run 05's: setup +13.4 ps at SS and
+273.1 ps at FF in ``func`` and ``mbist``, shift 8.76 ns at SS; hold
+15.7 ps at SS, +11.9 ps at TT, +5.6 ps at FF; static drop 1.96% (13.7 mV)
on the worst rail; power 102.1 mW at the workload, 85.45 mW of it in the
SRAMs; wire 595,049 um; 0 router violations; 0 DRC violations; LVS passes;
81,211 placed cells. The layout picture is byte for byte that of run 05.

Own checks
----------

Each ran from the same target, on ``final.odb``::

  PASS scan_balance: lengths 836 to 837, 0.12% apart (limit 5%)
  FLOORPLAN CHECK PASS
  VT CHECK PASS: SLVT 5.75% of 81211 cells, limit 28.0%
  check-vt failed at a 1% limit, as it must
  SCAN SHIFT PASS: 16 chains, 13386 flip-flops
  FOUR STATE PASS: 14 control outputs known in all 613 cycles checked
  CLOCK insertion delay: mean 372.0 ps, earliest 290.7 ps (g_lane[1].u_lane.u_desc.u_ram/clk), latest 404.1 ps (g_lane[0].u_lane.skid_valid$_SDFF_PN0_/CLK)
  CLOCK skew: 113.4 ps between the earliest and latest clock pin
  CLOCK insertion delay: mean 216.0 ps, earliest 172.5 ps (g_lane[1].u_lane.u_desc.u_ram/clk), latest 243.8 ps (g_bank[5].u_bank.dropped_row_generation[4]$_DFF_P_/CLK)
  CLOCK skew: 71.2 ps between the earliest and latest clock pin

The first pair of clock lines is the slow corner, the second the fast. The
skew figures include the SRAM clock pins, which the tree stage places
earlier on purpose; sign-off's port register skew, 32.6 ps, is the figure
held to a limit.

Left unchecked
--------------

As in run 05: the SRAMs have typical-only timing views and no layout, so
their timing, power and drop are estimates and DRC and LVS take them as
black boxes; sign-off's DRC ran on the windows that it samples, not the
whole die; the ECO stage had nothing to repair, so its repair steps were
not exercised on this build.

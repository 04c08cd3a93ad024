# huila-sre

huila-sre is the schedule replay engine for triggered collectives in an 800G
NIC. It counts events from four ports in SRAM counter banks, and when a
counter reaches its threshold it replays a list of put descriptors on one of
four put lanes, rebased through a base register file. It is one flat block
in the ASAP7 kit at 800 MHz, with six counter banks and 16 SRAM macros.

![Design after clock tree and global route, run 03](runs/03_clock_tree_global_route.png)

The design is **not signed off**. It has been placed, clock-tree
synthesized and globally routed. Detailed routing, GDS, the hand-off views
and the whole sign-off run are open.

## Targets and results

| Target | Goal | Measured | Commit, run |
|---|---|---|---|
| Events per cycle | 4.0 | 4.000 | fb14c85, testbench `+test=workload` |
| Puts per cycle | 4.0 | 4.000 | fb14c85, testbench `+test=workload` |
| Event to put, idle engine | at most 10 cycles | 7 | fb14c85, testbench `+test=latency` |
| Restart | at most 128 cycles | 128 | fb14c85, testbench `+test=restart` |
| Memory test | under 49,999 cycles, no fail | 5,128, no fail | fb14c85, testbench `+test=mbist` |
| Testbench | BENCH PASS in every run | 9 of 9 runs pass | fb14c85 |
| Mutants | 26 of 30 caught, 14 of 20 in control logic | 27 of 30, 19 of 20 | fb14c85, `signoff run --only mutants` |
| Coverage | 90% of lines and branches | 99.7% of lines, 99.3% of branches | fb14c85, `signoff run --only coverage` |
| Cells | about 50,000 | 72,742 at synthesis, 81,981 after the clock tree (open) | b25ff7b, runs 02 and 03 |
| SLVT share of cells | at most 28% | 12.3% at synthesis | b25ff7b, run 02 |
| Outline | square, 53% at the start | 196.56 x 196.56 um die, 52.99% | b25ff7b, run 02 |
| Setup, func and mbist, SS | met | +0.78 ps on global-route wires | 09fd4fc, run 03 |
| Hold, every mode, FF | met | +10.0 ps on global-route wires | 09fd4fc, run 03 |
| Setup, shift, SS | met | 8.76 ns after the clock tree | 09fd4fc, run 03 |
| Routing | no overflow | 0 at global route | 09fd4fc, run 03 |
| Static IR drop | within 3% a rail | not run | |
| Memory test on the final netlist | passes | not run | |
| Protocol models | no error | both pass, both broken variants fail | ab1c3c0, `make model` |

The testbench figures come from a Verilator build of the committed tree;
mutants and coverage from `signoff run` with those checks alone. Open items
that a sign-off check judges are listed in `signoff/pending`. Besides those,
these are open:

- The cell count is 72,742 at six banks, the smallest bank count that the
  specification accepts, against the estimate of 50,000. The banks' event
  queues and pending-state flip-flops, which the interface contracts fix,
  make most of the difference. Hold repair after the clock tree added 8,293
  buffers, mostly on scan links at FF.
- Detailed routing, the timing ECO, fill, GDS, the hand-off views
  (`make views`) and the whole sign-off run (`make signoff`) have not yet
  run on this design. The scripts for the views, the GDS merge, the scan
  shift simulation and the four-state simulation were run only on the
  placed database.
- The four-state simulation cannot run on the RTL: Icarus 13 rejects named
  assignment patterns in `sre_bank.sv`, a bit select on an element of a
  packed array as a target, and a conditional of enum constants in
  `sre_cfg.sv`. It runs on the netlist instead.
- Five mutants of the default draw survive: two need a faulty SRAM model to
  show (memory test background order, controller B's drain), one writes a
  base register half a cycle early while every lane is idle, and one
  changes a count that never exceeds four. The SRAM models have no fault
  option, so the memory test is never seen to report a failing SRAM.
- `.ci/run` has not yet been timed since mutants joined it.

## Tools

The project needs these tools on the PATH:

- `signoff`, the sign-off command. Only its `SIGNOFF PASS` counts as signed
  off.
- OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform,
  Yosys with `read_slang`, Verilator 5, Icarus Verilog and KLayout with its
  Python module (`$PYTHON_EXE`).
- `rumur` (Debian package) for the protocol models, which are not run in CI.

## Use

The test command, which `.ci/run` calls:

    signoff run signoff/huila_sre.toml --only lock,design,bench,mutants

Other targets:

| Command | What it does |
|---|---|
| `make bench` | builds the testbench and runs every test |
| `make model` | runs both Murphi models, and each with one rule broken |
| `make synth` | synthesis in OpenROAD-flow-scripts |
| `make place` | floorplan, power grid, scan swap, placement, scan stitch, repair and detailed placement, with timing reports in `func` and `mbist` |
| `make cts`, `make global_route` | the clock tree, and global route with repair and antenna checks |
| `make route` | detailed route, the timing ECO on the routed database and fill, ending in `final.odb` |
| `make views` | GDS, LEF abstract, Liberty at SS and FF, netlists, SPEF, constraints by mode, scan chain and memory test descriptions |
| `make signoff` | rebuilds everything from an empty build folder, runs `signoff run` whole and the project's own checks |
| `make ci-place` | the flow through scan stitching, with the checks of constraints, endpoints, macros and supplies |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make scan-sim`, `make four-state-netlist` | scan shift through every chain, and the four-state simulation, on a database's netlist |

`build/` holds every result and is never committed. Each flow stage reruns
only when the content of its inputs changes.

## Documents

- `doc/plan.rst`: the plan of the design, with floorplan, clocking, cycle
  budgets and the protocol models.
- `doc/interface.rst`: ports, packets, registers and status.
- `doc/design_review.rst`: the findings on the plan and their fixes.
- `runs/`: the record of each flow run.

# huila-sre

huila-sre is the schedule replay engine for triggered collectives in an 800G
NIC. It counts events from four ports in SRAM counter banks, and when a
counter reaches its threshold it replays a list of put descriptors on one of
four put lanes, rebased through a base register file. It is one flat block
in the ASAP7 kit at 800 MHz, with six counter banks and 16 SRAM macros.

![Routed design, run 04](runs/04_first_routed_pass.png)

The design is **not signed off**. The first full pass has been routed,
streamed to GDS with its hand-off views and judged by `signoff run` whole
(run 04): 24 checks pass, and `slack` (one hold endpoint), `clocks` (clock
pin slew), `electrical` (port buffers) and `ir` (static drop) fail. Each
stands in `signoff/pending` with its figure.

The RTL is frozen at commit b25ff7b: the runs of this pass called for no
RTL change. The frozen floorplan is a square die of 196.56 um (38,635.8
um2) around a core of 194.40 um (37,791.4 um2), sized for 53% utilization
with the scan flip-flops counted. From here an RTL change needs a reason
from a report, a review or a failing test, and coverage runs in CI.

## Targets and results

| Target | Goal | Measured | Commit, run |
|---|---|---|---|
| Events per cycle | 4.0 | 4.000 | fb14c85, testbench `+test=workload`; run 04 |
| Puts per cycle | 4.0 | 4.000 | fb14c85, testbench `+test=workload`; run 04 |
| Event to put, idle engine | at most 10 cycles | 7 | fb14c85, testbench `+test=latency`; run 04 |
| Restart | at most 128 cycles | 128 | fb14c85, testbench `+test=restart`; run 04 |
| Memory test | under 49,999 cycles, no fail | 5,128, no fail | fb14c85, testbench `+test=mbist`; run 04 |
| Memory test on the final netlist | passes | passes (gate simulation, every run) | 0835c70, run 04 |
| Testbench | BENCH PASS in every run | 9 of 9 runs pass | run 04 |
| Mutants | 26 of 30 caught, 14 of 20 in control logic | 27 of 30, 19 of 20 | run 04 |
| Coverage | 90% of lines and branches | 99.7% of lines, 99.3% of branches | fb14c85, `signoff run --only coverage`; passes in run 04 |
| Cells | about 50,000 | 72,742 at synthesis, 82,386 placed (open) | runs 02 and 04 |
| SLVT share of cells | at most 28% | 5.82% | run 04, `make check-vt` |
| Outline | square, 53% at the start | 196.56 um square die, 52.99% | run 02 |
| Setup, func and mbist | met at SS and FF | +18.6 ps at SS, +289.4 ps at FF | run 04 |
| Setup, shift | met at SS and FF | 8.77 ns at SS | run 04 |
| Hold, every mode | met at SS and FF | -8.8 ps at FF on one endpoint (open) | run 04 |
| Clock pin slew | at most 60 ps at TT | 98.5 ps on 7 pins (open) | run 04 |
| Port buffers | a buffer at each port | 19 ports without (open) | run 04 |
| Static IR drop | within 3% a rail | VDD 4.11%, VSS 4.91% (open) | run 04 |
| Routing, DRC, LVS | clean | 0 router and DRC violations, LVS passes | run 04 |
| Scan shift through every chain | passes | 16 chains of 836 to 837, pass | run 04, `make scan-sim` |
| No unknown control output after reset | passes | 14 outputs known, netlist | run 04, `make four-state-netlist` |
| Protocol models | no error | both pass, both broken variants fail | ab1c3c0, `make model` |

The testbench figures come from a Verilator build of the committed tree;
mutants and coverage from `signoff run` with those checks alone. Open items
that a sign-off check judges are listed in `signoff/pending`. Besides those,
these are open:

- The four sign-off failures of run 04 above. The fixes are upstream of
  routing (port buffering in the repair stage, a denser supply mesh near
  the bank SRAMs, a clock leaf rule in the lane region), so the next pass
  runs the flow again from placement. An ECO that buffered the ports and
  split the slow clock leaves was tried on the routed database and stopped
  in incremental routing (run 04).
- The cell count is 72,742 at six banks, the smallest bank count that the
  specification accepts, against the estimate of 50,000. The banks' event
  queues and pending-state flip-flops, which the interface contracts fix,
  make most of the difference. Hold repair after the clock tree added 8,293
  buffers, mostly on scan links at FF.
- Run 04 was built stage by stage in one build folder. `make signoff` from
  an empty build folder, which takes about two and a half hours, has not yet
  been run.
- The SRAMs have only typical timing views and no layout in the kit, so
  their timing is an estimate and DRC and LVS treat them as black boxes.
- The four-state simulation cannot run on the RTL: Icarus 13 rejects named
  assignment patterns in `sre_bank.sv`, a bit select on an element of a
  packed array as a target, and a conditional of enum constants in
  `sre_cfg.sv`. It runs on the netlist instead.
- Four mutants of the default draw survive: two need a faulty SRAM model to
  show (memory test background order, controller B's drain), one writes a
  base register half a cycle early while every lane is idle, and one
  changes a count that never exceeds four. The SRAM models have no fault
  option, so the memory test is never seen to report a failing SRAM.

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

    signoff run signoff/huila_sre.toml --only lock,design,bench,mutants,coverage

`.ci/run` also runs the flow through scan stitching with its checks, the
early sign-off on that database and the floorplan checks with their faulty
inputs. At commit 2f7de41 it passed all six steps in 421 s with an empty
HOME.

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
| `make check-vt`, `make clock-report` | SLVT share of cells, and clock skew and insertion delay at SS and FF |

`build/` holds every result and is never committed. Each flow stage reruns
only when the content of its inputs changes.

## Documents

- `doc/plan.rst`: the plan of the design, with floorplan, clocking, cycle
  budgets and the protocol models.
- `doc/interface.rst`: ports, packets, registers and status.
- `doc/design_review.rst`: the findings on the plan and their fixes.
- `runs/`: the record of each flow run.

# huila-sre

huila-sre is the schedule replay engine for triggered collectives in an 800G
NIC. It counts events from four ports in SRAM counter banks, and when a
counter reaches its threshold it replays a list of put descriptors on one of
four put lanes, rebased through a base register file. It is one flat block
in the ASAP7 kit at 800 MHz, with six counter banks and 16 SRAM macros.

![Routed design, run 06](runs/06_make_signoff.png)

The design is signed off: run 06, one `make THREADS=8 signoff` in a clean
checkout at commit ce0e69f with an empty build folder, rebuilt the design
to GDS and the hand-off views without a stop and gave **SIGNOFF PASS** from
`signoff run signoff/huila_sre.toml`, every check (29 pass; frozen,
antenna, rebuilt, levels and faults have nothing to judge, for the reasons
in run 06). The project's own checks passed in the same target. Figures of
SRAM paths rest on typical-only SRAM views and are estimates.

The RTL is frozen at commit b25ff7b: the runs of this pass called for no
RTL change. The frozen floorplan is a square die of 196.56 um (38,635.8
um2) around a core of 194.40 um (37,791.4 um2), sized for 53% utilization
with the scan flip-flops counted. From here an RTL change needs a reason
from a report, a review or a failing test, and coverage runs in CI.

## Targets and results

| Target | Goal | Measured | Commit, run |
|---|---|---|---|
| Events per cycle | 4.0 | 4.000 | fb14c85, testbench `+test=workload`; run 06 |
| Puts per cycle | 4.0 | 4.000 | fb14c85, testbench `+test=workload`; run 06 |
| Event to put, idle engine | at most 10 cycles | 7 | fb14c85, testbench `+test=latency`; run 06 |
| Restart | at most 128 cycles | 128 | fb14c85, testbench `+test=restart`; run 06 |
| Memory test | under 49,999 cycles, no fail | 5,128, no fail | fb14c85, testbench `+test=mbist`; run 06 |
| Memory test on the final netlist | passes | passes, and each of three faulty SRAMs is reported (gate simulation, 24 of 24) | cfe0990, run 06 |
| Testbench | BENCH PASS in every run | 12 of 12 runs pass | cfe0990, run 06 |
| Mutants | 26 of 30 caught, 14 of 20 in control logic | 27 of 30, 19 of 20 | run 06 |
| Coverage | 90% of lines and branches | 99.7% of lines, 99.3% of branches | run 06 |
| Cells | about 50,000 | 72,742 at synthesis, 81,211 placed (open) | runs 02 and 06 |
| SLVT share of cells | at most 28% | 5.75% | run 06, `make check-vt` |
| Outline | square, 53% at the start | 196.56 um square die, 52.99% | run 02 |
| Setup, func and mbist | met at SS and FF | +13.4 ps at SS, +273.1 ps at FF | run 06 |
| Setup, shift | met at SS and FF | 8.76 ns at SS | run 06 |
| Hold, every mode | met at SS and FF | +15.7 ps at SS, +5.6 ps at FF | run 06 |
| Clock pin slew | at most 60 ps at TT | 49.6 ps | run 06 |
| Port register skew | within 62.5 ps of the mean | 32.6 ps | run 06 |
| Port buffers | a buffer at each port | 0 ports without | run 06 |
| Static IR drop | within 3% a rail | VDD 1.53%, VSS 1.96% | run 06 |
| Routing, DRC, LVS | clean | 0 router and DRC violations, LVS passes | run 06 |
| Scan shift through every chain | passes | 16 chains of 836 to 837, pass | run 06, `make scan-sim` |
| No unknown control output after reset | passes | 14 outputs known, netlist | run 06, `make four-state-netlist` |
| Protocol models | no error | both pass, both broken variants fail | ab1c3c0, `make model` |

The testbench figures come from a Verilator build of the committed tree;
mutants and coverage from `signoff run` with those checks alone, and again
in run 06. `signoff/pending` holds no row. These are open:

- Detailed routing takes 31 GB of the machine's 47 GB at eight threads
  (run 06), so it must run alone: in run 05 a second rebuild beside a
  sign-off run was stopped there by the kernel's out-of-memory killer.
- The cell count is 72,742 at six banks, the smallest bank count that the
  specification accepts, against the estimate of 50,000. The banks' event
  queues and pending-state flip-flops, which the interface contracts fix,
  make most of the difference. In run 05 hold repair added 6,617 buffers
  after the clock tree and 305 after global route, mostly on scan links at
  FF.
- The SRAMs have only typical timing views and no layout in the kit, so
  their timing is an estimate and DRC and LVS treat them as black boxes.
- The four-state simulation cannot run on the RTL: Icarus 13 rejects named
  assignment patterns in `sre_bank.sv`, a bit select on an element of a
  packed array as a target, and a conditional of enum constants in
  `sre_cfg.sv`. It runs on the netlist instead.
- Four mutants of the default draw survive, although the mutants check
  passes (27 of 30, 19 of 20 in control logic). None shows at the ports as
  `doc/interface.rst` stands. Inverting controller A's background only
  swaps the order of the solid and alternating backgrounds, which the
  memory test section leaves open. Controller B's drain stuck on changes
  `mbist_fail` only after `mbist_mode` falls in the middle of a run, which
  the interface does not define. A base register slot written half a
  cycle early differs only while every lane is idle, and a fire-queue count
  bit stuck at zero cannot change a count that never exceeds four. Each
  SRAM model can hold one stuck bit (`+sram_fault`), and three runs of the
  testbench put one in an SRAM of each memory test controller, which must
  then report exactly that controller. Those runs catch none of the four.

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
HOME, and at commit fc3c381 it passed all six again, run in a fresh clone
beside a flow build.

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

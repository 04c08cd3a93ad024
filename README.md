# huila-sre

huila-sre is the schedule replay engine for triggered collectives in an 800G
NIC. It counts events from four ports in SRAM counter banks, and when a
counter reaches its threshold it replays a list of put descriptors on one of
four put lanes, rebased through a base register file. It is one flat block
in the ASAP7 kit at 800 MHz, with 20 SRAM macros at eight banks.

![Placed design, run 01](runs/01_first_place.png)

The design is **not signed off**. It has been synthesized and placed. Clock
tree, routing, GDS and the whole sign-off run have not been done yet.

## Targets and results

| Target | Goal | Measured | Commit, run |
|---|---|---|---|
| Events per cycle | 4.0 | 4.000 | 84969bd, testbench `+test=workload` |
| Puts per cycle | 4.0 | 4.000 | 84969bd, testbench `+test=workload` |
| Event to put, idle engine | at most 10 cycles | 7 | 84969bd, testbench `+test=latency` |
| Restart | at most 128 cycles | 128 | 84969bd, testbench `+test=restart` |
| Memory test | under 49,999 cycles, no fail | 5,128, no fail | 84969bd, testbench `+test=mbist` |
| Testbench | BENCH PASS in every run | 9 of 9 runs pass | 84969bd |
| Cells | about 50,000 | 96,080 (open) | 3a27a9f, run 01 |
| SLVT share of cells | at most 28% | 15.3% at synthesis | 3a27a9f, run 01 |
| Placed worst setup slack, SS, `func` | at least -0.06 ns | -7.3 ps | 3a27a9f, run 01 |
| Placed worst setup slack, SS, `mbist` | at least -0.06 ns | -7.3 ps | 3a27a9f, run 01 |
| Utilization at floorplan | 53% | about 58% in run 01; side fixed from synthesis since | bf02748 |
| Protocol models | no error | both pass, both broken variants fail | ab1c3c0, `make model` |

The testbench figures come from one Verilator build of commit 84969bd, each
test run on its own. Open items that a sign-off check
judges are listed in `signoff/pending`. Besides those, these are open:

- The cell count is 96,080 at eight banks against the plan's 50,000, and
  the bank count has not yet been set from it. Six banks, the nearest count
  in range, is estimated at about 79,000 cells from the banks' share of
  flip-flops.
- The placement after the core side was fixed from synthesis (213.57 um)
  has not been recorded, and no global route has been run.
- Mutants are not yet run in CI, and `.ci/run` has not yet been run end to
  end, so its time is not known.
- Clock tree, routing, GDS, hand-off views and the whole sign-off run have
  not been done.

## Tools

The project needs these tools on the PATH:

- `signoff`, the sign-off command. Only its `SIGNOFF PASS` counts as signed
  off.
- OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform,
  Yosys with `read_slang`, Verilator 5 and KLayout with its Python module.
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
| `make ci-place` | the flow through scan stitching, with the checks of constraints, endpoints, macros and supplies |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |

`build/` holds every result and is never committed. Each flow stage reruns
only when the content of its inputs changes.

## Documents

- `doc/plan.rst`: the plan of the design, with floorplan, clocking, cycle
  budgets and the protocol models.
- `doc/interface.rst`: ports, packets, registers and status.
- `doc/design_review.rst`: the findings on the plan and their fixes.
- `runs/`: the record of each flow run.

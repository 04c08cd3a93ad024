# huila-sre

huila-sre is the schedule replay engine for triggered collectives in an 800G
NIC. It counts events from four ports in SRAM counter banks, and when a
counter reaches its threshold it replays a list of put descriptors on one of
four put lanes, rebased through a base register file. It is one flat block
in the ASAP7 kit at 800 MHz, with six counter banks and 16 SRAM macros.

![Routed design of release 1.1, run 11](runs/11_release_1_1.png)

Release 1.1 (run 11, commit 699eb4d) is the signed-off design: one `make
THREADS=8 signoff` in a fresh clone with an empty build folder, alone on
the machine, rebuilt it to GDS and the hand-off views without a stop and
gave **SIGNOFF PASS** from `signoff run signoff/huila_sre.toml`, and every
own check passed. Figures of SRAM paths rest on typical-only SRAM views and
are estimates. Release 1.0 (run 08, commit 008cdc9) can still be rebuilt
from its commit.

Release 1.2 (saturating statistics counters, as an ECO on release 1.1's
routed database) is **not signed off**. Its ECO routes to the end, by
holding every net that it leaves alone, checks the new wires with the
router's own checker once every net is regular again, and routes the
nets of each marker again. In run 15 the ECO's database passes `frozen`,
`equiv`, `lvs`, `slack`, `drc` (no marker) and most other checks of
`signoff run`, and the port buffer of `mbist_mode` is back. `routing`
still finds 2 corner spacing markers, and `electrical` finds slew at SS
0.0077 ns over the limit on one net that the patch loads with 14 new
pins (section Release 1.2).

The RTL of the released database is frozen at commit b25ff7b; release 1.2
changes it by the patch `eco/rtl.patch`, applied by `make` to a copy. The
frozen floorplan is a square die of 196.56 um (38,635.8 um2) around a core
of 194.40 um (37,791.4 um2), sized for 53% utilization with the scan
flip-flops counted, and the specification's limits hold the die area to
that outline.

## Releases and how to rebuild them

The repository carries no tags; each release is named by its commit.

| Release | Commit | Run | What it is | How to rebuild it |
|---|---|---|---|---|
| 1.0 | 008cdc9 | 08 | first signed-off design | `git checkout 008cdc9`, then `make THREADS=8 signoff` |
| 1.1 | 699eb4d | 11 | 1.0 with far fewer hold buffers | `git checkout 699eb4d`, then `make THREADS=8 signoff`; from any later commit, `make THREADS=8 build/huila_sre/final.odb` rebuilds the same database, because no flow stage has changed since |
| 1.2 | not yet | 15 (not signed off) | 1.1 with saturating statistics counters and the memory test start cancel, as an ECO | `make THREADS=8 signoff` rebuilds 1.1 and applies the ECO; it does not yet give SIGNOFF PASS |

Detailed routing takes eight threads and about 31 GB, so a rebuild must
run alone on a machine of 48 GB. Since release 1.1 the flow scripts
differ from 699eb4d only in `flow/write_timing_view.tcl`, which writes the
hand-off constraints and Liberty views from the routed database and does
not touch it (section Release 1.1).

## Release 1.2

Release 1.2 makes the 18 statistics counters of the status words stop at
0xFFFF until reset (*Interface of huila-sre*, section Status words) and
cancels a memory test start that `mbist_mode` ends before it reaches the
controllers (section Memory test). It is made as an ECO on release 1.1's
routed database, with `rtl/`, `constraints/` and every flow stage of
release 1.1 unchanged (*Plan of huila-sre*, section Engineering changes):

- `eco/rtl.patch` and `eco/tb.patch` apply to a copy under `build/eco`
  (`make eco-src`); synthesis of the patched RTL with the base settings is
  the reference netlist.
- `eco/functional_patch.py` finds the registers whose next state changed
  by simulating both netlists, and patches each register group at one net
  of its own cone or with the new cone. The patch adds 239 cells, removes
  71 that drive nothing afterwards and moves 114 pins; the patched netlist
  equals the new one at all 13,386 registers on 4,096 fresh patterns
  (run 12, 33 s). `make eco-patch-bad` leaves the bad-bank counter out and
  fails there, as it must.
- `eco/patch.tcl` applies it to release 1.1's database before fill, places
  the new cells with every start cell locked (largest move of a new cell
  in legalization 7.6 um), puts a net that a new cell drives with more
  than 12 loads behind buffers (4 buffers for the memory test start
  cancel's net), connects a new load of an input port behind the port's
  buffer (after run 14), removes the wires of the touched nets (649 in
  run 14) and global routes them again. `eco/route.sh` then detail routes
  them with every other net held: `eco/hold_wires.py` copies each held
  net's wires into special wires that the router takes as fixed, keeps the
  wires themselves off the net, and puts them back after the route,
  failing unless every one is exactly as it was. The router does not
  check corner spacing and end-of-line keep-out against special wires, but
  does against obstructions, so held shapes within 0.3 um of a new net's
  guide are given as obstructions too (about 500,000) and removed at
  the release. Nets with an M1 or M2 wire over a new cell (625) are
  routed again too, and a round that ends with violations routes the held
  nets that they name in the next round. After the release the router's
  own checker reads the tiles around the new wires with every net regular
  (`eco/route_check.py`), and up to five repair rounds route the nets of
  each marker again with every other net held (run 15, with three: 92,
  22, 7 and then 2 markers).
  Release 1.1's timing ECO and fill stages then run in
  `build/huila_sre_eco`.
- `signoff/huila_sre_eco.toml` includes the locked limits unchanged, proves
  the ECO's database against the patched synthesis (`equiv`), holds ports,
  pins, pin order, outline, placement and clock tree to the start database
  (`[frozen]`, with the 71 removed cells listed and their reason), and
  holds the cells added to 300 and the cells moved to none.

What ran, and what did not (run 15, at commit b1151a7 with the
testbench of 2792cf4; `runs/15_release_1_2_route_check.rst`):

| Check | Result | Where |
|---|---|---|
| Release 1.1 rebuilt by `make` from an empty build folder | same figures as run 11 at every stage: 1,101 and 512 hold buffers, 613,602 um of wire with 0 violations, the timing ECO from -6.2/-5.1 ps to +3.2/+0.1 ps with 7 swaps | run 12 |
| ECO patch and its own check | 239 added and 4 buffers, 71 removed, 114 pins moved, equal at every register, 1 new load of `mbist_mode` placed behind its port buffer; `make eco-patch-bad` fails as it must | runs 12 to 15 |
| ECO detailed route | 1,275 nets routed in two rounds (12 violations, then 0), 76,402 held and put back unchanged; the route check with every net regular found 92 markers, and three repair rounds of 122, 29 and 13 nets left 22, 7 and 2 | run 15 |
| Route check against sign-off | on run 14's database its list of nets held both nets of each of the 56 pairs that sign-off's `routing` reported; in run 15 sign-off reports the same 2 markers that it left | runs 14 and 15 |
| ECO stage time and memory, routed database to GDS | about 9,600 s at 24.6 GB peak (rounds 4,029 s, check and repair rounds 5,296 s), against 8,943 s at 30.7 GB for release 1.1's whole detailed route: **target of well under it missed** | run 15 |
| Timing ECO stage on the ECO's database | -75.2/-0.3 ps before, 14 flavour swaps, +2.4/+0.1 ps after (release 1.1: +3.2/+0.1 ps) | run 15 |
| `signoff run signoff/huila_sre_eco.toml --record` | **SIGNOFF FAIL**: `drc` only on its pending row, which found no marker and is removed; open: `routing` (2 M2 corner spacing markers, each between a held and a routed net) and `electrical` (slew at SS on the 17 loads of `_012978_`, worst 0.3277 ns against 0.32 ns); `port_buffers`, `frozen` (243 added, 71 removed, 6 resized, 0 moved, 1,350 nets rerouted), `equiv`, `lvs`, `slack`, `bench` (15 of 15), `mutants`, `coverage`, `gatesim` and the rest pass | run 15 |
| Own checks on the ECO's database | all pass: floorplan, SLVT 6.24%, views and abstract, hold buffers 1,613, scan shift (16 chains), four-state, clock report, worst paths, `make saturation-sim`; each probe fails as it must | run 15 |
| `make saturation-sim` | SATURATION PASS in run 15; with the release 1.1 RTL it fails with 20 failed checks, and with mutant 99 in the RTL with 12 | run 15, 890a24b and af7d6d8 |
| New testbench run `mbist_cancel` on release 1.1's RTL | fails at the 4th edge (release 1.1 takes the start and clears `mbist_fail`); listed in `signoff/pending` for release 1.1 | `signoff run signoff/huila_sre.toml` |
| Tests `mbist_short_low` (a one-edge low of `mbist_mode` at each of the 4 edges of a start, R20) and `mbist_start_reset` (a start held high through `rst_n`, R23) | both pass on release 1.2; on release 1.1 `mbist_short_low` fails at the 4th edge as `mbist_cancel` does, in the same bench run and under the same `signoff/pending` row, and `mbist_start_reset` passes | `signoff run` on both configurations, `--only bench` |

Open for release 1.2:

- `routing`: 2 M2 corner spacing markers, each between a held net and a
  net routed again in the last repair round (run 15; 76 in run 14). The
  router does not report corner spacing against the held nets while they
  are special nets, even with their shapes drawn exactly (a probe on run
  14's database), so the check after the release finds them, and three
  repair rounds were not enough. `eco/route.sh` now allows five; that
  has not been run.
- `electrical`: slew at SS on `_012978_`, the QN of the bank 1 reset
  register, to which the patch adds 14 loads (17 loads on 71 um, against
  3 on 33 um in release 1.1; run 14 met it on its own route).
  `eco/patch.tcl` now puts the new loads of a start driver that the patch
  takes past 12 loads behind one buffer per 12. The patch stage alone on
  release 1.1's database gives `_012978_` and `_047422_` two buffers each
  (8 buffers in all, 247 cells added); that has not been routed or signed
  off.
- The ECO stage takes longer than a full detailed route (above). Round 2
  routes every net of round 1 again from the patched database for 12
  violations, where a repair round would route only their nets, and the
  first repair round spent about 10 minutes in each of its first two
  iterations on 122 nets. Each router session also runs pin access over
  every cell (about 5 minutes).
- Setup and hold are not all at least as good as release 1.1's (`make
  worst-paths`): `func`/`mbist` setup at SS +2.4 ps against +3.2 ps (SRAM
  read of lane 3's descriptors to `put_data[63]`, a path that the ECO does
  not change; its margin moved with the 14 flavour swaps and the rerouted
  nets, not traced further) and hold at FF +0.08 ps against +0.12 ps
  (`u_cfg.desc_low[21]` into lane 3's descriptor SRAM); hold at SS is
  +11.7 ps against +11.9 ps, setup at FF +257.6 ps against +271.6 ps.
  `signoff run` finds every mode and corner met.
- Run 15's route was stopped twice in its first repair round and resumed
  by hand at its check (`ECO_ROUTE_START_ROUND=check`) with the committed
  scripts, after the route stage's stamp was renewed. No clean `make
  THREADS=8 signoff` from an empty build folder has run on this route
  method (about six hours on this machine). `runs/signoff.csv` holds run
  15's figures for the ECO's configuration.
- Mutant 109 of the release 1.2 draw (bank 2's sweep waits one or two
  cycles longer) survives the testbench runs of `signoff run`; the
  interface specification allows what the ports show of it (review table,
  Surviving mutants). Mutant 99 (the hold at 0xFFFF of bank 0's stale
  counter) is caught by `+test=bank_counter_top` in the `reset` bench run:
  `signoff run signoff/huila_sre_eco.toml --only bench,mutants` passes
  bench, and mutants with 27 of 30 and 19 of 20 caught (survivors 4, 8,
  26 and 109), as in run 14. The bad-packet counter, the list errors and eight of the
  twelve bank counters reach 0xFFFF only in `make saturation-sim` (R22).
- The bench runs take 12.3 s together in that `signoff run`
  (`rtl_simulation_s`), against 11.6 s in `signoff run
  signoff/huila_sre_eco.toml --only bench` before `bank_counter_top`,
  both beside other jobs. The `reset` run simulates 92,186 cycles in 3.6 s
  there, against 0.9 s before. Built at -O0 as `make bench` builds it and
  run one after another, the twelve release 1.2 runs take 67.9 s, and
  53.1 s with the `reset` run as before, over sign-off's guidance of 40 s.

## Release 1.1

Release 1.1 is commit 699eb4d. The commits after it change no flow
stage; the scripts of release 1.1 that they change are the worst-path
report and the view script (`runs/11_release_1_1.rst`, section Worst
paths). It removes most of the hold buffers of release 1.0 at their
cause, with the RTL, outline, pins,
macros, power grid, modes and limits unchanged. What changed from 1.0:

- The scan chains keep each clock gate's flip-flops together within each
  half column, so that 11,674 of the 13,370 links between two flip-flops
  stay inside one clock domain (7,781 before). A link between two domains
  shares little of its two clock paths, and the 5% derate of the rest cost
  it hold whatever its skew (run 09). The chains stay 16, of 836 to 837
  flip-flops, with the same ends.
- The clock tree stage balances each gate's registers against the register
  tree at SS and FF with chains of up to four `BUFx2` cells of mixed
  threshold flavours (gated groups within -16.4 to +10.0 ps at SS and -2.9
  to +10.3 ps at FF, against -14.3 to +24.1 ps at SS before).
- Hold is repaired to 2 ps after the clock tree and to 6 ps after global
  route, instead of 10 ps at both. The second margin comes from the gap
  between the global route estimate and the extracted wires, measured on
  the routed rebuild of release 1.0 (run 09, `make hold-gap`).
- Global route repairs slew against 75% of the limit, from the gap
  between its estimate and the extracted wires on run 10 (up to 1.24
  times), where one net missed the limit at FF after routing.
- The ECO stage lists the failing paths before it swaps, weighs setup and
  hold against each other when both fail, may slow a scan link's
  launching flip-flop, and gives a net that misses its slew limit a faster
  driver.
- `make hold-buffers` counts the hold buffers by stage, the pin that each
  chain of them reaches and the clock leaves of each scan link, and holds
  them to 2,000.

Its targets, from run 11 (`runs/11_release_1_1.rst`):

| Target | Goal | Measured, run 11 |
|---|---|---|
| Hold buffers after the clock tree, global route and the ECO | at most 2,000 (6,922 in release 1.0) | 1,613: 1,101, 512 and 0 (`make hold-buffers`) |
| Scan chains | 16, within 5%, by placement, ends near their pins | 16 of 836 to 837, 0.12% apart; scan shift passes through every chain |
| Sign-off | SIGNOFF PASS with the locked limits | SIGNOFF PASS, 28 checks passed, 6 not applicable with their reasons |
| Own checks | every one passes | all pass: floorplan, SLVT share, scan shift, four-state netlist, clock report, views, worst paths, hold buffers, and the faulty-input cases fail as they must |

Against release 1.0:

| Figure | Release 1.0, run 08 | Release 1.1, run 11 |
|---|---|---|
| Setup, func and mbist, SS, TT, FF | +13.4 ps, -, +273.1 ps | +3.2, +181.2, +271.6 ps |
| Setup, shift, SS | +7.02 ns | +7.05 ns |
| Hold, SS, TT, FF | +15.7, +11.9, +5.6 ps | +11.9, +6.3, +0.12 ps |
| Worst slew at FF (limit 0.32 ns) | met | 0.276 ns |
| Clock pin slew at TT, port register skew | 49.6 ps, 32.6 ps | 51.8 ps, 43.2 ps |
| Placed cells, cell area | 81,211, 11,588.9 um2 | 76,002, 11,213.7 um2 |
| Power at the workload, leakage of the cells at TT | 102.07 mW, 109.2 uW (run 09 rebuild) | 102.13 mW, 109.0 uW |
| Wire, detailed route time and memory | 595,049 um, 4,781 s, 31.5 GB | 613,603 um, 5,392 s, 31.3 GB |

Cell area fell by 3.2%, but power did not fall: the hold buffers that
went leaked little, and the scan links by clock gate made the route 3.1%
longer, on nets that switch in functional use. Setup at SS and hold at FF
are thinner than in release 1.0, after the ECO stage closed misses of
-6.2 ps and -5.1 ps on the routed design.

Run 10, the candidate before it, gave SIGNOFF FAIL on `electrical` (slew
at FF on 18 pins of one net) and was not one uninterrupted run
(`runs/10_release_1_1.rst`).

Open at release 1.1, each listed again below with its figure: the cell
count of 72,742 against the estimate of 50,000, the SRAM figures that
rest on typical-only views, the four-state simulation that runs on the
netlist only, three surviving mutants, the memory that detailed routing
needs, an abstract that cannot describe the L-shaped outline, the memory
test start that `mbist_mode` ends early, which has no test, the thin
setup and hold margins, power that did not fall, and the reference
register of the hand-off mode constraints, fixed after the release. At
release 1.1 `signoff/pending` did not exist: sign-off accepts one list of open items, and the locked testbench
list `tb/pending` is that one (`SIGNOFF ERROR: there are two lists of
open items, tb/pending and signoff/pending; keep one`, seen again with
signoff 1.6d). No miss needed it. The release needs the tools listed
under Tools.

The hand-off views and how to use them are described in the integration
guide, *Integration of huila-sre*.

## Release 1.0

Release 1.0 is commit 008cdc9. Run 08 is its release run.
Its flow inputs are unchanged up to commit 71fe551, which run 09 rebuilt
through detailed routing with the same hold buffers (6,617 and 305), wire
length (595,049 um) and slacks at the ECO stage (+13.4 ps setup, +5.6 ps
hold) as run 08.

Signed off at that commit: every check of `signoff run` (SIGNOFF PASS),
and the own checks of `make signoff`, which are the floorplan and scan
balance, the SLVT share, scan shift through every chain, the four-state
simulation of the netlist, the clock report, the abstract and view
agreement checks with their faulty copies, and the worst paths of each
mode and corner (`runs/08_release.rst`).

Open at that commit, each listed again below with its figure: the cell
count of 72,742 against the estimate of 50,000, the SRAM figures that rest
on typical-only views, the four-state simulation that runs on the netlist
only, three surviving mutants, the memory that detailed routing needs,
and an abstract that cannot describe the L-shaped outline. The release
needs the tools listed under Tools.

The integration guide at that commit describes its hand-off views.

## Targets and results

| Target | Goal | Measured | Commit, run |
|---|---|---|---|
| Events per cycle | 4.0 | 4.000 | testbench `+test=workload`; run 11 |
| Puts per cycle | 4.0 | 4.000 | testbench `+test=workload`; run 11 |
| Event to put, idle engine | at most 10 cycles | 7 | testbench `+test=latency`; run 11 |
| Restart | at most 128 cycles | 128 | testbench `+test=restart`; run 11 |
| Memory test | under 49,999 cycles, no fail | 5,128, no fail | testbench `+test=mbist`; run 11 |
| Memory test on the final netlist | passes | passes, and each of three faulty SRAMs is reported (gate simulation, 24 of 24) | run 11 |
| Testbench | BENCH PASS in every run | 12 of 12 runs pass | run 11 |
| Mutants | 26 of 30 caught, 14 of 20 in control logic | 27 of 30, 20 of 20 | run 11 |
| Coverage | 90% of lines and branches | 99.7% of lines, 99.3% of branches | run 11 |
| Cells | about 50,000 | 72,742 at synthesis at six banks, the fewest accepted; the estimate did not hold (open) | run 11 |
| SLVT share of cells | at most 28% | 6.17% | run 11, `make check-vt` |
| Outline | square, 53% at the start, frozen | 196.56 um square die (38,635.8 um2), 52.99% | run 02; run 11 |
| Setup, func and mbist | met at SS and FF | +3.2 ps at SS, +271.6 ps at FF | run 11 |
| Setup, shift | met at SS and FF | +7.05 ns at SS, from `scan_en` | run 11 |
| Hold, every mode | met at SS and FF | +11.9 ps at SS, +0.12 ps at FF | run 11 |
| Every input port timed | in some mode, setup and hold | `scan_en` in shift, `mbist_mode` in func and mbist | run 07; run 11 |
| Clock pin slew | at most 60 ps at TT | 51.8 ps | run 11 |
| Port register skew | within 62.5 ps of the mean | 43.2 ps | run 11 |
| Port buffers | a buffer at each port | 0 ports without | run 11 |
| Static IR drop | within 3% a rail | VDD 1.53%, VSS 1.96% | run 11 |
| Routing, DRC, LVS | clean | 0 router and DRC violations, LVS passes | run 11 |
| Scan shift through every chain | passes | 16 chains of 836 to 837, pass | run 11, `make scan-sim` |
| No unknown control output after reset | passes | 14 outputs known, netlist | run 11, `make four-state-netlist` |
| Abstract and views | keep-out open, views agree | pass, and each faulty copy fails | run 11, `make check-views` |
| Protocol models | no error | both pass, both broken variants fail | ab1c3c0, `make model` |

The testbench figures come from a Verilator build of the committed tree;
mutants and coverage from `signoff run` in run 11. `signoff/pending` lists
the `mbist_cancel` miss of release 1.1 (four rows: its bench run, its
gate simulations, and the mutants and coverage checks, which need every
run to pass). These are open:

- The estimate of 50,000 cells did not hold. At six banks, the fewest that
  the specification accepts, synthesis gives 72,742 cells, and the plan
  carries that as the block's size, with the split by unit (section Units
  of the plan). The banks, with their event queues and pending state, hold
  42,529 cells and the lanes 22,369. Hold repair added 1,101 buffers
  after the clock tree and 512 after global route (6,617 and 305 in
  release 1.0), for 76,002 placed cells in release 1.1 (run 11).
- The SRAMs have only typical timing views and no layout in the kit, so
  their timing, power and static drop are estimates, and DRC and LVS treat
  them as black boxes.
- The four-state simulation cannot run on the RTL: Icarus 13 rejects named
  assignment patterns in `sre_bank.sv`, a bit select on an element of a
  packed array as a target, and a conditional of enum constants in
  `sre_cfg.sv`. It runs on the netlist instead.
- Three mutants of the default draw survive (27 of 30, 20 of 20 in control
  logic), each with a test that exercises it and none observable at the
  ports as the interface specification stands. The review table gives
  the reasons.
  Inverting controller A's background only swaps the order of the two
  backgrounds, which the interface leaves free. A base register slot
  written half a cycle early is not seen, because a BASE write waits until
  no fire reads the slot. This rests on reasoning and the test
  `+test=base_update`, not on a proof. A fire-queue count bit stuck at 0
  in the full compare changes it only at a count of 5, and the queue is
  four deep.
- A start that `mbist_mode` ends within the 4 edges it takes to reach the
  controllers is taken by release 1.1 and ends at once with `mbist_fail`
  cleared; the new testbench run `mbist_cancel` fails on it, and
  `signoff/pending` lists the miss. Release 1.2's patch cancels such a
  start.
- Detailed routing takes 31.3 GB of the machine's 47 GB at eight
  threads (run 11; 31.5 GB in run 08), so it must run alone: in run 05 a
  second rebuild beside a sign-off run was stopped there by the kernel's out-of-memory killer.
- The hold margin of 6 ps after global route rests on one measurement, on
  the routed rebuild of release 1.0 (run 09), and the global route estimate
  itself moved by up to 5 ps between two routes of the same database
  there. The ECO stage takes up a miss beyond it by threshold flavour.
- Release 1.1 leaves +3.2 ps of setup at SS and +0.12 ps of hold at FF,
  against +13.4 ps and +5.6 ps in release 1.0. Its routed design missed
  both by -6.2 ps and -5.1 ps before the ECO stage swapped seven cells'
  threshold flavours (run 11).
- Power at the workload did not fall with the hold buffers: 102.13 mW
  against 102.07 mW (run 11, run 08). The buffers that went leaked little,
  and the scan links by clock gate made the route 3.1% longer on nets that
  switch in functional use.
- Release 1.1's hand-off constraints of each mode (at commit 699eb4d) name as
  the port budgets' reference a register that `flow/write_timing_view.tcl`
  chose before it read the SPEF (`_128836_/CLK`), not the one that
  sign-off chose at SS; their setup required times differ by 4.7 ps
  (run 11). After the release, that script and the worst-path report read
  the SPEF first; rewritten from run 11's database, the mode constraints
  name sign-off's register and the Liberty views are unchanged byte for
  byte. No whole run has been made with the fix.
- The chains by clock gate lengthen the links between flip-flops from
  30.9 mm to 52.8 mm of distance, and one clock gate's registers stay
  16.4 ps late at SS after balancing, because a delay chain only delays
  (run 09). The delay chains ahead of the SRAM clock buffers are sized
  with a guessed 60 ps a cell, where the cell measures 27.6 ps at SS, so
  an SRAM clock pin with such a chain arrives earlier than the clock tree
  stage prints; sign-off times it as built.
- The abstract cannot give the block an L-shaped outline, because the
  kit's technology LEF has no `OVERLAP` layer. The top level must place
  its monitor in the keep-out before the rest, overlapping the block's
  outline there (*Integration of huila-sre*, section Keep-out).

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

    signoff run signoff/huila_sre_eco.toml --only lock,design,bench,mutants,coverage

`.ci/run` applies the release 1.2 patches (`make eco-src`) and runs that
command on release 1.2's configuration, so that a landing fails CI when
a bench run, the mutants or coverage fall short. Beside it, it runs
`signoff run signoff/huila_sre.toml --only
lock,design,bench,mutants,coverage` on release 1.1's configuration, the
flow through scan stitching with its checks, the early sign-off on that
database and the floorplan checks with their faulty inputs. On release
1.1 the bench run of `mbist_cancel` and `mbist_short_low` fails (its
listed memory test start miss), so `bench`, `mutants` and `coverage`
there stay open on their `signoff/pending` rows and that step gives
SIGNOFF PARTIAL with exit 0; every other run of release 1.1, controller
A's fault run among them, must pass. At commit cc678b2, in a fresh clone
under `env -i` with an empty HOME and beside a flow build, CI gave 8
passed, 0 failed in 728 s.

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
| `make signoff` | rebuilds release 1.1's database from an empty build folder, applies the release 1.2 ECO, runs `signoff run signoff/huila_sre_eco.toml` whole and, beside it at four threads, the project's own checks on the ECO's database (`make signoff-checks` runs these two on built databases) |
| `make signoff-base` | the same for release 1.1's database without the ECO, with `signoff/huila_sre.toml` |
| `make eco-src` | applies `eco/rtl.patch` and `eco/tb.patch` to a copy under `build/eco/src` and writes its design description |
| `make eco`, `make eco-views` | the ECO on release 1.1's routed database (patch, placement of the new cells and buffers, incremental global route, detailed route of the patched nets with every other net held, timing ECO, fill) in `build/huila_sre_eco`, and its GDS and hand-off views |
| `make eco-patch-bad` | the patch script with the bad-bank counter left out, which must fail its own simulation check |
| `make saturation-sim` | the testbench run that drives all 18 statistics counters past 0xFFFF and resets them, on the patched sources (15 to 30 minutes) |
| `make eco-picture` | the layout picture of the ECO's database with the ECO's cells marked |
| `make ci-place` | the flow through scan stitching, with the checks of constraints, endpoints, macros and supplies |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make scan-sim`, `make four-state-netlist` | scan shift through every chain, and the four-state simulation, on a database's netlist |
| `make check-vt`, `make clock-report` | SLVT share of cells, and clock skew and insertion delay at SS and FF |
| `make check-views`, `make check-views-bad` | the abstract (pins, keep-out, supplies) and the agreement of netlist, LEF and Liberty ports, and both checks on faulty copies |
| `make worst-paths` | the worst setup and hold path of each mode at each corner, with an excerpt for the run record |
| `make hold-buffers`, `make hold-buffers-bad` | hold buffers by stage, by the pin that each chain of them reaches and by the clock leaves of each scan link, held to 2,000; and the same count held to 100, which must fail |
| `make hold-gap` | hold slack at FF on the repair stages' wire estimates against the extracted wires, the measurement behind the hold margins |

`build/` holds every result and is never committed. Each flow stage reruns
only when the content of its inputs changes.

## Documents

- `doc/plan.rst`: the plan of the design, with floorplan, clocking, cycle
  budgets and the protocol models.
- `doc/interface.rst`: ports, packets, registers and status.
- `doc/design_review.rst`: the findings on the plan and their fixes, and the surviving mutants.
- `doc/integration.rst`: the hand-off views and how to place the block.
- `runs/`: the record of each flow run.

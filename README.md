# File-type classifier

`ftc_top` is the file-type classifier of a data-loss-prevention inspection
processor. It takes object bytes from one TCP reassembly engine as 256-bit
line beats, out of order, cuts 48-byte windows at the offsets its sequencer
asks for, matches them against a signature table spread over four lanes,
follows header fields (ZIP, OLE, PE) from probe to probe, and ends each of up
to 256 objects in flight with a 32-bit class report. It is built in ASAP7 at
1.125 GHz as a top with two hardened partitions: the lane `ftc_lane`, placed
four times, and the sequencer `ftc_seq`, with 23 SRAM macros, memory BIST and
scan. The flow is OpenROAD-flow-scripts with the project's own Tcl hooks.

**This design is not signed off.** The lane is routed to GDS and passes
every sign-off check except those that run the top testbench (bench,
gate-level runs, coverage, mutants, power and IR drop). The sequencer is
routed to GDS from the RTL of commit `3606e32` (`seq-route-2`) and misses
timing, and its present RTL is placed. The top is placed and routed
globally, and misses timing. What is open is listed below and in
`signoff/pending`.

![Routed lane, run lane-route-2](runs/lane-route-2.png)

The routed lane (run `lane-route-2`): the four signature SRAMs stand on the
north edge in facing pairs, with the compare array below them and the pins
on the south edge.

## Targets and measured figures

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 5% OCV, 25 ps uncertainty, lane | 0 ps | +5.7 ps routed, in `signoff run` | `lane-route-2` |
| Hold at FF, lane | 0 ps | +6.9 ps routed, in `signoff run` | `lane-route-2` |
| Setup at SS, sequencer | 0 ps (placement: -45 ps) | -67.8 ps at placement for the present RTL (+62.7 ps at synthesis, no wires); -117.2 ps placed and -177.9 ps at global route for RTL `621d15e`; the routed `3606e32` is in `seq-route-2` | `seq-place-7`, `seq-place-6`, `seq-route-2` |
| Setup at SS, top | 0 ps (placement: -45 ps) | -17.2 ps at placement (scan enable into `u_lane3`), -63.9 ps after the tree, -435.6 ps at global route (north lanes' clock branches routed round lane 1) | `top-route-2` |
| Port budgets (segment and fetch 320 ps, report 445 ps, APB 2.0 ns) | as stated | written in the SDC; `sdc` passes at every level in CI | CI |
| Probe issue to merged hit | at most 10 cycles | 9 edges, held by an RTL assertion in the sequencer | top testbench |
| Clock insertion and skew, lane | about 200 ps from its pin | 200.7 ps mean at SS (179.0 to 210.5), skew 31.5 ps, also in `make lane-clock-tree` | `lane-route-2` |
| Clock insertion, sequencer | about 200 ps from its pin (budget 220 ps) | 223.7 ps mean at SS, 211.7 to 234.9 ps, with four levels of BUFx12f from the pin in the middle of the south edge (270.5 ps with the stock BUFx24 tree) | `seq-place-6`, `seq-place-5` |
| Insertion delay from the corner pin, skew across levels | 595 ps, 100 ps | 539.0 ps to the latest top register, trunk 320.3 to 324.4 ps at the lane pins, estimated wires after the tree; not measured flat on routed netlists | `top-route-2` |
| Outline | top 2:1, partitions 1.5:1 at 54% | lane 121.8 x 82.1 um at 53.7% routed; sequencer 124.8 x 186.3 um at 53.0% placed; top 507.1 x 253.5 um at 60% placed | `lane-route-2`, `seq-place-7`, `top-route-2` |
| Channels | at most 12 um | 12.000 um between the sequencer and lanes 0 and 2, from the floorplan script | `top-route-2` |
| SLVT share | at most 32% | 0.0% at every level | `lane-route-2`, `seq-place-7`, `top-place-7` |
| Static IR | 3% per rail | not analysed: the power check needs a passing workload run | none |
| BIST | March test on all 23 memories, pass and fail over APB | passes on all 23 in simulation; a stuck bit in lane 2, RAM 1 reads as `BIST_FAIL` bit 9 | top testbench `bist`, `bist_stuck` |
| Scan | 16 top chains within 15% | lane: two chains of 787, flushed in `make lane-scan-shift`; sequencer: seven chains of 1,338 to 1,339, traced on the placed database; top: 16 chains of 1,394 to 1,395 stitched at placement, 0.1% apart, not flushed | `lane-route-1`, `seq-place-5`, `top-route-2` |
| Beat rate | at least 99% | 84.1% (the plan's single window a cycle bounds it, see `workload-2`) | top testbench `workload` (seed 1, commit `256a807`) |
| Probe rate | at least 99% | 84.6% | top testbench `workload` |
| Cells, lane | 19,000 planned, 38,000 in the size check | 13,392 at synthesis with `ANCHOR_SPAN` = 32, the largest accepted | `signoff run` of the lane |
| Cells, sequencer | 21,000 planned, at most 63,000 in the size check | 68,571 at synthesis with buffers, 61,151 without buffers and ties as the size check counts | `seq-place-6` |
| Cells, top | 12,000 planned | about 26,100 of its own at synthesis | sizing (`runs/sizing.rst`) |
| Testbench time | twelve runs under 15 s | 15.9 to 16.4 s of CPU on a loaded machine, a miss; sign-off's sum was 24.2 s under that load | top testbench |
| No control output unknown after reset | four-state run | 0 of 1,344 samples unknown | `make four-state` (CI) |

SRAM timing and power rest on the kit's typical-only fakeram views, so every
figure that involves them is an estimate.

## Using the repository

| Command | What it does |
|---|---|
| `.ci/run` | The test command: signoff's lock, design and bench checks on each level, `signoff run --early` on each level, the lane through placement and the floorplan check with its bad case |
| `make lane-place`, `make seq-place` | Synthesis, floorplan and placement of a partition under `build/` |
| `make lane-views`, `make seq-views` | The partition's LEF and Liberty, one corner a session |
| `make top-place` | The top with the partitions as macros |
| `make lane-cts`, `lane-grt`, `lane-route`, `lane-eco`, `lane-final`, `lane-final-views`, `lane-signoff` | The lane's later stages, each from the database of the one before, and its sign-off run |
| `make seq-synth-timing` (any level) | Setup timing of the synthesized netlist without placement, to judge RTL changes |
| `make model` | The Murphi models of the message ordering and the sequencer pipeline (outside CI; needs the Debian package `rumur`) |

`build/` may be a link to a folder elsewhere. The tools the project needs are
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
OpenROAD and the installed `signoff` command, which is the project's sign-off.

## Own checks

The `signoff` command does not measure every target, so the project runs
its own checks on each routed level. Each prints its figures and a PASS or
FAIL line and exits non-zero on a failure; a missing file, an unread report,
a crash or a time-out counts as a failure. `make checks-bad-cases` runs each
check on a damaged input from `tests/cases/` and fails unless every check
reports the damage. So far they have run on the routed lane only.

| Command | What it checks | Limit |
|---|---|---|
| `make LEVEL-flat-timing` | Setup and hold in `func`, `shift` and `bist` at SS and FF, one session each, with the partitions' netlists and parasitics read under the top | no negative slack |
| `make LEVEL-clock-tree` | Clock arrival at every register from the level's clock pin at SS | top 595 ps, skew 100 ps; partition 220 ps, skew 40 ps |
| `make LEVEL-cells` | SLVT share, utilization, and the channels between partitions | 32%; 54% within 5 points in a partition; 12 um |
| `make LEVEL-scan-chains` | Chains traced from `scan_in` to `scan_out` through the partitions | 2, 7 and 16 chains, the top's within 15%; no chain ends on a synchronizer's first stage |
| `make LEVEL-scan-shift` | Verilator run of the final netlist that shifts a pattern through every chain | the pattern leaves each chain after its traced length |
| `make four-state` | Icarus run of the top through both resets | no control output unknown after reset |

`LEVEL` is `lane`, `seq` or `top`, and `make signoff` rebuilds every level,
runs `signoff run` on each and then these checks (the top's stage targets
are not proven end to end). On the routed lane (`lane-route-2`): flat
timing +5.6 ps setup and +6.9 ps hold (func), insertion 179.0 to 210.5 ps
with 31.5 ps of skew, 0.0% SLVT at 53.7%, two chains of 787 flushed. The
four-state run reads the Verilog that yosys-slang writes from the RTL,
because Icarus cannot elaborate the RTL itself, and that Verilog is the more
pessimistic of the two. The probe-to-hit latency is held by an RTL assertion
in the sequencer, not by a separate check.

## Documents

The specification is in `doc/` (reStructuredText): `specification.rst` (the
design, floorplan, clocking, resets, BIST and scan plan, budgets),
`interface.rst` (ports, registers and ordering rules), `sequencer.rst`,
`constraints.rst`, `testbench.rst`, `design_review.rst` and
`integration.rst`. `model_checking.rst` gives the Murphi models' results. Runs are recorded in `runs/`.

## Open items

- The sequencer does not sustain one beat a cycle (design review S8): 84.1%.
  Windows become ready in bursts, so the issue queue is empty in 994 cycles
  of the run and fetch entries take 216 more (`workload-2`). A queue model
  needs about 96 banked ready windows for 99%, and twelve history lines
  allow about eight. A prototype with fetch entries beside the window
  pipeline gained 1.5 points on average and was not taken. The rates need a
  plan decision (more than one window a cycle, or a deeper history).
  Coverage, mutants, power and IR drop wait for this run to pass.
- The workload deadlocked on 5 of 60 seeds (design review S9). A check that
  is refused admission for seven cycles now gives up, and those seeds end.
  The bench's twelve runs use seed 1, so no bench run covers it.
- The sequencer's present RTL misses the placement target by 23 ps
  (`seq-place-7`, -67.8 ps). Its worst paths start at the tracker's
  registered beat object and the mirror's line bits. The stages after
  placement repair hold only while setup is this far off, so setup at
  global route was -177.9 ps for the RTL before it (`seq-place-6`). The
  routed sequencer (`seq-route-2`) is of the older RTL `3606e32`.
- Gate-level runs of the lane pass 22 of 24; only `workload` fails, on its
  rate.
- The top (`top-route-2`, on the placed sequencer's views, whose clock pin
  load was edited by hand in the build folder) has its trunk within budget
  (320 to 324 ps at the lane pins) and its latest register at 539 ps, and
  global routing ends without overflow. The north lanes' clock branches were
  routed round lane 1 on the lower layers, which put lanes 2 and 3 at 438 ps
  and setup at -435.6 ps, so detailed routing was stopped. The fix is in
  the trunk script and has not been through global routing. No top routing,
  GDS or top sign-off exists. Hold is repaired to 4 ps over the uncertainty
  at the top, which sign-off has not judged.
- Line and branch coverage, measured with Verilator over the twelve runs, is
  above 95% at every level, but signoff does not score it while `workload`
  fails.
- The own checks (`make checks`, listed below) have run on the lane only.
- The lane is about 30% under its planned 19,000 cells at the largest
  accepted anchor span; nothing was padded.
- The Murphi message model passes with the two-line pin rule (377,084
  states), and the pipeline model passes on two threads (933,155 states,
  176 s on a loaded machine). Neither contains the admission limit of S9. Their seven
  counterexamples are bench cases in the runs `model_cases` and
  `held_window`, which both pass.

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
gate-level runs, coverage, mutants, power and IR drop). The sequencer and the top are placed at full size, and the sequencer
misses timing and its size limit. What is open is listed below and in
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
| Setup at SS, sequencer | 0 ps (placement: -45 ps) | -634.9 ps at placement (RTL paths, see the run record); -466.4 ps on the synthesized netlist of the landed RTL, no wires | `seq-place-3`; `make seq-synth-timing` |
| Setup at SS, top | 0 ps (placement: -45 ps) | +23.7 ps on functional paths and +9.6 ps on the scan enable at placement, with partition views of an earlier RTL | `top-place-7` |
| Port budgets (segment and fetch 320 ps, report 445 ps, APB 2.0 ns) | as stated | written in the SDC; `sdc` passes at every level in CI | CI |
| Probe issue to merged hit | at most 10 cycles | 9 edges, held by an RTL assertion in the sequencer | top testbench |
| Clock insertion and skew, lane | about 200 ps from its pin | 200.7 ps mean at SS, skew 31.5 ps | `lane-route-2` |
| Insertion delay from the corner pin, skew across levels | 595 ps, 100 ps | no top clock tree yet | none |
| Outline | top 2:1, partitions 1.5:1 at 54% | lane 121.8 x 82.1 um at 53.7% routed; sequencer 136.7 x 204.1 um at 45.6%; top 507.1 x 253.5 um at 57.0% | `lane-route-2`, `seq-place-3`, `top-place-7` |
| Channels | at most 12 um | 12 um in the top floorplan | `top-place-7` |
| SLVT share | at most 32% | 0.0% at every level | `lane-route-2`, `seq-place-3`, `top-place-7` |
| Static IR | 3% per rail | not analysed: the power check needs a passing workload run | none |
| BIST | March test on all 23 memories, pass and fail over APB | passes on all 23 in simulation; a stuck bit in lane 2, RAM 1 reads as `BIST_FAIL` bit 9 | top testbench `bist`, `bist_stuck` |
| Scan | 16 top chains within 15% | lane: two chains of 787, stitched; sequencer and top not stitched | `lane-route-1` |
| Beat rate | at least 99% | 76.1% | top testbench `workload`, run record `workload-1` |
| Probe rate | at least 99% | 76.5% | top testbench `workload` |
| Cells, lane | 19,000 planned, 38,000 in the size check | 13,392 at synthesis with `ANCHOR_SPAN` = 32, the largest accepted | `signoff run` of the lane |
| Cells, sequencer | 21,000 planned, at most 63,000 in the size check | 73,467 at synthesis | `seq-place-3` |
| Cells, top | 12,000 planned | about 26,100 of its own at synthesis | sizing (`runs/sizing.rst`) |
| Testbench time | twelve runs under 15 s | 12.3 s of CPU run one by one; sign-off's sum was 19.5 s on a loaded machine | top testbench |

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

## Documents

The specification is in `doc/` (reStructuredText): `specification.rst` (the
design, floorplan, clocking, resets, BIST and scan plan, budgets),
`interface.rst` (ports, registers and ordering rules), `sequencer.rst`,
`constraints.rst`, `testbench.rst`, `design_review.rst` and
`integration.rst`. `model_checking.rst` gives the Murphi models' results. Runs are recorded in `runs/`.

## Open items

- The sequencer does not sustain one beat a cycle (design review S8). The
  workload asks for 1.03 resolutions a beat, because fetch entries pass
  through the window pipeline, and bursts of three ready probes fill the
  issue queue. Fetch and truncation entries must be resolved beside the
  window pipeline.
- A fetch reply that pauses while eight history slots are pinned deadlocks
  (design review S7, testbench run `held_window`).
- The sequencer misses timing by 635 ps at placement on paths from the
  beat's drop decision through the check stage, and is 73,467 cells against
  63,000 allowed. Its outline is not yet re-derived.
- Gate-level runs of the lane pass 12 of 24. The reset runs fail from random
  starting values, in RTL too, on the sentinel's table entry, and the cause
  is not found yet.
- The top is placed (`top-place-7`) from the RTL and partition views of an
  earlier commit, because the present top connects seven sequencer scan
  chains that those views lack; it has no clock tree, routing or GDS. The sequencer and the top have no scan
  chains stitched.
- Mutants, coverage, power and IR drop are not scored, since each needs a
  passing workload run.
- The lane is about 30% under its planned 19,000 cells at the largest
  accepted anchor span; nothing was padded.
- The Murphi models pass (messages 249,552 states, pipeline 933,155). Their
  seven counterexamples are bench cases in the runs `model_cases` and
  `held_window`.

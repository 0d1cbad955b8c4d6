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

**This design is not signed off.** The RTL is frozen at commit `d339448`
(Specification, section RTL freeze). Against the earlier freeze,
`3b260d4`, it mends five faults of the sequencer and the top's input stage
that simulation at the ports found (run record `workload-3`), and it takes
one beat a cycle again under fetch-heavy traffic at full rate: children
of closed objects leave as fetch entries instead of waiting for checks of
their own objects, which stopped the input (88% on `d6c5e51`, 99.3% to
100% now, `port_rules` cases `fetch_rate` and `fetch_rate_zip`, run record
`workload-4`). The lane's RTL did not change, and its recorded `signoff
run`, made again on this RTL, ends OPEN with 21 checks passed, with the
figures of `lane-route-2`.
The sequencer is laid out again from this RTL (`seq-route-6`: placed at
-48.8 ps, routed, 30.0% SLVT swaps and 61 listed Vt swaps), and its
recorded `signoff run` ends OPEN with 21 checks passed, `slack` (+3.7 ps
setup, +2.5 ps hold), `size` (11 cells under the limit), `lvs`, `drc`,
`equiv` and `routing` among them. The top is not laid out again: it is the
layout of `top-route-11` (made on `d6c5e51` with the views of
`seq-route-5`), taken through a listed repair of its routed database and
given the sequencer of `seq-route-6` (views, abstract and GDS). The top's
own RTL is the same at both commits. Its whole recorded `signoff run`
ends OPEN with 21 checks passed, every check of the layout among them:
`slack` (setup +2.2 ps at SS, hold +0.2 ps at FF, thin), `clocks`,
`electrical`, `routing`, `lvs`, `drc`, `equiv` and `macros`. What is open
is the workload rate and what follows from it, at every level (`bench`,
`coverage`, `mutants`, `gatesim`, `power`, `ir`, `goals`), and `levels`,
since the partitions' recorded runs end OPEN for the same reason; it is
listed below and in `signoff/pending`. The project's own flat timing of the
same layout fails by -26.8 ps setup and -0.9 ps hold, and its skew across
levels is 114.7 ps against 100 ps (see Own checks).

![Routed top, run top-route-11](runs/top-route-11.png)

The routed top (run `top-route-11`): the sequencer in the west column, the
four lanes in a 2x2 block in the east, and the strip below them. The
risers to the north lanes cross the south lanes on M7, north to south.

![Routed lane, run lane-route-2](runs/lane-route-2.png)

The routed lane (run `lane-route-2`): the four signature SRAMs stand on the
north edge in facing pairs, with the compare array below them and the pins
on the south edge.

## Targets and measured figures

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 5% OCV, 25 ps uncertainty, lane | 0 ps | +5.7 ps routed, in `signoff run` | `lane-route-2` |
| Hold at FF, lane | 0 ps | +6.9 ps routed, in `signoff run` | `lane-route-2` |
| Setup at SS, sequencer | 0 ps (placement: -45 ps) | +3.7 ps in the recorded `signoff run`; -48.8 ps placed, -127.7 ps routed before the SLVT swaps, -7.7 ps after them and before the 61 listed swaps | `seq-route-6` |
| Hold at FF, sequencer | 0 ps | +2.5 ps in the recorded `signoff run` (-0.7 ps on a BIST address before the listed swaps) | `seq-route-6` |
| Setup at SS, top | 0 ps (placement: -45 ps) | +2.2 ps in the recorded `signoff run` after the listed repair; -3.6 ps before it (4 endpoints into `u_cutter/line0_q`), -30.2 ps placed, 1,652 SLVT swaps; flat (own check) **-26.8 ps**, `rep_ready` into the report buffer, see Own checks | `top-route-11` |
| Hold at FF, top | 0 ps | +0.2 ps in the recorded `signoff run` after the listed repair; -25.9 ps before it (`rep_ready` into `u_report_buf`, 31 endpoints); flat (own check) **-0.9 ps**, `u_seg_in` into the sequencer | `top-route-11` |
| Port budgets (segment and fetch 320 ps, report 445 ps, APB 2.0 ns) | as stated | written in the SDC; `sdc` passes at every level in CI | CI |
| Probe issue to merged hit | at most 10 cycles | 9 edges, held by an RTL assertion in the sequencer | top testbench |
| Clock insertion and skew, lane | about 200 ps from its pin | 200.7 ps mean at SS (179.0 to 210.5), skew 31.5 ps, also in `make lane-clock-tree` | `lane-route-2` |
| Clock insertion, sequencer | about 200 ps from its pin (budget 220 ps) | 203.6 ps mean at SS routed, **225.8 ps** at most, **skew 40.9 ps** (limit 40), in `make seq-clock-tree` | `seq-route-6` |
| Insertion delay from the corner pin, skew across levels | 595 ps, 100 ps | after the listed repair: 580.6 ps at most, 538.2 ps mean, **skew 114.7 ps** over 23,118 registers, flat on the routed netlists and parasitics (`make top-clock-tree`; 119.6 ps before the repair); sign-off's port skew passes after the repair (it missed at FF before it, the report buffer 50.5 ps after the mean against 44.4 ps) | `top-route-11` |
| Outline | top 2:1, partitions 1.5:1 at 54% | lane 121.8 x 82.1 um at 53.7% routed; sequencer core 122.7 x 184.1 um at 56.2% routed; top core 477.9 x 237.9 um at 61.6% routed | `lane-route-2`, `seq-route-6`, `top-route-11` |
| Channels | at most 12 um | 6 channels of at most 12.0 um on the routed top (`make top-cells`), 9.72 um between the lane rows | `top-route-11` |
| SLVT share | at most 32% | lane 0.0%, sequencer 30.1% after the routed repair (`seq-route-6`, 23,510 of 78,169 logic cells), top 3.9% after the listed repair (`top-route-11`, 1,679 of 42,652 cells, `make top-cells`) | `lane-route-2`, `seq-route-6`, `top-route-11` |
| Static IR | 3% per rail | not analysed by sign-off: the power check needs a passing workload run. The flow's own final report on `top-route-11` reads 0.68% (VDD) and 0.70% (VSS) at SS, with the top's own 13.5 mW only and sources over every M9 strap, so it does not settle the budget | `top-route-11` (flow only) |
| BIST | March test on all 23 memories, pass and fail over APB | passes on all 23 in simulation; a stuck bit in lane 2, RAM 1 reads as `BIST_FAIL` bit 9 | top testbench `bist`, `bist_stuck` |
| Scan | 16 top chains within 15% | lane: two chains of 787, flushed in `make lane-scan-shift`; sequencer: seven chains of 1,468 to 1,469, flushed in `make seq-scan-shift`; top: 16 chains of 1,434 to 1,469 traced on the routed top after its listed repair, 2.4% apart, with all 23,236 other scan flops on chains, the reset synchronizers' 12 flops off them with `SE` and `SI` tied low, and no chain ending on a gated flop, all 16 flushed in `make top-scan-shift` (`top-route-11`; lane 3's chains were off the top chains on `top-route-6`, design review F6) | `lane-route-1`, `seq-route-6`, `top-route-11` |
| Beat rate | at least 99% | **84.1%** on the workload run (the plan's single window a cycle bounds it, see `workload-2`), 82.05% mean over 24 seeds; 99.97% to 100% in `port_rules` case `fetch_rate` and 99.30% to 99.49% in `fetch_rate_zip` (seeds 1 to 4) | top testbench `workload` (seed 1) and `port_rules`, commit `d339448` (`workload-4`) |
| Probe rate | at least 99% | **84.55%** | top testbench `workload` |
| Cells, lane | 19,000 planned, 38,000 in the size check | 13,392 at synthesis with `ANCHOR_SPAN` = 32, the largest accepted | `signoff run` of the lane |
| Cells, sequencer | 21,000 planned, at most 63,000 in the size check | 70,549 at synthesis, 62,989 without buffers and ties as the size check counts them, 11 under the limit | `seq-route-6` |
| Cells, top | 12,000 planned | about 26,100 of its own at synthesis | sizing (`runs/sizing.rst`) |
| Testbench time | twelve runs under 15 s (sign-off allows 40 s) | 12.8 s of CPU (median of four passes of sign-off's build of the bench, one run at a time, load average about 1), of which `port_rules` takes 4.6 s; the bench of `bb6aec7`, measured the same way in turn with it, 12.9 s | top testbench, commit `40a4c5f` |
| No control output unknown after reset | four-state run | 0 of 1,344 samples unknown | `make four-state` (CI) |

SRAM timing and power rest on the kit's typical-only fakeram views, so every
figure that involves them is an estimate.

## Using the repository

| Command | What it does |
|---|---|
| `.ci/run` | The test command: signoff's lock, design, bench and coverage checks on each level, `signoff run --early` on each level, the lane through placement and the floorplan check with its bad case |
| `make lane-place`, `make seq-place` | Synthesis, floorplan and placement of a partition under `build/` |
| `make lane-views`, `make seq-views` | The partition's LEF and Liberty, one corner a session |
| `make top-place` | The top with the partitions as macros |
| `make lane-cts`, `lane-grt`, `lane-route`, `lane-eco`, `lane-final`, `lane-final-views`, `lane-signoff` | The lane's later stages, each from the database of the one before, and its sign-off run |
| `make seq-cts`, `seq-grt`, `seq-route`, `seq-eco`, `seq-final`, `seq-final-views`, `seq-signoff` | The same for the sequencer; its routed repair swaps up to 30% of the cells to SLVT and then applies the swaps listed in `flow/seq/eco_last_swaps.txt` (61 on `seq-route-6`, from its first sign-off) |
| `make top-cts`, `top-grt`, `top-route`, `top-eco`, `top-final`, `top-signoff` | The top's later stages, on the partitions' views under `build/`; `top-eco` first runs a routed repair round (`flow/scripts/eco_slew.tcl`: wire buffers and larger drivers for slew, a buffer beside clock pins over the clock-slew limit, delays on port-register leaves beyond the limit, a buffer at each partition output with over 1 kohm of wire inside the partition, and only the touched nets routed again; a detailed route that stops on a pin without access point, DRT-1231, is run again from a new session with that pin's cell legalized elsewhere, at most twice), then swaps up to 15% of the cells to SLVT and lists and applies LVT-to-RVT swaps for the hold misses, without new wires, routes again the nets left too close to the clock trunk (`flow/scripts/eco_reroute.tcl`), applies the swaps listed in `flow/top/eco_last_swaps.txt` (empty until sign-off of the new layout asks for swaps), takes the reset synchronizers' flops off the scan chains (`flow/scripts/eco_reset_scan.tcl`), and ends with `make top-mend`: the partitions' masters read again from their views where those changed (`flow/scripts/eco_views.tcl`), the listed repair of `flow/top/eco_mend.txt` (`flow/scripts/eco_mend.tcl`, with the grid's V7 enclosure from `flow/scripts/grid_v7_enclosure.tcl`) and one more look for trunk neighbours; `make top-buffer-round` repairs with buffers and routes the whole level again (its layout failed sign-off's routing checker on `top-route-7`) |
| `make seq-synth-timing` (any level) | Setup timing of the synthesized netlist without placement, to judge RTL changes |
| `make model` | The Murphi models of the message ordering and the sequencer pipeline (outside CI; needs the Debian package `rumur`) |

The listed last swaps of earlier layouts stay in the tree but outside the
build: `flow/seq/eco_last_swaps_seq-route-4.txt` (three swaps) and
`flow/top/eco_last_swaps_top-route-9.txt` (eight swaps), which run as
`make seq-eco` and `make top-eco` do at commit `27f44d6`, and
`flow/seq/eco_last_swaps_seq-route-5.txt` (five swaps), which runs as
`make seq-eco` does at commit `3b5d4af`. Their instances exist only in
those layouts. `flow/top/eco_mend.txt` and `flow/seq/eco_last_swaps.txt`
name instances of `top-route-11` and `seq-route-6`: a new layout of either
level needs its lists written again from its own sign-off, and `make top-eco TOP_MEND=FILE` takes another list (an empty file for a first pass).

`build/` may be a link to a folder elsewhere. The tools the project needs are
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
OpenROAD and the installed `signoff` command, which is the project's sign-off.

## Own checks

The `signoff` command does not measure every target, so the project runs
its own checks on each routed level. Each prints its figures and a PASS or
FAIL line and exits non-zero on a failure; a missing file, an unread report,
a crash or a time-out counts as a failure. `make checks-bad-cases` runs each
check on a damaged input from `tests/cases/` and fails unless every check
reports the damage, and `make top-scan-bad-case` shows the top's scan
stitching stop on a partition chain that no top chain reaches. They have
run on the routed lane, on the routed sequencers of `seq-route-4`,
`seq-route-5` and `seq-route-6` and on the
routed tops of `top-route-4`, `top-route-5`, `top-route-7`, `top-route-8`,
`top-route-9`, `top-route-10` and `top-route-11`.

| Command | What it checks | Limit |
|---|---|---|
| `make LEVEL-flat-timing` | Setup and hold in `func`, `shift` and `bist` at SS and FF, one session each, with the partitions' netlists and parasitics read under the top | no negative slack |
| `make LEVEL-clock-tree` | Clock arrival at every register from the level's clock pin at SS | top 595 ps, skew 100 ps; partition 220 ps, skew 40 ps |
| `make LEVEL-cells` | SLVT share, utilization, and the channels between partitions | 32%; 54% within 5 points in a partition; 12 um |
| `make LEVEL-scan-chains` | Chains traced from `scan_in` to `scan_out` through the partitions | 2, 7 and 16 chains, the top's within 15%; no chain ends on a synchronizer's first stage; the reset synchronizers' flops off the chains with `SE` and `SI` tied low |
| `make LEVEL-scan-shift` | Verilator run of the final netlist that shifts a pattern through every chain | the pattern leaves each chain after its traced length |
| `make four-state` | Icarus run of the top through both resets | no control output unknown after reset |

`LEVEL` is `lane`, `seq` or `top`, and `make signoff` rebuilds every level,
runs `signoff run` on each and then these checks (the top's stage targets
are not proven end to end). On the routed lane (`lane-route-2`): flat
timing +5.6 ps setup and +6.9 ps hold (func), insertion 179.0 to 210.5 ps
with 31.5 ps of skew, 0.0% SLVT at 53.7%, two chains of 787 flushed. On
the routed sequencer (`seq-route-6`, after its 61 listed swaps): flat
timing +3.7 ps setup at SS and +2.5 ps hold at FF (func, bist and shift),
insertion 203.6 ps mean and 225.8 ps at most with 40.9 ps of skew (both
over their limits), 30.1% SLVT at 56.2%, seven chains of 1,468 to 1,469
with all 10,282 scan flops, flushed. On the routed
top (`top-route-11`, after its listed repair): flat timing **-26.8 ps**
setup at SS (`rep_ready` into the report buffer, and a lane scan input at
-20.1 ps) and **-0.9 ps** hold at FF (`u_seg_in` into the sequencer) in
func and bist, shift met (+2.5 ps hold at FF), insertion from the corner
pin 580.6 ps at most with **114.7 ps** of skew across levels (limit 100
ps), 3.9% SLVT, 61.6% utilization, six channels of at most 12.0 um, 16
chains of 1,434 to 1,469 traced with all 23,236 scan flops but the reset
synchronizers' twelve, which stay off them, and all 16 flushed by the
scan shift run. Before the repair the same checks read -19.2 ps setup,
-4.9 ps hold (history scan links) and 119.6 ps of skew. On `top-route-10`: +3.0 and +0.1 ps,
546.3 ps and 97.8 ps. On `top-route-8` flat timing had read -49.0 ps into the
history's clock-gate enables (design review F8). The flat checks read each mode's constraints as
sign-off does, without the flow's own repair limits. The flat timing and the scan shift read every threshold flavour and
fail on a cell that has no model. The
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

- The top is `top-route-11`, laid out on `d6c5e51` with the views of
  `seq-route-5`, and not laid out again on `d339448`. Its routed database
  was repaired by the listed stage `make top-mend` and given the sequencer
  of `seq-route-6` through DEF (run record `top-route-11`). A rebuild of the
  top from this checkout starts from the new views and gives a new layout,
  whose lists (`flow/top/eco_mend.txt`) must be written again from its own
  sign-off; the lists name instances of this layout only. Such a rebuild
  was begun (run record `top-route-12`): placed at -23.2 ps, routed with no
  marker, and its routed repair reached the SLVT round (+6.6 ps in the
  flow's timing) once the slew round's detailed route, stopped on DRT-1231
  at a pin that it had not touched, was run again with that pin's flop
  legalized anew. The run ended there, when the machine that held its
  databases was shut down. A second rebuild from rebuilt partitions
  (run record `top-route-13`) repeated it exactly through the slew round,
  whose retry `make top-eco` now makes by itself; it was not carried
  further.
- The repaired top's whole recorded `signoff run` ends OPEN (21 passed;
  open only on the workload rate and the partitions' OPEN runs), with hold
  at FF +0.2 ps, which is thin. Its gate-level runs pass 22 of 24 (only
  workload fails, on its rate). The project's own checks on it fail three
  items: flat setup at SS -26.8 ps (`rep_ready` into the report buffer,
  whose flat input delay counts from a register near the mean of every
  register in the session, the partitions' included, where sign-off's
  counts from the top's own; and `u_lane0/win_data_q[174]/SI`, -20.1 ps, a
  scan link timed in func), flat hold at FF -0.9 ps (`u_seg_in/beat_obj[4]`
  into the sequencer) and skew across levels 114.7 ps against 100 ps. None
  of them is mended (run record `top-route-11`).
- The grid's joins of uncovered M6 straps to M9 in the top's own regions
  have V7 arrays without an M7 enclosure (V7.M7.EN.1, 248 markers on
  `top-route-11` before the repair). The repair stage gives each such array
  an M7 rectangle of its own, and sign-off's `drc` passed on the first
  form of the repair (no V7.M7.EN.1 and no M8.L.1 marker on the 245
  windows). The grid script (`flow/scripts/pdn_top.tcl`) still builds the
  joins without it, so a new floorplan of the top relies on the repair
  stage for that rule.
- The top's floorplan check (`FTC_LEVEL=top`, on the placed top of
  `top-route-11`) fails two of its items: utilization 60.3% against the
  54% that the check also asks of the top, and its chain trace, which
  stops at the first partition scan input and so counts one chain where
  16 are stitched (`make top-scan-chains` traces all 16). The `pads`
  item passes (no supply shape on M3, M4 or M7 longer than 0.288 um), and
  `make top-floorplan-bad-case` fails on a VDD strap on M7 as it should.
- `fetch_rate_zip` passes by 0.3% to 0.5% (99.30% to 99.49% on seeds 1
  to 4). Its remaining input stops are checks of single objects for retry
  entries that left while the fetch credits were used up (`workload-4`).
- The top's new grid (M8 straps over the partitions' M6 straps, stacks on
  every 32nd M7 track) is routed on `top-route-11`, with no overflow at
  global route and one router short on M6 at the sequencer's edge, which
  the repair round's route removed; its V7 enclosure is listed above. Sign-off's `ir` check waits for a
  passing workload run, and the flow's own figure (0.68% and 0.70% at SS)
  loads only the top's own cells from every M9 strap, so the 3% budget is
  not shown. `make checks-bad-cases` needs the top's floorplan database.
- The sequencer does not sustain one beat a cycle on the workload run
  (design review S8): 84.1%.
  Windows become ready in bursts, so the issue queue is empty in 994 cycles
  of the run and fetch entries take 216 more (`workload-2`, on `3b260d4`). A queue model
  needs about 96 banked ready windows for 99%, and twelve history lines
  allow about eight. A prototype with fetch entries beside the window
  pipeline gained 1.5 points on average and was not taken. The rates need a
  plan decision (more than one window a cycle, or a deeper history).
  Coverage, mutants, power and IR drop wait for this run to pass.
- The workload deadlocked on 5 of 60 seeds (design review S9). A check that
  is refused admission for seven cycles now gives up, and those seeds end.
  The bench's twelve runs use seed 1, so no bench run covers it.
- The sequencer (`seq-route-6`, as `seq-route-5` before it) meets timing
  and the electrical limits in `signoff run`, but only after bulk SLVT
  swaps on 30.1% of its cells against the 32% limit and 61 listed swaps,
  and its synthesis is 11 cells under the size check's limit, so a later
  RTL change has almost no room. Its clock tree is 5.8 ps over the 220 ps
  insertion budget and 0.9 ps over the 40 ps skew budget. A buffer round
  for hold on the routed stage re-routed the whole level and ran out of
  memory, so hold and slew are mended only by listed Vt swaps.
- Gate-level runs of the lane pass 22 of 24; only `workload` fails, on its
  rate.
- The top of `3b260d4` (`top-route-10`) met setup, hold, the electrical limits, the
  routing checker and the DRC deck (245 sampled windows) in its recorded
  `signoff run`, which ended OPEN; on `top-route-11` too the gate-level
  check fails only on the workload rate. On `top-route-9` the reset synchronizers' flops were on the
  scan chains, and trial 4's routed netlist failed `reset_core` from two
  random initial states, because the bench's `scan_en` pulse inside the
  power-up reset released the core reset for a cycle (design review F9). A
  stage of `make top-eco` now takes them off the chains on the routed
  database. Its first form moved hold buffers that the chain shared with the
  synchronizer's own path and cut it, which sign-off's `equiv` and
  `crossings` found. The hold margins of `top-route-10` were thin (+0.08 ps
  in sign-off at FF, +0.1 ps flat). The repair
  round's wire buffers had a naming fault until trial 6 of `top-route-9`
  (only the buffer nearest the loads was placed on nets that needed more),
  and its incremental detailed route can leave a wire at the minimum
  spacing beside the trunk's wide wire (design review F10), which the
  reroute stage mends where its second route does not end there again (one
  net on `top-route-11` came back four times, and the listed repair moved
  its buffer west of the sequencer).
- The sequencer reaches 33 of its 138 output pins over more than 1 kohm
  of wire inside it (design review F8): its output buffers stand far from
  the pins, and `wr_slot[1]` runs 79 um on M2 along its south edge. A
  timing view cannot show that resistor against the top's load, so flat
  timing of `top-route-8` read the history's clock-gate enables 72 ps
  slower than sign-off did (-49.0 against +23.4 ps). The top's repair round
  now buffers each such output at its pin, and flat timing of
  `top-route-9` no longer misses there. The sequencer's own fix (its output
  buffers at the pins) needs it placed and routed again.
- Earlier tops: `top-route-5` (slew on the window bits to the north lanes,
  design review F4), `top-route-6` (trunk width, design review F5; lane 3's
  chains off the top chains, F6) and `top-route-7` (edge-strip shorts, F7).
  The buffer round of `top-route-7` (slew, setup and hold buffers, every
  net routed again) left wires that jog between M3 tracks through VIA23
  pairs, and sign-off's checker found over 40,000 corner-spacing and
  minimum-area markers and 8 M2 shapes missing from the GDS, although the
  router's own check reported three shorts. The likely cause, found on
  `top-route-9`: that round extracts the routed level in its own session,
  and extraction drops the detailed router's patches from every net, so
  the router has to mend them all (1.1 million violations in the first
  pass of such a round on `top-route-9`, against 6,303 with the source
  extracted in a session of its own). The round stays a target of its own
  (`make top-buffer-round`), not part of `top-eco`, and was not run again.
- Sign-off's coverage check runs in CI at every level, but it gives no
  figure while `workload` fails.
- Every own check has run on every routed level, at the top on
  `top-route-11` (see Own checks).
- The lane is about 30% under its planned 19,000 cells at the largest
  accepted anchor span; nothing was padded.
- The Murphi message model passes with the two-line pin rule (377,084
  states), and the pipeline model passes on two threads (933,155 states,
  176 s on a loaded machine). Neither contains the admission limit of S9. Their seven
  counterexamples are bench cases in the run `model_cases` (the last one,
  `held`, is the held window), which passes.

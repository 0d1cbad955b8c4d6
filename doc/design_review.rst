Design review
=============

The plan was reviewed against the requirements before design work, by
readers who had no part in it, and fixed. Rows R1 to R12 are their findings.
Rows S1 to S6 come from a second reading of the fixed plan, rows S7 to S9
from runs of the testbench. Rows F1 to
F3 were found while the specification was written, and rows F4 to F10 in
layout runs. Every fix is part of the
specification. A test marked planned has not been run yet. Results are from the top
bench under the signoff bench check, on the RTL of the landing commit.

.. list-table::
   :header-rows: 1
   :widths: 5 8 31 31 25

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Test or run
   * - R1
     - high
     - With eight history lines and one issue a cycle, four probes of one
       object that become ready on one beat issue at t+4 to t+7. The third
       and fourth cut their windows from slots that other objects' beats have
       rewritten, and a backlog never drains at one probe per beat.
     - Twelve slots. A slot that a queued or issued probe references is never
       reused, and ``seg_ready`` falls while every slot is referenced. Issue
       queue of four.
     - run, passes: bench test ``directed_a``, with the sequencer's assertion
       that the slots named at issue still hold the window's lines
   * - R2
     - high
     - A 1,460-byte segment ends in the middle of line 45, so the line
       arrives as two beats in two slots. The cutter reads the first slot's
       missing bytes as data, and the ZIP lengths at window bytes 26 to 29 are
       wrong.
     - The history is kept by line. A beat for a line that a slot already
       holds is merged under byte enables, a probe is ready only when each of
       its lines is complete in one slot, and ``probe_*`` carries three slot
       numbers.
     - run, passes: bench test ``directed_a``
   * - R3
     - high
     - The lane ranked hits by alignment and the top by priority. A priority-8
       entry at alignment 30 lost to a priority-1 entry at alignment 0 in the
       same lane, but won when the two were in different lanes.
     - One ranking everywhere: priority, alignment, entry, lane.
     - run, passes: bench test ``directed_a``
   * - R4
     - medium
     - A child probe is written 11 or more cycles after its parent issues, when
       its lines have left the history, so every OLE and PE object fetches.
       The rate budget left out the re-sent beats.
     - Fetches are the designed path for these steps. The specification lists
       the fetches of each format, and the workload answers them and counts
       the re-sent beats in the beat rate.
     - run, fails (a listed miss): bench test ``workload``, fetch counts compared with the
       specification's
   * - R5
     - high
     - Header fields were read from the window after the hit and the rule
       lookup (edge 11). That needs eight stored 384-bit windows, 3,072 flops
       that were not budgeted.
     - Each probe carries its field selection, and up to two 32-bit fields
       are captured when the window reaches the sequencer (edge 4), then kept
       with the in-flight probe.
     - run: first ``ftc_seq`` synthesis (66,021 cells, a listed miss), and
       bench test ``workload`` (fails, a listed miss)
   * - R6
     - high
     - Two lane rows (82 um each) and a 30 um band need 194 um, but the die
       was 190 um tall.
     - The die is derived from the partition stack and margins, never the
       reverse.
     - planned: top floorplan run and the floorplan check in CI
   * - R7
     - high
     - The band between the lane rows was a 30 um gap between partitions,
       against the 12 um limit for channels.
     - The strip runs along the south edge below the lane block, the row gap
       is a 12 um channel, and the north lanes are reached on M7.
     - planned: floorplan check in CI, which measures every gap between
       partitions
   * - R8
     - high
     - A PE file of 1,024 bytes with ``e_lfanew`` = 0x800 leaves a probe that
       never arrives and never passes, so no report is made. A ZIP entry
       whose next offset wraps at 2^20 loops for ever with a 3-bit step.
     - A probe past the object's end, or with a carry out of bit 19,
       resolves as no match with the truncated flag. A 5-bit step per object
       ends the chain at 31.
     - run, passes: bench test ``directed_a``
   * - R9
     - high
     - Object 7 closes and is reopened ten cycles later while its old probe
       is in flight and its fetch is held by ``fetch_ready``. The old hit and
       the old fetch are applied to the new object.
     - ``seg_free_valid`` and ``seg_free_obj`` free an ID after its report has
       been taken. An open for an active ID is dropped and counted. Reports
       wait in object state while ``rep_ready`` is low.
     - run, passes: bench tests ``backpressure`` and ``directed_b``
   * - R10
     - high
     - ``apb_rst_n`` after an odd number of writes clears the APB request
       toggle before the core side sees the reset, so the core side takes the
       change as a request and writes 0 to table 0. A short core reset
       repeats the last command.
     - Each half of the crossing is cleared by both resets, each through its
       own synchronizer, and both resets have minimum lengths (32 ``clk``
       cycles and 20 ns, four ``apb_clk`` periods) that keep the halves in
       reset together.
     - run, passes: bench tests ``reset_core``, ``reset_apb`` and ``reset_both``
   * - R11
     - high
     - BIST started during traffic overwrites every table while slot-valid
       and object-active flops stay set, so later probes decode March data as
       offsets.
     - BIST starts only when drained and idle, else ``apb_pslverr``.
       ``seg_ready`` is low during the run. Object, slot and queue state is
       cleared at the end, and probes wait until software sets tables valid
       again.
     - run, passes: bench tests ``bist`` and ``bist_stuck``
   * - R12
     - medium
     - With the window store, the sequencer's three chains held at least
       1,669 flops against about 1,230 in a lane chain, 36% apart.
     - Chain counts per partition are set from the first synthesis's flop
       counts, and the top balances the 16 chains.
     - run: lane chains of 787 flushed by the scan shift simulation
       (``make lane-scan-shift``), sequencer chains of 1,369 to 1,370 traced
       (``seq-place-4``); the top's 16 chains are not yet built on the present
       views
   * - S1
     - high
     - Object 7 is freed and reopened. Its first new beat is for line 0,
       which a slot still tags as object 7 with the old byte-valid bits. The
       beat is merged, and a probe at offset 0 finds the line complete with
       the previous object's bytes.
     - Before a free is announced, the sequencer clears the byte-valid bits
       of every mirror slot tagged with the object.
     - run, passes: bench test ``directed_b``
   * - S2
     - high
     - The top cannot know which history slot is free, since only the
       sequencer knows the references. A stall that the sequencer raises on
       seeing the beat that took the last free slot arrives after the top has
       passed two more beats on. Those beats have no slot, and a two-entry
       skid buffer in the top cannot hold them back.
     - The sequencer allocates every slot and returns ``wr_slot`` and
       ``beat_stall`` from flops, raising the stall early enough to place
       every beat that it receives. The top delays the beat data to meet
       ``wr_slot``, and ``beat_stall`` holds its beat register in the same
       cycle, so the input register and one skid entry cover the round trip.
     - planned: bench tests ``directed_a`` and ``backpressure``, and the input
       stage's assertion that no accepted beat is overwritten
   * - S3
     - medium
     - The single-port rule RAM would be read at issue (for the field
       positions) and at resolution (for the children). At one probe a cycle
       that is two reads a cycle.
     - The rule RAM is read only at resolution. The probe entry carries a
       4-bit field-selection code that picks one of sixteen field selections
       held in flops.
     - run, fails (a listed miss): bench test ``workload``, probe rate at least 99%
   * - S4
     - medium
     - ``seg_open`` and ``seg_close`` were undefined for out-of-order and
       re-sent beats. An object whose last original beat is not its last
       byte was truncated too early, and a re-sent beat could close an object
       twice.
     - Open and close mark the first and last original beats delivered and
       are never set on re-sent beats. The object's end is the highest byte
       received plus one.
     - run, passes: bench test ``directed_b``
   * - S5
     - high
     - A fetch reply of three lines arrives among other objects' beats. Its
       first line is evicted before the third arrives, the window is never
       complete, and the probe is fetched again without end.
     - The reply's lines arrive as consecutive beats, a probe is fetched at
       most once, and the slots of its reply count as referenced until it
       issues.
     - run, passes: bench test ``directed_b``
   * - S6
     - high
     - The drain before BIST held ``seg_ready`` low, so the beats that active
       objects still needed could not arrive, and the block never became
       idle.
     - During a drain, beats of active objects are accepted and opens are
       dropped. ``seg_ready`` falls only once the block is idle.
     - run, passes: bench tests ``directed_b`` and ``bist``
   * - S7
     - high
     - An object has four fetched probes whose three-line windows each miss
       their last line, so eight of their lines are in the history. The
       check of the first reply line pins those eight slots, four stay free,
       and ``beat_stall`` rises. If the engine pauses inside the reply, its
       remaining lines can no longer enter, and the pins clear only on a beat
       of another object.
     - A check pins only its own reply line and the reply line checked just
       before it, if that one is of the same object and pinned already, as
       far as fetched probes need them. The lines of one reply arrive back to
       back, so this holds every earlier line of the reply, and each fetched
       probe is completed by its own reply. Both pinned slots are held
       already, so pinning needs no admission. A check is admitted when none
       of the probes it finds ready names a slot that is not held already.
     - run, passes: bench test ``model_cases``, case ``held``, three to ten
       idle cycles inside the reply
   * - S8
     - high
     - The workload asks for 6,546 windows and 216 fetches for 6,510 beats.
       Fetch entries pass through the issue register and the resolution
       stage like probes, so at one resolution a cycle the beat rate cannot
       pass about 96%. A third of the checks decide three probes at once,
       and the issue queue then has too little room for the next check.
     - A check that finds too little room now holds in C2, with the stages
       behind it stopped and kept current, instead of reading its request
       and the three behind it again. The room counts the entry that issues
       in the same cycle, ``beat_stall`` rises at three unread check requests,
       and a child that cannot be placed asks for a check of its own object
       instead of a sweep. The beat rate rose from 76.1% to 84.1% and the
       probe rate from 76.5% to 84.6%. The issue queue is still empty in
       994 cycles of the run, because windows become ready in bursts, and
       fetch entries take 216 more. A queue model needs about 96 banked
       ready windows for 99%, against about eight that twelve history lines
       allow, and a prototype with fetch entries beside the window pipeline
       gained 1.5 points on average over 30 seeds. The rates stay open until
       the plan gives the window path more than one window a cycle or a
       deeper history.
     - run, fails (a listed miss): bench test ``workload`` (run records
       ``workload-1`` and ``workload-2``)
   * - S9
     - high
     - Queued re-sent beats pin seven slots, and a check in C2 that would
       add references is refused admission for ever, because those pins
       clear only when the checks behind it commit. The workload deadlocks
       on seeds 13, 28, 33, 45 and 54 of 60.
     - A check that has been refused for seven cycles commits with its
       ready probes left waiting and marks its object for a check of its
       own, which comes after the re-sent beats (Sequencer, section Checks
       of single objects).
     - run, passes: workload seeds 13, 28, 33, 45 and 54 run by hand (run
       record ``workload-2``); not among the bench's twelve runs
   * - F1
     - medium
     - The sequencer's RTL holds about 9,000 flops once its register arrays
       are counted as flops. Its three chains (3,000 each) cannot lie within
       15% of the other chains (mean about 1,370).
     - The sequencer's chain count comes from its first synthesis (seven
       chains at 9,000 flops), and its scan port width follows. Three chains
       hold only between about 2,600 and 3,400 flops.
     - ports widened to seven chains at 10,427 flops; planned: chain
       length report of the first scan insertion
   * - F2
     - medium
     - An APB access whose setup phase falls in the first three ``apb_clk``
       cycles after ``apb_rst_n`` rises is not seen, because the APB half is
       still in reset. The master then waits in the access phase, and
       ``apb_pready`` never rises.
     - The slave starts an access on ``apb_psel`` whenever no access is in
       progress, so a late-seen access is held with ``apb_pready`` low and
       then served.
     - run, passes: bench test ``reset_apb`` (first access after an APB reset)
   * - F3
     - low
     - Software clears ``CTRL.tables_valid`` while four queued probes, each
       on three lines, reference all twelve slots. No probe issues, so a beat
       for a new line waits until the bit is set again, although beats are
       to be accepted while it is 0.
     - None in the design, since holding slots for queued probes is what
       keeps R1 fixed. Software clears tables valid only while the block is
       drained. The Interface says so in section Tables.
     - planned: a bench case that clears tables valid with four three-line
       probes queued (not in the bench yet)
   * - F4
     - high
     - The window bus runs from the cutter in the segment region to all four
       lanes in one cycle, about 400 um to lane 3, with each bit one net to
       four lanes. The bits reached the north lanes' pins with a 1.1 ns
       slew, and flat timing missed by 194.6 ps where sign-off on the lanes'
       views showed -10.3 ps, because a view has no slew limit on its inputs
       and a setup value that does not depend on the input slew.
     - The top's constraints limit the slew at every pin, the partitions'
       pins included, so the miss is now reported. Every input of a north
       lane gets a buffer in the strip in line with its pin and one beside
       the pin after global placement, so the lane sees a clean edge and a
       slow wire is timed in the top's cells.
       The global router takes each riser, the net from the strip buffer
       to the channel buffer, in the clock range on M7 straight over the
       south lane, where it had sent most of them round through the
       channels on M3 and M5.
       The plan's window pipeline registers in the strip would shorten the
       wires themselves, but they move the window and the merged hit one
       edge later in the sequencer's pipeline, which changes the
       sequencer's RTL and layout, and were not added.
     - run, passes: sign-off ``electrical`` of ``top-route-9``, trial 6.
       Earlier runs failed: ``top-route-6`` at global route (11
       north lane pins over the limit against 312, but 140 repeater inputs,
       since the rising wires still run mostly through the channels), flat
       timing of ``top-route-5`` (-147.8 ps into lane 3). On
       ``top-route-8`` all 938 risers lie on M7, no window pin or repeater
       is among the 59 pins over the limit in sign-off (428 on
       ``top-route-7``), and the ten worst misses in flat timing are
       no longer into a lane's window. ``top-route-9`` added a routed
       repair round: 30 pins over the limit after its trial with the stock
       ``repair_design``, 10 with buffers on the straight line from the
       driver, and none in sign-off of trial 6, whose buffers go around a
       partition where the straight line crosses one
   * - F5
     - medium
     - The clock trunk's non-default rule is 0.064 um wide on M6 and M7,
       twice the minimum width. The layers' width table allows 0.032, 0.16,
       0.288, 0.416 and 0.544 um, so the DRC deck flags the trunk's vertical
       M6 and horizontal M7 pieces (M6.W.3, M7.W.3). The router and the
       flow's checks take the rule as given.
     - The trunk takes 0.16 um at 0.072 um spacing, the next width that the
       table allows. Sign-off's extraction does not lower a wide wire's
       resistance, so the trunk is estimated with M7's own RC, which keeps
       the extracted pins' order and spacing (``top-route-6``).
     - run, passes: DRC of ``top-route-6`` (no marker in the 245 windows
       that the deck drew); the DRC of ``top-route-5`` had 36
   * - F6
     - high
     - The top's scan stitching follows each scan input through at most
       eight buffers to a partition's scan pin. Timing-driven placement and
       the north lanes' buffer pairs put more than that between
       ``scan_in[6]``, ``scan_in[7]`` and lane 3, so both lane chains were
       left off the top chains: their scan inputs fork into a top chain as
       well, and their scan outputs drive nothing.
     - The walk follows up to 64 buffers, and the stitching stops with an
       error when a partition's scan input lies on no top chain.
     - run, fails (a listed miss): ``make top-scan-chains`` on
       ``top-route-6`` (18,876 of 22,968 scan flops on chains); on
       ``top-route-7`` it passes (22,968 of 22,968), and
       ``make top-scan-bad-case`` shows the stop on lane 3 cut off its port.
       ``top-route-8`` put a top flop between each lane chain and its port,
       which made 8 lane scan inputs differ from the RTL in sign-off's
       ``equiv`` and ``rtl`` checks; the stitching no longer does this
   * - F7
     - high
     - The partitions' abstracts close every metal layer only up to 1.08 um
       inside the outline on the edges without pins (the east and north
       edges, and the lane's west edge), where the partitions' supply straps
       end. The top's global router gives the gcells over that strip some
       capacity, and the detailed router drops top wires from M7 into it,
       which leaves shorts against the obstruction and the straps.
     - The partition views close each metal obstruction up to the outline
       in the LEF, and stop on a signal pin that would lie under the box.
       A box added to the masters at the top cleared M6 but failed
       sign-off's ``macros`` check, since the layout's masters then differ
       from the LEF.
     - run: ``routing`` fails on ``top-route-5`` to ``top-route-7`` and
       passes on ``top-route-8``, placed on the rebuilt views (the detailed
       router reported one M6 short 91 nm inside the sequencer's east edge,
       which sign-off's checker does not mark)
   * - F8
     - high
     - The sequencer's placement left the buffers of 33 of its 138 outputs
       far from their pins, and the router ran those wires along the
       partition's south edge on M2: ``wr_slot[1]`` goes 79 um on M2 from
       its BUFx6f to the pin (2,593 ohm from driver to pin), and
       ``bist_fail[4]`` has 4,465 ohm. A timing view drives the top's net
       from the pin with a table, so it cannot show that resistor against
       the top's load: on ``top-route-8`` sign-off timed the history's
       clock-gate enables behind ``wr_slot`` at +23.4 ps and flat timing,
       with the sequencer's own wires, at -49.0 ps. The lane's outputs reach
       their pins over at most 223 ohm.
     - The top's routed repair puts a buffer beside each partition output
       whose wire inside the partition has more than 1,000 ohm (listed from
       the partition's extracted wires), so that the long wire drives one
       input. The sequencer's own fix, its output buffers placed at the
       pins, needs the sequencer placed and routed again, and was not made.
     - run: flat timing of ``top-route-9`` at SS (``func``), with
       the 33 buffers: no clock-gate enable of the history among the misses
       (-49.0 ps on ``top-route-8``); the level's worst is -3.6 ps on one
       report register, behind a buffer of the repair round's first form
   * - F9
     - medium
     - The three flops of each reset synchronizer are scan flops on the top
       chains. The bench raises ``scan_en`` for two cycles early in the
       power-up reset, so in the gate-level run of the routed top (with the
       partitions as RTL) the chains shift random bits into
       ``u_core_reset`` and ``core_rst_n`` rises for a cycle while ``rst_n``
       is still low. The sequencer leaves reset for that cycle, and its
       assertion that a window arrives three edges after its probe's issue
       fails. On silicon every partition flop shifts too, so the release
       changes no state that the reset does not clear afterwards, but the
       pin loses control of the core reset during shift, which pattern
       generation expects.
     - A stage of the routed repair (``eco_reset_scan.tcl``) takes the
       twelve flops off the chains: ``SE`` and ``SI`` tied low, the chain's
       own branch behind each flop moved onto the net that fed it, and the
       flops swapped to RVT. The branch is found past any hold or wire
       buffer that also drives the next stage or the reset tree, since
       moving such a buffer would cut the synchronizer (seen in the stage's
       first form: sign-off's ``equiv`` and ``crossings`` failed). The swap
       gives back the hold that the core reset's paths lose when the flop's
       output sheds the chain's load (-4.3 ps at FF on that form). The scan
       chain check fails on a reset synchronizer flop on a chain. Off the
       chains, the synchronized resets follow their pins during shift and
       capture.
       The register that clears each partition (``rst_n_q`` in the lane,
       ``rst_q`` in the sequencer) is a scan flop on the partition's chains,
       so inside the partitions the reset follows the shifted data while
       ``scan_en`` is high, and follows the pin again from the first capture
       edge.
     - run, passes: sign-off gate-level run ``reset_core`` of the routed top
       from every random start, and ``equiv``, ``crossings`` and ``slack``,
       on ``top-route-10``; the scan chain check and its bad case
   * - F10
     - medium
     - The clock trunk runs on M6 and M7 at 0.16 um, and the kit asks for
       0.072 um beside any wire wider than 0.033 um. The incremental
       detailed route of the routed repair round left signal wires at
       0.032 um beside the trunk's via landings, which the router's own
       check accepted and sign-off's checker did not (7 markers on one net
       in the round's first form, 2 on two nets in its committed form).
     - A scripted stage after the hold swaps (``eco_reroute.tcl``) lists
       the signal nets with a wire, patch or landing within 0.072 um of a
       trunk shape on the DEF, gives them a rule with that spacing on M6
       and M7, and routes them again, looking once more afterwards.
     - run, passes: sign-off routing check of ``top-route-9``, trial 6
       (one net routed again, beside a region tap's trunk wire on M7, and no
       marker left), and of ``top-route-11`` after its listed repair, which
       moved the buffer of the one wire-buffer net
       (``u_cfg/wire_slew_22_net21529``) that came back beside the trunk on
       M6 after each of four routes with the rule

// Classifier testbench engine and runs

`timescale 1ns/1ps

package ftc_tb_bench_pkg;

  import ftc_model_pkg::*;
  import ftc_tb_pkg::*;

  localparam logic [11:0] REG_ID        = 12'h000;
  localparam logic [11:0] REG_CTRL      = 12'h004;
  localparam logic [11:0] REG_STATUS    = 12'h008;
  localparam logic [11:0] REG_BIST_CMD  = 12'h00c;
  localparam logic [11:0] REG_BIST_FAIL = 12'h010;
  localparam logic [11:0] REG_DROPS     = 12'h014;
  localparam logic [11:0] REG_TBL_SEL   = 12'h020;
  localparam logic [11:0] REG_TBL_ADDR  = 12'h024;
  localparam logic [11:0] REG_TBL_LO    = 12'h028;
  localparam logic [11:0] REG_TBL_HI    = 12'h02c;
  localparam logic [11:0] REG_TBL_CMD   = 12'h030;

  // Cycles after rst_n falls before the ports must be quiet: three-flop
  // synchronizer, partition register and output flop, with margin
  localparam int RESET_GRACE = 8;

  // Longest wait of an offered beat for seg_ready in the model cases, a few
  // times the nine edges from a beat to the issue of a probe it completes
  localparam int READY_WAIT_MAX = 32;

  // Pauses between lines 1 and 2 of the late-child objects (model case 7).
  // Line 2 is accepted one cycle after the pause. By the Sequencer
  // document's edges (issue 9 and wr_* 2 edges after a beat's launch), a
  // pause of 20 puts its wr_* on the child's lookup edge, 14 edges after the
  // open probe's issue.
  localparam int LATE_PAUSE_FIRST = 14;
  localparam int LATE_PAUSE_LAST = 26;

  // Longest stretch of seg_ready low under an offered beat that the input
  // stop runs accept, for the short stretches of a full history. A run that
  // looks for a block that hangs waits far longer.
  localparam int STOP_MAX = 40;
  localparam int HANG_CYCLES = 2000;

  // Watchdog time of each port rule case, about three times its length in a
  // passing run
  localparam real BUDGET_FETCH_A = 5000.0;
  localparam real BUDGET_FETCH_B = 15000.0;
  localparam real BUDGET_FETCH_C = 10000.0;
  localparam real BUDGET_DROP_A = 10000.0;
  localparam real BUDGET_DROP_B = 15000.0;
  localparam real BUDGET_DRAIN = 30000.0;
  localparam real BUDGET_STOPS_B = 10000.0;
  localparam real BUDGET_STOPS_A = 10000.0;
  localparam real BUDGET_REOPEN = 45000.0;
  localparam real BUDGET_FETCH_RATE = 45000.0;

  // Cycles into an input stop after which the ID of a held open is freed
  localparam int ROGUE_WAIT = 20;

  // Lowest share of offered beats taken for objects with one window each.
  // The workload, at about one window a beat, is listed at 84.1%, and one
  // window an object asks less of the sequencer.
  localparam real TAKEN_MIN_PCT = 84.1;

  // Sustained rate cases: objects in flight, warm-up and window in cycles,
  // and the lowest share of offered beats taken
  localparam int RATE_ACTIVE = 64;
  localparam int RATE_WARM_UP = 2000;
  localparam int RATE_WINDOW = 10000;
  localparam real RATE_MIN_PCT = 99.0;

  // End of a PE optional header past e_lfanew: signature, file header and
  // the 0xe0 bytes that the file header gives as the optional header's size
  localparam int PE_HEADERS_END = 24 + 224;

  localparam int BEAT_ORIGINAL = 0;
  localparam int BEAT_REPLY = 1;
  localparam int BEAT_ROGUE = 2;

  localparam int SCRIPT_BEATS = 0;
  localparam int SCRIPT_PAUSE = 1;
  localparam int SCRIPT_WAIT_FREE = 2;
  localparam int SCRIPT_ROGUE = 3;

  // Reset edges scheduled for the testbench top to make, and made
  event        core_edge_scheduled;
  event        apb_edge_scheduled;
  event        core_edge_made;
  event        apb_edge_made;

  typedef struct {
    int kind;
    int count;
    int id;
    int offset;
    bit open;
  } script_t;

  // Port values at a rising clk edge, as the testbench top passes them
  typedef struct {
    logic         rst_n;
    logic         seg_valid;
    logic         seg_ready;
    logic [7:0]   seg_obj;
    logic [19:0]  seg_offset;
    logic [5:0]   seg_len;
    logic         seg_open;
    logic         seg_close;
    logic         seg_free_valid;
    logic [7:0]   seg_free_obj;
    logic         fetch_valid;
    logic         fetch_ready;
    logic [47:0]  fetch_req;
    logic         rep_valid;
    logic         rep_ready;
    logic [31:0]  rep_data;
  } edge_ports_t;

  class ftc_bench;

    // Port levels that the runs wait on or read between clock edges. The
    // testbench top writes an input's level where it drives the input, and
    // an output's level just before a run reads it: apb_pready at every
    // apb_clk edge, the valid outputs as an APB access completes. Keep a
    // virtual interface out of the bench, because Verilator then evaluates
    // the block a second time at every clock edge.
    logic     clk_level;
    logic     apb_clk_level;
    logic     rst_n_level;
    logic     apb_rst_n_level;
    logic     apb_psel_level;
    logic     apb_pready_level;
    logic     fetch_valid_level;
    logic     rep_valid_level;

    real      clk_period = 0.8889;
    real      apb_period = 5.0;

    // Run state

    // Inputs for the next core clock cycle, which the testbench top drives
    logic         next_seg_valid;
    logic [255:0] next_seg_data;
    logic [7:0]   next_seg_obj;
    logic [19:0]  next_seg_offset;
    logic [5:0]   next_seg_len;
    logic         next_seg_open;
    logic         next_seg_close;
    logic         next_fetch_ready;
    logic         next_rep_ready;
    logic         next_scan_en;
    // Reset edges for the testbench top to make
    real          core_edge_at;
    bit           core_edge_level;
    real          apb_edge_at;
    bit           apb_edge_level;

    string       test_name = "workload";
    bit          trace;
    int          seed = 1;
    int          errors;
    real         watchdog_ns = 100000.0;
    longint      cycle;

    // Engine settings
    bit          auto_traffic;
    bit          hold_valid;
    bit          workload_mode;
    int          valid_percent = 100;
    int          reply_idle_percent;
    int          reply_wait_max;
    int          max_active = 20;
    int          rep_mode;
    int          fetch_mode;
    bit          id_allowed [256];

    // Stretches of the long-low ready pattern, a fixed reply delay, replies
    // taken oldest first, report pulses and a hold of rep_ready
    int          pattern_high_min = 20;
    int          pattern_high_max = 150;
    int          pattern_low_min = 200;
    int          pattern_low_max = 900;
    int          reply_delay;
    bit          reply_oldest;
    int          rep_pulse;
    bit          rep_hold;

    // Opens held back, max_active objects kept in flight, and a freed ID
    // reopened before other beats
    bit          launch_hold;
    bit          keep_active;
    bit          reopen_first;
    bit          freed_now;

    // Objects
    ftc_object   launch_queue [$];
    ftc_object   active [$];
    ftc_object   launched [$];
    ftc_object   by_id [256];
    bit          id_busy [256];
    bit          id_active [256];

    // Workload pools and mix
    ftc_object   zip_pool [$];
    ftc_object   other_pool [$];
    ftc_object   short_pool [$];
    longint      workload_beat_budget;
    longint      planned_beats;
    longint      planned_probes;
    longint      resent_pending;

    // Beat on the port
    bit          cur_valid;
    int          cur_kind;
    ftc_object   cur_obj;
    beat_t       cur_beat;
    int          cur_id;
    bit          cur_open;

    // Fetch replies
    ftc_object   reply_obj [$];
    int          reply_offset [$];
    longint      reply_cycle [$];
    ftc_object   burst_obj;
    int          burst_line;
    int          burst_first;
    int          burst_last;

    // Fetch requests held back, replies answered in a set order, and idle
    // cycles between the first and second line of every reply
    bit          fetch_hold;
    ftc_object   reply_order_obj [$];
    int          reply_order_offset [$];
    int          reply_gap;
    int          reply_gap_left;

    // Group of beats being sent
    ftc_object   group_obj;

    // Scripted beats, pauses, waits for a free ID and beats that break the
    // engine rules on purpose
    ftc_object   script_obj [$];
    script_t     script_item [$];

    // Counters
    longint      beats_accepted;
    longint      resent_beats;
    longint      first_beat_cycle = -1;
    longint      last_beat_cycle;
    longint      idle_cycles;
    longint      stalled_cycles;
    int          stall_run;
    int          stall_run_max;
    int          stall_count;
    longint      ready_seen_cycle;

    // Input stops: a bound on offered beats waiting for seg_ready, the
    // stretches past it, and the beats offered and taken
    int          stop_bound;
    bit          stop_fail;
    string       stop_case;
    int          long_stops;
    longint      offered;
    longint      taken;
    longint      last_report_cycle = -1;
    bit          stop_on_error;
    string       case_name;
    bit          case_found;

    // An open taken and seg_ready low on the next edge
    bit          open_watch;
    bit          open_watch_any;
    longint      open_taken_cycle = -2;
    ftc_object   open_taken_obj;
    ftc_object   open_held;
    longint      open_held_cycle;

    // Opens of an ID whose report waits, offered while rep_ready is low
    // between single reports taken. One taken just ahead of an input stop
    // has its report taken in the stop.
    bit          rogue_report;
    bit          rogue_watch;
    bit          rogue_offered;
    int          rogue_percent = 25;
    longint      rogue_pulse_cycle;
    longint      rogue_taken_cycle = -2;
    int          rogue_taken_id;
    int          rogue_caught [$];
    logic        port_rep_valid;
    logic        port_rep_ready;
    int          port_rep_id;
    int          reports;
    int          fetch_total;
    int          relaxed_reports;
    int          expect_drop_open;
    int          expect_drop_orphan;
    int          fetches_by_kind [string];
    int          objects_by_kind [string];

    // Block state as the testbench knows it
    bit          drain_set;
    bit          tables_valid;
    longint      valid_since = -1;
    longint      invalid_since;
    bit          in_core_reset;
    int          reset_cycles;
    bit          expect_no_accept;

    // Ready patterns
    int          fetch_timer;
    bit          fetch_state;
    int          rep_timer;
    bit          rep_state;

    // APB master
    bit          apb_busy;
    int          apb_accesses;
    logic [31:0] shadow_sel;
    logic [31:0] shadow_addr;
    logic [31:0] shadow_lo;
    logic [31:0] shadow_hi;

    function void fail(input string text);
      errors++;
      $display("ERROR %0.3f ns cycle %0d: %s", $realtime, cycle, text);
    endfunction

    // Engine, one step per core clock edge

    function void engine_step(input edge_ports_t port);
      cycle++;
      freed_now = 0;

      // Check every port while the core reset is low
      if (!port.rst_n) begin
        if (!in_core_reset)
          enter_core_reset();
        reset_cycles++;
        if (reset_cycles > RESET_GRACE) begin
          if (port.seg_ready)
            fail("seg_ready high in core reset");
          if (port.fetch_valid)
            fail("fetch_valid high in core reset");
          if (port.rep_valid)
            fail("rep_valid high in core reset");
          if (port.seg_free_valid)
            fail("seg_free_valid high in core reset");
        end
        next_seg_valid = 1'b0;
        cur_valid = 0;
        next_fetch_ready = 1'b1;
        next_rep_ready = 1'b1;
        return;
      end
      if (in_core_reset) begin
        in_core_reset = 0;
        $display("[%0d] core reset released", cycle);
      end

      if (expect_no_accept && port.seg_ready)
        fail("seg_ready high while the input must be stopped");

      if (trace) begin
        if (port.seg_free_valid)
          $display("[%0d] free %0d", cycle, port.seg_free_obj);
        if (port.fetch_valid && port.fetch_ready)
          $display("[%0d] fetch obj %0d offset %0d slot %0d rule %0d step %0d", cycle, port.fetch_req[47:40],
                   port.fetch_req[39:20], port.fetch_req[13:12], port.fetch_req[11:5], port.fetch_req[4:0]);
        if (port.rep_valid && port.rep_ready)
          $display("[%0d] report %s", cycle, report_text(port.rep_data));
        if (port.seg_valid && port.seg_ready)
          $display("[%0d] beat obj %0d offset %0d len %0d open %0d close %0d", cycle, port.seg_obj,
                   port.seg_offset, port.seg_len, port.seg_open, port.seg_close);
      end
      if (port.seg_free_valid)
        handle_free(int'(port.seg_free_obj));
      if (port.fetch_valid && port.fetch_ready)
        handle_fetch(port.fetch_req);
      if (port.rep_valid && port.rep_ready)
        handle_report(port.rep_data);
      if (first_beat_cycle >= 0 && !port.seg_valid)
        idle_cycles++;
      if (first_beat_cycle >= 0 && port.seg_valid && !port.seg_ready)
        stalled_cycles++;
      if (port.seg_valid && !port.seg_ready)
        stall_run++;
      else
        stall_run = 0;
      if (stall_run == 1)
        stall_count++;
      if (stall_run > stall_run_max)
        stall_run_max = stall_run;
      if (port.seg_ready)
        ready_seen_cycle = cycle;

      // Count offered and taken beats, and stretches past the bound
      if (port.seg_valid)
        offered++;
      if (port.seg_valid && port.seg_ready)
        taken++;
      if (stop_bound > 0 && stall_run == stop_bound + 1) begin
        long_stops++;
        if (stop_fail)
          fail($sformatf("%s: seg_ready low for %0d cycles under an offered beat, %s", stop_case, stall_run,
                         state_text(port.fetch_valid)));
      end

      // Catch an open that the port took just ahead of an input stop
      if (open_watch && cycle == open_taken_cycle + 1 && (!port.seg_ready || open_watch_any)) begin
        open_held = open_taken_obj;
        open_held_cycle = open_taken_cycle;
        launch_hold = 1;
        open_watch = 0;
      end
      if (rogue_report && cycle == rogue_taken_cycle + 1 && !port.seg_ready)
        rogue_watch = 1;
      if (rogue_watch && port.seg_ready)
        rogue_watch = 0;
      if (rogue_watch && cycle == rogue_taken_cycle + ROGUE_WAIT) begin
        rogue_watch = 0;
        if (port.rep_valid && !port.rep_ready && int'(port.rep_data[31:24]) == rogue_taken_id) begin
          rep_pulse = 1;
          rogue_caught.push_back(rogue_taken_id);
          rogue_report = 0;
          $display("[%0d] open of object %0d taken at cycle %0d ahead of an input stop, its report is taken now", cycle,
                   rogue_taken_id, rogue_taken_cycle);
        end
      end

      port_rep_valid = port.rep_valid;
      port_rep_ready = port.rep_ready;
      port_rep_id = int'(port.rep_data[31:24]);
      if (port.seg_valid && port.seg_ready)
        handle_accept();

      // Take one waiting report now and then, never under a pending open of its ID
      if (rogue_report && cycle >= rogue_pulse_cycle && port.rep_valid && !port.rep_ready && !rogue_watch
          && !rogue_offered) begin
        rep_pulse = 1;
        rogue_pulse_cycle = cycle + between(60, 150);
      end
      if (!port.seg_valid || port.seg_ready)
        choose_beat();

      next_fetch_ready = ready_pattern(fetch_mode, fetch_timer, fetch_state) && !fetch_hold;
      next_rep_ready = ready_pattern(rep_mode, rep_timer, rep_state) && !rep_hold;

      // Hold rep_ready low under a pending open of the reported ID
      if (cur_valid && cur_kind == BEAT_ROGUE && rogue_offered)
        next_rep_ready = 1'b0;
      if (rep_pulse > 0) begin
        next_rep_ready = 1'b1;
        rep_pulse--;
      end
    endfunction

    function string state_text(input logic fetch_valid);
      int waiting;
      int unfetched;
      waiting = 0;
      unfetched = 0;
      foreach (launched[i])
        if (!launched[i].freed && !launched[i].lost && launched[i].closed && !launched[i].reported) begin
          waiting++;
          if (launched[i].fetches == 0)
            unfetched++;
        end
      return $sformatf("%0d closed objects not reported (%0d without a fetch taken), %0d fetch requests taken and not answered, fetch_valid %0d, %0s",
                       waiting, unfetched, reply_obj.size() + (burst_obj != null), fetch_valid,
                       last_report_cycle < 0 ? "no report taken yet"
                                             : $sformatf("last report taken %0d cycles ago", cycle - last_report_cycle));
    endfunction

    function bit ready_pattern(input int mode, inout int timer, inout bit state);
      if (mode == 0)
        return 1'b1;
      if (mode == 1)
        return chance(60);

      // One fetch request at a time, until its reply has been sent
      if (mode == 3)
        return reply_obj.size() == 0 && burst_obj == null;
      if (timer <= 0) begin
        state = !state;
        timer = state ? between(pattern_high_min, pattern_high_max) : between(pattern_low_min, pattern_low_max);
      end
      timer--;
      return state;
    endfunction

    // Lose every object on a core reset
    function void enter_core_reset();
      in_core_reset = 1;
      reset_cycles = 0;
      foreach (launched[i])
        if (!launched[i].freed)
          launched[i].lost = 1;
      foreach (by_id[i]) begin
        by_id[i] = null;
        id_busy[i] = 0;
        id_active[i] = 0;
      end
      active.delete();
      reply_obj.delete();
      reply_offset.delete();
      reply_cycle.delete();
      reply_order_obj.delete();
      reply_order_offset.delete();
      burst_obj = null;
      group_obj = null;
      auto_traffic = 0;
      expect_drop_open = 0;
      expect_drop_orphan = 0;
      drain_set = 0;
      tables_valid = 0;
      invalid_since = cycle;
      forget_registers();
      $display("[%0d] core reset asserted", cycle);
    endfunction

    // Handshakes

    function void handle_free(input int id);
      ftc_object obj;
      obj = by_id[id];
      if (obj == null) begin
        fail($sformatf("free of object %0d, which holds no object", id));
        return;
      end
      if (!obj.reported)
        fail($sformatf("free of object %0d before its report", id));
      obj.freed = 1;
      freed_now = 1;
      by_id[id] = null;
      id_busy[id] = 0;
      id_active[id] = 0;
    endfunction

    function void handle_fetch(input logic [47:0] request);
      ftc_object obj;
      int id;
      int offset;
      int rule_id;
      longint key;
      id = int'(request[47:40]);
      offset = int'(request[39:20]);
      rule_id = int'(request[11:5]);
      fetch_total++;
      obj = by_id[id];
      if (obj == null || !id_active[id]) begin
        fail($sformatf("fetch for object %0d, which is not active", id));
        return;
      end
      if (!obj.closed)
        fail($sformatf("fetch for object %0d before its close", id));
      if (obj.reported)
        fail($sformatf("fetch for object %0d after its report", id));
      if (request[19:14] != 6'd48)
        fail($sformatf("fetch length %0d", request[19:14]));
      key = {32'(offset), 32'(rule_id)};
      if (!obj.fetch_used.exists(key))
        obj.fetch_used[key] = 0;
      obj.fetch_used[key]++;
      if (obj.fetch_used[key] > obj.outcome.fetchable(offset, rule_id)) begin
        fail($sformatf("fetch %0d of object %0d (%s) offset %0d rule %0d, but the model has %0d such probes: %s",
                       obj.fetch_used[key], id, obj.name, offset, rule_id, obj.outcome.fetchable(offset, rule_id),
                       obj.outcome.probe_list()));
        return;
      end
      if (int'(request[4:0]) > obj.outcome.unlimited.size() - 1)
        fail($sformatf("fetch of object %0d carries step %0d", id, request[4:0]));
      obj.fetches++;
      obj.reply_beats_left += (offset + 47) / LINE_BYTES - offset / LINE_BYTES + 1;
      if (!fetches_by_kind.exists(obj.name))
        fetches_by_kind[obj.name] = 0;
      fetches_by_kind[obj.name]++;
      reply_obj.push_back(obj);
      reply_offset.push_back(offset);
      reply_cycle.push_back(cycle + reply_delay + between(0, reply_wait_max));
    endfunction

    function void handle_report(input logic [31:0] report);
      ftc_object obj;
      ftc_expect outcome;
      logic [31:0] want;
      int id;
      bit dropped;
      id = int'(report[31:24]);
      obj = by_id[id];
      if (obj == null || !id_active[id]) begin
        fail($sformatf("report for object %0d, which is not active: %s", id, report_text(report)));
        return;
      end
      if (obj.reported) begin
        fail($sformatf("second report for object %0d", id));
        return;
      end
      obj.reported = 1;
      obj.report_seen = report;
      reports++;
      last_report_cycle = cycle;
      if (!obj.closed)
        fail($sformatf("report for object %0d before its close", id));
      if (obj.reply_beats_left != 0)
        fail($sformatf("report for object %0d before its fetches were answered", id));
      if (obj.expect_fetches >= 0 && obj.fetches != obj.expect_fetches)
        fail($sformatf("report of %s after %0d fetch requests, want %0d", obj.name, obj.fetches,
                       obj.expect_fetches));
      outcome = obj.outcome;
      if (!tables_valid && valid_since <= invalid_since && outcome.issued > 0)
        fail($sformatf("report for object %0d while the tables are not valid", id));
      if (obj.workload)
        resent_pending -= obj.expected_resent;

      // Compare with the model, exactly wherever the order of events cannot matter
      want = outcome.report(8'(id), obj.fetches > 0);
      dropped = report[3];
      if (!dropped && outcome.exact) begin
        if (report != want)
          fail($sformatf("report mismatch (%s): got %s, want %s", obj.name, report_text(report), report_text(want)));
      end else if (dropped && !outcome.may_drop) begin
        fail($sformatf("report of %s sets dropped, but no order of events fills the slots: got %s, want %s",
                       obj.name, report_text(report), report_text(want)));
      end else begin
        relaxed_reports++;
        if (!outcome.hit_possible(report[23:16], report[15:9]) || report[2] != (obj.fetches > 0)
            || int'(report[8:4]) > outcome.step || (!outcome.exact && (report[8:4] != 5'd31 || !report[1])))
          fail($sformatf("report of %s fits no order of events: got %s, model %s",
                         obj.name, report_text(report), report_text(want)));
        else
          $display("[%0d] note: report of %s checked loosely (dropped %0d, exact %0d): %s", cycle,
                   obj.name, dropped, outcome.exact, report_text(report));
      end

      // Hand-worked expectation where the case gives one
      if (obj.hand_check && {report[23:3], report[1:0]} != {obj.hand_report[23:3], obj.hand_report[1:0]})
        fail($sformatf("report of %s differs from the hand-worked one: got %s, want %s", obj.name,
                       report_text(report), report_text(obj.hand_report)));
    endfunction

    function void handle_accept();
      if (expect_no_accept)
        fail("beat accepted while the input must be stopped");
      if (burst_obj != null && cur_kind != BEAT_REPLY)
        fail("testbench put another beat inside a fetch reply");
      beats_accepted++;
      if (first_beat_cycle < 0)
        first_beat_cycle = cycle;
      last_beat_cycle = cycle;
      case (cur_kind)
        BEAT_ORIGINAL: begin
          ftc_object obj;
          obj = cur_obj;
          if (cur_beat.open) begin
            if (id_active[obj.id])
              fail($sformatf("testbench opened active object %0d", obj.id));
            id_active[obj.id] = 1;
            obj.opened = 1;
            if (obj.beats.size() > 1) begin
              open_taken_cycle = cycle;
              open_taken_obj = obj;
            end
          end
          if (cur_beat.close)
            obj.closed = 1;
          obj.next_beat++;
          if (!obj.scripted && obj.next_beat < obj.beats.size() && obj.beats[obj.next_beat].group == cur_beat.group) begin
            group_obj = obj;
          end else begin
            group_obj = null;
            obj.due = cycle + obj.group_gap;
          end
          if (obj.next_beat == obj.beats.size())
            foreach (active[i])
              if (active[i] == obj) begin
                active.delete(i);
                break;
              end
        end
        BEAT_REPLY: begin
          resent_beats++;
          burst_obj.reply_beats_left--;
          if (burst_line == burst_first)
            reply_gap_left = reply_gap;
          if (burst_line == burst_last) begin
            burst_obj = null;
          end else begin
            burst_line++;
          end
        end
        default: begin
          if (cur_open) begin
            rogue_taken_cycle = cycle;
            rogue_taken_id = cur_id;
            rogue_offered = 0;
            if (id_active[cur_id] || drain_set)
              expect_drop_open++;
            else
              fail("testbench sent a stray open for a free ID");
          end else if (!id_active[cur_id]) begin
            expect_drop_orphan++;
          end else begin
            fail("testbench sent a stray beat for an active ID");
          end
        end
      endcase
    endfunction

    // Beat choice

    function bit drive(input int id, input int offset, input int len, input bit open, input bit close,
                         input logic [7:0] data [], input bit real_data);
      logic [255:0] line;
      int base;
      base = offset & ~(LINE_BYTES - 1);
      for (int i = 0; i < LINE_BYTES; i++) begin
        if (real_data && base + i >= offset && base + i < offset + len)
          line[8*i +: 8] = data[base + i];
        else
          line[8*i +: 8] = 8'(rand32());
      end
      next_seg_valid = 1'b1;
      next_seg_obj = 8'(id);
      next_seg_offset = 20'(offset);
      next_seg_len = 6'(len);
      next_seg_open = open;
      next_seg_close = close;
      next_seg_data = line;
      return 1;
    endfunction

    function bit send_original(input ftc_object obj);
      beat_t beat;
      beat = obj.beats[obj.next_beat];
      cur_kind = BEAT_ORIGINAL;
      cur_obj = obj;
      cur_beat = beat;
      return drive(obj.id, int'(beat.offset), int'(beat.len), beat.open, beat.close, obj.data, 1);
    endfunction

    function bit send_reply_line();
      int start;
      int len;
      start = burst_line * LINE_BYTES;
      len = burst_obj.length() - start;
      if (len > LINE_BYTES)
        len = LINE_BYTES;
      cur_kind = BEAT_REPLY;
      return drive(burst_obj.id, start, len, 0, 0, burst_obj.data, 1);
    endfunction

    function int pick_reply();
      int choices [$];

      // Keep to the set order while it lasts
      if (reply_order_obj.size() > 0) begin
        foreach (reply_cycle[i])
          if (reply_cycle[i] <= cycle && reply_obj[i] == reply_order_obj[0]
              && reply_offset[i] == reply_order_offset[0]) begin
            void'(reply_order_obj.pop_front());
            void'(reply_order_offset.pop_front());
            return i;
          end
        return -1;
      end
      foreach (reply_cycle[i])
        if (reply_cycle[i] <= cycle)
          choices.push_back(i);
      if (choices.size() == 0)
        return -1;
      return (workload_mode || reply_oldest) ? choices[0] : choices[below(choices.size())];
    endfunction

    function int pick_id(input int wanted);
      int start;
      if (wanted >= 0)
        return id_busy[wanted] ? -1 : wanted;
      start = below(256);
      for (int i = 0; i < 256; i++) begin
        int id;
        id = (start + i) % 256;
        if (id_allowed[id] && !id_busy[id])
          return id;
      end
      return -1;
    endfunction

    function void start_object(input ftc_object obj, input int id, input bit automatic_delivery);
      obj.id = id;
      by_id[id] = obj;
      id_busy[id] = 1;
      obj.evaluate();
      if (obj.outcome.unknown != 0)
        fail($sformatf("object %s reaches %0d table entries that were never written", obj.name, obj.outcome.unknown));
      if (obj.outcome.runaway)
        fail($sformatf("object %s has a runaway probe tree", obj.name));
      obj.next_beat = 0;
      obj.due = cycle;
      launched.push_back(obj);
      if (!objects_by_kind.exists(obj.name))
        objects_by_kind[obj.name] = 0;
      objects_by_kind[obj.name]++;
      if (automatic_delivery)
        active.push_back(obj);
      if (obj.workload) begin
        probe_counter += obj.outcome.issued;
        planned_probes += obj.outcome.issued;
        planned_beats += obj.beats.size();
        resent_pending += obj.expected_resent;
      end
    endfunction

    // Launch the next object; the workload keeps its windows at one a beat
    // Launch the next object. The workload keeps its windows at about 1.005
    // a beat, re-sent beats included: a long archive when it falls behind,
    // else an OLE or PE file, or near the end a short archive, whose
    // fetches would not be answered before the last beat
    function ftc_object launch_next();
      ftc_object obj;
      int id;
      int pool;
      if (active.size() >= max_active || launch_hold)
        return null;
      pool = 0;
      if (workload_mode) begin
        real denominator;
        if (planned_beats >= workload_beat_budget || zip_pool.size() == 0 || short_pool.size() == 0)
          return null;
        denominator = real'(planned_beats + resent_beats + resent_pending);
        if (real'(planned_probes) < 1.005 * denominator)
          pool = 0;
        else if (other_pool.size() > 0 && planned_beats < workload_beat_budget * 8 / 10)
          pool = 1;
        else
          pool = 2;
        obj = (pool == 0) ? zip_pool[0] : (pool == 1) ? other_pool[0] : short_pool[0];
      end else begin
        if (launch_queue.size() == 0)
          return null;
        obj = launch_queue[0];
      end
      id = pick_id(obj.want_id);
      if (id < 0)
        return null;
      if (!workload_mode)
        void'(launch_queue.pop_front());
      else if (pool == 0)
        void'(zip_pool.pop_front());
      else if (pool == 1)
        void'(other_pool.pop_front());
      else
        void'(short_pool.pop_front());
      start_object(obj, id, 1);
      return obj;
    endfunction

    function ftc_object pick_due(input bit any_time);
      ftc_object best;
      best = null;
      foreach (active[i])
        if (active[i].next_beat < active[i].beats.size() && (any_time || active[i].due <= cycle))
          if (best == null || active[i].due < best.due)
            best = active[i];
      return best;
    endfunction

    // Object of the next original beat: a freed ID reopened at once, the
    // group in progress, an object to keep max_active in flight, the object
    // due longest, a new object, or any object when valid is held high
    function ftc_object pick_original();
      ftc_object obj;
      if (reopen_first && freed_now) begin
        obj = launch_next();
        if (obj != null)
          return obj;
      end
      if (group_obj != null && group_obj.next_beat < group_obj.beats.size())
        return group_obj;
      if (keep_active && active.size() < max_active) begin
        obj = launch_next();
        if (obj != null)
          return obj;
      end
      obj = pick_due(0);
      if (obj != null)
        return obj;
      obj = launch_next();
      if (obj != null)
        return obj;
      if (hold_valid)
        return pick_due(1);
      return null;
    endfunction

    function void choose_beat();
      bit driven;
      driven = 0;

      // Finish a reply first, since no other beat may come between its
      // lines; an idle cycle in a reply offers nothing
      if (burst_obj != null) begin
        if (reply_gap_left > 0) begin
          reply_gap_left--;
          cur_valid = 0;
          next_seg_valid = 1'b0;
          return;
        end
        if (chance(reply_idle_percent)) begin
          cur_valid = 0;
          next_seg_valid = 1'b0;
          return;
        end
        driven = send_reply_line();
      end else begin
        int index;
        index = pick_reply();
        if (index >= 0) begin
          burst_obj = reply_obj[index];
          burst_line = reply_offset[index] / LINE_BYTES;
          burst_first = burst_line;
          burst_last = (reply_offset[index] + 47) / LINE_BYTES;
          reply_obj.delete(index);
          reply_offset.delete(index);
          reply_cycle.delete(index);
          driven = send_reply_line();
        end
      end

      // Scripted beats
      if (!driven && script_obj.size() > 0)
        driven = script_beat();

      // Opens of an ID whose report waits, never on the two cycles after
      // one was taken nor while its stop is watched, so that no second one
      // can wait at the port when the ID is freed
      if (!driven && rogue_report && !rogue_watch && rep_pulse == 0 && port_rep_valid && !port_rep_ready
          && cycle > rogue_taken_cycle + 1
          && id_active[port_rep_id] && chance(rogue_percent)) begin
        cur_kind = BEAT_ROGUE;
        cur_id = port_rep_id;
        cur_open = 1;
        rogue_offered = 1;
        driven = drive(port_rep_id, 0, LINE_BYTES, 1, 0, '{}, 0);
      end

      // Automatic traffic
      if (!driven && auto_traffic && (hold_valid || chance(valid_percent))) begin
        ftc_object obj;
        obj = pick_original();
        if (obj != null)
          driven = send_original(obj);
      end

      cur_valid = driven;
      if (!driven)
        next_seg_valid = 1'b0;
    endfunction

    function bit script_beat();
      ftc_object obj;
      script_t item;
      obj = script_obj[0];
      item = script_item[0];
      case (item.kind)
        SCRIPT_PAUSE: begin
          script_item[0].count--;
          if (script_item[0].count <= 0)
            script_pop();
        end
        SCRIPT_WAIT_FREE: begin
          if (!id_busy[item.id])
            script_pop();
        end
        SCRIPT_ROGUE: begin
          cur_kind = BEAT_ROGUE;
          cur_id = item.id;
          cur_open = item.open;
          script_pop();
          return drive(item.id, item.offset, LINE_BYTES, item.open, 0, '{}, 0);
        end
        default: begin
          if (obj.id < 0) begin
            int id;
            id = pick_id(obj.want_id);
            if (id < 0)
              return 0;
            start_object(obj, id, 0);
          end
          if (obj.next_beat >= obj.beats.size()) begin
            script_pop();
            return 0;
          end
          void'(send_original(obj));
          if (item.count > 0)
            script_item[0].count--;
          if (item.count == 0 ? obj.next_beat + 1 >= obj.beats.size() : script_item[0].count == 0)
            script_pop();
          return 1;
        end
      endcase
      return 0;
    endfunction

    function void script_pop();
      void'(script_obj.pop_front());
      void'(script_item.pop_front());
    endfunction

    function void script_push(input ftc_object obj, input int kind, input int count, input int id,
                                        input int offset, input bit open);
      script_t item;
      item.kind = kind;
      item.count = count;
      item.id = id;
      item.offset = offset;
      item.open = open;
      script_obj.push_back(obj);
      script_item.push_back(item);
    endfunction

    // Send count beats of an object, or all that are left when count is 0
    function void script_send(input ftc_object obj, input int count);
      obj.scripted = 1;
      script_push(obj, SCRIPT_BEATS, count, 0, 0, 0);
    endfunction

    function void script_pause(input int cycles);
      script_push(null, SCRIPT_PAUSE, cycles, 0, 0, 0);
    endfunction

    function void script_wait_free(input int id);
      script_push(null, SCRIPT_WAIT_FREE, 0, id, 0, 0);
    endfunction

    function void script_rogue(input int id, input int offset, input bit open);
      script_push(null, SCRIPT_ROGUE, 0, id, offset, open);
    endfunction

    // APB master

    // Schedule a reset edge at an absolute time at least 2 ns ahead and
    // wait until it is made
    task reset_edge(input bit core, input bit level, input real at);
      if (core) begin
        core_edge_level = level;
        core_edge_at = at;
        -> core_edge_scheduled;
        @(core_edge_made);
      end else begin
        apb_edge_level = level;
        apb_edge_at = at;
        -> apb_edge_scheduled;
        @(apb_edge_made);
      end
    endtask

    // Access request to the APB master in the testbench top
    bit          apb_request;
    bit          apb_request_write;
    logic [11:0] apb_request_addr;
    logic [31:0] apb_request_wdata;
    logic [31:0] apb_answer_rdata;
    bit          apb_answer_error;
    bit          apb_answer_aborted;

    // Wait for the apb_clk edge that starts the setup phase
    task wait_apb_select();
      do
        @(posedge apb_clk_level);
      while (!apb_psel_level);
    endtask


    task apb_rw(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata, output bit error, output bit aborted);
      while (apb_busy)
        @(posedge apb_clk_level);
      apb_busy = 1;
      apb_request_write = write;
      apb_request_addr = addr;
      apb_request_wdata = wdata;
      apb_request = 1;
      wait (!apb_request);
      rdata = apb_answer_rdata;
      error = apb_answer_error;
      aborted = apb_answer_aborted;
      apb_busy = 0;
    endtask

    task reg_write(input logic [11:0] addr, input logic [31:0] data, input bit want_error = 0);
      logic [31:0] rdata;
      bit error;
      bit aborted;
      apb_rw(1, addr, data, rdata, error, aborted);
      if (!aborted && error != want_error)
        fail($sformatf("write of 0x%08h to 0x%03h completed with pslverr %0d", data, addr, error));
    endtask

    task reg_read(input logic [11:0] addr, output logic [31:0] data, input bit want_error = 0);
      bit error;
      bit aborted;
      apb_rw(0, addr, 32'd0, data, error, aborted);
      if (!aborted && error != want_error)
        fail($sformatf("read of 0x%03h completed with pslverr %0d", addr, error));
    endtask

    task set_ctrl(input bit valid, input bit drain);
      if (valid)
        valid_since = cycle;
      reg_write(REG_CTRL, {30'd0, drain, valid});
      tables_valid = valid;
      if (!valid)
        invalid_since = cycle;
      drain_set = drain;
    endtask

    function void clear_shadows();
      shadow_sel = '0;
      shadow_addr = '0;
      shadow_lo = '0;
      shadow_hi = '0;
    endfunction

    task table_write_apb(input int unit, input int table_id, input int addr, input logic [63:0] data);
      logic [31:0] sel;
      logic [31:0] rdata;
      bit error;
      bit aborted;
      sel = {26'd0, 3'(unit), 3'(table_id)};
      if (sel != shadow_sel) begin
        reg_write(REG_TBL_SEL, sel);
        shadow_sel = sel;
      end
      if (32'(addr) != shadow_addr) begin
        reg_write(REG_TBL_ADDR, 32'(addr));
        shadow_addr = 32'(addr);
      end
      if (data[31:0] != shadow_lo) begin
        reg_write(REG_TBL_LO, data[31:0]);
        shadow_lo = data[31:0];
      end
      if (data[63:32] != shadow_hi) begin
        reg_write(REG_TBL_HI, data[63:32]);
        shadow_hi = data[63:32];
      end
      apb_rw(1, REG_TBL_CMD, 32'd1, rdata, error, aborted);
      if (aborted || error)
        fail($sformatf("table write unit %0d table %0d address %0d failed", unit, table_id, addr));
      else
        table_write(unit, table_id, addr, data);
    endtask

    // Write the staged entries, one table after another
    task load_staged();
      int count;
      longint start;
      count = stage_unit.size();
      start = cycle;
      for (int unit = 0; unit <= UNIT_SEQ; unit++)
        for (int table_id = 0; table_id <= TABLE_SALT; table_id++)
          for (int i = 0; i < count; i++)
            if (stage_unit[i] == unit && stage_table[i] == table_id)
              table_write_apb(unit, table_id, stage_addr[i], stage_data[i]);
      stage_unit.delete();
      stage_table.delete();
      stage_addr.delete();
      stage_data.delete();
      $display("[%0d] %0d table writes loaded in %0d cycles, %0d unread entries left out", cycle, count, cycle - start,
               unread_entries);
      unread_entries = 0;
    endtask

    // Start-up and finish

    task start_up();
      logic [31:0] value;
      clear_shadows();
      #(100.0);
      @(posedge apb_clk_level);
      reset_edge(0, 1, $realtime + 2.0);
      reset_edge(1, 1, $realtime + 2.0 + real'(below(1000)) / 1000.0 * clk_period);
      repeat (8)
        @(posedge apb_clk_level);
      reg_read(REG_ID, value);
      if (value[31:16] != 16'h0f7c || value[7:0] != 8'h01 || value[15:8] < 8 || value[15:8] > 32)
        fail($sformatf("ID reads 0x%08h", value));
      anchor_span = int'(value[15:8]);
      reg_read(REG_CTRL, value);
      if (value[1:0] != 2'b00)
        fail($sformatf("CTRL reads 0x%08h after reset", value));
      $display("[%0d] out of reset, anchor span %0d", cycle, anchor_span);
    endtask

    function bit traffic_done();
      if (launch_queue.size() > 0 || active.size() > 0 || script_obj.size() > 0)
        return 0;
      if (workload_mode && zip_pool.size() > 0 && short_pool.size() > 0 && planned_beats < workload_beat_budget)
        return 0;
      if (reply_obj.size() > 0 || burst_obj != null || cur_valid)
        return 0;
      foreach (launched[i])
        if (!launched[i].freed && !launched[i].lost)
          return 0;
      return 1;
    endfunction

    task wait_done(input int limit);
      int waited;
      waited = 0;
      while (!traffic_done()) begin
        @(posedge clk_level);
        waited++;
        if (waited > limit) begin
          fail("objects still open at the end of the wait");
          foreach (launched[i])
            if (!launched[i].freed && !launched[i].lost)
              $display("  open: %s id %0d beats %0d/%0d closed %0d reported %0d fetches %0d reply beats left %0d",
                       launched[i].name, launched[i].id, launched[i].next_beat, launched[i].beats.size(),
                       launched[i].closed, launched[i].reported, launched[i].fetches, launched[i].reply_beats_left);
          break;
        end
      end
    endtask

    // The block must end idle, with nothing left on any port
    task check_idle();
      logic [31:0] value;
      repeat (40)
        @(posedge clk_level);
      reg_read(REG_STATUS, value);
      if (!value[0])
        fail($sformatf("STATUS reads 0x%08h, not idle, at the end", value));
      if (fetch_valid_level || rep_valid_level)
        fail("a fetch or report is left at the end");
    endtask

    task check_drops();
      logic [31:0] value;
      reg_read(REG_DROPS, value);
      if (value[15:0] != 16'(expect_drop_open) || value[31:16] != 16'(expect_drop_orphan))
        fail($sformatf("STATUS_DROPS reads %0d opens and %0d orphans, want %0d and %0d", value[15:0],
                       value[31:16], expect_drop_open, expect_drop_orphan));
      else
        $display("[%0d] STATUS_DROPS: %0d opens, %0d orphans", cycle, value[15:0], value[31:16]);
    endtask

    task finish_bench();
      $display("[%0d] %0d objects reported, %0d fetches, %0d re-sent beats, %0d reports checked loosely, %0d APB accesses",
               cycle, reports, fetch_total, resent_beats, relaxed_reports, apb_accesses);
      foreach (objects_by_kind[name])
        $display("  %s: %0d objects, %0d fetches", name, objects_by_kind[name],
                 fetches_by_kind.exists(name) ? fetches_by_kind[name] : 0);
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL (%0d errors)", errors);
      $finish;
    endtask

    // Stage the formats, plan the objects, load the tables and turn them on
    task prepare(input ftc_object objects [$], input bit directed);
      stage_formats();
      if (directed)
        stage_directed();
      plan(objects);
      load_staged();
      set_ctrl(1, 0);
    endtask

    function void allow_ids(input int first, input int last);
      foreach (id_allowed[i])
        id_allowed[i] = (i >= first && i <= last);
    endfunction

    // Make mixed objects for one phase of a run; every object is planned before traffic
    function void make_phase(input int count, inout ftc_object objects [$], inout ftc_object phase [$]);
      repeat (count) begin
        ftc_object obj;
        obj = make_mixed();
        phase.push_back(obj);
        objects.push_back(obj);
      end
    endfunction

    function void queue_phase(input ftc_object phase [$]);
      foreach (phase[i])
        launch_queue.push_back(phase[i]);
    endfunction

    function void mixed_traffic();
      auto_traffic = 1;
      hold_valid = 0;
      valid_percent = 80;
      fetch_mode = 1;
      rep_mode = 1;
      reply_wait_max = 20;
      reply_idle_percent = 20;
    endfunction

    // Poll STATUS until the bits in mask read as value
    task wait_status(input logic [31:0] mask, input logic [31:0] value, input int limit);
      logic [31:0] status;
      for (int i = 0; i < limit; i++) begin
        reg_read(REG_STATUS, status);
        if ((status & mask) == value)
          return;
        repeat (20)
          @(posedge clk_level);
      end
      fail($sformatf("STATUS never reads 0x%08h under mask 0x%08h (last 0x%08h)", value, mask, status));
    endtask

    // Core reset at a random point of the clock period
    task core_reset(input real low_ns, input ftc_object first);
      real start;
      start = $realtime + 2.0 + real'(below(1000)) / 1000.0 * clk_period;
      reset_edge(1, 0, start);
      if (first != null)
        script_send(first, 0);
      reset_edge(1, 1, start + low_ns);
    endtask

    // APB reset 2 ns after now, low for low_ns
    task apb_reset(input real low_ns);
      real start;
      start = $realtime + 2.0;
      reset_edge(0, 0, start);
      reset_edge(0, 1, start + low_ns);
    endtask

    function real core_reset_min();
      return (32.0 * clk_period > 20.0) ? 32.0 * clk_period : 20.0;
    endfunction

    // Reload the register tables and turn the tables on after a core reset
    task recover_core();
      // Give the core side time to leave reset, since an access that
      // needs it in reset completes with pslverr
      repeat (10)
        @(posedge apb_clk_level);
      restage_registers();
      load_staged();
      set_ctrl(1, 0);
    endtask

    // Workload

    task test_workload();
      ftc_object objects [$];
      real cycles;
      real beat_rate;
      real probe_rate;
      watchdog_ns = 60000.0;
      start_up();
      for (int i = 0; i < 300; i++) begin
        ftc_object obj;
        obj = make_zip(10, below(1460), 24);
        obj.workload = 1;
        zip_pool.push_back(obj);
        objects.push_back(obj);
      end
      for (int i = 0; i < 200; i++) begin
        ftc_object obj;
        obj = make_zip(3, below(1460), 24);
        obj.workload = 1;
        short_pool.push_back(obj);
        objects.push_back(obj);
      end
      for (int i = 0; i < 80; i++) begin
        ftc_object obj;
        if (i % 2 == 0)
          obj = make_ole(0, between(820, 1420), 1);
        else
          obj = make_pe(64 * between(2, 3), chance(50), between(1200, 1420), 1);
        obj.workload = 1;
        other_pool.push_back(obj);
        objects.push_back(obj);
      end
      prepare(objects, 0);
      foreach (other_pool[i])
        other_pool[i].evaluate();
      probe_counter = 0;
      workload_beat_budget = 6000;
      workload_mode = 1;
      hold_valid = 1;
      max_active = 64;
      auto_traffic = 1;
      wait_done(25000);
      cycles = real'(last_beat_cycle - first_beat_cycle + 1);
      beat_rate = 100.0 * real'(beats_accepted) / cycles;
      probe_rate = 100.0 * real'(probe_counter) / cycles;
      $display("[%0d] workload: %0d beats (%0d re-sent) and %0d windows over %0.0f cycles", cycle,
               beats_accepted, resent_beats, probe_counter, cycles);
      $display("[%0d] planned supply: %0d windows for %0d original beats", cycle, planned_probes, planned_beats);
      $display("[%0d] from the first beat on, a beat waited for seg_ready in %0d cycles and none was offered in %0d", cycle,
               stalled_cycles, idle_cycles);
      if (planned_probes < planned_beats)
        fail("the workload supplies fewer windows than original beats");
      $display("FIGURE beat_rate_pct %0.2f", beat_rate);
      $display("FIGURE probe_rate_pct %0.2f", probe_rate);
      $display("FIGURE cycles %0.0f", cycles);
      if (beat_rate < 99.0)
        fail($sformatf("beat rate %0.2f%% is below 99%%", beat_rate));
      if (probe_rate < 99.0)
        fail($sformatf("probe rate %0.2f%% is below 99%%", probe_rate));
      check_idle();
    endtask

    // Raise scan_en for two cycles early in the power-up reset, inside the
    // grace period of the port checks, so that every clock gate sees its
    // test enable rise and fall. The reset clears what the gated flops take in.
    task pulse_scan_en();
      @(posedge clk_level);
      next_scan_en = 1'b1;
      repeat (2)
        @(posedge clk_level);
      next_scan_en = 1'b0;
      @(posedge clk_level);
      $display("[%0d] scan_en pulsed in reset", cycle);
    endtask

    // Core reset alone

    task test_reset_core();
      ftc_object objects [$];
      ftc_object first [$];
      ftc_object second [$];
      ftc_object third [$];
      ftc_object sentinels [$];
      logic [31:0] value;
      logic [31:0] rdata;
      bit error;
      bit aborted;
      watchdog_ns = 80000.0;
      fork
        pulse_scan_en();
      join_none
      start_up();
      make_phase(60, objects, first);
      make_phase(10, objects, second);
      make_phase(10, objects, third);
      for (int i = 0; i < 3; i++) begin
        sentinels.push_back(make_sentinel());
        objects.push_back(sentinels[i]);
      end
      prepare(objects, 0);
      mixed_traffic();
      queue_phase(first);

      // Reset of minimum length in mid-traffic, a beat and an access right after
      repeat (1500)
        @(posedge clk_level);
      $display("[%0d] core reset of minimum length in traffic", cycle);
      fork
        core_reset(core_reset_min(), make_single(between(1, 32)));
        begin
          @(posedge rst_n_level);
          apb_rw(0, REG_CTRL, 32'd0, rdata, error, aborted);
          if (!error && rdata[1:0] != 2'b00)
            fail($sformatf("CTRL reads 0x%08h right after a core reset", rdata));
        end
      join
      recover_core();
      auto_traffic = 1;
      wait_done(30000);
      check_drops();

      // Long reset: accesses that need the core side fail and have no effect
      queue_phase(second);
      auto_traffic = 1;
      repeat (600)
        @(posedge clk_level);
      $display("[%0d] long core reset with APB accesses", cycle);
      fork
        core_reset(300.0 * clk_period, null);
        begin
          repeat (40)
            @(posedge clk_level);
          reg_read(REG_ID, value);
          if (value[31:16] != 16'h0f7c)
            fail($sformatf("ID reads 0x%08h in core reset", value));
          reg_read(REG_CTRL, value, 1);
          reg_read(REG_STATUS, value, 1);
          reg_write(REG_TBL_SEL, 32'd0, 1);
          reg_write(REG_TBL_ADDR, 32'd0, 1);
          reg_write(REG_TBL_LO, 32'hdead_beef, 1);
          reg_write(REG_TBL_CMD, 32'd1, 1);
          reg_write(REG_CTRL, 32'd1, 1);
        end
      join
      repeat (20)
        @(posedge clk_level);
      reg_read(REG_CTRL, value);
      if (value[1:0] != 2'b00)
        fail($sformatf("CTRL reads 0x%08h after a write in core reset", value));
      recover_core();

      // Access in progress when the reset starts
      fork
        begin
          apb_rw(1, REG_TBL_CMD, 32'd1, rdata, error, aborted);
          $display("[%0d] table command in progress at a core reset completed with pslverr %0d", cycle, error);
          if (!error)
            table_write(int'(shadow_sel[5:3]), int'(shadow_sel[2:0]), int'(shadow_addr), {shadow_hi, shadow_lo});
        end
        begin
          @(posedge apb_psel_level);
          #(real'(below(10000)) / 1000.0);
          core_reset(core_reset_min(), null);
        end
      join
      recover_core();

      // Staging aimed at the sentinel, then a short reset that must not repeat a command
      reg_write(REG_TBL_SEL, 32'd0);
      reg_write(REG_TBL_ADDR, 32'd0);
      reg_write(REG_TBL_LO, 32'h0bad_0bad);
      shadow_sel = 0;
      shadow_addr = 0;
      shadow_lo = 32'h0bad_0bad;
      core_reset(core_reset_min(), null);
      recover_core();
      queue_phase(third);
      foreach (sentinels[i])
        launch_queue.push_back(sentinels[i]);
      auto_traffic = 1;
      wait_done(30000);
      check_idle();
      check_drops();
    endtask

    // APB reset alone, in every cycle of an access

    task test_reset_apb();
      logic [11:0] unmapped [3] = '{12'h01c, 12'h03c, 12'h840};
      ftc_object objects [$];
      ftc_object traffic [$];
      ftc_object sentinels [$];
      logic [31:0] value;
      logic [31:0] rdata;
      logic [63:0] sentinel_low;
      bit error;
      bit aborted;
      int length;
      longint start;
      watchdog_ns = 100000.0;
      start_up();
      make_phase(120, objects, traffic);
      for (int i = 0; i < 3; i++) begin
        sentinels.push_back(make_sentinel());
        objects.push_back(sentinels[i]);
      end
      prepare(objects, 0);
      sentinel_low = sig_word[0][0][0];
      mixed_traffic();
      queue_phase(traffic);

      // Length of a table command in apb_clk cycles
      table_write_apb(0, 0, 0, sentinel_low);
      start = 0;
      fork
        begin
          wait_apb_select();
          while (apb_psel_level) begin
            @(posedge apb_clk_level);
            start++;
          end
        end
        reg_write(REG_TBL_CMD, 32'd1);
      join
      length = int'(start);
      $display("[%0d] a table command takes %0d apb_clk cycles", cycle, length);

      for (int parity = 0; parity < 2; parity++)
        for (int offset = 0; offset <= length + 1; offset++) begin
          if (offset == 0)
            $display("[%0d] APB resets in each cycle of a table command, %0d extra crossings before it", cycle,
                     parity);
          // An odd or even count of crossings since the last APB reset
          table_write_apb(0, 0, 0, sentinel_low);
          if (parity == 1)
            reg_write(REG_TBL_ADDR, 32'd0);
          fork
            apb_rw(1, REG_TBL_CMD, 32'd1, rdata, error, aborted);
            begin
              wait_apb_select();
              repeat (offset)
                @(posedge apb_clk_level);
              apb_reset(4.0 * apb_period);
            end
          join
          clear_shadows();
          apb_rw(0, REG_CTRL, 32'd0, rdata, error, aborted);
          if (error || rdata[1:0] != 2'b01)
            fail($sformatf("first access after an APB reset in cycle %0d: CTRL 0x%08h, pslverr %0d", offset, rdata, error));
        end

      // No access completes while the APB side is in reset
      @(posedge apb_clk_level);
      reset_edge(0, 0, $realtime + 2.0);
      repeat (3)
        @(posedge apb_clk_level);
      fork
        apb_rw(0, REG_CTRL, 32'd0, rdata, error, aborted);
        begin
          repeat (6) begin
            @(posedge apb_clk_level);
            if (apb_pready_level)
              fail("apb_pready high in APB reset");
          end
          reset_edge(0, 1, $realtime + 2.0);
        end
      join
      clear_shadows();
      reg_read(REG_CTRL, value);
      if (value[1:0] != 2'b01)
        fail($sformatf("CTRL reads 0x%08h after APB resets", value));

      // Unmapped addresses read 0 and ignore writes, without pslverr
      foreach (unmapped[i]) begin
        reg_write(unmapped[i], 32'hffff_ffff);
        reg_read(unmapped[i], value);
        if (value != 32'd0)
          fail($sformatf("unmapped address 0x%03h reads 0x%08h", unmapped[i], value));
      end
      reg_read(REG_CTRL, value);
      if (value[1:0] != 2'b01)
        fail($sformatf("CTRL reads 0x%08h after writes to unmapped addresses", value));

      foreach (sentinels[i])
        launch_queue.push_back(sentinels[i]);
      wait_done(40000);
      check_idle();
      check_drops();
    endtask

    // Both resets together

    bit background_apb;

    task apb_background();
      logic [31:0] rdata;
      bit error;
      bit aborted;
      while (background_apb) begin
        if (apb_rst_n_level)
          apb_rw(0, chance(50) ? REG_STATUS : REG_ID, 32'd0, rdata, error, aborted);
        repeat (between(0, 6))
          @(posedge apb_clk_level);
      end
    endtask

    task test_reset_both();
      ftc_object objects [$];
      ftc_object traffic [$];
      ftc_object sentinels [$];
      logic [31:0] rdata;
      bit error;
      bit aborted;
      watchdog_ns = 100000.0;
      start_up();
      make_phase(90, objects, traffic);
      for (int i = 0; i < 2; i++) begin
        sentinels.push_back(make_sentinel());
        objects.push_back(sentinels[i]);
      end
      prepare(objects, 0);
      mixed_traffic();
      queue_phase(traffic);
      background_apb = 1;
      fork
        apb_background();
      join_none
      for (int trial = 0; trial < 3; trial++) begin
        repeat (between(300, 1500))
          @(posedge clk_level);
        $display("[%0d] both resets, trial %0d", cycle, trial);
        fork
          begin
            #(real'(below(6000)) / 1000.0);
            core_reset(core_reset_min(), make_single(between(1, 32)));
          end
          begin
            #(real'(below(6000)) / 1000.0);
            apb_reset(4.0 * apb_period);
          end
        join
        background_apb = 0;
        while (apb_busy)
          @(posedge apb_clk_level);
        clear_shadows();
        apb_rw(0, REG_CTRL, 32'd0, rdata, error, aborted);
        if (!error && rdata[1:0] != 2'b00)
          fail($sformatf("CTRL reads 0x%08h after both resets", rdata));
        recover_core();
        auto_traffic = 1;
        background_apb = 1;
        fork
          apb_background();
        join_none
      end
      wait_done(40000);
      background_apb = 0;
      foreach (sentinels[i])
        launch_queue.push_back(sentinels[i]);
      auto_traffic = 1;
      wait_done(20000);
      check_idle();
      check_drops();
    endtask

    // Backpressure, reuse of freed IDs and opens of active IDs

    task test_backpressure();
      ftc_object objects [$];
      ftc_object traffic [$];
      ftc_object victim;
      watchdog_ns = 100000.0;
      start_up();
      make_phase(70, objects, traffic);
      victim = make_plain(40);
      victim.name = "victim";
      victim.want_id = 7;
      victim.hand_check = 1;
      victim.hand_report = hand(8'h00, RULE_NONE, 0, 0, 1);
      objects.push_back(victim);
      prepare(objects, 0);
      allow_ids(100, 103);
      mixed_traffic();
      queue_phase(traffic);
      valid_percent = 90;
      rep_mode = 2;
      fetch_mode = 2;
      reply_wait_max = 0;

      // An open of an active ID and a beat of a free one are dropped
      repeat (2000)
        @(posedge clk_level);
      script_send(victim, 1);
      script_pause(30);
      script_rogue(7, 64, 1);
      script_rogue(9, 32, 0);
      script_pause(30);
      script_send(victim, 0);
      wait_done(80000);
      check_idle();
      check_drops();
    endtask

    // Table writes in traffic

    task test_table_write();
      ftc_object objects [$];
      ftc_object zips [$];
      ftc_object others [$];
      logic [7:0] key [4];
      logic [7:0] pattern [12];
      logic [11:0] mask;
      logic [127:0] entry;
      logic [7:0] bucket;
      bit zip_open;
      watchdog_ns = 100000.0;
      start_up();
      for (int i = 0; i < 40; i++) begin
        zips.push_back(make_zip(between(2, 6), below(1460), between(0, 30)));
        objects.push_back(zips[i]);
      end
      for (int i = 0; i < 60; i++) begin
        ftc_object obj;
        obj = (i % 2 == 0) ? make_ole(below(2), below(1460), chance(50))
                           : make_pe(64 * between(2, 4), chance(50), below(1460), chance(50));
        others.push_back(obj);
        objects.push_back(obj);
      end
      prepare(objects, 0);
      mixed_traffic();
      for (int i = 0; i < 20; i++) begin
        launch_queue.push_back(zips[i]);
        launch_queue.push_back(others[i]);
      end
      auto_traffic = 1;

      // Let the ZIP objects in flight finish while the others keep going
      while (launch_queue.size() > 0)
        @(posedge clk_level);
      for (int i = 20; i < 40; i++)
        launch_queue.push_back(others[i]);
      do begin
        @(posedge clk_level);
        zip_open = 0;
        foreach (zips[i])
          if (zips[i].id >= 0 && !zips[i].freed)
            zip_open = 1;
      end while (zip_open);

      // Rewrite the ZIP rule and signature while OLE and PE objects are in flight
      $display("[%0d] rewriting the ZIP entry in traffic", cycle);
      table_write_apb(UNIT_SEQ, TABLE_RULE, RULE_ZIP_PLAIN,
                      rule_entry(30, 1, 0, 1, 1, 0, 2, 0, FIELDS_ZIP, RULE_ZIP_PLAIN, 0));
      key = '{8'h50, 8'h4b, 8'h03, 8'h04};
      pattern_of('{8'h50, 8'h4b, 8'h03, 8'h04}, pattern, mask);
      entry = sig_entry(pattern, mask, CLASS_ZIP_NEW, 7'(RULE_ZIP_PLAIN), 4'd4);
      bucket = lane_bucket(0, key);
      table_write_apb(0, 0, bucket, entry[63:0]);
      table_write_apb(0, 1, bucket, entry[127:64]);

      // Later ZIP objects see the new entry
      for (int i = 20; i < 40; i++) begin
        launch_queue.push_back(zips[i]);
        if (i + 20 < 60)
          launch_queue.push_back(others[i + 20]);
      end
      wait_done(60000);
      foreach (zips[i])
        if (i >= 20 && zips[i].report_seen[23:16] != CLASS_ZIP_NEW)
          fail($sformatf("ZIP object after the rewrite reports class 0x%02h", zips[i].report_seen[23:16]));
      check_idle();
    endtask

    // Memory BIST

    task run_bist(input logic [22:0] want_fail);
      logic [31:0] value;
      reg_write(REG_BIST_CMD, 32'd1);
      reg_write(REG_BIST_CMD, 32'd1, 1);
      reg_read(REG_BIST_FAIL, value);
      if (value != 32'd0)
        fail($sformatf("BIST_FAIL reads 0x%08h while memory BIST runs", value));
      wait_status(32'h0000_0008, 32'h0000_0008, 2000);
      tables_valid = 0;
      invalid_since = cycle;
      reg_read(REG_STATUS, value);
      if (value[2] || value[4] != (want_fail == 0))
        fail($sformatf("STATUS reads 0x%08h after memory BIST", value));
      reg_read(REG_BIST_FAIL, value);
      if (value[22:0] != want_fail)
        fail($sformatf("BIST_FAIL reads 0x%06h, want 0x%06h", value[22:0], want_fail));
      else
        $display("[%0d] memory BIST done, BIST_FAIL 0x%06h", cycle, value[22:0]);
      reg_read(REG_CTRL, value);
      if (value[1:0] != 2'b10)
        fail($sformatf("CTRL reads 0x%08h after memory BIST", value));
    endtask

    // Drain until idle with the input stopped
    task drain_block();
      set_ctrl(1, 1);
      wait_status(32'h0000_0003, 32'h0000_0003, 2000);
      wait_done(20000);
      expect_no_accept = 1;
    endtask

    task test_bist();
      ftc_object objects [$];
      ftc_object early [$];
      ftc_object later [$];
      ftc_object held;
      ftc_object late;
      logic [31:0] value;
      watchdog_ns = 120000.0;
      start_up();
      make_phase(40, objects, early);
      make_phase(20, objects, later);
      held = make_ole(0, 0, 0);
      held.name = "held";
      objects.push_back(held);
      late = make_plain(80);
      objects.push_back(late);
      prepare(objects, 0);
      mixed_traffic();
      queue_phase(early);

      // A start in traffic fails and changes nothing
      repeat (1000)
        @(posedge clk_level);
      reg_write(REG_BIST_CMD, 32'd1, 1);
      reg_read(REG_STATUS, value);
      if (value[3:2] != 2'b00)
        fail($sformatf("STATUS reads 0x%08h after a refused BIST start", value));

      // Drain with an object half sent, a start before idle fails
      launch_queue.delete();
      script_send(held, 6);
      while (script_obj.size() > 0)
        @(posedge clk_level);
      set_ctrl(1, 1);
      reg_write(REG_BIST_CMD, 32'd1, 1);
      script_rogue(200, 0, 1);
      script_rogue(200, 32, 0);
      script_send(held, 0);
      wait_status(32'h0000_0003, 32'h0000_0003, 2000);
      wait_done(20000);
      expect_no_accept = 1;
      check_drops();

      // BIST on all memories
      run_bist(23'd0);

      // Reload every table and run traffic again
      forget_tables();
      restage_image();
      load_staged();
      expect_no_accept = 0;
      set_ctrl(1, 0);
      queue_phase(later);
      launch_queue.push_back(late);
      auto_traffic = 1;
      wait_done(40000);
      check_idle();
    endtask

    task test_bist_stuck();
      logic [31:0] value;
      int bit_number;
      watchdog_ns = 60000.0;
      bit_number = 16;
      void'($value$plusargs("expect_fail=%d", bit_number));
      start_up();
      reg_read(REG_BIST_FAIL, value);
      if (value != 32'd0)
        fail($sformatf("BIST_FAIL reads 0x%08h before memory BIST", value));
      set_ctrl(0, 1);
      wait_status(32'h0000_0003, 32'h0000_0003, 200);
      expect_no_accept = 1;
      run_bist(23'd1 << bit_number);
      expect_no_accept = 0;
    endtask

    // Directed cases of the design review: R1, R2, R3 and R8

    task test_directed_a();
      ftc_object objects [$];
      ftc_object fan;
      ftc_object fan_left_late;
      ftc_object segment;
      ftc_object fillers [$];
      ftc_object ranks [$];
      ftc_object ends [$];
      int top;
      watchdog_ns = 100000.0;
      start_up();
      stage_formats();
      stage_directed();
      top = anchor_span - 1;
      fan = make_fan();
      fan_left_late = make_fan(1);
      segment = make_segment_case();
      ranks.push_back(make_rank_case(1, 1, 0, 8, top, 8'h71, 1, 1, 1, 0, 8'h72, 8'h71));
      ranks.push_back(make_rank_case(2, 1, 0, 8, top, 8'h71, 2, 1, 1, 0, 8'h72, 8'h71));
      ranks.push_back(make_rank_case(3, 0, 0, 5, 3, 8'h75, 3, 1, 5, 1, 8'h76, 8'h76));
      ranks.push_back(make_rank_case(4, 3, 0, 5, 2, 8'h77, 0, 1, 5, 2, 8'h78, 8'h77));
      ranks.push_back(make_rank_case(5, 2, 0, 5, 2, 8'h7a, 1, 0, 5, 2, 8'h79, 8'h79));
      ends.push_back(make_pe_far());
      ends.push_back(make_zip_wrap());
      ends.push_back(make_chain());
      for (int i = 0; i < 32; i++)
        fillers.push_back(make_plain(between(49, 64)));
      objects = {fan, fan_left_late, segment};
      foreach (ranks[i])
        objects.push_back(ranks[i]);
      foreach (ends[i])
        objects.push_back(ends[i]);
      foreach (fillers[i])
        objects.push_back(fillers[i]);
      plan(objects);
      load_staged();
      set_ctrl(1, 0);
      fetch_mode = 1;
      rep_mode = 1;

      // R1: four probes ready on line 9, then back-to-back beats of other objects
      $display("[%0d] R1: four probes of one object ready on one beat", cycle);
      script_send(fan, 2);
      script_pause(150);
      script_send(fan, 2);
      script_pause(150);
      script_send(fan, 1);
      script_pause(150);
      script_send(fan, 1);
      for (int i = 0; i < 10; i++)
        script_send(fillers[i], 0);
      script_send(fan, 0);

      // R1 again with the probe of pending slot 0 waiting for lines 10 to
      // 12, so that line 9 finds the probes of slots 1 to 3 ready without it
      $display("[%0d] R1: three probes of one object ready on one beat, the fourth later", cycle);
      script_send(fan_left_late, 2);
      script_pause(150);
      script_send(fan_left_late, 2);
      script_pause(150);
      script_send(fan_left_late, 1);
      script_pause(150);
      script_send(fan_left_late, 1);
      script_pause(150);
      script_send(fan_left_late, 0);

      // R2: line 45 in two pieces with other beats between, lines 48 and 47 reversed
      script_send(segment, 2);
      script_pause(100);
      script_send(segment, 1);
      for (int i = 10; i < 14; i++)
        script_send(fillers[i], 0);
      script_send(segment, 2);
      script_pause(100);
      script_send(segment, 1);
      script_pause(20);
      script_send(segment, 0);

      // R3 and R8
      foreach (ranks[i])
        script_send(ranks[i], 0);
      foreach (ends[i])
        script_send(ends[i], 0);
      for (int i = 14; i < 24; i++)
        script_send(fillers[i], 0);
      wait_done(60000);

      // F3: tables turned off while ready probes hold the history, then on again
      $display("[%0d] F3: tables not valid with the history full of ready probes", cycle);
      set_ctrl(0, 0);
      for (int i = 24; i < 32; i++)
        script_send(fillers[i], 0);
      repeat (400)
        @(posedge clk_level);
      set_ctrl(1, 0);
      wait_done(20000);
      check_idle();
    endtask

    // Directed cases: reused ID, open and close out of order, replies among
    // other beats, drain with an object half done

    task test_directed_b();
      ftc_object objects [$];
      ftc_object old_object;
      ftc_object new_object;
      ftc_object odd [$];
      ftc_object half;
      ftc_object waiting;
      ftc_object fillers [$];
      ftc_object fetchers [$];
      watchdog_ns = 100000.0;
      start_up();
      stage_formats();
      stage_directed();
      old_object = make_reuse(0);
      old_object.want_id = 42;
      new_object = make_reuse(1);
      new_object.want_id = 42;
      odd.push_back(make_pe_out_of_order());
      odd.push_back(make_single(20));
      odd.push_back(make_close_in_middle());
      half = make_zip(4, 0, 0);
      half.name = "half";
      waiting = make_plain(70);
      waiting.name = "after_drain";
      for (int i = 0; i < 40; i++)
        fillers.push_back(make_plain(between(48, 96)));
      objects = {old_object, new_object, half, waiting};
      foreach (odd[i])
        objects.push_back(odd[i]);
      foreach (fillers[i])
        objects.push_back(fillers[i]);
      for (int i = 0; i < 12; i++) begin
        ftc_object obj;
        obj = (i % 2 == 0) ? make_pe(64 * between(2, 4), chance(50), 0, 0) : make_ole(0, 0, 0);
        objects.push_back(obj);
        fetchers.push_back(obj);
      end
      plan(objects);
      load_staged();
      set_ctrl(1, 0);

      // Reused ID: the old lines stay in the history, a stray beat lands in between
      $display("[%0d] reused ID with its old lines in the history", cycle);
      script_send(old_object, 0);
      script_wait_free(42);
      script_rogue(42, 32, 0);
      script_send(new_object, 1);
      script_pause(40);
      script_send(new_object, 0);

      // Open and close on out-of-order beats
      foreach (odd[i])
        script_send(odd[i], 0);
      while (script_obj.size() > 0)
        @(posedge clk_level);
      wait_done(20000);

      // Replies with idle cycles, each followed by other objects' beats
      $display("[%0d] replies among other beats", cycle);
      auto_traffic = 1;
      hold_valid = 1;
      reply_idle_percent = 40;
      reply_wait_max = 10;
      foreach (fillers[i]) begin
        launch_queue.push_back(fillers[i]);
        if (i % 3 == 0 && i / 3 < fetchers.size())
          launch_queue.push_back(fetchers[i / 3]);
      end
      wait_done(40000);
      hold_valid = 0;

      // Drain with an object half done
      $display("[%0d] drain with an object half done", cycle);
      script_send(half, 5);
      while (script_obj.size() > 0)
        @(posedge clk_level);
      set_ctrl(1, 1);
      script_rogue(150, 0, 1);
      script_rogue(150, 32, 0);
      script_send(half, 0);
      wait_status(32'h0000_0003, 32'h0000_0003, 2000);
      wait_done(20000);
      expect_no_accept = 1;
      script_send(waiting, 0);
      repeat (200)
        @(posedge clk_level);
      if (waiting.opened)
        fail("a beat was taken while the input was stopped");
      expect_no_accept = 0;
      set_ctrl(1, 0);
      wait_done(20000);
      check_idle();
      check_drops();
    endtask

    // Counterexamples of the model checks

    task wait_script();
      while (script_obj.size() > 0 || cur_valid)
        @(posedge clk_level);
    endtask

    task wait_reported(input ftc_object obj, input int limit);
      int waited;
      waited = 0;
      while (!obj.reported && waited < limit) begin
        @(posedge clk_level);
        waited++;
      end
      if (!obj.reported)
        fail($sformatf("%s (object %0d) not reported after %0d cycles", obj.name, obj.id, limit));
    endtask

    // Cases 1 to 7, case 5 last
    task test_model_cases();
      ftc_object objects [$];
      ftc_object line1_first [$];
      ftc_object case2_first;
      ftc_object case2_fill;
      ftc_object case4_first;
      ftc_object case4_fill;
      ftc_object pairs [$];
      ftc_object steps [$];
      ftc_object between [$];
      ftc_object step_pair;
      ftc_object lates [$];
      ftc_object held [$];
      ftc_object evictors [$];
      int gaps [$];
      int order [$];
      int used;
      int errors_before;
      watchdog_ns = 60000.0;
      start_up();
      stage_model_cases();
      order = '{1, 0};
      for (int i = 0; i < 12; i++)
        line1_first.push_back(make_lines("line1_first", 2, order));
      case2_first = make_lines("case2_first", 2, order);
      case2_first.want_id = 5;
      case2_first.expect_fetches = 1;
      case2_fill = make_late_start("case2_fill", 25);
      case2_fill.want_id = 6;
      order = '{0, 1};
      case4_first = make_lines("case4_first", 2, order);
      case4_first.want_id = 5;
      case4_first.expect_fetches = 1;
      case4_fill = make_late_start("case4_fill", 14);
      for (int i = 0; i < 2; i++)
        pairs.push_back(make_pair());
      for (int variant = 0; variant < 6; variant++)
        steps.push_back(make_step(variant == 0, variant % 2 == 1));
      for (int i = 0; i < 4; i++)
        between.push_back(make_lines("between", 2, order));
      step_pair = make_step(1, 0);
      step_pair.name = "step_pair";
      for (int pause = LATE_PAUSE_FIRST; pause <= LATE_PAUSE_LAST; pause++)
        lates.push_back(make_late_child());
      gaps = '{3, 4, 5, 6, 10};
      order = '{0, 1, 2, 3};
      foreach (gaps[i]) begin
        held.push_back(make_held());
        evictors.push_back(make_lines("evictor", 4, order));

        // Repeat the bytes of the first pair, whose windows are planned already
        if (i > 0) begin
          held[i].data = held[0].data;
          evictors[i].data = evictors[0].data;
        end
      end
      objects = {line1_first, case2_first, case2_fill, case4_first, case4_fill, pairs, steps, between, step_pair,
                 lates, held, evictors};
      plan(objects);
      load_staged();
      set_ctrl(1, 0);

      if (case_name == "") begin
        // Case 1: waiting probes must not hold slots
        $display("[%0d] case 1: twelve objects opened on line 1, then line 0 of each", cycle);
        stall_run_max = 0;
        foreach (line1_first[i])
          script_send(line1_first[i], 1);
        foreach (line1_first[i])
          script_send(line1_first[i], 0);
        wait_done(6000);
        $display("[%0d] case 1: %0d fetches, longest wait for seg_ready %0d cycles", cycle, fetch_total, stall_run_max);
        if (stall_run_max > READY_WAIT_MAX)
          fail($sformatf("case 1: a beat waited %0d cycles for seg_ready", stall_run_max));

        // Case 2: the reply's line 0 sits in the oldest slot, and its line 1 must
        // not evict it. Ten idle cycles between the two lines let the check of
        // line 0 commit first, so that only the pins of the fetched probe keep
        // the slot.
        $display("[%0d] case 2: reply line 0 merged into the oldest slot", cycle);
        fetch_hold = 1;
        reply_gap = 10;
        script_send(case2_first, 1);
        script_send(case2_fill, 12);
        script_send(case2_first, 0);
        script_send(case2_fill, 11);
        wait_script();
        repeat (10)
          @(posedge clk_level);
        fetch_hold = 0;
        wait_reported(case2_first, 3000);
        reply_gap = 0;
        script_send(case2_fill, 0);
        wait_done(6000);

        // Case 4: 40 idle cycles between the reply's lines, and no report before line 1
        $display("[%0d] case 4: report held until the last reply line", cycle);
        reply_gap = 40;
        script_send(case4_first, 1);
        script_send(case4_fill, 12);
        script_send(case4_first, 0);
        wait_reported(case4_first, 3000);
        reply_gap = 0;
        script_send(case4_fill, 0);
        wait_done(6000);

        // Case 3: two fetched probes of each of two objects, replies in a set order
        $display("[%0d] case 3: replies at 0 and 24 of two objects in a set order", cycle);
        reply_order_obj = {pairs[0], pairs[0], pairs[1], pairs[1]};
        reply_order_offset = '{0, 24, 24, 0};
        for (int line = 0; line < 18; line++) begin
          script_send(pairs[0], 1);
          script_send(pairs[1], 1);
        end
        script_send(pairs[0], 2);
        script_send(pairs[1], 2);
        wait_done(8000);
        if (reply_order_obj.size() != 0)
          fail($sformatf("case 3: %0d replies of the set order were never requested", reply_order_obj.size()));

        // Case 6: two probes of one object with hits and children. A check
        // sees the beats of the next four cycles, so the two become ready on one
        // beat or on two beats five cycles apart. For the distances in between,
        // the tables are turned off while the first probe, zero to three probes
        // of other objects and the second probe are queued, and turned on again
        // so that they issue in that order. The three probes between come from
        // a plain object and from two probes of another step object on one
        // line, so that the queued windows hold no more than eight slots.
        used = 0;
        foreach (steps[variant]) begin
          ftc_object middle [$];
          int early [$];
          if (variant == 5) begin
            middle.push_back(step_pair);
            early.push_back(3);
          end
          for (int k = 0; k < (variant == 5 ? 1 : variant - 2); k++) begin
            middle.push_back(between[used++]);
            early.push_back(1);
          end
          if (variant == 0)
            $display("[%0d] case 6: two probes of one object ready on one beat", cycle);
          else if (variant == 1)
            $display("[%0d] case 6: two probes of one object ready five cycles apart", cycle);
          else
            $display("[%0d] case 6: two probes of one object queued with %0d others between", cycle, variant - 2);
          script_send(steps[variant], variant == 0 ? 3 : 4);
          foreach (middle[k])
            script_send(middle[k], early[k]);
          script_pause(40);
          wait_script();
          if (variant >= 2)
            set_ctrl(0, 0);
          script_send(steps[variant], 1);
          foreach (middle[k])
            script_send(middle[k], 1);
          if (variant > 0) begin
            script_pause(4);
            script_send(steps[variant], 1);
          end
          script_pause(40);
          wait_script();
          if (variant >= 2)
            set_ctrl(1, 0);
          script_send(steps[variant], 0);
          foreach (middle[k])
            script_send(middle[k], 0);
          wait_done(4000);
        end

        // Case 7: the closing line meets the lookup of the child it completes
        $display("[%0d] case 7: closing line %0d to %0d cycles after line 1", cycle, LATE_PAUSE_FIRST + 1,
                 LATE_PAUSE_LAST + 1);
        foreach (lates[i]) begin
          script_send(lates[i], 2);
          script_pause(LATE_PAUSE_FIRST + i);
          script_send(lates[i], 0);
          script_pause(60);
        end
        wait_done(6000);
      end

      // Case 5: four fetched probes of one object with eight of their lines
      // in the history. The check of the first reply line pins those eight
      // slots. With 3 to 6 idle cycles after that line, the rest of the reply
      // is on its way by then, and its last line completes a window whose
      // slots are all held while only three slots are free. With 10 idle
      // cycles the pins are in place before the rest of the reply is offered.
      if (chosen("held")) begin
        check_idle();
        foreach (gaps[i]) begin
          $display("[%0d] case 5: four fetched probes with eight lines in the history, %0d idle cycles after the first reply line",
                   cycle, gaps[i]);
          reply_gap = gaps[i];
          script_send(held[i], 12);
          script_send(evictors[i], 0);
          script_pause(200);
          script_send(held[i], 0);
          errors_before = errors;
          wait_done(1000);
          if (errors != errors_before) begin
            fail($sformatf("case 5 with %0d idle cycles: object %0d has %0d reply beats still to send, seg_ready low since cycle %0d",
                           gaps[i], held[i].id, held[i].reply_beats_left, ready_seen_cycle + 1));
            return;
          end
        end
        reply_gap = 0;
      end
      check_idle();
      check_drops();
    endtask

    // Cases of the port rules: waiting fetches, drops, drains, input stops,
    // reopened IDs and the sustained rate

    function bit chosen(input string name);
      if (case_name == name)
        case_found = 1;
      return case_name == "" || case_name == name;
    endfunction

    // Beats of one object, one every four cycles
    function void script_spaced(input ftc_object obj, input int count);
      repeat (count) begin
        script_send(obj, 1);
        script_pause(3);
      end
    endfunction

    task wait_cycles(input int count);
      repeat (count)
        @(posedge clk_level);
    endtask

    // Read STATUS_DROPS against the drops counted so far
    task compare_drops(input string label);
      logic [31:0] value;
      reg_read(REG_DROPS, value);
      if (value[15:0] != 16'(expect_drop_open) || value[31:16] != 16'(expect_drop_orphan))
        fail($sformatf("%s: STATUS_DROPS reads %0d opens and %0d orphans, want %0d and %0d", label, value[15:0],
                       value[31:16], expect_drop_open, expect_drop_orphan));
    endtask

    // Put the engine settings back as a new run has them
    function void engine_defaults();
      auto_traffic = 0;
      hold_valid = 0;
      valid_percent = 100;
      reply_idle_percent = 0;
      reply_wait_max = 0;
      max_active = 20;
      keep_active = 0;
      fetch_mode = 0;
      rep_mode = 0;
      fetch_timer = 0;
      fetch_state = 0;
      rep_timer = 0;
      rep_state = 0;
      pattern_high_min = 20;
      pattern_high_max = 150;
      pattern_low_min = 200;
      pattern_low_max = 900;
      reply_delay = 0;
      reply_oldest = 0;
      reply_gap = 0;
      fetch_hold = 0;
      rep_hold = 0;
      launch_hold = 0;
      reopen_first = 0;
      open_watch = 0;
      open_watch_any = 0;
      open_held = null;
      rogue_report = 0;
      rogue_caught.delete();
      stop_bound = 0;
      stop_fail = 0;
      stop_case = "";
      allow_ids(0, 255);
    endfunction

    // Give a case its own watchdog time
    function void begin_case(input real budget_ns);
      watchdog_ns = $realtime + budget_ns;
      stall_run_max = 0;
    endfunction

    // End a case with the block idle and the drops counted, and leave the
    // engine as the next case expects it
    task end_case();
      check_idle();
      check_drops();
      engine_defaults();
    endtask

    // Objects of the port rule cases, all planned before the first case
    ftc_object   owing [$];
    ftc_object   fetch_stream;
    ftc_object   fetch_mixed [$];
    ftc_object   pe_files [$];
    ftc_object   drop_short [$];
    ftc_object   drop_mixed [$];
    ftc_object   drop_again [$];
    ftc_object   drain_late [$];
    ftc_object   finished [$];
    ftc_object   stop_stream;
    ftc_object   stop_short [$];
    ftc_object   reopen_early [$];
    ftc_object   reopen_late [$];
    ftc_object   rate_files [$];
    ftc_object   rate_zip_files [$];
    string       rate_misses [$];

    task test_port_rules();
      ftc_object objects [$];
      int order [$];
      longint unsigned stream_saved;
      watchdog_ns = 30000.0;
      stop_on_error = 1;
      start_up();
      order = '{1, 0};
      for (int i = 0; i < 16; i++) begin
        owing.push_back(make_lines("owing", 2, order));
        owing[i].expect_fetches = 1;
      end
      fetch_stream = make_plain(12000);
      fetch_stream.name = "stream";
      for (int i = 0; i < 120; i++)
        fetch_mixed.push_back(make_mixed());
      for (int i = 0; i < 40; i++)
        pe_files.push_back(make_pe_cut(between(206, 286)));
      for (int i = 0; i < 600; i++)
        drop_short.push_back(make_plain(between(1, 300)));
      for (int i = 0; i < 300; i++)
        drop_mixed.push_back(make_mixed());
      for (int i = 0; i < 2; i++)
        drop_again.push_back(make_plain(between(48, 120)));
      for (int i = 0; i < 60; i++)
        drain_late.push_back(make_plain(i % 40 < 20 ? between(1, 150) : between(65, 150)));
      for (int i = 0; i < 20; i++)
        finished.push_back(make_plain(between(33, 64)));
      stop_stream = make_plain(32 * 2400);
      stop_stream.name = "stream";
      for (int i = 0; i < 400; i++)
        stop_short.push_back(make_plain(between(1, 300)));
      for (int i = 0; i < 40; i++)
        reopen_early.push_back(make_plain(between(33, 64)));
      for (int i = 0; i < 400; i++)
        reopen_late.push_back(make_plain(between(225, 256)));

      // Rate files from a random stream of their own, so that the cases
      // before them keep their stimulus
      stream_saved = ftc_tb_pkg::rng;
      rng_seed(stream_saved);
      make_rate_files(2, rate_files);
      make_rate_files(3, rate_zip_files);
      ftc_tb_pkg::rng = stream_saved;
      objects = {owing, fetch_stream, fetch_mixed, pe_files, drop_short, drop_mixed, drop_again, drain_late, finished,
                 stop_stream, stop_short, reopen_early, reopen_late, rate_files, rate_zip_files};
      prepare(objects, 0);

      // Run the cases one after another, each from an idle block
      if (chosen("fetch_a"))
        case_fetch_a();
      if (chosen("fetch_b"))
        case_fetch_b();
      if (chosen("fetch_c"))
        case_fetch_c();
      if (chosen("drop_a"))
        case_drop_a();
      if (chosen("drop_b"))
        case_drop_b();
      if (chosen("drain"))
        case_drain();
      if (chosen("stops_b"))
        case_stops_b();
      if (chosen("stops_a"))
        case_stops_a();
      if (chosen("reopen"))
        case_reopen();
      if (chosen("fetch_rate"))
        case_fetch_rate("fetch_rate", "OLE and PE files", rate_files);
      if (chosen("fetch_rate_zip"))
        case_fetch_rate("fetch_rate_zip", "OLE files, PE files and ZIP archives", rate_zip_files);

      // Rates below the limit fail only here, so that a run, which stops at
      // its first error, still measures both rate cases
      foreach (rate_misses[i])
        fail(rate_misses[i]);
    endtask

    // Objects that wait for their fetches must not hold up other beats

    // Closes that each owe a fetch while fetch_ready is low. Line 1 of each
    // object opens it and is pushed out of the history by the stream before
    // line 0 closes it.
    task case_fetch_a();
      begin_case(BUDGET_FETCH_A);
      $display("[%0d] fetch_a: %0d objects that owe a fetch close one at a time with fetch_ready low, a stream of one window beside them",
               cycle, owing.size());
      fetch_hold = 1;
      stop_bound = STOP_MAX;
      stop_fail = 1;
      stop_case = "fetch_a";
      foreach (owing[i])
        script_send(owing[i], 1);
      script_spaced(fetch_stream, 13);
      foreach (owing[i]) begin
        script_send(owing[i], 0);
        script_spaced(fetch_stream, 12);
      end
      script_spaced(fetch_stream, 60);
      wait_script();
      $display("[%0d] fetch_a: every object closed, the longest wait for seg_ready %0d cycles, fetch_ready rises",
               cycle, stall_run_max);
      fetch_hold = 0;
      script_send(fetch_stream, 0);
      wait_done(6000);
      end_case();
    endtask

    // The engine takes one request and sends its reply before it takes the next
    task case_fetch_b();
      begin_case(BUDGET_FETCH_B);
      $display("[%0d] fetch_b: %0d mixed objects, 48 in flight at full rate, one fetch request taken at a time", cycle,
               fetch_mixed.size());
      stop_bound = HANG_CYCLES;
      stop_fail = 1;
      stop_case = "fetch_b";
      auto_traffic = 1;
      hold_valid = 1;
      max_active = 48;
      keep_active = 1;
      fetch_mode = 3;
      reply_wait_max = 60;
      queue_phase(fetch_mixed);
      wait_done(20000);
      end_case();
    endtask

    // PE files in order at full rate, every reply 100 cycles after its request
    task case_fetch_c();
      begin_case(BUDGET_FETCH_C);
      $display("[%0d] fetch_c: %0d PE files, 20 in flight at full rate, each reply sent 100 cycles after its request",
               cycle, pe_files.size());
      stop_bound = HANG_CYCLES;
      stop_fail = 1;
      stop_case = "fetch_c";
      auto_traffic = 1;
      hold_valid = 1;
      max_active = 20;
      keep_active = 1;
      reply_delay = 100;
      reply_oldest = 1;
      queue_phase(pe_files);
      wait_done(20000);
      end_case();
    endtask

    // Drops are judged by the state in which the port took the beat

    // CTRL = 3 written on the cycle after an open was taken and seg_ready
    // fell, or after 1000 cycles on the cycle after any open. The open is
    // followed by its own second beat, so that no other open waits at the
    // port while the write is in progress.
    task case_drop_a();
      ftc_object rest [$];
      begin_case(BUDGET_DROP_A);
      $display("[%0d] drop_a: plain objects of 1 to 300 bytes, 8 in flight, CTRL = 3 after an open taken just ahead of an input stop",
               cycle);
      auto_traffic = 1;
      hold_valid = 1;
      max_active = 8;
      keep_active = 1;
      queue_phase(drop_short);
      for (int trial = 0; trial < 3; trial++) begin
        int waited;
        logic [31:0] value;
        waited = 0;
        open_held = null;
        open_watch_any = 0;
        open_watch = 1;
        while (open_held == null && (launch_queue.size() > 0 || active.size() > 0)) begin
          @(posedge clk_level);
          waited++;
          if (waited == 1000)
            open_watch_any = 1;
        end
        if (open_held == null)
          break;
        $display("[%0d] drop_a, trial %0d: open of object %0d taken at cycle %0d, seg_ready low on the next edge: %0d; CTRL = 3",
                 cycle, trial, open_held.id, open_held_cycle, !open_watch_any);
        rest = launch_queue;
        launch_queue.delete();
        set_ctrl(1, 1);
        wait_status(32'h0000_0003, 32'h0000_0003, 200);
        if (!open_held.reported) begin
          reg_read(REG_DROPS, value);
          fail($sformatf("drop_a: object %0d, opened at cycle %0d before the CTRL write, has no report with the block drained; STATUS_DROPS reads %0d opens and %0d orphans, want %0d and %0d",
                         open_held.id, open_held_cycle, value[15:0], value[31:16], expect_drop_open,
                         expect_drop_orphan));
        end
        wait_done(4000);
        check_drops();
        set_ctrl(1, 0);
        launch_queue = rest;
        launch_hold = 0;
      end
      launch_queue.delete();
      wait_done(4000);
      end_case();
    endtask

    // Opens of IDs whose reports wait. When one was taken just ahead of an
    // input stop, its report is taken and the ID freed while the open waits
    // in the input stage.
    task case_drop_b();
      int caught;
      begin_case(BUDGET_DROP_B);
      $display("[%0d] drop_b: %0d mixed objects, 48 in flight, rep_ready in stretches, opens of IDs whose reports wait",
               cycle, drop_mixed.size());
      auto_traffic = 1;
      hold_valid = 1;
      max_active = 48;
      keep_active = 1;
      rep_mode = 2;
      pattern_high_min = 200;
      pattern_high_max = 600;
      pattern_low_min = 200;
      pattern_low_max = 600;
      queue_phase(drop_mixed);
      caught = 0;
      rogue_report = 1;
      while (caught < drop_again.size() && launch_queue.size() > 0) begin
        @(posedge clk_level);
        if (rogue_caught.size() > caught) begin
          int id;
          id = rogue_caught[caught];

          // Let the stop end and the dropped opens reach the counter
          do
            @(posedge clk_level);
          while (cycle - ready_seen_cycle > 1);
          wait_cycles(200);
          compare_drops($sformatf("drop_b, after the open of object %0d held through its free", id));
          drop_again[caught].want_id = id;
          launch_queue.push_front(drop_again[caught]);
          caught++;
          rogue_report = 1;
        end
      end
      rogue_report = 0;
      $display("[%0d] drop_b: %0d opens held through their frees, %0d dropped opens counted", cycle, caught,
               expect_drop_open);
      rep_mode = 0;
      wait_done(20000);
      end_case();
    endtask

    // An open that meets a drain with nothing in flight
    task case_drain();
      logic [31:0] value;
      logic [31:0] drops_before;
      bit stopped;
      begin_case(BUDGET_DRAIN);
      $display("[%0d] drain: %0d trials of CTRL = 3 with an open offered soon after the write", cycle,
               drain_late.size());
      foreach (drain_late[i]) begin
        int delay;
        ftc_object obj;
        delay = i % 20;
        obj = drain_late[i];
        $display("[%0d] CTRL = 3 with nothing in flight, an open of %0d bytes offered %0d cycles after the setup phase",
                 cycle, obj.length(), delay + 1);
        reg_read(REG_DROPS, drops_before);

        // Start the write at one of the eight phases of apb_clk against clk
        repeat (below(8))
          @(posedge apb_clk_level);
        fork
          set_ctrl(1, 1);
          begin
            @(posedge apb_psel_level);
            wait_cycles(delay);
            script_send(obj, 0);
          end
        join

        // Wait for the stop, which needs an idle block
        stopped = 0;
        for (int poll = 0; poll < 60 && !stopped; poll++) begin
          reg_read(REG_STATUS, value);
          if (value[1] && !value[0]) begin
            logic [31:0] later;
            wait_cycles(1000);
            reg_read(REG_STATUS, later);
            fail($sformatf("drain: STATUS reads 0x%08h and 0x%08h 1000 cycles later, the input stopped with object %0d active and %0d of its %0d beats taken",
                           value, later, obj.id, obj.next_beat, obj.beats.size()));
          end
          stopped = value[1];
          if (!stopped)
            wait_cycles(10);
        end
        if (!stopped)
          fail($sformatf("drain: STATUS reads 0x%08h, the input never stopped (object %0d, %0d of %0d beats taken)",
                         value, obj.id, obj.next_beat, obj.beats.size()));

        // The open was taken into the object, dropped and counted, or left
        // waiting at the port by the stop
        reg_read(REG_DROPS, value);
        if (obj.reported) begin
          if (value[15:0] != drops_before[15:0])
            fail($sformatf("drain: object %0d was reported and its open counted as dropped", obj.id));
          $display("[%0d] object %0d finished before the input stopped", cycle, obj.id);
        end else if (!obj.opened) begin
          if (value != drops_before)
            fail($sformatf("drain: STATUS_DROPS changed from 0x%08h to 0x%08h with no beat taken", drops_before, value));
          $display("[%0d] open of object %0d waits at the port", cycle, obj.id);
        end else if (value[15:0] == drops_before[15:0] + 16'd1) begin
          $display("[%0d] open of object %0d dropped, %0d later beats to count as orphans", cycle, obj.id,
                   obj.beats.size() - 1);
          obj.lost = 1;
          by_id[obj.id] = null;
          id_busy[obj.id] = 0;
          id_active[obj.id] = 0;
          expect_drop_open++;
          expect_drop_orphan += obj.beats.size() - 1;
        end else begin
          fail($sformatf("drain: object %0d neither reported nor counted as a dropped open with the input stopped",
                         obj.id));
        end
        set_ctrl(1, 0);
        wait_done(2000);
      end
      end_case();
    endtask

    // No input stop that the Interface does not list, and the share of beats taken

    // Reports held back, then taken one at a time beside a stream
    task case_stops_b();
      begin_case(BUDGET_STOPS_B);
      $display("[%0d] stops_b: %0d objects finish with rep_ready low, then one report taken every 100 cycles beside a stream",
               cycle, finished.size());
      rep_hold = 1;
      foreach (finished[i])
        script_send(finished[i], 0);
      wait_script();
      wait_cycles(200);
      offered = 0;
      taken = 0;
      stop_bound = STOP_MAX;
      stop_fail = 1;
      stop_case = "stops_b";
      script_send(stop_stream, 0);
      foreach (finished[i]) begin
        wait_cycles(100);
        rep_pulse = 1;
      end
      wait_script();
      $display("[%0d] stops_b: %0d of %0d offered beats taken (%0.1f%%), the longest wait for seg_ready %0d cycles",
               cycle, taken, offered, 100.0 * real'(taken) / real'(offered), stall_run_max);
      stop_bound = 0;
      rep_hold = 0;
      wait_done(4000);
      end_case();
    endtask

    // Small objects with one window each, 8 in flight, a beat offered every cycle
    task case_stops_a();
      real share;
      begin_case(BUDGET_STOPS_A);
      $display("[%0d] stops_a: %0d objects of 1 to 300 bytes, 8 in flight, a beat offered every cycle", cycle,
               stop_short.size());
      offered = 0;
      taken = 0;
      long_stops = 0;
      stop_bound = STOP_MAX;
      stop_fail = 0;
      auto_traffic = 1;
      hold_valid = 1;
      max_active = 8;
      keep_active = 1;
      queue_phase(stop_short);
      while (launch_queue.size() > 0 || active.size() > 0)
        @(posedge clk_level);
      share = 100.0 * real'(taken) / real'(offered);
      $display("[%0d] stops_a: %0d of %0d offered beats taken (%0.1f%%), %0d stops over %0d cycles, the longest %0d cycles",
               cycle, taken, offered, share, long_stops, STOP_MAX, stall_run_max);
      if (share < TAKEN_MIN_PCT)
        fail($sformatf("stops_a: %0.1f%% of the offered beats taken, below %0.1f%% (%0d stops over %0d cycles, the longest %0d)",
                       share, TAKEN_MIN_PCT, long_stops, STOP_MAX, stall_run_max));
      stop_bound = 0;
      hold_valid = 0;
      wait_done(4000);
      end_case();
    endtask

    // A freed ID reopened at once while reports trickle out
    task case_reopen();
      begin_case(BUDGET_REOPEN);
      allow_ids(0, 39);
      auto_traffic = 1;
      hold_valid = 1;
      max_active = 48;
      rep_hold = 1;
      $display("[%0d] reopen: %0d objects finish with rep_ready low", cycle, reopen_early.size());
      queue_phase(reopen_early);
      while (launch_queue.size() > 0 || active.size() > 0)
        @(posedge clk_level);
      wait_cycles(200);

      // Reopen each freed ID on the next cycle with an eight-beat object
      $display("[%0d] reopen: rep_ready high for 1 to 12 cycles between pauses of 1 to 400, %0d objects of eight beats on the freed IDs",
               cycle, reopen_late.size());
      rep_hold = 0;
      rep_mode = 2;
      pattern_high_min = 1;
      pattern_high_max = 12;
      pattern_low_min = 1;
      pattern_low_max = 400;
      reopen_first = 1;
      queue_phase(reopen_late);
      wait_done(40000);
      end_case();
    endtask

    // Sustained rate of one beat a cycle

    // Random bytes up to size, and beats in byte order over 1460-byte
    // segments at a random phase, four beats a group
    function void lay_out_in_order(input ftc_object obj, input int size);
      int old_size;
      old_size = obj.length();
      obj.data = new[size](obj.data);
      for (int i = old_size; i < size; i++)
        obj.data[i] = 8'(rand32());
      obj.cut_segments(below(1460));
      obj.beats.delete();
      obj.add_range(0, size, 0);
      foreach (obj.beats[i])
        obj.beats[i].group = 16'(i / 4);
      obj.finish();
      obj.group_gap = 0;
    endfunction

    // OLE file, PE file or ZIP archive of the rate cases
    function ftc_object make_rate_file(input int kind);
      ftc_object obj;
      int lfanew;
      case (kind)
        0: begin
          obj = make_ole(below(4), 0, 0);
          lay_out_in_order(obj, obj.length() + between(200, 800));
        end
        1: begin
          lfanew = 32 * between(2, 15);
          obj = make_pe(lfanew, chance(50), 0, 0);
          lay_out_in_order(obj, lfanew + PE_HEADERS_END + between(200, 800));
        end
        default: begin
          obj = make_zip(between(2, 5), 0, 0);
          lay_out_in_order(obj, obj.length());
        end
      endcase
      return obj;
    endfunction

    // Files of the kinds in turn, enough to keep RATE_ACTIVE in flight
    // through the window. At one beat a cycle, at most RATE_WARM_UP +
    // RATE_WINDOW beats are taken by its end, and the objects in flight
    // then hold at most RATE_ACTIVE times the longest object.
    function void make_rate_files(input int kinds, inout ftc_object files [$]);
      int beats;
      int longest;
      beats = 0;
      longest = 0;
      for (int i = 0; beats <= RATE_WARM_UP + RATE_WINDOW + RATE_ACTIVE * longest; i++) begin
        ftc_object obj;
        obj = make_rate_file(i % kinds);
        files.push_back(obj);
        beats += obj.beats.size();
        if (obj.beats.size() > longest)
          longest = obj.beats.size();
      end
    endfunction

    // Objects in byte order, RATE_ACTIVE in flight, a beat offered every
    // cycle, fetch_ready and rep_ready always high and every reply sent as
    // soon as its request is taken; the share of offered beats taken over a
    // window after a warm-up
    task case_fetch_rate(input string name, input string kinds, input ftc_object files [$]);
      longint window_start;
      longint resent_before;
      int fetches_before;
      int window;
      real rate;
      begin_case(BUDGET_FETCH_RATE);
      $display("[%0d] %s: %0d %s in byte order, %0d in flight, a beat offered every cycle, every reply sent at once",
               cycle, name, files.size(), kinds, RATE_ACTIVE);
      stop_bound = HANG_CYCLES;
      stop_fail = 1;
      stop_case = name;
      auto_traffic = 1;
      hold_valid = 1;
      max_active = RATE_ACTIVE;
      keep_active = 1;
      queue_phase(files);
      wait_cycles(RATE_WARM_UP);

      // Measured window
      offered = 0;
      taken = 0;
      stall_count = 0;
      stall_run_max = 0;
      resent_before = resent_beats;
      fetches_before = fetch_total;
      window_start = cycle;
      $display("[%0d] %s: warm-up of %0d cycles over, %0d objects launched, window of %0d cycles starts", cycle, name,
               RATE_WARM_UP, files.size() - launch_queue.size(), RATE_WINDOW);
      wait_cycles(RATE_WINDOW);
      window = int'(cycle - window_start);
      rate = 100.0 * real'(taken) / real'(offered);
      $display("[%0d] %s: beat rate %0.2f%% over %0d cycles (limit %0.0f%%)", cycle, name, rate, window, RATE_MIN_PCT);
      $display("[%0d] %s: %0d of %0d offered beats taken, %0d of them re-sent, %0d fetches; seg_ready low under a beat %0d times, the longest %0d cycles",
               cycle, name, taken, offered, resent_beats - resent_before, fetch_total - fetches_before, stall_count,
               stall_run_max);
      if (offered != window)
        fail($sformatf("%s: a beat offered in %0d of the %0d cycles of the window, not at full rate", name, offered,
                       window));
      if (launch_queue.size() == 0)
        fail($sformatf("%s: every object launched before the end of the window, fewer than %0d in flight", name,
                       RATE_ACTIVE));
      if (rate < RATE_MIN_PCT)
        rate_misses.push_back($sformatf("%s: beat rate %0.2f%% over %0d cycles, below %0.0f%% (seg_ready low %0d times, the longest %0d cycles)",
                                        name, rate, window, RATE_MIN_PCT, stall_count, stall_run_max));

      // Finish the objects in flight
      launch_queue.delete();
      wait_done(20000);
      $display("[%0d] %s: objects in flight finished", cycle, name);
      end_case();
    endtask

    function new();
      next_seg_valid = 1'b0;
      next_seg_data = '0;
      next_seg_obj = '0;
      next_seg_offset = '0;
      next_seg_len = '0;
      next_seg_open = 1'b0;
      next_seg_close = 1'b0;
      next_fetch_ready = 1'b0;
      next_rep_ready = 1'b0;
      next_scan_en = 1'b0;
      void'($value$plusargs("period_ns=%f", clk_period));
      void'($value$plusargs("test=%s", test_name));
      void'($value$plusargs("seed=%d", seed));
      void'($value$plusargs("case=%s", case_name));
      trace = $test$plusargs("trace");
      allow_ids(0, 255);
      clear_shadows();
      clear_model();
    endfunction

    task run();
      fork
        begin
          while ($realtime < watchdog_ns)
            #(1000.0);
          fail($sformatf("watchdog after %0.0f ns", watchdog_ns));
          finish_bench();
        end
      join_none
      // End a run that asks for it shortly after its first error, so that a
      // block that hangs costs no more time than its first symptom
      fork
        begin
          wait (stop_on_error && errors > 0);
          repeat (20)
            @(posedge clk_level);
          $display("[%0d] run stopped at its first error", cycle);
          finish_bench();
        end
      join_none
      $display("[0] test %s, seed %0d, clk %0.4f ns", test_name, seed, clk_period);
      case (test_name)
        "workload": test_workload();
        "reset_core": test_reset_core();
        "reset_apb": test_reset_apb();
        "reset_both": test_reset_both();
        "backpressure": test_backpressure();
        "table_write": test_table_write();
        "bist": test_bist();
        "bist_stuck": test_bist_stuck();
        "directed_a": test_directed_a();
        "directed_b": test_directed_b();
        "model_cases": test_model_cases();
        "port_rules": test_port_rules();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      if (case_name != "" && !case_found)
        fail($sformatf("test %s has no case %s", test_name, case_name));
      finish_bench();
    endtask

  endclass

endpackage

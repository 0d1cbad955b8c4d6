// Pending probes, readiness checks and issue
module ftc_probe_q (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   bist_clear,
  input  logic                   bist_busy,
  input  logic                   cfg_hold,
  input  logic                   tables_valid,
  input  logic                   fetch_credit,
  input  logic                   fetch_room,

  input  logic                   chk_push,
  input  logic [7:0]             chk_obj,
  input  logic [20:0]            chk_end,
  input  logic                   chk_open,
  input  logic                   chk_close,
  input  logic                   chk_pin,
  input  logic [3:0]             chk_slot,
  input  logic [11:0]            chk_pin_slot,
  output logic                   chk_full,
  output logic [11:0]            pin_recent,
  output logic [11:0]            pin_fetch,
  output logic [11:0]            check_cand,
  input  logic [11:0]            child_cand,
  output logic [11:0]            ref_mask,
  input  logic                   check_admit,
  input  logic [255:0]           active,

  input  logic [11:0]            mir_valid,
  input  logic [11:0][7:0]       mir_obj,
  input  logic [11:0][14:0]      mir_line,
  input  logic [11:0][13:0]      mir_lower,
  input  logic [11:0][5:0]       mir_top,
  input  logic [11:0][5:0]       mir_bottom,
  input  logic                   alloc_now,
  input  logic                   beat_present,
  input  logic [3:0]             alloc_slot,
  input  logic [11:0]            alloc_pick,
  input  logic [7:0]             alloc_obj,
  input  logic [14:0]            alloc_line,
  input  logic [13:0]            alloc_lower,

  output logic                   cov_re,
  output logic [6:0]             cov_raddr,
  output logic                   cov_we,
  output logic [6:0]             cov_waddr,
  output logic [63:0]            cov_wdata,
  output logic [63:0]            cov_wmask,
  // Each half of a coverage word keeps nine spare bits
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]            cov_rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                   prb_re,
  output logic [6:0]             prb_raddr,
  input  logic [3:0][63:0]       prb_rdata,
  input  logic [6:0]             open_rule,
  input  logic [3:0]             open_sel,

  // The oldest record is chosen an edge earlier, as record 1
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0][7:0]        rec_obj,
  input  logic [2:0][1:0][3:0]   rec_hot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [2:0][1:0][31:0]  rec_entry,
  input  logic [1:0][3:0]        write_hot,

  input  logic                   u_ss_we,
  input  logic [7:0]             u_ss_obj,
  input  logic [3:0]             u_ss_mask,
  input  logic [3:0][1:0]        u_ss_value,
  input  logic [1:0]             u_push,
  input  logic [1:0][1:0]        u_push_kind,
  input  logic [7:0]             u_push_obj,
  input  logic [1:0][1:0]        u_push_pslot,
  input  logic [1:0][31:0]       u_push_probe,
  input  logic [1:0][2:0][3:0]   u_push_hslot,
  input  logic                   u_push_closed,
  input  logic [20:0]            u_push_end,
  output logic [1:0]             u_room,
  input  logic                   u_rescan,
  output logic                   u_fetch_ok,
  input  logic                   u_retry,
  input  logic                   rep_room,
  input  logic                   miss_resolve,
  input  logic [5:0]             miss_resolve_group,
  input  logic                   miss_check,
  input  logic [5:0]             miss_check_group,
  input  logic                   free_now,
  input  logic [7:0]             free_now_obj,
  output logic                   recheck_stall,

  output logic                   bc_valid,
  output logic [7:0]             bc_obj,
  output logic [20:0]            bc_end,

  output logic                   c2_rep_req,
  output logic [7:0]             c2_rep_obj,
  output logic [23:0]            c2_rep_word,
  output logic                   c2_resent,

  output logic                   probe_valid,
  output logic [3:0]             probe_tag,
  output logic [4:0]             probe_offset,
  output logic [3:0]             probe_slot0,
  output logic [3:0]             probe_slot1,
  output logic [3:0]             probe_slot2,
  output logic                   iss_valid,
  output logic [1:0]             iss_kind,
  output logic [7:0]             iss_obj,
  output logic [1:0]             iss_pslot,
  output logic [31:0]            iss_probe,
  output logic                   iss_first,
  output logic                   iss_closed,
  output logic [20:0]            iss_end,
  output logic                   busy
);

  // Slot states and queue entry kinds
  localparam logic [1:0] SS_FREE = 2'd0;
  localparam logic [1:0] SS_WAIT = 2'd1;
  localparam logic [1:0] SS_BUSY = 2'd2;
  localparam logic [1:0] SS_FETCH = 2'd3;
  localparam logic [1:0] QK_PROBE = 2'd0;
  localparam logic [1:0] QK_FETCH = 2'd1;
  localparam logic [1:0] QK_TRUNC = 2'd2;
  localparam logic [1:0] QK_RETRY = 2'd3;

  typedef struct packed {
    logic        recheck;
    logic [7:0]  obj;
    logic [20:0] beat_end;
    logic        open;
    logic        close;
    logic        pin;
    logic [3:0]  slot;
  } request_t;

  typedef struct packed {
    logic        uncovered;
    logic        closed;
    logic [20:0] obj_end;
  } cover_t;

  typedef struct packed {
    logic [1:0]      kind;
    logic [7:0]      obj;
    logic [1:0]      pslot;
    logic [31:0]     probe;
    logic [2:0][3:0] hslot;
    logic            first;
    logic            closed;
    logic [20:0]     obj_end;
  } entry_t;

  // Check request queue
  localparam int CDEPTH = 16;
  request_t [CDEPTH-1:0] fifo;
  logic [4:0]  head;
  logic [4:0]  tail;
  logic [4:0]  next_read;
  logic [4:0]  count;
  logic        push_recheck;
  logic [CDEPTH-1:0] fifo_kill;
  logic        push_kill;
  logic [11:0] pin_queued;
  request_t    push_request;

  // Check pipeline
  logic        a_valid;
  request_t    a_request;
  logic        b_valid;
  request_t    b_request;
  logic        c1_valid;
  request_t    c1_request;
  logic        c2_valid;
  // The beat's end is used up before the last stage
  /* verilator lint_off UNUSEDSIGNAL */
  request_t    c2_request;
  /* verilator lint_on UNUSEDSIGNAL */
  cover_t      c2_cover;
  logic [3:0][31:0]      c2_probe;
  logic [3:0][2:0]       c2_hit;
  logic [3:0][2:0][3:0]  c2_slot;
  logic [3:0][2:0][11:0] c2_pick;
  logic [3:0][11:0]      c2_cand;
  logic [3:0]            c2_late;
  logic                  c2_same_newest;
  logic                  c2_unseen;
  logic [11:0]           taken;
  logic                  b_stale;
  logic                  b_new;
  logic                  b_kept;
  logic [15:0]           b_high_hot;
  logic [15:0]           b_low_hot;
  logic [3:0][31:0]      b_probe_copy;
  cover_t                b_cover_copy;
  logic [3:0][31:0]      b_probe_read;
  cover_t                b_cover_read;
  logic                  c1_from_copy;
  logic                  c1_read_high;
  logic                  c1_read_low;
  logic                  cover_forwarded;
  cover_t                cover_forward;
  logic [1:0][3:0][2:0][1:0] record_next;
  logic [1:0][3:0]       record_hit_next;
  logic [3:0][2:0][1:0]  c1_record_sel;
  logic [3:0]            c1_copy_sel;
  logic [3:0]            c1_high_sel;
  logic [3:0]            c1_low_sel;
  logic [3:0][31:0]      probe_copy;
  cover_t                cover_copy;
  logic [3:0][31:0]      c1_probe_read;
  logic                  cover_fresh;
  logic                  c1_same_c2;
  logic [2:0]            c1_same_written;
  logic                  c1_same_alloc;
  logic [11:0]           held;
  logic                  victim_unsure;
  logic [3:0]            adds_ref;

  cover_t      cover_read;
  cover_t      cover_old;
  cover_t      cover_new;
  logic [3:0][31:0]      c1_probe;
  logic [3:0][2:0]       c1_hit;
  logic [3:0][2:0][3:0]  c1_slot;
  logic [3:0][2:0][11:0] c1_pick;
  logic [3:0][11:0]      c1_cand;
  logic [3:0][2:0]       word_hit;
  logic [3:0][2:0][3:0]  word_slot;
  logic [3:0][2:0][11:0] word_pick;
  logic [3:0][11:0]      word_cand;
  logic [2:0]            open_hit;
  logic [2:0][3:0]       open_slot;
  logic [2:0][11:0]      open_pick;
  logic [11:0]           open_cand;
  logic [3:0]            c1_live;

  logic [2:0]  cover_written_valid;
  logic [2:0][7:0] cover_written_obj;
  cover_t [2:0] cover_written;

  // Second check stage
  logic [255:0][7:0] slot_state;
  logic        state_due;
  logic        ss_due;
  logic [7:0]  ss_due_obj;
  logic [3:0]  ss_due_mask;
  logic [3:0][1:0] ss_due_value;
  logic [7:0]  state_due_obj;
  logic [3:0]  state_due_busy;
  logic        state_due_wait;
  logic [7:0]  state_stored;
  logic [3:0][1:0] c2_state;
  logic [7:0]  c1_state_read;
  logic [7:0]  state_source;
  logic [7:0]  state_next;
  logic [3:0]  state_ss;
  logic        state_commit;
  logic [3:0][1:0] c1_state;
  logic [3:0][1:0] c2_state_read;
  logic [3:0]  late;
  logic [3:0][31:0] late_probe;
  logic [3:0][31:0] final_probe;
  logic [3:0]  ready;
  logic [3:0]  in_object;
  logic [3:0]  in_object_kept;
  logic [1:0]  in_object_newest;
  logic [3:0]  to_probe;
  logic [3:0]  to_fetch;
  logic [3:0]  to_trunc;
  logic [3:0]  decided;
  logic [3:0]  fetch_left;
  logic [11:0] fetch_need;
  logic [11:0] reply_keep;
  logic        reply_run;
  logic [7:0]  reply_obj;
  logic [3:0]  reply_slot;
  logic        open_waits;
  logic        all_free;
  logic        hold;
  logic        commit;

  // Issue queue
  localparam int QDEPTH = 8;
  localparam int QPLACES = 10;
  entry_t [QPLACES-1:0] queue;
  logic [QPLACES-1:0] queue_valid;
  logic [3:0]  queue_count;
  logic [3:0]  queue_short;
  logic [3:0]  decided_least;
  logic [QPLACES-1:0] eligible;
  logic        issue_now;
  logic [3:0]  issue_pick;
  entry_t      issued;
  logic [QPLACES-1:0][QPLACES-1:0] older;
  logic [QPLACES-1:0] oldest;
  entry_t [5:0] new_entry;
  logic [5:0]  new_valid;
  logic [5:0][2:0] new_age;
  logic [QPLACES-1:0][3:0] slot_rank;
  logic [QPLACES-1:0] fill;
  logic [QPLACES-1:0] fill_any;
  logic [QPLACES-1:0] fill_check;
  logic        child_closing;
  logic [5:0][QPLACES-1:0] rank_place;
  logic [5:0][QPLACES-1:0] new_place;
  logic [5:0]  new_want;
  logic [11:0] ref_next;
  logic [QPLACES-1:0] close_match;
  logic        credit_ok;
  logic [QPLACES-1:0] open_place;
  logic [QPLACES-1:0][2:0] fill_rank;
  entry_t [QPLACES-1:0] fill_entry;
  logic [2:0]  credits;
  logic [2:0]  credits_next;
  logic        fetch_issued;
  logic [QPLACES-1:0] fetch_place;
  logic [QPLACES-1:0] retry_place;
  logic        retry_fetch;
  logic        issued_close;
  logic        tag_clear;

  localparam int GROUPS = 64;
  logic [GROUPS-1:0] mark_report;
  logic [GROUPS-1:0] mark_check;
  logic [GROUPS-1:0] mark_fetch;
  logic [GROUPS-1:0] mark_ready;
  logic [5:0]  scan_group;
  logic        group_take;
  logic [5:0]  take_group;
  logic [3:0]  group_active;
  logic        pass_valid;
  logic [5:0]  pass_group;
  logic [1:0]  pass_member;
  logic [3:0]  pass_active;
  logic [3:0]  pass_freed;
  logic        recheck_valid;
  logic [7:0]  recheck_obj;
  logic [5:0]  recheck_wait;
  logic        rescan_q;
  logic [5:0]  rescan_group;
  logic        refused_q;
  logic        retry_q;
  logic [5:0]  want_group;
  logic [3:0]  to_fetch_any;
  logic        fetch_busy;
  logic        fetch_busy_q;
  logic        rep_room_q;
  logic [1:0]  fetch_count;
  logic        child_fetch;
  logic        b_kill;
  logic        c1_kill;
  logic        c2_kill;
  logic        c2_inert;
  logic [2:0]  admit_wait;
  logic        give_up;
  logic [3:0]  refused;

  // Count the requests
  // Entries stay until their check commits, so a dropped B can read its
  // request again. The stall looks only at requests not yet read, so a full
  // check pipeline alone does not raise it. Four more beats can still push
  // after chk_full is seen (the one in chk_push, the input register and two
  // from the top's beat register), so at most seven unread requests and three
  // in the stages fit in the sixteen entries. A stall at two requests left
  // the issue queue empty after every hold, and one at four let unchecked
  // lines leave the history.
  assign count = tail - head;
  assign chk_full = tail - next_read >= 5'd3;

  // Feed the checks of single objects in gaps between beats
  assign push_recheck = recheck_valid && !chk_push && !chk_full;
  always_comb begin
    push_request = '0;
    if (chk_push) begin
      push_request.obj = chk_obj;
      push_request.beat_end = chk_end;
      push_request.open = chk_open;
      push_request.close = chk_close;
      push_request.pin = chk_pin;
      push_request.slot = chk_slot;
    end else begin
      push_request.recheck = 1'b1;
      push_request.obj = recheck_obj;
    end
  end

  // Void the checks of an object that is freed
  // A check of a single object that was asked for before the free must not
  // meet a new object under the same ID, whose open beat's check may still be
  // queued behind it. Such a check stays in the queue but decides and reports
  // nothing.
  assign push_kill = free_now && recheck_obj == free_now_obj;

  always_ff @(posedge clk) begin
    if (!rst_n || bist_clear) begin
      fifo_kill <= '0;
    end else begin
      for (int i = 0; i < CDEPTH; i++) begin
        if ((chk_push || push_recheck) && tail[3:0] == 4'(i)) begin
          fifo_kill[i] <= !chk_push && push_kill;
        end else if (free_now && fifo[i].obj == free_now_obj) begin
          fifo_kill[i] <= 1'b1;
        end
      end
    end
  end

  // Pin the slots of re-sent beats until their checks commit
  // The pins of queued requests come from a register that is one cycle late
  // in releasing them, which only holds a slot a cycle longer, and keeps the
  // queue pointers out of the slot allocation.
  always_ff @(posedge clk) begin
    if (!rst_n || bist_clear) begin
      pin_queued <= '0;
    end else begin
      pin_queued <= '0;
      if (chk_push && chk_pin) begin
        pin_queued[chk_slot] <= 1'b1;
      end
      for (int i = 0; i < CDEPTH; i++) begin
        if (4'(i - int'(head[3:0])) < count[3:0] || count == 5'(CDEPTH)) begin
          if (fifo[i].pin && !fifo[i].recheck) begin
            pin_queued[fifo[i].slot] <= 1'b1;
          end
        end
      end
    end
  end

  assign pin_recent = pin_queued | chk_pin_slot;

  // Stage A: read the probe and coverage words
  // While C2 holds, A reads only into an empty B. The RAMs read whenever a
  // request waits, so that their enables do not wait for the hold. A read that
  // B cannot take is repeated later, and a held B keeps its own words in a copy.
  assign a_valid = next_read != tail && (!hold || !b_valid);
  assign a_request = fifo[next_read[3:0]];
  assign prb_re = next_read != tail;
  assign prb_raddr = a_request.obj[7:1];
  assign cov_re = next_read != tail;
  assign cov_raddr = a_request.obj[7:1];

  always_ff @(posedge clk) begin
    if (!rst_n || bist_clear) begin
      head <= '0;
      tail <= '0;
      next_read <= '0;
      b_valid <= 1'b0;
      c1_valid <= 1'b0;
      c2_valid <= 1'b0;
    end else begin
      if (chk_push || push_recheck) begin
        tail <= tail + 1'b1;
      end
      if (commit) begin
        head <= head + 1'b1;
      end
      if (!hold) begin
        b_valid <= a_valid;
        c1_valid <= b_valid;
        c2_valid <= c1_valid;
      end else if (a_valid) begin
        b_valid <= 1'b1;
      end else if (b_stale) begin
        b_valid <= 1'b0;
      end
      if (a_valid) begin
        next_read <= next_read + 1'b1;
      end else if (hold && b_stale) begin
        next_read <= next_read - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (chk_push || push_recheck) begin
      fifo[tail[3:0]] <= push_request;
    end
    if (!hold || !b_valid) begin
      b_request <= a_request;
      b_kill <= fifo_kill[next_read[3:0]] || free_now && a_request.obj == free_now_obj;
      for (int i = 0; i < 16; i++) begin
        b_high_hot[i] <= a_request.obj[7:4] == 4'(i);
        b_low_hot[i] <= a_request.obj[3:0] == 4'(i);
      end
    end else if (free_now && b_request.obj == free_now_obj) begin
      b_kill <= 1'b1;
    end
    if (!hold) begin
      c1_request <= b_request;
      c1_kill <= b_kill || free_now && b_request.obj == free_now_obj;
      c2_kill <= c1_kill || free_now && c1_request.obj == free_now_obj;
    end else begin
      c1_kill <= c1_kill || free_now && c1_request.obj == free_now_obj;
      c2_kill <= c2_kill || free_now && c2_request.obj == free_now_obj;
    end
  end

  // Keep the words of a held B
  // B's words reach the capture registers one edge after B is loaded, and the
  // next read may replace them an edge later, so a held B copies them in its
  // second cycle and works from the copy after that.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      b_probe_read[k] = b_kept ? b_probe_copy[k]
                        : b_request.obj[0] ? prb_rdata[k][63:32] : prb_rdata[k][31:0];
    end
    b_cover_read = b_kept ? b_cover_copy
                   : b_request.obj[0] ? cover_t'(cov_rdata[54:32]) : cover_t'(cov_rdata[22:0]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n || bist_clear) begin
      b_new <= 1'b0;
      b_kept <= 1'b0;
    end else if (!hold || !b_valid) begin
      b_new <= 1'b1;
      b_kept <= 1'b0;
    end else begin
      b_new <= 1'b0;
      b_kept <= !b_new;
    end
    if (!b_kept) begin
      b_probe_copy <= b_probe_read;
      b_cover_copy <= b_cover_read;
    end
  end

  // Drop a held B whose object a resolution wrote meanwhile
  // B's words were read before the hold, and the commit records that would
  // cover them age by one for every held cycle. B is read again after the
  // hold instead.
  assign b_stale = b_valid && |rec_hot[1] && rec_obj[1] == b_request.obj;

  // Keep the words of a held C1
  // The RAM capture registers move on to B's words, so C1 works from a copy
  // that takes the newest commit record in each held cycle. A B that was held
  // itself passes its words to C1 through the same copy.
  always_ff @(posedge clk) begin
    if (!rst_n || bist_clear) begin
      c1_from_copy <= 1'b0;
      c1_read_high <= 1'b0;
      c1_read_low <= 1'b0;
    end else begin
      c1_from_copy <= hold ? c1_valid : !b_new;
      c1_read_high <= !hold && b_new && b_request.obj[0];
      c1_read_low <= !hold && b_new && !b_request.obj[0];
    end
    if (hold) begin
      probe_copy <= c1_probe_read;
      cover_copy <= cover_read;
    end else begin
      probe_copy <= b_probe_read;
      cover_copy <= b_cover_read;
    end
  end

  // Compare C1's object with C2 and the coverage records one edge ahead, from
  // the registers that will hold them.
  always_ff @(posedge clk) begin
    if (!hold) begin
      c1_same_c2 <= b_request.obj == c1_request.obj;
      for (int w = 0; w < 3; w++) begin
        if (c2_valid) begin
          c1_same_written[w] <= b_request.obj == (w == 0 ? c2_request.obj : cover_written_obj[w - 1]);
        end else begin
          c1_same_written[w] <= b_request.obj == cover_written_obj[w];
        end
      end
    end
  end

  // Choose C1's probe words one edge ahead
  // Each word comes from the newest commit record that writes its slot, or
  // else from the copy or the RAM. The choice is found for B moving up and
  // for C1 holding, and registered one-hot, so C1 selects with flops alone.
  // Record r at C1 is record r - 1 now, and record 0 is the resolution's
  // write in progress.
  always_comb begin
    for (int side = 0; side < 2; side++) begin
      logic [7:0] next_obj;
      logic [2:0] same;
      logic [2:0][1:0][3:0] hot;
      next_obj = side == 1 ? c1_request.obj : b_request.obj;
      same[0] = next_obj == u_ss_obj;
      same[1] = next_obj == rec_obj[0];
      same[2] = next_obj == rec_obj[1];
      hot = {rec_hot[1], rec_hot[0], write_hot};
      for (int k = 0; k < 4; k++) begin
        record_hit_next[side][k] = 1'b0;
        for (int r = 0; r < 3; r++) begin
          for (int w = 1; w >= 0; w--) begin
            record_next[side][k][r][w] = same[r] && hot[r][w][k] && !record_hit_next[side][k];
            record_hit_next[side][k] = record_hit_next[side][k] || same[r] && hot[r][w][k];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || bist_clear) begin
      c1_record_sel <= '0;
      c1_copy_sel <= '0;
      c1_high_sel <= '0;
      c1_low_sel <= '0;
    end else if (!hold) begin
      c1_record_sel <= record_next[0];
      c1_copy_sel <= b_new ? 4'd0 : ~record_hit_next[0];
      c1_high_sel <= b_new && b_request.obj[0] ? ~record_hit_next[0] : 4'd0;
      c1_low_sel <= b_new && !b_request.obj[0] ? ~record_hit_next[0] : 4'd0;
    end else begin
      c1_record_sel <= record_next[1];
      c1_copy_sel <= c1_valid ? ~record_hit_next[1] : 4'd0;
      c1_high_sel <= '0;
      c1_low_sel <= '0;
    end
  end

  // Compare C1's object with the beat's once for all lookups
  assign c1_same_alloc = alloc_obj == c1_request.obj;

  // Stage C1: forward coverage and probe writes, then look up the lines
  // The word read comes last, since the choice among the forwarded words
  // depends on registers alone.
  assign cover_read = {$bits(cover_t){c1_from_copy}} & cover_copy
                      | {$bits(cover_t){c1_read_high}} & cover_t'(cov_rdata[54:32])
                      | {$bits(cover_t){c1_read_low}} & cover_t'(cov_rdata[22:0]);

  always_comb begin
    cover_forwarded = c2_valid && c1_same_c2;
    cover_forward = c2_cover;
    if (!cover_forwarded) begin
      for (int w = 2; w >= 0; w--) begin
        if (cover_written_valid[w] && c1_same_written[w]) begin
          cover_forwarded = 1'b1;
          cover_forward = cover_written[w];
        end
      end
    end
    cover_old = cover_forwarded ? cover_forward : cover_read;
    cover_new = cover_old;
    if (c1_request.open && !c1_request.recheck) begin
      cover_new.uncovered = 1'b1;
      cover_new.closed = c1_request.close;
      cover_new.obj_end = c1_request.beat_end;
    end else if (!c1_request.recheck) begin
      cover_new.closed = cover_old.closed || c1_request.close;
      if (c1_request.beat_end > cover_old.obj_end) begin
        cover_new.obj_end = c1_request.beat_end;
      end
    end
  end

  // The open probe stays out of the table until it leaves slot 0, and is
  // rebuilt here from the open-rule register.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      c1_probe_read[k] = {32{c1_copy_sel[k]}} & probe_copy[k] | {32{c1_high_sel[k]}} & prb_rdata[k][63:32]
                         | {32{c1_low_sel[k]}} & prb_rdata[k][31:0];
      for (int r = 0; r < 3; r++) begin
        for (int w = 0; w < 2; w++) begin
          c1_probe_read[k] = c1_probe_read[k] | {32{c1_record_sel[k][r][w]}} & rec_entry[r][w];
        end
      end
    end
    c1_probe = c1_probe_read;
    if (cover_new.uncovered) begin
      c1_probe[0] = {open_sel, 1'b0, open_rule, 20'd0};
    end
  end

  // Look up the lines of the words read and of the open probe
  // The open probe starts at offset 0, so its lookup is small, and the
  // coverage picks between the two lookups after them.
  always_comb begin
    c1_hit = word_hit;
    c1_slot = word_slot;
    c1_pick = word_pick;
    c1_cand = word_cand;
    if (cover_new.uncovered) begin
      c1_hit[0] = open_hit;
      c1_slot[0] = open_slot;
      c1_pick[0] = open_pick;
      c1_cand[0] = open_cand;
    end
  end

  ftc_seq_match u_open_match (
    .obj        (c1_request.obj),
    .offset     (20'd0),
    .mir_valid  (mir_valid),
    .mir_obj    (mir_obj),
    .mir_line   (mir_line),
    .mir_lower  (mir_lower),
    .alloc_now  (alloc_now),
    .alloc_slot (alloc_slot),
    .alloc_pick (alloc_pick),
    .alloc_same (c1_same_alloc),
    .alloc_line (alloc_line),
    .alloc_lower(alloc_lower),
    .hit        (open_hit),
    .slot       (open_slot),
    .pick       (open_pick),
    .cand       (open_cand)
  );

  for (genvar k = 0; k < 4; k++) begin : g_check_match
    ftc_seq_match u_match (
      .obj        (c1_request.obj),
      .offset     (c1_probe_read[k][19:0]),
      .mir_valid  (mir_valid),
      .mir_obj    (mir_obj),
      .mir_line   (mir_line),
      .mir_lower  (mir_lower),
      .alloc_now  (alloc_now),
      .alloc_slot (alloc_slot),
      .alloc_pick (alloc_pick),
      .alloc_same (c1_same_alloc),
      .alloc_line (alloc_line),
      .alloc_lower(alloc_lower),
      .hit        (word_hit[k]),
      .slot       (word_slot[k]),
      .pick       (word_pick[k]),
      .cand       (word_cand[k])
    );
  end

  // Read the slot states in B, with the writes of the coming edge
  // A held C1 keeps taking the writes, so it always has the states that the
  // flops will hold. The read takes B's object as two one-hot halves, loaded
  // with it, which keeps the object's other loads off the 256-way select.
  always_comb begin
    state_stored = '0;
    for (int h = 0; h < 16; h++) begin
      logic [7:0] group;
      group = '0;
      for (int l = 0; l < 16; l++) begin
        group = group | {8{b_low_hot[l]}} & slot_state[16*h + l];
      end
      state_stored = state_stored | {8{b_high_hot[h]}} & group;
    end
    if (state_due && state_due_obj == b_request.obj) begin
      for (int k = 0; k < 4; k++) begin
        if (state_due_busy[k]) begin
          state_stored[2*k +: 2] = SS_BUSY;
        end
      end
      if (state_due_wait) begin
        state_stored[1:0] = SS_WAIT;
      end
    end
    if (ss_due && ss_due_obj == b_request.obj) begin
      for (int k = 0; k < 4; k++) begin
        if (ss_due_mask[k]) begin
          state_stored[2*k +: 2] = ss_due_value[k];
        end
      end
    end
    // Compare the objects ahead of the hold, which only picks the result
    // A commit means no hold, so it only ever meets B's object.
    state_source = hold ? c1_state_read : state_stored;
    for (int k = 0; k < 4; k++) begin
      state_ss[k] = u_ss_we && u_ss_mask[k] && (hold ? u_ss_obj == c1_request.obj : u_ss_obj == b_request.obj);
    end
    state_commit = commit && c2_request.obj == b_request.obj;
    for (int k = 0; k < 4; k++) begin
      state_next[2*k +: 2] = state_source[2*k +: 2];
      if (state_ss[k]) begin
        state_next[2*k +: 2] = u_ss_value[k];
      end else if (state_commit) begin
        if (decided[k]) begin
          state_next[2*k +: 2] = SS_BUSY;
        end else if (k == 0 && open_waits) begin
          state_next[2*k +: 2] = SS_WAIT;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    c1_state_read <= state_next;
  end

  // Count only the lines of probes that can still issue
  // Waiting and fetched slots have bit 0 of their state set. A slot that
  // turns waiting at the coming edge is either the open probe, forced here,
  // or a new child, which C2 sees as late and does not issue.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      c1_live[k] = c1_state_read[2*k];
    end
    if (c1_request.open && !c1_request.recheck
        || c2_valid && c1_same_c2 && c2_request.open && !c2_request.recheck) begin
      c1_live[0] = 1'b1;
    end
  end

  // Pass the slot states to C2 with the writes of the coming edge
  // Reading them ahead of C2 keeps a 256-way select out of the decisions.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      c1_state[k] = c1_state_read[2*k +: 2];
      if (commit && c1_same_c2) begin
        if (decided[k]) begin
          c1_state[k] = SS_BUSY;
        end else if (k == 0 && open_waits) begin
          c1_state[k] = SS_WAIT;
        end
      end
      if (u_ss_we && u_ss_obj == c1_request.obj && u_ss_mask[k]) begin
        c1_state[k] = u_ss_value[k];
      end
    end
  end

  // Move C1 into C2, or keep C2 up to date while it holds
  // A held C2 takes the slot-state writes and the newest commit record, and
  // forgets each slot that a beat takes meanwhile. A new line of its own
  // object that it cannot see keeps it from fetching or truncating.
  assign taken = beat_present ? 12'(1) << alloc_slot : 12'd0;

  always_ff @(posedge clk) begin
    if (!hold) begin
      c2_request <= c1_request;
      c2_state_read <= c1_state;
      c2_cover <= cover_new;
      // Clear the untouched bit taken from a C2 that decides the open probe
      // now. The slot 0 rebuilt for this check goes unused, since that slot
      // is busy by the time the check reaches C2.
      if (c2_valid && c1_same_c2 && !(c1_request.open && !c1_request.recheck)
          && decided[0]) begin
        c2_cover.uncovered <= 1'b0;
      end
      c2_probe <= c1_probe;
      c2_hit <= c1_hit;
      c2_slot <= c1_slot;
      c2_pick <= c1_pick;
      c2_late <= '0;
      c2_same_newest <= c1_request.obj == u_ss_obj;
      c2_unseen <= 1'b0;
      for (int k = 0; k < 4; k++) begin
        c2_cand[k] <= c1_live[k] ? c1_cand[k] : 12'd0;
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (u_ss_we && u_ss_obj == c2_request.obj && u_ss_mask[k]) begin
          c2_state_read[k] <= u_ss_value[k];
        end
        for (int j = 0; j < 3; j++) begin
          if (taken[c2_slot[k][j]]) begin
            c2_hit[k][j] <= 1'b0;
          end
        end
        c2_cand[k] <= c2_cand[k] & ~taken;
      end
      c2_probe <= late_probe;
      c2_late <= late;
      c2_same_newest <= c2_request.obj == u_ss_obj;
      c2_unseen <= c2_unseen || alloc_now && alloc_obj == c2_request.obj;
    end
    if (!rst_n || bist_clear) begin
      check_cand <= '0;
    end else if (hold) begin
      check_cand <= check_cand & ~taken;
    end else if (c1_valid) begin
      check_cand <= (c1_live[0] ? c1_cand[0] : 12'd0) | (c1_live[1] ? c1_cand[1] : 12'd0)
                    | (c1_live[2] ? c1_cand[2] : 12'd0) | (c1_live[3] ? c1_cand[3] : 12'd0);
    end else begin
      check_cand <= '0;
    end
  end

  // Stage C2: decide each probe of the object
  // The match with the newest commit record is registered one edge ahead
  // from the resolving object, so the records only pick among flops here.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      c2_state[k] = c2_state_read[k];
      late[k] = c2_late[k];
      late_probe[k] = c2_probe[k];
      for (int w = 0; w < 2; w++) begin
        if (rec_hot[0][w][k] && c2_same_newest) begin
          late[k] = 1'b1;
          late_probe[k] = rec_entry[0][w];
        end
      end
    end
    if (c2_request.open && !c2_request.recheck) begin
      c2_state[0] = SS_WAIT;
    end
    final_probe = late_probe;
  end

  for (genvar k = 0; k < 4; k++) begin : g_check_ready
    logic ready_bytes;

    ftc_seq_ready u_ready (
      .start      (c2_probe[k][4:0]),
      .hit        (c2_hit[k]),
      .pick       (c2_pick[k]),
      .mir_top    (mir_top),
      .mir_bottom (mir_bottom),
      .alloc_now  (1'b0),
      .alloc_pick (alloc_pick),
      .ready      (ready_bytes)
    );

    assign ready[k] = ready_bytes && !late[k];
    assign in_object_kept[k] = {2'b0, c2_probe[k][19:0]} + 22'd48 <= {1'b0, c2_cover.obj_end};
  end

  // Test the end for both words ahead of the late-write select
  // The window length is added to the offset rather than taken from the
  // end, which also covers an object shorter than a window.
  always_comb begin
    for (int w = 0; w < 2; w++) begin
      in_object_newest[w] = {2'b0, rec_entry[0][w][19:0]} + 22'd48 <= {1'b0, c2_cover.obj_end};
    end
    for (int k = 0; k < 4; k++) begin
      in_object[k] = in_object_kept[k];
      for (int w = 0; w < 2; w++) begin
        if (rec_hot[0][w][k] && c2_same_newest) begin
          in_object[k] = in_object_newest[w];
        end
      end
    end
  end

  // A probe created after the read is already known not to be ready, so a
  // late one is only closed out here.
  // A check of a single object that was voided by a free decides nothing.
  assign c2_inert = c2_request.recheck && c2_kill;

  // Keep two fetch entries in the issue queue at most
  // A fetch entry may wait there for a credit or for room in the table of
  // owed reply beats for as long as the engine holds fetch_ready low, so
  // more of them would fill the queue and stop every check. A further fetch
  // of a check becomes a retry entry, which always leaves, as a fetch when a
  // credit is left, and otherwise puts its probe back to wait at the
  // resolution stage and has the object checked again once the queue holds
  // no fetch entry. The limit then picks only an entry's kind, not whether
  // the probe takes a place.
  always_comb begin
    for (int i = 0; i < QPLACES; i++) begin
      fetch_place[i] = queue[i].kind == QK_FETCH;
      retry_place[i] = queue[i].kind == QK_RETRY;
    end
    fetch_busy = |(queue_valid & fetch_place);
    fetch_count = '0;
    for (int i = 0; i < QPLACES; i++) begin
      if (queue_valid[i] && fetch_place[i] && fetch_count != 2'd2) begin
        fetch_count = fetch_count + 1'b1;
      end
    end
  end

  // Let the resolution's children make fetch entries while none waits
  // They enter at the same edge as C2's decisions, and C2 then makes none,
  // which only picks the kind of its new entries.
  assign u_fetch_ok = fetch_count == 2'd0;
  assign child_fetch = u_push[0] && u_push_kind[0] == QK_FETCH || u_push[1] && u_push_kind[1] == QK_FETCH;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      to_probe[k] = (c2_state[k] == SS_WAIT || c2_state[k] == SS_FETCH) && ready[k] && !give_up && !c2_inert;
      to_fetch_any[k] = c2_state[k] == SS_WAIT && !ready[k] && c2_cover.closed && !c2_unseen && in_object[k]
                        && !c2_inert;
      to_trunc[k] = c2_state[k] == SS_WAIT && !ready[k] && c2_cover.closed && !c2_unseen && !in_object[k]
                    && !c2_inert;
      fetch_left[k] = c2_state[k] == SS_FETCH && !ready[k] && !late[k];
    end
    to_fetch[0] = to_fetch_any[0] && !child_fetch && fetch_count != 2'd2;
    to_fetch[1] = to_fetch_any[1] && !child_fetch && (fetch_count == 2'd0 || fetch_count == 2'd1 && !to_fetch_any[0]);
    to_fetch[2] = to_fetch_any[2] && !child_fetch && (fetch_count == 2'd0 && !(to_fetch_any[0] && to_fetch_any[1])
                                      || fetch_count == 2'd1 && !(|to_fetch_any[1:0]));
    to_fetch[3] = to_fetch_any[3] && !child_fetch && (fetch_count == 2'd0 && !(to_fetch_any[0] && to_fetch_any[1]
                                                                || to_fetch_any[0] && to_fetch_any[2]
                                                                || to_fetch_any[1] && to_fetch_any[2])
                                      || fetch_count == 2'd1 && !(|to_fetch_any[2:0]));
    decided = to_probe | to_fetch_any | to_trunc;
    open_waits = c2_request.open && !c2_request.recheck && !decided[0];
    all_free = c2_state[0] == SS_FREE && c2_state[1] == SS_FREE && c2_state[2] == SS_FREE
               && c2_state[3] == SS_FREE;
  end

  // Keep the lines of fetched probes that are still waiting for their reply
  always_comb begin
    fetch_need = '0;
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < 3; j++) begin
        if (fetch_left[k] && c2_hit[k][j] && (j < 2 || c2_probe[k][4:0] > 5'd16)) begin
          fetch_need[c2_slot[k][j]] = 1'b1;
        end
      end
    end
  end

  // Find the ready probes that would reference a slot nothing holds yet
  // The admission counts the lines of every live probe, so a probe whose
  // lines are all held is let through here instead.
  assign held = ref_mask | pin_recent | pin_fetch;

  // Hold C2 while the coming beat may take one of its slots
  // The tracker takes a slot that this check or a child is matching only
  // when no other slot is left. C2 then waits for the edge and forgets the
  // slot taken, which keeps the victim choice out of the byte test.
  assign victim_unsure = beat_present && !(|(~held & ~check_cand & ~child_cand)) && |(~held & check_cand);
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      adds_ref[k] = |(c2_cand[k] & ~held);
    end
  end

  // Decisions go straight into the issue queue, which keeps two entries for
  // the children of the resolution stage
  // Test the room for one to four decisions ahead, so that the decisions
  // only pick one of the four results
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      queue_short[n] = issue_now ? {1'b0, queue_count} > 5'(QDEPTH - 2 - n) : {1'b0, queue_count} > 5'(QDEPTH - 3 - n);
    end
    decided_least[0] = |decided;
    decided_least[1] = decided[0] && (decided[1] || decided[2] || decided[3])
                       || decided[1] && (decided[2] || decided[3]) || decided[2] && decided[3];
    decided_least[2] = decided[0] && decided[1] && (decided[2] || decided[3])
                       || decided[2] && decided[3] && (decided[0] || decided[1]);
    decided_least[3] = &decided;
  end

  assign hold = c2_valid && (victim_unsure || |(decided_least & queue_short)
                             || !check_admit && |(to_probe & adds_ref));
  assign commit = c2_valid && !hold;

  // Give up an admission hold after seven cycles
  // The slots that keep the check out can be pinned by re-sent beats queued
  // behind it, which commit only after it. The check then commits with its
  // ready probes left waiting, and asks for a check of its object, which
  // comes after those beats.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      refused[k] = give_up && (c2_state[k] == SS_WAIT || c2_state[k] == SS_FETCH) && ready[k];
    end
  end

  assign give_up = admit_wait == 3'd7;

  always_ff @(posedge clk) begin
    if (!rst_n || bist_clear) begin
      admit_wait <= '0;
    end else begin
      if (commit || !c2_valid) begin
        admit_wait <= '0;
      end else if (!check_admit && |(to_probe & adds_ref) && !give_up) begin
        admit_wait <= admit_wait + 1'b1;
      end
    end
  end

  // Report an object that closed with nothing left
  // The report unit takes the request and the re-sent count a cycle after
  // the commit, and itself drops a request for an object already reported,
  // so the decision does not wait for its 256-way decodes.
  always_ff @(posedge clk) begin
    if (!rst_n || bist_clear) begin
      c2_rep_req <= 1'b0;
      c2_resent <= 1'b0;
    end else begin
      c2_rep_req <= commit && active[c2_request.obj] && c2_cover.closed && all_free && !open_waits && !c2_inert;
      c2_resent <= commit && c2_request.pin && !c2_request.recheck;
    end
    // Load the object only for a request, which keeps synthesis from merging
    // it with the other copies of C2's object and their loads
    if (commit && (c2_cover.closed || c2_request.pin)) begin
      c2_rep_obj <= c2_request.obj;
    end
    c2_rep_word <= final_probe[3][23:0];
  end

  // Announce the close to the probes in flight
  assign bc_valid = c2_valid && c2_request.close && !c2_request.recheck;
  assign bc_obj = c2_request.obj;
  assign bc_end = c2_cover.obj_end;

  // Write back coverage, two objects to a word
  always_ff @(posedge clk) begin
    if (!rst_n || bist_clear) begin
      cover_written_valid <= '0;
      cover_fresh <= 1'b0;
    end else begin
      cover_fresh <= commit;
      if (commit) begin
        cover_written_valid <= {cover_written_valid[1:0], 1'b1};
      end
    end
    if (commit) begin
      cover_written_obj <= {cover_written_obj[1:0], c2_request.obj};
      cover_written[2] <= cover_written[1];
      cover_written[1] <= cover_written[0];
      cover_written[0] <= c2_cover;
      cover_written[0].uncovered <= c2_cover.uncovered && !decided[0];
    end
  end

  assign cov_we = cover_fresh;
  assign cov_waddr = cover_written_obj[0][7:1];
  assign cov_wdata = {9'd0, cover_written[0], 9'd0, cover_written[0]};
  assign cov_wmask = cover_written_obj[0][0] ? {32'hffffffff, 32'h0} : {32'h0, 32'hffffffff};

  // Update the slot states
  // A commit's states and a resolution's states are both written one edge
  // late, which keeps the hold and the children's pushes off the 2,048 flops.
  // The read in B takes the late writes over the flops, and a resolution write
  // in the commit cycle masks the commit's write, since it is the newer one.
  always_ff @(posedge clk) begin
    if (!rst_n || bist_clear) begin
      state_due <= 1'b0;
      ss_due <= 1'b0;
    end else begin
      state_due <= commit;
      ss_due <= u_ss_we;
    end
    ss_due_obj <= u_ss_obj;
    ss_due_mask <= u_ss_mask;
    ss_due_value <= u_ss_value;
    state_due_obj <= c2_request.obj;
    for (int k = 0; k < 4; k++) begin
      state_due_busy[k] <= decided[k] && !(u_ss_we && u_ss_obj == c2_request.obj && u_ss_mask[k]);
    end
    state_due_wait <= open_waits && !(u_ss_we && u_ss_obj == c2_request.obj && u_ss_mask[0]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n || bist_clear) begin
      slot_state <= '0;
    end else begin
      for (int o = 0; o < 256; o++) begin
        for (int k = 0; k < 4; k++) begin
          if (ss_due && ss_due_obj == 8'(o) && ss_due_mask[k]) begin
            slot_state[o][2*k +: 2] <= ss_due_value[k];
          end else if (state_due && state_due_obj == 8'(o)) begin
            if (state_due_busy[k]) begin
              slot_state[o][2*k +: 2] <= SS_BUSY;
            end else if (k == 0 && state_due_wait) begin
              slot_state[o][2*k +: 2] <= SS_WAIT;
            end
          end
        end
      end
    end
  end

  // Pin the slots of this reply line and the one before it
  // The lines of one reply arrive back to back, so the two newest re-sent
  // lines of the object hold every earlier line of the reply in flight.
  // Other lines of fetched probes stay unpinned, and each fetched probe is
  // completed by its own reply. The new pins are all held already (this line
  // by its queued request, the one before by the last pins), so pinning needs
  // no admission and never eats into the stall reserve.
  always_comb begin
    reply_keep = '0;
    reply_keep[c2_request.slot] = 1'b1;
    if (reply_run && reply_obj == c2_request.obj) begin
      reply_keep[reply_slot] = pin_fetch[reply_slot];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || bist_clear) begin
      pin_fetch <= '0;
      reply_run <= 1'b0;
    end else if (commit && !c2_request.recheck) begin
      pin_fetch <= c2_request.pin ? fetch_need & reply_keep : '0;
      reply_run <= c2_request.pin;
    end
    if (commit && !c2_request.recheck) begin
      reply_obj <= c2_request.obj;
      reply_slot <= c2_request.slot;
    end
  end

  // Pick the oldest entry that may leave
  always_comb begin
    queue_count = '0;
    for (int i = 0; i < QPLACES; i++) begin
      queue_count = queue_count + 4'(queue_valid[i]);
      case (queue[i].kind)
        QK_PROBE: eligible[i] = queue_valid[i] && !cfg_hold && tables_valid;
        QK_FETCH: eligible[i] = queue_valid[i] && credit_ok && fetch_room;
        default:  eligible[i] = queue_valid[i];
      endcase
      eligible[i] = eligible[i] && !bist_busy;
    end
    issue_now = |eligible;
    issue_pick = '0;
    issued = '0;
    issued_close = 1'b0;
    for (int i = 0; i < QPLACES; i++) begin
      oldest[i] = eligible[i];
      for (int j = 0; j < QPLACES; j++) begin
        if (j != i && eligible[j] && older[j][i]) begin
          oldest[i] = 1'b0;
        end
      end
    end

    // The ages are a strict order, so the oldest entry is one-hot
    for (int i = 0; i < QPLACES; i++) begin
      issue_pick = issue_pick | {4{oldest[i]}} & 4'(i);
      issued = issued | {$bits(entry_t){oldest[i]}} & queue[i];
      issued_close = issued_close || oldest[i] && close_match[i];
    end
    open_place = ~queue_valid;
  end

  // Compare each entry with the close in C2 ahead of the pick
  always_comb begin
    for (int i = 0; i < QPLACES; i++) begin
      close_match[i] = bc_valid && bc_obj == queue[i].obj;
    end
  end

  // Offer the resolution what the checks leave free
  // Work out the room for both outcomes of the pick, which comes last
  assign u_room = issue_now ? (queue_count <= 4'(QDEPTH - 1) ? 2'd2 : 2'(4'(QDEPTH + 1) - queue_count))
                            : (queue_count <= 4'(QDEPTH - 2) ? 2'd2 : 2'(4'(QDEPTH) - queue_count));

  // Number the new entries
  // The queue has two places more than entries, so at least two places are
  // open even before the entry that issues has left. The children always take
  // the first two open places, pushed or not, and the check's decisions the
  // ones after them, so that no place depends on the pick, the children or
  // the commit. Their ages still put the children behind the check's
  // decisions, which are numbered in slot order.
  // A child of the object that closes in C2 takes the close here. The
  // check's own entries carry the same end and closed bit already.
  assign child_closing = bc_valid && u_push_obj == bc_obj;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      new_want[k] = c2_valid && decided[k];
      new_entry[k].kind = to_probe[k] ? QK_PROBE : to_fetch[k] ? QK_FETCH : to_fetch_any[k] ? QK_RETRY : QK_TRUNC;
      new_entry[k].obj = c2_request.obj;
      new_entry[k].pslot = 2'(k);
      new_entry[k].probe = final_probe[k];
      new_entry[k].hslot = c2_slot[k];
      new_entry[k].first = c2_cover.uncovered && k == 0;
      new_entry[k].closed = c2_cover.closed;
      new_entry[k].obj_end = c2_cover.obj_end;
    end
    for (int p = 0; p < 2; p++) begin
      new_want[4 + p] = u_push[p];
      new_entry[4 + p].kind = u_push_kind[p];
      new_entry[4 + p].obj = u_push_obj;
      new_entry[4 + p].pslot = u_push_pslot[p];
      new_entry[4 + p].probe = u_push_probe[p];
      new_entry[4 + p].hslot = u_push_hslot[p];
      new_entry[4 + p].first = 1'b0;
      new_entry[4 + p].closed = u_push_closed || child_closing;
      new_entry[4 + p].obj_end = child_closing ? bc_end : u_push_end;
    end
    for (int n = 0; n < 6; n++) begin
      new_valid[n] = new_want[n] && (n >= 4 || commit);
    end
    new_age[4] = 3'd4;
    new_age[5] = 3'd5;
    for (int k = 0; k < 4; k++) begin
      new_age[k] = 3'(k);
    end
  end

  // Count three bits as a one-hot number
  function automatic logic [3:0] count_hot(input logic [2:0] bits);
    count_hot[0] = !bits[0] && !bits[1] && !bits[2];
    count_hot[1] = bits[0] && !bits[1] && !bits[2] || !bits[0] && bits[1] && !bits[2] || !bits[0] && !bits[1] && bits[2];
    count_hot[2] = bits[0] && bits[1] && !bits[2] || bits[0] && !bits[1] && bits[2] || !bits[0] && bits[1] && bits[2];
    count_hot[3] = bits[0] && bits[1] && bits[2];
  endfunction

  // Give each new entry the open place of its rank
  // The place of each rank is found from the valid bits, so the decisions
  // only pick among them. Every entry is written into its place, and the
  // commit and the children's pushes, the latest signals here, only set the
  // valid bits.
  always_comb begin
    for (int i = 0; i < QPLACES; i++) begin
      slot_rank[i] = '0;
      for (int j = 0; j < i; j++) begin
        slot_rank[i] = slot_rank[i] + 4'(open_place[j]);
      end
    end
    for (int r = 0; r < 6; r++) begin
      for (int i = 0; i < QPLACES; i++) begin
        rank_place[r][i] = open_place[i] && slot_rank[i] == 4'(r);
      end
    end
    // Select a decision's place with the earlier decisions themselves
    // A count of them followed by a compare put an adder behind the late
    // decisions, so the count is formed one-hot and picks the place.
    new_place[4] = rank_place[0];
    new_place[5] = rank_place[1];
    for (int n = 0; n < 4; n++) begin
      logic [3:0] earlier;
      earlier = count_hot(new_want[2:0] & 3'((1 << n) - 1));
      new_place[n] = '0;
      for (int c = 0; c <= n; c++) begin
        if (new_want[n] && earlier[c]) begin
          new_place[n] = new_place[n] | rank_place[2 + c];
        end
      end
    end
    for (int i = 0; i < QPLACES; i++) begin
      fill_any[i] = 1'b0;
      fill_check[i] = 1'b0;
      fill_rank[i] = '0;
      fill_entry[i] = '0;
      for (int n = 0; n < 6; n++) begin
        fill_any[i] = fill_any[i] || new_place[n][i];
        if (n < 4) begin
          fill_check[i] = fill_check[i] || new_place[n][i];
        end
        fill_rank[i] = fill_rank[i] | {3{new_place[n][i]}} & new_age[n];
        fill_entry[i] = fill_entry[i] | {$bits(entry_t){new_place[n][i]}} & new_entry[n];
      end
      fill[i] = fill_check[i] && commit || new_place[4][i] && u_push[0] || new_place[5][i] && u_push[1];
    end
  end

  // Write the new entries, release the issued one and keep the ages
  always_ff @(posedge clk) begin
    if (!rst_n || bist_clear) begin
      queue_valid <= '0;
    end else begin
      for (int i = 0; i < QPLACES; i++) begin
        if (fill[i]) begin
          queue_valid[i] <= 1'b1;
        end else if (issue_now && issue_pick == 4'(i)) begin
          queue_valid[i] <= 1'b0;
        end
      end
    end
    for (int i = 0; i < QPLACES; i++) begin
      if (fill_any[i]) begin
        queue[i] <= fill_entry[i];
      end else if (bc_valid && queue[i].obj == bc_obj) begin
        queue[i].closed <= 1'b1;
        queue[i].obj_end <= bc_end;
      end
      for (int j = 0; j < QPLACES; j++) begin
        if (fill[i] && fill[j]) begin
          older[i][j] <= fill_rank[i] < fill_rank[j];
        end else if (fill[i]) begin
          older[i][j] <= 1'b0;
        end else if (fill[j]) begin
          older[i][j] <= 1'b1;
        end
      end
    end
  end

  // Hold the history slots of queued windows
  // The mask is a register loaded from the queue as it will stand after the
  // edge, so the tracker's victim choice starts from a flop.
  function automatic logic [11:0] window_slots(input logic [1:0] kind, input logic [4:0] start,
                                                input logic [2:0][3:0] hslot);
    window_slots = '0;
    if (kind == QK_PROBE) begin
      for (int j = 0; j < 3; j++) begin
        if (j < 2 || start > 5'd16) begin
          window_slots[hslot[j]] = 1'b1;
        end
      end
    end
  endfunction

  always_comb begin
    ref_next = '0;
    for (int i = 0; i < QPLACES; i++) begin
      if (queue_valid[i] && !(issue_now && oldest[i])) begin
        ref_next = ref_next | window_slots(queue[i].kind, queue[i].probe[4:0], queue[i].hslot);
      end
    end
    for (int n = 0; n < 6; n++) begin
      if (new_valid[n]) begin
        ref_next = ref_next | window_slots(new_entry[n].kind, new_entry[n].probe[4:0], new_entry[n].hslot);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || bist_clear) begin
      ref_mask <= '0;
    end else begin
      ref_mask <= ref_next;
    end
  end

  // Issue register
  // Test the credits left for both outcomes of the pick
  // A retry entry leaves as a fetch entry when a credit and room are left
  // for it, so that only a retry that finds no credit or no room waits for
  // a check
  assign retry_fetch = |(oldest & retry_place) && credit_ok && fetch_room;
  assign fetch_issued = |(oldest & fetch_place) || retry_fetch;
  assign credits_next = credits - 3'(fetch_issued) + 3'(fetch_credit);

  always_ff @(posedge clk) begin
    if (!rst_n || bist_clear) begin
      iss_valid <= 1'b0;
      probe_valid <= 1'b0;
      credits <= 3'd4;
      credit_ok <= 1'b1;
    end else begin
      iss_valid <= issue_now;
      probe_valid <= issue_now && issued.kind == QK_PROBE;
      credits <= credits_next;
      credit_ok <= fetch_issued ? credits != (fetch_credit ? 3'd0 : 3'd1) : credits != (fetch_credit ? 3'd7 : 3'd0);
    end
    probe_offset <= issued.probe[4:0];
    probe_slot0 <= issued.hslot[0];
    probe_slot1 <= issued.hslot[1];
    probe_slot2 <= issued.hslot[2];
    iss_kind <= retry_fetch ? QK_FETCH : issued.kind;
    iss_obj <= issued.obj;
    iss_pslot <= issued.pslot;
    iss_probe <= issued.probe;
    iss_first <= issued.first;
    iss_closed <= issued.closed || issued_close;
    iss_end <= issued_close ? bc_end : issued.obj_end;
  end

  // Number the probes as they leave the issue register
  // The tag counts the probes issued before, so it steps with probe_valid
  // and waits for nothing from the pick. The clear is delayed by one edge to
  // match.
  always_ff @(posedge clk) begin
    tag_clear <= !rst_n || bist_clear;
    if (tag_clear) begin
      probe_tag <= '0;
    end else begin
      probe_tag <= probe_tag + 4'(probe_valid);
    end
  end

  // Mark the objects that need a check of their own
  // The marks are kept for groups of four IDs, and every active object of a
  // marked group is checked again, since a needless check does no harm. A
  // check that gave up its admission, and a resolution that could not place
  // a child of a closed object, mark for a check. A retry entry marks for a
  // fetch when it resolves. A report request that found no credit, or
  // lost to the resolution's request for another object, marks for a report.
  always_ff @(posedge clk) begin
    if (!rst_n || bist_clear) begin
      refused_q <= 1'b0;
      retry_q <= 1'b0;
      rescan_q <= 1'b0;
    end else begin
      refused_q <= commit && |refused;
      retry_q <= u_retry;
      rescan_q <= u_rescan;
    end
    want_group <= c2_request.obj[7:2];
    rescan_group <= u_push_obj[7:2];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || bist_clear) begin
      mark_report <= '0;
      mark_check <= '0;
      mark_fetch <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        if (miss_resolve && miss_resolve_group == 6'(g) || miss_check && miss_check_group == 6'(g)) begin
          mark_report[g] <= 1'b1;
        end else if (group_take && take_group == 6'(g)) begin
          mark_report[g] <= 1'b0;
        end
        if (refused_q && want_group == 6'(g) || rescan_q && rescan_group == 6'(g)) begin
          mark_check[g] <= 1'b1;
        end else if (group_take && take_group == 6'(g)) begin
          mark_check[g] <= 1'b0;
        end
        if (retry_q && rescan_group == 6'(g)) begin
          mark_fetch[g] <= 1'b1;
        end else if (group_take && take_group == 6'(g)) begin
          mark_fetch[g] <= 1'b0;
        end
      end
    end
  end

  // Scan the groups for one whose check can make progress
  // A report waits for a credit and a fetch for the checks' fetch entry to
  // issue, so that a check is not repeated in vain. A taken group gives up
  // its marks, and a check that still cannot do its work marks it again.
  assign mark_ready = mark_report & {GROUPS{rep_room_q}} | mark_check | mark_fetch & {GROUPS{!fetch_busy_q}};

  always_ff @(posedge clk) begin
    rep_room_q <= rep_room;
    fetch_busy_q <= fetch_busy;
  end

  // Take the group of a child that could not be placed at once
  // Such a child of a closed object waits for nothing but this check.
  assign take_group = rescan_q ? rescan_group : scan_group;
  assign group_take = !pass_valid && (rescan_q || mark_ready[scan_group]);

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      group_active[m] = active[{take_group, 2'(m)}] && !(free_now && free_now_obj == {take_group, 2'(m)});
      pass_freed[m] = free_now && free_now_obj == {pass_group, 2'(m)};
    end
  end

  // Check the group's objects that are active, one after the other
  // An object that is not active when its group is taken needs no check. One
  // that becomes active later has its open beat's check queued already, so a
  // check of it can only come after that one. A free drops the object from
  // the pass.
  assign recheck_valid = pass_valid && pass_active[pass_member];
  assign recheck_obj = {pass_group, pass_member};

  always_ff @(posedge clk) begin
    if (!rst_n || bist_clear) begin
      scan_group <= '0;
      pass_valid <= 1'b0;
      recheck_wait <= '0;
    end else begin
      if (!pass_valid) begin
        scan_group <= scan_group + 6'(!rescan_q);
        pass_valid <= group_take;
      end else if ((!recheck_valid || push_recheck) && pass_member == 2'd3) begin
        pass_valid <= 1'b0;
      end
      recheck_wait <= recheck_valid && !push_recheck ? {recheck_wait[5] | &recheck_wait[4:0], recheck_wait[4:0] + 5'd1}
                                                     : 6'd0;
    end
    if (!pass_valid) begin
      pass_group <= take_group;
      pass_member <= '0;
      pass_active <= group_active;
    end else begin
      if (!recheck_valid || push_recheck) begin
        pass_member <= pass_member + 1'b1;
      end
      pass_active <= pass_active & ~pass_freed;
    end
  end

  // Stop one beat for a gap when none has come for 32 cycles
  // Most requests find a gap within a few cycles, and an earlier stall costs
  // more beats than it saves. The gap reaches the push about five cycles
  // after the stall, so the stall lasts one cycle, and comes again every 32
  // cycles if the gap was taken by something else.
  assign recheck_stall = recheck_wait == 6'd32;
  assign busy = count != 5'd0 || |queue_valid || iss_valid;

  // An issued window still finds its lines in the slots it names
  logic [2:0][3:0] issued_slot;
  logic [2:0][11:0] issued_pick;
  logic [2:0]      issued_tag_ok;
  logic            issued_bytes_ok;

  assign issued_slot = {probe_slot2, probe_slot1, probe_slot0};

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      issued_pick[j] = 12'(1) << issued_slot[j];
    end
  end

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      issued_tag_ok[j] = mir_valid[issued_slot[j]] && mir_obj[issued_slot[j]] == iss_obj
                         && {1'b0, mir_line[issued_slot[j]]} == {1'b0, iss_probe[19:5]} + 16'(j)
                         || j == 2 && iss_probe[4:0] <= 5'd16;
    end
  end

  ftc_seq_ready u_issue_check (
    .start      (iss_probe[4:0]),
    .hit        (3'b111),
    .pick       (issued_pick),
    .mir_top    (mir_top),
    .mir_bottom (mir_bottom),
    .alloc_now  (1'b0),
    .alloc_pick (12'd0),
    .ready      (issued_bytes_ok)
  );

  // Check only once a reset has been seen, since the flops start unknown
  logic checking;
  initial checking = 1'b0;
  always @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!checking || rst_n !== 1'b1) !probe_valid || &issued_tag_ok && issued_bytes_ok);

  // Every new entry finds an open place
  logic places_found;

  always_comb begin
    places_found = 1'b1;
    for (int n = 0; n < 6; n++) begin
      if (new_valid[n] && !(|new_place[n])) begin
        places_found = 1'b0;
      end
    end
  end

  assert property (@(posedge clk) disable iff (!checking || rst_n !== 1'b1) places_found);

  // No more than two fetch entries wait in the queue
  assert property (@(posedge clk) disable iff (!checking || rst_n !== 1'b1) $countones(queue_valid & fetch_place) <= 2);

endmodule

// Probes in flight and object classification state
module ftc_obj_state (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   bist_clear,

  input  logic                   iss_valid,
  input  logic [1:0]             iss_kind,
  input  logic [7:0]             iss_obj,
  input  logic [1:0]             iss_pslot,
  input  logic [31:0]            iss_probe,
  input  logic                   iss_first,
  input  logic                   iss_closed,
  input  logic [20:0]            iss_end,
  input  logic [3:0]             iss_tag,

  input  logic                   win_valid_q,
  input  logic [3:0]             win_tag_q,
  input  logic                   mhit_valid,
  input  logic [3:0]             mhit_tag,
  input  logic                   mhit_match,
  input  logic [7:0]             mhit_class,
  input  logic [6:0]             mhit_rule,
  input  logic [3:0]             mhit_prio,

  output logic [3:0]             sel_e2,
  output logic                   read_rule,
  output logic [6:0]             read_index,
  output logic [19:0]            offset_e11,
  input  logic [1:0]             child_enable,
  input  logic                   child_kind,
  input  logic [1:0][19:0]       child_offset,
  input  logic [1:0]             child_overflow,
  input  logic [6:0]             child_rule,
  input  logic [3:0]             child_sel,

  input  logic [11:0]            mir_valid,
  input  logic [11:0][7:0]       mir_obj,
  input  logic [11:0][14:0]      mir_line,
  input  logic [11:0][13:0]      mir_lower,
  input  logic [11:0][5:0]       mir_top,
  input  logic [11:0][5:0]       mir_bottom,
  input  logic                   alloc_now,
  input  logic [3:0]             alloc_slot,
  input  logic [11:0]            alloc_pick,
  input  logic [7:0]             alloc_obj,
  input  logic [14:0]            alloc_line,
  input  logic [13:0]            alloc_lower,
  input  logic                   child_admit,
  output logic [11:0]            child_cand,

  input  logic                   bc_valid,
  input  logic [7:0]             bc_obj,
  input  logic [20:0]            bc_end,
  input  logic [1:0]             u_room,
  input  logic                   u_fetch_ok,

  output logic                   st_re,
  output logic [6:0]             st_raddr,
  output logic                   st_we,
  output logic [6:0]             st_waddr,
  output logic [63:0]            st_wdata,
  output logic [63:0]            st_wmask,
  input  logic [63:0]            st_rdata,
  output logic [3:0]             prb_we,
  output logic [6:0]             prb_waddr,
  output logic [3:0][63:0]       prb_wdata,
  output logic [63:0]            prb_wmask,

  output logic [2:0][7:0]        rec_obj,
  output logic [2:0][1:0][3:0]   rec_hot,
  output logic [2:0][1:0][31:0]  rec_entry,
  output logic [1:0][3:0]        write_hot,

  output logic                   u_ss_we,
  output logic [7:0]             u_ss_obj,
  output logic [3:0]             u_ss_mask,
  output logic [3:0][1:0]        u_ss_value,
  output logic [1:0]             u_push,
  output logic [1:0][1:0]        u_push_kind,
  output logic [7:0]             u_push_obj,
  output logic [1:0][1:0]        u_push_pslot,
  output logic [1:0][31:0]       u_push_probe,
  output logic [1:0][2:0][3:0]   u_push_hslot,
  output logic                   u_push_closed,
  output logic [20:0]            u_push_end,
  output logic                   u_rescan,
  output logic                   u_retry,

  output logic                   fetch_valid,
  output logic [47:0]            fetch_req,
  output logic                   u_rep_req,
  output logic [7:0]             u_rep_obj,
  output logic [23:0]            u_rep_word,
  output logic                   u_fetch,
  output logic [1:0]             u_fetch_beats,
  output logic                   probe_in_flight,
  output logic                   pipe_busy
);

  localparam logic [1:0] SS_FREE = 2'd0;
  localparam logic [1:0] SS_WAIT = 2'd1;
  localparam logic [1:0] SS_BUSY = 2'd2;
  localparam logic [1:0] SS_FETCH = 2'd3;
  localparam logic [1:0] QK_PROBE = 2'd0;
  localparam logic [1:0] QK_FETCH = 2'd1;
  localparam logic [1:0] QK_TRUNC = 2'd2;
  localparam logic [1:0] QK_RETRY = 2'd3;

  typedef struct packed {
    logic        valid;
    logic [1:0]  kind;
    logic [7:0]  obj;
    logic [1:0]  pslot;
    logic [31:0] probe;
    logic        first;
    logic        closed;
    logic [20:0] obj_end;
    logic [3:0]  tag;
    logic        hit;
    logic [7:0]  hit_class;
    logic [6:0]  hit_rule;
    logic [3:0]  hit_prio;
    logic        has_rule;
  } flight_t;

  typedef struct packed {
    logic [3:0] occupied;
    logic       truncated;
    logic       limit;
    logic       fetched;
    logic       dropped;
    logic [4:0] step;
    logic [6:0] rule;
    logic [7:0] class_id;
    logic [3:0] prio;
  } state_t;

  flight_t [14:1] stage;
  flight_t     entering;
  // The tag and the rule flag are not needed by the last stage
  /* verilator lint_off UNUSEDSIGNAL */
  flight_t     resolving;
  /* verilator lint_on UNUSEDSIGNAL */

  logic        mhit_valid_q;
  logic [3:0]  mhit_tag_q;
  logic        mhit_match_q;
  logic [7:0]  mhit_class_q;
  logic [6:0]  mhit_rule_q;
  logic [3:0]  mhit_prio_q;

  logic [1:0]        s1_valid;
  logic [1:0][19:0]  s1_offset;
  logic [1:0]        s1_overflow;
  logic              s1_kind;
  logic [6:0]        s1_rule;
  logic [3:0]        s1_sel;
  logic [1:0][2:0]   s1_hit;
  logic [1:0][2:0][3:0] s1_slot;
  logic [1:0][2:0][11:0] s1_pick;
  logic [1:0][2:0][11:0] m_pick;
  logic [1:0][2:0]   m_hit;
  logic [1:0][2:0][3:0] m_slot;
  logic [1:0][11:0]  m_cand;
  logic [1:0]        child_ready;
  logic              child_same_alloc;
  logic [1:0][20:0]  s1_end;
  logic [1:0]        past_own;
  logic [1:0]        past_close;
  logic [4:0]        newer;
  logic              close_hit;
  logic [5:0]        beats;
  logic              better;

  logic [2:0]  rec_valid;
  state_t [2:0] committed;
  state_t      current;
  state_t      updated;
  logic        closed_now;
  logic [20:0] end_now;
  logic [3:0]  free;
  logic [1:0]  room;
  logic [1:0][1:0] push_kind;
  logic [1:0]  made;
  logic [1:0][1:0] made_slot;
  logic [1:0][31:0] made_probe;
  logic [1:0]  write;
  logic [1:0][1:0] write_slot;
  logic [1:0][31:0] write_entry;
  logic [23:0] report_word;

  // Mark probes of an object that has just closed
  function automatic flight_t snoop(input flight_t record, input logic valid, input logic [7:0] obj,
                                    input logic [20:0] obj_end);
    flight_t result;
    result = record;
    if (valid && record.obj == obj) begin
      result.closed = 1'b1;
      result.obj_end = obj_end;
    end
    return result;
  endfunction

  // Take the issue register into the flight pipeline
  always_comb begin
    entering = '0;
    entering.valid = iss_valid;
    entering.kind = iss_kind;
    entering.obj = iss_obj;
    entering.pslot = iss_pslot;
    entering.probe = iss_probe;
    entering.first = iss_first;
    entering.closed = iss_closed;
    entering.obj_end = iss_end;
    entering.tag = iss_tag;
  end

  // Capture the merged hit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mhit_valid_q <= 1'b0;
    end else begin
      mhit_valid_q <= mhit_valid;
    end
    mhit_tag_q <= mhit_tag;
    mhit_match_q <= mhit_match;
    mhit_class_q <= mhit_class;
    mhit_rule_q <= mhit_rule;
    mhit_prio_q <= mhit_prio;
  end

  // Apply the hit's rule for kind S and the probe's own rule for kind F
  assign read_rule = stage[9].valid && stage[9].kind == QK_PROBE && (stage[9].probe[27] || mhit_match_q);
  assign read_index = stage[9].probe[27] ? stage[9].probe[26:20] : mhit_rule_q;
  assign sel_e2 = stage[2].probe[31:28];
  assign offset_e11 = stage[11].probe[19:0];

  always_ff @(posedge clk) begin
    for (int e = 1; e <= 14; e++) begin
      flight_t record;
      record = e == 1 ? entering : stage[e-1];
      if (e == 10) begin
        record.hit = stage[9].kind == QK_PROBE && !stage[9].probe[27] && mhit_match_q;
        record.hit_class = mhit_class_q;
        record.hit_rule = mhit_rule_q;
        record.hit_prio = mhit_prio_q;
        record.has_rule = read_rule;
      end
      stage[e] <= snoop(record, bc_valid, bc_obj, bc_end);
      if (!rst_n || bist_clear) begin
        stage[e].valid <= 1'b0;
      end
    end
  end

  // Read the state two edges before the update
  assign st_re = stage[12].valid;
  assign st_raddr = stage[12].obj[7:1];

  // Compare the children's object with the beat's once for both lookups
  assign child_same_alloc = alloc_obj == stage[13].obj;

  // Look up the children's lines
  for (genvar c = 0; c < 2; c++) begin : g_child_match
    ftc_seq_match u_match (
      .obj        (stage[13].obj),
      .offset     (child_offset[c]),
      .mir_valid  (mir_valid),
      .mir_obj    (mir_obj),
      .mir_line   (mir_line),
      .mir_lower  (mir_lower),
      .alloc_now  (alloc_now),
      .alloc_slot (alloc_slot),
      .alloc_pick (alloc_pick),
      .alloc_same (child_same_alloc),
      .alloc_line (alloc_line),
      .alloc_lower(alloc_lower),
      .hit        (m_hit[c]),
      .slot       (m_slot[c]),
      .pick       (m_pick[c]),
      .cand       (m_cand[c])
    );
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      s1_valid[c] <= stage[13].valid && stage[13].has_rule && child_enable[c];
    end
    s1_offset <= child_offset;
    for (int c = 0; c < 2; c++) begin
      s1_end[c] <= {1'b0, child_offset[c]} + 21'd48;
    end
    s1_overflow <= child_overflow;
    s1_kind <= child_kind;
    s1_rule <= child_rule;
    s1_sel <= child_sel;
    s1_hit <= m_hit;
    s1_slot <= m_slot;
    s1_pick <= m_pick;
    if (!rst_n || bist_clear) begin
      child_cand <= '0;
    end else if (stage[13].valid && stage[13].has_rule) begin
      child_cand <= (child_enable[0] && !child_overflow[0] ? m_cand[0] : 12'd0)
                    | (child_enable[1] && !child_overflow[1] ? m_cand[1] : 12'd0);
    end else begin
      child_cand <= '0;
    end
  end

  for (genvar c = 0; c < 2; c++) begin : g_child_ready
    ftc_seq_ready u_ready (
      .start      (s1_offset[c][4:0]),
      .hit        (s1_hit[c]),
      .pick       (s1_pick[c]),
      .mir_top    (mir_top),
      .mir_bottom (mir_bottom),
      .alloc_now  (alloc_now),
      .alloc_pick (alloc_pick),
      .ready      (child_ready[c])
    );
  end

  // Resolve: forward the three newest writes over the RAM word
  assign resolving = stage[14];

  // Pick the newest source of the state word one edge early
  // Record r at the resolution is record r - 1 now, and record 0 is the
  // resolution in progress. Bits 3 and 4 pick the low and the high half of
  // the RAM word.
  always_ff @(posedge clk) begin
    logic [2:0] same;
    same[0] = resolving.valid && stage[13].obj == resolving.obj;
    same[1] = rec_valid[0] && stage[13].obj == rec_obj[0];
    same[2] = rec_valid[1] && stage[13].obj == rec_obj[1];
    if (!rst_n || bist_clear) begin
      newer <= 5'b01000;
    end else begin
      newer[0] <= same[0];
      newer[1] <= same[1] && !same[0];
      newer[2] <= same[2] && !same[0] && !same[1];
      newer[3] <= !(|same) && !stage[13].obj[0];
      newer[4] <= !(|same) && stage[13].obj[0];
    end
  end

  always_comb begin
    current = {32{newer[0]}} & committed[0] | {32{newer[1]}} & committed[1]
              | {32{newer[2]}} & committed[2]
              | {32{newer[3]}} & st_rdata[31:0] | {32{newer[4]}} & st_rdata[63:32];
    if (resolving.first) begin
      current = '0;
      current.occupied = 4'b0001;
    end
  end

  // Compare the hit with every source of the state word in parallel
  // The key is priority, class and rule from word bits 3:0, 11:4 and 18:12
  function automatic logic [18:0] best_key(input logic [18:0] word);
    return {word[3:0], word[11:4], word[18:12]};
  endfunction

  always_comb begin
    logic [18:0] hit_key;
    hit_key = {resolving.hit_prio, resolving.hit_class, resolving.hit_rule};
    for (int r = 0; r < 3; r++) begin
      beats[r] = hit_key > best_key(committed[r][18:0]);
    end
    beats[3] = hit_key > best_key(st_rdata[18:0]);
    beats[4] = hit_key > best_key(st_rdata[50:32]);
    beats[5] = hit_key != '0;
    better = resolving.hit && (resolving.first ? beats[5]
             : newer[0] && beats[0] || newer[1] && beats[1] || newer[2] && beats[2]
               || newer[3] && beats[3] || newer[4] && beats[4]);
  end

  // Test each child's window against both ends in parallel
  assign close_hit = bc_valid && bc_obj == resolving.obj;
  assign closed_now = resolving.closed || close_hit;
  assign end_now = close_hit ? bc_end : resolving.obj_end;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      past_own[c] = s1_end[c] > resolving.obj_end;
      past_close[c] = s1_end[c] > bc_end;
    end
  end

  // Place the children in free pending slots, refusing them past step 31
  always_comb begin
    logic [4:0] step;
    updated = current;
    u_ss_mask = '0;
    u_ss_value = '0;
    u_push = '0;
    u_rescan = 1'b0;
    made = '0;
    made_slot = '0;
    made_probe = '0;
    write = '0;
    write_slot = '0;
    write_entry = '0;
    room = u_room;
    push_kind = {QK_PROBE, QK_PROBE};
    free = '0;
    step = current.step;

    case (resolving.kind)
      QK_FETCH: begin
        updated.fetched = 1'b1;
        u_ss_mask[resolving.pslot] = 1'b1;
        u_ss_value[resolving.pslot] = SS_FETCH;
        write[0] = 1'b1;
        write_slot[0] = resolving.pslot;
        write_entry[0] = resolving.probe;
      end
      QK_RETRY: begin
        u_ss_mask[resolving.pslot] = 1'b1;
        u_ss_value[resolving.pslot] = SS_WAIT;
        write[0] = 1'b1;
        write_slot[0] = resolving.pslot;
        write_entry[0] = resolving.probe;
      end
      QK_TRUNC: begin
        updated.truncated = 1'b1;
        updated.occupied[resolving.pslot] = 1'b0;
        u_ss_mask[resolving.pslot] = 1'b1;
        u_ss_value[resolving.pslot] = SS_FREE;
      end
      default: begin
        updated.occupied[resolving.pslot] = 1'b0;
        u_ss_mask[resolving.pslot] = 1'b1;
        u_ss_value[resolving.pslot] = SS_FREE;
        if (better) begin
          updated.prio = resolving.hit_prio;
          updated.class_id = resolving.hit_class;
          updated.rule = resolving.hit_rule;
        end
        free = ~updated.occupied;
        for (int c = 0; c < 2; c++) begin
          if (s1_valid[c]) begin
            if (s1_overflow[c]) begin
              updated.truncated = 1'b1;
            end else if (step == 5'd31) begin
              updated.limit = 1'b1;
            end else if (free == 4'd0) begin
              updated.dropped = 1'b1;
            end else begin
              step = step + 1'b1;
              made[c] = 1'b1;
              for (int k = 3; k >= 0; k--) begin
                if (free[k]) begin
                  made_slot[c] = 2'(k);
                end
              end
              free[made_slot[c]] = 1'b0;
              made_probe[c] = {s1_sel, c == 0 ? s1_kind : 1'b0, s1_rule, s1_offset[c]};
            end
          end
        end
        updated.step = step;

        // Queue each child that is ready, or a fetch of its bytes
        // A child of a closed object whose bytes have left the history becomes
        // a fetch entry while the issue queue holds none, and a retry entry
        // otherwise, which leaves as a fetch when a credit is left. Any other
        // child that is not ready, or that finds no room, waits. After the
        // close nothing would wake it, so its object is checked again, and
        // that check, which needs a cycle without a beat, decides it.
        for (int c = 0; c < 2; c++) begin
          if (made[c]) begin
            if (close_hit ? past_close[c] : resolving.closed && past_own[c]) begin
              updated.truncated = 1'b1;
            end else begin
              updated.occupied[made_slot[c]] = 1'b1;
              u_ss_mask[made_slot[c]] = 1'b1;
              write[c] = 1'b1;
              write_slot[c] = made_slot[c];
              write_entry[c] = made_probe[c];
              if (child_ready[c] && child_admit && room != 2'd0) begin
                u_push[c] = 1'b1;
                u_ss_value[made_slot[c]] = SS_BUSY;
                room = room - 1'b1;
              end else if (closed_now && !child_ready[c] && room != 2'd0) begin
                u_push[c] = 1'b1;
                u_ss_value[made_slot[c]] = SS_BUSY;
                room = room - 1'b1;
                push_kind[c] = u_fetch_ok ? QK_FETCH : QK_RETRY;
              end else begin
                u_ss_value[made_slot[c]] = SS_WAIT;
                u_rescan = u_rescan || closed_now;
              end
            end
          end
        end
      end
    endcase

    // Fill in the children's entries whether they are pushed or not
    // A place that is not pushed stays invalid, so only the push bits wait
    // for the room and the close.
    for (int c = 0; c < 2; c++) begin
      u_push_kind[c] = push_kind[c];
      u_push_pslot[c] = made_slot[c];
      u_push_probe[c] = {s1_sel, c == 0 ? s1_kind : 1'b0, s1_rule, s1_offset[c]};
      u_push_hslot[c] = s1_slot[c];
    end

    report_word = {updated.class_id, updated.rule, updated.step, updated.dropped, updated.fetched,
                   updated.limit, updated.truncated};

    // Park the report word in slot 3 once nothing is pending
    if (updated.occupied == 4'd0) begin
      write[0] = 1'b1;
      write_slot[0] = 2'd3;
      write_entry[0] = {8'd0, report_word};
    end
  end

  assign u_ss_we = resolving.valid;
  assign u_ss_obj = resolving.obj;
  assign u_push_obj = resolving.obj;
  assign u_push_closed = closed_now;
  assign u_push_end = end_now;
  assign u_rep_req = resolving.valid && updated.occupied == 4'd0 && closed_now;
  assign u_rep_obj = resolving.obj;
  assign u_rep_word = report_word;
  assign u_fetch = resolving.valid && resolving.kind == QK_FETCH;
  assign u_retry = resolving.valid && resolving.kind == QK_RETRY;
  assign u_fetch_beats = resolving.probe[4:0] > 5'd16 ? 2'd3 : 2'd2;

  // Commit records, newest first
  // Each valid record names the slots it writes one-hot, so that the
  // forwarding into the checks starts from flops.
  always_comb begin
    for (int w = 0; w < 2; w++) begin
      for (int k = 0; k < 4; k++) begin
        write_hot[w][k] = resolving.valid && write[w] && write_slot[w] == 2'(k);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || bist_clear) begin
      rec_valid <= '0;
      rec_hot <= '0;
    end else begin
      rec_valid <= {rec_valid[1:0], resolving.valid};
      rec_hot <= {rec_hot[1:0], write_hot};
    end
    rec_obj <= {rec_obj[1:0], resolving.obj};
    rec_entry <= {rec_entry[1:0], write_entry};
    committed[2] <= committed[1];
    committed[1] <= committed[0];
    committed[0] <= updated;
  end

  // Write the state and the new entries from the newest record
  assign st_we = rec_valid[0];
  assign st_waddr = rec_obj[0][7:1];
  assign st_wdata = {committed[0], committed[0]};
  assign st_wmask = rec_obj[0][0] ? {32'hffffffff, 32'h0} : {32'h0, 32'hffffffff};
  assign prb_waddr = rec_obj[0][7:1];
  assign prb_wmask = st_wmask;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      prb_we[k] = 1'b0;
      prb_wdata[k] = '0;
      for (int w = 0; w < 2; w++) begin
        if (rec_hot[0][w][k]) begin
          prb_we[k] = 1'b1;
          prb_wdata[k] = {rec_entry[0][w], rec_entry[0][w]};
        end
      end
    end
  end

  // Send the fetch request of a fetch entry
  // The output registers differ from the report unit's copies, so synthesis
  // keeps them apart and each port has a lightly loaded register. The request
  // loads whenever a fetch entry is at the stage, valid or not, and the valid
  // bit takes the partition reset alone, since nothing is in flight when a
  // BIST run ends.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= resolving.valid && resolving.kind == QK_FETCH;
    end
    if (resolving.kind == QK_FETCH) begin
      fetch_req <= {resolving.obj, resolving.probe[19:0], 6'd48, resolving.pslot, resolving.probe[26:20],
                    current.step};
    end
  end

  always_comb begin
    probe_in_flight = 1'b0;
    pipe_busy = |rec_valid || fetch_valid;
    for (int e = 1; e <= 14; e++) begin
      probe_in_flight = probe_in_flight || stage[e].valid && stage[e].kind == QK_PROBE;
      pipe_busy = pipe_busy || stage[e].valid;
    end
  end

  // Check only once a reset has been seen, since the flops start unknown
  logic checking;
  initial checking = 1'b0;
  always @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b1;
    end
  end

  // The window and the merged hit arrive three and nine edges after issue
  assert property (@(posedge clk) disable iff (!checking || rst_n !== 1'b1)
                   win_valid_q == (stage[3].valid && stage[3].kind == QK_PROBE)
                   && (!win_valid_q || win_tag_q == stage[3].tag));
  assert property (@(posedge clk) disable iff (!checking || rst_n !== 1'b1)
                   mhit_valid_q == (stage[9].valid && stage[9].kind == QK_PROBE)
                   && (!mhit_valid_q || mhit_tag_q == stage[9].tag));

endmodule

// Sequencer partition
module ftc_seq (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         beat_valid,
  input  logic [7:0]   beat_obj,
  input  logic [14:0]  beat_line,
  input  logic [4:0]   beat_start,
  input  logic [5:0]   beat_len,
  input  logic         beat_open,
  input  logic         beat_close,
  input  logic         beat_drop,
  output logic         beat_stall,
  output logic         wr_valid,
  output logic [3:0]   wr_slot,

  output logic         probe_valid,
  output logic [3:0]   probe_tag,
  output logic [4:0]   probe_offset,
  output logic [3:0]   probe_slot0,
  output logic [3:0]   probe_slot1,
  output logic [3:0]   probe_slot2,

  input  logic         win_valid,
  input  logic [3:0]   win_tag,
  input  logic [383:0] win_data,

  input  logic         mhit_valid,
  input  logic [3:0]   mhit_tag,
  input  logic         mhit_match,
  input  logic [7:0]   mhit_class,
  input  logic [6:0]   mhit_rule,
  input  logic [3:0]   mhit_prio,

  input  logic         cfg_valid,
  input  logic [2:0]   cfg_sel,
  input  logic [7:0]   cfg_addr,
  input  logic [63:0]  cfg_data,
  input  logic         cfg_hold,
  output logic         cfg_ack,

  input  logic         ctl_tables_valid,
  output logic         seq_idle,
  output logic         drop_open,
  output logic         drop_orphan,

  output logic         fetch_valid,
  output logic [47:0]  fetch_req,
  input  logic         fetch_credit,
  output logic         rep_valid,
  output logic [31:0]  rep_data,
  input  logic         rep_credit,
  output logic         free_valid,
  output logic [7:0]   free_obj,

  input  logic         bist_start,
  output logic         bist_done,
  output logic [6:0]   bist_fail,

  // Scan chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic [6:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [6:0]   scan_out
);

  logic        rst_q;
  logic        cfg_valid_q;
  logic [2:0]  cfg_sel_q;
  logic [7:0]  cfg_addr_q;
  logic [63:0] cfg_data_q;
  logic        cfg_hold_q;
  logic        tables_valid_q;
  logic        fetch_credit_q;
  logic        rep_credit_q;
  logic        bist_start_q;
  logic        bist_done_q;
  logic        bist_clear;

  // Memory BIST
  logic              bist_sel;
  logic              bist_start_seen;
  logic              issue_block;
  logic              bist_ce;
  logic              bist_we;
  logic [6:0]        bist_addr;
  logic [63:0]       bist_wdata;
  logic [6:0][63:0]  ram_rdata;

  // Mirror and allocation
  logic [11:0]       mir_valid;
  logic [11:0][7:0]  mir_obj;
  logic [11:0][14:0] mir_line;
  logic [11:0][13:0] mir_lower;
  logic [11:0][5:0]  mir_top;
  logic [11:0][5:0]  mir_bottom;
  logic              alloc_now;
  logic              beat_present;
  logic [3:0]        alloc_slot;
  logic [11:0]       alloc_pick;
  logic [7:0]        alloc_obj;
  logic [14:0]       alloc_line;
  logic [13:0]       alloc_lower;
  logic [11:0]       ref_mask;
  logic [11:0]       pin_recent;
  logic [11:0]       pin_fetch;
  logic [11:0]       check_cand;
  logic [11:0]       child_cand;
  logic              child_admit;
  logic              check_admit;

  // Check requests and object flags
  logic              chk_push;
  logic [7:0]        chk_obj;
  logic [20:0]       chk_end;
  logic              chk_open;
  logic              chk_close;
  logic              chk_pin;
  logic [3:0]        chk_slot;
  logic              chk_full;
  logic              recheck_stall;
  logic [11:0]       chk_pin_slot;
  logic [15:0]       owe_valid;
  logic [15:0][7:0]  owe_obj;
  logic              fetch_pending;
  logic [7:0]        fetch_obj;
  logic              free_now;
  logic [7:0]        free_now_obj;
  logic [255:0]      active;
  logic              any_active;

  // RAM ports
  logic              cov_re;
  logic [6:0]        cov_raddr;
  logic              cov_we;
  logic [6:0]        cov_waddr;
  logic [63:0]       cov_wdata;
  logic [63:0]       cov_wmask;
  logic              prb_re;
  logic [6:0]        prb_raddr;
  logic [3:0]        prb_we;
  logic [6:0]        prb_waddr;
  logic [3:0][63:0]  prb_wdata;
  logic [63:0]       prb_wmask;
  logic              st_re;
  logic [6:0]        st_raddr;
  logic              st_we;
  logic [6:0]        st_waddr;
  logic [63:0]       st_wdata;
  logic [63:0]       st_wmask;
  logic              rule_ce;
  logic              rule_we;
  logic [6:0]        rule_addr;
  logic [63:0]       rule_wdata;

  // Resolution
  logic [2:0][7:0]        rec_obj;
  logic [2:0][1:0][3:0]   rec_hot;
  logic [2:0][1:0][31:0]  rec_entry;
  logic [1:0][3:0]        write_hot;
  logic                   u_ss_we;
  logic [7:0]             u_ss_obj;
  logic [3:0]             u_ss_mask;
  logic [3:0][1:0]        u_ss_value;
  logic [1:0]             u_push;
  logic [1:0][1:0]        u_push_kind;
  logic [7:0]             u_push_obj;
  logic [1:0][1:0]        u_push_pslot;
  logic [1:0][31:0]       u_push_probe;
  logic [1:0][2:0][3:0]   u_push_hslot;
  logic                   u_push_closed;
  logic [20:0]            u_push_end;
  logic [1:0]             u_room;
  logic                   u_rescan;
  logic                   u_fetch_ok;
  logic                   u_retry;
  logic                   bc_valid;
  logic [7:0]             bc_obj;
  logic [20:0]            bc_end;

  // Issue
  logic              iss_valid;
  logic [1:0]        iss_kind;
  logic [7:0]        iss_obj;
  logic [1:0]        iss_pslot;
  logic [31:0]       iss_probe;
  logic              iss_first;
  logic              iss_closed;
  logic [20:0]       iss_end;
  logic              queue_busy;
  logic              probe_in_flight;
  logic              pipe_busy;

  // Rule unit
  logic [6:0]        open_rule;
  logic [3:0]        open_sel;
  logic              win_valid_q;
  logic [3:0]        win_tag_q;
  logic [3:0]        sel_e2;
  logic              read_rule;
  logic [6:0]        read_index;
  logic [19:0]       offset_e11;
  logic [1:0]        child_enable;
  logic              child_kind;
  logic [1:0][19:0]  child_offset;
  logic [1:0]        child_overflow;
  logic [6:0]        child_rule;
  logic [3:0]        child_sel;

  // Reports
  logic              u_rep_req;
  logic [7:0]        u_rep_obj;
  logic [23:0]       u_rep_word;
  logic              u_fetch;
  logic [1:0]        u_fetch_beats;
  logic              c2_rep_req;
  logic [7:0]        c2_rep_obj;
  logic [23:0]       c2_rep_word;
  logic              c2_resent;
  logic              rep_room;
  logic              miss_resolve;
  logic [5:0]        miss_resolve_group;
  logic              miss_check;
  logic [5:0]        miss_check_group;
  logic              fetch_room;

  // Register the reset and the control inputs
  always_ff @(posedge clk) begin
    rst_q <= rst_n;
    cfg_sel_q <= cfg_sel;
    cfg_addr_q <= cfg_addr;
    cfg_data_q <= cfg_data;
    if (!rst_q) begin
      cfg_valid_q <= 1'b0;
      cfg_hold_q <= 1'b0;
      tables_valid_q <= 1'b0;
      fetch_credit_q <= 1'b0;
      rep_credit_q <= 1'b0;
      bist_start_q <= 1'b0;
      bist_done_q <= 1'b0;
    end else begin
      cfg_valid_q <= cfg_valid;
      cfg_hold_q <= cfg_hold;
      tables_valid_q <= ctl_tables_valid;
      fetch_credit_q <= fetch_credit;
      rep_credit_q <= rep_credit;
      bist_start_q <= bist_start;
      bist_done_q <= bist_done;
    end
  end

  // Clear object, slot and queue state when a BIST run ends
  assign bist_clear = bist_done && !bist_done_q;

  // Block issue with a lightly loaded copy of the BIST select
  // The copy rises with the start request, which raises the select at the
  // same edge, and falls one cycle after the select, in the cycle that clears
  // the queue anyway. The select itself drives every RAM port.
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      bist_start_seen <= 1'b0;
      issue_block <= 1'b0;
    end else begin
      bist_start_seen <= bist_start_q;
      issue_block <= bist_sel || bist_start_q && !bist_start_seen;
    end
  end

  ftc_mbist #(
    .N  (7),
    .AW (7)
  ) u_mbist (
    .clk        (clk),
    .rst_n      (rst_q),
    .bist_start (bist_start_q),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .rdata_q    (ram_rdata),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail)
  );

  // Memories, in BIST order
  ftc_sram_128x64 u_rule_ram (
    .clk        (clk),
    .bist_sel   (bist_sel),
    .ce         (rule_ce),
    .we         (rule_we),
    .addr       (rule_addr),
    .wdata      (rule_wdata),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .rdata_q    (ram_rdata[0])
  );

  ftc_rf_128x64 u_probe_ram0 (
    .clk        (clk),
    .bist_sel   (bist_sel),
    .re         (prb_re),
    .raddr      (prb_raddr),
    .we         (prb_we[0]),
    .waddr      (prb_waddr),
    .wdata      (prb_wdata[0]),
    .wmask      (prb_wmask),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .rdata_q    (ram_rdata[1])
  );

  ftc_rf_128x64 u_probe_ram1 (
    .clk        (clk),
    .bist_sel   (bist_sel),
    .re         (prb_re),
    .raddr      (prb_raddr),
    .we         (prb_we[1]),
    .waddr      (prb_waddr),
    .wdata      (prb_wdata[1]),
    .wmask      (prb_wmask),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .rdata_q    (ram_rdata[2])
  );

  ftc_rf_128x64 u_probe_ram2 (
    .clk        (clk),
    .bist_sel   (bist_sel),
    .re         (prb_re),
    .raddr      (prb_raddr),
    .we         (prb_we[2]),
    .waddr      (prb_waddr),
    .wdata      (prb_wdata[2]),
    .wmask      (prb_wmask),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .rdata_q    (ram_rdata[3])
  );

  ftc_rf_128x64 u_probe_ram3 (
    .clk        (clk),
    .bist_sel   (bist_sel),
    .re         (prb_re),
    .raddr      (prb_raddr),
    .we         (prb_we[3]),
    .waddr      (prb_waddr),
    .wdata      (prb_wdata[3]),
    .wmask      (prb_wmask),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .rdata_q    (ram_rdata[4])
  );

  ftc_rf_128x64 u_state_ram0 (
    .clk        (clk),
    .bist_sel   (bist_sel),
    .re         (cov_re),
    .raddr      (cov_raddr),
    .we         (cov_we),
    .waddr      (cov_waddr),
    .wdata      (cov_wdata),
    .wmask      (cov_wmask),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .rdata_q    (ram_rdata[5])
  );

  ftc_rf_128x64 u_state_ram1 (
    .clk        (clk),
    .bist_sel   (bist_sel),
    .re         (st_re),
    .raddr      (st_raddr),
    .we         (st_we),
    .waddr      (st_waddr),
    .wdata      (st_wdata),
    .wmask      (st_wmask),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .rdata_q    (ram_rdata[6])
  );

  // Units
  ftc_track u_track (
    .clk            (clk),
    .rst_n          (rst_q),
    .bist_clear     (bist_clear),
    .bist_busy      (bist_sel),
    .beat_valid     (beat_valid),
    .beat_obj       (beat_obj),
    .beat_line      (beat_line),
    .beat_start     (beat_start),
    .beat_len       (beat_len),
    .beat_open      (beat_open),
    .beat_close     (beat_close),
    .beat_drop      (beat_drop),
    .beat_stall     (beat_stall),
    .wr_valid       (wr_valid),
    .wr_slot        (wr_slot),
    .drop_open      (drop_open),
    .drop_orphan    (drop_orphan),
    .mir_valid      (mir_valid),
    .mir_obj        (mir_obj),
    .mir_line       (mir_line),
    .mir_lower      (mir_lower),
    .mir_top        (mir_top),
    .mir_bottom     (mir_bottom),
    .alloc_now      (alloc_now),
    .beat_present   (beat_present),
    .alloc_slot     (alloc_slot),
    .alloc_pick     (alloc_pick),
    .alloc_obj      (alloc_obj),
    .alloc_line     (alloc_line),
    .alloc_lower    (alloc_lower),
    .ref_mask       (ref_mask),
    .pin_recent     (pin_recent),
    .pin_fetch      (pin_fetch),
    .check_cand     (check_cand),
    .child_cand     (child_cand),
    .child_admit    (child_admit),
    .check_admit    (check_admit),
    .chk_push       (chk_push),
    .chk_obj        (chk_obj),
    .chk_end        (chk_end),
    .chk_open       (chk_open),
    .chk_close      (chk_close),
    .chk_pin        (chk_pin),
    .chk_slot       (chk_slot),
    .chk_pin_slot   (chk_pin_slot),
    .chk_full       (chk_full),
    .recheck_stall  (recheck_stall),
    .owe_valid      (owe_valid),
    .owe_obj        (owe_obj),
    .fetch_pending  (fetch_pending),
    .fetch_obj      (fetch_obj),
    .free_now       (free_now),
    .free_now_obj   (free_now_obj),
    .active         (active),
    .any_active     (any_active)
  );

  ftc_probe_q u_probe_q (
    .clk            (clk),
    .rst_n          (rst_q),
    .bist_clear     (bist_clear),
    .bist_busy      (issue_block),
    .cfg_hold       (cfg_hold_q),
    .tables_valid   (tables_valid_q),
    .fetch_credit   (fetch_credit_q),
    .fetch_room     (fetch_room),
    .chk_push       (chk_push),
    .chk_obj        (chk_obj),
    .chk_end        (chk_end),
    .chk_open       (chk_open),
    .chk_close      (chk_close),
    .chk_pin        (chk_pin),
    .chk_slot       (chk_slot),
    .chk_pin_slot   (chk_pin_slot),
    .chk_full       (chk_full),
    .pin_recent     (pin_recent),
    .pin_fetch      (pin_fetch),
    .check_cand     (check_cand),
    .child_cand     (child_cand),
    .ref_mask       (ref_mask),
    .check_admit    (check_admit),
    .active         (active),
    .mir_valid      (mir_valid),
    .mir_obj        (mir_obj),
    .mir_line       (mir_line),
    .mir_lower      (mir_lower),
    .mir_top        (mir_top),
    .mir_bottom     (mir_bottom),
    .alloc_now      (alloc_now),
    .beat_present   (beat_present),
    .alloc_slot     (alloc_slot),
    .alloc_pick     (alloc_pick),
    .alloc_obj      (alloc_obj),
    .alloc_line     (alloc_line),
    .alloc_lower    (alloc_lower),
    .cov_re         (cov_re),
    .cov_raddr      (cov_raddr),
    .cov_we         (cov_we),
    .cov_waddr      (cov_waddr),
    .cov_wdata      (cov_wdata),
    .cov_wmask      (cov_wmask),
    .cov_rdata      (ram_rdata[5]),
    .prb_re         (prb_re),
    .prb_raddr      (prb_raddr),
    .prb_rdata      (ram_rdata[4:1]),
    .open_rule      (open_rule),
    .open_sel       (open_sel),
    .rec_obj        (rec_obj),
    .rec_hot        (rec_hot),
    .rec_entry      (rec_entry),
    .write_hot      (write_hot),
    .u_ss_we        (u_ss_we),
    .u_ss_obj       (u_ss_obj),
    .u_ss_mask      (u_ss_mask),
    .u_ss_value     (u_ss_value),
    .u_push         (u_push),
    .u_push_kind    (u_push_kind),
    .u_push_obj     (u_push_obj),
    .u_push_pslot   (u_push_pslot),
    .u_push_probe   (u_push_probe),
    .u_push_hslot   (u_push_hslot),
    .u_push_closed  (u_push_closed),
    .u_push_end     (u_push_end),
    .u_room         (u_room),
    .u_rescan       (u_rescan),
    .u_fetch_ok     (u_fetch_ok),
    .u_retry        (u_retry),
    .rep_room       (rep_room),
    .miss_resolve   (miss_resolve),
    .miss_resolve_group (miss_resolve_group),
    .miss_check     (miss_check),
    .miss_check_group (miss_check_group),
    .free_now       (free_now),
    .free_now_obj   (free_now_obj),
    .recheck_stall  (recheck_stall),
    .bc_valid       (bc_valid),
    .bc_obj         (bc_obj),
    .bc_end         (bc_end),
    .c2_rep_req     (c2_rep_req),
    .c2_rep_obj     (c2_rep_obj),
    .c2_rep_word    (c2_rep_word),
    .c2_resent      (c2_resent),
    .probe_valid    (probe_valid),
    .probe_tag      (probe_tag),
    .probe_offset   (probe_offset),
    .probe_slot0    (probe_slot0),
    .probe_slot1    (probe_slot1),
    .probe_slot2    (probe_slot2),
    .iss_valid      (iss_valid),
    .iss_kind       (iss_kind),
    .iss_obj        (iss_obj),
    .iss_pslot      (iss_pslot),
    .iss_probe      (iss_probe),
    .iss_first      (iss_first),
    .iss_closed     (iss_closed),
    .iss_end        (iss_end),
    .busy           (queue_busy)
  );

  ftc_rule u_rule (
    .clk            (clk),
    .rst_n          (rst_q),
    .cfg_valid      (cfg_valid_q),
    .cfg_sel        (cfg_sel_q),
    .cfg_addr       (cfg_addr_q),
    .cfg_data       (cfg_data_q),
    .open_rule      (open_rule),
    .open_sel       (open_sel),
    .rule_ce        (rule_ce),
    .rule_we        (rule_we),
    .rule_addr      (rule_addr),
    .rule_wdata     (rule_wdata),
    .rule_rdata     (ram_rdata[0]),
    .win_valid      (win_valid),
    .win_tag        (win_tag),
    .win_data       (win_data),
    .win_valid_q    (win_valid_q),
    .win_tag_q      (win_tag_q),
    .sel_e2         (sel_e2),
    .read_rule      (read_rule),
    .read_index     (read_index),
    .offset_e11     (offset_e11),
    .child_enable   (child_enable),
    .child_kind     (child_kind),
    .child_offset   (child_offset),
    .child_overflow (child_overflow),
    .child_rule     (child_rule),
    .child_sel      (child_sel)
  );

  ftc_obj_state u_obj_state (
    .clk             (clk),
    .rst_n           (rst_q),
    .bist_clear      (bist_clear),
    .iss_valid       (iss_valid),
    .iss_kind        (iss_kind),
    .iss_obj         (iss_obj),
    .iss_pslot       (iss_pslot),
    .iss_probe       (iss_probe),
    .iss_first       (iss_first),
    .iss_closed      (iss_closed),
    .iss_end         (iss_end),
    .iss_tag         (probe_tag),
    .win_valid_q     (win_valid_q),
    .win_tag_q       (win_tag_q),
    .mhit_valid      (mhit_valid),
    .mhit_tag        (mhit_tag),
    .mhit_match      (mhit_match),
    .mhit_class      (mhit_class),
    .mhit_rule       (mhit_rule),
    .mhit_prio       (mhit_prio),
    .sel_e2          (sel_e2),
    .read_rule       (read_rule),
    .read_index      (read_index),
    .offset_e11      (offset_e11),
    .child_enable    (child_enable),
    .child_kind      (child_kind),
    .child_offset    (child_offset),
    .child_overflow  (child_overflow),
    .child_rule      (child_rule),
    .child_sel       (child_sel),
    .mir_valid       (mir_valid),
    .mir_obj         (mir_obj),
    .mir_line        (mir_line),
    .mir_lower       (mir_lower),
    .mir_top         (mir_top),
    .mir_bottom      (mir_bottom),
    .alloc_now       (alloc_now),
    .alloc_slot      (alloc_slot),
    .alloc_pick      (alloc_pick),
    .alloc_obj       (alloc_obj),
    .alloc_line      (alloc_line),
    .alloc_lower     (alloc_lower),
    .child_admit     (child_admit),
    .child_cand      (child_cand),
    .bc_valid        (bc_valid),
    .bc_obj          (bc_obj),
    .bc_end          (bc_end),
    .u_room          (u_room),
    .u_fetch_ok      (u_fetch_ok),
    .st_re           (st_re),
    .st_raddr        (st_raddr),
    .st_we           (st_we),
    .st_waddr        (st_waddr),
    .st_wdata        (st_wdata),
    .st_wmask        (st_wmask),
    .st_rdata        (ram_rdata[6]),
    .prb_we          (prb_we),
    .prb_waddr       (prb_waddr),
    .prb_wdata       (prb_wdata),
    .prb_wmask       (prb_wmask),
    .rec_obj         (rec_obj),
    .rec_hot         (rec_hot),
    .rec_entry       (rec_entry),
    .write_hot       (write_hot),
    .u_ss_we         (u_ss_we),
    .u_ss_obj        (u_ss_obj),
    .u_ss_mask       (u_ss_mask),
    .u_ss_value      (u_ss_value),
    .u_push          (u_push),
    .u_push_kind     (u_push_kind),
    .u_push_obj      (u_push_obj),
    .u_push_pslot    (u_push_pslot),
    .u_push_probe    (u_push_probe),
    .u_push_hslot    (u_push_hslot),
    .u_push_closed   (u_push_closed),
    .u_push_end      (u_push_end),
    .u_rescan        (u_rescan),
    .u_retry         (u_retry),
    .fetch_valid     (fetch_valid),
    .fetch_req       (fetch_req),
    .u_rep_req       (u_rep_req),
    .u_rep_obj       (u_rep_obj),
    .u_rep_word      (u_rep_word),
    .u_fetch         (u_fetch),
    .u_fetch_beats   (u_fetch_beats),
    .probe_in_flight (probe_in_flight),
    .pipe_busy       (pipe_busy)
  );

  ftc_report u_report (
    .clk          (clk),
    .rst_n        (rst_q),
    .bist_clear   (bist_clear),
    .u_rep_req    (u_rep_req),
    .u_rep_obj    (u_rep_obj),
    .u_rep_word   (u_rep_word),
    .u_fetch      (u_fetch),
    .u_fetch_beats (u_fetch_beats),
    .c2_rep_req   (c2_rep_req),
    .c2_rep_obj   (c2_rep_obj),
    .c2_rep_word  (c2_rep_word),
    .c2_resent    (c2_resent),
    .fetch_room   (fetch_room),
    .rep_valid    (rep_valid),
    .rep_data     (rep_data),
    .rep_credit   (rep_credit_q),
    .free_valid   (free_valid),
    .free_obj     (free_obj),
    .free_now     (free_now),
    .free_now_obj (free_now_obj),
    .rep_room     (rep_room),
    .miss_resolve (miss_resolve),
    .miss_resolve_group (miss_resolve_group),
    .miss_check   (miss_check),
    .miss_check_group (miss_check_group),
    .owe_valid    (owe_valid),
    .owe_obj      (owe_obj),
    .fetch_pending (fetch_pending),
    .fetch_obj    (fetch_obj)
  );

  // Status outputs
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      cfg_ack <= 1'b0;
      seq_idle <= 1'b0;
    end else begin
      cfg_ack <= cfg_hold_q && !probe_in_flight && !(iss_valid && iss_kind == 2'd0);
      seq_idle <= !any_active && !beat_present && !wr_valid && !queue_busy && !pipe_busy;
    end
  end

  assign scan_out = '0;

endmodule

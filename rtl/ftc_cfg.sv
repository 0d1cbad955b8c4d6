// Core side of the register interface

module ftc_cfg (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        apb_rst_n,
  input  logic        scan_en,

  input  logic        req_toggle,
  input  logic [3:0]  req_word,
  input  logic        req_write,
  input  logic [1:0]  req_wdata,
  input  logic [5:0]  tbl_sel,
  input  logic [7:0]  tbl_addr,
  input  logic [63:0] tbl_data,
  output logic        ack_toggle,
  output logic [31:0] rsp_rdata,
  output logic        rsp_err,

  output logic        ctl_tables_valid,
  output logic        ctl_drain,
  output logic        cfg_hold,
  input  logic        cfg_ack,
  input  logic        seq_idle,
  input  logic        drop_open,
  input  logic        drop_orphan,

  output logic        cfg_seq_valid,
  output logic [3:0]  cfg_lane_valid,
  output logic [2:0]  cfg_sel,
  output logic [7:0]  cfg_addr,
  output logic [63:0] cfg_data,

  output logic        bist_start,
  input  logic [3:0]  lane_bist_done,
  input  logic [15:0] lane_bist_fail,
  input  logic        seq_bist_done,
  input  logic [6:0]  seq_bist_fail,

  input  logic        path_empty,
  output logic        input_stop
);

  localparam logic [3:0] WORD_CTRL      = 4'h1;
  localparam logic [3:0] WORD_STATUS    = 4'h2;
  localparam logic [3:0] WORD_BIST_CMD  = 4'h3;
  localparam logic [3:0] WORD_BIST_FAIL = 4'h4;
  localparam logic [3:0] WORD_DROPS     = 4'h5;
  localparam logic [3:0] WORD_TBL_CMD   = 4'hC;

  localparam logic [2:0] UNIT_SEQ = 3'd4;

  typedef enum logic [1:0] {
    CMD_IDLE,
    CMD_EXEC,
    CMD_HOLD,
    CMD_POST
  } cmd_state_t;

  typedef enum logic [1:0] {
    BIST_IDLE,
    BIST_CLEAR,
    BIST_RUN
  } bist_state_t;

  logic        xrst_n;
  logic        req_sync;
  logic        req_seen_q;
  logic        new_req;
  logic        cmd_gclk;
  logic [3:0]  cmd_word_q;
  logic        cmd_write_q;
  logic [1:0]  cmd_wdata_q;
  logic [2:0]  cmd_unit_q;
  cmd_state_t  cmd_state_q;
  logic        respond;
  logic        rsp_gclk;
  logic [31:0] read_data;

  bist_state_t bist_state_q;
  logic        bist_done_q;
  logic        bist_busy;
  logic        bist_request;
  logic        bist_allowed;
  logic [22:0] bist_fail;
  logic        all_done;
  logic        none_done;
  logic        ctrl_write;
  logic        table_write;
  logic        stopped_q;
  logic        idle;
  logic [15:0] open_count_q;
  logic [15:0] orphan_count_q;

  // Clear the crossing on either reset, so that both halves restart from
  // matching toggles. The APB reset arrives through its own synchronizer into
  // clk. The minimum reset lengths make sure that the APB half has been
  // cleared before this half leaves reset.
  assign xrst_n = rst_n & apb_rst_n;

  // Detect a new request
  ftc_sync #(.W(1)) u_req_sync (
    .clk   (clk),
    .rst_n (xrst_n),
    .d     (req_toggle),
    .q     (req_sync)
  );

  always_ff @(posedge clk) begin
    if (!xrst_n) begin
      req_seen_q <= 1'b0;
    end else begin
      req_seen_q <= req_sync;
    end
  end

  assign new_req = req_sync ^ req_seen_q;

  // Capture the held request
  ftc_clock_gate u_cmd_gate (
    .clk     (clk),
    .en      (new_req),
    .test_en (scan_en),
    .gclk    (cmd_gclk)
  );

  always_ff @(posedge cmd_gclk) begin
    cmd_word_q  <= req_word;
    cmd_write_q <= req_write;
    cmd_wdata_q <= req_wdata;
    cmd_unit_q  <= tbl_sel[5:3];
    cfg_sel     <= tbl_sel[2:0];
    cfg_addr    <= tbl_addr;
    cfg_data    <= tbl_data;
  end

  // Decode the command
  assign ctrl_write   = (cmd_state_q == CMD_EXEC) && cmd_write_q && (cmd_word_q == WORD_CTRL);
  assign bist_request = (cmd_state_q == CMD_EXEC) && cmd_write_q && (cmd_word_q == WORD_BIST_CMD) && cmd_wdata_q[0];
  assign table_write  = (cmd_state_q == CMD_EXEC) && cmd_write_q && (cmd_word_q == WORD_TBL_CMD) && (cmd_unit_q <= UNIT_SEQ);
  assign bist_allowed = stopped_q && idle && !bist_busy;

  assign respond = ((cmd_state_q == CMD_EXEC) && !table_write) ||
                   (cmd_state_q == CMD_POST);

  // Run the command and post table writes in an issue gap.
  // The hold stays up for the cycle after the write, so the sequencer never
  // issues in the cycle that it takes the write. A window issued after the
  // hold falls reaches the lanes three cycles after the write does.
  always_ff @(posedge clk) begin
    if (!xrst_n) begin
      cmd_state_q    <= CMD_IDLE;
      cfg_hold       <= 1'b0;
      cfg_seq_valid  <= 1'b0;
      cfg_lane_valid <= '0;
    end else begin
      cfg_seq_valid  <= 1'b0;
      cfg_lane_valid <= '0;
      case (cmd_state_q)
        CMD_IDLE: begin
          if (new_req) begin
            cmd_state_q <= CMD_EXEC;
          end
        end
        CMD_EXEC: begin
          if (table_write) begin
            cfg_hold    <= 1'b1;
            cmd_state_q <= CMD_HOLD;
          end else begin
            cmd_state_q <= CMD_IDLE;
          end
        end
        CMD_HOLD: begin
          if (cfg_ack) begin
            cfg_seq_valid <= (cmd_unit_q == UNIT_SEQ);
            for (int l = 0; l < 4; l++) begin
              cfg_lane_valid[l] <= (cmd_unit_q == 3'(l));
            end
            cmd_state_q <= CMD_POST;
          end
        end
        CMD_POST: begin
          cfg_hold    <= 1'b0;
          cmd_state_q <= CMD_IDLE;
        end
      endcase
    end
  end

  // Answer the APB side
  always_comb begin
    case (cmd_word_q)
      WORD_CTRL:      read_data = {30'b0, ctl_drain, ctl_tables_valid};
      WORD_STATUS:    read_data = {27'b0, bist_done_q && (bist_fail == '0), bist_done_q, bist_busy, stopped_q, idle};
      WORD_BIST_FAIL: read_data = bist_done_q ? {9'b0, bist_fail} : '0;
      WORD_DROPS:     read_data = {orphan_count_q, open_count_q};
      default:        read_data = '0;
    endcase
  end

  ftc_clock_gate u_rsp_gate (
    .clk     (clk),
    .en      (respond),
    .test_en (scan_en),
    .gclk    (rsp_gclk)
  );

  always_ff @(posedge rsp_gclk) begin
    rsp_rdata <= read_data;
    rsp_err   <= bist_request && !bist_allowed;
  end

  always_ff @(posedge clk) begin
    if (!xrst_n) begin
      ack_toggle <= 1'b0;
    end else if (respond) begin
      ack_toggle <= ~ack_toggle;
    end
  end

  // Hold the control bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_tables_valid <= 1'b0;
      ctl_drain        <= 1'b0;
    end else begin
      if (ctrl_write) begin
        ctl_tables_valid <= cmd_wdata_q[0];
        ctl_drain        <= cmd_wdata_q[1];
      end
      if ((bist_state_q == BIST_RUN) && all_done) begin
        ctl_tables_valid <= 1'b0;
      end
    end
  end

  // Stop input once drained
  assign idle = seq_idle && path_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stopped_q <= 1'b0;
    end else begin
      stopped_q <= ctl_drain && (stopped_q || idle);
    end
  end

  assign input_stop = stopped_q || bist_busy;

  // Run memory BIST
  assign all_done  = (&lane_bist_done) && seq_bist_done;
  assign none_done = (lane_bist_done == '0) && !seq_bist_done;
  assign bist_fail = {seq_bist_fail, lane_bist_fail};
  assign bist_busy = (bist_state_q != BIST_IDLE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_state_q <= BIST_IDLE;
      bist_start   <= 1'b0;
      bist_done_q  <= 1'b0;
    end else begin
      case (bist_state_q)
        BIST_IDLE: begin
          if (bist_request && bist_allowed) begin
            bist_start   <= 1'b1;
            bist_done_q  <= 1'b0;
            bist_state_q <= BIST_CLEAR;
          end
        end
        BIST_CLEAR: begin
          if (none_done) begin
            bist_state_q <= BIST_RUN;
          end
        end
        BIST_RUN: begin
          if (all_done) begin
            bist_start   <= 1'b0;
            bist_done_q  <= 1'b1;
            bist_state_q <= BIST_IDLE;
          end
        end
        default: begin
          bist_start   <= 1'b0;
          bist_state_q <= BIST_IDLE;
        end
      endcase
    end
  end

  // Count dropped beats
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_count_q   <= '0;
      orphan_count_q <= '0;
    end else begin
      if (drop_open && (open_count_q != '1)) begin
        open_count_q <= open_count_q + 1'b1;
      end
      if (drop_orphan && (orphan_count_q != '1)) begin
        orphan_count_q <= orphan_count_q + 1'b1;
      end
    end
  end

endmodule

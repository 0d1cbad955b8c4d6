// Signature lane
module ftc_lane #(
  parameter int ANCHOR_SPAN = ftc_pkg::ANCHOR_SPAN
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         win_valid,
  input  logic [3:0]   win_tag,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [383:0] win_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         hit_valid,
  output logic [3:0]   hit_tag,
  output logic         hit_match,
  output logic [7:0]   hit_class,
  output logic [6:0]   hit_rule,
  output logic [3:0]   hit_prio,
  output logic [4:0]   hit_align,
  output logic         hit_entry,
  input  logic         cfg_valid,
  input  logic [2:0]   cfg_sel,
  input  logic [7:0]   cfg_addr,
  input  logic [63:0]  cfg_data,
  input  logic         bist_start,
  output logic         bist_done,
  output logic [3:0]   bist_fail,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]   scan_out
);

  // Window bytes that some alignment compares
  localparam int BYTES = ANCHOR_SPAN + ftc_pkg::PATTERN_BYTES - 1;

  logic                      rst_n_q;

  logic                      win_valid_q;
  logic [3:0]                win_tag_q;
  logic [BYTES-1:0][7:0]     win_data_q;
  logic                      cfg_valid_q;
  logic [2:0]                cfg_sel_q;
  logic [7:0]                cfg_addr_q;
  logic [63:0]               cfg_data_q;
  logic                      bist_start_q;

  logic [7:0]                salt;
  logic [3:0]                table_write;
  logic [7:0]                bucket;

  logic                      valid4;
  logic                      valid5;
  logic                      valid6;
  logic [3:0]                tag4;
  logic [3:0]                tag5;
  logic [3:0]                tag6;
  logic [BYTES-1:0][7:0]     window4;
  logic [BYTES-1:0][7:0]     window5;
  logic                      gclk4;
  logic                      gclk5;

  logic                      bist_sel;
  logic                      bist_ce;
  logic                      bist_we;
  logic [7:0]                bist_addr;
  logic [63:0]               bist_wdata;
  logic [3:0][63:0]          rdata_q;

  logic [ANCHOR_SPAN-1:0]    match_a;
  logic [ANCHOR_SPAN-1:0]    match_b;
  logic [3:0]                prio_a;
  logic [3:0]                prio_b;
  logic [7:0]                class_a;
  logic [7:0]                class_b;
  logic [6:0]                rule_a;
  logic [6:0]                rule_b;

  // Register the partition reset
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // Register the inputs
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      win_valid_q <= 1'b0;
      cfg_valid_q <= 1'b0;
      bist_start_q <= 1'b0;
    end else begin
      win_valid_q <= win_valid;
      cfg_valid_q <= cfg_valid;
      bist_start_q <= bist_start;
    end
  end

  // Keep the window input register ungated. Its gate would take win_valid
  // straight from the pin, and every input must go into a flop first.
  always_ff @(posedge clk) begin
    win_tag_q <= win_tag;
    win_data_q <= win_data[8*BYTES-1:0];
    cfg_sel_q <= cfg_sel;
    cfg_addr_q <= cfg_addr;
    cfg_data_q <= cfg_data;
  end
  // Check only once a reset has been seen, since the flops start unknown
  logic checking;
  initial checking = 1'b0;
  always @(posedge clk) begin
    if (!rst_n_q) begin
      checking <= 1'b1;
    end
  end


  // Table writes come only in issue gaps
  always_ff @(posedge clk) begin
    if (checking && rst_n_q) begin
      assert (!(cfg_valid_q && win_valid_q));
    end
  end

  // Decode table writes
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      salt <= '0;
    end else if (cfg_valid_q && cfg_sel_q == 3'd4) begin
      salt <= cfg_data_q[7:0];
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      table_write[k] = cfg_valid_q && cfg_sel_q == 3'(k);
    end
  end

  // Hash and read the bucket
  ftc_sig_hash u_sig_hash (
    .lead   (win_data_q[3:0]),
    .salt   (salt),
    .bucket (bucket)
  );

  ftc_sig_bank u_sig_bank (
    .clk        (clk),
    .read       (win_valid_q),
    .bucket     (bucket),
    .write      (table_write),
    .write_addr (cfg_addr_q),
    .write_data (cfg_data_q),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .rdata_q    (rdata_q)
  );

  // Carry the window beside the read
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      valid4 <= 1'b0;
      valid5 <= 1'b0;
      valid6 <= 1'b0;
    end else begin
      valid4 <= win_valid_q;
      valid5 <= valid4;
      valid6 <= valid5;
    end
  end

  ftc_clock_gate u_gate4 (
    .clk     (clk),
    .en      (win_valid_q),
    .test_en (scan_en),
    .gclk    (gclk4)
  );

  always_ff @(posedge gclk4) begin
    window4 <= win_data_q;
    tag4 <= win_tag_q;
  end

  ftc_clock_gate u_gate5 (
    .clk     (clk),
    .en      (valid4),
    .test_en (scan_en),
    .gclk    (gclk5)
  );

  always_ff @(posedge gclk5) begin
    window5 <= window4;
    tag5 <= tag4;
  end

  always_ff @(posedge clk) begin
    if (valid5) begin
      tag6 <= tag5;
    end
  end

  // Compare entries A and B
  ftc_match #(
    .SPAN (ANCHOR_SPAN)
  ) u_match (
    .clk       (clk),
    .scan_en   (scan_en),
    .valid     (valid5),
    .window    (window5),
    .entry_a   ({rdata_q[1], rdata_q[0]}),
    .entry_b   ({rdata_q[3], rdata_q[2]}),
    .match_a_q (match_a),
    .match_b_q (match_b),
    .prio_a_q  (prio_a),
    .prio_b_q  (prio_b),
    .class_a_q (class_a),
    .class_b_q (class_b),
    .rule_a_q  (rule_a),
    .rule_b_q  (rule_b)
  );

  // Pick the best hit
  ftc_lane_hit #(
    .SPAN (ANCHOR_SPAN)
  ) u_lane_hit (
    .clk       (clk),
    .rst_n     (rst_n_q),
    .valid     (valid6),
    .tag       (tag6),
    .match_a   (match_a),
    .match_b   (match_b),
    .prio_a    (prio_a),
    .prio_b    (prio_b),
    .class_a   (class_a),
    .class_b   (class_b),
    .rule_a    (rule_a),
    .rule_b    (rule_b),
    .hit_valid (hit_valid),
    .hit_tag   (hit_tag),
    .hit_match (hit_match),
    .hit_class (hit_class),
    .hit_rule  (hit_rule),
    .hit_prio  (hit_prio),
    .hit_align (hit_align),
    .hit_entry (hit_entry)
  );

  // Test the signature RAMs
  ftc_mbist #(
    .N  (4),
    .AW (8)
  ) u_mbist (
    .clk        (clk),
    .rst_n      (rst_n_q),
    .bist_start (bist_start_q),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .rdata_q    (rdata_q),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail)
  );

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule

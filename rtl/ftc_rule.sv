// Offset rules, field extraction and child offsets
module ftc_rule (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_valid,
  input  logic [2:0]   cfg_sel,
  // Sequencer tables hold at most 128 entries
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   cfg_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [63:0]  cfg_data,
  output logic [6:0]   open_rule,
  output logic [3:0]   open_sel,

  output logic         rule_ce,
  output logic         rule_we,
  output logic [6:0]   rule_addr,
  output logic [63:0]  rule_wdata,
  // Rule bits 63:36 must be 0 and are not read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  rule_rdata,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic         win_valid,
  input  logic [3:0]   win_tag,
  input  logic [383:0] win_data,
  output logic         win_valid_q,
  output logic [3:0]   win_tag_q,

  input  logic [3:0]   sel_e2,
  input  logic         read_rule,
  input  logic [6:0]   read_index,
  input  logic [19:0]  offset_e11,

  output logic [1:0]   child_enable,
  output logic         child_kind,
  output logic [1:0][19:0] child_offset,
  output logic [1:0]   child_overflow,
  output logic [6:0]   child_rule,
  output logic [3:0]   child_sel
);

  logic [15:0][15:0] field_sel;
  logic [383:0] win_data_q;

  logic [5:0]   pos_a;
  logic [1:0]   size_a;
  logic [5:0]   pos_b;
  logic [1:0]   size_b;
  logic [31:0]  value_a;
  logic [31:0]  value_b;

  logic [11:4][31:0] field_a;
  logic [11:4][31:0] field_b;
  logic [11:5][16:0] fold_b;

  logic [32:0]  a_plus_b;
  logic [32:0]  a_plus_fold;
  logic [3:0][1:0][32:0] b_terms;
  logic [3:0][1:0][32:0] m_terms;
  logic [33:0]  sum_1;
  logic [32:0]  sum_2;
  logic [20:0]  base;
  logic [4:0]   shift;
  logic [1:0]   enable_x1;
  logic         kind_x1;
  logic [6:0]   rule_x1;
  logic [3:0]   sel_x1;

  // Write the tables
  always_ff @(posedge clk) begin
    if (cfg_valid && cfg_sel == 3'd1) begin
      field_sel[cfg_addr[3:0]] <= cfg_data[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_rule <= '0;
      open_sel <= '0;
    end else if (cfg_valid && cfg_sel == 3'd2) begin
      open_rule <= cfg_data[6:0];
      open_sel <= cfg_data[11:8];
    end
  end

  // Share the rule RAM between table writes and resolutions
  // Writes come only while no probe is in flight, so the two never meet.
  assign rule_we = cfg_valid && cfg_sel == 3'd0;
  assign rule_ce = rule_we || read_rule;
  assign rule_addr = rule_we ? cfg_addr[6:0] : read_index;
  assign rule_wdata = cfg_data;

  // Look up the field selection one stage ahead of the window
  always_ff @(posedge clk) begin
    {size_b, pos_b, size_a, pos_a} <= field_sel[sel_e2];
  end

  // Capture the window
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      win_valid_q <= 1'b0;
    end else begin
      win_valid_q <= win_valid;
    end
    win_tag_q <= win_tag;
    win_data_q <= win_data;
  end

  // Take the two fields, reading past byte 47 as zero
  function automatic logic [31:0] field(input logic [383:0] window, input logic [5:0] pos,
                                        input logic [1:0] size);
    /* verilator lint_off UNUSEDSIGNAL */
    logic [511:0] shifted;
    /* verilator lint_on UNUSEDSIGNAL */
    shifted = {128'd0, window} >> {pos, 3'b000};
    case (size)
      2'd1:    return {24'd0, shifted[7:0]};
      2'd2:    return {16'd0, shifted[15:0]};
      2'd3:    return shifted[31:0];
      default: return '0;
    endcase
  endfunction

  assign value_a = field(win_data_q, pos_a, size_a);
  assign value_b = field(win_data_q, pos_b, size_b);

  // Carry the fields to the rule
  always_ff @(posedge clk) begin
    field_a[4] <= value_a;
    field_b[4] <= value_b;
    fold_b[5] <= {1'b0, field_b[4][15:0]} + {1'b0, field_b[4][31:16]};
    for (int e = 5; e <= 11; e++) begin
      field_a[e] <= field_a[e-1];
      field_b[e] <= field_b[e-1];
    end
    for (int e = 6; e <= 11; e++) begin
      fold_b[e] <= fold_b[e-1];
    end
  end

  // Add A to both B terms ahead of the rule
  // The rule word is captured only at edge 11, so every sum that it can ask
  // for is formed from the fields beforehand and the rule bits only select.
  // The largest term, A + B + 1, stays below 2^33.
  always_ff @(posedge clk) begin
    a_plus_b <= {1'b0, field_a[10]} + {1'b0, field_b[10]};
    a_plus_fold <= {1'b0, field_a[10]} + {16'd0, fold_b[10]};
  end

  // Form each term without and with the added one
  always_comb begin
    for (int code = 0; code < 4; code++) begin
      b_terms[code][0] = '0;
      m_terms[code][0] = {1'b0, field_a[11]};
    end
    b_terms[1][0] = {1'b0, field_b[11]};
    m_terms[1][0] = a_plus_b;
    b_terms[2][0] = {16'd0, fold_b[11]};
    m_terms[2][0] = a_plus_fold;
    for (int code = 0; code < 4; code++) begin
      b_terms[code][1] = b_terms[code][0] + 33'd1;
      m_terms[code][1] = m_terms[code][0] + 33'd1;
    end
  end

  // Select the terms of the rule
  always_ff @(posedge clk) begin
    sum_1 <= {1'b0, rule_rdata[19] ? m_terms[rule_rdata[22:21]][rule_rdata[23]]
                                   : b_terms[rule_rdata[22:21]][rule_rdata[23]]};
    sum_2 <= b_terms[rule_rdata[22:21]][rule_rdata[23]];
    base <= (rule_rdata[18] ? {1'b0, offset_e11} : 21'd0) + {5'd0, rule_rdata[15:0]};
    shift <= rule_rdata[20] ? field_a[11][4:0] : 5'd0;
    enable_x1 <= {rule_rdata[35], rule_rdata[16]};
    kind_x1 <= rule_rdata[17];
    rule_x1 <= rule_rdata[34:28];
    sel_x1 <= rule_rdata[27:24];
  end

  // Shift, add the base and flag offsets of 2^20 or more
  always_ff @(posedge clk) begin
    logic [64:0] shifted_1;
    logic [64:0] shifted_2;
    logic [21:0] total_1;
    logic [21:0] total_2;
    shifted_1 = {31'd0, sum_1} << shift;
    shifted_2 = {32'd0, sum_2} << shift;
    total_1 = {1'b0, base} + {2'b0, shifted_1[19:0]};
    total_2 = {1'b0, base} + {2'b0, shifted_2[19:0]};
    child_offset[0] <= total_1[19:0];
    child_offset[1] <= total_2[19:0];
    child_overflow[0] <= |shifted_1[64:20] || |total_1[21:20];
    child_overflow[1] <= |shifted_2[64:20] || |total_2[21:20];
    child_enable <= enable_x1;
    child_kind <= kind_x1;
    child_rule <= rule_x1;
    child_sel <= sel_x1;
  end

endmodule

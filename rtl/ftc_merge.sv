// Lane hit merge

module ftc_merge (
  input  logic            clk,
  input  logic            rst_n,

  input  logic [3:0]      hit_valid,
  input  logic [3:0][3:0] hit_tag,
  input  logic [3:0]      hit_match,
  input  logic [3:0][7:0] hit_class,
  input  logic [3:0][6:0] hit_rule,
  input  logic [3:0][3:0] hit_prio,
  input  logic [3:0][4:0] hit_align,
  input  logic [3:0]      hit_entry,

  output logic            mhit_valid,
  output logic [3:0]      mhit_tag,
  output logic            mhit_match,
  output logic [7:0]      mhit_class,
  output logic [6:0]      mhit_rule,
  output logic [3:0]      mhit_prio
);

  localparam int LANES = 4;

  logic [LANES-1:0][10:0] rank;
  logic [LANES-1:0]       best;
  logic [7:0]             best_class;
  logic [6:0]             best_rule;
  logic [3:0]             best_prio;

  // Build each lane's rank, larger is better
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      rank[l] = {hit_match[l], hit_prio[l], ~hit_align[l], ~hit_entry[l]};
    end
  end

  // Pick the lane that beats every lower lane and no higher lane beats.
  // The six comparisons run side by side to keep the depth of one compare.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      best[l] = 1'b1;
      for (int j = 0; j < LANES; j++) begin
        if (j < l) begin
          best[l] &= rank[l] > rank[j];
        end else if (j > l) begin
          best[l] &= rank[l] >= rank[j];
        end
      end
    end
  end

  always_comb begin
    best_class = '0;
    best_rule  = '0;
    best_prio  = '0;
    for (int l = 0; l < LANES; l++) begin
      if (best[l]) begin
        best_class |= hit_class[l];
        best_rule  |= hit_rule[l];
        best_prio  |= hit_prio[l];
      end
    end
  end

  // Register the merged hit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mhit_valid <= 1'b0;
    end else begin
      mhit_valid <= hit_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    mhit_tag   <= hit_tag[0];
    mhit_match <= |hit_match;
    mhit_class <= best_class;
    mhit_rule  <= best_rule;
    mhit_prio  <= best_prio;
  end
  // Check only once a reset has been seen, since the flops start unknown
  logic checking;
  initial checking = 1'b0;
  always @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b1;
    end
  end


  // Check that the lanes answer in step
  always_ff @(posedge clk) begin
    if (checking && rst_n) begin
      assert (hit_valid == {LANES{hit_valid[0]}});
      assert (!hit_valid[0] || (hit_tag == {LANES{hit_tag[0]}}));
    end
  end

endmodule

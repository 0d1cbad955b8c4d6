// Byte coverage of a window's lines
module ftc_seq_ready (
  input  logic [4:0]       start,
  input  logic [2:0]       hit,
  input  logic [2:0][11:0] pick,
  input  logic [11:0][5:0] mir_top,
  input  logic [11:0][5:0] mir_bottom,
  input  logic             alloc_now,
  input  logic [11:0]      alloc_pick,
  output logic             ready
);

  logic       three;
  logic [2:0] kept;
  logic [5:0] top0;
  logic [5:0] top1;
  logic [5:0] bottom1;
  logic [5:0] bottom2;
  logic       ok0;
  logic       ok1;
  logic       ok2;

  assign three = start > 5'd16;

  // Drop a line whose slot is rewritten at the coming edge
  always_comb begin
    for (int j = 0; j < 3; j++) begin
      kept[j] = hit[j] && !(alloc_now && |(alloc_pick & pick[j]));
    end
  end

  // Select the runs with the one-hot slots, which skips a decoder
  always_comb begin
    top0 = '0;
    top1 = '0;
    bottom1 = '0;
    bottom2 = '0;
    for (int s = 0; s < 12; s++) begin
      top0 = top0 | {6{pick[0][s]}} & mir_top[s];
      top1 = top1 | {6{pick[1][s]}} & mir_top[s];
      bottom1 = bottom1 | {6{pick[1][s]}} & mir_bottom[s];
      bottom2 = bottom2 | {6{pick[2][s]}} & mir_bottom[s];
    end
  end

  // Check the bytes each line must hold
  assign ok0 = kept[0] && {1'b0, top0} >= 7'd32 - {2'b0, start};
  assign ok1 = kept[1] && (three ? top1 == 6'd32 : bottom1 >= {1'b0, start} + 6'd16);
  assign ok2 = !three || kept[2] && bottom2 >= {1'b0, start} - 6'd16;
  assign ready = ok0 && ok1 && ok2;

endmodule

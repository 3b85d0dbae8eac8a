// Lookup arbiter and crossbar

module rlu_lookup_arbiter (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        table_slot,
  input  wire [3:0]  request_valid,
  input  wire [63:0] request_id,
  input  wire [15:0] request_tag,
  output wire [3:0]  request_ready,
  output wire        lane0_valid,
  output wire [1:0]  lane0_part,
  output reg  [3:0]  lane0_tag,
  output reg  [15:0] lane0_id,
  output wire        lane1_valid,
  output wire [1:0]  lane1_part,
  output reg  [3:0]  lane1_tag,
  output reg  [15:0] lane1_id
);

  reg  [3:0]  pointer;
  reg  [15:0] differ;
  reg  [3:0]  first;
  reg  [15:0] candidate;
  reg  [3:0]  second;
  reg  [15:0] candidate_id [0:3];
  reg  [3:0]  candidate_tag [0:3];
  reg         open;
  reg         pick;
  integer     i;
  integer     j;
  integer     s;
  integer     d;

  // Hold every request in a table slot
  wire [3:0] valid = request_valid & {4{~table_slot}};

  // Compare level-1 banks pairwise
  always @* begin
    for (i = 0; i < 4; i = i + 1)
      for (j = 0; j < 4; j = j + 1)
        differ[4*i+j] = request_id[16*i +: 2] != request_id[16*j +: 2];
  end

  // Grant lane 0 to the first request from the pointer
  always @* begin
    for (j = 0; j < 4; j = j + 1) begin
      first[j] = 1'b0;
      for (s = 0; s < 4; s = s + 1) begin
        open = pointer[s];
        for (d = 0; d < 3; d = d + 1)
          if (d < ((j - s) & 3))
            open = open & ~valid[(s + d) & 3];
        first[j] = first[j] | open;
      end
      first[j] = first[j] & valid[j];
    end
  end

  // Find the lane-1 candidate behind each possible lane-0 winner
  // Candidates are found in parallel with lane 0 and only then selected by
  // it, which keeps the grant and the crossbar shallow
  always @* begin
    for (i = 0; i < 4; i = i + 1)
      for (j = 0; j < 4; j = j + 1) begin
        pick = (i != j) & valid[j] & differ[4*i+j];
        for (d = 1; d < 3; d = d + 1)
          if (d < ((j - i) & 3))
            pick = pick & ~(valid[(i + d) & 3] & differ[4*i+((i+d)&3)]);
        candidate[4*i+j] = pick;
      end
  end

  // Grant lane 1 to the candidate of the lane-0 winner
  always @* begin
    for (j = 0; j < 4; j = j + 1) begin
      second[j] = 1'b0;
      for (i = 0; i < 4; i = i + 1)
        second[j] = second[j] | (first[i] & candidate[4*i+j]);
    end
  end

  assign request_ready = first | second;

  // Move the pointer one past the last grant
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pointer <= 4'b0001;
    else if (|second)
      pointer <= {second[2:0], second[3]};
    else if (|first)
      pointer <= {first[2:0], first[3]};
  end

  // Steer the granted requests to the lanes
  always @* begin
    for (i = 0; i < 4; i = i + 1) begin
      candidate_id[i] = 16'd0;
      candidate_tag[i] = 4'd0;
      for (j = 0; j < 4; j = j + 1) begin
        candidate_id[i] = candidate_id[i] | ({16{candidate[4*i+j]}} & request_id[16*j +: 16]);
        candidate_tag[i] = candidate_tag[i] | ({4{candidate[4*i+j]}} & request_tag[4*j +: 4]);
      end
    end
  end

  always @* begin
    lane0_tag = 4'd0;
    lane0_id = 16'd0;
    lane1_tag = 4'd0;
    lane1_id = 16'd0;
    for (i = 0; i < 4; i = i + 1) begin
      lane0_tag = lane0_tag | ({4{first[i]}} & request_tag[4*i +: 4]);
      lane0_id = lane0_id | ({16{first[i]}} & request_id[16*i +: 16]);
      lane1_tag = lane1_tag | ({4{first[i]}} & candidate_tag[i]);
      lane1_id = lane1_id | ({16{first[i]}} & candidate_id[i]);
    end
  end

  assign lane0_valid = |first;
  assign lane0_part = {first[3] | first[2], first[3] | first[1]};
  assign lane1_valid = |second;
  assign lane1_part = {second[3] | second[2], second[3] | second[1]};

endmodule

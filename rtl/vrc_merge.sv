// Hit merge into the tile buffer
module vrc_merge (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       hit_valid,
  input  logic [3:0][95:0] hit_data,
  output logic [3:0]       hit_credit,
  output logic [3:0]       arrive_valid,
  output logic [3:0][95:0] arrive_data,
  input  logic             merge_enable,
  input  logic [7:0]       written_beats,
  output logic             read_valid,
  output logic [1:0]       read_macro,
  output logic [7:0]       read_addr,
  output logic             write_valid,
  output logic [1:0]       write_macro,
  output logic [7:0]       write_addr,
  output logic [23:0]      write_depth,
  output logic [31:0]      write_record,
  input  logic [3:0][31:0] depth_rdata,
  input  logic [3:0][31:0] record_rdata,
  output logic             resolved,
  output logic             busy
);

  // A queued hit keeps message bits [60:0]: pixel, hit flag, t, density and voxel.
  localparam int ENTRY = 61;

  logic [3:0]             head_valid;
  logic [3:0][ENTRY-1:0]  head_data;
  logic [3:0][ENTRY-1:0]  refill_data;
  logic [3:0]             head_hit;
  logic [3:0]             head_stays;
  logic [3:0][3:0]        same_as_head;
  logic [3:0][3:0]        same_as_refill;
  logic [3:0]             s1_block_next;
  logic [3:0]             s1_block;
  logic [3:0]             eligible;
  logic [3:0]             grant;
  logic [1:0]             pointer;
  logic [1:0]             winner;
  logic                   issue;

  logic                   s1_valid;
  logic [ENTRY-1:0]       s1_entry;
  logic                   s2_valid;
  logic [ENTRY-1:0]       s2_entry;
  logic                   s3_valid;
  logic [ENTRY-1:0]       s3_entry;
  logic [23:0]            s3_depth;
  logic [31:0]            s3_record;
  logic                   s4_valid;
  logic                   s4_replace;
  logic [ENTRY-1:0]       s4_entry;

  logic                   s1_hit;
  logic                   s2_hit;
  logic                   s3_hit;
  logic [31:0]            s3_new_record;
  logic                   s3_nearer;
  logic                   s3_tie;
  logic                   s3_record_less;
  logic                   s3_replace;

  // Boundary registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrive_valid <= 4'b0000;
    end else begin
      arrive_valid <= hit_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (hit_valid[i]) begin
        arrive_data[i] <= hit_data[i];
      end
    end
  end

  // Per-partition queues; the partition holds a credit per free entry
  for (genvar i = 0; i < 4; i++) begin : g_queue
    vrc_head_fifo #(
      .WIDTH (ENTRY),
      .DEPTH (vrc_pkg::HIT_CREDITS)
    ) u_queue (
      .clk         (clk),
      .rst_n       (rst_n),
      .push        (arrive_valid[i]),
      .push_data   (arrive_data[i][ENTRY-1:0]),
      .pop         (grant[i]),
      .head_valid  (head_valid[i]),
      .head_data   (head_data[i]),
      .refill_data (refill_data[i])
    );
  end

  assign s1_hit = s1_valid & s1_entry[10];
  assign s2_hit = s2_valid & s2_entry[10];
  assign s3_hit = s3_valid & s3_entry[10];

  // A hit may go once its pixel is written and no older hit of that pixel is in the pipe.
  // A hit in S3 writes its macro next cycle, so a head for the same macro waits one cycle.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      head_hit[i] = head_data[i][10];
      if (!head_hit[i]) begin
        eligible[i] = head_valid[i] & merge_enable;
      end else begin
        eligible[i] = head_valid[i] & merge_enable
                    & ({1'b0, head_data[i][9:3]} < written_beats)
                    & !s1_block[i]
                    & !(s2_hit & (s2_entry[9:0] == head_data[i][9:0]))
                    & !(s3_hit & (s3_entry[1:0] == head_data[i][1:0]));
      end
    end
  end

  // The S1 compare is made a cycle early, against each head that may follow, to keep it off the
  // loop from the grant back to the next grant.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      head_stays[i] = head_valid[i] & !grant[i];
      for (int j = 0; j < 4; j++) begin
        same_as_head[i][j] = (head_data[i][9:0] == head_data[j][9:0]);
        same_as_refill[i][j] = (refill_data[i][9:0] == head_data[j][9:0]);
      end
    end
    for (int i = 0; i < 4; i++) begin
      s1_block_next[i] = 1'b0;
      for (int j = 0; j < 4; j++) begin
        if (head_stays[i]) begin
          s1_block_next[i] = s1_block_next[i] | (grant[j] & head_hit[j] & same_as_head[i][j]);
        end else begin
          s1_block_next[i] = s1_block_next[i] | (grant[j] & head_hit[j] & same_as_refill[i][j]);
        end
      end
    end
  end

  // Round robin among the eligible heads
  always_comb begin
    grant = 4'b0000;
    winner = pointer;
    issue = 1'b0;
    for (int k = 0; k < 4; k++) begin
      if (!issue && eligible[2'(pointer + 2'(k))]) begin
        winner = 2'(pointer + 2'(k));
        issue = 1'b1;
      end
    end
    if (issue) begin
      grant[winner] = 1'b1;
    end
  end

  // Read, data, compare, write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= 2'd0;
      s1_block <= 4'b0000;
      hit_credit <= 4'b0000;
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
    end else begin
      if (issue) begin
        pointer <= winner + 2'd1;
      end
      hit_credit <= grant;
      s1_block <= s1_block_next;
      s1_valid <= issue;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_entry <= head_data[winner];
    s2_entry <= s1_entry;
    s3_entry <= s2_entry;
    s3_depth <= depth_rdata[s2_entry[1:0]][23:0];
    s3_record <= record_rdata[s2_entry[1:0]];
    s4_entry <= s3_entry;
    s4_replace <= s3_replace;
  end

  assign read_valid = s1_hit;
  assign read_macro = s1_entry[1:0];
  assign read_addr = s1_entry[9:2];

  // Nearer wins; on equal t a voxel hit gives way to opaque depth and otherwise the smaller record wins
  assign s3_new_record = {1'b1, 5'd0, s3_entry[60:35]};
  assign s3_nearer = (s3_entry[34:11] < s3_depth);
  assign s3_tie = (s3_entry[34:11] == s3_depth);
  assign s3_record_less = (s3_new_record < s3_record);
  assign s3_replace = s3_hit & (s3_nearer | (s3_tie & s3_record[31] & s3_record_less));

  assign write_valid = s4_valid & s4_replace;
  assign write_macro = s4_entry[1:0];
  assign write_addr = s4_entry[9:2];
  assign write_depth = s4_entry[34:11];
  assign write_record = {1'b1, 5'd0, s4_entry[60:35]};

  assign resolved = s4_valid;
  assign busy = s1_valid | s2_valid | s3_valid | s4_valid;

  for (genvar i = 0; i < 4; i++) begin : g_check
    always @(posedge clk) begin
      if (rst_n) begin
        s1_block_exact: assert (!head_valid[i]
                                || (s1_block[i] == (s1_hit && (s1_entry[9:0] == head_data[i][9:0]))));
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      no_read_at_write: assert (!(read_valid && write_valid && (read_macro == write_macro)));
    end
  end

endmodule

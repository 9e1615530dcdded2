// Ray input and dispatch to the partitions
module vrc_dispatch (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              port_rst_n,
  input  logic              ray_valid,
  input  logic              ray_last,
  input  logic [127:0]      ray_data,
  output logic              ray_ready,
  input  logic              port_enable,
  input  logic              port_reopen,
  input  logic              dispatch_enable,
  input  logic [3:0]        ray_credit,
  input  logic [3:0]        hit_arrive,
  output logic [3:0]        part_ray_valid,
  output logic [3:0][127:0] part_ray_data,
  output logic              ray_sent,
  output logic              ray_last_sent
);

  logic         head_valid;
  logic [127:0] head_data;
  logic         head_last;
  logic         send;
  logic [3:0]   has_credit;
  logic [3:0]   winner;
  logic [3:0]   credits [4];
  logic [6:0]   in_flight [4];
  logic [3:0]   arrived;

  // Bit 127 of the ray word is reserved and is not carried.
  vrc_skid_buffer #(
    .WIDTH           (128),
    .CLOSED_AT_RESET (1'b1)
  ) u_skid (
    .clk        (clk),
    .rst_n      (rst_n),
    .port_rst_n (port_rst_n),
    .enable     (port_enable),
    .reopen     (port_reopen),
    .in_valid   (ray_valid),
    .in_data    ({ray_last, ray_data[126:0]}),
    .in_close   (ray_last),
    .in_ready   (ray_ready),
    .in_accept  (),
    .out_valid  (head_valid),
    .out_data   (head_data),
    .out_ready  (send)
  );

  assign head_last = head_data[127];

  // Fewest rays in flight among partitions with a credit, lowest index on a tie
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      has_credit[i] = (credits[i] != 4'd0);
    end
    for (int i = 0; i < 4; i++) begin
      winner[i] = has_credit[i];
      for (int j = 0; j < 4; j++) begin
        if (j < i) begin
          winner[i] = winner[i] & (!has_credit[j] | (in_flight[i] < in_flight[j]));
        end else if (j > i) begin
          winner[i] = winner[i] & (!has_credit[j] | (in_flight[i] <= in_flight[j]));
        end
      end
    end
  end

  assign send = head_valid & dispatch_enable & (|has_credit);

  // Credits and rays in flight per partition
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        credits[i] <= 4'(vrc_pkg::RAY_CREDITS);
        in_flight[i] <= 7'd0;
      end
      arrived <= 4'b0000;
      part_ray_valid <= 4'b0000;
      ray_sent <= 1'b0;
      ray_last_sent <= 1'b0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        credits[i] <= credits[i] - 4'(send & winner[i]) + 4'(ray_credit[i]);
        in_flight[i] <= in_flight[i] + 7'(send & winner[i]) - 7'(arrived[i]);
      end
      arrived <= hit_arrive;
      part_ray_valid <= winner & {4{send}};
      ray_sent <= send;
      ray_last_sent <= send & head_last;
    end
  end

  // Boundary registers toward the partitions. They follow the head every cycle and are read only
  // with part_ray_valid, which keeps the dispatch decision off their enables.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      part_ray_data[i] <= {1'b0, head_data[126:0]};
    end
  end

endmodule

// Partition port registers
module vrc_part_ports (
  input  logic         clk,
  input  logic         scan_en,

  // Partition pins
  input  logic         rst_n,
  input  logic         ray_valid,
  input  logic [127:0] ray_data,
  output logic         ray_credit,
  input  logic         fill_valid,
  input  logic         fill_last,
  input  logic [255:0] fill_data,
  output logic         fill_credit,
  output logic         hit_valid,
  output logic [95:0]  hit_data,
  input  logic         hit_credit,
  input  logic [7:0]   cfg_density_lo,
  input  logic [7:0]   cfg_density_hi,
  input  logic [8:0]   cfg_step_limit,
  input  logic [23:0]  cfg_t_far,
  output logic         part_busy,
  output logic [2:0]   part_error,
  input  logic         bist_run,
  output logic         bist_done,
  output logic [11:0]  bist_fail,

  // Core side
  output logic         core_rst_n,
  output logic         ray_in_valid,
  output logic [127:0] ray_in_data,
  input  logic         ray_pop,
  output logic         fill_in_valid,
  output logic         fill_in_last,
  output logic [255:0] fill_in_data,
  input  logic         fill_pop,
  input  logic         queue_valid,
  input  logic [95:0]  queue_data,
  output logic         queue_ready,
  output logic [7:0]   core_density_lo,
  output logic [7:0]   core_density_hi,
  output logic [8:0]   core_step_limit,
  output logic [23:0]  core_t_far,
  input  logic         core_busy,
  input  logic [2:0]   core_error,
  output logic         core_bist_run,
  input  logic         core_bist_done,
  input  logic [11:0]  core_bist_fail
);

  localparam int CREDIT_W = $clog2(vrc_pkg::HIT_CREDITS + 1);

  logic                ray_clk;
  logic                fill_clk;
  logic                hit_clk;
  logic                hit_credit_in;
  logic                hit_send;
  logic [CREDIT_W-1:0] hit_credits;

  // Register the reset
  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
  end

  // Register input controls
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ray_in_valid <= 1'b0;
      fill_in_valid <= 1'b0;
      hit_credit_in <= 1'b0;
      core_bist_run <= 1'b0;
    end else begin
      ray_in_valid <= ray_valid;
      fill_in_valid <= fill_valid;
      hit_credit_in <= hit_credit;
      core_bist_run <= bist_run;
    end
  end

  // Register configuration
  always_ff @(posedge clk) begin
    core_density_lo <= cfg_density_lo;
    core_density_hi <= cfg_density_hi;
    core_step_limit <= cfg_step_limit;
    core_t_far <= cfg_t_far;
  end

  // Register input data on valid
  vrc_clock_gate u_ray_gate (
    .clk         (clk),
    .enable      (ray_valid),
    .test_enable (scan_en),
    .gclk        (ray_clk)
  );

  always_ff @(posedge ray_clk) begin
    ray_in_data <= ray_data;
  end

  vrc_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (fill_valid),
    .test_enable (scan_en),
    .gclk        (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_in_last <= fill_last;
    fill_in_data <= fill_data;
  end

  // Send hits against credits
  assign queue_ready = hit_credits != '0;
  assign hit_send = queue_valid && queue_ready;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      hit_credits <= CREDIT_W'(vrc_pkg::HIT_CREDITS);
    end else begin
      hit_credits <= hit_credits - CREDIT_W'(hit_send) + CREDIT_W'(hit_credit_in);
    end
  end

  vrc_clock_gate u_hit_gate (
    .clk         (clk),
    .enable      (hit_send),
    .test_enable (scan_en),
    .gclk        (hit_clk)
  );

  always_ff @(posedge hit_clk) begin
    hit_data <= queue_data;
  end

  // Register output controls
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      hit_valid <= 1'b0;
      ray_credit <= 1'b0;
      fill_credit <= 1'b0;
      part_busy <= 1'b0;
      part_error <= '0;
      bist_done <= 1'b0;
      bist_fail <= '0;
    end else begin
      hit_valid <= hit_send;
      ray_credit <= ray_pop;
      fill_credit <= fill_pop;
      part_busy <= core_busy;
      part_error <= core_error;
      bist_done <= core_bist_done;
      bist_fail <= core_bist_fail;
    end
  end

  // Check the credit count
  always @(posedge clk) begin
    if (core_rst_n) begin
      assert (hit_credits <= CREDIT_W'(vrc_pkg::HIT_CREDITS))
        else $error("vrc_part_ports: more hit credits returned than hits sent");
    end
  end

endmodule

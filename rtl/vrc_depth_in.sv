// Opaque depth input and tile-buffer writer
module vrc_depth_in (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            port_rst_n,
  input  logic            depth_valid,
  input  logic            depth_last,
  input  logic [255:0]    depth_data,
  output logic            depth_ready,
  input  logic            port_enable,
  input  logic            port_reopen,
  input  logic            buffer_clear,
  output logic [3:0]      write_request,
  output logic [3:0][7:0] write_addr,
  output logic [3:0][23:0] write_depth,
  input  logic [3:0]      write_grant,
  output logic [7:0]      written_beats,
  output logic            depth_complete,
  output logic            error_short,
  output logic            error_long
);

  localparam logic [23:0] T_INF = vrc_pkg::T_INF;

  logic         accept;
  logic         accepted;
  logic [6:0]   port_beats;
  logic         final_now;
  logic         final_next;
  logic         port_final;
  logic         port_close;
  logic [192:0] packed_beat;
  logic         head_valid;
  logic [192:0] head_data;
  logic         pop;

  logic         beat_valid;
  logic [6:0]   beat_index;
  logic [23:0]  beat_depth [8];
  logic [3:0]   low_done;
  logic [3:0]   high_done;
  logic [3:0]   low_done_next;
  logic [3:0]   high_done_next;
  logic         beat_complete;
  logic         load;
  logic         padding;
  logic [7:0]   loaded_beats;
  logic         tile_loaded;
  logic         head_last;

  // Keep only the 24 bits of each depth word
  always_comb begin
    packed_beat[192] = depth_last;
    for (int j = 0; j < 8; j++) begin
      packed_beat[24*j +: 24] = depth_data[32*j +: 24];
    end
  end

  // Beat 127 closes the port even without depth_last
  assign port_close = depth_last | port_final;

  // Count the beats one cycle late, so that depth_valid only selects the next port_final. The beats
  // taken so far are port_beats plus accepted, and port_final is set once 127 have been taken.
  assign final_now = accepted ? (port_beats == 7'd126) : (port_beats == 7'd127);
  assign final_next = accepted ? (port_beats == 7'd125) : (port_beats == 7'd126);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted <= 1'b0;
      port_beats <= 7'd0;
      port_final <= 1'b0;
    end else if (port_reopen) begin
      accepted <= 1'b0;
      port_beats <= 7'd0;
      port_final <= 1'b0;
    end else begin
      accepted <= accept;
      port_beats <= port_beats + 7'(accepted);
      port_final <= accept ? final_next : final_now;
    end
  end

  vrc_skid_buffer #(
    .WIDTH           (193),
    .CLOSED_AT_RESET (1'b0)
  ) u_skid (
    .clk        (clk),
    .rst_n      (rst_n),
    .port_rst_n (port_rst_n),
    .enable     (port_enable),
    .reopen     (port_reopen),
    .in_valid   (depth_valid),
    .in_data    (packed_beat),
    .in_close   (port_close),
    .in_ready   (depth_ready),
    .in_accept  (accept),
    .out_valid  (head_valid),
    .out_data   (head_data),
    .out_ready  (pop)
  );

  assign head_last = head_data[192];

  // Each macro takes two words of a beat: pixel 8k+m at 2k, pixel 8k+m+4 at 2k+1
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      write_request[m] = beat_valid & !high_done[m];
      write_addr[m] = {beat_index, low_done[m]};
      write_depth[m] = low_done[m] ? beat_depth[m + 4] : beat_depth[m];
    end
  end

  assign low_done_next = low_done | write_grant;
  assign high_done_next = high_done | (write_grant & low_done);
  assign beat_complete = beat_valid & (&high_done_next);

  // Next beat: from the port, or filled with T_INF after a short tile
  assign tile_loaded = (loaded_beats == 8'd128);
  assign load = (!beat_valid | beat_complete) & !tile_loaded & (padding | head_valid);
  assign pop = load & !padding;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      low_done <= 4'b0000;
      high_done <= 4'b0000;
      loaded_beats <= 8'd0;
      written_beats <= 8'd0;
      padding <= 1'b0;
      error_short <= 1'b0;
      error_long <= 1'b0;
    end else begin
      error_short <= pop & head_last & (loaded_beats != 8'd127);
      error_long <= pop & !head_last & (loaded_beats == 8'd127);
      if (load) begin
        beat_valid <= 1'b1;
        low_done <= 4'b0000;
        high_done <= 4'b0000;
        loaded_beats <= loaded_beats + 8'd1;
      end else begin
        if (beat_complete) begin
          beat_valid <= 1'b0;
        end
        low_done <= low_done_next;
        high_done <= high_done_next;
      end
      if (buffer_clear) begin
        loaded_beats <= 8'd0;
        written_beats <= 8'd0;
        padding <= 1'b0;
      end else begin
        if (beat_complete) begin
          written_beats <= written_beats + 8'd1;
        end
        if (pop & head_last) begin
          padding <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      beat_index <= loaded_beats[6:0];
      for (int j = 0; j < 8; j++) begin
        beat_depth[j] <= padding ? T_INF : head_data[24*j +: 24];
      end
    end
  end

  assign depth_complete = (written_beats == 8'd128);

  always @(posedge clk) begin
    if (rst_n) begin
      no_clear_while_writing: assert (!(buffer_clear && beat_valid));
    end
  end

endmodule

// March lane types
package vrc_lane_pkg;

  localparam int ENTRIES = 8;

  // Axis arrays are indexed 0 = x, 1 = y, 2 = z.
  typedef struct packed {
    logic [9:0]       pixel;
    logic             outside;
    logic [2:0]       positive;
    logic [2:0][5:0]  voxel;
    logic [2:0][23:0] tdelta;
    logic [2:0][23:0] tmax;
  } ray_state_t;

  // Table fields rewritten by every write-back
  typedef struct packed {
    logic [7:0] slot;
    logic       slot_valid;
    logic       word_valid;
    logic [1:0] reason;
    logic [8:0] steps;
    logic [8:0] samples;
    logic [7:0] skips;
    logic [7:0] lookups;
    logic [7:0] replays;
  } step_state_t;

  // Step kinds, one-hot
  typedef struct packed {
    logic outside;
    logic skip;
    logic lookup;
    logic sample;
  } step_kind_t;

  // Boundary count of an axis that follows the selected one
  typedef struct packed {
    logic [23:0] boundary;
    logic [23:0] tdelta;
    logic [5:0]  voxel;
    logic        positive;
    logic        crossed;
  } follow_axis_t;

  function automatic logic [ENTRIES-1:0] lowest_bit(input logic [ENTRIES-1:0] request);
    return request & (~request + 1'b1);
  endfunction

  function automatic logic [3:0] count_entries(input logic [ENTRIES-1:0] flags);
    logic [3:0] count;
    count = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      count = count + 4'(flags[e]);
    end
    return count;
  endfunction

  function automatic logic [2:0] encode_entry(input logic [ENTRIES-1:0] onehot);
    logic [2:0] index;
    index = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (onehot[e]) begin
        index = index | 3'(e);
      end
    end
    return index;
  endfunction

  function automatic logic [23:0] saturate(input logic [27:0] value);
    return (|value[27:24]) ? 24'hFFFFFF : value[23:0];
  endfunction

  function automatic logic [2:0] slot_hash(input logic [7:0] slot);
    return slot[2:0] ^ slot[5:3] ^ {1'b0, slot[7:6]};
  endfunction

  // Add the boundary 2^shift crossings ahead when it lies before the new time.
  function automatic follow_axis_t follow_step(input follow_axis_t axis, input logic [23:0] time_new, input int shift);
    logic [27:0] candidate;
    logic [5:0]  offset;
    follow_axis_t result;
    candidate = {4'b0, axis.boundary} + ({4'b0, axis.tdelta} << shift);
    offset = 6'(1 << shift);
    result = axis;
    if (candidate < {4'b0, time_new}) begin
      result.boundary = candidate[23:0];
      result.voxel = axis.positive ? axis.voxel + offset : axis.voxel - offset;
    end
    return result;
  endfunction

endpackage

// ----------------------------------------------------------------------
// pdc_gain_grid.sv
// Grid node cache and bilinear gain interpolation
// ----------------------------------------------------------------------

module pdc_gain_grid (
  input  logic        clk,
  input  logic        pix_reset,
  input  logic        scan_en,
  input  logic        pipe_enable,

  // window bus, step 5
  input  logic        win_valid,
  input  logic [12:0] win_row,
  input  logic        win_last,
  input  logic [12:0] win_height,

  // configuration
  input  logic [15:0] cfg_step_x,
  input  logic [15:0] cfg_step_y,

  // table port
  input  logic        table_request,
  input  logic        table_grid,
  input  logic        table_write,
  input  logic [7:0]  table_address,
  input  logic [63:0] table_wdata,
  output logic        table_done,
  output logic [63:0] table_rdata,

  // step 8
  output logic [11:0] gain_left,
  output logic [11:0] gain_right,
  output logic [9:0]  flat_threshold,
  output logic [9:0]  edge_threshold
);

  // Node rows iy, iy + 1 and iy + 2 of the current output row are held in
  // buffers 0, 1 and 2. Buffer 2 is filled ahead, so that a change of iy
  // between two rows needs no macro read.
  localparam int BUFFERS = 3;
  localparam int NODES   = 16;
  localparam int ENTRIES = BUFFERS * NODES;

  logic pipe_clock;

  pdc_clock_gate pipe_gate (
    .clk     (clk),
    .enable  (pipe_enable),
    .scan_en (scan_en),
    .gclk    (pipe_clock)
  );

  // ----------------------------------------------------------------------
  // Macro and table port
  // ----------------------------------------------------------------------

  logic        loader_request;
  logic [7:0]  loader_address;
  logic        loader_grant;
  logic        fill_valid;
  logic [7:0]  fill_address;
  logic [43:0] fill_data;
  logic        memory_enable;
  logic        memory_write;
  logic [7:0]  memory_address;
  logic [63:0] memory_wdata;
  logic [63:0] memory_rdata;

  pdc_table_port #(
    .ADDRESS_WIDTH (8),
    .FILL_WIDTH    (44)
  ) table_port (
    .clk            (clk),
    .pix_reset      (pix_reset),
    .scan_en        (scan_en),
    .table_request  (table_request && table_grid),
    .table_write    (table_write),
    .table_address  (table_address),
    .table_wdata    (table_wdata),
    .table_done     (table_done),
    .table_rdata    (table_rdata),
    .loader_request (loader_request),
    .loader_address (loader_address),
    .loader_grant   (loader_grant),
    .fill_valid     (fill_valid),
    .fill_address   (fill_address),
    .fill_data      (fill_data),
    .memory_enable  (memory_enable),
    .memory_write   (memory_write),
    .memory_address (memory_address),
    .memory_wdata   (memory_wdata),
    .memory_rdata   (memory_rdata)
  );

  pdc_sram_256x64 grid_memory (
    .clk     (clk),
    .scan_en (scan_en),
    .reset   (pix_reset),
    .enable  (memory_enable),
    .write   (memory_write),
    .address (memory_address),
    .wdata   (memory_wdata),
    .rdata   (memory_rdata)
  );

  // ----------------------------------------------------------------------
  // Row sequence and vertical position
  // ----------------------------------------------------------------------

  logic        row_toggle;
  logic        row_frame_end;
  logic        row_seen;
  logic        row_changed;
  logic        frame_end;
  logic        row_advance;

  // The pipeline marks each row end on its own clock, and the buffers move
  // in the clock after, so advance reaches clock gates only. A beat that
  // meets the waiting move reads the buffers one row on.
  always_ff @(posedge pipe_clock) begin
    if (pix_reset) begin
      row_toggle <= 1'b0;
    end else if (win_valid && win_last) begin
      row_toggle <= !row_toggle;
    end
  end

  always_ff @(posedge pipe_clock) begin
    if (win_valid && win_last) begin
      row_frame_end <= {1'b0, win_row} + 14'd1 >= {1'b0, win_height};
    end
  end

  always_ff @(posedge clk) begin
    if (pix_reset) begin
      row_seen <= 1'b0;
    end else begin
      row_seen <= row_toggle;
    end
  end

  assign row_changed = row_toggle != row_seen;
  assign frame_end   = row_changed && row_frame_end;
  assign row_advance = row_changed && !row_frame_end;

  logic [19:0] row_position;
  logic        row_clamped;
  logic [3:0]  node_row;
  logic [3:0]  row_weight;
  logic [20:0] row_position_sum;
  logic        row_clamped_sum;
  logic [3:0]  node_row_sum;
  logic        next_row_steps;
  logic [3:0]  next_row_weight;
  logic        node_row_step;

  // The position saturates once iy reaches 15, so 20 bits are enough.
  assign row_position_sum = {1'b0, row_position} + {5'd0, cfg_step_y};
  assign row_clamped_sum  = row_clamped || row_position_sum[20] || &row_position_sum[19:16];
  assign node_row_sum     = row_clamped_sum ? 4'd15 : row_position_sum[19:16];

  always_ff @(posedge clk) begin
    if (pix_reset || frame_end) begin
      row_position <= 20'd0;
      row_clamped <= 1'b0;
      row_weight <= 4'd0;
      node_row <= 4'd0;
    end else if (row_advance) begin
      row_position <= row_position_sum[19:0];
      row_clamped <= row_clamped_sum;
      row_weight <= next_row_weight;
      node_row <= node_row_sum;
    end
  end

  // The next row's iy and fy settle a clock after a row change, long
  // before the row ends.
  always_ff @(posedge clk) begin
    next_row_steps <= node_row_sum != node_row;
    next_row_weight <= row_clamped_sum ? 4'd0 : row_position_sum[15:12];
  end

  assign node_row_step = row_advance && next_row_steps;

  // ----------------------------------------------------------------------
  // Node buffers
  // ----------------------------------------------------------------------

  function automatic logic [3:0] buffer_row(input logic [3:0] node, input logic [1:0] buffer);
    logic [4:0] row;
    row = {1'b0, node} + 5'(buffer);
    return row > 5'd15 ? 4'd15 : row[3:0];
  endfunction

  logic [43:0]        node_bits [BUFFERS][NODES];
  logic [ENTRIES-1:0] node_valid;
  logic [ENTRIES-1:0] node_present;
  logic [ENTRIES-1:0] node_valid_next;
  logic [ENTRIES-1:0] missing_first;
  logic [BUFFERS:0]   held_match;
  logic [BUFFERS-1:0] row_match;
  logic [ENTRIES-1:0] fill_hit;

  // A word goes to the buffers that hold its node row after this clock's
  // move, so a word read before a change of iy still lands where its row is.
  always_comb begin
    for (int buffer = 0; buffer <= BUFFERS; buffer++) begin
      held_match[buffer] = fill_address[7:4] == buffer_row(node_row, 2'(buffer));
    end
    for (int buffer = 0; buffer < BUFFERS; buffer++) begin
      if (frame_end) begin
        row_match[buffer] = fill_address[7:4] == 4'(buffer);
      end else if (node_row_step) begin
        row_match[buffer] = held_match[buffer + 1];
      end else begin
        row_match[buffer] = held_match[buffer];
      end
      for (int node = 0; node < NODES; node++) begin
        fill_hit[buffer * NODES + node] = fill_valid && row_match[buffer] && fill_address[3:0] == 4'(node);
      end
    end
  end

  assign node_present = node_valid | (loader_grant ? missing_first : '0);

  always_comb begin
    if (frame_end) begin
      node_valid_next = fill_hit;
    end else if (node_row_step) begin
      node_valid_next = {{NODES{1'b0}}, node_present[ENTRIES-1:NODES]} | fill_hit;
    end else begin
      node_valid_next = node_present | fill_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (pix_reset) begin
      node_valid <= '0;
    end else begin
      node_valid <= node_valid_next;
    end
  end

  for (genvar buffer = 0; buffer < BUFFERS; buffer++) begin : node_buffer
    for (genvar node = 0; node < NODES; node++) begin : entry
      logic        entry_load;
      logic        entry_clock;
      logic [43:0] entry_source;
      logic [43:0] entry_stored;

      if (buffer < BUFFERS - 1) begin : moving
        assign entry_load   = fill_hit[buffer * NODES + node] || node_row_step;
        assign entry_source = fill_hit[buffer * NODES + node] ? fill_data : node_bits[buffer + 1][node];
      end else begin : ahead
        assign entry_load   = fill_hit[buffer * NODES + node];
        assign entry_source = fill_data;
      end

      pdc_clock_gate entry_gate (
        .clk     (clk),
        .enable  (entry_load),
        .scan_en (scan_en),
        .gclk    (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        entry_stored <= entry_source;
      end

      assign node_bits[buffer][node] = entry_stored;
    end
  end

  // first missing entry, current node rows first
  always_comb begin
    missing_first = '0;
    loader_address = {buffer_row(node_row, 2'd2), 4'd15};
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (!node_valid[entry]) begin
        missing_first = '0;
        missing_first[entry] = 1'b1;
        loader_address = {buffer_row(node_row, 2'(entry / NODES)), 4'(entry % NODES)};
      end
    end
  end

  assign loader_request = |missing_first;

  // ----------------------------------------------------------------------
  // Step 6, horizontal position and node select
  // ----------------------------------------------------------------------

  // The column position is carried from beat to beat of a row, and the
  // values held are those of the next beat, so that the node select starts
  // from a register. The last beat of a row restarts them at column 0.
  logic [19:0] column_position;
  logic        column_clamped;
  logic [3:0]  column_node;
  logic [3:0]  column_weight;
  logic [3:0]  column_node_right;
  logic [20:0] column_position_sum;
  logic        column_clamped_sum;

  assign column_position_sum = {1'b0, column_position} + {4'd0, cfg_step_x, 1'b0};
  assign column_clamped_sum  = column_clamped || column_position_sum[20] || &column_position_sum[19:16];

  always_ff @(posedge pipe_clock) begin
    if (pix_reset || (win_valid && win_last)) begin
      column_position <= 20'd0;
      column_clamped <= 1'b0;
      column_node <= 4'd0;
      column_weight <= 4'd0;
    end else if (win_valid) begin
      column_position <= column_position_sum[19:0];
      column_clamped <= column_clamped_sum;
      column_node <= column_clamped_sum ? 4'd15 : column_position_sum[19:16];
      column_weight <= column_clamped_sum ? 4'd0 : column_position_sum[15:12];
    end
  end

  // At node 15 the right weight is zero, so the wrapped right node is unused.
  assign column_node_right = column_node + 4'd1;

  logic [43:0] top_left;
  logic [43:0] top_right;
  logic [43:0] bottom_left;
  logic [43:0] bottom_right;
  logic [3:0]  horizontal_weight;
  logic [3:0]  vertical_weight;

  // Only the first beat of a row can meet a waiting move, and it always
  // sits at nodes 0 and 1, so the moved rows are read there directly.
  always_ff @(posedge pipe_clock) begin
    if (node_row_step) begin
      top_left <= node_bits[1][0];
      top_right <= node_bits[1][1];
      bottom_left <= node_bits[2][0];
      bottom_right <= node_bits[2][1];
    end else begin
      top_left <= node_bits[0][column_node];
      top_right <= node_bits[0][column_node_right];
      bottom_left <= node_bits[1][column_node];
      bottom_right <= node_bits[1][column_node_right];
    end
    horizontal_weight <= column_weight;
    vertical_weight <= row_advance ? next_row_weight : row_weight;
  end

  // ----------------------------------------------------------------------
  // Step 7, horizontal interpolation
  // ----------------------------------------------------------------------

  // left * (16 - weight) + right * weight, as five terms
  function automatic logic [15:0] weigh_columns(input logic [11:0] left, input logic [11:0] right, input logic [3:0] weight);
    logic [15:0] total;
    total = {4'd0, left};
    for (int i = 0; i < 4; i++) begin
      total = total + ({4'd0, weight[i] ? right : left} << i);
    end
    return total;
  endfunction

  logic [15:0] top_gain_left;
  logic [15:0] top_gain_right;
  logic [13:0] top_flat;
  logic [13:0] top_edge;
  logic [15:0] bottom_gain_left;
  logic [15:0] bottom_gain_right;
  logic [13:0] bottom_flat;
  logic [13:0] bottom_edge;
  logic [3:0]  vertical_weight_7;

  always_ff @(posedge pipe_clock) begin
    top_gain_left <= weigh_columns(top_left[11:0], top_right[11:0], horizontal_weight);
    top_gain_right <= weigh_columns(top_left[23:12], top_right[23:12], horizontal_weight);
    top_flat <= 14'(weigh_columns({2'd0, top_left[33:24]}, {2'd0, top_right[33:24]}, horizontal_weight));
    top_edge <= 14'(weigh_columns({2'd0, top_left[43:34]}, {2'd0, top_right[43:34]}, horizontal_weight));
    bottom_gain_left <= weigh_columns(bottom_left[11:0], bottom_right[11:0], horizontal_weight);
    bottom_gain_right <= weigh_columns(bottom_left[23:12], bottom_right[23:12], horizontal_weight);
    bottom_flat <= 14'(weigh_columns({2'd0, bottom_left[33:24]}, {2'd0, bottom_right[33:24]}, horizontal_weight));
    bottom_edge <= 14'(weigh_columns({2'd0, bottom_left[43:34]}, {2'd0, bottom_right[43:34]}, horizontal_weight));
    vertical_weight_7 <= vertical_weight;
  end

  // ----------------------------------------------------------------------
  // Step 8, vertical interpolation and rounding
  // ----------------------------------------------------------------------

  // (top * (16 - weight) + bottom * weight + 128) >> 8
  function automatic logic [11:0] weigh_rows(input logic [15:0] top, input logic [15:0] bottom, input logic [3:0] weight);
    logic [19:0] total;
    total = {4'd0, top} + 20'd128;
    for (int i = 0; i < 4; i++) begin
      total = total + ({4'd0, weight[i] ? bottom : top} << i);
    end
    return total[19:8];
  endfunction

  always_ff @(posedge pipe_clock) begin
    gain_left <= weigh_rows(top_gain_left, bottom_gain_left, vertical_weight_7);
    gain_right <= weigh_rows(top_gain_right, bottom_gain_right, vertical_weight_7);
    flat_threshold <= 10'(weigh_rows({2'd0, top_flat}, {2'd0, bottom_flat}, vertical_weight_7));
    edge_threshold <= 10'(weigh_rows({2'd0, top_edge}, {2'd0, bottom_edge}, vertical_weight_7));
  end

endmodule

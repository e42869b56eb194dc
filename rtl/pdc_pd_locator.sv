// ----------------------------------------------------------------------
// pdc_pd_locator.sv
// PD mask lookup and usable directions per beat
// ----------------------------------------------------------------------

module pdc_pd_locator (
  input  logic        clk,
  input  logic        pix_reset,
  input  logic        scan_en,
  input  logic        pipe_enable,

  // window bus, step 5
  input  logic        win_valid,
  input  logic [12:0] win_row,
  input  logic [11:0] win_index,
  input  logic        win_last,
  input  logic [12:0] win_height,

  // table port
  input  logic        table_request,
  input  logic        table_grid,
  input  logic        table_write,
  input  logic [6:0]  table_address,
  input  logic [63:0] table_wdata,
  output logic        table_done,
  output logic [63:0] table_rdata,

  // step 7, direction order H, V, D1, D2 from bit 0
  output logic [3:0]  usable_even,
  output logic [3:0]  usable_odd,
  output logic        pair_beat
);

  // Slots 0 to 4 hold pattern rows y - 2 to y + 2 of the current output
  // row y, and slot 5 holds row y + 3 for the next one.
  localparam int SLOTS = 6;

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
  logic [6:0]  loader_address;
  logic        loader_grant;
  logic        fill_valid;
  logic [6:0]  fill_address;
  logic [63:0] fill_data;
  logic        memory_enable;
  logic        memory_write;
  logic [6:0]  memory_address;
  logic [63:0] memory_wdata;
  logic [63:0] memory_rdata;

  pdc_table_port #(
    .ADDRESS_WIDTH (7)
  ) table_port (
    .clk            (clk),
    .pix_reset      (pix_reset),
    .scan_en        (scan_en),
    .table_request  (table_request && !table_grid),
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

  pdc_sram_128x64 mask_memory (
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
  // Row sequence
  // ----------------------------------------------------------------------

  logic       row_toggle;
  logic       row_frame_end;
  logic       row_seen;
  logic       row_changed;
  logic       frame_end;
  logic       row_advance;
  logic [6:0] pattern_row;

  // The pipeline marks each row end on its own clock, and the slots move in
  // the clock after, so advance reaches clock gates only. A beat that
  // meets the waiting move reads the slots one row on.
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

  always_ff @(posedge clk) begin
    if (pix_reset || frame_end) begin
      pattern_row <= 7'd0;
    end else if (row_advance) begin
      pattern_row <= pattern_row + 7'd1;
    end
  end

  // ----------------------------------------------------------------------
  // Mask row slots
  // ----------------------------------------------------------------------

  logic [63:0]      slot_bits [SLOTS];
  logic [SLOTS-1:2] slot_valid;
  logic [SLOTS:2]   slot_present;
  logic [SLOTS:2]   slot_requested;
  logic [SLOTS-1:2] slot_valid_next;
  logic [SLOTS-1:2] missing_first;
  logic [6:0]       fill_offset;
  logic [SLOTS:0]   held_hit;
  logic [SLOTS-1:0] start_hit;
  logic [SLOTS-1:0] fill_hit;

  // A word goes to the slot that holds its pattern row after this clock's
  // move, so a word read before a row change still lands where its row is.
  assign fill_offset = 7'(fill_address - pattern_row + 7'd2);

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      held_hit[slot] = fill_valid && fill_offset == 7'(slot);
      start_hit[slot] = fill_valid && fill_address == 7'(slot - 2);
    end
    held_hit[SLOTS] = 1'b0;
  end

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (frame_end) begin
        fill_hit[slot] = start_hit[slot];
      end else if (row_advance) begin
        fill_hit[slot] = held_hit[slot + 1];
      end else begin
        fill_hit[slot] = held_hit[slot];
      end
    end
  end

  // Rows y - 2 and y - 1 of the first output row are outside the frame and
  // never read, so slots 0 and 1 need no valid bit and are never fetched.
  assign slot_present   = {1'b0, slot_valid};
  assign slot_requested = loader_grant ? {1'b0, missing_first} : '0;

  always_comb begin
    for (int slot = 2; slot < SLOTS; slot++) begin
      if (frame_end) begin
        slot_valid_next[slot] = fill_hit[slot];
      end else if (row_advance) begin
        slot_valid_next[slot] = slot_present[slot + 1] || slot_requested[slot + 1] || fill_hit[slot];
      end else begin
        slot_valid_next[slot] = slot_present[slot] || slot_requested[slot] || fill_hit[slot];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pix_reset) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= slot_valid_next;
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : row_slot
    logic        slot_load;
    logic        slot_clock;
    logic [63:0] slot_source;
    logic [63:0] slot_stored;

    if (slot < SLOTS - 1) begin : moving
      assign slot_load   = fill_hit[slot] || row_advance;
      assign slot_source = fill_hit[slot] ? fill_data : slot_bits[slot + 1];
    end else begin : ahead
      assign slot_load   = fill_hit[slot];
      assign slot_source = fill_data;
    end

    pdc_clock_gate slot_gate (
      .clk     (clk),
      .enable  (slot_load),
      .scan_en (scan_en),
      .gclk    (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      slot_stored <= slot_source;
    end

    assign slot_bits[slot] = slot_stored;
  end

  // first missing slot, nearest row first
  always_comb begin
    missing_first = '0;
    loader_address = 7'(pattern_row + 7'd3);
    for (int slot = SLOTS - 1; slot >= 2; slot--) begin
      if (!slot_valid[slot]) begin
        missing_first = '0;
        missing_first[slot] = 1'b1;
        loader_address = 7'(pattern_row + 7'(slot) - 7'd2);
      end
    end
  end

  assign loader_request = |missing_first;

  // ----------------------------------------------------------------------
  // Step 6, mask bits of columns 2k - 2 to 2k + 3
  // ----------------------------------------------------------------------

  function automatic logic [5:0] pick_columns(input logic [63:0] row, input logic [4:0] pair);
    logic [4:0] left;
    logic [4:0] right;
    left = pair - 5'd1;
    right = pair + 5'd1;
    return {row[{right, 1'b1}], row[{right, 1'b0}],
            row[{pair, 1'b1}], row[{pair, 1'b0}],
            row[{left, 1'b1}], row[{left, 1'b0}]};
  endfunction

  logic [63:0] top_source;
  logic [63:0] centre_source;
  logic [63:0] bottom_source;
  logic [5:0]  top_columns;
  logic [5:0]  centre_columns;
  logic [5:0]  bottom_columns;
  logic        first_row;
  logic        second_row;
  logic        last_row;
  logic        next_to_last_row;
  logic        first_beat;
  logic        last_beat;

  // rows y - 2, y and y + 2, one row on while a move waits
  assign top_source    = row_advance ? slot_bits[1] : slot_bits[0];
  assign centre_source = row_advance ? slot_bits[3] : slot_bits[2];
  assign bottom_source = row_advance ? slot_bits[5] : slot_bits[4];

  always_ff @(posedge pipe_clock) begin
    top_columns <= pick_columns(top_source, win_index[4:0]);
    centre_columns <= pick_columns(centre_source, win_index[4:0]);
    bottom_columns <= pick_columns(bottom_source, win_index[4:0]);
    first_row <= win_row == 13'd0;
    second_row <= win_row == 13'd1;
    last_row <= {1'b0, win_row} + 14'd1 == {1'b0, win_height};
    next_to_last_row <= {1'b0, win_row} + 14'd2 == {1'b0, win_height};
    first_beat <= win_index == 12'd0;
    last_beat <= win_last;
  end

  // ----------------------------------------------------------------------
  // Step 7, mirrored end points and usable directions
  // ----------------------------------------------------------------------

  // Mirrored rows and columns of the window always fall on rows y - 2, y
  // and y + 2 and on columns 2k - 2 to 2k + 3, so mirroring is a select.
  function automatic logic [5:0] mirror_columns(input logic [5:0] columns, input logic first, input logic last);
    mirror_columns = columns;
    if (first) begin
      mirror_columns[0] = columns[4];
      mirror_columns[1] = columns[3];
    end
    if (last) begin
      mirror_columns[4] = columns[2];
      mirror_columns[5] = columns[1];
    end
  endfunction

  logic [5:0] top_row;
  logic [5:0] bottom_row;

  always_comb begin
    if (first_row) begin
      top_row = bottom_columns;
    end else if (second_row) begin
      top_row = centre_columns;
    end else begin
      top_row = top_columns;
    end

    if (last_row) begin
      bottom_row = top_columns;
    end else if (next_to_last_row) begin
      bottom_row = centre_columns;
    end else begin
      bottom_row = bottom_columns;
    end
  end

  logic [5:0] top_mask;
  logic [5:0] centre_mask;
  logic [5:0] bottom_mask;

  assign top_mask    = mirror_columns(top_row, first_beat, last_beat);
  assign centre_mask = mirror_columns(centre_columns, first_beat, last_beat);
  assign bottom_mask = mirror_columns(bottom_row, first_beat, last_beat);

  always_ff @(posedge pipe_clock) begin
    usable_even[0] <= !(centre_mask[0] || centre_mask[4]);
    usable_even[1] <= !(top_mask[2] || bottom_mask[2]);
    usable_even[2] <= !(top_mask[0] || bottom_mask[4]);
    usable_even[3] <= !(top_mask[4] || bottom_mask[0]);
    usable_odd[0] <= !(centre_mask[1] || centre_mask[5]);
    usable_odd[1] <= !(top_mask[3] || bottom_mask[3]);
    usable_odd[2] <= !(top_mask[1] || bottom_mask[5]);
    usable_odd[3] <= !(top_mask[5] || bottom_mask[1]);
    pair_beat <= centre_mask[2] && centre_mask[3];
  end

endmodule

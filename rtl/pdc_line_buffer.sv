// ----------------------------------------------------------------------
// pdc_line_buffer.sv
// Four prior lines in six macros, read-modify-write
// ----------------------------------------------------------------------

module pdc_line_buffer (
  input  logic        clk,
  input  logic        pix_reset,
  input  logic        scan_en,
  input  logic        pipe_enable,
  input  logic        advance,

  input  logic        beat_valid,
  input  logic [19:0] beat_data,
  input  logic [12:0] beat_row,
  input  logic [11:0] beat_index,
  input  logic        beat_last,
  input  logic [12:0] frame_height,

  output logic        column_valid,
  output logic [12:0] column_row,
  output logic [11:0] column_index,
  output logic        column_last,
  output logic [12:0] column_height,
  output logic [99:0] column_pixels
);

  // A word holds columns 6w to 6w + 5 of four lines, oldest line in the
  // low 60 bits, each line in column order at 10 bits a pixel.

  logic pipe_clock;

  pdc_clock_gate pipe_gate (
    .clk     (clk),
    .enable  (pipe_enable),
    .scan_en (scan_en),
    .gclk    (pipe_clock)
  );

  // ----------------------------------------------------------------------
  // Word position of the beat at step 0
  // ----------------------------------------------------------------------

  logic       line_start;
  logic [2:0] next_phase;
  logic [5:0] next_macro;
  logic [7:0] next_address;
  logic [2:0] word_slot;

  logic [2:0] read_phase;
  logic [5:0] read_macro;
  logic [7:0] read_address;
  logic       read_due;
  logic [2:0] read_slot;
  logic [2:0] beat_slot;

  assign read_phase = line_start ? 3'b001 : next_phase;
  assign read_macro = line_start ? 6'b000001 : next_macro;
  assign read_address = line_start ? 8'd0 : next_address;
  assign read_due = beat_valid & read_phase[0];
  assign read_slot = {word_slot[1:0], word_slot[2]};
  assign beat_slot = read_phase[0] ? read_slot : word_slot;

  always_ff @(posedge pipe_clock) begin
    if (pix_reset) begin
      line_start <= 1'b1;
      word_slot <= 3'b001;
    end else if (beat_valid) begin
      line_start <= beat_last;
      word_slot <= beat_slot;
    end
  end

  always_ff @(posedge pipe_clock) begin
    if (beat_valid) begin
      next_phase <= {read_phase[1:0], read_phase[2]};
      if (read_phase[2]) begin
        next_macro <= {read_macro[4:0], read_macro[5]};
      end else begin
        next_macro <= read_macro;
      end
      if (read_phase[2] & read_macro[5]) begin
        next_address <= read_address + 8'd1;
      end else begin
        next_address <= read_address;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Stages 1 to 3
  // ----------------------------------------------------------------------

  logic [3:1]       stage_valid;
  logic [3:1]       stage_word_start;
  logic [3:1]       stage_slipped;
  logic [3:1][19:0] stage_data;
  logic [3:1][12:0] stage_row;
  logic [3:1][11:0] stage_index;
  logic [3:1]       stage_last;
  logic [3:1][12:0] stage_height;
  logic [3:1][2:0]  stage_phase;
  logic [3:1][2:0]  stage_slot;
  logic [3:1][5:0]  stage_macro;
  logic [3:1][7:0]  stage_address;

  logic collide;

  always_ff @(posedge pipe_clock) begin
    if (pix_reset) begin
      stage_valid <= '0;
      stage_word_start <= '0;
      stage_slipped <= '0;
    end else begin
      stage_valid <= {stage_valid[2:1], beat_valid};
      stage_word_start <= {stage_word_start[2:1], read_due};
      stage_slipped <= {stage_slipped[2:1], collide};
    end
  end

  always_ff @(posedge pipe_clock) begin
    stage_data <= {stage_data[2:1], beat_data};
    stage_row <= {stage_row[2:1], beat_row};
    stage_index <= {stage_index[2:1], beat_index};
    stage_last <= {stage_last[2:1], beat_last};
    stage_height <= {stage_height[2:1], frame_height};
    stage_phase <= {stage_phase[2:1], read_phase};
    stage_slot <= {stage_slot[2:1], beat_slot};
    stage_macro <= {stage_macro[2:1], read_macro};
    stage_address <= {stage_address[2:1], read_address};
  end

  // ----------------------------------------------------------------------
  // Capture registers
  // ----------------------------------------------------------------------

  // Each read lands in the next of three registers, which keeps a word
  // until three reads later. A line ending in a one-beat word puts two
  // reads one step apart, and a stall after the second must not lose the
  // first before its write-back and its last column.

  logic [5:0]       capture_macro;
  logic [2:0]       capture_slot;
  logic [5:0][255:0] macro_rdata;
  logic [239:0]     capture_word;
  logic [2:0][239:0] held_word;

  logic [6:0][239:0] capture_sum;

  assign capture_sum[0] = '0;

  for (genvar macro = 0; macro < 6; macro++) begin : capture_mux
    assign capture_sum[macro + 1] = capture_sum[macro] | (macro_rdata[macro][239:0] & {240{capture_macro[macro]}});
  end

  assign capture_word = capture_sum[6];

  for (genvar slot = 0; slot < 3; slot++) begin : hold
    logic hold_clock;

    pdc_clock_gate hold_gate (
      .clk     (clk),
      .enable  (capture_slot[slot]),
      .scan_en (scan_en),
      .gclk    (hold_clock)
    );

    logic [239:0] word;

    always_ff @(posedge hold_clock) begin
      word <= capture_word;
    end

    assign held_word[slot] = word;
  end

  // ----------------------------------------------------------------------
  // Write-back
  // ----------------------------------------------------------------------

  // A word is written two steps after its read, with the beats of the word
  // at steps 2, 1 and 0. A read that slipped behind a write is written one
  // step later, when the same beats sit at steps 3, 2 and 1.

  logic         write_normal;
  logic         write_late;
  logic         write_now;
  logic [5:0]   write_macro;
  logic [7:0]   write_address;

  assign write_normal = stage_word_start[2] & ~stage_slipped[2];
  assign write_late = stage_word_start[3] & stage_slipped[3];
  assign write_now = write_normal | write_late;
  assign write_macro = write_late ? stage_macro[3] : stage_macro[2];
  assign write_address = write_late ? stage_address[3] : stage_address[2];

  // ----------------------------------------------------------------------
  // Macro ports
  // ----------------------------------------------------------------------

  // The pending write wins a port, and the read moves to the next clock.
  // Only the first word of a line after a two-beat last word in macro 0
  // meets this, at widths of 36k + 4 columns.

  logic       slip_valid;
  logic [5:0] slip_macro;
  logic [7:0] slip_address;
  logic [2:0] slip_slot;

  assign collide = read_due & write_now & |(read_macro & write_macro);

  always_ff @(posedge clk) begin
    if (pix_reset) begin
      slip_valid <= 1'b0;
    end else begin
      slip_valid <= advance & collide;
    end
  end

  always_ff @(posedge clk) begin
    slip_macro <= read_macro;
    slip_address <= read_address;
    slip_slot <= read_slot;
  end

  logic [5:0]       step_read;
  logic [5:0]       step_write;
  logic [5:0]       late_read;
  logic [5:0]       macro_enable;
  logic [5:0][7:0]  macro_address;
  logic [5:0][255:0] macro_wdata;

  assign step_read = read_macro & {6{advance & read_due & ~collide}};
  assign step_write = write_macro & {6{advance & write_now}};
  assign late_read = slip_macro & {6{slip_valid}};
  assign macro_enable = step_read | step_write | late_read;

  for (genvar macro = 0; macro < 6; macro++) begin : bank
    assign macro_address[macro] = late_read[macro] ? slip_address : (step_write[macro] ? write_address : read_address);

    // Each macro merges its own write word from its own copy of the write
    // selects. One shared select drove 1,440 merge gates through a buffer
    // tree that took 480 ps, and the keep stops synthesis merging the copies.
    (* keep *) logic       copy_late;
    (* keep *) logic [2:0] copy_slot;

    always_ff @(posedge pipe_clock) begin
      if (pix_reset) begin
        copy_late <= 1'b0;
      end else begin
        copy_late <= stage_word_start[2] & stage_slipped[2];
      end
    end

    always_ff @(posedge pipe_clock) begin
      if (stage_word_start[2] & stage_slipped[2]) begin
        copy_slot <= stage_slot[2];
      end else begin
        copy_slot <= stage_slot[1];
      end
    end

    logic [59:0]  copy_line;
    logic [179:0] copy_kept;

    assign copy_line = copy_late ? {stage_data[1], stage_data[2], stage_data[3]} : {beat_data, stage_data[1], stage_data[2]};
    assign copy_kept = (held_word[0][239:60] & {180{copy_slot[0]}})
                     | (held_word[1][239:60] & {180{copy_slot[1]}})
                     | (held_word[2][239:60] & {180{copy_slot[2]}});
    assign macro_wdata[macro] = {16'd0, copy_line, copy_kept};

    pdc_sram_256x256 sram (
      .clk     (clk),
      .scan_en (scan_en),
      .reset   (pix_reset),
      .enable  (macro_enable[macro]),
      .write   (step_write[macro]),
      .address (macro_address[macro]),
      .wdata   (macro_wdata[macro]),
      .rdata   (macro_rdata[macro])
    );
  end

  // The macro output is valid only in the clock after the read, so the
  // capture runs on the free clock whatever the pipeline does.
  always_ff @(posedge clk) begin
    if (pix_reset) begin
      capture_macro <= '0;
      capture_slot <= '0;
    end else if (slip_valid) begin
      capture_macro <= slip_macro;
      capture_slot <= slip_slot;
    end else begin
      capture_macro <= step_read;
      capture_slot <= read_slot & {3{|step_read}};
    end
  end

  // ----------------------------------------------------------------------
  // Column at step 3
  // ----------------------------------------------------------------------

  // Sub-column of the beat's word in its capture register
  logic [9:0][79:0] column_sum;

  assign column_sum[0] = '0;

  for (genvar slot = 0; slot < 3; slot++) begin : column_slot
    for (genvar phase = 0; phase < 3; phase++) begin : column_phase
      logic [79:0] part;
      logic        chosen;

      assign chosen = stage_slot[3][slot] & stage_phase[3][phase];

      for (genvar line = 0; line < 4; line++) begin : column_line
        assign part[line*20 +: 20] = held_word[slot][(line*6 + 2*phase)*10 +: 20] & {20{chosen}};
      end

      assign column_sum[slot*3 + phase + 1] = column_sum[slot*3 + phase] | part;
    end
  end

  assign column_valid = stage_valid[3];
  assign column_row = stage_row[3];
  assign column_index = stage_index[3];
  assign column_last = stage_last[3];
  assign column_height = stage_height[3];
  assign column_pixels = {stage_data[3], column_sum[9]};

endmodule

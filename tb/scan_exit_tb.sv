// ----------------------------------------------------------------------
// scan_exit_tb.sv
// Macro words kept across a scan shift and exit
// ----------------------------------------------------------------------

`timescale 1ps / 1ps

module scan_exit_tb;

  localparam int RESET_CLOCKS   = 16;
  localparam int IDLE_CLOCKS    = 100;
  localparam int SHIFT_CLOCKS   = 8;
  localparam int HANDSHAKE_WAIT = 64;

  // Words loaded before the shift
  localparam int          MASK_WORD  = 5;
  localparam logic [63:0] MASK_VALUE = 64'h0000_0000_0000_0101;
  localparam int          GRID_WORD  = 9;
  localparam logic [63:0] GRID_VALUE = 64'h0000_0010_0400_4400;
  localparam int           LINE_MACRO = 2;
  localparam int           LINE_WORD  = 7;
  localparam logic [255:0] LINE_VALUE = {4{64'hA5A5_3C3C_0F0F_9696}};

  // State of the table port flops left by the last shift pattern
  localparam logic [63:0] MASK_SHIFTED = 64'hDEAD_BEEF_DEAD_BEEF;
  localparam logic [63:0] GRID_SHIFTED = 64'h0123_4567_89AB_CDEF;

  localparam logic [15:0] MASK_ADDRESS = 16'h1000 + 16'(8 * MASK_WORD);
  localparam logic [15:0] GRID_ADDRESS = 16'h2000 + 16'(8 * GRID_WORD);

  logic        clk_pix;
  logic        clk_ctl;
  logic        rst_pix_n;
  logic        rst_ctl_n;

  logic [19:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tready;
  logic        s_axis_tuser;
  logic        s_axis_tlast;
  logic [19:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready;
  logic        m_axis_tuser;
  logic        m_axis_tlast;

  logic [15:0] s_axil_awaddr;
  logic        s_axil_awvalid;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0]  s_axil_wstrb;
  logic        s_axil_wvalid;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready;
  logic [15:0] s_axil_araddr;
  logic        s_axil_arvalid;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready;

  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  gauze_pdc dut (.*);

  // ----------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------

  // One process drives both clocks, so every clk_ctl rising edge falls in
  // the same time step as a clk_pix rising edge and no delta race arises.
  initial begin
    clk_pix = 1'b0;
    clk_ctl = 1'b0;
    forever begin
      #454;
      clk_pix = 1'b1;
      clk_ctl = ~clk_ctl;
      #455;
      clk_pix = 1'b0;
    end
  end

  // ----------------------------------------------------------------------
  // Control port
  // ----------------------------------------------------------------------

  int error_count;
  int changed_count;
  int checked_words;

  task automatic error(input string text);
    error_count++;
    $display("ERROR %s at %0t ps", text, $time);
  endtask

  // Handshakes are judged at the clk_ctl edge, before the design's
  // registers update, and inputs change 1 ps later.
  task automatic control_write(input logic [15:0] address, input logic [31:0] data);
    bit address_taken;
    bit data_taken;
    bit response_taken;

    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_wvalid = 1'b1;
    for (int cycle = 0; cycle < HANDSHAKE_WAIT && !(address_taken && data_taken); cycle++) begin
      @(posedge clk_ctl);
      address_taken |= s_axil_awvalid && s_axil_awready === 1'b1;
      data_taken |= s_axil_wvalid && s_axil_wready === 1'b1;
      #1;
      s_axil_awvalid = !address_taken;
      s_axil_wvalid = !data_taken;
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;

    s_axil_bready = 1'b1;
    for (int cycle = 0; cycle < HANDSHAKE_WAIT && address_taken && data_taken && !response_taken; cycle++) begin
      @(posedge clk_ctl);
      response_taken = s_axil_bvalid === 1'b1;
      if (response_taken && s_axil_bresp !== 2'b00)
        error($sformatf("write of 0x%04h answered %b", address, s_axil_bresp));
      #1;
    end
    s_axil_bready = 1'b0;

    if (!(address_taken && data_taken))
      error($sformatf("write of 0x%04h not accepted", address));
    else if (!response_taken)
      error($sformatf("write of 0x%04h has no response", address));
  endtask

  task automatic control_read(input logic [15:0] address, output logic [31:0] data);
    bit address_taken;
    bit response_taken;

    data = 'x;
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    for (int cycle = 0; cycle < HANDSHAKE_WAIT && !address_taken; cycle++) begin
      @(posedge clk_ctl);
      address_taken = s_axil_arready === 1'b1;
      #1;
    end
    s_axil_arvalid = 1'b0;

    s_axil_rready = 1'b1;
    for (int cycle = 0; cycle < HANDSHAKE_WAIT && address_taken && !response_taken; cycle++) begin
      @(posedge clk_ctl);
      response_taken = s_axil_rvalid === 1'b1;
      if (response_taken && s_axil_rresp !== 2'b00)
        error($sformatf("read of 0x%04h answered %b", address, s_axil_rresp));
      data = s_axil_rdata;
      #1;
    end
    s_axil_rready = 1'b0;

    if (!address_taken)
      error($sformatf("read of 0x%04h not accepted", address));
    else if (!response_taken)
      error($sformatf("read of 0x%04h has no response", address));
  endtask

  task automatic write_word(input logic [15:0] address, input logic [63:0] value);
    control_write(address, value[31:0]);
    control_write(address + 16'd4, value[63:32]);
  endtask

  task automatic check_port_word(input string name, input logic [15:0] address, input logic [63:0] expected);
    logic [31:0] low;
    logic [31:0] high;

    control_read(address, low);
    control_read(address + 16'd4, high);
    checked_words++;
    if ({high, low} !== expected) begin
      changed_count++;
      $display("CHANGED %s reads 0x%016h at the port, expected 0x%016h", name, {high, low}, expected);
    end
  endtask

  task automatic idle(input int clocks);
    repeat (clocks) @(posedge clk_pix);
    #1;
  endtask

  // ----------------------------------------------------------------------
  // Macro words
  // ----------------------------------------------------------------------

  task automatic check_macro_words(input string moment);
    logic [63:0]  mask_word;
    logic [63:0]  grid_word;
    logic [255:0] line_word;

    mask_word = dut.pd_locator.mask_memory.macro.memory[MASK_WORD];
    grid_word = dut.gain_grid.grid_memory.macro.memory[GRID_WORD];
    line_word = dut.line_buffer.bank[LINE_MACRO].sram.macro.memory[LINE_WORD];
    checked_words += 3;
    if (mask_word !== MASK_VALUE) begin
      changed_count++;
      $display("CHANGED mask word %0d reads 0x%016h %s, expected 0x%016h", MASK_WORD, mask_word, moment, MASK_VALUE);
    end
    if (grid_word !== GRID_VALUE) begin
      changed_count++;
      $display("CHANGED grid word %0d reads 0x%016h %s, expected 0x%016h", GRID_WORD, grid_word, moment, GRID_VALUE);
    end
    if (line_word !== LINE_VALUE) begin
      changed_count++;
      $display("CHANGED line buffer macro %0d word %0d %s", LINE_MACRO, LINE_WORD, moment);
    end
  endtask

  // ----------------------------------------------------------------------
  // Shifted state
  // ----------------------------------------------------------------------

  // The RTL has no chains, so the state that the last shift pattern leaves
  // is deposited: each flop is forced and released at once, and keeps the
  // value until its next clock edge.
  task automatic deposit_shifted_state();
    force dut.pd_locator.table_port.memory_enable = 1'b1;
    force dut.pd_locator.table_port.memory_write = 1'b1;
    force dut.pd_locator.table_port.memory_address = 7'(MASK_WORD);
    force dut.pd_locator.table_port.memory_wdata = MASK_SHIFTED;
    force dut.gain_grid.table_port.memory_enable = 1'b1;
    force dut.gain_grid.table_port.memory_write = 1'b1;
    force dut.gain_grid.table_port.memory_address = 8'(GRID_WORD);
    force dut.gain_grid.table_port.memory_wdata = GRID_SHIFTED;

    // A write-back of the line buffer is due from stage 2
    force dut.pipeline_control.advance = 1'b1;
    force dut.line_buffer.stage_word_start = 3'b010;
    force dut.line_buffer.stage_slipped = 3'b000;
    force dut.line_buffer.stage_macro = {6'd0, 6'(1 << LINE_MACRO), 6'd0};
    force dut.line_buffer.stage_address = {8'd0, 8'(LINE_WORD), 8'd0};
    #1;
    release dut.pd_locator.table_port.memory_enable;
    release dut.pd_locator.table_port.memory_write;
    release dut.pd_locator.table_port.memory_address;
    release dut.pd_locator.table_port.memory_wdata;
    release dut.gain_grid.table_port.memory_enable;
    release dut.gain_grid.table_port.memory_write;
    release dut.gain_grid.table_port.memory_address;
    release dut.gain_grid.table_port.memory_wdata;
    release dut.pipeline_control.advance;
    release dut.line_buffer.stage_word_start;
    release dut.line_buffer.stage_slipped;
    release dut.line_buffer.stage_macro;
    release dut.line_buffer.stage_address;
    #1;

    // Each wrapper must see a write, or the check proves nothing
    if (dut.pd_locator.mask_memory.enable !== 1'b1 || dut.pd_locator.mask_memory.write !== 1'b1 ||
        dut.pd_locator.mask_memory.address !== 7'(MASK_WORD))
      error("the deposit did not place a write at the mask wrapper");
    if (dut.gain_grid.grid_memory.enable !== 1'b1 || dut.gain_grid.grid_memory.write !== 1'b1 ||
        dut.gain_grid.grid_memory.address !== 8'(GRID_WORD))
      error("the deposit did not place a write at the grid wrapper");
    if (dut.line_buffer.bank[LINE_MACRO].sram.enable !== 1'b1 || dut.line_buffer.bank[LINE_MACRO].sram.write !== 1'b1 ||
        dut.line_buffer.bank[LINE_MACRO].sram.address !== 8'(LINE_WORD))
      error("the deposit did not place a write at the line buffer wrapper");
  endtask

  // ----------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------

  initial begin
    s_axis_tdata = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b1;
    s_axil_awaddr = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_araddr = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    rst_pix_n = 1'b0;
    rst_ctl_n = 1'b0;

    // Both resets together, released on a clk_ctl edge
    idle(RESET_CLOCKS);
    @(posedge clk_ctl);
    #1;
    rst_pix_n = 1'b1;
    rst_ctl_n = 1'b1;
    idle(IDLE_CLOCKS);

    // Table words through the control port, a line word in its model
    write_word(MASK_ADDRESS, MASK_VALUE);
    write_word(GRID_ADDRESS, GRID_VALUE);
    dut.line_buffer.bank[LINE_MACRO].sram.macro.memory[LINE_WORD] = LINE_VALUE;
    check_port_word("mask word", MASK_ADDRESS, MASK_VALUE);
    check_port_word("grid word", GRID_ADDRESS, GRID_VALUE);
    check_macro_words("before the shift");

    // Shift with both resets held
    rst_pix_n = 1'b0;
    rst_ctl_n = 1'b0;
    idle(4);
    scan_en = 1'b1;
    idle(SHIFT_CLOCKS);
    deposit_shifted_state();
    idle(1);
    check_macro_words("after a shift clock");

    // Exit: the last pattern in place, scan_en low, then one clock
    deposit_shifted_state();
    scan_en = 1'b0;
    idle(1);
    check_macro_words("after the first clock of the exit");
    idle(RESET_CLOCKS);
    check_macro_words("after the resets");

    // Words through the port once both resets end
    @(posedge clk_ctl);
    #1;
    rst_pix_n = 1'b1;
    rst_ctl_n = 1'b1;
    idle(IDLE_CLOCKS);
    check_port_word("mask word", MASK_ADDRESS, MASK_VALUE);
    check_port_word("grid word", GRID_ADDRESS, GRID_VALUE);
    check_macro_words("after the resets end");

    $display("checked %0d words, %0d changed, %0d errors", checked_words, changed_count, error_count);
    if (changed_count == 0 && error_count == 0 && checked_words == 19)
      $display("SCAN-EXIT PASS");
    else
      $display("SCAN-EXIT FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    #50_000_000;
    $display("SCAN-EXIT FAIL: time-out");
    $finish;
  end

endmodule

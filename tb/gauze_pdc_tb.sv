// ----------------------------------------------------------------------
// gauze_pdc_tb.sv
// Self-checking top-level testbench of gauze_pdc
// ----------------------------------------------------------------------

// Procedural code drives the design with nonblocking assignments, as a flop would
/* verilator lint_off INITIALDLY */

module gauze_pdc_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ====================================================================
  // Sizes, addresses and codes
  // ====================================================================

  localparam int     MAX_ENTRIES   = 65536;
  localparam int     MAX_WRITES    = 4096;
  localparam int     MAX_QUEUE     = 131072;
  localparam int     MAX_LOG       = 131072;
  localparam int     MAX_ROWS      = 16384;
  localparam int     MAX_FRAMES    = 1024;
  localparam int     TABLE_WORDS   = 384;
  localparam int     LATENCY_LIMIT = 64;
  localparam int     WATCHDOG      = 20000;
  localparam int     AXI_TIMEOUT   = 400;
  localparam int     TABLE_WAIT    = 16;
  localparam longint CYCLE_CAP     = 3000000;

  localparam logic [15:0] ADDRESS_CTRL   = 16'h0000;
  localparam logic [15:0] ADDRESS_WIDTH  = 16'h0004;
  localparam logic [15:0] ADDRESS_HEIGHT = 16'h0008;
  localparam logic [15:0] ADDRESS_STEP_X = 16'h000C;
  localparam logic [15:0] ADDRESS_STEP_Y = 16'h0010;
  localparam logic [15:0] ADDRESS_CONF   = 16'h0014;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0018;
  localparam logic [15:0] ADDRESS_INFO   = 16'h001C;
  localparam logic [15:0] MASK_BASE      = 16'h1000;
  localparam logic [15:0] GRID_BASE      = 16'h2000;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [3:0] SHORT_LINE  = 4'b0001;
  localparam logic [3:0] LONG_LINE   = 4'b0010;
  localparam logic [3:0] EARLY_SOF   = 4'b0100;
  localparam logic [3:0] MISSING_SOF = 4'b1000;

  localparam int SINK_HIGH     = 0;
  localparam int SINK_RANDOM   = 1;
  localparam int SINK_PERIODIC = 2;
  localparam int SINK_LONG     = 3;
  localparam int SINK_LOW      = 4;

  // ====================================================================
  // Device under test
  // ====================================================================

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

  gauze_pdc dut (
    .clk_pix        (clk_pix),
    .clk_ctl        (clk_ctl),
    .rst_pix_n      (rst_pix_n),
    .rst_ctl_n      (rst_ctl_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tlast   (m_axis_tlast),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ====================================================================
  // Clocks
  // ====================================================================

  // clk_ctl toggles on every clk_pix rising edge in the same step, so both
  // rise together and no delta cycle separates the domains.
  real period_ns;
  real high_ns;
  real low_ns;

  initial begin
    clk_pix = 1'b0;
    clk_ctl = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns  = period_ns - high_ns;
    forever begin
      /* verilator lint_off ZERODLY */
      #(low_ns);
      /* verilator lint_on ZERODLY */
      clk_pix = 1'b1;
      clk_ctl = ~clk_ctl;
      /* verilator lint_off ZERODLY */
      #(high_ns);
      /* verilator lint_on ZERODLY */
      clk_pix = 1'b0;
    end
  end

  // Updated with a nonblocking assignment so that every process woken by a
  // rising edge reads the number of that edge.
  longint cycle;

  always @(posedge clk_pix)
    cycle <= cycle + 1;

  // ====================================================================
  // Random numbers and failure
  // ====================================================================

  logic [31:0] random_state;

  function automatic int random_below(input int limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return int'(random_state % limit);
  endfunction

  bit failed;

  function automatic void fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s, clock %0d", reason, cycle);
    end
    $finish;
  endfunction

  // ====================================================================
  // Case files
  // ====================================================================

  string test_name;
  string case_name;
  string case_path;

  logic [31:0] meta_list     [0:5];
  logic [47:0] write_list    [0:MAX_WRITES-1];
  logic [47:0] write2_list   [0:MAX_WRITES-1];
  logic [39:0] input_list    [0:MAX_ENTRIES-1];
  logic [23:0] expected_list [0:MAX_ENTRIES-1];

  int write_count;
  int write2_count;
  int input_count;
  int expected_count;
  bit has_writes2;

  int input_frames;
  int input_frame_first    [0:MAX_FRAMES-1];
  int input_frame_end      [0:MAX_FRAMES-1];
  int expected_frames;
  int expected_frame_first [0:MAX_FRAMES-1];
  int expected_frame_end   [0:MAX_FRAMES-1];
  int case_rows_max;
  int case_line_clocks;

  function automatic bit file_exists(input string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0)
      return 1'b0;
    $fclose(descriptor);
    return 1'b1;
  endfunction

  function automatic void require_file(input string path);
    if (!file_exists(path))
      fail($sformatf("missing case file %s", path));
  endfunction

  task automatic load_case();
    string path;

    for (int i = 0; i < MAX_WRITES; i++) begin
      write_list[i]  = '1;
      write2_list[i] = '1;
    end
    for (int i = 0; i < MAX_ENTRIES; i++) begin
      input_list[i]    = '1;
      expected_list[i] = '1;
    end

    path = {case_path, "/meta.hex"};
    require_file(path);
    $readmemh(path, meta_list);
    path = {case_path, "/writes.hex"};
    require_file(path);
    $readmemh(path, write_list);
    path = {case_path, "/input.hex"};
    require_file(path);
    $readmemh(path, input_list);
    path = {case_path, "/writes2.hex"};
    has_writes2 = file_exists(path);
    if (has_writes2)
      $readmemh(path, write2_list);

    // Counts, from the sentinel left in unused entries
    write_count = 0;
    while (write_count < MAX_WRITES && write_list[write_count] !== '1)
      write_count++;
    write2_count = 0;
    while (write2_count < MAX_WRITES && write2_list[write2_count] !== '1)
      write2_count++;
    input_count = 0;
    while (input_count < MAX_ENTRIES && input_list[input_count][23:22] === 2'b00)
      input_count++;
    if (write_count != int'(meta_list[0]))
      fail($sformatf("writes.hex holds %0d writes, meta.hex says %0d", write_count, meta_list[0]));
    if (input_count != int'(meta_list[1]))
      fail($sformatf("input.hex holds %0d beats, meta.hex says %0d", input_count, meta_list[1]));
    if (has_writes2 && write2_count == 0)
      fail("writes2.hex holds no write");

    // Input frames
    input_frames = 0;
    for (int i = 0; i < input_count; i++) begin
      if (input_list[i][21]) begin
        if (input_frames >= MAX_FRAMES)
          fail("input.hex holds too many frames");
        if (input_frames > 0)
          input_frame_end[input_frames - 1] = i;
        input_frame_first[input_frames] = i;
        input_frames++;
      end
    end
    if (input_frames == 0)
      fail("input.hex holds no start of frame");
    input_frame_end[input_frames - 1] = input_count;
    if (input_frames != int'(meta_list[5]))
      fail($sformatf("input.hex holds %0d frames, meta.hex says %0d", input_frames, meta_list[5]));

    // Clocks per line of the first frame, blanking included
    case_line_clocks = int'(meta_list[3]) / 2;
    if (input_frame_first[0] + case_line_clocks < input_frame_end[0])
      case_line_clocks += int'(input_list[input_frame_first[0] + case_line_clocks][39:24]);
  endtask

  task automatic load_expected(input int candidates);
    string path;
    int    rows;

    path = $sformatf("%s/expected_n%0d.hex", case_path, candidates);
    require_file(path);
    $readmemh(path, expected_list);
    expected_count = 0;
    while (expected_count < MAX_ENTRIES && expected_list[expected_count][23:22] === 2'b00)
      expected_count++;
    if (expected_count != int'(meta_list[2]))
      fail($sformatf("%s holds %0d beats, meta.hex says %0d", path, expected_count, meta_list[2]));

    expected_frames = 0;
    case_rows_max   = int'(meta_list[4]);
    rows            = 0;
    for (int i = 0; i < expected_count; i++) begin
      if (expected_list[i][21]) begin
        if (expected_frames > 0)
          expected_frame_end[expected_frames - 1] = i;
        expected_frame_first[expected_frames] = i;
        expected_frames++;
        rows = 0;
      end
      if (expected_list[i][20]) begin
        rows++;
        if (rows > case_rows_max)
          case_rows_max = rows;
      end
    end
    if (expected_frames == 0 || expected_frame_first[0] != 0)
      fail($sformatf("%s does not start with a start of frame", path));
    expected_frame_end[expected_frames - 1] = expected_count;
    if (expected_frames != input_frames)
      fail($sformatf("%s holds %0d frames, input.hex %0d", path, expected_frames, input_frames));
  endtask

  // ====================================================================
  // Expected output queue
  // ====================================================================

  logic [21:0] queue_list        [0:MAX_QUEUE-1];
  int          queue_frame_first [0:MAX_FRAMES-1];
  int          queue_length;
  int          queue_frames;

  function automatic void queue_open_frame();
    if (queue_frames >= MAX_FRAMES)
      fail("too many frames queued");
    queue_frame_first[queue_frames] = queue_length;
    queue_frames++;
  endfunction

  function automatic void queue_push(input logic [21:0] beat);
    if (queue_length >= MAX_QUEUE)
      fail("expected output queue is full");
    queue_list[queue_length] = beat;
    queue_length++;
  endfunction

  function automatic void queue_expected_frame(input int frame);
    queue_open_frame();
    for (int i = expected_frame_first[frame]; i < expected_frame_end[frame]; i++)
      queue_push(expected_list[i][21:0]);
  endfunction

  // Pass-through output of a well-framed input frame is the input itself
  function automatic void queue_passthrough_frame(input int frame);
    queue_open_frame();
    for (int i = input_frame_first[frame]; i < input_frame_end[frame]; i++)
      queue_push(input_list[i][21:0]);
  endfunction

  // ====================================================================
  // Register and table model
  // ====================================================================

  int          candidates;
  int          fixed_latency;

  logic [31:0] register_ctrl;
  logic [31:0] register_width;
  logic [31:0] register_height;
  logic [31:0] register_step_x;
  logic [31:0] register_step_y;
  logic [31:0] register_conf;

  logic [63:0] table_image [0:TABLE_WORDS-1];
  bit          table_known [0:TABLE_WORDS-1];
  logic [31:0] held_low;
  bit          held_low_known;

  function automatic void registers_default();
    register_ctrl   = 32'h0000_0100;
    register_width  = 32'h0000_2000;
    register_height = 32'h0000_1800;
    register_step_x = 32'h0000_0078;
    register_step_y = 32'h0000_00A0;
    register_conf   = 32'h0000_0014;
  endfunction

  function automatic logic [31:0] register_field_mask(input logic [15:0] address);
    case (address)
      ADDRESS_CTRL:   return 32'h0000_0103;
      ADDRESS_WIDTH:  return 32'h0000_3FFE;
      ADDRESS_HEIGHT: return 32'h0000_1FFF;
      ADDRESS_STEP_X: return 32'h0000_FFFF;
      ADDRESS_STEP_Y: return 32'h0000_FFFF;
      ADDRESS_CONF:   return 32'h0000_003F;
      default:        return 32'h0000_0000;
    endcase
  endfunction

  // Expected read value of every register except STATUS
  function automatic logic [31:0] register_value(input logic [15:0] address);
    case (address)
      ADDRESS_CTRL:   return register_ctrl;
      ADDRESS_WIDTH:  return register_width;
      ADDRESS_HEIGHT: return register_height;
      ADDRESS_STEP_X: return register_step_x;
      ADDRESS_STEP_Y: return register_step_y;
      ADDRESS_CONF:   return register_conf;
      ADDRESS_INFO:   return 32'(candidates);
      default:        return 32'h0000_0000;
    endcase
  endfunction

  function automatic logic [31:0] merge_bytes(input logic [31:0] old_value, input logic [31:0] data,
                                              input logic [3:0] strobe, input logic [15:0] address);
    logic [31:0] byte_mask;
    byte_mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
    return ((old_value & ~byte_mask) | (data & byte_mask)) & register_field_mask(address);
  endfunction

  function automatic bit is_table_address(input logic [15:0] address);
    return (address >= MASK_BASE && address < 16'h1400) || (address >= GRID_BASE && address < 16'h2800);
  endfunction

  function automatic int table_index(input logic [15:0] address);
    if (address < GRID_BASE)
      return int'(address[9:3]);
    return 128 + int'(address[10:3]);
  endfunction

  function automatic logic [15:0] table_address(input int index);
    if (index < 128)
      return MASK_BASE + 16'(8 * index);
    return GRID_BASE + 16'(8 * (index - 128));
  endfunction

  // Model of an OKAY write
  function automatic void model_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe);
    int index;
    case (address)
      ADDRESS_CTRL:   register_ctrl   = merge_bytes(register_ctrl, data, strobe, address);
      ADDRESS_WIDTH:  register_width  = merge_bytes(register_width, data, strobe, address);
      ADDRESS_HEIGHT: register_height = merge_bytes(register_height, data, strobe, address);
      ADDRESS_STEP_X: register_step_x = merge_bytes(register_step_x, data, strobe, address);
      ADDRESS_STEP_Y: register_step_y = merge_bytes(register_step_y, data, strobe, address);
      ADDRESS_CONF:   register_conf   = merge_bytes(register_conf, data, strobe, address);
      default: begin
        if (is_table_address(address)) begin
          index = table_index(address);
          if (!address[2]) begin
            held_low       = data;
            held_low_known = 1'b1;
          end else begin
            table_image[index] = {data, held_low};
            table_known[index] = held_low_known;
          end
        end
      end
    endcase
  endfunction

  // ====================================================================
  // Control port master
  // ====================================================================

  bit     random_handshake;
  bit     random_skew;
  int     address_lag;
  bit     write_arrived;
  bit     read_arrived;
  longint write_arrival_cycle;
  longint write_response_cycle;
  longint read_arrival_cycle;
  int     control_accesses;
  int     table_accesses;
  int     table_wait_longest;
  int     table_wait_count [0:TABLE_WAIT];

  function automatic logic handshake_ready();
    if (random_handshake)
      return random_below(2) == 0;
    return 1'b1;
  endfunction

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, output bit aborted);
    int  address_delay;
    int  data_delay;
    int  cycles;
    int  skew;
    bit  address_done;
    bit  data_done;

    address_delay = address_lag;
    data_delay    = 0;
    if (random_skew) begin
      skew = random_below(5) - 2;
      if (skew > 0)
        data_delay = skew;
      else
        address_delay = -skew;
    end
    response      = 2'bxx;
    aborted       = 1'b0;
    address_done  = 1'b0;
    data_done     = 1'b0;
    write_arrived = 1'b0;
    cycles        = 0;

    s_axil_awaddr  <= address;
    s_axil_wdata   <= data;
    s_axil_wstrb   <= strobe;
    s_axil_awvalid <= (address_delay == 0);
    s_axil_wvalid  <= (data_delay == 0);
    s_axil_bready  <= handshake_ready();

    // Address and data, in either order
    while (!(address_done && data_done)) begin
      @(posedge clk_ctl);
      if (!rst_ctl_n) begin
        @(negedge clk_pix);
        s_axil_awvalid <= 1'b0;
        s_axil_wvalid  <= 1'b0;
        s_axil_bready  <= 1'b0;
        aborted = 1'b1;
        return;
      end
      if (s_axil_awvalid && s_axil_awready)
        address_done = 1'b1;
      if (s_axil_wvalid && s_axil_wready)
        data_done = 1'b1;
      if (address_done && data_done) begin
        write_arrived       = 1'b1;
        write_arrival_cycle = cycle;
      end
      if (address_delay > 0)
        address_delay--;
      if (data_delay > 0)
        data_delay--;
      @(negedge clk_pix);
      s_axil_awvalid <= !address_done && address_delay == 0;
      s_axil_wvalid  <= !data_done && data_delay == 0;
      s_axil_bready  <= handshake_ready();
      cycles++;
      if (cycles > AXI_TIMEOUT)
        fail($sformatf("write of 0x%04h not accepted in %0d clk_ctl cycles", address, AXI_TIMEOUT));
    end

    // Response
    cycles = 0;
    forever begin
      @(posedge clk_ctl);
      if (!rst_ctl_n) begin
        @(negedge clk_pix);
        s_axil_bready <= 1'b0;
        aborted = 1'b1;
        return;
      end
      if (s_axil_bvalid && s_axil_bready)
        break;
      @(negedge clk_pix);
      s_axil_bready <= handshake_ready();
      cycles++;
      if (cycles > AXI_TIMEOUT)
        fail($sformatf("no response to the write of 0x%04h in %0d clk_ctl cycles", address, AXI_TIMEOUT));
    end
    response             = s_axil_bresp;
    write_response_cycle = cycle;
    @(negedge clk_pix);
    s_axil_bready <= 1'b0;
    control_accesses++;
    if (is_table_address(address) && address[2] && !random_handshake) begin
      table_accesses++;
      if (cycles <= TABLE_WAIT)
        table_wait_count[cycles]++;
      if (cycles > table_wait_longest)
        table_wait_longest = cycles;
      if (cycles > TABLE_WAIT && response == OKAY)
        fail($sformatf("table write 0x%04h answered after %0d clk_ctl cycles", address, cycles));
    end
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response,
                          output bit aborted);
    int cycles;

    data         = 'x;
    response     = 2'bxx;
    aborted      = 1'b0;
    cycles       = 0;

    s_axil_araddr  <= address;
    s_axil_arvalid <= 1'b1;
    s_axil_rready  <= handshake_ready();

    forever begin
      @(posedge clk_ctl);
      if (!rst_ctl_n) begin
        @(negedge clk_pix);
        s_axil_arvalid <= 1'b0;
        s_axil_rready  <= 1'b0;
        aborted = 1'b1;
        return;
      end
      if (s_axil_arready)
        break;
      @(negedge clk_pix);
      s_axil_rready <= handshake_ready();
      cycles++;
      if (cycles > AXI_TIMEOUT)
        fail($sformatf("read of 0x%04h not accepted in %0d clk_ctl cycles", address, AXI_TIMEOUT));
    end
    read_arrived       = 1'b1;
    read_arrival_cycle = cycle;
    @(negedge clk_pix);
    s_axil_arvalid <= 1'b0;
    s_axil_rready  <= handshake_ready();

    cycles = 0;
    forever begin
      @(posedge clk_ctl);
      if (!rst_ctl_n) begin
        @(negedge clk_pix);
        s_axil_rready <= 1'b0;
        aborted = 1'b1;
        return;
      end
      if (s_axil_rvalid && s_axil_rready)
        break;
      @(negedge clk_pix);
      s_axil_rready <= handshake_ready();
      cycles++;
      if (cycles > AXI_TIMEOUT)
        fail($sformatf("no response to the read of 0x%04h in %0d clk_ctl cycles", address, AXI_TIMEOUT));
    end
    data     = s_axil_rdata;
    response = s_axil_rresp;
    @(negedge clk_pix);
    s_axil_rready <= 1'b0;
    control_accesses++;
    if (is_table_address(address) && !address[2] && !random_handshake) begin
      table_accesses++;
      if (cycles <= TABLE_WAIT)
        table_wait_count[cycles]++;
      if (cycles > table_wait_longest)
        table_wait_longest = cycles;
      if (cycles > TABLE_WAIT && response == OKAY)
        fail($sformatf("table read 0x%04h answered after %0d clk_ctl cycles", address, cycles));
    end
  endtask

  task automatic control_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                               input logic [1:0] expected);
    logic [1:0] response;
    bit         aborted;

    axi_write(address, data, strobe, response, aborted);
    if (aborted)
      fail($sformatf("write of 0x%04h cut by a control reset", address));
    if (response !== expected)
      fail($sformatf("write of 0x%04h answered %0d, expected %0d", address, response, expected));
    if (response == OKAY)
      model_write(address, data, strobe);
  endtask

  task automatic control_read(input logic [15:0] address, output logic [31:0] data, input logic [1:0] expected);
    logic [1:0] response;
    bit         aborted;

    axi_read(address, data, response, aborted);
    if (aborted)
      fail($sformatf("read of 0x%04h cut by a control reset", address));
    if (response !== expected)
      fail($sformatf("read of 0x%04h answered %0d, expected %0d", address, response, expected));
  endtask

  task automatic check_read(input logic [15:0] address, input logic [31:0] expected_data, input logic [1:0] expected);
    logic [31:0] data;

    control_read(address, data, expected);
    if (data !== expected_data)
      fail($sformatf("read of 0x%04h gave 0x%08h, expected 0x%08h", address, data, expected_data));
  endtask

  task automatic check_register(input logic [15:0] address);
    check_read(address, register_value(address), OKAY);
  endtask

  task automatic apply_writes(input bit second);
    logic [47:0] entry;
    int          count;

    count = second ? write2_count : write_count;
    for (int i = 0; i < count; i++) begin
      entry = second ? write2_list[i] : write_list[i];
      control_write(entry[47:32], entry[31:0], 4'hF, OKAY);
    end
  endtask

  task automatic write_table_word(input int index, input logic [63:0] value);
    control_write(table_address(index), value[31:0], 4'hF, OKAY);
    control_write(table_address(index) + 16'd4, value[63:32], 4'hF, OKAY);
  endtask

  task automatic read_table_word(input int index, output logic [63:0] value);
    logic [31:0] low;
    logic [31:0] high;

    control_read(table_address(index), low, OKAY);
    control_read(table_address(index) + 16'd4, high, OKAY);
    value = {high, low};
  endtask

  task automatic check_table_word(input int index);
    logic [63:0] value;

    if (table_known[index]) begin
      read_table_word(index, value);
      if (value !== table_image[index])
        fail($sformatf("table word %0d at 0x%04h read 0x%016h, expected 0x%016h",
                       index, table_address(index), value, table_image[index]));
    end
  endtask

  task automatic check_all_tables();
    for (int index = 0; index < TABLE_WORDS; index++)
      check_table_word(index);
  endtask

  // Mask rows past every frame height are never read by the stream
  function automatic int spare_mask_word(input int number);
    return case_rows_max + number;
  endfunction

  // ====================================================================
  // Stream source
  // ====================================================================

  // Every bench process drives the design at falling edges of clk_pix and
  // samples it at rising edges. Verilator applies a nonblocking assignment
  // of a resumed process before the design's clocked blocks of the same
  // edge, so a drive at the rising edge would race the design.

  int  source_generation;
  bit  source_busy;
  bit  source_holding;
  logic source_gap;
  bit  gap_mode;

  // first_idle replaces the idle count of the first beat when not negative
  task automatic stream_entries(input int first, input int last, input int first_idle);
    int          generation;
    int          idle;
    int          extra;
    int          line_beat;
    int          line_number;
    bit          in_frame;
    bit          taken;
    logic [39:0] entry;

    source_generation++;
    generation  = source_generation;
    source_busy = 1'b1;
    line_beat   = 0;
    line_number = 0;
    in_frame    = 1'b0;
    for (int i = first; i < last; i++) begin
      entry = input_list[i];
      idle  = (i == first && first_idle >= 0) ? first_idle : int'(entry[39:24]);
      if (entry[21]) begin
        line_beat   = 0;
        line_number = 0;
        in_frame    = 1'b1;
      end

      // Added gaps, inside lines only
      extra = 0;
      if (gap_mode && line_beat > 0) begin
        if (line_number >= 1 && line_number <= 3)
          extra = (line_beat == 10) ? 1 : 0;
        else if (line_number > 3 && random_below(12) == 0)
          extra = 1 + random_below(4);
      end

      // Idle clocks inside a line count as gaps for the latency check
      for (int c = 0; c < idle + extra; c++) begin
        s_axis_tvalid <= 1'b0;
        source_gap    <= (in_frame && line_beat > 0) || (c >= idle);
        @(posedge clk_pix);
        @(negedge clk_pix);
        if (source_generation != generation)
          return;
      end
      source_gap    <= 1'b0;
      s_axis_tvalid <= 1'b1;
      s_axis_tdata  <= entry[19:0];
      s_axis_tuser  <= entry[21];
      s_axis_tlast  <= entry[20];
      source_holding = 1'b1;
      do begin
        @(posedge clk_pix);
        taken = s_axis_tready;
        if (taken)
          source_holding = 1'b0;
        @(negedge clk_pix);
        if (source_generation != generation)
          return;
      end while (!taken);

      if (entry[20]) begin
        line_beat = 0;
        line_number++;
      end else begin
        line_beat++;
      end
    end
    s_axis_tvalid <= 1'b0;
    source_busy = 1'b0;
  endtask

  task automatic stream_frame(input int frame, input int first_idle);
    stream_entries(input_frame_first[frame], input_frame_end[frame], first_idle);
  endtask

  // A halted source drives nothing more, and a beat not yet taken stays offered
  function automatic void halt_source();
    source_generation++;
    source_busy = 1'b0;
    if (!source_holding)
      s_axis_tvalid <= 1'b0;
  endfunction


  // ====================================================================
  // Stream sink
  // ====================================================================

  int sink_mode;
  int sink_count;
  int sink_low_left;

  always @(negedge clk_pix) begin
    sink_count <= sink_count + 1;
    case (sink_mode)
      SINK_HIGH:
        m_axis_tready <= 1'b1;
      SINK_RANDOM:
        m_axis_tready <= random_below(2) == 0;
      SINK_PERIODIC: begin
        // Low 1 of 7, 2 of 11, 3 of 13 and 1 of 3 clocks, so every phase of
        // the three-clock read-modify-write sees a stall edge
        case ((sink_count / 600) % 4)
          0:       m_axis_tready <= (sink_count % 7) != 0;
          1:       m_axis_tready <= (sink_count % 11) >= 2;
          2:       m_axis_tready <= (sink_count % 13) >= 3;
          default: m_axis_tready <= (sink_count % 3) != 0;
        endcase
      end
      SINK_LONG: begin
        if (sink_low_left > 0) begin
          m_axis_tready <= 1'b0;
          sink_low_left <= sink_low_left - 1;
        end else if (random_below(250) == 0) begin
          m_axis_tready <= 1'b0;
          sink_low_left <= 20 + random_below(100);
        end else begin
          m_axis_tready <= 1'b1;
        end
      end
      default:
        m_axis_tready <= 1'b0;
    endcase
  end

  // ====================================================================
  // Stream monitor
  // ====================================================================

  bit     judging;
  longint last_progress;
  longint added_total;
  longint added_at_reset;

  // Accepted input beats
  longint beat_clock [0:MAX_LOG-1];
  longint beat_added [0:MAX_LOG-1];
  int     log_count;

  // Input framing and its repairs
  bit     track_in_frame;
  bit     track_dropping;
  int     track_frame;
  int     track_row;
  int     track_beat;
  int     frame_count;
  int     active_beats;
  int     active_rows;
  int     frame_beats        [0:MAX_FRAMES-1];
  int     frame_rows         [0:MAX_FRAMES-1];
  int     frame_row_base     [0:MAX_FRAMES-1];
  int     frame_rows_started [0:MAX_FRAMES-1];
  bit     frame_fault        [0:MAX_FRAMES-1];
  bit     frame_done         [0:MAX_FRAMES-1];
  longint row_clock [0:MAX_ROWS-1];
  int     row_first [0:MAX_ROWS-1];
  bit     row_good  [0:MAX_ROWS-1];
  int     row_count;
  logic [3:0] faults;
  bit     missing_unsure;
  longint line_period_longest;
  int     input_refusals;
  int     blocked_run;

  // Output position
  int     out_index;
  int     out_frame;
  int     out_row;
  int     out_beat;
  longint out_row_clock;
  longint out_last_clock;
  longint line_clocks_longest;
  longint excess_largest;
  int     latency_checked;
  int     latency_exact;
  int     mismatch_count;
  int     mismatch_first;

  // Previous edge
  logic        previous_rst_pix_n;
  logic        previous_out_valid;
  logic        previous_out_ready;
  logic [21:0] previous_out_beat;

  function automatic void load_frame_config();
    int width;
    int height;
    if (register_ctrl[8]) begin
      width  = int'(register_width);
      height = int'(register_height);
      if (width < 16)
        width = 16;
      if (width > 8192)
        width = 8192;
      if (height < 4)
        height = 4;
      if (height > 6144)
        height = 6144;
      active_beats     = width / 2;
      active_rows      = height;
      register_ctrl[8] = 1'b0;
    end
  endfunction

  function automatic void end_input_row();
    track_row++;
    track_beat = 0;
    if (track_row == frame_rows[track_frame]) begin
      track_in_frame          = 1'b0;
      frame_done[track_frame] = 1'b1;
    end
  endfunction

  function automatic void input_transfer();
    int row;

    if (log_count >= MAX_LOG)
      fail("input log is full");
    beat_clock[log_count] = cycle;
    beat_added[log_count] = added_total;
    last_progress = cycle;

    // Start of frame
    if (s_axis_tuser) begin
      if (track_in_frame) begin
        faults = faults | EARLY_SOF;
        frame_fault[track_frame] = 1'b1;
      end
      if (frame_count >= MAX_FRAMES)
        fail("too many input frames");
      load_frame_config();
      track_frame                     = frame_count;
      frame_count++;
      frame_beats[track_frame]        = active_beats;
      frame_rows[track_frame]         = active_rows;
      frame_row_base[track_frame]     = row_count;
      frame_rows_started[track_frame] = 0;
      frame_fault[track_frame]        = 1'b0;
      frame_done[track_frame]         = 1'b0;
      track_in_frame = 1'b1;
      track_dropping = 1'b0;
      track_row      = 0;
      track_beat     = 0;
    end

    if (track_dropping) begin
      // Tail of a long line
      if (!track_in_frame)
        missing_unsure = 1'b1;
      if (s_axis_tlast)
        track_dropping = 1'b0;
    end else if (!track_in_frame) begin
      faults = faults | MISSING_SOF;
    end else begin
      row = frame_row_base[track_frame] + track_row;
      if (track_beat == 0) begin
        if (row >= MAX_ROWS)
          fail("too many input rows");
        row_clock[row] = cycle;
        row_first[row] = log_count;
        row_good[row]  = 1'b0;
        row_count      = row + 1;
        frame_rows_started[track_frame] = track_row + 1;
        if (track_row > 0 && cycle - row_clock[row - 1] > line_period_longest)
          line_period_longest = cycle - row_clock[row - 1];
      end
      if (track_beat == frame_beats[track_frame] - 1) begin
        if (s_axis_tlast) begin
          row_good[row] = 1'b1;
        end else begin
          faults = faults | LONG_LINE;
          frame_fault[track_frame] = 1'b1;
          track_dropping = 1'b1;
        end
        end_input_row();
      end else if (s_axis_tlast) begin
        faults = faults | SHORT_LINE;
        frame_fault[track_frame] = 1'b1;
        end_input_row();
      end else begin
        track_beat++;
      end
    end
    log_count++;
  endfunction

  // Latency of output beat (frame, y, k) against input beat (frame, y, k)
  function automatic void check_latency(input int frame, input int y, input int k);
    int     base;
    int     height;
    int     index;
    int     lines;
    longint span;
    longint period;
    longint flush_start;
    longint excess;
    longint window;

    if (frame >= frame_count)
      fail($sformatf("output of frame %0d before its start of frame was taken", frame));
    if (frame_fault[frame])
      return;
    base   = frame_row_base[frame];
    height = frame_rows[frame];
    if (y >= frame_rows_started[frame] || !row_good[base + y])
      fail($sformatf("output row %0d beat %0d of frame %0d before its input row ended", y, k, frame));
    if (y + 2 < height) begin
      if (frame_rows_started[frame] <= y + 2)
        fail($sformatf("output row %0d of frame %0d before input row %0d started", y, frame, y + 2));
      span = row_clock[base + y + 2] - row_clock[base + y];
    end else begin
      if (!frame_done[frame])
        fail($sformatf("output row %0d of frame %0d before the last input row ended", y, frame));
      period      = row_clock[base + height - 1] - row_clock[base + height - 2];
      lines       = y + 3 - height;
      flush_start = row_clock[base + height - 1] + longint'(lines) * period;
      span        = flush_start - row_clock[base + y];
    end
    index  = row_first[base + y] + k;
    excess = cycle - beat_clock[index] - span;
    window = added_total - beat_added[index];
    if (added_total == added_at_reset) begin
      latency_exact++;
      if (excess != longint'(fixed_latency))
        fail($sformatf("latency of frame %0d row %0d beat %0d is two line periods plus %0d, expected %0d",
                       frame, y, k, excess, fixed_latency));
    end else if (excess > longint'(LATENCY_LIMIT) + window) begin
      fail($sformatf("latency of frame %0d row %0d beat %0d is two line periods plus %0d, over %0d + %0d added",
                     frame, y, k, excess, LATENCY_LIMIT, window));
    end
    latency_checked++;
    if (excess > excess_largest)
      excess_largest = excess;
  endfunction

  function automatic void output_transfer();
    logic [21:0] got;
    logic [21:0] want;

    last_progress  = cycle;
    out_last_clock = cycle;
    got = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
    if (out_index >= queue_length)
      fail($sformatf("extra output beat %0d (tuser %0b tlast %0b data 0x%05h)",
                     out_index, got[21], got[20], got[19:0]));
    while (out_frame + 1 < queue_frames && queue_frame_first[out_frame + 1] <= out_index)
      out_frame++;
    if (out_index == queue_frame_first[out_frame]) begin
      out_row  = 0;
      out_beat = 0;
    end
    want = queue_list[out_index];
    if (got[21:20] !== want[21:20])
      fail($sformatf("output beat %0d (frame %0d row %0d beat %0d) is tuser %0b tlast %0b data 0x%05h, expected tuser %0b tlast %0b data 0x%05h",
                     out_index, out_frame, out_row, out_beat, got[21], got[20], got[19:0],
                     want[21], want[20], want[19:0]));

    // Pixel values are counted, so that one run shows every wrong pixel
    if (got[19:0] !== want[19:0]) begin
      if (mismatch_count < 8)
        $display("mismatch: output beat %0d (frame %0d row %0d beat %0d) is 0x%05h, expected 0x%05h",
                 out_index, out_frame, out_row, out_beat, got[19:0], want[19:0]);
      if (mismatch_count == 0)
        mismatch_first = out_index;
      mismatch_count++;
    end
    check_latency(out_frame, out_row, out_beat);

    if (out_beat == 0)
      out_row_clock = cycle;
    if (want[20]) begin
      if (cycle - out_row_clock + 1 > line_clocks_longest)
        line_clocks_longest = cycle - out_row_clock + 1;
      out_row++;
      out_beat = 0;
    end else begin
      out_beat++;
    end
    out_index++;
  endfunction

  always @(posedge clk_pix) begin
    if (judging) begin

      // Reset holds
      if (!previous_rst_pix_n) begin
        if (m_axis_tvalid !== 1'b0)
          fail("m_axis_tvalid is high while rst_pix_n is asserted");
        if (s_axis_tready !== 1'b0)
          fail("s_axis_tready is high while rst_pix_n is asserted");
      end else if ($isunknown({m_axis_tvalid, s_axis_tready})) begin
        fail("m_axis_tvalid or s_axis_tready is unknown after reset");
      end

      // Output held while not ready
      if (previous_rst_pix_n && previous_out_valid && !previous_out_ready) begin
        if (m_axis_tvalid !== 1'b1)
          fail($sformatf("m_axis_tvalid dropped before m_axis_tready at output beat %0d", out_index));
        if ({m_axis_tuser, m_axis_tlast, m_axis_tdata} !== previous_out_beat)
          fail($sformatf("m_axis beat changed while waiting for m_axis_tready at output beat %0d", out_index));
      end

      // Transfers
      if (s_axis_tvalid && s_axis_tready)
        input_transfer();
      if (m_axis_tvalid && m_axis_tready)
        output_transfer();

      // Added gaps and stalls, with the design's own refusals inside a line
      if (s_axis_tvalid && !s_axis_tready && rst_pix_n) begin
        blocked_run++;
        if (track_in_frame && track_beat > 0 && !s_axis_tuser) begin
          input_refusals++;
          added_total++;
        end
      end else begin
        blocked_run = 0;
      end
      if (!m_axis_tready)
        added_total++;
      if (source_gap)
        added_total++;

      // A pixel reset empties the pipeline and drops the frame in progress
      if (!rst_pix_n) begin
        track_in_frame = 1'b0;
        track_dropping = 1'b0;
        added_at_reset = added_total;
      end

      // Watchdog
      if (cycle - last_progress > longint'(WATCHDOG) && (out_index < queue_length || source_busy))
        fail($sformatf("hang: no transfer for %0d clocks, output %0d of %0d beats, %0d input beats taken",
                       WATCHDOG, out_index, queue_length, log_count));
      if (cycle > CYCLE_CAP)
        fail($sformatf("run longer than %0d clocks", CYCLE_CAP));
    end

    previous_rst_pix_n = rst_pix_n;
    previous_out_valid = m_axis_tvalid;
    previous_out_ready = m_axis_tready;
    previous_out_beat  = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
  end

  // ====================================================================
  // Control port monitor
  // ====================================================================

  int          write_addresses;
  int          write_datas;
  int          write_responses;
  int          read_addresses;
  int          read_responses;
  logic        previous_rst_ctl_n;
  logic        previous_bvalid;
  logic        previous_bready;
  logic [1:0]  previous_bresp;
  logic        previous_rvalid;
  logic        previous_rready;
  logic [33:0] previous_read;

  always @(posedge clk_ctl) begin
    if (judging) begin

      // Reset holds
      if (!previous_rst_ctl_n) begin
        if (s_axil_awready || s_axil_wready || s_axil_arready)
          fail("a control ready is high while rst_ctl_n is asserted");
        if (s_axil_bvalid || s_axil_rvalid)
          fail("a control response is valid while rst_ctl_n is asserted");
      end else if ($isunknown({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid})) begin
        fail("a control ready or valid is unknown after reset");
      end

      // Responses held while not ready
      if (previous_rst_ctl_n && previous_bvalid && !previous_bready)
        if (s_axil_bvalid !== 1'b1 || s_axil_bresp !== previous_bresp)
          fail("s_axil_bvalid dropped or s_axil_bresp changed before s_axil_bready");
      if (previous_rst_ctl_n && previous_rvalid && !previous_rready)
        if (s_axil_rvalid !== 1'b1 || {s_axil_rresp, s_axil_rdata} !== previous_read)
          fail("s_axil_rvalid dropped or the read data changed before s_axil_rready");

      // Every response answers one request
      if (rst_ctl_n) begin
        if (s_axil_bvalid && write_responses >= (write_addresses < write_datas ? write_addresses : write_datas))
          fail("write response without a write");
        if (s_axil_rvalid && read_responses >= read_addresses)
          fail("read response without a read");
        if (s_axil_bvalid && s_axil_bresp != OKAY && s_axil_bresp != SLVERR)
          fail($sformatf("write response code %0d", s_axil_bresp));
        if (s_axil_rvalid && s_axil_rresp != OKAY && s_axil_rresp != SLVERR)
          fail($sformatf("read response code %0d", s_axil_rresp));
        if (s_axil_awvalid && s_axil_awready)
          write_addresses++;
        if (s_axil_wvalid && s_axil_wready)
          write_datas++;
        if (s_axil_bvalid && s_axil_bready) begin
          write_responses++;
          last_progress = cycle;
        end
        if (s_axil_arvalid && s_axil_arready)
          read_addresses++;
        if (s_axil_rvalid && s_axil_rready) begin
          read_responses++;
          last_progress = cycle;
        end
      end else begin
        write_addresses = 0;
        write_datas     = 0;
        write_responses = 0;
        read_addresses  = 0;
        read_responses  = 0;
      end
    end

    previous_rst_ctl_n = rst_ctl_n;
    previous_bvalid    = s_axil_bvalid;
    previous_bready    = s_axil_bready;
    previous_bresp     = s_axil_bresp;
    previous_rvalid    = s_axil_rvalid;
    previous_rready    = s_axil_rready;
    previous_read      = {s_axil_rresp, s_axil_rdata};
  end

  // ====================================================================
  // Sequencing tasks
  // ====================================================================

  task automatic wait_clocks(input int clocks);
    repeat (clocks) @(negedge clk_pix);
  endtask

  task automatic wait_outputs();
    while (out_index < queue_length || source_busy)
      @(negedge clk_pix);
  endtask

  // Quiet time in which no further beat may appear
  task automatic settle();
    wait_outputs();
    wait_clocks(2 * int'(line_period_longest) + 2 * case_line_clocks + 200);
  endtask

  // Drops what is left of the frame in progress after a pixel reset
  function automatic void abandon_output();
    out_index = queue_length;
  endfunction

  // Called at a falling edge; rst_pix_n is sampled low at the next cycles
  // edges and returns high at the falling edge after them
  longint reset_edge;

  task automatic pixel_reset(input int cycles);
    reset_edge = cycle;
    rst_pix_n <= 1'b0;
    repeat (cycles) @(posedge clk_pix);
    @(negedge clk_pix);
    rst_pix_n <= 1'b1;
  endtask

  // Called at a falling edge of clk_pix; sampled low at the next cycles clk_ctl edges
  task automatic control_reset(input int cycles);
    rst_ctl_n <= 1'b0;
    repeat (cycles) @(posedge clk_ctl);
    @(negedge clk_pix);
    rst_ctl_n <= 1'b1;
    registers_default();
    held_low_known = 1'b0;
  endtask

  task automatic check_status();
    logic [31:0] data;
    logic [3:0]  care;

    care = missing_unsure && !faults[3] ? 4'b0111 : 4'b1111;
    control_read(ADDRESS_STATUS, data, OKAY);
    if (data[31:4] !== 28'h0 || (data[3:0] & care) !== (faults & care))
      fail($sformatf("STATUS reads 0x%08h, expected framing faults 0x%01h", data, faults));
  endtask

  task automatic check_registers();
    check_register(ADDRESS_CTRL);
    check_register(ADDRESS_WIDTH);
    check_register(ADDRESS_HEIGHT);
    check_register(ADDRESS_STEP_X);
    check_register(ADDRESS_STEP_Y);
    check_register(ADDRESS_CONF);
    check_register(ADDRESS_INFO);
  endtask

  // Width and height writes of the case, to follow a control reset
  task automatic apply_frame_size();
    logic [47:0] entry;

    for (int i = 0; i < write_count; i++) begin
      entry = write_list[i];
      if (entry[47:32] == ADDRESS_WIDTH || entry[47:32] == ADDRESS_HEIGHT)
        control_write(entry[47:32], entry[31:0], 4'hF, OKAY);
    end
  endtask

  // Blanking before a repeated frame, so that its start never meets the flush
  function automatic int repeat_blanking();
    return 2 * case_line_clocks + LATENCY_LIMIT + 40;
  endfunction

  // ====================================================================
  // Runs
  // ====================================================================

  // Stream the case as written, with the second configuration after frame 0
  task automatic run_standard();
    apply_writes(1'b0);
    if (has_writes2) begin
      queue_expected_frame(0);
      stream_entries(0, input_frame_end[0], -1);
      wait_outputs();
      apply_writes(1'b1);
      for (int frame = 1; frame < expected_frames; frame++)
        queue_expected_frame(frame);
      if (input_frames > 1)
        stream_entries(input_frame_first[1], input_count, -1);
    end else begin
      for (int frame = 0; frame < expected_frames; frame++)
        queue_expected_frame(frame);
      stream_entries(0, input_count, -1);
    end
    settle();
    check_status();
  endtask

  task automatic run_passthrough();
    for (int frame = 0; frame < expected_frames; frame++) begin
      if (expected_frame_end[frame] - expected_frame_first[frame] != input_frame_end[frame] - input_frame_first[frame])
        fail($sformatf("pass-through case: frame %0d has %0d expected and %0d input beats", frame,
                       expected_frame_end[frame] - expected_frame_first[frame],
                       input_frame_end[frame] - input_frame_first[frame]));
      for (int i = 0; i < expected_frame_end[frame] - expected_frame_first[frame]; i++)
        if (expected_list[expected_frame_first[frame] + i][21:0] !== input_list[input_frame_first[frame] + i][21:0])
          fail($sformatf("pass-through case: expected beat %0d of frame %0d differs from its input", i, frame));
    end
    run_standard();
  endtask

  task automatic run_framing();
    logic [31:0] data;

    run_standard();
    if (faults == 4'h0)
      fail("framing case holds no framing fault");

    // Write one to clear
    control_write(ADDRESS_STATUS, 32'h0000_0001, 4'hF, OKAY);
    control_read(ADDRESS_STATUS, data, OKAY);
    if (data[0] !== 1'b0 || (data[3:1] & ~(missing_unsure && !faults[3] ? 3'b100 : 3'b000)) !==
                            (faults[3:1] & ~(missing_unsure && !faults[3] ? 3'b100 : 3'b000)))
      fail($sformatf("STATUS reads 0x%08h after clearing bit 0 of 0x%01h", data, faults));
    control_write(ADDRESS_STATUS, 32'hFFFF_FFFF, 4'hF, OKAY);
    check_read(ADDRESS_STATUS, 32'h0, OKAY);
  endtask

  task automatic run_stalls();
    // Random bready and rready, and address and data in either order
    random_handshake = 1'b1;
    random_skew      = 1'b1;
    apply_writes(1'b0);
    check_all_tables();
    check_registers();
    random_handshake = 1'b0;
    random_skew      = 1'b0;

    // Each pass streams frame 0 again under another stall pattern
    for (int pass = 0; pass < 5; pass++) begin
      case (pass)
        0:       sink_mode = SINK_HIGH;
        1:       sink_mode = SINK_RANDOM;
        2:       sink_mode = SINK_PERIODIC;
        3:       sink_mode = SINK_LONG;
        default: sink_mode = SINK_RANDOM;
      endcase
      queue_expected_frame(0);
      stream_frame(0, pass == 0 ? -1 : repeat_blanking());
      wait_outputs();
    end
    sink_mode = SINK_HIGH;

    // Read-back with random ready while the stream is stalled
    random_handshake = 1'b1;
    sink_mode        = SINK_RANDOM;
    queue_expected_frame(0);
    fork
      stream_frame(0, repeat_blanking());
      check_all_tables();
    join
    random_handshake = 1'b0;
    sink_mode        = SINK_HIGH;
    settle();
    check_status();
  endtask

  // Table accesses meet the pipeline at every wait and clk_ctl phase
  bit stream_finished;

  task automatic table_traffic();
    int          choice;
    int          index;
    logic [63:0] value;

    while (!stream_finished) begin
      repeat (random_below(10)) @(negedge clk_pix);
      choice = random_below(8);
      if (choice < 3) begin
        index = random_below(TABLE_WORDS);
        if (table_known[index]) begin
          write_table_word(index, table_image[index]);
          check_table_word(index);
        end
      end else if (choice < 6) begin
        check_table_word(random_below(TABLE_WORDS));
      end else if (choice == 6 && spare_mask_word(0) < 128) begin
        index = spare_mask_word(random_below(128 - spare_mask_word(0)));
        value = {random_state, 32'(random_below(32'h7FFF_FFFF))};
        write_table_word(index, value);
        check_table_word(index);
      end else begin
        check_register(random_below(2) == 0 ? ADDRESS_INFO : ADDRESS_WIDTH);
      end
    end
  endtask

  // A mask word rewritten with its own value near the end of a frame, over
  // two frames per clock offset. The frame after each one must still see
  // the mask as written.
  task automatic frame_end_rewrites();
    longint last_input;
    int     span;
    int     word;
    int     offset;

    // Clocks from the last input beat of a frame to its last output beat
    queue_expected_frame(0);
    stream_frame(0, repeat_blanking());
    last_input = beat_clock[log_count - 1];
    wait_outputs();
    span = int'(out_last_clock - last_input);

    for (int trial = 0; trial < 48; trial++) begin
      word   = (trial % 4 < 2) ? 1 : 3;
      offset = span - 64 + 2 * (trial / 2);
      control_write(table_address(word), table_image[word][31:0], 4'hF, OKAY);
      queue_expected_frame(0);
      fork
        stream_frame(0, repeat_blanking() + trial % 2);
        begin
          @(negedge clk_pix);
          while (source_busy)
            @(negedge clk_pix);
          last_input = beat_clock[log_count - 1];
          while (cycle < last_input + longint'(offset))
            @(negedge clk_pix);
          control_write(table_address(word) + 16'd4, table_image[word][63:32], 4'hF, OKAY);
        end
      join
    end
    queue_expected_frame(0);
    stream_frame(0, repeat_blanking());
    wait_outputs();
  endtask

  task automatic run_access();
    apply_writes(1'b0);
    stream_finished = 1'b0;
    fork
      begin
        for (int pass = 0; pass < 6; pass++) begin
          sink_mode = pass < 3 ? SINK_HIGH : (pass == 3 ? SINK_RANDOM : SINK_LONG);
          queue_expected_frame(0);
          stream_frame(0, pass == 0 ? -1 : repeat_blanking());
          wait_outputs();
        end
        stream_finished = 1'b1;
      end
      table_traffic();
    join
    sink_mode = SINK_HIGH;
    frame_end_rewrites();
    settle();
    check_all_tables();
    check_status();
  endtask

  // ====================================================================
  // Held write against a full write response slice
  // ====================================================================

  localparam int BREADY_DELAY = 20;

  // AW and W offered together and taken at one edge, with s_axil_bready
  // left as it is. Returns at the falling edge after that edge.
  task automatic offer_write(input logic [15:0] address, input logic [31:0] data);
    bit address_done;
    bit data_done;
    int cycles;

    address_done = 1'b0;
    data_done    = 1'b0;
    cycles       = 0;
    s_axil_awaddr  <= address;
    s_axil_wdata   <= data;
    s_axil_wstrb   <= 4'hF;
    s_axil_awvalid <= 1'b1;
    s_axil_wvalid  <= 1'b1;
    while (!address_done && !data_done) begin
      @(posedge clk_ctl);
      address_done = s_axil_awready;
      data_done    = s_axil_wready;
      @(negedge clk_pix);
      cycles++;
      if (cycles > AXI_TIMEOUT)
        fail($sformatf("write of 0x%04h not accepted in %0d clk_ctl cycles", address, AXI_TIMEOUT));
    end
    s_axil_awvalid <= 1'b0;
    s_axil_wvalid  <= 1'b0;
    if (!(address_done && data_done))
      fail($sformatf("AW and W of the write of 0x%04h not taken at one edge", address));
  endtask

  // With bready low, waiting writes fill the write response slice. A write
  // is then taken at edge T and a read at T + lag, and bready rises
  // BREADY_DELAY clk_ctl cycles after T. The write was ready first, so the
  // read sees it. A read behind a full slice waits for the write's
  // response, and one behind a slice with room must not wait for bready.
  task automatic held_write_before_read(input logic [15:0] address, input logic [31:0] value,
                                        input logic [15:0] read_address, input logic [31:0] expected_data,
                                        input int waiting, input int lag);
    longint      data_cycle;
    longint      last_response_cycle;
    longint      bready_cycle;
    logic [31:0] data;
    int          responses;
    bit          read_taken;
    bit          data_taken;

    // Waiting responses
    s_axil_bready <= 1'b0;
    s_axil_rready <= 1'b1;
    for (int filler = 0; filler < waiting; filler++) begin
      offer_write(ADDRESS_CONF, 32'h0000_0020 + 32'(filler));
      model_write(ADDRESS_CONF, 32'h0000_0020 + 32'(filler), 4'hF);
    end
    wait_clocks(4);

    offer_write(address, value);
    model_write(address, value, 4'hF);
    responses    = 0;
    read_taken   = 1'b0;
    data_taken   = 1'b0;
    bready_cycle = 0;
    for (int step = 1; !(data_taken && responses == waiting + 1); step++) begin
      if (step == lag) begin
        s_axil_araddr  <= read_address;
        s_axil_arvalid <= 1'b1;
      end
      s_axil_bready <= step > BREADY_DELAY && responses < waiting + 1;
      @(posedge clk_ctl);
      if (s_axil_bready && bready_cycle == 0)
        bready_cycle = cycle;
      if (s_axil_arvalid && s_axil_arready)
        read_taken = 1'b1;
      if (s_axil_bvalid && s_axil_bready) begin
        if (s_axil_bresp !== OKAY)
          fail($sformatf("held write of 0x%04h: response %0d answered %0d", address, responses, s_axil_bresp));
        responses++;
        last_response_cycle = cycle;
      end
      if (s_axil_rvalid && s_axil_rready) begin
        if (s_axil_rresp !== OKAY)
          fail($sformatf("read of 0x%04h behind a held write answered %0d", read_address, s_axil_rresp));
        data_taken = 1'b1;
        data       = s_axil_rdata;
        data_cycle = cycle;
      end
      @(negedge clk_pix);
      if (read_taken)
        s_axil_arvalid <= 1'b0;
      if (data_taken)
        s_axil_rready <= 1'b0;
      if (step == lag && !read_taken)
        fail($sformatf("read of 0x%04h not taken %0d clk_ctl cycles after the write", read_address, lag));
      if (step > AXI_TIMEOUT)
        fail($sformatf("read of 0x%04h behind a held write: %0d of %0d write responses and %0s read data in %0d clk_ctl cycles",
                       read_address, responses, waiting + 1, data_taken ? "the" : "no", AXI_TIMEOUT));
    end
    s_axil_bready <= 1'b0;
    control_accesses += waiting + 2;

    if (data !== expected_data)
      fail($sformatf("read of 0x%04h taken %0d clk_ctl cycles after a write of 0x%04h with %0d responses waiting gave 0x%08h, expected 0x%08h",
                     read_address, lag, address, waiting, data, expected_data));
    if (waiting == 2 && data_cycle < last_response_cycle)
      fail($sformatf("read of 0x%04h answered at clock %0d, before the response of the write ahead of it at clock %0d",
                     read_address, data_cycle, last_response_cycle));
    if (waiting < 2 && data_cycle >= bready_cycle)
      fail($sformatf("read of 0x%04h with room for the write response waited for s_axil_bready until clock %0d",
                     read_address, data_cycle));
  endtask

  task automatic run_tables();
    logic [31:0] data;
    logic [63:0] value;
    logic [63:0] other;
    logic [31:0] saved;
    logic [31:0] saved_conf;
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    bit          write_aborted;
    bit          read_aborted;
    int          spare;

    // Defaults
    check_registers();
    check_read(ADDRESS_STATUS, 32'h0, OKAY);
    for (int offset = 32; offset < 256; offset += 36)
      check_read(16'(offset), 32'h0, OKAY);
    check_read(16'h00FC, 32'h0, OKAY);

    // Fields, byte strobes and read-only bits
    for (int offset = 0; offset <= 16'h14; offset += 4)
      control_write(16'(offset), 32'hFFFF_FFFF, 4'hF, OKAY);
    check_registers();
    control_write(ADDRESS_WIDTH, 32'h0000_0041, 4'b0001, OKAY);
    control_write(ADDRESS_STEP_X, 32'h1234_5678, 4'b0010, OKAY);
    control_write(ADDRESS_CTRL, 32'h0000_0000, 4'b0010, OKAY);
    control_write(ADDRESS_INFO, 32'hFFFF_FFFF, 4'hF, OKAY);
    control_write(16'h0040, 32'hFFFF_FFFF, 4'hF, OKAY);
    check_registers();
    check_read(16'h0040, 32'h0, OKAY);

    // Byte strobes of data held for one and two clocks before its address
    for (int lag = 1; lag <= 2; lag++) begin
      address_lag = lag;
      control_write(ADDRESS_STEP_Y, 32'h0000_3C00 + 32'(lag), 4'b0010, OKAY);
      control_write(ADDRESS_CONF, 32'h0000_0000, 4'b1110, OKAY);
      control_write(ADDRESS_CTRL, 32'h0000_0100, 4'b0010, OKAY);
      control_write(ADDRESS_WIDTH, 32'h0000_1100, 4'b1110, OKAY);
      check_registers();
      control_write(ADDRESS_STEP_Y, 32'h0000_00FF, 4'b0001, OKAY);
      control_write(ADDRESS_CTRL, 32'h0000_0000, 4'b0010, OKAY);
    end
    address_lag = 0;
    check_registers();
    control_write(ADDRESS_CTRL, 32'h0000_0100, 4'hF, OKAY);
    control_write(ADDRESS_WIDTH, 32'h0000_2000, 4'hF, OKAY);
    control_write(ADDRESS_HEIGHT, 32'h0000_1800, 4'hF, OKAY);
    control_write(ADDRESS_STEP_X, 32'h0000_0078, 4'hF, OKAY);
    control_write(ADDRESS_STEP_Y, 32'h0000_00A0, 4'hF, OKAY);
    control_write(ADDRESS_CONF, 32'h0000_0014, 4'hF, OKAY);
    check_registers();

    // Case tables and registers, then both tables read back
    apply_writes(1'b0);
    check_all_tables();
    check_registers();

    // Held halves, on mask rows the stream never reads
    spare = spare_mask_word(0);
    if (spare + 3 > 128)
      fail("tables case leaves no spare mask word");
    write_table_word(spare, 64'h0123_4567_89AB_CDEF);
    write_table_word(spare + 1, 64'hFEDC_BA98_7654_3210);
    check_table_word(spare);
    control_read(table_address(spare), data, OKAY);
    write_table_word(spare, 64'h1111_2222_3333_4444);
    check_read(table_address(spare) + 16'd4, 32'h0123_4567, OKAY);
    control_read(table_address(spare), data, OKAY);
    check_read(table_address(spare + 1) + 16'd4, 32'h1111_2222, OKAY);
    control_write(table_address(spare), 32'hAAAA_0000, 4'hF, OKAY);
    control_write(table_address(spare + 1), 32'hBBBB_0000, 4'hF, OKAY);
    control_write(table_address(spare + 2) + 16'd4, 32'hCCCC_0000, 4'hF, OKAY);
    control_write(table_address(spare), 32'hDDDD_0000, 4'b0001, OKAY);
    control_write(ADDRESS_CONF, register_conf, 4'hF, OKAY);
    control_write(table_address(spare) + 16'd4, 32'hEEEE_0000, 4'b0001, OKAY);
    check_table_word(spare);
    check_table_word(spare + 1);
    check_table_word(spare + 2);

    // Write and read of one address offered in the same clock
    saved = register_step_y;
    for (int trial = 0; trial < 4; trial++) begin
      value = {32'h5A5A_0000 + 32'(trial), 32'hA5A5_0000 + 32'(trial)};
      if (trial < 2) begin
        other = {32'h0, register_step_y};
        fork
          axi_write(ADDRESS_STEP_Y, value[31:0], 4'hF, write_response, write_aborted);
          axi_read(ADDRESS_STEP_Y, data, read_response, read_aborted);
        join
        if (write_response !== OKAY || read_response !== OKAY)
          fail("register write and read in one clock not answered OKAY");
        model_write(ADDRESS_STEP_Y, value[31:0], 4'hF);
        if (write_arrival_cycle <= read_arrival_cycle ? data !== register_step_y : data !== other[31:0])
          fail($sformatf("STEP_Y read 0x%08h with a write arriving at clock %0d and the read at %0d",
                         data, write_arrival_cycle, read_arrival_cycle));
      end else begin
        other = table_image[spare];
        control_write(table_address(spare), value[31:0], 4'hF, OKAY);
        fork
          axi_write(table_address(spare) + 16'd4, value[63:32], 4'hF, write_response, write_aborted);
          axi_read(table_address(spare), data, read_response, read_aborted);
        join
        if (write_response !== OKAY || read_response !== OKAY)
          fail("table write and read in one clock not answered OKAY");
        model_write(table_address(spare) + 16'd4, value[63:32], 4'hF);
        if (write_arrival_cycle <= read_arrival_cycle ? data !== value[31:0] : data !== other[31:0])
          fail($sformatf("table read 0x%08h with a write arriving at clock %0d and the read at %0d",
                         data, write_arrival_cycle, read_arrival_cycle));
        check_table_word(spare);
      end
    end
    control_write(ADDRESS_STEP_Y, saved, 4'hF, OKAY);

    // Read behind a write that a full write response slice holds
    saved      = register_step_x;
    saved_conf = register_conf;
    for (int waiting = 0; waiting <= 2; waiting++) begin
      for (int lag = 1; lag <= 2; lag++) begin
        control_write(ADDRESS_STEP_X, 32'h0000_2F46, 4'hF, OKAY);
        held_write_before_read(ADDRESS_STEP_X, 32'h0000_735C, ADDRESS_STEP_X, 32'h0000_735C, waiting, lag);
      end
    end
    for (int trial = 0; trial < 4; trial++) begin
      write_table_word(spare, 64'h0BAD_0000_0000_0BAD ^ 64'(trial));
      value = 64'h600D_0000_0000_600D + {32'(trial), 32'(trial << 16)};
      control_write(table_address(spare), value[31:0], 4'hF, OKAY);
      held_write_before_read(table_address(spare) + 16'd4, value[63:32], table_address(spare), value[31:0],
                             trial < 2 ? 2 : 0, 1 + trial % 2);
      check_read(table_address(spare) + 16'd4, value[63:32], OKAY);
      check_table_word(spare);
    end
    control_write(ADDRESS_STEP_X, saved, 4'hF, OKAY);
    control_write(ADDRESS_CONF, saved_conf, 4'hF, OKAY);

    // Addresses outside the map
    for (int trial = 0; trial < 7; trial++) begin
      case (trial)
        0:       data = 32'h0000_0100;
        1:       data = 32'h0000_0FFC;
        2:       data = 32'h0000_1400;
        3:       data = 32'h0000_1FFC;
        4:       data = 32'h0000_2800;
        5:       data = 32'h0000_8000;
        default: data = 32'h0000_FFFC;
      endcase
      check_read(data[15:0], 32'h0, SLVERR);
      control_write(data[15:0], 32'hFFFF_FFFF, 4'hF, SLVERR);
    end
    check_registers();
    check_all_tables();

    // Commit: a start of frame between two writes without commit loads
    // neither, so the frames keep enable and the colour order of the case
    queue_expected_frame(0);
    stream_frame(0, -1);
    wait_outputs();
    check_register(ADDRESS_CTRL);
    control_write(ADDRESS_CTRL, (register_ctrl & 32'hFFFF_FEFE) ^ 32'h0000_0002, 4'hF, OKAY);
    queue_expected_frame(0);
    stream_frame(0, repeat_blanking());
    wait_outputs();
    control_write(ADDRESS_CONF, 32'h0000_000F, 4'hF, OKAY);
    queue_expected_frame(0);
    stream_frame(0, repeat_blanking());
    wait_outputs();
    check_register(ADDRESS_CTRL);
    control_write(ADDRESS_CTRL, register_ctrl | 32'h0000_0100, 4'hF, OKAY);
    check_register(ADDRESS_CTRL);
    queue_passthrough_frame(0);
    stream_frame(0, repeat_blanking());
    wait_outputs();
    check_registers();

    // Every word rewritten with new data, reserved bits included
    for (int index = 0; index < TABLE_WORDS; index++)
      write_table_word(index, {random_state ^ 32'(index), 32'(random_below(32'h7FFF_FFFF)) ^ 32'(index << 20)});
    check_all_tables();
    settle();
    check_status();
  endtask

  // One-clock pixel reset while a table write waits for its response. In
  // traffic the source halts at the reset and the frame is dropped.
  task automatic pending_write_pixel_reset(input int index, input logic [63:0] value, input int delay,
                                           input int lead, input bit in_traffic);
    logic [63:0] old_word;
    logic [63:0] read_word;
    logic [1:0]  response;
    bit          aborted;
    int          sampled;
    string       answer;
    string       outcome;

    old_word = table_image[index];
    control_write(table_address(index), value[31:0], 4'hF, OKAY);
    wait_clocks(lead);
    write_arrived = 1'b0;
    fork
      axi_write(table_address(index) + 16'd4, value[63:32], 4'hF, response, aborted);
      begin
        while (!write_arrived)
          @(negedge clk_pix);
        repeat (delay) @(negedge clk_pix);
        if (in_traffic)
          halt_source();
        pixel_reset(1);
        if (in_traffic)
          abandon_output();
      end
    join
    if (aborted)
      fail("table write cut by a pixel reset");
    wait_clocks(8);
    read_table_word(index, read_word);
    if (read_word !== old_word && read_word !== value)
      fail($sformatf("table word %0d reads 0x%016h after a pixel reset, neither 0x%016h nor 0x%016h",
                     index, read_word, old_word, value));
    if (write_response_cycle <= reset_edge) begin
      if (response !== OKAY || read_word !== value)
        fail($sformatf("table write answered %0d before the pixel reset, word reads 0x%016h", response, read_word));
    end else if (response === OKAY) begin
      if (read_word !== value)
        fail("table write answered OKAY across a pixel reset without writing the word");
    end else if (response !== SLVERR) begin
      fail($sformatf("table write across a pixel reset answered %0d", response));
    end else if (read_word !== old_word) begin
      fail("table write answered SLVERR across a pixel reset but the word changed");
    end

    // The write starts at the clk_ctl edge after its W handshake and reaches
    // the pixel domain a clock later at the earliest. A reset sampled at the
    // third or fourth clk_pix edge therefore meets it before its macro cycle.
    sampled = int'(reset_edge - write_arrival_cycle);
    if ((sampled == 3 || sampled == 4) && response !== SLVERR)
      fail($sformatf("table write met by a pixel reset %0d clocks after its W handshake answered %0d, expected SLVERR",
                     sampled, response));
    answer  = response === OKAY ? "OKAY" : "SLVERR";
    outcome = read_word === value ? "written" : "kept";
    $display("pixel reset %0d clocks after a table write arrived: answered %s, word %s",
             sampled, answer, outcome);
    table_image[index] = read_word;
  endtask

  // Control reset while a table write waits for its response
  task automatic pending_write_control_reset(input int index, input logic [63:0] value, input int delay);
    logic [63:0] old_word;
    logic [63:0] read_word;
    logic [1:0]  response;
    bit          aborted;

    old_word = table_image[index];
    control_write(table_address(index), value[31:0], 4'hF, OKAY);
    write_arrived = 1'b0;
    fork
      axi_write(table_address(index) + 16'd4, value[63:32], 4'hF, response, aborted);
      begin
        while (!write_arrived)
          @(negedge clk_pix);
        repeat (delay) @(negedge clk_pix);
        control_reset(2);
      end
    join
    if (!aborted && response !== OKAY)
      fail($sformatf("table write answered %0d before a control reset", response));

    // Access in the first clock after the reset, on the default registers
    check_read(ADDRESS_CTRL, 32'h0000_0100, OKAY);
    check_registers();
    check_read(ADDRESS_STATUS, 32'h0, OKAY);

    read_table_word(index, read_word);
    if (read_word !== old_word && read_word !== value)
      fail($sformatf("table word %0d reads 0x%016h after a control reset, neither 0x%016h nor 0x%016h",
                     index, read_word, old_word, value));
    if (!aborted && read_word !== value)
      fail("table write answered OKAY before a control reset without writing the word");
    table_image[index] = read_word;
    check_all_tables();
  endtask

  int held_trials;
  int held_longest;

  // Control reset two clk_ctl edges after a grid read is taken, so that the
  // read has reached the table unit, then a table read in the first cycle
  // the port takes it. The unit may still hold the first read for its
  // loader, and the second must wait for it, not be lost.
  task automatic held_read_control_reset(input int first, input int second);
    logic [31:0] data;
    logic [1:0]  response;
    bit          aborted;
    longint      start;

    read_arrived = 1'b0;
    fork
      axi_read(table_address(first), data, response, aborted);
      begin
        while (!read_arrived)
          @(negedge clk_pix);
        @(posedge clk_ctl);
        @(negedge clk_pix);
        control_reset(1);
      end
    join
    if (!aborted && (response !== OKAY || data !== table_image[first][31:0]))
      fail($sformatf("grid read before a control reset answered %0d with 0x%08h", response, data));

    start = cycle;
    axi_read(table_address(second), data, response, aborted);
    if (aborted || response !== OKAY || data !== table_image[second][31:0])
      fail($sformatf("table read just after a control reset answered %0d with 0x%08h, expected 0x%08h",
                     response, data, table_image[second][31:0]));
    held_trials++;
    if (int'(cycle - start) > held_longest)
      held_longest = int'(cycle - start);
  endtask

  // Register writes of the case, to follow a control reset
  task automatic apply_register_writes();
    logic [47:0] entry;

    for (int i = 0; i < write_count; i++) begin
      entry = write_list[i];
      if (!is_table_address(entry[47:32]))
        control_write(entry[47:32], entry[31:0], 4'hF, OKAY);
    end
  endtask

  task automatic run_resets();
    logic [31:0] data;
    logic [1:0]  response;
    bit          aborted;
    int          spare;
    int          last_frame;

    spare = spare_mask_word(0);
    if (spare + 8 > 128)
      fail("resets case leaves no spare mask word");
    last_frame = input_frames - 1;
    apply_writes(1'b0);
    for (int index = spare; index < spare + 8; index++)
      write_table_word(index, {32'h5EED_0000 + 32'(index), 32'h0000_5EED + 32'(index << 16)});

    // Reference frame
    queue_expected_frame(0);
    stream_frame(0, -1);
    wait_outputs();

    // Pixel reset in mid-traffic, then a beat and an access in the first clock after it
    for (int trial = 0; trial < 2; trial++) begin
      queue_expected_frame(0);
      fork
        stream_frame(0, repeat_blanking());
      join_none
      while (!(track_in_frame && track_row >= 4 && out_index > queue_frame_first[queue_frames - 1] + 8))
        @(negedge clk_pix);
      halt_source();
      pixel_reset(3 + trial);
      abandon_output();
      queue_expected_frame(0);
      if (trial == 0) begin
        fork
          stream_frame(0, 0);
          check_register(ADDRESS_CTRL);
          control_write(ADDRESS_CONF, register_conf, 4'hF, OKAY);
        join
      end else begin
        // A table read this early may still meet the stretched reset
        fork
          stream_frame(0, 0);
          axi_read(table_address(0), data, response, aborted);
        join
        if (response === OKAY ? data !== table_image[0][31:0] : response !== SLVERR)
          fail($sformatf("table read just after a pixel reset answered %0d with 0x%08h", response, data));
      end
      wait_outputs();
    end
    check_table_word(0);

    // Accesses during a long pixel reset
    control_write(table_address(spare), 32'h7777_0000, 4'hF, OKAY);
    rst_pix_n <= 1'b0;
    wait_clocks(4);
    check_register(ADDRESS_WIDTH);
    axi_read(table_address(1), data, response, aborted);
    if (response !== SLVERR)
      fail($sformatf("table read during a pixel reset answered %0d", response));
    axi_write(table_address(spare) + 16'd4, 32'h7777_1111, 4'hF, response, aborted);
    if (response !== SLVERR)
      fail($sformatf("table write during a pixel reset answered %0d", response));
    rst_pix_n <= 1'b1;
    wait_clocks(8);
    check_table_word(spare);

    // Pixel reset with the output stalled and the pipeline full. Ready rises
    // inside the reset, so an old beat left behind would come out.
    queue_expected_frame(0);
    fork
      stream_frame(0, repeat_blanking());
    join_none
    while (out_index < queue_frame_first[queue_frames - 1] + 16)
      @(negedge clk_pix);
    sink_mode = SINK_LOW;
    while (blocked_run < 40)
      @(negedge clk_pix);
    sink_mode = SINK_HIGH;
    halt_source();
    pixel_reset(4);
    abandon_output();
    queue_expected_frame(0);
    stream_frame(0, 0);
    wait_outputs();

    // One-clock pixel reset while a table write is pending, at each delay.
    // Delays up to 9 reach past the clock of the macro write, so one of
    // them is first sampled at the very edge of that write.
    for (int delay = 0; delay < 10; delay++)
      pending_write_pixel_reset(spare + 1 + delay % 3, {32'h1000_0000 * 32'(delay + 1), 32'h0000_1357 + 32'(delay)}, delay, 0, 1'b0);

    // The stretch of a one-clock reset, at both clk_ctl phases of the handshake
    for (int lead = 1; lead < 5; lead++)
      pending_write_pixel_reset(spare + 1 + lead % 3, {32'h2000_0000 * 32'(lead), 32'h0000_2468 + 32'(lead)}, 2, lead, 1'b0);

    // The same delays in mid-traffic, each with a frame from row 2 on
    for (int delay = 0; delay < 10; delay++) begin
      queue_expected_frame(0);
      fork
        stream_frame(0, repeat_blanking());
      join_none
      while (!(track_in_frame && track_row >= 2))
        @(negedge clk_pix);
      pending_write_pixel_reset(spare + 1 + delay % 3, {32'h3000_0000 * 32'(delay + 1), 32'h0000_3579 + 32'(delay)}, delay, 0, 1'b1);
      queue_expected_frame(0);
      stream_frame(0, 0);
      wait_outputs();
    end
    queue_expected_frame(0);
    stream_frame(0, repeat_blanking());
    wait_outputs();

    // Control resets while frames run and the grid loader is busy. Each
    // frame keeps the configuration it loaded, and the next one is set up
    // again before it starts.
    held_trials  = 0;
    held_longest = 0;
    for (int pass = 0; pass < 2; pass++) begin
      queue_expected_frame(0);
      fork
        stream_frame(0, repeat_blanking());
      join_none
      while (!track_in_frame)
        @(negedge clk_pix);
      while (out_index < queue_length) begin
        held_read_control_reset(128 + random_below(256), 128 + random_below(256));
        wait_clocks(random_below(16));
      end
      wait_outputs();
      apply_register_writes();
    end
    $display("control resets with a grid read in flight %0d, longest following read %0d clocks",
             held_trials, held_longest);

    // Control reset during a pending table write, with a frame in flight
    queue_expected_frame(0);
    fork
      stream_frame(0, repeat_blanking());
    join_none
    while (!(track_in_frame && track_row >= 2))
      @(negedge clk_pix);
    pending_write_control_reset(spare + 5, 64'hC0DE_0000_0000_C0DE, 0);
    wait_outputs();

    // Defaults load at the next start of frame, so the frame passes through
    apply_frame_size();
    queue_passthrough_frame(last_frame);
    stream_frame(last_frame, repeat_blanking());
    wait_outputs();
    check_register(ADDRESS_CTRL);

    // Control reset while idle, one clock later
    pending_write_control_reset(spare + 6, 64'h0BAD_F00D_0000_1234, 1);
    apply_frame_size();
    queue_passthrough_frame(last_frame);
    stream_frame(last_frame, repeat_blanking());
    settle();
    check_status();
  endtask

  // ====================================================================
  // Main sequence
  // ====================================================================

  initial begin
    logic [31:0] data;
    int          seed;

    // Quiet inputs before any clock edge
    rst_pix_n      = 1'b0;
    rst_ctl_n      = 1'b0;
    s_axis_tdata   = '0;
    s_axis_tvalid  = 1'b0;
    s_axis_tuser   = 1'b0;
    s_axis_tlast   = 1'b0;
    m_axis_tready  = 1'b1;
    s_axil_awaddr  = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata   = '0;
    s_axil_wstrb   = '0;
    s_axil_wvalid  = 1'b0;
    s_axil_bready  = 1'b0;
    s_axil_araddr  = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready  = 1'b0;
    scan_en        = 1'b0;
    scan_in        = '0;

    // Bench state, set explicitly because a gate-level run may fill it
    cycle               = 0;
    failed              = 1'b0;
    judging             = 1'b0;
    random_handshake    = 1'b0;
    random_skew         = 1'b0;
    address_lag         = 0;
    write_arrived       = 1'b0;
    control_accesses    = 0;
    table_accesses      = 0;
    table_wait_longest  = 0;
    source_generation   = 0;
    source_busy         = 1'b0;
    source_holding      = 1'b0;
    source_gap          = 1'b0;
    gap_mode            = 1'b0;
    sink_mode           = SINK_HIGH;
    sink_count          = 0;
    sink_low_left       = 0;
    last_progress       = 0;
    added_total         = 0;
    added_at_reset      = 0;
    log_count           = 0;
    track_in_frame      = 1'b0;
    track_dropping      = 1'b0;
    track_frame         = 0;
    track_row           = 0;
    track_beat          = 0;
    frame_count         = 0;
    active_beats        = 4096;
    active_rows         = 6144;
    row_count           = 0;
    faults              = 4'h0;
    missing_unsure      = 1'b0;
    line_period_longest = 0;
    input_refusals      = 0;
    blocked_run         = 0;
    out_index           = 0;
    out_frame           = 0;
    out_row             = 0;
    out_beat            = 0;
    out_row_clock       = 0;
    out_last_clock      = 0;
    read_arrived        = 1'b0;
    line_clocks_longest = 0;
    excess_largest      = 0;
    latency_checked     = 0;
    latency_exact       = 0;
    mismatch_count      = 0;
    mismatch_first      = 0;
    queue_length        = 0;
    queue_frames        = 0;
    stream_finished     = 1'b0;
    reset_edge          = 0;
    write_addresses     = 0;
    write_datas         = 0;
    write_responses     = 0;
    read_addresses      = 0;
    read_responses      = 0;
    previous_rst_pix_n  = 1'b0;
    previous_rst_ctl_n  = 1'b0;
    previous_out_valid  = 1'b0;
    previous_out_ready  = 1'b1;
    previous_out_beat   = '0;
    previous_bvalid     = 1'b0;
    previous_bready     = 1'b0;
    previous_bresp      = '0;
    previous_rvalid     = 1'b0;
    previous_rready     = 1'b0;
    previous_read       = '0;
    held_low            = '0;
    held_low_known      = 1'b0;
    for (int index = 0; index < TABLE_WORDS; index++) begin
      table_image[index] = '0;
      table_known[index] = 1'b0;
    end
    for (int wait_cycles = 0; wait_cycles <= TABLE_WAIT; wait_cycles++)
      table_wait_count[wait_cycles] = 0;
    registers_default();

    // Run selection
    if (!$value$plusargs("test=%s", test_name))
      fail("no +test= given");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h9E37_79B9 ^ 32'(seed * 747796405);
    if (random_state == 0)
      random_state = 32'h1;
    if (!$value$plusargs("case=%s", case_name))
      case_name = (test_name == "access") ? "stalls" : test_name;
    case_path = {"tests/cases/", case_name};
    load_case();

    // Both resets from power-up; outputs are judged once they have acted
    repeat (4) @(negedge clk_pix);
    judging = 1'b1;
    repeat (6) @(negedge clk_pix);
    rst_pix_n <= 1'b1;
    rst_ctl_n <= 1'b1;

    // Size of the design, from INFO
    control_read(ADDRESS_INFO, data, OKAY);
    candidates = int'(data[3:0]);
    if (data[31:4] !== 28'h0 || candidates < 7 || candidates > 15 || candidates % 2 == 0)
      fail($sformatf("INFO reads 0x%08h", data));
    fixed_latency = 11 + 4 * (2 + (candidates - 1) / 2) + 3 + $clog2(candidates);
    load_expected(candidates);
    $display("run %s, case %s, %0d candidates, fixed latency two line periods plus %0d clocks",
             test_name, case_name, candidates, fixed_latency);

    case (test_name)
      "workload", "blanking", "widths", "gridspan", "blend":
        run_standard();
      "gaps": begin
        gap_mode = 1'b1;
        run_standard();
      end
      "passthrough":
        run_passthrough();
      "framing":
        run_framing();
      "stalls":
        run_stalls();
      "access":
        run_access();
      "tables":
        run_tables();
      "resets":
        run_resets();
      default:
        fail($sformatf("unknown run %s", test_name));
    endcase

    // Summary
    if (out_index != queue_length)
      fail($sformatf("%0d of %0d output beats seen", out_index, queue_length));
    if (latency_checked == 0)
      fail("no beat had its latency checked");
    $display("input beats %0d, output beats %0d, frames %0d, input refused inside lines %0d clocks",
             log_count, out_index, frame_count, input_refusals);
    $display("latency checked on %0d beats (%0d exact), largest two line periods plus %0d clocks",
             latency_checked, latency_exact, excess_largest);
    $display("control accesses %0d, table accesses %0d, longest table response %0d clk_ctl cycles",
             control_accesses, table_accesses, table_wait_longest);
    for (int wait_cycles = 0; wait_cycles <= TABLE_WAIT; wait_cycles++)
      if (table_wait_count[wait_cycles] > 0)
        $display("table accesses answered after %0d clk_ctl cycles: %0d", wait_cycles, table_wait_count[wait_cycles]);
    if (mismatch_count > 0)
      fail($sformatf("%0d of %0d output beats differ in pixel value, the first at beat %0d",
                     mismatch_count, out_index, mismatch_first));
    if (test_name == "workload") begin
      $display("FIGURE line_clocks %0d", line_clocks_longest);
      $display("FIGURE latency_excess_clocks %0d", excess_largest);
    end
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule

// ----------------------------------------------------------------------
// pdc_control.sv
// Control registers, table access and domain resets
// ----------------------------------------------------------------------

module pdc_control #(
  parameter int DISPARITY_CANDIDATES = 11
) (
  input  logic        clk_pix,
  input  logic        clk_ctl,
  input  logic        rst_pix_n,
  input  logic        rst_ctl_n,

  // control port, clk_ctl
  input  logic [15:2] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [1:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [15:2] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  // pixel reset
  output logic        pix_reset,

  // stream events
  input  logic        frame_load,
  input  logic        event_short_line,
  input  logic        event_long_line,
  input  logic        event_early_sof,
  input  logic        event_missing_sof,

  // shadowed configuration
  output logic        cfg_enable,
  output logic        cfg_green_even,
  output logic [12:0] cfg_width,
  output logic [12:0] cfg_height,
  output logic [15:0] cfg_step_x,
  output logic [15:0] cfg_step_y,
  output logic [3:0]  cfg_sad_shift,
  output logic [1:0]  cfg_shift_penalty,
  output logic [12:0] cfg_next_width,
  output logic [12:0] cfg_next_height,

  // table port
  output logic        table_request,
  output logic        table_grid,
  output logic        table_write,
  output logic [7:0]  table_address,
  output logic [63:0] table_wdata,
  input  logic        table_done,
  input  logic [63:0] table_rdata
);

  localparam logic [1:0] RESPONSE_OKAY   = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  logic        control_reset;
  logic        control_active;
  logic        control_phase;

  logic [15:2] write_address;
  logic        write_address_valid;
  logic        write_address_next;
  logic [31:0] write_data;
  logic [1:0]  write_strobe;
  logic        write_data_valid;
  logic        write_data_next;
  logic [15:2] read_address;
  logic        read_address_valid;
  logic        read_address_next;

  logic        write_register;
  logic        write_table;
  logic        write_table_access;
  logic        read_register;
  logic        read_table;
  logic        read_table_access;
  logic        write_held;
  logic        write_start;
  logic        read_start;
  logic        write_done;
  logic        read_done;
  logic        table_issue;
  logic        busy;
  logic        busy_read;
  logic        request_toggle;
  logic        done_toggle;
  logic        done_error;
  logic        done_sample;
  logic        error_sample;
  logic        complete;
  logic [31:0] write_low_half;
  logic [31:0] read_high_half;

  logic        write_response_valid;
  logic        write_response_ready;
  logic        write_response_error;
  logic        write_response_slice;
  logic        read_response_valid;
  logic        read_response_ready;
  logic        read_response_error;
  logic [31:0] read_response_data;
  logic [31:0] read_value;
  logic [31:0] register_value;
  logic [32:0] read_response_slice;

  logic        ctrl_enable;
  logic        ctrl_green_even;
  logic        ctrl_commit;
  logic [13:1] width;
  logic [12:0] height;
  logic [15:0] step_x;
  logic [15:0] step_y;
  logic [3:0]  sad_shift;
  logic [1:0]  shift_penalty;
  logic [3:0]  status;
  logic [3:0]  status_clear;
  logic        register_write;
  logic [5:0]  write_offset;
  logic [12:0] width_clamped;
  logic [12:0] height_clamped;

  logic        phase_sample;
  logic        phase_previous;
  logic        control_edge_next;
  logic        reset_stretch;
  logic        frame_load_previous;
  logic [3:0]  event_latest;
  logic [3:0]  event_earlier;

  // ----------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------

  assign control_reset = !rst_ctl_n;

  always_ff @(posedge clk_ctl)
    control_active <= rst_ctl_n;

  // clk_ctl phase seen from clk_pix
  always_ff @(posedge clk_ctl)
    if (control_reset)
      control_phase <= 1'b0;
    else
      control_phase <= !control_phase;

  always_ff @(posedge clk_pix) begin
    phase_sample   <= control_phase;
    phase_previous <= phase_sample;
  end

  assign control_edge_next = phase_sample != phase_previous;

  // A reset taken at a clk_pix edge between two clk_ctl edges is held one
  // more cycle, so that the next clk_ctl edge still samples it.
  always_ff @(posedge clk_pix)
    reset_stretch <= !rst_pix_n && !control_edge_next;

  assign pix_reset = !rst_pix_n || reset_stretch;

  // ----------------------------------------------------------------------
  // Request channels
  // ----------------------------------------------------------------------

  // The request registers have no reset. The pixel end can still copy a
  // request in the clk_pix cycle after a clk_ctl reset, so they must hold it.

  // write address
  assign write_address_next = s_axil_awready ? s_axil_awvalid : write_address_valid && !write_done;

  always_ff @(posedge clk_ctl)
    if (s_axil_awready)
      write_address <= s_axil_awaddr;

  always_ff @(posedge clk_ctl)
    if (control_reset)
      write_address_valid <= 1'b0;
    else
      write_address_valid <= write_address_next;

  always_ff @(posedge clk_ctl)
    if (control_reset)
      s_axil_awready <= 1'b0;
    else
      s_axil_awready <= !write_address_next;

  // write data
  assign write_data_next = s_axil_wready ? s_axil_wvalid : write_data_valid && !write_done;

  always_ff @(posedge clk_ctl)
    if (s_axil_wready) begin
      write_data   <= s_axil_wdata;
      write_strobe <= s_axil_wstrb;
    end

  always_ff @(posedge clk_ctl)
    if (control_reset)
      write_data_valid <= 1'b0;
    else
      write_data_valid <= write_data_next;

  always_ff @(posedge clk_ctl)
    if (control_reset)
      s_axil_wready <= 1'b0;
    else
      s_axil_wready <= !write_data_next;

  // read address
  assign read_address_next = s_axil_arready ? s_axil_arvalid : read_address_valid && !read_done;

  always_ff @(posedge clk_ctl)
    if (s_axil_arready)
      read_address <= s_axil_araddr;

  always_ff @(posedge clk_ctl)
    if (control_reset)
      read_address_valid <= 1'b0;
    else
      read_address_valid <= read_address_next;

  always_ff @(posedge clk_ctl)
    if (control_reset)
      s_axil_arready <= 1'b0;
    else
      s_axil_arready <= !read_address_next;

  // ----------------------------------------------------------------------
  // Transactions
  // ----------------------------------------------------------------------

  // address decode
  assign write_register     = write_address[15:8] == 8'h00;
  assign write_table        = write_address[15:10] == 6'b000100 || write_address[15:11] == 5'b00100;
  assign write_table_access = write_table && write_address[2];
  assign read_register      = read_address[15:8] == 8'h00;
  assign read_table         = read_address[15:10] == 6'b000100 || read_address[15:11] == 5'b00100;
  assign read_table_access  = read_table && !read_address[2];

  // One transaction runs at a time. A write with both its address and data
  // held starts ahead of any read, even while it waits for room in the
  // write response slice, so a read never returns a value older than a
  // write that was ready before it.
  assign write_held  = write_address_valid && write_data_valid;
  assign write_start = write_held && !busy && write_response_ready;
  assign read_start  = read_address_valid && !busy && read_response_ready && !write_held;
  assign table_issue = (write_start && write_table_access) || (read_start && read_table_access);
  assign complete    = busy && done_sample == request_toggle;

  // A table access keeps its request held until it completes, because the
  // pixel end copies address and data from these registers.
  assign write_done = (write_start && !write_table_access) || (complete && !busy_read);
  assign read_done  = (read_start && !read_table_access) || (complete && busy_read);

  // table access in flight
  always_ff @(posedge clk_ctl)
    if (control_reset)
      busy <= 1'b0;
    else if (table_issue)
      busy <= 1'b1;
    else if (complete)
      busy <= 1'b0;

  always_ff @(posedge clk_ctl)
    if (table_issue)
      busy_read <= !write_start;

  always_ff @(posedge clk_ctl)
    if (control_reset)
      request_toggle <= 1'b0;
    else if (table_issue)
      request_toggle <= !request_toggle;

  always_ff @(posedge clk_ctl) begin
    done_sample  <= done_toggle;
    error_sample <= done_error;
  end

  // held table halves
  always_ff @(posedge clk_ctl)
    if (write_start && write_table && !write_address[2])
      write_low_half <= write_data;

  always_ff @(posedge clk_ctl)
    if (complete && busy_read && !error_sample)
      read_high_half <= table_wdata[63:32];

  // pixel end of the table access
  pdc_table_bridge u_table_bridge (
    .clk_pix         (clk_pix),
    .pix_reset       (pix_reset),
    .request_toggle  (request_toggle),
    .control_active  (control_active),
    .request_read    (busy_read),
    .request_grid    (busy_read ? read_address[13] : write_address[13]),
    .request_address (busy_read ? read_address[10:3] : write_address[10:3]),
    .request_data    ({write_data, write_low_half}),
    .done_toggle     (done_toggle),
    .done_error      (done_error),
    .table_request   (table_request),
    .table_grid      (table_grid),
    .table_write     (table_write),
    .table_address   (table_address),
    .table_wdata     (table_wdata),
    .table_done      (table_done),
    .table_rdata     (table_rdata)
  );

  // ----------------------------------------------------------------------
  // Responses
  // ----------------------------------------------------------------------

  assign write_response_valid = (write_start && !write_table_access) || (complete && !busy_read);
  assign write_response_error = busy ? error_sample : !(write_register || write_table);

  pdc_register_slice #(
    .WIDTH (1)
  ) u_write_response (
    .clk       (clk_ctl),
    .reset     (control_reset),
    .in_valid  (write_response_valid),
    .in_ready  (write_response_ready),
    .in_data   (write_response_error),
    .out_valid (s_axil_bvalid),
    .out_ready (s_axil_bready),
    .out_data  (write_response_slice)
  );

  assign s_axil_bresp = write_response_slice ? RESPONSE_SLVERR : RESPONSE_OKAY;

  // read data
  always_comb
    case (read_address[7:2])
      6'd0:    register_value = {23'd0, ctrl_commit, 6'd0, ctrl_green_even, ctrl_enable};
      6'd1:    register_value = {18'd0, width, 1'b0};
      6'd2:    register_value = {19'd0, height};
      6'd3:    register_value = {16'd0, step_x};
      6'd4:    register_value = {16'd0, step_y};
      6'd5:    register_value = {26'd0, shift_penalty, sad_shift};
      6'd6:    register_value = {28'd0, status};
      6'd7:    register_value = 32'(DISPARITY_CANDIDATES);
      default: register_value = 32'd0;
    endcase

  always_comb
    if (read_register)
      read_value = register_value;
    else if (read_table)
      read_value = read_high_half;
    else
      read_value = 32'd0;

  assign read_response_valid = (read_start && !read_table_access) || (complete && busy_read);
  assign read_response_error = busy ? error_sample : !(read_register || read_table);
  assign read_response_data  = busy ? (error_sample ? 32'd0 : table_wdata[31:0]) : read_value;

  pdc_register_slice #(
    .WIDTH (33)
  ) u_read_response (
    .clk       (clk_ctl),
    .reset     (control_reset),
    .in_valid  (read_response_valid),
    .in_ready  (read_response_ready),
    .in_data   ({read_response_error, read_response_data}),
    .out_valid (s_axil_rvalid),
    .out_ready (s_axil_rready),
    .out_data  (read_response_slice)
  );

  assign s_axil_rdata = read_response_slice[31:0];
  assign s_axil_rresp = read_response_slice[32] ? RESPONSE_SLVERR : RESPONSE_OKAY;

  // ----------------------------------------------------------------------
  // Registers
  // ----------------------------------------------------------------------

  assign register_write = write_start && write_register;
  assign write_offset   = write_address[7:2];

  // CTRL
  always_ff @(posedge clk_ctl)
    if (control_reset) begin
      ctrl_enable     <= 1'b0;
      ctrl_green_even <= 1'b0;
    end else if (register_write && write_offset == 6'd0 && write_strobe[0]) begin
      ctrl_enable     <= write_data[0];
      ctrl_green_even <= write_data[1];
    end

  // A write in the clk_ctl cycle of a load wins over the clear. The load is
  // seen here from either clk_pix cycle of the clk_ctl period.
  always_ff @(posedge clk_ctl)
    if (control_reset)
      ctrl_commit <= 1'b1;
    else if (register_write && write_offset == 6'd0 && write_strobe[1])
      ctrl_commit <= write_data[8];
    else if (frame_load || frame_load_previous)
      ctrl_commit <= 1'b0;

  // WIDTH
  always_ff @(posedge clk_ctl)
    if (control_reset)
      width <= 13'd4096;
    else if (register_write && write_offset == 6'd1) begin
      if (write_strobe[0])
        width[7:1] <= write_data[7:1];
      if (write_strobe[1])
        width[13:8] <= write_data[13:8];
    end

  // HEIGHT
  always_ff @(posedge clk_ctl)
    if (control_reset)
      height <= 13'd6144;
    else if (register_write && write_offset == 6'd2) begin
      if (write_strobe[0])
        height[7:0] <= write_data[7:0];
      if (write_strobe[1])
        height[12:8] <= write_data[12:8];
    end

  // STEP_X
  always_ff @(posedge clk_ctl)
    if (control_reset)
      step_x <= 16'd120;
    else if (register_write && write_offset == 6'd3) begin
      if (write_strobe[0])
        step_x[7:0] <= write_data[7:0];
      if (write_strobe[1])
        step_x[15:8] <= write_data[15:8];
    end

  // STEP_Y
  always_ff @(posedge clk_ctl)
    if (control_reset)
      step_y <= 16'd160;
    else if (register_write && write_offset == 6'd4) begin
      if (write_strobe[0])
        step_y[7:0] <= write_data[7:0];
      if (write_strobe[1])
        step_y[15:8] <= write_data[15:8];
    end

  // CONF
  always_ff @(posedge clk_ctl)
    if (control_reset) begin
      sad_shift     <= 4'd4;
      shift_penalty <= 2'd1;
    end else if (register_write && write_offset == 6'd5 && write_strobe[0]) begin
      sad_shift     <= write_data[3:0];
      shift_penalty <= write_data[5:4];
    end

  // STATUS, an event in the cycle of a clear sets its bit
  assign status_clear = register_write && write_offset == 6'd6 && write_strobe[0] ? write_data[3:0] : 4'd0;

  always_ff @(posedge clk_ctl)
    if (control_reset)
      status <= 4'd0;
    else
      status <= (status & ~status_clear) | event_latest | event_earlier;

  // ----------------------------------------------------------------------
  // Pixel domain
  // ----------------------------------------------------------------------

  // Each clk_ctl edge reads the events of the two clk_pix cycles before it.
  always_ff @(posedge clk_pix) begin
    event_latest        <= {event_missing_sof, event_early_sof, event_long_line, event_short_line};
    event_earlier       <= event_latest;
    frame_load_previous <= frame_load;
  end

  // clamped frame size
  always_comb
    if (width[13])
      width_clamped = 13'd4096;
    else if (width[12:4] == 9'd0)
      width_clamped = 13'd8;
    else
      width_clamped = width;

  always_comb
    if (height[12] && height[11])
      height_clamped = 13'd6144;
    else if (height[12:2] == 11'd0)
      height_clamped = 13'd4;
    else
      height_clamped = height;

  assign cfg_next_width  = ctrl_commit ? width_clamped : cfg_width;
  assign cfg_next_height = ctrl_commit ? height_clamped : cfg_height;

  // shadow load
  always_ff @(posedge clk_pix)
    if (frame_load && ctrl_commit) begin
      cfg_enable        <= ctrl_enable;
      cfg_green_even    <= ctrl_green_even;
      cfg_width         <= width_clamped;
      cfg_height        <= height_clamped;
      cfg_step_x        <= step_x;
      cfg_step_y        <= step_y;
      cfg_sad_shift     <= sad_shift;
      cfg_shift_penalty <= shift_penalty;
    end

endmodule

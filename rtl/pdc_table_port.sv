// ----------------------------------------------------------------------
// pdc_table_port.sv
// Table access and loader arbitration on one macro
// ----------------------------------------------------------------------

module pdc_table_port #(
  parameter int ADDRESS_WIDTH = 8,
  parameter int FILL_WIDTH    = 64,
  parameter int LOADER_LIMIT  = 6
) (
  input  logic                     clk,
  input  logic                     pix_reset,
  input  logic                     scan_en,

  // table port, already qualified by table_grid
  input  logic                     table_request,
  input  logic                     table_write,
  input  logic [ADDRESS_WIDTH-1:0] table_address,
  input  logic [63:0]              table_wdata,
  output logic                     table_done,
  output logic [63:0]              table_rdata,

  // loader reads
  input  logic                     loader_request,
  input  logic [ADDRESS_WIDTH-1:0] loader_address,
  output logic                     loader_grant,

  // words for the loader copies, two clocks after their macro access
  output logic                     fill_valid,
  output logic [ADDRESS_WIDTH-1:0] fill_address,
  output logic [FILL_WIDTH-1:0]    fill_data,

  // macro port, registered
  output logic                     memory_enable,
  output logic                     memory_write,
  output logic [ADDRESS_WIDTH-1:0] memory_address,
  output logic [63:0]              memory_wdata,
  input  logic [63:0]              memory_rdata
);

  localparam int COUNT_WIDTH = $clog2(LOADER_LIMIT + 1);

  // ----------------------------------------------------------------------
  // Waiting table access
  // ----------------------------------------------------------------------

  logic                     pending;
  logic                     pending_write;
  logic [ADDRESS_WIDTH-1:0] pending_address;
  logic [COUNT_WIDTH-1:0]   loader_count;
  logic                     table_grant;

  // The loader keeps the macro for at most LOADER_LIMIT clocks while an
  // access waits. With the request clock and the macro register that bounds
  // the wait for the macro at eight clocks. Nothing is granted during a
  // pixel reset, because the control side answers SLVERR there and the
  // access must have no effect.
  assign table_grant  = pending && !pix_reset && (!loader_request || loader_count == COUNT_WIDTH'(LOADER_LIMIT));
  assign loader_grant = loader_request && !pix_reset && !table_grant;

  always_ff @(posedge clk) begin
    if (pix_reset) begin
      pending <= 1'b0;
    end else if (table_request) begin
      pending <= 1'b1;
    end else if (table_grant) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (table_request) begin
      pending_write <= table_write;
      pending_address <= table_address;
    end
  end

  always_ff @(posedge clk) begin
    if (!pending) begin
      loader_count <= '0;
    end else if (loader_grant) begin
      loader_count <= loader_count + 1'b1;
    end
  end

  // ----------------------------------------------------------------------
  // Macro access
  // ----------------------------------------------------------------------

  // Every macro input comes straight from a register, which leaves the
  // clock for the hold buffers at the macro pins.
  logic access_table;
  logic data_clock;

  always_ff @(posedge clk) begin
    if (pix_reset) begin
      memory_enable <= 1'b0;
    end else begin
      memory_enable <= table_grant || loader_grant;
    end
  end

  always_ff @(posedge clk) begin
    memory_write <= table_grant && pending_write;
    memory_address <= table_grant ? pending_address : loader_address;
    access_table <= table_grant;
  end

  pdc_clock_gate data_gate (
    .clk     (clk),
    .enable  (table_grant),
    .scan_en (scan_en),
    .gclk    (data_clock)
  );

  always_ff @(posedge data_clock) begin
    memory_wdata <= table_wdata;
  end

  // ----------------------------------------------------------------------
  // Capture and completion
  // ----------------------------------------------------------------------

  logic                     capture_valid;
  logic                     capture_table;
  logic                     capture_write;
  logic [ADDRESS_WIDTH-1:0] capture_address;
  logic                     capture_clock;
  logic                     read_done;
  logic [63:0]              captured_word;

  always_ff @(posedge clk) begin
    if (pix_reset) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= memory_enable;
    end
  end

  always_ff @(posedge clk) begin
    capture_table <= access_table;
    capture_write <= memory_write;
    capture_address <= memory_address;
  end

  pdc_clock_gate capture_gate (
    .clk     (clk),
    .enable  (capture_valid),
    .scan_en (scan_en),
    .gclk    (capture_clock)
  );

  // The macro output is valid in the clock after a read only, so every
  // access is captured then. A table write passes its own word instead,
  // which keeps the loader copies in the order of the macro accesses.
  always_ff @(posedge capture_clock) begin
    captured_word <= capture_write ? memory_wdata : memory_rdata;
    fill_address <= capture_address;
  end

  always_ff @(posedge clk) begin
    if (pix_reset) begin
      fill_valid <= 1'b0;
      read_done <= 1'b0;
    end else begin
      fill_valid <= capture_valid && (!capture_table || capture_write);
      read_done <= capture_valid && capture_table && !capture_write;
    end
  end

  // A write completes in the clock of its macro write, so that a pixel
  // reset can no longer turn a write that took effect into an error. A
  // pixel reset sampled at the end of that clock holds the chip enable low,
  // so the write then has no effect and does not complete.
  assign table_done  = (memory_enable && access_table && memory_write && !pix_reset) || read_done;
  assign table_rdata = captured_word;
  assign fill_data   = captured_word[FILL_WIDTH-1:0];

endmodule

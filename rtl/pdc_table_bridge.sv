// ----------------------------------------------------------------------
// pdc_table_bridge.sv
// Pixel end of the table access handshake
// ----------------------------------------------------------------------

module pdc_table_bridge (
  input  logic        clk_pix,
  input  logic        pix_reset,

  // control end, launched on clk_ctl
  input  logic        request_toggle,
  input  logic        control_active,
  input  logic        request_read,
  input  logic        request_grid,
  input  logic [7:0]  request_address,
  input  logic [63:0] request_data,
  output logic        done_toggle,
  output logic        done_error,

  // table port
  output logic        table_request,
  output logic        table_grid,
  output logic        table_write,
  output logic [7:0]  table_address,
  output logic [63:0] table_wdata,
  input  logic        table_done,
  input  logic [63:0] table_rdata
);

  logic request_sample;
  logic active_sample;
  logic request_seen;
  logic request_new;
  logic waiting;
  logic dropped;
  logic start;
  logic finish;
  logic abort;

  // clk_ctl samples
  always_ff @(posedge clk_pix) begin
    request_sample <= request_toggle;
    active_sample  <= control_active;
  end

  // A completion in the cycle of a pixel reset stands, because a read has
  // its word by then and the unit reports no write that the reset stops.
  assign request_new = request_sample != request_seen;
  assign start       = active_sample && !pix_reset && !waiting && request_new;
  assign finish      = active_sample && waiting && !dropped && table_done;
  assign abort       = active_sample && pix_reset && !finish && (request_new || (waiting && !dropped));

  // Toggles return to zero while clk_ctl is in reset, because the control
  // end restarts its own toggle from zero and must not see a stale completion.
  always_ff @(posedge clk_pix)
    if (!active_sample)
      request_seen <= 1'b0;
    else if (start || abort)
      request_seen <= request_sample;

  always_ff @(posedge clk_pix)
    if (!active_sample)
      done_toggle <= 1'b0;
    else if (finish || abort)
      done_toggle <= request_sample;

  always_ff @(posedge clk_pix)
    if (finish || abort)
      done_error <= abort;

  // access in the owning unit
  always_ff @(posedge clk_pix)
    if (pix_reset)
      waiting <= 1'b0;
    else if (start)
      waiting <= 1'b1;
    else if (table_done)
      waiting <= 1'b0;

  // An access already handed to the unit when clk_ctl is reset cannot be
  // recalled, so it runs to its end and its completion is dropped.
  always_ff @(posedge clk_pix)
    if (pix_reset || table_done)
      dropped <= 1'b0;
    else if (waiting && !active_sample)
      dropped <= 1'b1;

  // table port
  always_ff @(posedge clk_pix)
    table_request <= start;

  always_ff @(posedge clk_pix)
    if (start) begin
      table_grid    <= request_grid;
      table_write   <= !request_read;
      table_address <= request_address;
    end

  // The word register carries the write data out and the read data back.
  always_ff @(posedge clk_pix)
    if (start)
      table_wdata <= request_data;
    else if (finish && !table_write)
      table_wdata <= table_rdata;

endmodule

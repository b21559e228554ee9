// Deparser port skid buffer: output register and one spare register.
module mae_egress import mae_pkg::*; (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic                   in_valid,
  input  logic [VECTOR_BITS-1:0] in_data,
  output logic                   out_valid,
  output logic                   skid_valid,
  output logic                   dps_valid,
  input  logic                   dps_ready,
  output logic [VECTOR_BITS-1:0] dps_data,
  output logic                   transfer
);

  logic [VECTOR_BITS-1:0] skid_data;
  logic                   out_free;
  logic                   out_load;
  logic                   skid_load;
  logic                   out_clk;
  logic                   skid_clk;
  logic                   port_reset_n;

  // PORT RESET
  // A reset gate of its own beside the deparser port, so that dps_valid falls as soon as rst_n asserts
  // without a path from the release pipeline across the die. It releases at the fourth clock edge after
  // rst_n rises (the core synchronizer and two pipeline stages), the last edge at which stage 2 resets
  // this block, so the output register has been cleared before the gate opens.
  mae_reset_sync #(
    .STAGES(4)
  ) u_port_reset_sync (
    .clk(clk),
    .reset_in_n(rst_n),
    .test_mode(test_mode),
    .reset_out_n(port_reset_n)
  );

  assign dps_valid = out_valid & port_reset_n;
  assign transfer = dps_valid & dps_ready;

  // OCCUPANCY
  // The reorder buffer reads only when both registers can take what it has in flight.
  assign out_free = ~out_valid | transfer;
  assign out_load = out_free & (skid_valid | in_valid);
  assign skid_load = in_valid & (skid_valid | ~out_free);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      out_valid <= ~out_free | skid_valid | in_valid;
      skid_valid <= out_free ? (skid_valid & in_valid) : (skid_valid | in_valid);
    end
  end

  // VECTOR REGISTERS
  mae_clock_gate u_out_gate (
    .clk(clk),
    .enable(out_load),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  mae_clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge out_clk) begin
    dps_data <= skid_valid ? skid_data : in_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

endmodule

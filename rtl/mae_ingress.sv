// Parser port skid buffer: two vector registers with a registered ready.
module mae_ingress import mae_pkg::*; (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic                   enable,
  input  logic                   prs_valid,
  output logic                   prs_ready,
  input  logic [VECTOR_BITS-1:0] prs_data,
  output logic                   vector_valid,
  output logic [VECTOR_BITS-1:0] vector_data,
  input  logic                   pop
);

  logic                   ready;
  logic                   skid_valid;
  logic [VECTOR_BITS-1:0] skid_data;
  logic                   accept;
  logic                   main_free;
  logic                   main_load;
  logic                   skid_load;
  logic                   next_main_valid;
  logic                   next_skid_valid;
  logic                   main_clk;
  logic                   skid_clk;
  logic                   port_reset_n;

  // PORT RESET
  // A reset gate of its own beside the parser port, so that prs_ready falls as soon as rst_n asserts
  // without a path from the release pipeline across the die. It releases at the fifth clock edge after
  // rst_n rises (the core synchronizer and three pipeline stages), the last edge at which stage 3 resets
  // this block, so ready has been cleared before the gate opens whatever the width of the reset pulse.
  mae_reset_sync #(
    .STAGES(5)
  ) u_port_reset_sync (
    .clk(clk),
    .reset_in_n(rst_n),
    .test_mode(test_mode),
    .reset_out_n(port_reset_n)
  );

  assign prs_ready = ready & port_reset_n;
  assign accept = prs_valid & prs_ready;

  // OCCUPANCY
  assign main_free = ~vector_valid | pop;
  assign main_load = main_free & (skid_valid | accept);
  assign skid_load = accept & (skid_valid | ~main_free);
  assign next_main_valid = ~main_free | skid_valid | accept;
  assign next_skid_valid = main_free ? (skid_valid & accept) : (skid_valid | accept);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      vector_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready <= 1'b0;
    end else begin
      vector_valid <= next_main_valid;
      skid_valid <= next_skid_valid;
      ready <= enable & ~next_skid_valid;
    end
  end

  // VECTOR REGISTERS
  mae_clock_gate u_main_gate (
    .clk(clk),
    .enable(main_load),
    .test_enable(scan_en),
    .gated_clk(main_clk)
  );

  mae_clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge main_clk) begin
    vector_data <= skid_valid ? skid_data : prs_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= prs_data;
  end

endmodule

// Core side of the configuration handshake: bucket and profile commands, CTRL, counter reads.
module mae_command_executor import mae_pkg::*; (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,
  // handshake, fields held stable by the APB side while request is high
  input  logic                   request,
  output logic                   acknowledge,
  input  logic                   transfer_ctrl_write,
  input  logic                   transfer_register_read,
  input  logic [2:0]             argument,
  input  logic [1:0]             command_op,
  input  logic [10:0]            command_target,
  input  logic [VECTOR_BITS-1:0] staged,
  output logic [VECTOR_BITS-1:0] result,
  // bank slot
  output logic [BANKS-1:0]                  slot_valid,
  output logic                              slot_write,
  output logic [BUCKET_BITS-1:0]            slot_bucket,
  output logic [BANKS-1:0]                  read_bank,
  input  logic [VECTOR_BITS-1:0]            bucket_data,
  // profile broadcast
  output logic                  cfg_valid,
  output logic [2:0]            cfg_profile,
  output logic [2:0]            cfg_entry,
  output logic [ENTRY_BITS-1:0] cfg_data,
  // control and status
  output logic        ctrl_enable,
  output logic        ctrl_repeat,
  input  logic [31:0] packet_count,
  input  logic [31:0] lookup_count,
  input  logic [31:0] miss_count,
  input  logic [31:0] retry_count
);

  localparam logic [1:0] OP_BUCKET_WRITE = 2'd0;
  localparam logic [1:0] OP_BUCKET_READ = 2'd1;
  localparam logic [1:0] OP_PROFILE_WRITE = 2'd2;
  localparam logic [1:0] OP_PROFILE_READ = 2'd3;

  logic                   request_sync;
  logic                   start;
  logic                   step;  // cycle after the start, the command acts
  logic                   read_wait;  // bucket read data leaves the SRAM
  logic [BUCKET_BITS-1:0] operand;
  logic                   is_bucket_read;
  logic                   is_profile_write;
  logic                   is_profile_read;
  logic                   is_ctrl_write;
  logic                   is_register_read;
  logic                   is_command;
  logic [BANKS-1:0]       command_bank;
  logic [ENTRY_BITS-1:0]  profile_data;
  logic [31:0]            register_data;
  logic                   result_load;
  logic                   result_clk;

  // HANDSHAKE
  mae_sync u_request_sync (
    .clk(clk),
    .data_in(request),
    .data_out(request_sync)
  );

  assign start = request_sync & ~acknowledge & ~step & ~read_wait;
  assign is_command = ~transfer_ctrl_write & ~transfer_register_read;

  always_comb begin
    command_bank = '0;
    command_bank[command_target[10:8]] = 1'b1;
  end

  // The command fields are sampled only at start, while the request holds them stable.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      step <= 1'b0;
      read_wait <= 1'b0;
      acknowledge <= 1'b0;
      operand <= '0;
      is_bucket_read <= 1'b0;
      is_profile_write <= 1'b0;
      is_profile_read <= 1'b0;
      is_ctrl_write <= 1'b0;
      is_register_read <= 1'b0;
      slot_valid <= '0;
      slot_write <= 1'b0;
      cfg_valid <= 1'b0;
    end else begin
      step <= start;
      read_wait <= step & is_bucket_read;
      if (step & ~is_bucket_read) begin
        acknowledge <= 1'b1;
      end else if (read_wait) begin
        acknowledge <= 1'b1;
      end else if (~request_sync) begin
        acknowledge <= 1'b0;
      end
      if (start) begin
        operand <= is_command ? command_target[BUCKET_BITS-1:0] : {5'd0, argument};
        is_bucket_read <= is_command & (command_op == OP_BUCKET_READ);
        is_profile_write <= is_command & (command_op == OP_PROFILE_WRITE);
        is_profile_read <= is_command & (command_op == OP_PROFILE_READ);
        is_ctrl_write <= transfer_ctrl_write;
        is_register_read <= transfer_register_read;
      end
      slot_valid <= (start & is_command & ~command_op[1]) ? command_bank : '0;
      slot_write <= start & is_command & (command_op == OP_BUCKET_WRITE);
      cfg_valid <= start & is_command & (command_op == OP_PROFILE_WRITE);
    end
  end

  // The read select is kept one-hot, since each bit of it gates a whole word in its bank.
  always_ff @(posedge clk) begin
    if (start) begin
      read_bank <= command_bank;
    end
  end

  // BANK SLOT AND PROFILE BROADCAST
  assign slot_bucket = operand[BUCKET_BITS-1:0];
  assign cfg_profile = operand[5:3];
  assign cfg_entry = operand[2:0];
  assign cfg_data = result[ENTRY_BITS-1:0];

  mae_profile_store u_profile_store (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .write(step & is_profile_write),
    .profile(operand[5:3]),
    .entry(operand[2:0]),
    .write_data(result[ENTRY_BITS-1:0]),
    .read_data(profile_data)
  );

  // CONTROL REGISTER
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ctrl_enable <= 1'b0;
      ctrl_repeat <= 1'b0;
    end else if (step & is_ctrl_write) begin
      ctrl_enable <= operand[0];
      ctrl_repeat <= operand[1];
    end
  end

  // READ SOURCES
  always_comb begin
    case (operand[2:0])
      3'd4: register_data = packet_count;
      3'd5: register_data = lookup_count;
      3'd6: register_data = miss_count;
      3'd7: register_data = retry_count;
      default: register_data = {30'd0, ctrl_repeat, ctrl_enable};
    endcase
  end

  // COMMAND WORD
  // Loaded from the staged words at the start and replaced by the read result. It is held
  // while acknowledge is high, and it also drives the bank write data and cfg_data.
  assign result_load = start | read_wait | (step & (is_profile_read | is_register_read));

  mae_clock_gate u_result_gate (
    .clk(clk),
    .enable(result_load),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (start) begin
      result <= staged;
    end else if (read_wait) begin
      result <= bucket_data;
    end else if (is_profile_read) begin
      result <= VECTOR_BITS'(profile_data);
    end else begin
      result <= VECTOR_BITS'(register_data);
    end
  end

  // ASSERTIONS
  // Armed once reset_n has read low at ARM_CYCLES edges in a row, as in the tile: from random start states
  // the gate-level runs failed here at the first edges, before the reset had reached the executor. The
  // counter and flag have initial values and feed only the assertion, which synthesis leaves out.
  localparam int ARM_CYCLES = 3;
  logic [1:0] reset_low_cycles = '0;
  logic checks_armed = 1'b0;
  always_ff @(posedge clk) begin
    if (reset_n) begin
      reset_low_cycles <= '0;
    end else if (reset_low_cycles != 2'(ARM_CYCLES)) begin
      reset_low_cycles <= reset_low_cycles + 2'd1;
    end
    if (!reset_n && reset_low_cycles == 2'(ARM_CYCLES - 1)) begin
      checks_armed <= 1'b1;
    end
  end

  // The read select changes only at a start, and the result takes the read data two edges later, so the
  // path from the select to the result has two cycles (a multicycle path in the functional constraints).
  read_select_held : assert property (@(posedge clk) disable iff (!reset_n || !checks_armed)
    !read_wait || $stable(read_bank));

endmodule

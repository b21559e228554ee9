// Hardened tile of two lookup engines that share one bank request port.
module mae_tile
  import mae_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic dsp_valid,
  input  logic [VECTOR_BITS-1:0] dsp_data,
  input  logic [SEQ_BITS-1:0] dsp_seq,
  output logic dsp_ready,
  output logic dsp_credit,

  output logic cpl_valid,
  output logic [VECTOR_BITS-1:0] cpl_data,
  output logic [SEQ_BITS-1:0] cpl_seq,
  input  logic cpl_ready,

  output logic req_valid,
  output logic req_retry,
  output logic [THREAD_BITS-1:0] req_thread,
  output logic [BANK_BITS-1:0] req_bank,
  output logic [BUCKET_BITS-1:0] req_bucket,
  output logic [TAG_BITS-1:0] req_tag,

  input  logic rsp_valid,
  input  logic [THREAD_BITS-1:0] rsp_thread,
  input  logic [1:0] rsp_status,
  input  logic [ACTION_BITS-1:0] rsp_action,

  input  logic cfg_valid,
  input  logic [2:0] cfg_profile,
  input  logic [2:0] cfg_entry,
  input  logic [ENTRY_BITS-1:0] cfg_data,
  input  logic cfg_repeat,

  input  logic [3:0] scan_in,
  output logic [3:0] scan_out,
  input  logic scan_en,
  input  logic test_mode
);

  localparam int ENTRIES = PROFILES * MAX_LOOKUPS;
  localparam int COUNT_BITS = $clog2(MAX_LOOKUPS + 1);
  localparam int OFFSET_BITS = $clog2(VECTOR_BYTES);

  logic reset_n;
  logic repeat_mode;

  logic [THREADS_PER_TILE-1:0] dispatch;
  logic [VECTOR_BITS-1:0] dispatch_vector;
  logic [SEQ_BITS-1:0] dispatch_seq;
  logic [2:0] dispatch_profile;
  logic [COUNT_BITS-1:0] dispatch_count;

  logic [THREADS_PER_TILE-1:0] response;
  logic [1:0] response_status;
  logic [VECTOR_BYTES-1:0] merge_byte_enable;
  logic [VECTOR_BITS-1:0] merge_data;

  logic [THREADS_PER_TILE-1:0] candidate;
  logic [THREADS_PER_TILE-1:0][PROFILES-1:0] candidate_profile;
  logic [THREADS_PER_TILE-1:0][MAX_LOOKUPS-1:0] candidate_lookup;
  logic [THREADS_PER_TILE-1:0] picked;
  logic [THREADS_PER_TILE-1:0] extracted;
  logic [THREADS_PER_TILE-1:0] retry;
  logic [THREADS_PER_TILE-1:0][VECTOR_BITS-1:0] vector;
  logic [THREADS_PER_TILE-1:0][OFFSET_BITS-1:0] merge_offset;
  logic [THREADS_PER_TILE-1:0][7:0] merge_mask;
  logic [THREADS_PER_TILE-1:0] finished;
  logic [THREADS_PER_TILE-1:0] offered;
  logic [THREADS_PER_TILE-1:0] released;
  logic [THREADS_PER_TILE-1:0] busy;
  logic [THREADS_PER_TILE-1:0][SEQ_BITS-1:0] seq;

  logic [ENGINES_PER_TILE-1:0][ENTRIES-1:0] read_select;
  logic [ENGINES_PER_TILE-1:0][ENTRY_BITS-1:0] read_entry;
  logic [ENTRIES-1:0] entry_written;
  logic [PROFILES-1:0][COUNT_BITS-1:0] lookup_count;
  logic [ENGINES_PER_TILE-1:0][OFFSET_BITS-1:0] extracted_merge_offset;
  logic [ENGINES_PER_TILE-1:0][7:0] extracted_mask;
  logic [ENGINES_PER_TILE-1:0] key_valid;
  logic [ENGINES_PER_TILE-1:0] key_retry;
  logic [ENGINES_PER_TILE-1:0][THREAD_BITS-1:0] key_thread;
  logic [ENGINES_PER_TILE-1:0][TAG_BITS-1:0] key_tag;
  logic [ENGINES_PER_TILE-1:0] grant;

  // RESET AND MODE
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      repeat_mode <= 1'b0;
    end else begin
      repeat_mode <= cfg_repeat;
    end
  end

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

  // DISPATCH
  mae_dispatch_port u_dispatch_port (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .dsp_valid(dsp_valid),
    .dsp_data(dsp_data),
    .dsp_seq(dsp_seq),
    .dsp_ready(dsp_ready),
    .busy(busy),
    .lookup_count(lookup_count),
    .dispatch(dispatch),
    .dispatch_vector(dispatch_vector),
    .dispatch_seq(dispatch_seq),
    .dispatch_profile(dispatch_profile),
    .dispatch_count(dispatch_count)
  );

  // PROFILES
  mae_profile_table u_profile_table (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .cfg_valid(cfg_valid),
    .cfg_profile(cfg_profile),
    .cfg_entry(cfg_entry),
    .cfg_data(cfg_data),
    .read_select(read_select),
    .read_entry(read_entry),
    .entry_written(entry_written),
    .lookup_count(lookup_count)
  );

  // THREADS
  for (genvar t = 0; t < THREADS_PER_TILE; t++) begin : g_thread
    mae_thread_context u_thread (
      .clk(clk),
      .reset_n(reset_n),
      .scan_en(scan_en),
      .repeat_mode(repeat_mode),
      .dispatch(dispatch[t]),
      .dispatch_vector(dispatch_vector),
      .dispatch_seq(dispatch_seq),
      .dispatch_profile(dispatch_profile),
      .dispatch_count(dispatch_count),
      .response(response[t]),
      .response_status(response_status),
      .merge_byte_enable(merge_byte_enable),
      .merge_data(merge_data),
      .candidate(candidate[t]),
      .candidate_profile(candidate_profile[t]),
      .candidate_lookup(candidate_lookup[t]),
      .picked(picked[t]),
      .extracted(extracted[t]),
      .extracted_merge_offset(extracted_merge_offset[t / THREADS_PER_ENGINE]),
      .extracted_mask(extracted_mask[t / THREADS_PER_ENGINE]),
      .retry(retry[t]),
      .vector(vector[t]),
      .merge_offset(merge_offset[t]),
      .merge_mask(merge_mask[t]),
      .finished(finished[t]),
      .offered(offered[t]),
      .released(released[t]),
      .busy(busy[t]),
      .seq(seq[t])
    );
  end

  // ENGINES
  for (genvar e = 0; e < ENGINES_PER_TILE; e++) begin : g_engine
    mae_engine #(
      .ENGINE(e)
    ) u_engine (
      .clk(clk),
      .reset_n(reset_n),
      .candidate(candidate[e*THREADS_PER_ENGINE +: THREADS_PER_ENGINE]),
      .candidate_profile(candidate_profile[e*THREADS_PER_ENGINE +: THREADS_PER_ENGINE]),
      .candidate_lookup(candidate_lookup[e*THREADS_PER_ENGINE +: THREADS_PER_ENGINE]),
      .retry(retry[e*THREADS_PER_ENGINE +: THREADS_PER_ENGINE]),
      .vector(vector[e*THREADS_PER_ENGINE +: THREADS_PER_ENGINE]),
      .picked(picked[e*THREADS_PER_ENGINE +: THREADS_PER_ENGINE]),
      .extracted(extracted[e*THREADS_PER_ENGINE +: THREADS_PER_ENGINE]),
      .extracted_merge_offset(extracted_merge_offset[e]),
      .extracted_mask(extracted_mask[e]),
      .entry_written(entry_written),
      .read_select(read_select[e]),
      .read_entry(read_entry[e]),
      .grant(grant[e]),
      .key_valid(key_valid[e]),
      .key_retry(key_retry[e]),
      .key_thread(key_thread[e]),
      .key_tag(key_tag[e])
    );
  end

  // BANK REQUEST
  mae_request_arbiter u_request_arbiter (
    .clk(clk),
    .reset_n(reset_n),
    .key_valid(key_valid),
    .key_retry(key_retry),
    .key_thread(key_thread),
    .key_tag(key_tag),
    .grant(grant),
    .req_valid(req_valid),
    .req_retry(req_retry),
    .req_thread(req_thread),
    .req_bank(req_bank),
    .req_bucket(req_bucket),
    .req_tag(req_tag)
  );

  // BANK RESPONSE AND MERGE
  mae_merge u_merge (
    .clk(clk),
    .reset_n(reset_n),
    .rsp_valid(rsp_valid),
    .rsp_thread(rsp_thread),
    .rsp_status(rsp_status),
    .rsp_action(rsp_action),
    .merge_offset(merge_offset),
    .merge_mask(merge_mask),
    .response(response),
    .response_status(response_status),
    .merge_byte_enable(merge_byte_enable),
    .merge_data(merge_data)
  );

  // COMPLETION
  mae_completion_port u_completion_port (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .finished(finished),
    .vector(vector),
    .seq(seq),
    .offered(offered),
    .released(released),
    .cpl_valid(cpl_valid),
    .cpl_data(cpl_data),
    .cpl_seq(cpl_seq),
    .cpl_ready(cpl_ready),
    .dsp_credit(dsp_credit)
  );

  // ASSERTIONS
  // Written as plain boolean properties over $past, the form that synthesis front ends accept.
  // They are armed once the tile's reset register has read low at ARM_CYCLES edges in a row, and stay armed.
  // From random start states the array's reset path to this register (the synchronizer's second stage and
  // the tile's own flop) gives at most three arbitrary values before the reset arrives, while the array's
  // registers that feed the tile are still arbitrary; the gate-level runs of the array failed here at the
  // second clock edge when the checks followed reset_n alone. The counter and flag have initial values and
  // feed only the assertions, which synthesis leaves out.
  localparam int ARM_CYCLES = ROUND_TRIP + 1;
  logic [3:0] reset_low_cycles = '0;
  logic checks_armed = 1'b0;
  always_ff @(posedge clk) begin
    if (reset_n) begin
      reset_low_cycles <= '0;
    end else if (reset_low_cycles != 4'(ARM_CYCLES)) begin
      reset_low_cycles <= reset_low_cycles + 4'd1;
    end
    if (!reset_n && reset_low_cycles == 4'(ARM_CYCLES - 1)) begin
      checks_armed <= 1'b1;
    end
  end

  localparam int RESPONSE_DELAY = ROUND_TRIP - 1;

  // The look-back checks hold only where reset_n has read high at the last ROUND_TRIP edges. After a shorter
  // reset a look-back would reach a request from before it, whose response the reset dropped. The history
  // is written out in each property over $past: logic of its own would move the names that synthesis gives
  // the tile's nets, and Icarus has no let.
  response_latency : assert property (@(posedge clk) disable iff (!reset_n || !checks_armed)
    !($past(reset_n, 1) && $past(reset_n, 2) && $past(reset_n, 3) && $past(reset_n, 4) && $past(reset_n, 5)
      && (ROUND_TRIP < 6 || $past(reset_n, 6)) && (ROUND_TRIP < 7 || $past(reset_n, 7)))
    || !$past(req_valid, RESPONSE_DELAY)
    || (rsp_valid && rsp_thread == $past(req_thread, RESPONSE_DELAY)));

  response_requested : assert property (@(posedge clk) disable iff (!reset_n || !checks_armed)
    !($past(reset_n, 1) && $past(reset_n, 2) && $past(reset_n, 3) && $past(reset_n, 4) && $past(reset_n, 5)
      && (ROUND_TRIP < 6 || $past(reset_n, 6)) && (ROUND_TRIP < 7 || $past(reset_n, 7)))
    || !rsp_valid || $past(req_valid, RESPONSE_DELAY));

  for (genvar k = 1; k <= RESPONSE_DELAY; k++) begin : g_single_lookup
    single_lookup : assert property (@(posedge clk) disable iff (!reset_n || !checks_armed)
      !($past(reset_n, 1) && $past(reset_n, 2) && $past(reset_n, 3) && $past(reset_n, 4) && $past(reset_n, 5)
        && (ROUND_TRIP < 6 || $past(reset_n, 6)) && (ROUND_TRIP < 7 || $past(reset_n, 7)))
      || !(req_valid && $past(req_valid, k) && $past(req_thread, k) == req_thread));
  end

  response_expected : assert property (@(posedge clk) disable iff (!reset_n || !checks_armed)
    !(|(response & (~busy | finished))));

endmodule

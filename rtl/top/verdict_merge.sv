module verdict_merge
  import conntrack_pkg::*;
(
  input  logic                                        clk_core,
  input  logic                                        reset,
  input  logic                                        clamp_open,
  input  logic                                        flush,

  // tags from dispatch
  input  logic [1:0]                                  push_valid,
  input  logic [1:0][2:0]                             push_partition,
  input  logic [1:0][TAG_BITS-1:0]                    push_tag,
  input  logic                                        push_bypass,
  output logic [PARTITIONS-1:0]                       tag_pop,
  output logic [PARTITIONS-1:0]                       answer_lost,

  // verdicts from the return registers
  input  logic [PARTITIONS-1:0]                       return_valid,
  input  logic [PARTITIONS-1:0][PART_VERDICT_BITS-1:0] return_data,
  output logic [PARTITIONS-1:0]                       credit_pulse,

  // verdict outputs
  output logic                                        verdict0_valid,
  input  logic                                        verdict0_ready,
  output logic [23:0]                                 verdict0_data,
  output logic                                        verdict1_valid,
  input  logic                                        verdict1_ready,
  output logic [23:0]                                 verdict1_data,

  // status
  output logic                                        outputs_empty,
  output logic [1:0]                                  count_bypass,
  output logic [1:0]                                  count_lost
);

  localparam int VERDICT_BITS = 22;
  localparam int ENTRY_BITS = VERDICT_BITS + 3;
  localparam int FIFO_BITS = TAG_BITS + 1;

  logic [PARTITIONS-1:0]                        fifo_ready;
  logic [PARTITIONS-1:0][FIFO_BITS-1:0]         fifo_head;
  logic [PARTITIONS-1:0]                        queue_ready;
  logic [PARTITIONS-1:0][PART_VERDICT_BITS-1:0] queue_head;
  logic [PARTITIONS-1:0]                        head_table;
  logic [PARTITIONS-1:0]                        head_valid;
  logic [PARTITIONS-1:0][VERDICT_BITS-1:0]      stream_verdict;
  logic [PARTITIONS-1:0]                        pop;
  logic [PARTITIONS-1:0]                        queue_pop;

  logic [1:0]                                   space;
  logic [1:0]                                   out_valid;
  logic [1:0][ENTRY_BITS-1:0]                   out_data;
  logic [1:0]                                   out_ready;
  logic [1:0][1:0]                              entry_valid;
  logic [1:0][1:0][ENTRY_BITS-1:0]              entry_data;
  logic [1:0]                                   sent;
  logic [1:0][ENTRY_BITS-1:0]                   sent_data;
  logic [1:0][PARTITIONS-1:0]                   bound;
  logic [1:0][PARTITIONS-1:0]                   eligible;
  logic [1:0][PARTITIONS-1:0]                   priority_mask;
  logic [1:0][PARTITIONS-1:0]                   grant;
  logic [1:0][ENTRY_BITS-1:0]                   write_data;

  logic [PARTITIONS-1:0] first0;
  logic [PARTITIONS-1:0] bound_first0;
  logic [PARTITIONS-1:0] first1;
  logic [PARTITIONS-1:0] second1;
  logic                  fallback0;
  logic [1:0]            sent_bypass;
  logic [1:0]            sent_lost;

  // one stream per partition: its tags in order, and its table verdicts
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_stream
    tag_fifo #(
      .DEPTH        (TAG_DEPTH),
      .POINTER_BITS ($clog2(TAG_DEPTH)),
      .WIDTH        (FIFO_BITS)
    ) u_tag_fifo (
      .clk_core    (clk_core),
      .reset       (reset),
      .write0      (push_valid[0] & (push_partition[0] == 3'(p))),
      .write0_data ({push_bypass, push_tag[0]}),
      .write1      (push_valid[1] & (push_partition[1] == 3'(p))),
      .write1_data ({push_bypass, push_tag[1]}),
      .read        (pop[p]),
      .not_empty   (fifo_ready[p]),
      .head_data   (fifo_head[p])
    );

    return_queue #(
      .DEPTH        (VERDICT_RETURN_DEPTH),
      .POINTER_BITS ($clog2(VERDICT_RETURN_DEPTH)),
      .WIDTH        (PART_VERDICT_BITS)
    ) u_return_queue (
      .clk_core   (clk_core),
      .reset      (reset),
      .flush      (flush),
      .write      (return_valid[p] & clamp_open),
      .write_data (return_data[p]),
      .read       (queue_pop[p]),
      .not_empty  (queue_ready[p]),
      .head_data  (queue_head[p])
    );

    // a table tag waits for its partition's verdict unless the partition was lost; bypass tags are
    // answered at once
    assign head_table[p] = ~fifo_head[p][TAG_BITS] & ~answer_lost[p];
    assign head_valid[p] = fifo_ready[p] & (~head_table[p] | queue_ready[p]);
    assign stream_verdict[p] = {~fifo_head[p][TAG_BITS] & answer_lost[p],
                                head_table[p] & queue_head[p][4],
                                head_table[p] ? queue_head[p][3:0] : VERDICT_BYPASS,
                                fifo_head[p][TAG_BITS-1:0]};

    always_ff @(posedge clk_core) begin
      if (reset) begin
        answer_lost[p] <= 1'b0;
      end else begin
        answer_lost[p] <= flush | (answer_lost[p] & fifo_ready[p]);
      end
    end
  end

  // streams with a verdict in an output buffer stay on that output
  for (genvar output_index = 0; output_index < 2; output_index++) begin : g_bound
    for (genvar p = 0; p < PARTITIONS; p++) begin : g_partition
      assign bound[output_index][p] = (entry_valid[output_index][0] & (entry_data[output_index][0][ENTRY_BITS-1:VERDICT_BITS] == 3'(p)))
                                    | (entry_valid[output_index][1] & (entry_data[output_index][1][ENTRY_BITS-1:VERDICT_BITS] == 3'(p)));
    end
  end

  assign eligible[0] = head_valid & ~bound[1] & {PARTITIONS{space[0]}};
  assign eligible[1] = head_valid & ~bound[0] & {PARTITIONS{space[1]}};

  // output 0 takes the round-robin choice, but turns to a stream bound to it when its choice is
  // output 1's only candidate. Output 1 then takes its own choice, or its next one when that is
  // output 0's.
  round_robin_arbiter #(
    .WIDTH (PARTITIONS)
  ) u_first0 (
    .request       (eligible[0]),
    .priority_mask (priority_mask[0]),
    .grant         (first0)
  );

  round_robin_arbiter #(
    .WIDTH (PARTITIONS)
  ) u_bound_first0 (
    .request       (eligible[0] & bound[0]),
    .priority_mask (priority_mask[0]),
    .grant         (bound_first0)
  );

  round_robin_arbiter #(
    .WIDTH (PARTITIONS)
  ) u_first1 (
    .request       (eligible[1]),
    .priority_mask (priority_mask[1]),
    .grant         (first1)
  );

  round_robin_arbiter #(
    .WIDTH (PARTITIONS)
  ) u_second1 (
    .request       (eligible[1] & ~first1),
    .priority_mask (priority_mask[1]),
    .grant         (second1)
  );

  assign fallback0 = (|(first0 & ~bound[0])) & ~(|(eligible[1] & ~first0)) & (|(eligible[0] & bound[0]));
  assign grant[0] = fallback0 ? bound_first0 : first0;
  assign grant[1] = (|(first1 & grant[0])) ? second1 : first1;

  assign pop = grant[0] | grant[1];
  assign queue_pop = pop & head_table;

  always_ff @(posedge clk_core) begin
    for (int output_index = 0; output_index < 2; output_index++) begin
      if (reset) begin
        priority_mask[output_index] <= '1;
      end else if (|grant[output_index]) begin
        priority_mask[output_index] <= ~(grant[output_index] | (grant[output_index] - PARTITIONS'(1)));
      end
    end
  end

  // selected verdict and its stream
  for (genvar output_index = 0; output_index < 2; output_index++) begin : g_select
    always_comb begin
      write_data[output_index] = '0;
      for (int p = 0; p < PARTITIONS; p++) begin
        if (grant[output_index][p]) begin
          write_data[output_index] = write_data[output_index] | {3'(p), stream_verdict[p]};
        end
      end
    end
  end

  assign out_ready = {verdict1_ready, verdict0_ready};

  for (genvar output_index = 0; output_index < 2; output_index++) begin : g_output
    output_buffer #(
      .WIDTH (ENTRY_BITS)
    ) u_output_buffer (
      .clk_core    (clk_core),
      .reset       (reset),
      .write       (|grant[output_index]),
      .write_data  (write_data[output_index]),
      .space       (space[output_index]),
      .out_valid   (out_valid[output_index]),
      .out_data    (out_data[output_index]),
      .out_ready   (out_ready[output_index]),
      .entry_valid (entry_valid[output_index]),
      .entry_data  (entry_data[output_index]),
      .sent        (sent[output_index]),
      .sent_data   (sent_data[output_index])
    );
  end

  assign outputs_empty = ~(|out_valid);
  assign verdict0_valid = out_valid[0];
  assign verdict0_data = {2'b00, out_data[0][VERDICT_BITS-1:0]};
  assign verdict1_valid = out_valid[1];
  assign verdict1_data = {2'b00, out_data[1][VERDICT_BITS-1:0]};

  // pops, credits and counter events
  assign sent_bypass[0] = sent[0] & (sent_data[0][19:16] == VERDICT_BYPASS);
  assign sent_bypass[1] = sent[1] & (sent_data[1][19:16] == VERDICT_BYPASS);
  assign sent_lost[0] = sent[0] & sent_data[0][21];
  assign sent_lost[1] = sent[1] & sent_data[1][21];

  always_ff @(posedge clk_core) begin
    if (reset) begin
      tag_pop <= '0;
      credit_pulse <= '0;
      count_bypass <= '0;
      count_lost <= '0;
    end else begin
      tag_pop <= pop;
      credit_pulse <= queue_pop;
      count_bypass <= 2'(sent_bypass[0]) + 2'(sent_bypass[1]);
      count_lost <= 2'(sent_lost[0]) + 2'(sent_lost[1]);
    end
  end

endmodule

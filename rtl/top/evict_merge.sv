module evict_merge
  import conntrack_pkg::*;
#(
  parameter int PATH_GROUPS = 7
) (
  input  logic                                      clk_core,
  input  logic                                      reset,
  input  logic                                      clamp_open,
  input  logic                                      flush,

  // records at each path's end
  input  logic [PARTITIONS-1:0]                     record_valid,
  input  logic [PARTITIONS-1:0][PART_EVICT_BITS-1:0] record_data,
  output logic [PARTITIONS-1:0]                     credit_pulse,

  // path status by group, one cycle old
  input  logic [PATH_GROUPS-1:0]                    path_empty,
  output logic                                      evict_empty,

  // eviction output
  output logic                                      evict_valid,
  input  logic                                      evict_ready,
  output logic [127:0]                              evict_data,
  output logic                                      count_evicted
);

  logic                                       reset_q;
  logic                                       clamp_q;
  logic                                       flush_q;
  logic [PARTITIONS-1:0]                      queue_ready;
  logic [PARTITIONS-1:0][PART_EVICT_BITS-1:0] queue_head;
  logic [PARTITIONS-1:0]                      choice;
  logic [PARTITIONS-1:0]                      grant;
  logic [PARTITIONS-1:0]                      priority_mask;
  logic [PART_EVICT_BITS-1:0]                 selected;
  logic [2:0]                                 selected_partition;
  logic                                       space;
  logic                                       sent;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]                                 entry_valid;
  logic [1:0][127:0]                          entry_data;
  logic [127:0]                               sent_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // control copies beside the east edge, kept apart from equal ones
  (* keep *)
  always_ff @(posedge clk_core) begin
    reset_q <= reset;
    clamp_q <= clamp_open;
    flush_q <= flush;
  end

  // the queues keep their read multiplexer, which selects from two entries
  // and is driven by a grant from registers, since a head register would add
  // a full record of flops to each
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_queue
    return_queue #(
      .DEPTH         (EVICT_RETURN_DEPTH),
      .POINTER_BITS  (2),
      .WIDTH         (PART_EVICT_BITS),
      .HEAD_REGISTER (1'b0)
    ) u_return_queue (
      .clk_core   (clk_core),
      .reset      (reset_q),
      .flush      (flush_q),
      .write      (record_valid[p] & clamp_q),
      .write_data (record_data[p]),
      .read       (grant[p]),
      .not_empty  (queue_ready[p]),
      .head_data  (queue_head[p])
    );
  end

  // the choice and the space in the output buffer come from registers, so
  // evict_ready reaches only the buffer's read pointer.
  round_robin_arbiter #(
    .WIDTH (PARTITIONS)
  ) u_arbiter (
    .request       (queue_ready),
    .priority_mask (priority_mask),
    .grant         (choice)
  );

  assign grant = choice & {PARTITIONS{space}};

  always_ff @(posedge clk_core) begin
    if (reset_q) begin
      priority_mask <= '1;
    end else if (|grant) begin
      priority_mask <= ~(grant | (grant - PARTITIONS'(1)));
    end
  end

  always_comb begin
    selected = '0;
    selected_partition = '0;
    for (int p = 0; p < PARTITIONS; p++) begin
      if (choice[p]) begin
        selected = selected | queue_head[p];
        selected_partition = selected_partition | 3'(p);
      end
    end
  end

  // output buffer, with the partition field between the signature and the set
  output_buffer #(
    .WIDTH (128)
  ) u_output_buffer (
    .clk_core    (clk_core),
    .reset       (reset_q),
    .write       (|grant),
    .write_data  ({selected[PART_EVICT_BITS-1:SIG_BITS], selected_partition, selected[SIG_BITS-1:0]}),
    .space       (space),
    .out_valid   (evict_valid),
    .out_data    (evict_data),
    .out_ready   (evict_ready),
    .entry_valid (entry_valid),
    .entry_data  (entry_data),
    .sent        (sent),
    .sent_data   (sent_data)
  );

  always_ff @(posedge clk_core) begin
    if (reset_q) begin
      credit_pulse <= '0;
      evict_empty <= 1'b0;
      count_evicted <= 1'b0;
    end else begin
      credit_pulse <= grant;
      evict_empty <= ~(|queue_ready) & (&path_empty);
      count_evicted <= sent;
    end
  end

endmodule

module dispatch_unit
  import conntrack_pkg::*;
(
  input  logic                              clk_core,
  input  logic                              reset,
  input  logic                              dispatch_enable,
  input  logic                              bypass_enable,
  input  logic                              clamp_open,

  // hashed pair
  input  logic [1:0]                        pair_valid,
  input  logic [1:0][2:0]                   pair_partition,
  input  logic [1:0][REQ_BITS-1:0]          pair_request,
  input  logic [1:0][TAG_BITS-1:0]          pair_tag,
  output logic                              pair_take,

  // returns from partitions and merge
  input  logic [PARTITIONS-1:0]             credit_return,
  input  logic [PARTITIONS-1:0]             tag_pop,
  input  logic [PARTITIONS-1:0]             answer_lost,

  // broadcast lanes, one copy for each half of the strip
  output logic [PARTITIONS-1:0][1:0]        lane_select,
  output logic [1:0]                        lane_park_west,
  output logic [1:0]                        lane_park_east,
  output logic [1:0][REQ_BITS-1:0]          lane_request_west,
  output logic [1:0][REQ_BITS-1:0]          lane_request_east,
  output logic [PARTITIONS-1:0]             release_parked,

  // tags to the merge
  output logic [1:0]                        push_valid,
  output logic [1:0][2:0]                   push_partition,
  output logic [1:0][TAG_BITS-1:0]          push_tag,
  output logic                              push_bypass,

  // drain status
  input  logic                              evict_empty,
  output logic                              tags_empty,
  output logic                              datapath_empty
);

  localparam int CREDIT_BITS = 4;
  localparam int TAG_COUNT_BITS = $clog2(TAG_DEPTH + 1);

  logic [PARTITIONS-1:0][CREDIT_BITS-1:0]    credit;
  logic [PARTITIONS-1:0][TAG_COUNT_BITS-1:0] tag_count;
  logic [PARTITIONS-1:0]                     parked;
  logic                                      credits_loaded;

  logic [1:0][PARTITIONS-1:0] target;
  logic [PARTITIONS-1:0]      target_both;
  logic [PARTITIONS-1:0]      target_any;
  logic [PARTITIONS-1:0]      credit_some;
  logic [PARTITIONS-1:0]      credit_single;
  logic [PARTITIONS-1:0]      tag_room_one;
  logic [PARTITIONS-1:0]      tag_room_two;
  logic [PARTITIONS-1:0]      table_fit;
  logic [PARTITIONS-1:0]      bypass_fit;
  logic                       table_mode;
  logic                       table_take;
  logic                       pair_present;
  logic [1:0]                 park;
  logic [1:0][PARTITIONS-1:0] send;
  logic [PARTITIONS-1:0]      park_into;
  logic [PARTITIONS-1:0]      release_now;
  logic [1:0][PARTITIONS-1:0] push;

  // targets of the pair
  for (genvar lane = 0; lane < 2; lane++) begin : g_target
    for (genvar p = 0; p < PARTITIONS; p++) begin : g_partition
      assign target[lane][p] = pair_valid[lane] & (pair_partition[lane] == 3'(p));
    end
  end

  assign target_both = target[0] & target[1];
  assign target_any = target[0] | target[1];

  // room per partition
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_room
    assign credit_some[p] = credit[p] != '0;
    assign credit_single[p] = credit[p] == CREDIT_BITS'(1);
    assign tag_room_one[p] = tag_count[p] < TAG_COUNT_BITS'(TAG_DEPTH);
    assign tag_room_two[p] = tag_count[p] < TAG_COUNT_BITS'(TAG_DEPTH - 1);
  end

  // a descriptor without credit parks in its partition's skid buffer. The pair moves only as a
  // whole, so it waits for a free skid buffer, a tag slot, and the end of lost-tag answers.
  assign table_fit = ~target_any | (~parked & ~answer_lost & ((target_both & tag_room_two & credit_some) | (~target_both & tag_room_one)));
  assign bypass_fit = ~target_any | (target_both & tag_room_two) | (~target_both & tag_room_one);

  assign table_mode = dispatch_enable & credits_loaded;
  assign pair_take = bypass_enable ? (&bypass_fit) : (table_mode & (&table_fit));
  assign table_take = pair_take & ~bypass_enable;

  // park or send
  assign park[0] = |(target[0] & ~credit_some);
  assign park[1] = |(target[1] & ((target[0] & credit_single) | (~target[0] & ~credit_some)));

  for (genvar lane = 0; lane < 2; lane++) begin : g_send
    assign send[lane] = {PARTITIONS{table_take & ~park[lane]}} & target[lane];
    assign push[lane] = {PARTITIONS{pair_take}} & target[lane];
  end

  assign park_into = {PARTITIONS{table_take}} & ((target[0] & {PARTITIONS{park[0]}}) | (target[1] & {PARTITIONS{park[1]}}));

  // a parked descriptor goes as soon as its partition has a credit, from the distribution register
  // beside the partition, so it needs no broadcast lane and never waits behind new pairs
  assign release_now = parked & credit_some;

  // credits, skid buffers and tag counts
  always_ff @(posedge clk_core) begin
    if (reset) begin
      credits_loaded <= 1'b0;
    end else begin
      credits_loaded <= clamp_open;
    end
  end

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_state
    always_ff @(posedge clk_core) begin
      if (reset || !clamp_open) begin
        credit[p] <= '0;
      end else if (!credits_loaded) begin
        credit[p] <= CREDIT_BITS'(REQ_DEPTH);
      end else begin
        credit[p] <= credit[p] + CREDIT_BITS'(credit_return[p]) - CREDIT_BITS'(send[0][p]) - CREDIT_BITS'(send[1][p]) - CREDIT_BITS'(release_now[p]);
      end
    end

    always_ff @(posedge clk_core) begin
      if (reset || !clamp_open) begin
        parked[p] <= 1'b0;
      end else begin
        parked[p] <= (parked[p] & ~release_now[p]) | park_into[p];
      end
    end

    always_ff @(posedge clk_core) begin
      if (reset) begin
        tag_count[p] <= '0;
      end else begin
        tag_count[p] <= tag_count[p] + TAG_COUNT_BITS'(push[0][p]) + TAG_COUNT_BITS'(push[1][p]) - TAG_COUNT_BITS'(tag_pop[p]);
      end
    end
  end

  // lane and push registers
  always_ff @(posedge clk_core) begin
    if (reset) begin
      release_parked <= '0;
      push_valid <= '0;
    end else begin
      release_parked <= release_now;
      push_valid <= {2{pair_take}} & pair_valid;
    end
  end

  // one select register per partition and lane, so that each distribution register's capture
  // enable and clock gate load a register beside the partition, not a compare at the centre
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_select
    (* keep *)
    always_ff @(posedge clk_core) begin
      if (reset) begin
        lane_select[p] <= '0;
      end else begin
        lane_select[p] <= {table_take & target[1][p], table_take & target[0][p]};
      end
    end
  end

  // the lane and push data load with every valid pair, taken or not, so that their clock gates are
  // enabled from the pair register. Only the valid bits follow the decision.
  assign pair_present = |pair_valid;

  // the lane registers are held twice, one copy in the middle of each half of the strip, so that
  // no lane runs from the centre to an end. Synthesis must keep the equal copies apart.
  (* keep *)
  always_ff @(posedge clk_core) begin
    if (pair_present) begin
      lane_park_west <= park;
      lane_request_west <= pair_request;
    end
  end

  (* keep *)
  always_ff @(posedge clk_core) begin
    if (pair_present) begin
      lane_park_east <= park;
      lane_request_east <= pair_request;
    end
  end

  always_ff @(posedge clk_core) begin
    if (pair_present) begin
      push_partition <= pair_partition;
      push_tag <= pair_tag;
      push_bypass <= bypass_enable;
    end
  end

  assign tags_empty = tag_count == '0;

  // every descriptor from dispatch to its verdict holds a counted tag, so zero counts cover the
  // skid buffers, lanes, distribution registers, tag fifos and return queues
  always_ff @(posedge clk_core) begin
    if (reset) begin
      datapath_empty <= 1'b0;
    end else begin
      datapath_empty <= tags_empty & evict_empty;
    end
  end

endmodule

module partition_select
  import conntrack_pkg::*;
  import partition_pkg::*;
#(
  parameter int WAYS = 8
) (
  input  logic                clk,
  input  logic                test_enable,
  input  logic                load,

  // read registers beside the macros
  input  entry_t [WAYS-1:0]   read_entry,
  input  logic [WAYS-1:0]     read_match,

  // stage 2
  input  decoded_request_t    request,
  input  logic [WAYS-1:0]     way_a,
  input  logic                connection_a,
  input  logic                bucket_a,
  input  logic [WAYS-1:0]     way_z,
  input  logic                match_z,
  input  logic                count_zero,
  input  logic [31:0]         count_read,

  // A is the segment read two cycles earlier, Z the one before it
  input  entry_t              entry_a,
  input  logic                age_reset_a,
  input  logic [31:0]         count_a,
  input  entry_t              entry_z,

  output selection_t          selection,
  output logic                supersedes
);

  logic [WAYS-1:0]     base_valid;
  logic [7:0]          base_age [WAYS];
  logic [WAYS-1:0]     base_match;
  logic [WAYS-1:0]     others;
  logic [WAYS-1:0]     hit_vector;
  logic                hit_other;
  logic [WAYS-1:0]     invalid_other;
  logic                has_invalid_other;
  logic [WAYS-1:0]     first_invalid_other;
  logic [WAYS-1:0]     first_invalid_deleted;
  logic [WAYS-1:0]     older [WAYS];
  logic [WAYS-1:0]     nonzero_age;
  logic [WAYS-1:0]     oldest_all;
  logic [WAYS-1:0]     oldest_other;
  logic [WAYS-1:0]     victim_other;
  logic                victim_a_deleted;
  logic                victim_a_kept;
  logic                victim_a_reset;
  logic                victim_a;
  logic                hit_a;
  logic                use_a;
  logic                use_z;
  logic [WAYS-1:0]     select_other;
  entry_t              tree;
  entry_t              other_entry;
  logic [WAY_BITS-1:0] index_a;
  logic [WAY_BITS-1:0] index_other;
  logic [31:0]         window_a;
  logic [31:0]         window_other;
  selection_t          next;
  logic                stage_clk;

  function automatic logic [WAYS-1:0] lowest(logic [WAYS-1:0] vector);
    logic [WAYS-1:0] result;
    logic            found;
    result = '0;
    found = 1'b0;
    for (int w = 0; w < WAYS; w++) begin
      if (vector[w] & ~found) begin
        result[w] = 1'b1;
        found = 1'b1;
      end
    end
    return result;
  endfunction

  function automatic logic [WAY_BITS-1:0] index_of(logic [WAYS-1:0] one_hot);
    logic [WAY_BITS-1:0] result;
    result = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (one_hot[w]) begin
        result = result | WAY_BITS'(w);
      end
    end
    return result;
  endfunction

  // largest window for the scale
  function automatic logic [31:0] window_of(logic [3:0] scale);
    return {16'h0000, 16'hFFFF} << scale;
  endfunction

  // the entry's two spare bits are not read
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic sender_entry_t sender_view(entry_t entry, logic side);
  /* verilator lint_on UNUSEDSIGNAL */
    sender_entry_t result;
    result.valid = entry.valid;
    result.state = entry.state;
    result.age = entry.age;
    result.signature = entry.signature;
    result.next_sender = side ? entry.next_seq_higher : entry.next_seq_lower;
    result.next_receiver = side ? entry.next_seq_lower : entry.next_seq_higher;
    result.wscale_sender = side ? entry.wscale_higher : entry.wscale_lower;
    result.wscale_receiver = side ? entry.wscale_lower : entry.wscale_higher;
    result.sender_is_initiator = entry.initiator == side;
    return result;
  endfunction

  // read registers with Z applied
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      base_valid[w] = way_z[w] ? entry_z.valid : read_entry[w].valid;
      base_age[w] = way_z[w] ? entry_z.age : read_entry[w].age;
      base_match[w] = way_z[w] ? match_z : read_match[w];
      nonzero_age[w] = base_age[w] != 8'd0;
    end
  end

  assign others = ~way_a;

  // hit among the ways that A does not write
  assign hit_vector = base_match & others;
  assign hit_other = |hit_vector;

  // invalid ways
  assign invalid_other = ~base_valid & others;
  assign has_invalid_other = |invalid_other;
  assign first_invalid_other = lowest(invalid_other);
  assign first_invalid_deleted = lowest(invalid_other | way_a);

  // highest age, lowest index among equals
  always_comb begin
    for (int i = 0; i < WAYS; i++) begin
      for (int j = 0; j < WAYS; j++) begin
        older[i][j] = base_age[i] > base_age[j];
      end
    end
    for (int i = 0; i < WAYS; i++) begin
      oldest_all[i] = 1'b1;
      oldest_other[i] = others[i];
      for (int j = 0; j < WAYS; j++) begin
        if (j < i) begin
          oldest_all[i] = oldest_all[i] & older[i][j];
          oldest_other[i] = oldest_other[i] & (~others[j] | older[i][j]);
        end else if (j > i) begin
          oldest_all[i] = oldest_all[i] & ~older[j][i];
          oldest_other[i] = oldest_other[i] & (~others[j] | ~older[j][i]);
        end
      end
    end
  end

  assign victim_other = has_invalid_other ? first_invalid_other : oldest_other;

  // victim is A's way, for A deleting, keeping or resetting the age
  assign victim_a_deleted = |(way_a & first_invalid_deleted);
  assign victim_a_kept = ~has_invalid_other & |(way_a & oldest_all);
  assign victim_a_reset = ~has_invalid_other & way_a[0] & ~|(nonzero_age & others);

  // A's check result arrives late and enters only here, to keep the two-cycle loop short
  assign hit_a = connection_a & entry_a.valid;
  assign victim_a = entry_a.valid ? (age_reset_a ? victim_a_reset : victim_a_kept) : victim_a_deleted;
  assign use_a = hit_a | (~hit_other & request.segment_class.syn & victim_a);

  // pairwise merge of the other ways
  assign select_other = hit_other ? hit_vector : victim_other;
  assign use_z = |(select_other & way_z);

  always_comb begin
    tree = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (select_other[w] & ~way_z[w]) begin
        tree = tree | read_entry[w];
      end
    end
  end

  assign other_entry = use_z ? entry_z : tree;
  assign index_a = index_of(way_a);
  assign index_other = index_of(select_other);
  assign window_a = window_of(request.side ? entry_a.wscale_lower : entry_a.wscale_higher);
  assign window_other = window_of(request.side ? other_entry.wscale_lower : other_entry.wscale_higher);

  always_comb begin
    next.request = request;
    next.entry = use_a ? sender_view(entry_a, request.side) : sender_view(other_entry, request.side);
    next.window = use_a ? window_a : window_other;
    next.hit = hit_a | hit_other;
    next.write = hit_a | hit_other | request.segment_class.syn;
    next.way = use_a ? index_a : index_other;
    next.count_zero = count_zero;
    next.count = count_zero ? 32'd0 : (bucket_a ? count_a : count_read);
  end

  clock_gate u_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_enable),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    selection <= next;
    supersedes <= use_a;
  end

endmodule

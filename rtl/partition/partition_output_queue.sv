module partition_output_queue #(
  parameter int WIDTH = 5,
  parameter int DEPTH = 4,
  parameter int CREDITS = 6,
  parameter bit GATED = 1'b0
) (
  input  logic             clk,
  input  logic             reset,
  // read only when GATED is set
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             test_enable,
  /* verilator lint_on UNUSEDSIGNAL */

  // slots are reserved as a request enters the pipeline
  input  logic             reserve,
  output logic             slot_available,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             release_slot,

  input  logic             credit,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  output logic             empty
);

  localparam int POINTER_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int CREDIT_BITS = $clog2(CREDITS + 1);

  logic [WIDTH-1:0]        stored [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   fill;
  logic [COUNT_BITS-1:0]   slots;
  logic [CREDIT_BITS-1:0]  credits;
  logic                    waiting;
  logic                    send;
  logic                    enqueue;
  logic                    dequeue;
  logic [WIDTH-1:0]        send_data;

  // the oldest waiting entry goes first, a new one passes straight through an empty queue
  assign waiting = fill != '0;
  assign send = (credits != '0) & (waiting | push);
  assign send_data = waiting ? stored[read_pointer] : push_data;
  assign enqueue = push & (waiting | ~send);
  assign dequeue = send & waiting;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             load;
    logic [WIDTH-1:0] entry;

    assign load = enqueue & (write_pointer == POINTER_BITS'(i));
    assign stored[i] = entry;

    if (GATED) begin : g_gated
      logic entry_clk;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (test_enable),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry <= push_data;
      end
    end else begin : g_plain
      always_ff @(posedge clk) begin
        if (load) begin
          entry <= push_data;
        end
      end
    end
  end

  // output register
  if (GATED) begin : g_out_gated
    logic out_clk;

    clock_gate u_out_gate (
      .clk         (clk),
      .enable      (send),
      .test_enable (test_enable),
      .gated_clk   (out_clk)
    );

    always_ff @(posedge out_clk) begin
      out_data <= send_data;
    end
  end else begin : g_out_plain
    always_ff @(posedge clk) begin
      if (send) begin
        out_data <= send_data;
      end
    end
  end

  // pointers, slots and credits
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
      slots <= COUNT_BITS'(DEPTH);
      credits <= CREDIT_BITS'(CREDITS);
      out_valid <= 1'b0;
    end else begin
      if (enqueue) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (dequeue) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      fill <= fill + COUNT_BITS'(enqueue) - COUNT_BITS'(dequeue);
      slots <= slots - COUNT_BITS'(reserve) + COUNT_BITS'(send) + COUNT_BITS'(release_slot);
      credits <= credits - CREDIT_BITS'(send) + CREDIT_BITS'(credit);
      out_valid <= send;
    end
  end

  assign slot_available = slots != '0;
  assign empty = ~waiting & ~out_valid;

endmodule

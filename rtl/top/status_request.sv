module status_request (
  input  logic        clk,
  input  logic        reset,
  input  logic        ignore,

  // from the ahb slave
  input  logic        start,
  input  logic [2:0]  start_select,
  output logic        done,
  output logic        error,
  output logic [31:0] data,

  // handshake to the core
  output logic        request,
  output logic [2:0]  select,
  input  logic        acknowledge,
  input  logic [31:0] hold
);

  logic acknowledge_sync;
  logic busy;
  logic raise;

  sync_cell u_acknowledge_sync (
    .clk (clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  // a read ends with an error once the core is seen in reset
  assign error = busy & ignore;
  assign done  = busy & request & acknowledge_sync & ~ignore;

  // raise only after the last acknowledge has fallen
  assign raise = (start | busy) & ~request & ~acknowledge_sync;

  always_ff @(posedge clk) begin
    if (reset || error || done) begin
      busy    <= 1'b0;
      request <= 1'b0;
    end else begin
      if (start) begin
        busy <= 1'b1;
      end
      if (raise) begin
        request <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      select <= start_select;
    end
  end

  always_ff @(posedge clk) begin
    if (done) begin
      data <= hold;
    end
  end

endmodule

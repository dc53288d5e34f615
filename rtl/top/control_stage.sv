module control_stage (
  input  logic        clk_core,

  // from the west-end sequencer
  input  logic        core_reset,
  input  logic        dispatch_enable,
  input  logic        bypass_enable,
  input  logic        clamp_open,
  input  logic        flush,
  input  logic        trk_clock_enable,
  input  logic        trk_reset_n,

  // copies at the strip's centre
  output logic        core_reset_q,
  output logic        dispatch_enable_q,
  output logic        bypass_enable_q,
  output logic        clamp_open_q,
  output logic        flush_q,
  output logic        trk_clock_enable_q,
  output logic        trk_reset_n_q
);

  always_ff @(posedge clk_core) begin
    core_reset_q       <= core_reset;
    dispatch_enable_q  <= dispatch_enable;
    bypass_enable_q    <= bypass_enable;
    clamp_open_q       <= clamp_open;
    flush_q            <= flush;
    trk_clock_enable_q <= trk_clock_enable;
    trk_reset_n_q      <= trk_reset_n;
  end

endmodule

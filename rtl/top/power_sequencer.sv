module power_sequencer
  import conntrack_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,

  // core copies of the configuration
  input  logic                  enable,
  input  logic                  enable_cleared,
  input  logic                  key_current,

  // regulator and datapath status
  input  logic                  power_good,
  input  logic [PARTITIONS-1:0] partition_idle,
  input  logic                  datapath_empty,

  // controls, registered
  output logic                  regulator_enable,
  output logic                  clock_enable,
  output logic                  partition_reset_n,
  output logic                  clamp_open,
  output logic                  dispatch_enable,
  output logic                  bypass_enable,
  output logic                  flush,

  // status
  output logic [2:0]            state_code,
  output logic                  power_good_sync,
  output logic                  fault,
  output logic                  sequencer_off
);

  typedef enum logic [3:0] {
    OFF        = 4'd0,
    POWER_UP   = 4'd1,
    RESET      = 4'd2,
    CLEAR      = 4'd3,
    ON         = 4'd4,
    DRAIN      = 4'd5,
    ISOLATE    = 4'd8,
    HALT_RESET = 4'd9,
    HALT_CLOCK = 4'd10
  } state_t;

  localparam logic [8:0] POWER_UP_CYCLES = 9'd64;
  localparam logic [8:0] RESET_CYCLES    = 9'd16;
  localparam logic [8:0] CLEAR_CYCLES    = 9'd320;
  localparam logic [8:0] DRAIN_CYCLES    = 9'd8;

  // the clamp, reset and clock controls pass two more registers on their way
  // to the partitions than the regulator enable, so the enable is held three
  // cycles after the clock stops to keep the power-down order at the pins.
  localparam logic [8:0] HALT_CYCLES     = 9'd3;

  state_t                state;
  state_t                state_next;
  logic [8:0]            timer;
  logic [8:0]            timer_next;
  logic                  power_good_previous;
  logic                  power_lost;
  logic                  blocked;
  logic                  drained;
  logic                  stop;
  logic                  open_next;
  logic                  released_next;
  logic                  clocked_next;
  logic                  stopping_next;
  logic [PARTITIONS-1:0] idle_q;
  logic                  empty_q;

  sync_cell u_power_good_sync (
    .clk (clk),
    .d   (power_good),
    .q   (power_good_sync)
  );

  // drain status, west end
  always_ff @(posedge clk) begin
    idle_q  <= partition_idle;
    empty_q <= datapath_empty;
  end

  assign drained = (&idle_q) & empty_q;

  // power-good loss
  always_ff @(posedge clk) begin
    power_good_previous <= power_good_sync;
  end

  assign power_lost = power_good_previous & ~power_good_sync & (state != OFF);

  // a write of ENABLE = 0 stops the domain even when it is set again
  // before the core copy shows it
  assign stop = ~enable | enable_cleared;

  // next state
  always_comb begin
    state_next = state;
    timer_next = timer;
    case (state)
      OFF: begin
        // start only from a regulator that is seen off, so that a power-good
        // left over from the last power-up is never counted as a new one.
        if (enable && key_current && !blocked && !power_good_sync) begin
          state_next = POWER_UP;
          timer_next = POWER_UP_CYCLES - 1'b1;
        end
      end
      POWER_UP: begin
        if (stop) begin
          state_next = ISOLATE;
        end else if (power_good_sync) begin
          if (timer == '0) begin
            state_next = RESET;
            timer_next = RESET_CYCLES - 1'b1;
          end else begin
            timer_next = timer - 1'b1;
          end
        end
      end
      RESET: begin
        if (stop) begin
          state_next = ISOLATE;
        end else if (timer == '0) begin
          state_next = CLEAR;
          timer_next = CLEAR_CYCLES - 1'b1;
        end else begin
          timer_next = timer - 1'b1;
        end
      end
      CLEAR: begin
        if (stop) begin
          state_next = ISOLATE;
        end else if (timer == '0) begin
          state_next = ON;
        end else begin
          timer_next = timer - 1'b1;
        end
      end
      ON: begin
        if (stop) begin
          state_next = DRAIN;
          timer_next = DRAIN_CYCLES - 1'b1;
        end
      end
      DRAIN: begin
        if (timer != '0) begin
          timer_next = timer - 1'b1;
        end else if (drained) begin
          state_next = ISOLATE;
        end
      end
      ISOLATE: begin
        state_next = HALT_RESET;
      end
      HALT_RESET: begin
        state_next = HALT_CLOCK;
        timer_next = HALT_CYCLES - 1'b1;
      end
      HALT_CLOCK: begin
        if (timer == '0) begin
          state_next = OFF;
        end else begin
          timer_next = timer - 1'b1;
        end
      end
      default: begin
        state_next = OFF;
      end
    endcase
    if (power_lost) begin
      state_next = ISOLATE;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= OFF;
      timer <= '0;
    end else begin
      state <= state_next;
      timer <= timer_next;
    end
  end

  // controls are registered from the next state, and in the power-down steps a control can only
  // turn off, so an abort before ON never starts a clock or releases the partition reset
  assign open_next     = (state_next == ON) | (state_next == DRAIN);
  assign released_next = open_next | (state_next == CLEAR);
  assign clocked_next  = released_next | (state_next == RESET);
  assign stopping_next = (state_next == ISOLATE) | (state_next == HALT_RESET);

  always_ff @(posedge clk) begin
    if (reset) begin
      regulator_enable  <= 1'b0;
      clock_enable      <= 1'b0;
      partition_reset_n <= 1'b0;
      clamp_open        <= 1'b0;
      dispatch_enable   <= 1'b0;
      bypass_enable     <= 1'b1;
      flush             <= 1'b0;
    end else begin
      regulator_enable  <= state_next != OFF;
      clock_enable      <= clocked_next | (stopping_next & clock_enable);
      partition_reset_n <= released_next | ((state_next == ISOLATE) & partition_reset_n);
      clamp_open        <= open_next;
      dispatch_enable   <= state_next == ON;
      bypass_enable     <= ~open_next;
      flush             <= power_lost;
    end
  end

  // fault blocks a restart until ENABLE has been cleared
  always_ff @(posedge clk) begin
    if (reset) begin
      blocked <= 1'b0;
    end else if (power_lost) begin
      blocked <= 1'b1;
    end else if (stop) begin
      blocked <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fault <= 1'b0;
    end else if (power_lost) begin
      fault <= 1'b1;
    end else if (state == OFF && state_next == POWER_UP) begin
      fault <= 1'b0;
    end
  end

  assign state_code    = state[3] ? 3'd5 : state[2:0];
  assign sequencer_off = state == OFF;

endmodule

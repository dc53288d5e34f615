module partition_sweep
  import conntrack_pkg::*;
  import partition_pkg::*;
#(
  parameter int WAYS = 8
) (
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           write_cycle,

  input  logic [SWEEP_INTERVAL_BITS-1:0] cfg_sweep_interval,
  input  logic [7:0]                     cfg_age_limit,

  // ways that a segment writes at the end of this cycle
  input  logic [WAYS-1:0]                segment_write,

  // sets of the segments between their read and their write-back
  input  logic [2:0]                     flight_valid,
  input  logic [SET_BITS-1:0]            flight_set [3],

  // read registers
  input  logic [WAYS-1:0]                entry_valid,
  input  logic [WAYS-1:0][7:0]           entry_age,

  output logic                           clearing,
  output logic [SET_BITS-1:0]            position_set,
  output logic [WAYS-1:0]                sweep_read,
  output logic [WAYS-1:0]                sweep_capture,
  output logic [WAYS-1:0]                sweep_write,
  output logic [7:0]                     age_next,
  output logic                           valid_next,

  output logic                           mark,
  output logic [BUCKET_BITS-1:0]         mark_bucket
);

  // failed attempts before an entry is skipped until the next pass
  localparam int SKIP_ATTEMPTS = 16;

  typedef enum logic [1:0] {
    STAGE_IDLE,
    STAGE_READ,
    STAGE_DECIDE
  } stage_t;

  logic [WAY_BITS-1:0]            position_way;
  logic [WAYS-1:0]                way_select;
  logic [SWEEP_INTERVAL_BITS-1:0] timer;
  logic [SWEEP_INTERVAL_BITS-1:0] reload;
  logic [1:0]                     tokens;
  logic [3:0]                     failures;
  stage_t                         stage;
  logic                           enabled;
  logic                           tick;
  logic                           port_free;
  logic                           start;
  logic                           set_busy;
  logic                           entry_live;
  logic                           write_now;
  logic                           fail;
  logic                           skip;
  logic                           done;
  logic [7:0]                     age_old;

  assign enabled = cfg_sweep_interval != '0;
  assign way_select = WAYS'(1) << position_way;

  // pacing, intervals below 4 act as 4
  assign reload = (cfg_sweep_interval < SWEEP_INTERVAL_BITS'(4)) ? SWEEP_INTERVAL_BITS'(3) : cfg_sweep_interval - 1'b1;
  assign tick = enabled & (timer == '0);

  // read in a write cycle on a way that no segment writes
  assign port_free = ~|(segment_write & way_select);
  assign start = write_cycle & ~clearing & enabled & (tokens != '0) & (stage == STAGE_IDLE) & port_free;
  assign sweep_read = start ? way_select : '0;
  assign sweep_capture = (stage == STAGE_READ) ? way_select : '0;

  // write back two cycles later unless a segment of the set is in flight or the port is taken
  always_comb begin
    set_busy = ~port_free;
    for (int i = 0; i < 3; i++) begin
      if (flight_valid[i] & (flight_set[i] == position_set)) begin
        set_busy = 1'b1;
      end
    end
  end

  assign entry_live = entry_valid[position_way];
  assign write_now = (stage == STAGE_DECIDE) & entry_live & ~set_busy;
  assign fail = (stage == STAGE_DECIDE) & entry_live & set_busy;
  assign skip = fail & (failures == 4'(SKIP_ATTEMPTS - 1));
  assign done = (stage == STAGE_DECIDE) & ~(fail & ~skip);
  assign sweep_write = write_now ? way_select : '0;

  // age update
  assign age_old = entry_age[position_way];
  assign age_next = (age_old == 8'hFF) ? age_old : age_old + 1'b1;
  assign valid_next = (cfg_age_limit == '0) | (age_next < cfg_age_limit);

  // the sweep marks a bucket as it moves to the set of the same number
  assign mark = done & (position_way == WAY_BITS'(WAYS - 1));
  assign mark_bucket = position_set + 1'b1;

  always_ff @(posedge clk) begin
    if (reset) begin
      clearing <= 1'b1;
      position_set <= '0;
      position_way <= '0;
      timer <= '0;
      tokens <= '0;
      failures <= '0;
      stage <= STAGE_IDLE;
    end else begin
      // clear, one set a cycle
      if (clearing) begin
        position_set <= position_set + 1'b1;
        if (position_set == SET_BITS'(SETS - 1)) begin
          clearing <= 1'b0;
        end
      end

      if (!enabled) begin
        timer <= '0;
      end else if (tick) begin
        timer <= reload;
      end else begin
        timer <= timer - 1'b1;
      end

      if (!enabled) begin
        tokens <= '0;
      end else if (tick & ~done & (tokens != 2'd3)) begin
        tokens <= tokens + 1'b1;
      end else if (~tick & done & (tokens != 2'd0)) begin
        tokens <= tokens - 1'b1;
      end

      case (stage)
        STAGE_IDLE: begin
          if (start) begin
            stage <= STAGE_READ;
          end
        end
        STAGE_READ: begin
          stage <= STAGE_DECIDE;
        end
        default: begin
          stage <= STAGE_IDLE;
        end
      endcase

      if (done) begin
        failures <= '0;
        if (position_way == WAY_BITS'(WAYS - 1)) begin
          position_way <= '0;
          position_set <= position_set + 1'b1;
        end else begin
          position_way <= position_way + 1'b1;
        end
      end else if (fail) begin
        failures <= failures + 1'b1;
      end
    end
  end

endmodule

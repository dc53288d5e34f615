module register_file
  import conntrack_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset,

  // ahb slave
  input  logic                                  write_enable,
  input  logic [3:0]                            register_index,
  input  logic [31:0]                           write_data,
  output logic [31:0]                           read_data,

  // configuration
  output logic                                  enable,
  output logic                                  enable_cleared,
  output logic [63:0]                           hash_key,
  output logic [SWEEP_INTERVAL_BITS-1:0]        sweep_interval,
  output logic [7:0]                            age_limit,
  output logic [31:0]                           alarm_threshold,
  input  logic                                  snapshot,

  // alarms from the core
  input  logic                                  alarm_capture,
  input  logic [PARTITIONS-1:0]                 alarm_hold_pending,
  input  logic [PARTITIONS-1:0][BUCKET_BITS-1:0] alarm_hold_bucket,
  output logic                                  irq_alarm
);

  localparam logic [3:0] INDEX_CTRL            = 4'h0;
  localparam logic [3:0] INDEX_HASH_KEY_LO     = 4'h2;
  localparam logic [3:0] INDEX_HASH_KEY_HI     = 4'h3;
  localparam logic [3:0] INDEX_SWEEP_INTERVAL  = 4'h4;
  localparam logic [3:0] INDEX_AGE_LIMIT       = 4'h5;
  localparam logic [3:0] INDEX_ALARM_THRESHOLD = 4'h6;
  localparam logic [3:0] INDEX_IRQ_ENABLE      = 4'h7;
  localparam logic [3:0] INDEX_ALARM_PENDING   = 4'h8;
  localparam logic [3:0] INDEX_ALARM_BUCKET_LO = 4'h9;
  localparam logic [3:0] INDEX_ALARM_BUCKET_HI = 4'hA;

  logic                                   irq_enable;
  logic [PARTITIONS-1:0]                  alarm_pending;
  logic [PARTITIONS-1:0]                  alarm_pending_next;
  logic [PARTITIONS-1:0]                  alarm_clear;
  logic [PARTITIONS-1:0]                  alarm_set;
  logic                                   irq_enable_next;
  logic [PARTITIONS-1:0][BUCKET_BITS-1:0] alarm_bucket;
  logic [31:0]                            hash_key_low;
  logic [31:0]                            hash_key_high;
  logic [31:0]                            bucket_low;
  logic [31:0]                            bucket_high;

  // read-write registers
  always_ff @(posedge clk) begin
    if (reset) begin
      enable          <= 1'b0;
      hash_key        <= '0;
      sweep_interval  <= '0;
      age_limit       <= '0;
      alarm_threshold <= '0;
      irq_enable      <= 1'b0;
    end else if (write_enable) begin
      case (register_index)
        INDEX_CTRL:            enable                <= write_data[0];
        INDEX_HASH_KEY_LO:     hash_key[31:0]        <= write_data;
        INDEX_HASH_KEY_HI:     hash_key[63:32]       <= write_data;
        INDEX_SWEEP_INTERVAL:  sweep_interval        <= write_data[SWEEP_INTERVAL_BITS-1:0];
        INDEX_AGE_LIMIT:       age_limit             <= write_data[7:0];
        INDEX_ALARM_THRESHOLD: alarm_threshold       <= write_data;
        INDEX_IRQ_ENABLE:      irq_enable            <= write_data[0];
        default:               ;
      endcase
    end
  end

  // a write of ENABLE = 0 is kept until a snapshot carries it, so the core
  // sees the clear even when ENABLE is set again before the next snapshot.
  always_ff @(posedge clk) begin
    if (reset) begin
      enable_cleared <= 1'b0;
    end else if (write_enable && register_index == INDEX_CTRL && !write_data[0]) begin
      enable_cleared <= 1'b1;
    end else if (snapshot) begin
      enable_cleared <= 1'b0;
    end
  end

  // alarm pending, write one to clear; a new alarm wins over the clear
  assign alarm_clear = (write_enable && register_index == INDEX_ALARM_PENDING)
                     ? write_data[PARTITIONS-1:0] : '0;
  assign alarm_set   = alarm_capture ? alarm_hold_pending : '0;
  assign alarm_pending_next = (alarm_pending & ~alarm_clear) | alarm_set;

  always_ff @(posedge clk) begin
    if (reset) begin
      alarm_pending <= '0;
    end else begin
      alarm_pending <= alarm_pending_next;
    end
  end

  for (genvar partition = 0; partition < PARTITIONS; partition++) begin : g_bucket
    always_ff @(posedge clk) begin
      if (reset) begin
        alarm_bucket[partition] <= '0;
      end else if (alarm_set[partition]) begin
        alarm_bucket[partition] <= alarm_hold_bucket[partition];
      end
    end
  end

  // interrupt from the next register values, so it follows them exactly
  assign irq_enable_next = (write_enable && register_index == INDEX_IRQ_ENABLE)
                         ? write_data[0] : irq_enable;

  always_ff @(posedge clk) begin
    if (reset) begin
      irq_alarm <= 1'b0;
    end else begin
      irq_alarm <= (|alarm_pending_next) & irq_enable_next;
    end
  end

  // read mux
  assign hash_key_low  = hash_key[31:0];
  assign hash_key_high = hash_key[63:32];
  assign bucket_low    = alarm_bucket[3:0];
  assign bucket_high   = alarm_bucket[7:4];

  always_comb begin
    case (register_index)
      INDEX_CTRL:            read_data = {31'd0, enable};
      INDEX_HASH_KEY_LO:     read_data = hash_key_low;
      INDEX_HASH_KEY_HI:     read_data = hash_key_high;
      INDEX_SWEEP_INTERVAL:  read_data = 32'(sweep_interval);
      INDEX_AGE_LIMIT:       read_data = 32'(age_limit);
      INDEX_ALARM_THRESHOLD: read_data = alarm_threshold;
      INDEX_IRQ_ENABLE:      read_data = {31'd0, irq_enable};
      INDEX_ALARM_PENDING:   read_data = 32'(alarm_pending);
      INDEX_ALARM_BUCKET_LO: read_data = bucket_low;
      INDEX_ALARM_BUCKET_HI: read_data = bucket_high;
      default:               read_data = '0;
    endcase
  end

endmodule

module domain_control
  import conntrack_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   rst_core_n,
  input  logic                   hclk,
  input  logic                   hresetn,

  // ahb-lite slave
  input  logic                   ahb_hsel,
  input  logic [11:0]            ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  input  logic                   ahb_hready,
  input  logic [31:0]            ahb_hwdata,
  output logic                   ahb_hreadyout,
  output logic                   ahb_hresp,
  output logic [31:0]            ahb_hrdata,
  output logic                   irq_alarm,

  // regulator
  output logic                   pwr_trk_en,
  input  logic                   pwr_trk_good,

  input  logic                   test_mode,

  // core-domain control of the datapath
  output logic                   core_reset,
  output logic                   dispatch_enable,
  output logic                   bypass_enable,
  output logic                   clamp_open,
  output logic                   flush,
  output logic                   trk_clock_enable,
  output logic                   trk_reset_n,

  // configuration copies in the core domain
  output logic [63:0]            hash_key,
  output logic [SWEEP_INTERVAL_BITS-1:0] cfg_sweep_interval,
  output logic [7:0]             cfg_age_limit,
  output logic [31:0]            cfg_alarm_threshold,

  // status from the datapath
  input  logic [PARTITIONS-1:0]  partition_idle,
  input  logic                   datapath_empty,
  input  logic [PARTITIONS-1:0]  alarm_valid,
  input  logic [PARTITIONS-1:0][BUCKET_BITS-1:0] alarm_bucket,
  input  logic [1:0]             count_accepted,
  input  logic [1:0]             count_bypass,
  input  logic [1:0]             count_lost,
  input  logic                   count_evicted
);

endmodule

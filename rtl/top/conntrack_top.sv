module conntrack_top
  import conntrack_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   rst_core_n,
  input  logic                   hclk,
  input  logic                   hresetn,

  // descriptors from the parser
  input  logic                   desc0_valid,
  output logic                   desc0_ready,
  input  logic [DESC_BITS-1:0]   desc0_data,
  input  logic                   desc1_valid,
  output logic                   desc1_ready,
  input  logic [DESC_BITS-1:0]   desc1_data,

  // verdicts to the forwarding block
  output logic                   verdict0_valid,
  input  logic                   verdict0_ready,
  output logic [23:0]            verdict0_data,
  output logic                   verdict1_valid,
  input  logic                   verdict1_ready,
  output logic [23:0]            verdict1_data,

  // evictions to the flow cache
  output logic                   evict_valid,
  input  logic                   evict_ready,
  output logic [127:0]           evict_data,

  // ahb-lite slave
  input  logic                   ahb_hsel,
  input  logic [11:0]            ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  input  logic [2:0]             ahb_hburst,
  input  logic [3:0]             ahb_hprot,
  input  logic                   ahb_hready,
  input  logic [31:0]            ahb_hwdata,
  output logic                   ahb_hreadyout,
  output logic                   ahb_hresp,
  output logic [31:0]            ahb_hrdata,
  output logic                   irq_alarm,

  // regulator of VDD_TRK
  output logic                   pwr_trk_en,
  input  logic                   pwr_trk_good,

  // scan
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

endmodule

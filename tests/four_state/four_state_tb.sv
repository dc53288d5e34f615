`timescale 1ns/1ps

module four_state_tb;

  logic         clk_core = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_core_n;
  logic         hresetn;
  logic         pwr_trk_good;
  logic         desc0_valid;
  logic         desc1_valid;
  logic [223:0] desc0_data;
  logic [223:0] desc1_data;
  logic         verdict0_ready;
  logic         verdict1_ready;
  logic         evict_ready;
  logic         ahb_hsel;
  logic         ahb_hready;
  logic [1:0]   ahb_htrans;
  logic         desc0_ready;
  logic         desc1_ready;
  logic         verdict0_valid;
  logic         verdict1_valid;
  logic [23:0]  verdict0_data;
  logic [23:0]  verdict1_data;
  logic         evict_valid;
  logic [127:0] evict_data;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         irq_alarm;
  logic         pwr_trk_en;
  logic [9:0]   scan_out;

  int           unknown_cycles;
  int           skip_reset;

  always #0.588 clk_core = ~clk_core;
  always #1.25 hclk = ~hclk;

  conntrack_top dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .desc0_valid    (desc0_valid),
    .desc0_ready    (desc0_ready),
    .desc0_data     (desc0_data),
    .desc1_valid    (desc1_valid),
    .desc1_ready    (desc1_ready),
    .desc1_data     (desc1_data),
    .verdict0_valid (verdict0_valid),
    .verdict0_ready (verdict0_ready),
    .verdict0_data  (verdict0_data),
    .verdict1_valid (verdict1_valid),
    .verdict1_ready (verdict1_ready),
    .verdict1_data  (verdict1_data),
    .evict_valid    (evict_valid),
    .evict_ready    (evict_ready),
    .evict_data     (evict_data),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (12'h000),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (1'b0),
    .ahb_hsize      (3'd2),
    .ahb_hburst     (3'd0),
    .ahb_hprot      (4'd0),
    .ahb_hready     (ahb_hready),
    .ahb_hwdata     (32'd0),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .irq_alarm      (irq_alarm),
    .pwr_trk_en     (pwr_trk_en),
    .pwr_trk_good   (pwr_trk_good),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (10'd0),
    .scan_out       (scan_out)
  );

  // control outputs checked for unknowns
  wire [8:0] control = {desc0_ready, desc1_ready, verdict0_valid, verdict1_valid, evict_valid,
                        ahb_hreadyout, ahb_hresp, irq_alarm, pwr_trk_en};

  initial begin
    skip_reset = $test$plusargs("skip_reset");
    rst_core_n = 1'b0;
    hresetn = 1'b0;
    pwr_trk_good = 1'b0;
    desc0_valid = 1'b0;
    desc1_valid = 1'b0;
    desc0_data = 'x;
    desc1_data = 'x;
    verdict0_ready = 1'b1;
    verdict1_ready = 1'b1;
    evict_ready = 1'b1;
    ahb_hsel = 1'b0;
    ahb_hready = 1'b1;
    ahb_htrans = 2'b00;
    unknown_cycles = 0;

    // reset at the minimum lengths, both domains together
    if (skip_reset) begin
      rst_core_n = 1'b1;
      hresetn = 1'b1;
    end
    repeat (16) @(posedge clk_core);
    rst_core_n = 1'b1;
    hresetn = 1'b1;

    // settle through the synchronizers, then watch
    repeat (8) @(posedge clk_core);
    repeat (400) begin
      @(negedge clk_core);
      if ((^control) === 1'bx) begin
        unknown_cycles++;
        if (unknown_cycles <= 4)
          $display("unknown control output at %0t: %b", $time, control);
      end
    end

    if (unknown_cycles == 0)
      $display("FOUR-STATE PASS: no control output unknown in 400 cycles after reset");
    else
      $display("FOUR-STATE FAIL: control outputs unknown in %0d of 400 cycles", unknown_cycles);
    $finish;
  end

endmodule

module ahb_slave (
  input  logic        clk,
  input  logic        reset,

  // ahb-lite; only word transfers exist, so the byte lane bits and the
  // difference between NONSEQ and SEQ are not decoded
  input  logic        ahb_hsel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic        ahb_hready,
  input  logic [31:0] ahb_hwdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // register file
  output logic        write_enable,
  output logic [3:0]  register_index,
  output logic [31:0] write_data,
  input  logic [31:0] register_data,

  // reads of core registers
  input  logic        core_unavailable,
  output logic        core_read_start,
  output logic [2:0]  core_read_select,
  input  logic        core_read_done,
  input  logic        core_read_error,
  input  logic [31:0] core_read_data
);

  localparam logic [2:0] SIZE_WORD = 3'b010;

  logic       transfer;
  logic       word;
  logic       mapped;
  logic [3:0] address_index;
  logic       core_address;
  logic       core_read;
  logic       size_error;
  logic       waiting;
  logic       error_first;
  logic       data_read;
  logic       data_write;
  logic       data_core;

  // address phase
  assign transfer      = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign word          = ahb_hsize == SIZE_WORD;
  assign mapped        = ahb_haddr[11:6] == '0;
  assign address_index = ahb_haddr[5:2];
  assign core_address  = mapped & ((address_index == 4'h1) | (address_index[3:2] == 2'b11));
  assign core_read     = transfer & word & ~ahb_hwrite & core_address;
  assign size_error    = transfer & ~word;

  assign core_read_start  = core_read & ~core_unavailable;
  assign core_read_select = {address_index[3], address_index[1:0]};

  // data phase
  always_ff @(posedge clk) begin
    if (reset) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
      waiting       <= 1'b0;
      error_first   <= 1'b0;
      data_read     <= 1'b0;
      data_write    <= 1'b0;
      data_core     <= 1'b0;
    end else if (waiting) begin
      if (core_read_error) begin
        waiting     <= 1'b0;
        error_first <= 1'b1;
        ahb_hresp   <= 1'b1;
      end else if (core_read_done) begin
        waiting       <= 1'b0;
        data_core     <= 1'b1;
        ahb_hreadyout <= 1'b1;
      end
    end else if (error_first) begin
      error_first   <= 1'b0;
      ahb_hreadyout <= 1'b1;
    end else if (ahb_hready) begin
      data_read     <= transfer & word & ~ahb_hwrite & mapped & ~core_address;
      data_write    <= transfer & word & ahb_hwrite & mapped;
      data_core     <= 1'b0;
      waiting       <= core_read_start;
      error_first   <= size_error | (core_read & core_unavailable);
      ahb_hresp     <= size_error | (core_read & core_unavailable);
      ahb_hreadyout <= ~(size_error | core_read);
    end
  end

  // the index loads in every cycle, so that no port enables it. Only a data phase reads it, and
  // the next address phase loads it at the edge that ends that data phase.
  always_ff @(posedge clk) begin
    register_index <= address_index;
  end

  // writes complete in their data phase
  assign write_enable = data_write;
  assign write_data   = ahb_hwdata;

  assign ahb_hrdata = ({32{data_read}} & register_data) | ({32{data_core}} & core_read_data);

endmodule

`timescale 1ns/1ps

module ahb_master
  import conntrack_tb_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,
  output logic [15:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  input  logic        hready,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  localparam int WAIT_LIMIT = 2000;

  // a '<=' in a task called from an initial block is run as '=' by the
  // simulator, so outputs changed at an edge could reach the slave at that edge.
  localparam realtime DRIVE_DELAY = 0.1ns;

  int  transfers;
  int  hang_count;
  int  protocol_errors;
  bit  abort_request;

  initial begin
    haddr = 0;
    htrans = 0;
    hwrite = 0;
    hsize = 3'd2;
    hburst = 0;
    hprot = 4'b0011;
    hwdata = 0;
    transfers = 0;
    hang_count = 0;
    protocol_errors = 0;
    abort_request = 0;
  end

  // status 0 okay, 1 error, 2 no response, 3 cut by hresetn
  task automatic transfer(input bit write, input bit [15:0] address, input bit [31:0] write_data,
                          input bit [2:0] size, output bit [31:0] read_data, output int status);
    int waited;
    bit error_first;
    status = 0;
    read_data = 0;

    // address phase
    haddr <= address;
    htrans <= 2'b10;
    hwrite <= write;
    hsize <= size;
    waited = 0;
    do begin
      @(posedge hclk);
      waited++;
    end while (!hready && hresetn && waited < WAIT_LIMIT);
    if (!hresetn) begin
      idle();
      status = 3;
      return;
    end
    if (waited >= WAIT_LIMIT) begin
      idle();
      hang_count++;
      status = 2;
      return;
    end

    // data phase
    htrans <= 2'b00;
    hwdata <= write ? write_data : 32'h0;
    waited = 0;
    error_first = 0;
    do begin
      @(posedge hclk);
      waited++;
      if (!hready && hresp)
        error_first = 1;
    end while (!hready && hresetn && waited < WAIT_LIMIT);
    if (!hresetn) begin
      idle();
      status = 3;
      return;
    end
    if (waited >= WAIT_LIMIT) begin
      idle();
      hang_count++;
      status = 2;
      return;
    end
    read_data = hrdata;
    if (hresp) begin
      status = 1;
      if (!error_first)
        protocol_errors++;
    end
    transfers++;
  endtask

  task automatic idle();
    htrans <= 2'b00;
    hwrite <= 0;
  endtask

  // pipelined word transfers
  task automatic pipelined(input int count, input bit write_flag [8], input bit [11:0] address [8],
                           input bit [31:0] write_data [8], output bit [31:0] read_data [8], output int status [8]);
    int next_address;
    int driven;
    int pending;
    int waited;
    bit sampled_ready;
    bit sampled_resp;
    bit [31:0] sampled_data;
    for (int index = 0; index < 8; index++) begin
      read_data[index] = 0;
      status[index] = 2;
    end
    #(DRIVE_DELAY);
    haddr <= address[0];
    htrans <= 2'b10;
    hwrite <= write_flag[0];
    hsize <= 3'd2;
    driven = 0;
    next_address = 1;
    pending = -1;
    waited = 0;
    while (waited < WAIT_LIMIT) begin
      // slave outputs are sampled half a cycle before the edge that takes them
      @(negedge hclk);
      sampled_ready = hready;
      sampled_resp = hresp;
      sampled_data = hrdata;
      @(posedge hclk);
      waited++;
      if (!hresetn)
        break;
      if (!sampled_ready)
        continue;
      waited = 0;
      if (pending >= 0) begin
        read_data[pending] = sampled_data;
        status[pending] = sampled_resp ? 1 : 0;
        transfers++;
      end
      #(DRIVE_DELAY);
      pending = driven;
      if (pending >= 0)
        hwdata <= write_flag[pending] ? write_data[pending] : 32'h0;
      if (next_address < count) begin
        haddr <= address[next_address];
        hwrite <= write_flag[next_address];
        driven = next_address;
        next_address++;
      end
      else begin
        idle();
        driven = -1;
      end
      if (pending < 0)
        break;
    end
    if (waited >= WAIT_LIMIT) begin
      hang_count++;
      idle();
    end
  endtask

  // pipelined transfers to any slave, each with the wait states of its data phase
  task automatic issue(ref ahb_transfer_t slots [$]);
    int presented;
    int pending;
    int waited;
    bit sampled_ready;
    bit sampled_resp;
    bit [31:0] sampled_data;
    bit error_first;
    foreach (slots[index]) begin
      slots[index].read_data = 0;
      slots[index].status = 2;
      slots[index].waits = 0;
    end
    if (slots.size() == 0)
      return;
    #(DRIVE_DELAY);
    present(slots[0]);
    presented = 0;
    pending = -1;
    waited = 0;
    error_first = 0;
    while (waited < WAIT_LIMIT) begin
      @(negedge hclk);
      sampled_ready = hready;
      sampled_resp = hresp;
      sampled_data = hrdata;
      @(posedge hclk);
      if (!hresetn)
        break;
      if (!sampled_ready) begin
        waited++;
        if (pending >= 0) begin
          slots[pending].waits++;
          error_first = sampled_resp;
        end
        continue;
      end
      waited = 0;
      if (pending >= 0) begin
        slots[pending].read_data = sampled_data;
        slots[pending].status = sampled_resp ? 1 : 0;
        if (sampled_resp != error_first)
          protocol_errors++;
        if (!slots[pending].idle)
          transfers++;
      end
      error_first = 0;

      // next address phase
      #(DRIVE_DELAY);
      pending = presented;
      if (pending >= 0)
        hwdata <= slots[pending].write ? slots[pending].write_data : 32'h0;
      if (presented >= 0 && presented + 1 < slots.size()) begin
        presented++;
        present(slots[presented]);
      end
      else begin
        idle();
        presented = -1;
      end
      if (pending < 0)
        break;
    end
    if (waited >= WAIT_LIMIT) begin
      hang_count++;
      idle();
    end
  endtask

  task automatic present(ahb_transfer_t slot);
    haddr <= slot.address;
    htrans <= slot.idle ? 2'b00 : 2'b10;
    hwrite <= slot.write;
    hsize <= slot.size;
  endtask

  task automatic write(input bit [15:0] address, input bit [31:0] value, output int status);
    bit [31:0] unused;
    transfer(1, address, value, 3'd2, unused, status);
  endtask

  task automatic read(input bit [15:0] address, output bit [31:0] value, output int status);
    transfer(0, address, 32'h0, 3'd2, value, status);
  endtask

endmodule

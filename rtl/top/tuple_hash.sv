module tuple_hash (
  input  logic [31:0] src_addr,
  input  logic [31:0] dst_addr,
  input  logic [15:0] src_port,
  input  logic [15:0] dst_port,
  input  logic [63:0] key,
  output logic [2:0]  partition,
  output logic [7:0]  set,
  output logic [39:0] signature,
  output logic        side,
  output logic [7:0]  bucket
);

  logic [47:0] endpoint_a;
  logic [47:0] endpoint_b;
  logic [95:0] canonical;
  logic [95:0] key_first;
  logic [95:0] key_second;
  logic [95:0] round_first;

  // only bits 50:0 of the last round are used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [95:0] round_second;
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic [3:0] substitute_nibble(input logic [3:0] nibble);
    logic [3:0] result;
    case (nibble)
      4'h0: result = 4'hC;
      4'h1: result = 4'h5;
      4'h2: result = 4'h6;
      4'h3: result = 4'hB;
      4'h4: result = 4'h9;
      4'h5: result = 4'h0;
      4'h6: result = 4'hA;
      4'h7: result = 4'hD;
      4'h8: result = 4'h3;
      4'h9: result = 4'hE;
      4'hA: result = 4'hF;
      4'hB: result = 4'h8;
      4'hC: result = 4'h4;
      4'hD: result = 4'h7;
      4'hE: result = 4'h1;
      default: result = 4'h2;
    endcase
    return result;
  endfunction

  function automatic logic [95:0] substitute(input logic [95:0] value);
    logic [95:0] result;
    for (int i = 0; i < 24; i++) begin
      result[4*i +: 4] = substitute_nibble(value[4*i +: 4]);
    end
    return result;
  endfunction

  function automatic logic [95:0] rotate_left(input logic [95:0] value, input int amount);
    return (value << amount) | (value >> (96 - amount));
  endfunction

  function automatic logic [95:0] diffuse(input logic [95:0] value);
    return value ^ rotate_left(value, 17) ^ rotate_left(value, 43);
  endfunction

  // canonical order, higher endpoint in the upper half
  assign endpoint_a = {src_addr, src_port};
  assign endpoint_b = {dst_addr, dst_port};
  assign side = endpoint_a > endpoint_b;
  assign canonical = side ? {endpoint_a, endpoint_b} : {endpoint_b, endpoint_a};

  // two keyed rounds
  assign key_first = {key[31:0], key};
  assign key_second = rotate_left(key_first, 32);
  assign round_first = diffuse(substitute(canonical ^ key_first));
  assign round_second = diffuse(substitute(round_first ^ key_second));

  assign partition = round_second[2:0];
  assign set = round_second[10:3];
  assign signature = round_second[50:11];

  // destination bucket, not keyed
  assign bucket = dst_addr[7:0] ^ dst_addr[15:8] ^ dst_addr[23:16] ^ dst_addr[31:24];

endmodule

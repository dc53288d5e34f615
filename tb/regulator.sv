`timescale 1ns/1ps

module regulator (
  input  logic enable,
  input  logic fault,
  output logic power_good
);

  localparam real STEP_NS = 0.731;

  int rise_steps;
  int fall_steps;
  int count;

  initial begin
    power_good = 0;
    rise_steps = 40;
    fall_steps = 8;
    count = 0;
    forever begin
      #(STEP_NS);
      if (fault) begin
        power_good = 0;
        count = 0;
      end
      else if (enable && !power_good) begin
        count++;
        if (count >= rise_steps) begin
          power_good = 1;
          count = 0;
        end
      end
      else if (!enable && power_good) begin
        count++;
        if (count >= fall_steps) begin
          power_good = 0;
          count = 0;
        end
      end
      else
        count = 0;
    end
  end

endmodule

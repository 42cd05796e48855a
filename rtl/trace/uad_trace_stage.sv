// Two-record holding stage in front of the trace arbiter, with the gap mark of its stream
module uad_trace_stage #(
  parameter int WIDTH = 65
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             gap_event,
  output logic             room,
  output logic             lost,

  output logic             valid,
  output logic [WIDTH-1:0] data,
  output logic             gap,
  input  logic             pop
);

  logic [1:0]             entry_valid;
  logic [1:0][WIDTH-1:0]  entry_data;
  logic [1:0]             entry_gap;
  logic                   carry;

  assign valid = entry_valid[0];
  assign data  = entry_data[0];
  assign gap   = entry_gap[0];
  assign room  = !entry_valid[1];
  assign lost  = push && entry_valid[1] && !pop;

  // A record pushed into a full stage is dropped and marks the next one to arrive. A gap event
  // in the same cycle as a push belongs after the pushed record.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_data  <= '0;
      entry_gap   <= '0;
      carry       <= 1'b0;
    end else if (clear) begin
      entry_valid <= '0;
      entry_gap   <= '0;
      carry       <= 1'b0;
    end else begin
      logic [1:0]            next_valid;
      logic [1:0][WIDTH-1:0] next_data;
      logic [1:0]            next_gap;
      logic                  next_carry;

      next_valid = entry_valid;
      next_data  = entry_data;
      next_gap   = entry_gap;
      next_carry = carry;

      if (pop) begin
        next_valid = {1'b0, entry_valid[1]};
        next_data  = {entry_data[1], entry_data[1]};
        next_gap   = {1'b0, entry_gap[1]};
      end

      if (push) begin
        if (!next_valid[0]) begin
          next_valid[0] = 1'b1;
          next_data[0]  = push_data;
          next_gap[0]   = next_carry;
          next_carry    = 1'b0;
        end else if (!next_valid[1]) begin
          next_valid[1] = 1'b1;
          next_data[1]  = push_data;
          next_gap[1]   = next_carry;
          next_carry    = 1'b0;
        end else begin
          next_carry = 1'b1;
        end
      end

      if (gap_event) next_carry = 1'b1;

      entry_valid <= next_valid;
      entry_data  <= next_data;
      entry_gap   <= next_gap;
      carry       <= next_carry;
    end
  end

endmodule

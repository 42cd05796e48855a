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
  output logic             spare,
  input  logic             pop
);

  // The two slots are used in turn and never shifted, so a pop moves only the head
  // pointer and the slot registers load on their clock enables
  logic [1:0]            slot_valid;
  logic [1:0][WIDTH-1:0] slot_data;
  logic [1:0]            slot_gap;
  logic                  head;
  logic                  tail;
  logic                  carry;
  logic                  full;
  logic                  accept;
  logic                  popped;

  assign full   = &slot_valid;
  assign popped = pop && slot_valid[head];
  assign accept = push && (!full || popped);
  assign valid  = slot_valid[head];
  assign data   = slot_data[head];
  assign gap    = slot_gap[head];
  assign room   = !full;
  assign spare  = full;

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    always_ff @(posedge clk) begin
      if (accept && tail == 1'(slot)) begin
        slot_data[slot] <= push_data;
        slot_gap[slot]  <= carry;
      end
    end
  end

  // A record pushed into a full stage is dropped and marks the next one to arrive. A gap event
  // in the same cycle as a push belongs after the pushed record.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
      head       <= 1'b0;
      tail       <= 1'b0;
      carry      <= 1'b0;
      lost       <= 1'b0;
    end else if (clear) begin
      slot_valid <= '0;
      head       <= 1'b0;
      tail       <= 1'b0;
      carry      <= 1'b0;
      lost       <= 1'b0;
    end else begin
      lost <= push && !accept;

      if (popped) begin
        slot_valid[head] <= 1'b0;
        head             <= !head;
      end

      if (accept) begin
        slot_valid[tail] <= 1'b1;
        tail             <= !tail;
      end

      if (gap_event || (push && !accept)) carry <= 1'b1;
      else if (accept)                    carry <= 1'b0;
    end
  end

endmodule

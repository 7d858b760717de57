// Two-entry skid buffer
module mts_skid #(
  parameter int WIDTH = 8
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    in_valid,
  output logic                    in_ready,
  input  logic [WIDTH-1:0]        in_data,
  output logic                    out_valid,
  input  logic                    out_ready,
  output logic [WIDTH-1:0]        out_data,
  output logic [1:0]              held_valid,
  output logic [1:0][WIDTH-1:0]   held_data
);

  logic             head_valid;
  logic             tail_valid;
  logic [WIDTH-1:0] head_data;
  logic [WIDTH-1:0] tail_data;
  logic             ready_q;
  logic             push;
  logic             pop;
  logic             head_valid_next;
  logic             tail_valid_next;

  // Handshakes
  assign push = in_valid & ready_q;
  assign pop = head_valid & out_ready;

  // Entry occupancy
  assign head_valid_next = (head_valid & ~pop) | tail_valid | push;
  assign tail_valid_next = (tail_valid & ~pop) | (head_valid & ~pop & push);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      tail_valid <= tail_valid_next;
      ready_q <= ~tail_valid_next;
    end
  end

  // Entry data
  // The tail loads the input on every cycle it is empty, so no data enable waits for in_valid.
  always_ff @(posedge clk) begin
    if (~head_valid | pop) begin
      head_data <= tail_valid ? tail_data : in_data;
    end
    if (~tail_valid) begin
      tail_data <= in_data;
    end
  end

  // Outputs
  // Gate ready with the reset, because ready_q clears only at the end of the first reset cycle.
  assign in_ready = ready_q & ~rst;
  assign out_valid = head_valid;
  assign out_data = head_data;
  assign held_valid = {tail_valid, head_valid};
  assign held_data = {tail_data, head_data};

endmodule

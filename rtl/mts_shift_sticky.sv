// Right shift with sticky bit
module mts_shift_sticky #(
  parameter int WIDTH = 20,
  parameter int AMOUNT_W = 8
) (
  input  logic [WIDTH-1:0]    value,
  input  logic [AMOUNT_W-1:0] amount,
  output logic [WIDTH-1:0]    shifted
);

  logic [WIDTH-1:0] kept;
  logic             sticky;

  // Shift the value down
  assign kept = value >> amount;

  // Collect every bit that reaches or passes bit 0
  always_comb begin
    sticky = 1'b0;
    for (int i = 0; i < WIDTH; i++) begin
      if ({{(32 - AMOUNT_W){1'b0}}, amount} >= 32'(i)) begin
        sticky = sticky | value[i];
      end
    end
  end

  // Fold the lost bits into bit 0
  assign shifted = {kept[WIDTH-1:1], kept[0] | sticky};

endmodule

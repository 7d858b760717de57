// Queue bank memory model
module fakeram_256x64 (
  input  wire        clk,
  output reg  [63:0] rd_out,
  input  wire        we_in,
  input  wire        ce_in,
  input  wire [7:0]  addr_in,
  input  wire [63:0] wd_in
);

  reg [63:0] mem [0:255];

  // Write or read one word per enabled cycle
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end else begin
        rd_out <= mem[addr_in];
      end
    end
  end

endmodule

// Reset synchronizer: asynchronous assert, release on the second clock edge
module vtlb_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  (* async_reg = "true" *) logic meta;
  (* async_reg = "true" *) logic stable;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      meta <= 1'b0;
      stable <= 1'b0;
    end else begin
      meta <= 1'b1;
      stable <= meta;
    end
  end

  assign rst_n_out = stable;

endmodule

module jtb_reset_tree #(
  parameter int COPIES = 4
) (
  input  logic              clk,
  input  logic              rst_sync_n,
  output logic [COPIES-1:0] rst_copy_n
);

  // Each copy is two flops of its own, the first placed between the synchronizer and its unit,
  // the second among the unit's flops. The keep attribute stops synthesis from merging the
  // copies, which are identical in logic.
  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    logic stage;
    logic local_reset_n;

    (* keep *)
    always_ff @(posedge clk) begin
      stage <= rst_sync_n;
    end

    (* keep *)
    always_ff @(posedge clk) begin
      local_reset_n <= stage;
    end

    assign rst_copy_n[copy] = local_reset_n;
  end

endmodule

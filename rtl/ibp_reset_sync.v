module ibp_reset_sync #(
  parameter SYNC_ASSERT = 1
) (
  input clk,
  input rst_n,
  input test_mode,
  output rst_sync_n,
  output table_stop
);

  generate
    if (SYNC_ASSERT) begin : core

      // the stages sample rst_n and have no clear, so assertion is synchronous as well.
      // stage 2 stops the ray-table banks one edge before stage 3 clears the core.
      reg [2:0] stage;

      always @(posedge clk) begin
        stage <= {stage[1:0], rst_n};
      end

      assign table_stop = test_mode ? ~rst_n : ~stage[1];
      assign rst_sync_n = test_mode ? rst_n : stage[2];

    end else begin : apb

      reg [1:0] stage;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          stage <= 2'b00;
        else
          stage <= {stage[0], 1'b1};
      end

      assign table_stop = 1'b0;
      assign rst_sync_n = test_mode ? rst_n : stage[1];

    end
  endgenerate

endmodule

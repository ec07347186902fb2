module top_relay #(
  parameter int STAGES = 1,
  parameter int CONTROL_W = 1,
  parameter int DATA_W = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [CONTROL_W-1:0] in_control,
  input  logic [DATA_W-1:0] in_data,
  output logic [CONTROL_W-1:0] out_control,
  output logic [DATA_W-1:0] out_data
);

  if (STAGES == 0) begin : g_wire
    assign out_control = in_control;
    assign out_data = in_data;
  end else begin : g_stages
    logic [CONTROL_W-1:0] control [STAGES+1];
    logic [DATA_W-1:0] data [STAGES+1];

    assign control[0] = in_control;
    assign data[0] = in_data;

    for (genvar stage = 1; stage <= STAGES; stage++) begin : g_stage
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          control[stage] <= '0;
        end else begin
          control[stage] <= control[stage-1];
        end
      end

      always_ff @(posedge clk) begin
        if (control[stage-1] != '0) begin
          data[stage] <= data[stage-1];
        end
      end
    end

    assign out_control = control[STAGES];
    assign out_data = data[STAGES];
  end

endmodule

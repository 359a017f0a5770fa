// Table sweep

module table_sweep (
  input  logic clk,
  input  logic rst_n,
  input  logic sweep_start,
  output logic sweep_active,
  output logic [8:0] sweep_address,
  output logic sweep_done
);

  // Step through every address once, starting out of reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_active <= 1'b1;
      sweep_address <= '0;
      sweep_done <= 1'b0;
    end else begin
      sweep_done <= 1'b0;
      if (sweep_start) begin
        sweep_active <= 1'b1;
        sweep_address <= '0;
      end else if (sweep_active) begin
        sweep_address <= sweep_address + 9'd1;
        if (&sweep_address) begin
          sweep_active <= 1'b0;
          sweep_done <= 1'b1;
        end
      end
    end
  end

endmodule

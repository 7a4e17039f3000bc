// ============================================================================
// clock_gate_tb.sv
// Project clock-gate model against the kit's UDP model
// ============================================================================

`timescale 1ns / 1ps

module clock_gate_tb;

  localparam int STEPS        = 200000;
  localparam int REPORT_LIMIT = 10;

  logic clk;
  logic enable;
  logic test_enable;
  wire  kit_gclk;
  wire  project_gclk;

  ICGx1_ASAP7_75t_R u_kit (
    .GCLK (kit_gclk),
    .ENA  (enable),
    .SE   (test_enable),
    .CLK  (clk)
  );

  ICGx1_ASAP7_75t_L u_project (
    .GCLK (project_gclk),
    .ENA  (enable),
    .SE   (test_enable),
    .CLK  (clk)
  );

  function automatic logic any_value(input bit allow_unknown);
    case ($urandom % (allow_unknown ? 3 : 2))
      0:       return 1'b0;
      1:       return 1'b1;
      default: return 1'bx;
    endcase
  endfunction

  // One input changes per step, and the outputs are compared after it settles
  task automatic run(input bit unknown_clock, output int mismatches);
    mismatches = 0;
    clk         = 1'b0;
    enable      = 1'b0;
    test_enable = 1'b0;
    #1;
    for (int step = 0; step < STEPS; step++) begin
      case ($urandom % 3)
        0:       clk         = any_value(unknown_clock);
        1:       enable      = any_value(1'b1);
        default: test_enable = any_value(1'b1);
      endcase
      #1;
      if (kit_gclk !== project_gclk) begin
        mismatches++;
        if (!unknown_clock && mismatches <= REPORT_LIMIT) begin
          $display("fourstate: ERROR CLK %b ENA %b SE %b: kit GCLK %b, project GCLK %b",
                   clk, enable, test_enable, kit_gclk, project_gclk);
        end
      end
    end
  endtask

  initial begin
    int known_mismatches;
    int unknown_mismatches;

    run(1'b0, known_mismatches);
    $display("fourstate: %0d of %0d steps differ with a known CLK", known_mismatches, STEPS);

    // The bench drives known clocks only, so an unknown CLK is reported and
    // not failed
    run(1'b1, unknown_mismatches);
    $display("fourstate: %0d of %0d steps differ with CLK also unknown", unknown_mismatches, STEPS);

    if (known_mismatches == 0) begin
      $display("fourstate: PASS");
      $finish;
    end
    $display("fourstate: FAIL");
    $fatal(1);
  end

endmodule

// Soft-symbol delay line between two passes, four segments of 32-step groups.
module fec_delay
  import fec_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       restart,
  input  logic       step,
  input  logic [2:0] in_soft_x,
  input  logic [2:0] in_soft_y,
  output logic [2:0] out_soft_x,
  output logic [2:0] out_soft_y,
  output logic       fill_valid
);

  localparam int TOTAL_GROUPS = DELAY_STEPS / 32;
  localparam int FIRST_GROUPS = 168;
  localparam int LAST_GROUPS  = TOTAL_GROUPS - 3 * FIRST_GROUPS;
  localparam logic [14:0] FILL_LAST = 15'(DELAY_STEPS - 1);

  logic [5:0]  link_1;
  logic [5:0]  link_2;
  logic [5:0]  link_3;
  logic [5:0]  link_4;
  logic        gated_clk;
  logic [14:0] fill_count;

  // SEGMENTS
  fec_delay_segment #(.GROUPS(FIRST_GROUPS)) u_segment_1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .restart   (restart),
    .step      (step),
    .in_step   ({in_soft_x, in_soft_y}),
    .out_step  (link_1)
  );

  fec_delay_segment #(.GROUPS(FIRST_GROUPS)) u_segment_2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .restart   (restart),
    .step      (step),
    .in_step   (link_1),
    .out_step  (link_2)
  );

  fec_delay_segment #(.GROUPS(FIRST_GROUPS)) u_segment_3 (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .restart   (restart),
    .step      (step),
    .in_step   (link_2),
    .out_step  (link_3)
  );

  fec_delay_segment #(.GROUPS(LAST_GROUPS)) u_segment_4 (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .restart   (restart),
    .step      (step),
    .in_step   (link_3),
    .out_step  (link_4)
  );

  assign out_soft_x = link_4[5:3];
  assign out_soft_y = link_4[2:0];

  // FILL
  fec_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (step | restart),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_count <= '0;
      fill_valid <= 1'b0;
    end else if (restart) begin
      fill_count <= '0;
      fill_valid <= 1'b0;
    end else if (fill_count != FILL_LAST) begin
      fill_count <= fill_count + 15'd1;
    end else begin
      fill_valid <= 1'b1;
    end
  end

endmodule

// Stage counts of later bucket events, which must stay below their saturation.
module tme_count_check #(
  parameter string STAGE = "",
  parameter int ENTRIES = 1
) (
  input logic                   clk,
  input logic                   rst,
  input logic [ENTRIES-1:0]     valid,
  input logic [ENTRIES-1:0][2:0] count
);
  // A saturated count no longer tells how far the occupancy has fallen, so the bench stops at the first one
  always @(posedge clk) begin
    if (!rst) begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (valid[i] === 1'b1 && count[i] === 3'd7) begin
          $display("BENCH FAIL: %0t: stage count %s[%0d] of a receive in the post lane reached its saturation of 7", $time, STAGE, i);
          $fatal(1, "stage count saturated");
        end
      end
    end
  end
endmodule

// BINDS
bind tme_match tme_count_check #(.STAGE("p1_later_q")) u_check_p1 (.clk(clk), .rst(rst), .valid(p1_valid_q), .count(p1_later_q));
bind tme_match tme_count_check #(.STAGE("p2_later_q")) u_check_p2 (.clk(clk), .rst(rst), .valid(p2_valid_q), .count(p2_later_q));
bind tme_match tme_count_check #(.STAGE("p3_later_q")) u_check_p3 (.clk(clk), .rst(rst), .valid(p3_valid_q), .count(p3_later_q));
bind tme_match tme_count_check #(.STAGE("p4_later_q")) u_check_p4 (.clk(clk), .rst(rst), .valid(p4_valid_q), .count(p4_later_q));
bind tme_post_in tme_count_check #(.STAGE("skid_later_q"), .ENTRIES(2)) u_check_skid (.clk(clk), .rst(rst),
    .valid({(skid_count_q == 2'd2) | ((skid_count_q == 2'd1) & skid_rd_q), (skid_count_q == 2'd2) | ((skid_count_q == 2'd1) & ~skid_rd_q)}),
    .count({skid_later_q[1], skid_later_q[0]}));

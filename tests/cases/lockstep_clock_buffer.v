// A clock buffer of copy B also drives a gate input of copy A, which lockstep_check.tcl must reject.
module switch_copy_a (clk_tap, request, grant);
  input clk_tap;
  input [1:0] request;
  output grant;
  wire grant_next;
  NAND2xp5_ASAP7_75t_R u_nand (.A(request[0]), .B(clk_tap), .Y(grant_next));
  DFFHQNx1_ASAP7_75t_R u_grant (.CLK(clk_tap), .D(grant_next), .QN(grant));
endmodule

module switch_copy_b (clk, request, clk_tap, grant);
  input clk;
  input [1:0] request;
  output clk_tap;
  output grant;
  BUFx4_ASAP7_75t_R u_clock_buffer (.A(clk), .Y(clk_tap));
  DFFHQNx1_ASAP7_75t_R u_grant (.CLK(clk_tap), .D(request[1]), .QN(grant));
endmodule

module gaillardia_rtr (clk_noc, request, grant_a, grant_b);
  input clk_noc;
  input [1:0] request;
  output grant_a;
  output grant_b;
  wire clk_tap;
  switch_copy_b u_switch_b (.clk(clk_noc), .request(request), .clk_tap(clk_tap), .grant(grant_b));
  switch_copy_a u_switch_a (.clk_tap(clk_tap), .request(request), .grant(grant_a));
endmodule

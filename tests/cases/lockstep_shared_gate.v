// Copy A's gate feeds a register of copy B, which lockstep_check.tcl must reject.
module switch_copy_a (clk, request, grant, shared);
  input clk;
  input [1:0] request;
  output grant;
  output shared;
  wire grant_next;
  NAND2xp5_ASAP7_75t_R u_nand (.A(request[0]), .B(request[1]), .Y(grant_next));
  DFFHQNx1_ASAP7_75t_R u_grant (.CLK(clk), .D(grant_next), .QN(grant));
  assign shared = grant_next;
endmodule

module switch_copy_b (clk, request, shared, grant);
  input clk;
  input [1:0] request;
  input shared;
  output grant;
  DFFHQNx1_ASAP7_75t_R u_grant (.CLK(clk), .D(shared), .QN(grant));
endmodule

module gaillardia_rtr (clk_noc, request, grant_a, grant_b);
  input clk_noc;
  input [1:0] request;
  output grant_a;
  output grant_b;
  wire shared;
  wire shared_buffered;
  switch_copy_a u_switch_a (.clk(clk_noc), .request(request), .grant(grant_a), .shared(shared));
  BUFx2_ASAP7_75t_R u_buffer (.A(shared), .Y(shared_buffered));
  switch_copy_b u_switch_b (.clk(clk_noc), .request(request), .shared(shared_buffered), .grant(grant_b));
endmodule
